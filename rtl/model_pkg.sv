// Micro-instruction fields of the model evaluator
package model_pkg;

  import nmpc_pkg::*;

  // Scratch file
  localparam int SCRATCH_WORDS = 48;
  localparam int SIDE_WORDS = 4;

  // Programs and their lengths in lines
  typedef enum logic [1:0] {
    PROGRAM_MODEL = 2'd0,
    PROGRAM_PROLOGUE = 2'd1,
    PROGRAM_EXPAND = 2'd2,
    PROGRAM_EPILOGUE = 2'd3
  } program_e;

  localparam int MODEL_PERIOD = 488;
  localparam int MODEL_LAST_LINE = 98;
  localparam int EXPAND_PERIOD = 55;
  localparam int EXPAND_LAST_LINE = 23;
  localparam int PROLOGUE_LINES = 13;
  localparam int EPILOGUE_LINES = 18;
  localparam int DRAIN_PERIOD = NODES;

  // Operand sources: below 64 a scratch word, from 64 on the result buses, the memories' capture
  // registers and constants
  localparam logic [6:0] SRC_MUL = 7'd64;
  localparam logic [6:0] SRC_ADD = 7'd65;
  localparam logic [6:0] SRC_TB0 = 7'd66;
  localparam logic [6:0] SRC_TB1 = 7'd67;
  localparam logic [6:0] SRC_SB = 7'd68;
  localparam logic [6:0] SRC_ZERO = 7'd69;
  localparam logic [6:0] SRC_NEG_ZERO = 7'd70;
  localparam logic [6:0] SRC_ONE = 7'd71;
  localparam logic [6:0] SRC_TWO_OVER_PI = 7'd72;
  localparam logic [6:0] SRC_ROUND_MAGIC = 7'd73;
  localparam logic [6:0] SRC_NEG_ROUND_MAGIC = 7'd74;
  localparam logic [6:0] SRC_NEG_PIO2_HI = 7'd75;
  localparam logic [6:0] SRC_NEG_PIO2_LO = 7'd76;
  localparam logic [6:0] SRC_SIN_C3 = 7'd77;
  localparam logic [6:0] SRC_SIN_C5 = 7'd78;
  localparam logic [6:0] SRC_SIN_C7 = 7'd79;
  localparam logic [6:0] SRC_SIN_C9 = 7'd80;
  localparam logic [6:0] SRC_COS_C2 = 7'd81;
  localparam logic [6:0] SRC_COS_C4 = 7'd82;
  localparam logic [6:0] SRC_COS_C6 = 7'd83;
  localparam logic [6:0] SRC_COS_C8 = 7'd84;
  localparam logic [6:0] SRC_RECIP_C0 = 7'd85;
  localparam logic [6:0] SRC_RECIP_C1 = 7'd86;
  localparam logic [6:0] SRC_STEP_H = 7'd87;
  localparam logic [6:0] SRC_STEP_H2 = 7'd88;
  localparam logic [6:0] SRC_STEP_H3 = 7'd89;
  localparam logic [6:0] SRC_STEP_H6 = 7'd90;
  localparam logic [6:0] SRC_TIRE_KF = 7'd91;
  localparam logic [6:0] SRC_TIRE_KR = 7'd92;
  localparam logic [6:0] SRC_TIRE_JF = 7'd93;
  localparam logic [6:0] SRC_TIRE_JR = 7'd94;
  localparam logic [6:0] SRC_AXLE_LF = 7'd95;
  localparam logic [6:0] SRC_AXLE_LR = 7'd96;
  localparam logic [6:0] SRC_V_MIN = 7'd97;
  localparam logic [6:0] SRC_WEIGHT_R0 = 7'd98;
  localparam logic [6:0] SRC_WEIGHT_R1 = 7'd99;
  localparam logic [6:0] SRC_WNODE0 = 7'd100;
  localparam logic [6:0] SRC_WNODE1 = 7'd101;
  localparam logic [6:0] SRC_WNODE2 = 7'd102;
  localparam logic [6:0] SRC_WNODE3 = 7'd103;
  localparam logic [6:0] SRC_WNODE4 = 7'd104;
  localparam logic [6:0] SRC_WNODE5 = 7'd105;
  localparam logic [6:0] SRC_XMEAS0 = 7'd106;
  localparam logic [6:0] SRC_XMEAS1 = 7'd107;
  localparam logic [6:0] SRC_XMEAS2 = 7'd108;
  localparam logic [6:0] SRC_XMEAS3 = 7'd109;
  localparam logic [6:0] SRC_XMEAS4 = 7'd110;
  localparam logic [6:0] SRC_XMEAS5 = 7'd111;

  // Special-function constants, the binary32 values of the specification
  localparam logic [31:0] K_TWO_OVER_PI = 32'h3F22_F983;
  localparam logic [31:0] K_ROUND_MAGIC = 32'h4B40_0000;
  localparam logic [31:0] K_NEG_ROUND_MAGIC = 32'hCB40_0000;
  localparam logic [31:0] K_NEG_PIO2_HI = 32'hBFC9_0000;
  localparam logic [31:0] K_NEG_PIO2_LO = 32'hB9FD_AA22;
  localparam logic [31:0] K_SIN_C3 = 32'hBE2A_AAAB;
  localparam logic [31:0] K_SIN_C5 = 32'h3C08_8889;
  localparam logic [31:0] K_SIN_C7 = 32'hB950_0D01;
  localparam logic [31:0] K_SIN_C9 = 32'h3638_EF1D;
  localparam logic [31:0] K_COS_C2 = 32'hBF00_0000;
  localparam logic [31:0] K_COS_C4 = 32'h3D2A_AAAB;
  localparam logic [31:0] K_COS_C6 = 32'hBAB6_0B61;
  localparam logic [31:0] K_COS_C8 = 32'h37D0_0D01;
  localparam logic [31:0] K_RECIP_C0 = 32'h4034_B4B5;
  localparam logic [31:0] K_RECIP_C1 = 32'hBFF0_F0F1;

  typedef struct packed {
    logic       negate;
    logic [6:0] source;
  } operand_t;

  typedef enum logic [2:0] {
    BIT_MOVE = 3'd0,
    BIT_MAXABS = 3'd1,
    BIT_MANT = 3'd2,
    BIT_RESCALE = 3'd3,
    BIT_SELSIN = 3'd4,
    BIT_SELCOS = 3'd5
  } bit_func_e;

  // An op with carry set belongs to the node before the current period's node
  typedef struct packed {
    logic       valid;
    logic       carry;
    operand_t   a;
    operand_t   b;
    logic       write;
    logic [5:0] dest;
    logic       check;
  } mul_field_t;

  // The adder and the bit-field unit share one issue slot and its operand ports
  typedef struct packed {
    logic       valid;
    logic       carry;
    logic       bitfield;
    bit_func_e  func;
    operand_t   a;
    operand_t   b;
    logic       write;
    logic [5:0] dest;
    logic       check;
    logic       side_write;
    logic       side_read;
    logic [1:0] side;
  } add_field_t;

  typedef enum logic [1:0] {
    COND_ALWAYS = 2'd0,
    COND_ROLLOUT = 2'd1,
    COND_ROLLOUT_FIRST = 2'd2,
    COND_NOT_FIRST = 2'd3
  } mem_cond_e;

  typedef enum logic [1:0] {
    DATA_ADD = 2'd0,
    DATA_MUL = 2'd1,
    DATA_TB0 = 2'd2
  } mem_data_e;

  typedef enum logic [1:0] {
    SCALE_NONE = 2'd0,
    SCALE_SIX = 2'd1,
    SCALE_TWO = 2'd2,
    SCALE_RECORD = 2'd3
  } mem_scale_e;

  // A read selects warm_base when its condition holds; a write happens only then
  typedef struct packed {
    logic       valid;
    logic       carry;
    logic       write;
    mem_cond_e  cond;
    mem_data_e  data;
    mem_scale_e scale;
    logic [7:0] base;
    logic [7:0] warm_base;
  } port_field_t;

  typedef struct packed {
    logic       valid;
    logic       carry;
    logic [2:0] stage;
  } trigger_field_t;

  // The lanes read the scratch file through an operand port that the line leaves free
  typedef struct packed {
    logic       valid;
    logic [1:0] port;
  } lane_read_t;

  typedef struct packed {
    mul_field_t     mul;
    add_field_t     add;
    port_field_t    tb0;
    port_field_t    tb1;
    port_field_t    sb;
    trigger_field_t lane;
    lane_read_t     lane_read;
  } micro_t;

  // Node of an op, for the current period's node (carry clear) and the one before
  typedef struct packed {
    logic       enable;
    logic [4:0] node;
    logic       first;
    logic       last;
    logic [1:0] bank;
    logic [7:0] six;
    logic [7:0] two;
    logic [7:0] record;
  } node_info_t;

  // Lane patterns
  localparam logic [7:0] LANE_INIT = 8'd0;
  localparam logic [7:0] LANE_UPDATE = 8'd30;
  localparam logic [7:0] LANE_FINAL = 8'd88;

  // Broadcast operands: 0 to 11 are Jacobian entries, 16 and up constants
  localparam logic [4:0] ENTRY_F0 = 5'd0;
  localparam logic [4:0] ENTRY_F1 = 5'd1;
  localparam logic [4:0] ENTRY_COS = 5'd2;
  localparam logic [4:0] ENTRY_SIN = 5'd3;
  localparam logic [4:0] ENTRY_R = 5'd4;
  localparam logic [4:0] ENTRY_VY = 5'd5;
  localparam logic [4:0] ENTRY_J43 = 5'd6;
  localparam logic [4:0] ENTRY_J44 = 5'd7;
  localparam logic [4:0] ENTRY_J45 = 5'd8;
  localparam logic [4:0] ENTRY_J53 = 5'd9;
  localparam logic [4:0] ENTRY_J54 = 5'd10;
  localparam logic [4:0] ENTRY_J55 = 5'd11;
  localparam logic [4:0] LANE_ZERO = 5'd16;
  localparam logic [4:0] LANE_ONE = 5'd17;
  localparam logic [4:0] LANE_KF = 5'd18;
  localparam logic [4:0] LANE_JF = 5'd19;
  localparam logic [4:0] LANE_STEP = 5'd20;
  localparam logic [4:0] LANE_WEIGHT = 5'd21;

  // A pattern line is written for column 0. A read with previous set takes the running total from
  // the south bank, or in stage 1 the identity at the same word of the north bank.
  typedef struct packed {
    logic             valid;
    lane_op_e         op;
    logic [LANES-1:0] mask;
    logic             first;
    logic             last;
    a_sel_e           a_sel;
    b_sel_e           b_sel;
    logic [3:0]       ra;
    logic [3:0]       rb;
    logic [8:0]       bank_raddr;
    logic             previous;
    logic             wr_rf;
    logic [3:0]       wd;
    logic             wr_bank;
    logic [8:0]       bank_waddr;
    logic             to_hub;
    logic [2:0]       row;
    logic             operand;
    logic             negate;
    logic [4:0]       entry;
    logic             last_line;
  } lane_line_t;

endpackage
