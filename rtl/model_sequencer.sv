// Microprogram sequencer of the model evaluator. The model phase runs the node program once a
// period for nodes 0 to 19 and then a drain period in which only the ops carried over from node 19
// run. The expansion runs a prologue, the same kind of node periods with its own program, and an
// epilogue. Node counters follow the micro-instruction register, so a line and its node always match.
module model_sequencer
  import nmpc_pkg::*;
  import model_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       model_start,
  input  logic       model_rollout,
  input  logic       expand_start,

  output logic       running,
  output logic       model_phase,
  output logic       rollout,
  output logic       word_valid,
  output micro_t     word,
  output node_info_t node_info [2],

  input  logic [2:0] entry_stage,
  input  logic [4:0] entry,
  output logic [5:0] entry_word
);

  // Fetch
  program_e   program_select;
  logic [8:0] line;
  logic [4:0] fetch_period;
  logic       period_end;
  logic       node_program;
  micro_t     fetched;

  assign node_program = (program_select == PROGRAM_MODEL) || (program_select == PROGRAM_EXPAND);
  assign period_end = ((program_select == PROGRAM_MODEL) && (line == 9'(MODEL_PERIOD - 1)))
                   || ((program_select == PROGRAM_EXPAND) && (line == 9'(EXPAND_PERIOD - 1)));

  model_program u_program (
    .program_select(program_select),
    .line(line),
    .word(fetched),
    .entry_stage(entry_stage),
    .entry(entry),
    .entry_word(entry_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      model_phase <= 1'b0;
      rollout <= 1'b0;
      program_select <= PROGRAM_MODEL;
      line <= '0;
      fetch_period <= '0;
    end else if (model_start) begin
      running <= 1'b1;
      model_phase <= 1'b1;
      rollout <= model_rollout;
      program_select <= PROGRAM_MODEL;
      line <= '0;
      fetch_period <= '0;
    end else if (expand_start) begin
      running <= 1'b1;
      model_phase <= 1'b0;
      rollout <= 1'b0;
      program_select <= PROGRAM_PROLOGUE;
      line <= '0;
      fetch_period <= '0;
    end else if (running) begin
      case (program_select)
        PROGRAM_MODEL: begin
          if ((fetch_period == 5'(DRAIN_PERIOD)) && (line == 9'(MODEL_LAST_LINE))) begin
            running <= 1'b0;
          end else if (period_end) begin
            line <= '0;
            fetch_period <= fetch_period + 5'd1;
          end else begin
            line <= line + 9'd1;
          end
        end
        PROGRAM_PROLOGUE: begin
          if (line == 9'(PROLOGUE_LINES - 1)) begin
            program_select <= PROGRAM_EXPAND;
            line <= '0;
          end else begin
            line <= line + 9'd1;
          end
        end
        PROGRAM_EXPAND: begin
          if ((fetch_period == 5'(DRAIN_PERIOD)) && (line == 9'(EXPAND_LAST_LINE))) begin
            program_select <= PROGRAM_EPILOGUE;
            line <= '0;
          end else if (period_end) begin
            line <= '0;
            fetch_period <= fetch_period + 5'd1;
          end else begin
            line <= line + 9'd1;
          end
        end
        default: begin
          if (line == 9'(EPILOGUE_LINES - 1)) begin
            running <= 1'b0;
          end else begin
            line <= line + 9'd1;
          end
        end
      endcase
    end
  end

  // Micro-instruction register
  logic word_node_program;
  logic word_period_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
      word_node_program <= 1'b0;
      word_period_end <= 1'b0;
    end else begin
      word_valid <= running;
      word <= running ? fetched : '0;
      word_node_program <= node_program;
      word_period_end <= running && period_end;
    end
  end

  // Node counters of the line in the register
  logic [4:0] period;
  logic [1:0] bank;
  logic [7:0] six;
  logic [7:0] two;
  logic [7:0] record;
  logic [1:0] bank_before;
  logic [7:0] six_before;
  logic [7:0] two_before;
  logic [7:0] record_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= '0;
      bank <= '0;
      six <= '0;
      two <= '0;
      record <= '0;
      bank_before <= '0;
      six_before <= '0;
      two_before <= '0;
      record_before <= '0;
    end else if (model_start || expand_start) begin
      period <= '0;
      bank <= '0;
      six <= '0;
      two <= '0;
      record <= '0;
    end else if (word_valid && word_period_end) begin
      period <= period + 5'd1;
      bank <= bank + 2'd1;
      six <= six + 8'd6;
      two <= two + 8'd2;
      if (bank == 2'd3) begin
        record <= record + 8'd50;
      end
      bank_before <= bank;
      six_before <= six;
      two_before <= two;
      record_before <= record;
    end
  end

  // Outside the node programs every line belongs to node 0 and always runs
  always_comb begin
    node_info[0] = '{enable: !word_node_program || (period != 5'(DRAIN_PERIOD)), node: period,
                     first: (period == 5'd0), last: (period == 5'(NODES - 1)), bank: bank,
                     six: six, two: two, record: record};
    node_info[1] = '{enable: !word_node_program || (period != 5'd0), node: period - 5'd1,
                     first: (period == 5'd1), last: (period == 5'(NODES)), bank: bank_before,
                     six: six_before, two: two_before, record: record_before};
  end

endmodule
