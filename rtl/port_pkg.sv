package port_pkg;

  // Clock-domain buffers
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_ADDR = 4;
  localparam int FIFO_PTR = FIFO_ADDR + 1;
  localparam int FIFO_WORD = 33;

  // Path reset hold in own cycles, derived in the specification
  localparam int CORE_HOLD_CYCLES = 12;
  localparam int FABRIC_HOLD_CYCLES = 8;

  // Packet header
  localparam logic [7:0] PKT_SYNC = 8'hA5;

  localparam logic [3:0] IN_CFG_WRITE = 4'd1;
  localparam logic [3:0] IN_CFG_READ = 4'd2;
  localparam logic [3:0] IN_REFERENCE = 4'd3;
  localparam logic [3:0] IN_WARM_START = 4'd4;

  localparam logic [7:0] LEN_CFG_WRITE = 8'd1;
  localparam logic [7:0] LEN_CFG_READ = 8'd0;
  localparam logic [7:0] LEN_REFERENCE = 8'd160;
  localparam logic [7:0] LEN_WARM_START = 8'd46;

  localparam logic [3:0] OUT_RESET_STATUS = 4'd1;
  localparam logic [3:0] OUT_PREP_DONE = 4'd2;
  localparam logic [3:0] OUT_STEP_STATUS = 4'd3;
  localparam logic [3:0] OUT_READ_DATA = 4'd4;
  localparam logic [3:0] OUT_MEMORY_LOST = 4'd5;

  localparam logic [7:0] LEN_RESET_STATUS = 8'd1;
  localparam logic [7:0] LEN_PREP_DONE = 8'd1;
  localparam logic [7:0] LEN_STEP_STATUS = 8'd10;
  localparam logic [7:0] LEN_READ_DATA = 8'd1;
  localparam logic [7:0] LEN_MEMORY_LOST = 8'd0;

  // Register addresses
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_FIRST_PREP = 12'h001;
  localparam logic [11:0] REG_QP_ITERS = 12'h020;
  localparam logic [11:0] REG_ENGINE_STATUS = 12'h030;
  localparam logic [11:0] REG_STEP_COUNT = 12'h031;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h032;
  localparam logic [11:0] REG_DROP_COUNT = 12'h033;
  localparam logic [11:0] REG_FAIL_COUNT = 12'h034;
  localparam logic [11:0] REG_STATUS_LOST = 12'h035;

  localparam int PREP_WORDS = 25;
  localparam int STEP_WORDS = 6;
  localparam logic [7:0] QP_ITERS_RESET = 8'd50;

  // Trajectory banks written by REFERENCE and WARM_START
  localparam logic REF_BANK = 1'b1;
  localparam logic WARM_BANK = 1'b0;
  localparam logic [7:0] REF_BASE = 8'd0;
  localparam logic [7:0] WARM_BASE = 8'd206;

  // Working copies, in register order from the lowest address
  typedef struct packed {
    logic [1:0][31:0] weight_r;
    logic [5:0][31:0] weight_p;
    logic [5:0][31:0] weight_q;
    logic [31:0] v_min;
    logic [31:0] axle_lr;
    logic [31:0] axle_lf;
    logic [31:0] tire_jr;
    logic [31:0] tire_jf;
    logic [31:0] tire_kr;
    logic [31:0] tire_kf;
    logic [31:0] step_h6;
    logic [31:0] step_h3;
    logic [31:0] step_h2;
    logic [31:0] step_h;
  } prep_cfg_t;

  typedef struct packed {
    logic [7:0] qp_iters;
    logic [31:0] qp_beta;
    logic [31:0] qp_step;
    logic [31:0] accel_max;
    logic [31:0] accel_min;
    logic [31:0] steer_max;
    logic [31:0] steer_min;
  } step_cfg_t;

  function automatic logic [FIFO_PTR-1:0] bin_to_gray(logic [FIFO_PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_PTR-1:0] gray_to_bin(logic [FIFO_PTR-1:0] value);
    logic [FIFO_PTR-1:0] result;
    result[FIFO_PTR-1] = value[FIFO_PTR-1];
    for (int i = FIFO_PTR - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

endpackage
