// Condensing sequencer. It runs the lane program that builds H, F and g0 for the ten groups of
// four rows, taking one item at a time (a lane sum, a selector load or an idle beat) from
// condense_program. Three contexts take turns in successive cycles, one for each accumulate slot
// of the lanes. A context issues one term of its item per turn and takes the next item on the
// turn after its item has ended, which keeps the terms of a sum exactly three cycles apart.
module condense_seq
  import nmpc_pkg::*;
  import condense_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,
  output logic         nonfinite,
  output logic         busy,

  input  prep_cfg_t    cfg,

  output mem_request_t sbank_request [4],
  input  logic [31:0]  sbank_read_data [4],

  output logic         uop_valid,
  output lane_uop_t    uop,
  output opnd_src_e    operand_source,
  output logic [31:0]  operand_value,
  output logic [LANE_BITS-1:0] operand_lane
);

  // The program's groups, selector pairs and bank addresses assume four lanes
  if (LANES != 4) begin : g_lane_count
    $error("condense_seq: the lane program is written for four lanes, LANES is %0d", LANES);
  end

  typedef struct packed {
    logic       valid;
    logic [3:0] term;
    item_t      item;
  } context_t;

  // Unit clock, on from the start pulse until the done pulse has gone
  logic       running;
  logic [3:0] drain;
  logic       unit_enable;
  logic       unit_clk;

  assign unit_enable = start || running || (drain != '0) || done;
  assign busy = unit_enable;

  clock_gate u_gate_unit (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // Program
  logic  take;
  logic  item_valid;
  item_t item;

  condense_program u_program (
    .clk(unit_clk),
    .rst_n(rst_n),
    .start(start),
    .take(take),
    .item_valid(item_valid),
    .item(item)
  );

  // Contexts, the head one acts in this cycle
  context_t ring [3];
  logic     ring_valid [3];
  context_t issue;
  context_t after;
  logic     issuing;
  logic     empty;

  assign take = running && !ring_valid[0] && item_valid;
  assign issuing = ring_valid[0] || take;

  always_comb begin
    issue = ring[0];
    issue.valid = issuing;
    if (!ring_valid[0]) begin
      issue.term = '0;
      issue.item = item;
    end
    after = issue;
    after.term = issue.term + 4'd1;
    after.valid = issuing && (after.term != issue.item.length);
  end

  assign empty = !ring_valid[0] && !ring_valid[1] && !ring_valid[2] && !item_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid[0] <= 1'b0;
      ring_valid[1] <= 1'b0;
      ring_valid[2] <= 1'b0;
    end else begin
      ring_valid[0] <= ring_valid[1];
      ring_valid[1] <= ring_valid[2];
      ring_valid[2] <= after.valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    ring[0] <= ring[1];
    ring[1] <= ring[2];
    ring[2] <= after;
  end

  // Phase control
  // The contexts are seen empty one cycle after the last decision, whose bank write follows
  // 14 cycles after it.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain <= '0;
      done <= 1'b0;
    end else begin
      done <= (drain == 4'd1);
      if (start) begin
        running <= 1'b1;
      end else if (running && empty) begin
        running <= 1'b0;
        drain <= 4'(DONE_DELAY - 2);
      end else if (drain != '0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  // Term decode
  logic          term_valid;
  lane_uop_t     term_uop;
  operand_pick_t term_pick;
  logic          term_read;
  logic [7:0]    term_base;
  logic [5:0]    term_offset;

  condense_term u_term (
    .item(issue.item),
    .term(issue.term),
    .uop_valid(term_valid),
    .uop(term_uop),
    .pick(term_pick),
    .sbank_read(term_read),
    .record_base(term_base),
    .offset(term_offset)
  );

  // Pipeline to the hub and the memories
  // The sensitivity address is added one stage after the decision to keep the decode path short.
  // The micro-operation therefore takes three stages to the hub and the operand pick four.
  logic          valid_1;
  logic          valid_2;
  lane_op_e      op_3;
  lane_uop_t     uop_1;
  lane_uop_t     uop_2;
  lane_uop_t     uop_3;
  operand_pick_t pick_1;
  operand_pick_t pick_2;
  operand_pick_t pick_3;
  operand_pick_t pick_4;
  logic [3:0]    read_1;
  logic [3:0]    read_2;
  logic [7:0]    base_1;
  logic [5:0]    offset_1;
  logic [7:0]    address_2;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      uop_valid <= 1'b0;
      op_3 <= OP_NOP;
      read_1 <= '0;
      read_2 <= '0;
      address_2 <= '0;
      pick_1 <= '{from: FROM_NONE, bank: '0, weight: '0};
      pick_2 <= '{from: FROM_NONE, bank: '0, weight: '0};
      pick_3 <= '{from: FROM_NONE, bank: '0, weight: '0};
      pick_4 <= '{from: FROM_NONE, bank: '0, weight: '0};
    end else begin
      valid_1 <= issuing && term_valid;
      valid_2 <= valid_1;
      uop_valid <= valid_2;
      op_3 <= valid_2 ? uop_2.op : OP_NOP;
      read_1 <= (issuing && term_read) ? 4'b0001 << term_pick.bank : 4'b0000;
      read_2 <= read_1;
      if (read_1 != '0) begin
        address_2 <= base_1 + 8'(offset_1);
      end
      pick_1 <= term_pick;
      pick_1.from <= issuing ? term_pick.from : FROM_NONE;
      pick_2 <= pick_1;
      pick_3 <= pick_2;
      pick_4 <= pick_3;
    end
  end

  always_ff @(posedge unit_clk) begin
    uop_1 <= term_uop;
    uop_2 <= uop_1;
    uop_3 <= uop_2;
    base_1 <= term_base;
    offset_1 <= term_offset;
  end

  always_comb begin
    uop = uop_3;
    uop.op = op_3;
  end

  // Sensitivity banks, read only
  for (genvar bank = 0; bank < 4; bank++) begin : g_sbank
    assign sbank_request[bank].request = read_2[bank];
    assign sbank_request[bank].write = 1'b0;
    assign sbank_request[bank].address = address_2;
    assign sbank_request[bank].write_data = '0;
  end

  // Broadcast operand, from the read word four cycles after the decision
  logic [31:0] operand_next;
  logic        operand_load;
  logic        operand_clk;
  logic        operand_loaded;

  always_comb begin
    case (pick_4.from)
      FROM_SBANK: operand_next = sbank_read_data[pick_4.bank];
      FROM_ONE: operand_next = FP_ONE;
      FROM_WEIGHT: begin
        case (pick_4.weight)
          4'd0: operand_next = cfg.weight_q[0];
          4'd1: operand_next = cfg.weight_q[1];
          4'd2: operand_next = cfg.weight_q[2];
          4'd3: operand_next = cfg.weight_q[3];
          4'd4: operand_next = cfg.weight_q[4];
          4'd5: operand_next = cfg.weight_q[5];
          4'd6: operand_next = cfg.weight_p[0];
          4'd7: operand_next = cfg.weight_p[1];
          4'd8: operand_next = cfg.weight_p[2];
          4'd9: operand_next = cfg.weight_p[3];
          4'd10: operand_next = cfg.weight_p[4];
          4'd11: operand_next = cfg.weight_p[5];
          4'd12: operand_next = cfg.weight_r[0];
          default: operand_next = cfg.weight_r[1];
        endcase
      end
      default: operand_next = '0;
    endcase
  end

  assign operand_load = (pick_4.from != FROM_NONE);

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_value <= operand_next;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_loaded <= 1'b0;
    end else begin
      operand_loaded <= operand_load;
    end
  end

  assign operand_source = operand_loaded ? OPND_VALUE : OPND_HOLD;
  assign operand_lane = '0;

  // The lanes check every finished sum, and condensing has no scalar results of its own.
  assign nonfinite = 1'b0;

endmodule
