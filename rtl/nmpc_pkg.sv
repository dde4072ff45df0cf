package nmpc_pkg;

  // Sizing
  // Every lane program is written for four lanes, so no other value elaborates.
  localparam int LANES = 4;
  localparam int LANE_BITS = 2;
  localparam int RF_WORDS = 16;
  localparam int RESULT_QUEUE = 4;

  // Problem dimensions
  localparam int NODES = 20;
  localparam int NX = 6;
  localparam int NU = 2;
  localparam int NV = NODES * NU;

  // Binary32 constants
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

  // Lane micro-operation
  typedef enum logic [1:0] {
    OP_NOP = 2'd0,
    OP_MAC = 2'd1,
    OP_LOAD = 2'd2
  } lane_op_e;

  typedef enum logic [1:0] {
    A_OPND = 2'd0,
    A_RF = 2'd1,
    A_ONE = 2'd2
  } a_sel_e;

  typedef enum logic [1:0] {
    B_RF = 2'd0,
    B_BANK = 2'd1,
    B_ONE = 2'd2
  } b_sel_e;

  typedef struct packed {
    lane_op_e op;
    logic [LANES-1:0] mask;
    logic first;
    logic last;
    a_sel_e a_sel;
    b_sel_e b_sel;
    logic [3:0] ra;
    logic [3:0] rb;
    logic [8:0] bank_raddr;
    logic wr_rf;
    logic [3:0] wd;
    logic wr_bank;
    logic [8:0] bank_waddr;
    logic to_hub;
    logic [9:0] tag;
  } lane_uop_t;

  localparam lane_uop_t UOP_NOP = '0;

  // Broadcast operand source at the hub
  typedef enum logic [1:0] {
    OPND_VALUE = 2'd0,
    OPND_LANE = 2'd1,
    OPND_HOLD = 2'd2
  } opnd_src_e;

  // Finished sum leaving the hub's result queues
  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [9:0] tag;
    logic [31:0] data;
  } lane_result_t;

  // Finished sums from the lanes, or scalar results, that are not finite
  function automatic logic nonfinite(input logic [31:0] value);
    return &value[30:23];
  endfunction

  // Port of one memory, as a sequencer drives it
  typedef struct packed {
    logic request;
    logic write;
    logic [7:0] address;
    logic [31:0] write_data;
  } mem_request_t;

  localparam mem_request_t MEM_IDLE = '0;

  // Working copy taken at each preparation start
  typedef struct packed {
    logic [31:0] step_h;
    logic [31:0] step_h2;
    logic [31:0] step_h3;
    logic [31:0] step_h6;
    logic [31:0] tire_kf;
    logic [31:0] tire_kr;
    logic [31:0] tire_jf;
    logic [31:0] tire_jr;
    logic [31:0] axle_lf;
    logic [31:0] axle_lr;
    logic [31:0] v_min;
    logic [NX-1:0][31:0] weight_q;
    logic [NX-1:0][31:0] weight_p;
    logic [NU-1:0][31:0] weight_r;
  } prep_cfg_t;

  // Working copy taken at each step start
  typedef struct packed {
    logic [31:0] steer_min;
    logic [31:0] steer_max;
    logic [31:0] accel_min;
    logic [31:0] accel_max;
    logic [31:0] qp_step;
    logic [31:0] qp_beta;
    logic [7:0] qp_iters;
  } step_cfg_t;

endpackage
