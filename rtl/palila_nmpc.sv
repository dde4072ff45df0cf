// Palila-NMPC engine top. The central sequencer hands the lanes and the
// memories to one unit at a time (model evaluator, condensing sequencer, QP
// unit or the packet path), so the multiplexers below follow its phase.
module palila_nmpc
  import nmpc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_sop,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_sop,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,

  input  logic [191:0] state_data,
  input  logic [7:0]   state_flags,
  input  logic         state_valid,

  output logic [63:0]  cmd_data,
  output logic         cmd_valid,

  input  logic         bist_en,
  input  logic [13:0]  bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_bm,
  input  logic [3:0]   bist_sel,
  output logic [31:0]  bist_dout,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_core_in,
  output logic [15:0]  scan_core_out,
  input  logic         scan_fabric_in,
  output logic         scan_fabric_out
);

  localparam int MEMORIES = 14;
  localparam int HBANK = 0;
  localparam int SBANK = 8;
  localparam int TBANK = 12;

  // Phases of the central sequencer
  localparam logic [2:0] PHASE_NONE = 3'd0;
  localparam logic [2:0] PHASE_MODEL = 3'd1;
  localparam logic [2:0] PHASE_CONDENSE = 3'd2;
  localparam logic [2:0] PHASE_OFFSET = 3'd3;
  localparam logic [2:0] PHASE_FEEDBACK = 3'd4;
  localparam logic [2:0] PHASE_EXPAND = 3'd5;
  localparam logic [2:0] PHASE_PACKET = 3'd6;

  // Scan chains are stitched in the layout
  assign scan_core_out = '0;
  assign scan_fabric_out = 1'b0;

  // Core reset
  logic rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // Fabric reset
  logic fabric_rst_n;

  reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_n_in(rst_fabric_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // Packet path, registers, state and command
  port_pkg::prep_cfg_t port_prep_cfg;
  port_pkg::step_cfg_t port_step_cfg;
  prep_cfg_t   prep_cfg;
  step_cfg_t   step_cfg;
  logic        run;
  logic        capture_enable;
  logic        state_drop;
  logic        state_waiting;
  logic [191:0] sample_state;
  logic [7:0]  sample_flags;
  logic        prep_latch;
  logic        step_latch;
  logic        cmd_load;
  logic [63:0] cmd_value;
  logic        mem_request;
  logic        mem_grant;
  logic        mem_busy;
  logic        mem_write;
  logic        mem_bank;
  logic [7:0]  mem_addr;
  logic [31:0] mem_data;
  logic        ref_begin;
  logic        ref_end;
  logic        warm_begin;
  logic        warm_end;
  logic        ev_prep_done;
  logic        ev_step;
  logic [2:0]  step_status;
  logic        ev_memory_lost;
  logic [31:0] engine_status;
  logic [31:0] step_count;
  logic [31:0] fail_count;

  port_unit u_port (
    .clk_core(clk_core),
    .rst_core_n(rst_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_rst_n),
    .scan_en(scan_en),
    .pkt_in_data(pkt_in_data),
    .pkt_in_sop(pkt_in_sop),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .state_data(state_data),
    .state_flags(state_flags),
    .state_valid(state_valid),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .prep_latch(prep_latch),
    .step_latch(step_latch),
    .prep_cfg(port_prep_cfg),
    .step_cfg(port_step_cfg),
    .run(run),
    .capture_enable(capture_enable),
    .state_drop(state_drop),
    .state_waiting(state_waiting),
    .sample_state(sample_state),
    .sample_flags(sample_flags),
    .cmd_load(cmd_load),
    .cmd_value(cmd_value),
    .memory_test(bist_active),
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
    .warm_end(warm_end),
    .ev_prep_done(ev_prep_done),
    .ev_step(ev_step),
    .step_status(step_status),
    .ev_memory_lost(ev_memory_lost),
    .engine_status(engine_status),
    .step_count(step_count),
    .fail_count(fail_count)
  );

  // Working copies in the engine's field order
  assign prep_cfg.step_h = port_prep_cfg.step_h;
  assign prep_cfg.step_h2 = port_prep_cfg.step_h2;
  assign prep_cfg.step_h3 = port_prep_cfg.step_h3;
  assign prep_cfg.step_h6 = port_prep_cfg.step_h6;
  assign prep_cfg.tire_kf = port_prep_cfg.tire_kf;
  assign prep_cfg.tire_kr = port_prep_cfg.tire_kr;
  assign prep_cfg.tire_jf = port_prep_cfg.tire_jf;
  assign prep_cfg.tire_jr = port_prep_cfg.tire_jr;
  assign prep_cfg.axle_lf = port_prep_cfg.axle_lf;
  assign prep_cfg.axle_lr = port_prep_cfg.axle_lr;
  assign prep_cfg.v_min = port_prep_cfg.v_min;
  assign prep_cfg.weight_q = port_prep_cfg.weight_q;
  assign prep_cfg.weight_p = port_prep_cfg.weight_p;
  assign prep_cfg.weight_r = port_prep_cfg.weight_r;
  assign step_cfg.steer_min = port_step_cfg.steer_min;
  assign step_cfg.steer_max = port_step_cfg.steer_max;
  assign step_cfg.accel_min = port_step_cfg.accel_min;
  assign step_cfg.accel_max = port_step_cfg.accel_max;
  assign step_cfg.qp_step = port_step_cfg.qp_step;
  assign step_cfg.qp_beta = port_step_cfg.qp_beta;
  assign step_cfg.qp_iters = port_step_cfg.qp_iters;

  // Central sequencer
  logic [2:0] phase;
  logic       model_start;
  logic       model_rollout;
  logic       model_done;
  logic       condense_start;
  logic       condense_done;
  logic       offset_start;
  logic       offset_done;
  logic       feedback_start;
  logic       feedback_done;
  logic       expand_start;
  logic       expand_done;
  logic       stop_all;
  logic       nonfinite_seen;
  logic       qp_done;
  logic       units_busy;
  logic       model_busy;
  logic       condense_busy;
  logic       qp_busy;
  logic       model_phase_done;
  logic       expand_phase_done;

  main_seq u_main (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .bist_en(bist_active),
    .state_waiting(state_waiting),
    .mem_request(mem_request),
    .mem_busy(mem_busy),
    .ref_begin(ref_begin),
    .ref_end(ref_end),
    .warm_begin(warm_begin),
    .warm_end(warm_end),
    .mem_grant(mem_grant),
    .capture_enable(capture_enable),
    .state_drop(state_drop),
    .prep_latch(prep_latch),
    .step_latch(step_latch),
    .phase(phase),
    .model_start(model_start),
    .model_rollout(model_rollout),
    .model_done(model_done),
    .condense_start(condense_start),
    .condense_done(condense_done),
    .offset_start(offset_start),
    .offset_done(offset_done),
    .feedback_start(feedback_start),
    .feedback_done(feedback_done),
    .expand_start(expand_start),
    .expand_done(expand_done),
    .stop_all(stop_all),
    .nonfinite_seen(nonfinite_seen),
    .units_busy(units_busy),
    .cmd_load(cmd_load),
    .ev_prep_done(ev_prep_done),
    .ev_step(ev_step),
    .step_status(step_status),
    .ev_memory_lost(ev_memory_lost),
    .engine_status(engine_status),
    .step_count(step_count),
    .fail_count(fail_count)
  );

  // Memory test cuts a phase short by resetting the sequencers for one cycle.
  // Scan keeps control of every reset through test_mode.
  logic unit_stop;
  logic unit_rst_n;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      unit_stop <= 1'b0;
    end else begin
      unit_stop <= stop_all;
    end
  end

  assign unit_rst_n = rst_n && (test_mode || !unit_stop);

  assign model_done = model_phase_done && (phase == PHASE_MODEL);
  assign expand_done = expand_phase_done && (phase == PHASE_EXPAND);
  assign offset_done = qp_done && (phase == PHASE_OFFSET);
  assign feedback_done = qp_done && (phase == PHASE_FEEDBACK);

  // Memory test port
  logic                            bist_active;
  logic [MEMORIES-1:0]             memory_bist_en;
  logic [MEMORIES-1:0]             memory_select;
  logic [MEMORIES-1:0]             memory_write;
  logic [MEMORIES-1:0]             memory_read;
  logic [MEMORIES-1:0][7:0]        memory_address;
  logic [MEMORIES-1:0][31:0]       memory_data;
  logic [MEMORIES-1:0][31:0]       memory_mask;
  logic [MEMORIES-1:0][31:0]       memory_read_data;

  bist_port #(
    .MEMORIES(MEMORIES)
  ) u_bist (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_sel(bist_sel),
    .bist_dout(bist_dout),
    .bist_active(bist_active),
    .memory_bist_en(memory_bist_en),
    .memory_select(memory_select),
    .memory_write(memory_write),
    .memory_read(memory_read),
    .memory_address(memory_address),
    .memory_data(memory_data),
    .memory_mask(memory_mask),
    .memory_read_data(memory_read_data)
  );

  // Sequencer sides of the hub
  logic        model_uop_valid;
  lane_uop_t   model_uop;
  opnd_src_e   model_operand_source;
  logic [31:0] model_operand_value;
  logic [LANE_BITS-1:0] model_operand_lane;
  logic        model_result_ready;
  logic        model_nonfinite;

  logic        condense_uop_valid;
  lane_uop_t   condense_uop;
  opnd_src_e   condense_operand_source;
  logic [31:0] condense_operand_value;
  logic [LANE_BITS-1:0] condense_operand_lane;

  logic        qp_uop_valid;
  lane_uop_t   qp_uop;
  opnd_src_e   qp_operand_source;
  logic [31:0] qp_operand_value;
  logic [LANE_BITS-1:0] qp_operand_lane;
  logic        qp_result_ready;
  logic        qp_nonfinite;

  logic        hub_uop_valid;
  lane_uop_t   hub_uop;
  opnd_src_e   hub_operand_source;
  logic [31:0] hub_operand_value;
  logic [LANE_BITS-1:0] hub_operand_lane;
  logic        hub_result_valid;
  lane_result_t hub_result;
  logic        hub_result_ready;
  logic        hub_flush;

  always_comb begin
    hub_uop_valid = 1'b0;
    hub_uop = UOP_NOP;
    hub_operand_source = OPND_HOLD;
    hub_operand_value = '0;
    hub_operand_lane = '0;
    hub_result_ready = 1'b0;
    case (phase)
      PHASE_MODEL: begin
        hub_uop_valid = model_uop_valid;
        hub_uop = model_uop;
        hub_operand_source = model_operand_source;
        hub_operand_value = model_operand_value;
        hub_operand_lane = model_operand_lane;
        hub_result_ready = model_result_ready;
      end
      PHASE_CONDENSE: begin
        hub_uop_valid = condense_uop_valid;
        hub_uop = condense_uop;
        hub_operand_source = condense_operand_source;
        hub_operand_value = condense_operand_value;
        hub_operand_lane = condense_operand_lane;
      end
      PHASE_OFFSET, PHASE_FEEDBACK: begin
        hub_uop_valid = qp_uop_valid;
        hub_uop = qp_uop;
        hub_operand_source = qp_operand_source;
        hub_operand_value = qp_operand_value;
        hub_operand_lane = qp_operand_lane;
        hub_result_ready = qp_result_ready;
      end
      default: begin
      end
    endcase
  end

  // Queues stay empty outside the phases that use the lanes
  assign hub_flush = !((phase == PHASE_MODEL) || (phase == PHASE_CONDENSE)
                    || (phase == PHASE_OFFSET) || (phase == PHASE_FEEDBACK));

  // Lanes and hub
  logic [LANES-1:0] lane_uop_valid;
  lane_uop_t        lane_uop [LANES];
  logic [31:0]      lane_operand [LANES];
  logic [LANES-1:0] lane_result_valid;
  logic [31:0]      lane_result_data [LANES];
  logic [9:0]       lane_result_tag [LANES];
  logic [LANES-1:0] lane_nonfinite;
  mem_request_t     hbank_request [2 * LANES];
  logic [31:0]      hbank_read_data [2 * LANES];

  bcast_hub u_hub (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(hub_flush),
    .uop_valid(hub_uop_valid),
    .uop(hub_uop),
    .operand_source(hub_operand_source),
    .operand_value(hub_operand_value),
    .operand_lane(hub_operand_lane),
    .lane_uop_valid(lane_uop_valid),
    .lane_uop(lane_uop),
    .lane_operand(lane_operand),
    .lane_result_valid(lane_result_valid),
    .lane_result_data(lane_result_data),
    .lane_result_tag(lane_result_tag),
    .result_valid(hub_result_valid),
    .result(hub_result),
    .result_ready(hub_result_ready)
  );

  // The lane instances below and the bank wiring are written for four lanes
  if (LANES != 4) begin : g_lane_count
    $error("palila_nmpc: four lane instances, but LANES is %0d", LANES);
  end

  nmpc_lane #(
    .LANE_INDEX(0)
  ) u_lane_0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .uop_valid(lane_uop_valid[0]),
    .uop(lane_uop[0]),
    .operand(lane_operand[0]),
    .north_request(hbank_request[0].request),
    .north_write(hbank_request[0].write),
    .north_address(hbank_request[0].address),
    .north_write_data(hbank_request[0].write_data),
    .north_read_data(hbank_read_data[0]),
    .south_request(hbank_request[4].request),
    .south_write(hbank_request[4].write),
    .south_address(hbank_request[4].address),
    .south_write_data(hbank_request[4].write_data),
    .south_read_data(hbank_read_data[4]),
    .result_valid(lane_result_valid[0]),
    .result_data(lane_result_data[0]),
    .result_tag(lane_result_tag[0]),
    .sum_nonfinite(lane_nonfinite[0])
  );

  nmpc_lane #(
    .LANE_INDEX(1)
  ) u_lane_1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .uop_valid(lane_uop_valid[1]),
    .uop(lane_uop[1]),
    .operand(lane_operand[1]),
    .north_request(hbank_request[1].request),
    .north_write(hbank_request[1].write),
    .north_address(hbank_request[1].address),
    .north_write_data(hbank_request[1].write_data),
    .north_read_data(hbank_read_data[1]),
    .south_request(hbank_request[5].request),
    .south_write(hbank_request[5].write),
    .south_address(hbank_request[5].address),
    .south_write_data(hbank_request[5].write_data),
    .south_read_data(hbank_read_data[5]),
    .result_valid(lane_result_valid[1]),
    .result_data(lane_result_data[1]),
    .result_tag(lane_result_tag[1]),
    .sum_nonfinite(lane_nonfinite[1])
  );

  nmpc_lane #(
    .LANE_INDEX(2)
  ) u_lane_2 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .uop_valid(lane_uop_valid[2]),
    .uop(lane_uop[2]),
    .operand(lane_operand[2]),
    .north_request(hbank_request[2].request),
    .north_write(hbank_request[2].write),
    .north_address(hbank_request[2].address),
    .north_write_data(hbank_request[2].write_data),
    .north_read_data(hbank_read_data[2]),
    .south_request(hbank_request[6].request),
    .south_write(hbank_request[6].write),
    .south_address(hbank_request[6].address),
    .south_write_data(hbank_request[6].write_data),
    .south_read_data(hbank_read_data[6]),
    .result_valid(lane_result_valid[2]),
    .result_data(lane_result_data[2]),
    .result_tag(lane_result_tag[2]),
    .sum_nonfinite(lane_nonfinite[2])
  );

  nmpc_lane #(
    .LANE_INDEX(3)
  ) u_lane_3 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .uop_valid(lane_uop_valid[3]),
    .uop(lane_uop[3]),
    .operand(lane_operand[3]),
    .north_request(hbank_request[3].request),
    .north_write(hbank_request[3].write),
    .north_address(hbank_request[3].address),
    .north_write_data(hbank_request[3].write_data),
    .north_read_data(hbank_read_data[3]),
    .south_request(hbank_request[7].request),
    .south_write(hbank_request[7].write),
    .south_address(hbank_request[7].address),
    .south_write_data(hbank_request[7].write_data),
    .south_read_data(hbank_read_data[7]),
    .result_valid(lane_result_valid[3]),
    .result_data(lane_result_data[3]),
    .result_tag(lane_result_tag[3]),
    .sum_nonfinite(lane_nonfinite[3])
  );

  assign units_busy = model_busy || condense_busy || qp_busy;
  assign nonfinite_seen = (|lane_nonfinite) || model_nonfinite || condense_nonfinite || qp_nonfinite;

  // Sensitivity and trajectory memories, shared by phase
  mem_request_t model_sbank_request [4];
  mem_request_t condense_sbank_request [4];
  mem_request_t model_tbank0_request;
  mem_request_t model_tbank1_request;
  mem_request_t qp_tbank0_request;
  mem_request_t qp_tbank1_request;
  mem_request_t sbank_request [4];
  mem_request_t tbank_request [2];
  mem_request_t packet_request;
  logic [31:0]  sbank_read_data [4];
  logic [31:0]  tbank_read_data [2];

  assign packet_request.request = mem_write;
  assign packet_request.write = mem_write;
  assign packet_request.address = mem_addr;
  assign packet_request.write_data = mem_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      case (phase)
        PHASE_MODEL, PHASE_EXPAND: sbank_request[bank] = model_sbank_request[bank];
        PHASE_CONDENSE: sbank_request[bank] = condense_sbank_request[bank];
        default: sbank_request[bank] = MEM_IDLE;
      endcase
    end
    case (phase)
      PHASE_MODEL, PHASE_EXPAND: begin
        tbank_request[0] = model_tbank0_request;
        tbank_request[1] = model_tbank1_request;
      end
      PHASE_OFFSET, PHASE_FEEDBACK: begin
        tbank_request[0] = qp_tbank0_request;
        tbank_request[1] = qp_tbank1_request;
      end
      PHASE_PACKET: begin
        tbank_request[0] = mem_bank ? MEM_IDLE : packet_request;
        tbank_request[1] = mem_bank ? packet_request : MEM_IDLE;
      end
      default: begin
        tbank_request[0] = MEM_IDLE;
        tbank_request[1] = MEM_IDLE;
      end
    endcase
  end

  // Memory wrappers
  sram_256x32 u_hbank_0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[0].request),
    .write(hbank_request[0].write),
    .address(hbank_request[0].address),
    .write_data(hbank_request[0].write_data),
    .read_data(hbank_read_data[0]),
    .bist_en(memory_bist_en[HBANK + 0]),
    .bist_select(memory_select[HBANK + 0]),
    .bist_write(memory_write[HBANK + 0]),
    .bist_read(memory_read[HBANK + 0]),
    .bist_address(memory_address[HBANK + 0]),
    .bist_data(memory_data[HBANK + 0]),
    .bist_mask(memory_mask[HBANK + 0])
  );

  sram_256x32 u_hbank_1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[1].request),
    .write(hbank_request[1].write),
    .address(hbank_request[1].address),
    .write_data(hbank_request[1].write_data),
    .read_data(hbank_read_data[1]),
    .bist_en(memory_bist_en[HBANK + 1]),
    .bist_select(memory_select[HBANK + 1]),
    .bist_write(memory_write[HBANK + 1]),
    .bist_read(memory_read[HBANK + 1]),
    .bist_address(memory_address[HBANK + 1]),
    .bist_data(memory_data[HBANK + 1]),
    .bist_mask(memory_mask[HBANK + 1])
  );

  sram_256x32 u_hbank_2 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[2].request),
    .write(hbank_request[2].write),
    .address(hbank_request[2].address),
    .write_data(hbank_request[2].write_data),
    .read_data(hbank_read_data[2]),
    .bist_en(memory_bist_en[HBANK + 2]),
    .bist_select(memory_select[HBANK + 2]),
    .bist_write(memory_write[HBANK + 2]),
    .bist_read(memory_read[HBANK + 2]),
    .bist_address(memory_address[HBANK + 2]),
    .bist_data(memory_data[HBANK + 2]),
    .bist_mask(memory_mask[HBANK + 2])
  );

  sram_256x32 u_hbank_3 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[3].request),
    .write(hbank_request[3].write),
    .address(hbank_request[3].address),
    .write_data(hbank_request[3].write_data),
    .read_data(hbank_read_data[3]),
    .bist_en(memory_bist_en[HBANK + 3]),
    .bist_select(memory_select[HBANK + 3]),
    .bist_write(memory_write[HBANK + 3]),
    .bist_read(memory_read[HBANK + 3]),
    .bist_address(memory_address[HBANK + 3]),
    .bist_data(memory_data[HBANK + 3]),
    .bist_mask(memory_mask[HBANK + 3])
  );

  sram_256x32 u_hbank_4 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[4].request),
    .write(hbank_request[4].write),
    .address(hbank_request[4].address),
    .write_data(hbank_request[4].write_data),
    .read_data(hbank_read_data[4]),
    .bist_en(memory_bist_en[HBANK + 4]),
    .bist_select(memory_select[HBANK + 4]),
    .bist_write(memory_write[HBANK + 4]),
    .bist_read(memory_read[HBANK + 4]),
    .bist_address(memory_address[HBANK + 4]),
    .bist_data(memory_data[HBANK + 4]),
    .bist_mask(memory_mask[HBANK + 4])
  );

  sram_256x32 u_hbank_5 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[5].request),
    .write(hbank_request[5].write),
    .address(hbank_request[5].address),
    .write_data(hbank_request[5].write_data),
    .read_data(hbank_read_data[5]),
    .bist_en(memory_bist_en[HBANK + 5]),
    .bist_select(memory_select[HBANK + 5]),
    .bist_write(memory_write[HBANK + 5]),
    .bist_read(memory_read[HBANK + 5]),
    .bist_address(memory_address[HBANK + 5]),
    .bist_data(memory_data[HBANK + 5]),
    .bist_mask(memory_mask[HBANK + 5])
  );

  sram_256x32 u_hbank_6 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[6].request),
    .write(hbank_request[6].write),
    .address(hbank_request[6].address),
    .write_data(hbank_request[6].write_data),
    .read_data(hbank_read_data[6]),
    .bist_en(memory_bist_en[HBANK + 6]),
    .bist_select(memory_select[HBANK + 6]),
    .bist_write(memory_write[HBANK + 6]),
    .bist_read(memory_read[HBANK + 6]),
    .bist_address(memory_address[HBANK + 6]),
    .bist_data(memory_data[HBANK + 6]),
    .bist_mask(memory_mask[HBANK + 6])
  );

  sram_256x32 u_hbank_7 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(hbank_request[7].request),
    .write(hbank_request[7].write),
    .address(hbank_request[7].address),
    .write_data(hbank_request[7].write_data),
    .read_data(hbank_read_data[7]),
    .bist_en(memory_bist_en[HBANK + 7]),
    .bist_select(memory_select[HBANK + 7]),
    .bist_write(memory_write[HBANK + 7]),
    .bist_read(memory_read[HBANK + 7]),
    .bist_address(memory_address[HBANK + 7]),
    .bist_data(memory_data[HBANK + 7]),
    .bist_mask(memory_mask[HBANK + 7])
  );

  sram_256x32 u_sbank_0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(sbank_request[0].request),
    .write(sbank_request[0].write),
    .address(sbank_request[0].address),
    .write_data(sbank_request[0].write_data),
    .read_data(sbank_read_data[0]),
    .bist_en(memory_bist_en[SBANK + 0]),
    .bist_select(memory_select[SBANK + 0]),
    .bist_write(memory_write[SBANK + 0]),
    .bist_read(memory_read[SBANK + 0]),
    .bist_address(memory_address[SBANK + 0]),
    .bist_data(memory_data[SBANK + 0]),
    .bist_mask(memory_mask[SBANK + 0])
  );

  sram_256x32 u_sbank_1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(sbank_request[1].request),
    .write(sbank_request[1].write),
    .address(sbank_request[1].address),
    .write_data(sbank_request[1].write_data),
    .read_data(sbank_read_data[1]),
    .bist_en(memory_bist_en[SBANK + 1]),
    .bist_select(memory_select[SBANK + 1]),
    .bist_write(memory_write[SBANK + 1]),
    .bist_read(memory_read[SBANK + 1]),
    .bist_address(memory_address[SBANK + 1]),
    .bist_data(memory_data[SBANK + 1]),
    .bist_mask(memory_mask[SBANK + 1])
  );

  sram_256x32 u_sbank_2 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(sbank_request[2].request),
    .write(sbank_request[2].write),
    .address(sbank_request[2].address),
    .write_data(sbank_request[2].write_data),
    .read_data(sbank_read_data[2]),
    .bist_en(memory_bist_en[SBANK + 2]),
    .bist_select(memory_select[SBANK + 2]),
    .bist_write(memory_write[SBANK + 2]),
    .bist_read(memory_read[SBANK + 2]),
    .bist_address(memory_address[SBANK + 2]),
    .bist_data(memory_data[SBANK + 2]),
    .bist_mask(memory_mask[SBANK + 2])
  );

  sram_256x32 u_sbank_3 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(sbank_request[3].request),
    .write(sbank_request[3].write),
    .address(sbank_request[3].address),
    .write_data(sbank_request[3].write_data),
    .read_data(sbank_read_data[3]),
    .bist_en(memory_bist_en[SBANK + 3]),
    .bist_select(memory_select[SBANK + 3]),
    .bist_write(memory_write[SBANK + 3]),
    .bist_read(memory_read[SBANK + 3]),
    .bist_address(memory_address[SBANK + 3]),
    .bist_data(memory_data[SBANK + 3]),
    .bist_mask(memory_mask[SBANK + 3])
  );

  sram_256x32 u_tbank_0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(tbank_request[0].request),
    .write(tbank_request[0].write),
    .address(tbank_request[0].address),
    .write_data(tbank_request[0].write_data),
    .read_data(tbank_read_data[0]),
    .bist_en(memory_bist_en[TBANK + 0]),
    .bist_select(memory_select[TBANK + 0]),
    .bist_write(memory_write[TBANK + 0]),
    .bist_read(memory_read[TBANK + 0]),
    .bist_address(memory_address[TBANK + 0]),
    .bist_data(memory_data[TBANK + 0]),
    .bist_mask(memory_mask[TBANK + 0])
  );

  sram_256x32 u_tbank_1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(tbank_request[1].request),
    .write(tbank_request[1].write),
    .address(tbank_request[1].address),
    .write_data(tbank_request[1].write_data),
    .read_data(tbank_read_data[1]),
    .bist_en(memory_bist_en[TBANK + 1]),
    .bist_select(memory_select[TBANK + 1]),
    .bist_write(memory_write[TBANK + 1]),
    .bist_read(memory_read[TBANK + 1]),
    .bist_address(memory_address[TBANK + 1]),
    .bist_data(memory_data[TBANK + 1]),
    .bist_mask(memory_mask[TBANK + 1])
  );

  for (genvar index = 0; index < 2 * LANES; index++) begin : g_hbank_data
    assign memory_read_data[HBANK + index] = hbank_read_data[index];
  end
  for (genvar index = 0; index < 4; index++) begin : g_sbank_data
    assign memory_read_data[SBANK + index] = sbank_read_data[index];
  end
  assign memory_read_data[TBANK + 0] = tbank_read_data[0];
  assign memory_read_data[TBANK + 1] = tbank_read_data[1];

  // Model evaluator
  model_eval u_model (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .model_start(model_start),
    .model_rollout(model_rollout),
    .model_done(model_phase_done),
    .expand_start(expand_start),
    .expand_done(expand_phase_done),
    .nonfinite(model_nonfinite),
    .busy(model_busy),
    .cfg(prep_cfg),
    .sample_state(sample_state),
    .tbank0_request(model_tbank0_request),
    .tbank0_read_data(tbank_read_data[0]),
    .tbank1_request(model_tbank1_request),
    .tbank1_read_data(tbank_read_data[1]),
    .sbank_request(model_sbank_request),
    .sbank_read_data(sbank_read_data),
    .uop_valid(model_uop_valid),
    .uop(model_uop),
    .operand_source(model_operand_source),
    .operand_value(model_operand_value),
    .operand_lane(model_operand_lane),
    .result_valid(hub_result_valid && (phase == PHASE_MODEL)),
    .result(hub_result),
    .result_ready(model_result_ready)
  );

  // Condensing sequencer
  logic condense_nonfinite;

  condense_seq u_condense (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .start(condense_start),
    .done(condense_done),
    .nonfinite(condense_nonfinite),
    .busy(condense_busy),
    .cfg(prep_cfg),
    .sbank_request(condense_sbank_request),
    .sbank_read_data(sbank_read_data),
    .uop_valid(condense_uop_valid),
    .uop(condense_uop),
    .operand_source(condense_operand_source),
    .operand_value(condense_operand_value),
    .operand_lane(condense_operand_lane)
  );

  // QP unit
  qp_unit u_qp (
    .clk(clk_core),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .offset_start(offset_start),
    .feedback_start(feedback_start),
    .done(qp_done),
    .nonfinite(qp_nonfinite),
    .unit_busy(qp_busy),
    .sample_state(sample_state),
    .step_cfg(step_cfg),
    .cmd_value(cmd_value),
    .uop_valid(qp_uop_valid),
    .uop(qp_uop),
    .operand_source(qp_operand_source),
    .operand_value(qp_operand_value),
    .operand_lane(qp_operand_lane),
    .result_valid(hub_result_valid && (phase == PHASE_OFFSET || phase == PHASE_FEEDBACK)),
    .result(hub_result),
    .result_ready(qp_result_ready),
    .tbank0_request(qp_tbank0_request),
    .tbank0_read_data(tbank_read_data[0]),
    .tbank1_request(qp_tbank1_request),
    .tbank1_read_data(tbank_read_data[1])
  );

endmodule
