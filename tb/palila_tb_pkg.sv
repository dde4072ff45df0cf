// Constants and helpers of the palila_nmpc testbench
`timescale 1ns / 1ps
package palila_tb_pkg;

  // Packet header
  localparam logic [7:0] SYNC = 8'hA5;

  localparam logic [3:0] PKT_CFG_WRITE = 4'd1;
  localparam logic [3:0] PKT_CFG_READ = 4'd2;
  localparam logic [3:0] PKT_REFERENCE = 4'd3;
  localparam logic [3:0] PKT_WARM_START = 4'd4;

  localparam logic [3:0] PKT_RESET_STATUS = 4'd1;
  localparam logic [3:0] PKT_PREP_DONE = 4'd2;
  localparam logic [3:0] PKT_STEP_STATUS = 4'd3;
  localparam logic [3:0] PKT_READ_DATA = 4'd4;
  localparam logic [3:0] PKT_MEMORY_LOST = 4'd5;

  localparam int REFERENCE_WORDS = 160;
  localparam int WARM_WORDS = 46;
  localparam int STATUS_WORDS = 10;

  // Registers
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STEP_H = 12'h001;
  localparam logic [11:0] REG_STEER_MAX = 12'h01B;
  localparam logic [11:0] REG_QP_BETA = 12'h01F;
  localparam logic [11:0] REG_QP_ITERS = 12'h020;
  localparam logic [11:0] REG_ENGINE_STATUS = 12'h030;
  localparam logic [11:0] REG_STEP_COUNT = 12'h031;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h032;
  localparam logic [11:0] REG_DROP_COUNT = 12'h033;
  localparam logic [11:0] REG_FAIL_COUNT = 12'h034;
  localparam logic [11:0] REG_STATUS_LOST = 12'h035;

  localparam logic [11:0] LAST_WRITABLE = 12'h020;
  localparam logic [31:0] QP_ITERS_RESET = 32'd50;

  // ENGINE_STATUS
  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_PREPARE = 3'd1;
  localparam logic [2:0] ENGINE_WAIT = 3'd2;
  localparam logic [2:0] ENGINE_MEMORY_TEST = 3'd5;

  localparam logic [31:0] REFERENCES_VALID = 32'h10;
  localparam logic [31:0] WARM_VALID = 32'h20;
  localparam logic [31:0] MEMORY_LOST = 32'h40;

  // STEP_STATUS word 0, bit 0
  localparam logic [31:0] STEP_SENT = 32'h1;

  // Vector records
  localparam logic [7:0] KIND_FILE = 8'h7B;
  localparam logic [7:0] KIND_CONFIG = 8'hC1;
  localparam logic [7:0] KIND_REFERENCE = 8'hC2;
  localparam logic [7:0] KIND_WARM = 8'hC3;
  localparam logic [7:0] KIND_STEP = 8'hC4;
  localparam logic [7:0] KIND_STATE = 8'hC5;
  localparam logic [7:0] KIND_END = 8'hCF;

  // Timing
  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam int CORE_RESET_REACH = 4;
  localparam real PATH_RESTART_NS = 200.0;
  localparam int INBOUND_BUFFER_WORDS = 16;
  localparam int BIST_LATENCY = 4;
  localparam int MEMORIES = 14;

  // Feedback from the step start to its end, 492 cycles an iteration
  localparam int QP_ITERATION_CYCLES = 492;
  localparam int FEEDBACK_FIXED_CYCLES = 140;

  typedef struct packed {
    logic [191:0] state;
    logic [7:0] flags;
    logic [31:0] status;
    logic [63:0] command;
  } step_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] length;
    logic [11:0] number;
    logic [STATUS_WORDS-1:0][31:0] payload;
    longint core_cycle;
    int index;
  } packet_t;

  function automatic logic [31:0] header(logic [3:0] kind, logic [7:0] length, logic [11:0] argument);
    return {SYNC, kind, length, argument};
  endfunction

  function automatic int outbound_length(logic [3:0] kind);
    case (kind)
      PKT_RESET_STATUS: return 1;
      PKT_PREP_DONE: return 1;
      PKT_STEP_STATUS: return STATUS_WORDS;
      PKT_READ_DATA: return 1;
      PKT_MEMORY_LOST: return 0;
      default: return -1;
    endcase
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      PKT_RESET_STATUS: return "RESET_STATUS";
      PKT_PREP_DONE: return "PREP_DONE";
      PKT_STEP_STATUS: return "STEP_STATUS";
      PKT_READ_DATA: return "READ_DATA";
      PKT_MEMORY_LOST: return "MEMORY_LOST";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  // Register value after a core reset
  function automatic logic [31:0] reset_value(logic [11:0] address);
    return (address == REG_QP_ITERS) ? QP_ITERS_RESET : 32'd0;
  endfunction

  // Bits that a write keeps and a read returns
  function automatic logic [31:0] register_bits(logic [11:0] address);
    if (address == REG_CONTROL) return 32'h0000_0001;
    if (address == REG_QP_ITERS) return 32'h0000_00FF;
    return (address <= LAST_WRITABLE) ? 32'hFFFF_FFFF : 32'h0000_0000;
  endfunction

  function automatic int feedback_cycles(logic [31:0] iterations);
    return FEEDBACK_FIXED_CYCLES + QP_ITERATION_CYCLES * int'(iterations[7:0]);
  endfunction

  function automatic logic [31:0] state_word(logic [191:0] state, int index);
    return state[32*index +: 32];
  endfunction

endpackage
