// QP unit: the gradient offset at the end of preparation, and the feedback gradient with
// the projected fast-gradient iterations of a step. The issue block drives the lanes through
// the hub in beats of three cycles, and the stage projects every finished gradient and
// writes the iterates back to the trajectory banks. Both keep to a fixed phase in the beat,
// so their bank accesses never meet and the schedule is the same in every step.
module qp_unit
  import nmpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             offset_start,
  input  logic             feedback_start,
  output logic             done,
  output logic             nonfinite,
  output logic             unit_busy,
  input  logic [NX*32-1:0] sample_state,
  input  step_cfg_t        step_cfg,
  output logic [63:0]      cmd_value,

  output logic             uop_valid,
  output lane_uop_t        uop,
  output opnd_src_e        operand_source,
  output logic [31:0]      operand_value,
  output logic [LANE_BITS-1:0] operand_lane,
  input  logic             result_valid,
  input  lane_result_t     result,
  output logic             result_ready,

  output mem_request_t     tbank0_request,
  input  logic [31:0]      tbank0_read_data,
  output mem_request_t     tbank1_request,
  input  logic [31:0]      tbank1_read_data
);

  // The pass schedule and the row numbers of the stage are written for four lanes
  if (LANES != 4) begin : g_lane_count
    $error("qp_unit: the pass schedule needs four lanes, but LANES is %0d", LANES);
  end

  // Unit clock
  logic start;
  logic busy;
  logic unit_clk;

  assign start = offset_start || feedback_start;
  assign unit_busy = busy || done;

  clock_gate u_gate_unit (
    .clk(clk),
    .enable(start || busy || done),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // Phase in the beat
  // Cycle 0 after a start is phase 2, so that the first planned slot is slot 0.
  logic [1:0] phase;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (start) begin
      phase <= 2'd2;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Issue and stage
  logic                issue_active;
  logic                stage_idle;
  logic                feedback_active;
  logic [NX-1:0][31:0] ds0;
  mem_request_t        issue_tbank0;
  mem_request_t        issue_tbank1;
  mem_request_t        stage_tbank0;
  mem_request_t        stage_tbank1;

  qp_issue u_issue (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .offset_start(offset_start),
    .feedback_start(feedback_start),
    .phase(phase),
    .iterations(step_cfg.qp_iters),
    .ds0(ds0),
    .active(issue_active),
    .uop_valid(uop_valid),
    .uop(uop),
    .operand_source(operand_source),
    .operand_value(operand_value),
    .operand_lane(operand_lane),
    .tbank0_request(issue_tbank0),
    .tbank0_read_data(tbank0_read_data),
    .tbank1_request(issue_tbank1),
    .tbank1_read_data(tbank1_read_data)
  );

  qp_stage u_stage (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .feedback_start(feedback_start),
    .feedback_active(feedback_active),
    .phase(phase),
    .sample_state(sample_state),
    .step_cfg(step_cfg),
    .ds0(ds0),
    .cmd_value(cmd_value),
    .nonfinite(nonfinite),
    .idle(stage_idle),
    .result_valid(result_valid),
    .result(result),
    .result_ready(result_ready),
    .tbank0_request(stage_tbank0),
    .tbank0_read_data(tbank0_read_data),
    .tbank1_request(stage_tbank1),
    .tbank1_read_data(tbank1_read_data)
  );

  // Bank ports
  assign tbank0_request = issue_tbank0.request ? issue_tbank0 : stage_tbank0;
  assign tbank1_request = issue_tbank1.request ? issue_tbank1 : stage_tbank1;

  // Gradients still in the lanes or the hub
  logic [5:0] outstanding;
  logic       accept;

  assign accept = result_valid && result_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + ((uop_valid && uop.to_hub) ? 6'(LANES) : 6'd0) - 6'(accept);
    end
  end

  // Cycles since the last micro-operation
  // A pass's last bank write is presented 11 cycles after its micro-operation.
  localparam logic [3:0] WRITE_DELAY = 4'd11;

  logic [3:0] quiet;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (start) begin
      quiet <= '0;
    end else if (uop_valid) begin
      quiet <= 4'd1;
    end else if (quiet != WRITE_DELAY) begin
      quiet <= quiet + 4'd1;
    end
  end

  // Busy and done
  logic finished;

  assign finished = busy && !issue_active && (quiet == WRITE_DELAY)
                    && (outstanding == '0) && stage_idle;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      feedback_active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finished;
      if (start) begin
        busy <= 1'b1;
        feedback_active <= feedback_start;
      end else if (finished) begin
        busy <= 1'b0;
        feedback_active <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // The issue block and the stage share each bank port by phase
  tbank0_shared : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_tbank0.request && stage_tbank0.request))
    else $error("qp_unit: two requests on u_tbank_0 in one cycle");

  tbank1_shared : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_tbank1.request && stage_tbank1.request))
    else $error("qp_unit: two requests on u_tbank_1 in one cycle");

  // A QP pass leaves three sums in each lane's queue, and the stage empties them in time
  outstanding_bound : assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 6'(3 * LANES))
    else $error("qp_unit: %0d gradients outstanding", outstanding);

  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !busy && !(offset_start && feedback_start))
    else $error("qp_unit: start while busy");
`endif

endmodule
