// Port and packet unit: the north packet link on clk_fabric with its two clock-domain
// buffers, and on clk_core the decoder, the host registers, the west state capture,
// the east command register and the status writer. The packet path on both sides is
// one reset group, held together by the handshake in cdc_path_reset.
module port_unit
  import port_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic scan_en,

  // North
  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_sop,
  input  logic pkt_in_valid,
  output logic pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_sop,
  output logic pkt_out_valid,
  input  logic pkt_out_ready,

  // West
  input  logic [191:0] state_data,
  input  logic [7:0] state_flags,
  input  logic state_valid,

  // East
  output logic [63:0] cmd_data,
  output logic cmd_valid,

  // Configuration and sample
  input  logic prep_latch,
  input  logic step_latch,
  output prep_cfg_t prep_cfg,
  output step_cfg_t step_cfg,
  output logic run,
  input  logic capture_enable,
  input  logic state_drop,
  output logic state_waiting,
  output logic [191:0] sample_state,
  output logic [7:0] sample_flags,

  // Command
  input  logic cmd_load,
  input  logic [63:0] cmd_value,

  // Trajectory memory port
  input  logic memory_test,
  output logic mem_request,
  input  logic mem_grant,
  output logic mem_busy,
  output logic mem_write,
  output logic mem_bank,
  output logic [7:0] mem_addr,
  output logic [31:0] mem_data,
  output logic ref_begin,
  output logic ref_end,
  output logic warm_begin,
  output logic warm_end,

  // Status events and figures
  input  logic ev_prep_done,
  input  logic ev_step,
  input  logic [2:0] step_status,
  input  logic ev_memory_lost,
  input  logic [31:0] engine_status,
  input  logic [31:0] step_count,
  input  logic [31:0] fail_count
);

  logic core_episode;
  logic core_ack;
  logic core_path_run;
  logic core_path_clear;
  logic fabric_reset_seen;
  logic fabric_episode;
  logic fabric_ack;
  logic fabric_path_run;
  logic fabric_path_clear;

  logic in_write;
  logic [FIFO_ADDR-1:0] in_write_addr;
  logic [FIFO_WORD-1:0] in_write_word;
  logic [FIFO_PTR-1:0] in_write_gray;
  logic [FIFO_ADDR-1:0] in_read_addr;
  logic [FIFO_WORD-1:0] in_read_word;
  logic [FIFO_PTR-1:0] in_read_gray;
  logic in_avail;
  logic in_pop;
  logic out_push;
  logic [FIFO_WORD-1:0] out_word;
  logic [FIFO_ADDR-1:0] out_write_addr;
  logic [FIFO_PTR-1:0] out_write_gray;
  logic [FIFO_PTR-1:0] out_free;
  logic [FIFO_PTR-1:0] out_write_count;
  logic [FIFO_PTR-1:0] out_taken_count;
  logic [FIFO_ADDR-1:0] out_read_addr;
  logic [FIFO_WORD-1:0] out_read_word;
  logic [FIFO_PTR-1:0] out_read_gray;

  logic cfg_write;
  logic cfg_read;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [31:0] read_data;
  logic [1:0] drop_count_up;
  logic [2:0] lost_count_up;
  logic overrun;
  logic overrun_pending;
  logic [63:0] step_cmd;

  // Packet path reset handshake
  cdc_path_reset #(.HOLD_CYCLES(CORE_HOLD_CYCLES)) u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .peer_episode(fabric_episode),
    .peer_ack(fabric_ack),
    .episode(core_episode),
    .ack(core_ack),
    .run(core_path_run),
    .clear(core_path_clear),
    .peer_episode_seen(fabric_reset_seen)
  );

  cdc_path_reset #(.HOLD_CYCLES(FABRIC_HOLD_CYCLES)) u_fabric_reset (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .peer_episode(core_episode),
    .peer_ack(core_ack),
    .episode(fabric_episode),
    .ack(fabric_ack),
    .run(fabric_path_run),
    .clear(fabric_path_clear),
    .peer_episode_seen()
  );

  // Fabric side
  port_link u_link (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(scan_en),
    .pkt_in_data(pkt_in_data),
    .pkt_in_sop(pkt_in_sop),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .run(fabric_path_run),
    .clear(fabric_path_clear),
    .in_write(in_write),
    .in_write_addr(in_write_addr),
    .in_write_word(in_write_word),
    .in_write_gray(in_write_gray),
    .in_read_gray(in_read_gray),
    .out_read_addr(out_read_addr),
    .out_read_word(out_read_word),
    .out_read_gray(out_read_gray),
    .out_write_gray(out_write_gray)
  );

  // Clock-domain buffers
  cdc_fifo_store u_in_store (
    .write_clk(clk_fabric),
    .scan_en(scan_en),
    .write(in_write),
    .write_addr(in_write_addr),
    .write_word(in_write_word),
    .read_addr(in_read_addr),
    .read_word(in_read_word)
  );

  cdc_fifo_store u_out_store (
    .write_clk(clk_core),
    .scan_en(scan_en),
    .write(out_push),
    .write_addr(out_write_addr),
    .write_word(out_word),
    .read_addr(out_read_addr),
    .read_word(out_read_word)
  );

  // Core side
  pkt_core_link u_core_link (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .run(core_path_run),
    .clear(core_path_clear),
    .in_write_gray(in_write_gray),
    .in_pop(in_pop),
    .in_avail(in_avail),
    .in_read_addr(in_read_addr),
    .in_read_gray(in_read_gray),
    .out_read_gray(out_read_gray),
    .out_push(out_push),
    .out_write_addr(out_write_addr),
    .out_write_gray(out_write_gray),
    .out_free(out_free),
    .out_write_count(out_write_count),
    .out_taken_count(out_taken_count)
  );

  pkt_decoder u_decoder (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .run(core_path_run),
    .in_avail(in_avail),
    .in_word(in_read_word),
    .in_pop(in_pop),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .drop_count_up(drop_count_up),
    .memory_test(memory_test),
    .mem_request(mem_request),
    .mem_grant(mem_grant),
    .mem_busy(mem_busy),
    .mem_write(mem_write),
    .mem_bank(mem_bank),
    .mem_addr(mem_addr),
    .mem_data(mem_data),
    .ref_begin(ref_begin),
    .ref_end(ref_end),
    .warm_begin(warm_begin),
    .warm_end(warm_end)
  );

  port_regs u_regs (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .read_data(read_data),
    .prep_latch(prep_latch),
    .step_latch(step_latch),
    .prep_cfg(prep_cfg),
    .step_cfg(step_cfg),
    .run(run),
    .overrun(overrun),
    .drop_count_up(drop_count_up),
    .lost_count_up(lost_count_up),
    .engine_status(engine_status),
    .step_count(step_count),
    .fail_count(fail_count)
  );

  port_state u_state (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .state_data(state_data),
    .state_flags(state_flags),
    .state_valid(state_valid),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .capture_enable(capture_enable),
    .state_drop(state_drop),
    .step_latch(step_latch),
    .cmd_load(cmd_load),
    .cmd_value(cmd_value),
    .step_reported(ev_step),
    .state_waiting(state_waiting),
    .sample_state(sample_state),
    .sample_flags(sample_flags),
    .overrun(overrun),
    .overrun_pending(overrun_pending)
  );

  // A command loaded in the cycle of its step event is reported from the engine's value
  assign step_cmd = !step_status[0] ? 64'd0 : cmd_load ? cmd_value : cmd_data;

  pkt_writer u_writer (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .run(core_path_run),
    .fabric_reset_seen(fabric_reset_seen),
    .ev_prep_done(ev_prep_done),
    .step_count(step_count),
    .ev_step(ev_step),
    .step_status({overrun_pending, step_status}),
    .step_cmd(step_cmd),
    .sample_state(sample_state),
    .sample_flags(sample_flags),
    .ev_memory_lost(ev_memory_lost),
    .cfg_read(cfg_read),
    .read_data(read_data),
    .lost_count_up(lost_count_up),
    .out_free(out_free),
    .out_write_count(out_write_count),
    .out_taken_count(out_taken_count),
    .out_push(out_push),
    .out_word(out_word)
  );

endmodule
