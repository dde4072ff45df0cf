// Lane sequencer of the model phase. A pattern starts at the phase start (identity set-up) or at a
// trigger line of the microprogram (one stage of one node) and runs to its last line. A stage
// pattern runs twice, once for each of the two columns that a lane holds, and the column bit
// selects the registers and bank words of the second run. A pattern line leaves for the hub as a
// micro-operation one cycle after it is fetched, and its broadcast operand is read from the scratch
// file two cycles after that.
module model_lane_seq
  import nmpc_pkg::*;
  import model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         init,
  input  logic         trigger,
  input  logic [2:0]   trigger_stage,
  input  logic [4:0]   trigger_node,
  output logic         active,

  input  prep_cfg_t    cfg,
  output logic [2:0]   entry_stage,
  output logic [4:0]   entry,
  input  logic [5:0]   entry_word,
  output logic [5:0]   scratch_index,
  input  logic [31:0]  scratch_data,

  output logic         uop_valid,
  output lane_uop_t    uop,
  output opnd_src_e    operand_source,
  output logic [31:0]  operand_value,
  output logic [LANE_BITS-1:0] operand_lane
);

  if (LANES != 4) begin : g_lane_count
    $error("model_lane_seq: the lane patterns hold two columns on each of lanes 0 to 2, but LANES is %0d", LANES);
  end

  // Pattern counter
  logic [7:0] pattern_line;
  logic [7:0] pattern_start;
  logic       column;
  logic [2:0] stage;
  logic [4:0] node;
  logic       second_run;
  lane_line_t fetched;

  model_lane_program u_program (
    .line(pattern_line),
    .word(fetched)
  );

  assign second_run = (stage != 3'd0) && !column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pattern_line <= '0;
      pattern_start <= '0;
      column <= 1'b0;
      stage <= '0;
      node <= '0;
    end else if (init) begin
      active <= 1'b1;
      pattern_line <= LANE_INIT;
      pattern_start <= LANE_INIT;
      column <= 1'b0;
      stage <= '0;
      node <= '0;
    end else if (trigger) begin
      active <= 1'b1;
      pattern_line <= (trigger_stage == 3'd4) ? LANE_FINAL : LANE_UPDATE;
      pattern_start <= (trigger_stage == 3'd4) ? LANE_FINAL : LANE_UPDATE;
      column <= 1'b0;
      stage <= trigger_stage;
      node <= trigger_node;
    end else if (active) begin
      if (fetched.last_line && second_run) begin
        column <= 1'b1;
        pattern_line <= pattern_start;
      end else begin
        if (fetched.last_line) begin
          active <= 1'b0;
        end
        pattern_line <= pattern_line + 8'd1;
      end
    end
  end

  // Pattern register
  logic       held_valid;
  lane_line_t held;
  logic [2:0] held_stage;
  logic [4:0] held_node;
  logic       held_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held <= '0;
      held_stage <= '0;
      held_node <= '0;
      held_column <= 1'b0;
    end else begin
      held_valid <= active && fetched.valid;
      held <= fetched;
      held_stage <= stage;
      held_node <= node;
      held_column <= column;
    end
  end

  // Micro-operation to the hub
  // Registers 8 to 15 hold S of the two columns (bit 2) and bank words carry the column in bit 3.
  // In stage 1 a read of the previous total goes to the identity at the same word of the north bank.
  function automatic logic [3:0] column_register(logic [3:0] index, logic second);
    return {index[3], index[2] | (index[3] & second), index[1:0]};
  endfunction

  lane_uop_t next_uop;
  logic      identity_read;

  assign identity_read = held.previous && (held_stage == 3'd1);

  always_comb begin
    next_uop = UOP_NOP;
    next_uop.op = held.op;
    next_uop.mask = held.mask;
    next_uop.first = held.first;
    next_uop.last = held.last;
    next_uop.a_sel = held.a_sel;
    next_uop.b_sel = held.b_sel;
    next_uop.ra = column_register(held.ra, held_column);
    next_uop.rb = column_register(held.rb, held_column);
    next_uop.bank_raddr = {held.bank_raddr[8] && !identity_read, held.bank_raddr[7:4],
                           held.bank_raddr[3] | held_column, held.bank_raddr[2:0]};
    next_uop.wr_rf = held.wr_rf;
    next_uop.wd = column_register(held.wd, held_column);
    next_uop.wr_bank = held.wr_bank;
    next_uop.bank_waddr = {held.bank_waddr[8:4], held.bank_waddr[3] | held_column, held.bank_waddr[2:0]};
    next_uop.to_hub = held.to_hub;
    next_uop.tag = {1'b0, held_column, held_node, held.row};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
      uop <= UOP_NOP;
    end else begin
      uop_valid <= held_valid;
      uop <= held_valid ? next_uop : UOP_NOP;
    end
  end

  // Broadcast operand, two cycles behind its micro-operation
  logic       operand_1;
  logic       negate_1;
  logic [4:0] entry_1;
  logic [2:0] stage_1;
  logic       operand_2;
  logic       negate_2;
  logic       constant_2;
  logic [4:0] entry_2;
  logic [2:0] stage_2;
  logic [5:0] word_2;

  assign entry_stage = stage_1;
  assign entry = entry_1;
  assign scratch_index = word_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_1 <= 1'b0;
      operand_2 <= 1'b0;
    end else begin
      operand_1 <= held_valid && held.operand;
      operand_2 <= operand_1;
    end
  end

  always_ff @(posedge clk) begin
    negate_1 <= held.negate;
    entry_1 <= held.entry;
    stage_1 <= held_stage;
    negate_2 <= negate_1;
    constant_2 <= entry_1[4];
    entry_2 <= entry_1;
    stage_2 <= stage_1;
    word_2 <= entry_word;
  end

  // Constants of the lane program
  logic [31:0] constant_value;

  always_comb begin
    case (entry_2)
      LANE_ONE: constant_value = FP_ONE;
      LANE_KF: constant_value = cfg.tire_kf;
      LANE_JF: constant_value = cfg.tire_jf;
      LANE_STEP: constant_value = (stage_2 == 3'd3) ? cfg.step_h : cfg.step_h2;
      LANE_WEIGHT: constant_value = ((stage_2 == 3'd2) || (stage_2 == 3'd3)) ? cfg.step_h3 : cfg.step_h6;
      default: constant_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_source <= OPND_HOLD;
      operand_value <= '0;
    end else begin
      operand_source <= operand_2 ? OPND_VALUE : OPND_HOLD;
      if (operand_2) begin
        operand_value <= (constant_2 ? constant_value : scratch_data) ^ {negate_2, 31'd0};
      end
    end
  end

  assign operand_lane = '0;

`ifndef SYNTHESIS
  // A stage starts only once both runs of the stage before have been fetched
  pattern_overlap : assert property (@(posedge clk) disable iff (!rst_n)
                                     !(trigger && active && !(fetched.last_line && !second_run)))
    else $error("model_lane_seq: stage %0d triggered while a pattern runs", $sampled(trigger_stage));
`endif

endmodule
