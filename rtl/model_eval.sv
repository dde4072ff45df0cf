// Model evaluator. In the model phase it integrates every node with a four-stage Runge-Kutta step
// on its own scalar units, while lanes 0 to 2 run the sensitivity products of two columns each with
// its Jacobian entries as broadcast operands, and it writes A_k, B_k, d_k, v'_{k+1} and rho_k into
// the sensitivity banks.
// In the expansion it forms ds_{k+1} = A_k ds_k + B_k du_k + d_k node by node on the scalar units
// and writes the shifted trajectory. Both phases follow a fixed microprogram, one node a period.
module model_eval
  import nmpc_pkg::*;
  import model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         model_start,
  input  logic         model_rollout,
  output logic         model_done,
  input  logic         expand_start,
  output logic         expand_done,
  output logic         nonfinite,
  output logic         busy,

  input  prep_cfg_t    cfg,
  input  logic [191:0] sample_state,

  output mem_request_t tbank0_request,
  input  logic [31:0]  tbank0_read_data,
  output mem_request_t tbank1_request,
  input  logic [31:0]  tbank1_read_data,
  output mem_request_t sbank_request [4],
  input  logic [31:0]  sbank_read_data [4],

  output logic         uop_valid,
  output lane_uop_t    uop,
  output opnd_src_e    operand_source,
  output logic [31:0]  operand_value,
  output logic [LANE_BITS-1:0] operand_lane,
  input  logic         result_valid,
  input  lane_result_t result,
  output logic         result_ready
);

  localparam int DRAIN_CYCLES = 6;

  // Unit clock, on from the start pulse until the done pulse has gone
  logic       running;
  logic       was_running;
  logic       model_phase;
  logic       lanes_active;
  logic [2:0] drain;
  logic       finishing;
  logic       unit_enable;
  logic       unit_clk;

  assign unit_enable = model_start || expand_start || running || was_running || lanes_active || (drain != '0) || finishing
                    || model_done || expand_done;

  assign busy = unit_enable;

  clock_gate u_gate_unit (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // Sequencer
  logic       rollout;
  logic       word_valid;
  micro_t     word;
  node_info_t node_info [2];
  logic [2:0] entry_stage;
  logic [4:0] entry;
  logic [5:0] entry_word;

  model_sequencer u_sequencer (
    .clk(unit_clk),
    .rst_n(rst_n),
    .model_start(model_start),
    .model_rollout(model_rollout),
    .expand_start(expand_start),
    .running(running),
    .model_phase(model_phase),
    .rollout(rollout),
    .word_valid(word_valid),
    .word(word),
    .node_info(node_info),
    .entry_stage(entry_stage),
    .entry(entry),
    .entry_word(entry_word)
  );

  // Scalar units
  node_info_t  mul_info;
  node_info_t  add_info;
  logic        mul_issue;
  logic        add_issue;
  logic [5:0]  lane_index;
  logic [31:0] lane_data;
  logic [31:0] mul_result;
  logic [31:0] add_result;

  assign mul_info = node_info[word.mul.carry];
  assign add_info = node_info[word.add.carry];
  assign mul_issue = word_valid && word.mul.valid && mul_info.enable;
  assign add_issue = word_valid && word.add.valid && add_info.enable;

  scalar_datapath u_datapath (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mul_issue(mul_issue),
    .mul(word.mul),
    .mul_last_node(mul_info.last),
    .mul_bank(mul_info.bank),
    .add_issue(add_issue),
    .add(word.add),
    .add_last_node(add_info.last),
    .add_bank(add_info.bank),
    .cfg(cfg),
    .sample_state(sample_state),
    .tb0_data(tbank0_read_data),
    .tb1_data(tbank1_read_data),
    .sb_data(sbank_read_data),
    .lane_read(word_valid && word.lane_read.valid),
    .lane_port(word.lane_read.port),
    .lane_index(lane_index),
    .lane_data(lane_data),
    .mul_result(mul_result),
    .add_result(add_result),
    .nonfinite_pulse(nonfinite)
  );

  // Lane patterns
  node_info_t trigger_info;
  logic       trigger;

  assign trigger_info = node_info[word.lane.carry];
  assign trigger = word_valid && word.lane.valid && trigger_info.enable;

  model_lane_seq u_lane_seq (
    .clk(unit_clk),
    .rst_n(rst_n),
    .init(model_start),
    .trigger(trigger),
    .trigger_stage(word.lane.stage),
    .trigger_node(trigger_info.node),
    .active(lanes_active),
    .cfg(cfg),
    .entry_stage(entry_stage),
    .entry(entry),
    .entry_word(entry_word),
    .scratch_index(lane_index),
    .scratch_data(lane_data),
    .uop_valid(uop_valid),
    .uop(uop),
    .operand_source(operand_source),
    .operand_value(operand_value),
    .operand_lane(operand_lane)
  );

  // Memories; the lane totals are taken as they come, one a cycle
  assign result_ready = running && model_phase;

  model_memory u_memory (
    .clk(unit_clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word(word),
    .node_info(node_info),
    .rollout(rollout),
    .add_result(add_result),
    .mul_result(mul_result),
    .tb0_data(tbank0_read_data),
    .hub_valid(result_valid && result_ready),
    .hub_result(result),
    .tb0_request(tbank0_request),
    .tb1_request(tbank1_request),
    .sb_request(sbank_request)
  );

  // Done, once the last requests and results have left

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      was_running <= 1'b0;
      drain <= '0;
      finishing <= 1'b0;
      model_done <= 1'b0;
      expand_done <= 1'b0;
    end else begin
      was_running <= running;
      model_done <= 1'b0;
      expand_done <= 1'b0;
      finishing <= 1'b0;
      if (was_running && !running) begin
        drain <= 3'(DRAIN_CYCLES);
      end else if (drain != '0) begin
        drain <= drain - 3'd1;
        finishing <= (drain == 3'd1);
      end
      if (finishing) begin
        model_done <= model_phase;
        expand_done <= !model_phase;
      end
    end
  end

endmodule
