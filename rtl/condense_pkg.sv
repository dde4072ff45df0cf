// Item and term types of the condensing sequencer
package condense_pkg;

  // Register file words during condensing
  localparam logic [3:0] REG_G = 4'd12;
  localparam logic [3:0] REG_ZERO = 4'd13;
  localparam logic [3:0] REG_PAIR_EVEN = 4'd14;
  localparam logic [3:0] REG_PAIR_ODD = 4'd10;

  // Sensitivity record offsets
  localparam logic [5:0] OFFSET_B = 6'd24;
  localparam logic [5:0] OFFSET_D = 6'd36;
  localparam logic [5:0] OFFSET_V = 6'd42;
  localparam logic [5:0] OFFSET_RHO = 6'd48;

  // Cycles from the last decision to the done pulse: three to the hub input, three to U0,
  // eight to the bank write, and one more
  localparam int DONE_DELAY = 15;

  typedef enum logic [2:0] {
    ITEM_IDLE = 3'd0,
    ITEM_LOAD = 3'd1,
    ITEM_FZ = 3'd2,
    ITEM_FG = 3'd3,
    ITEM_BP = 3'd4,
    ITEM_BL = 3'd5,
    ITEM_BH = 3'd6,
    ITEM_BG = 3'd7
  } item_kind_e;

  // Selector pair read by the input terms
  typedef enum logic [1:0] {
    SEL_ZERO = 2'd0,
    SEL_EVEN = 2'd1,
    SEL_ODD = 2'd2
  } sel_e;

  // One sum, selector load or idle beat, as the program hands it out. For a load, index[1:0]
  // is the lane and one tells whether that lane gets 1.0 (the others keep theirs) or every
  // other lane gets +0. Bit 8 of a bank address selects the lane's south bank.
  typedef struct packed {
    item_kind_e kind;
    logic [2:0] index;
    logic [4:0] node;
    logic [3:0] length;
    logic       buffer;
    logic       zero_input;
    logic       weighted;
    sel_e       sel;
    logic       one;
    logic       all_lanes;
    logic       wr_rf;
    logic [3:0] wd;
    logic       wr_bank;
    logic [8:0] bank_waddr;
    logic [8:0] bank_raddr;
  } item_t;

  // Where the broadcast operand of a term comes from
  typedef enum logic [2:0] {
    FROM_NONE = 3'd0,
    FROM_SBANK = 3'd1,
    FROM_WEIGHT = 3'd2,
    FROM_ONE = 3'd3,
    FROM_ZERO = 3'd4
  } operand_from_e;

  // Weights in the order Q0..Q5, P0..P5, R0, R1
  typedef struct packed {
    operand_from_e from;
    logic [1:0]    bank;
    logic [3:0]    weight;
  } operand_pick_t;

endpackage
