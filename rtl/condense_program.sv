// Program walk of the condensing phase. It steps through the selector set-up, then for each of
// the ten groups the forward rounds, the turn (the gradient sum of node 19 and the six weights
// of node 20) and the backward rounds, and keeps the next item ready in a register. Each take
// hands that item out and prepares the one after, skipping round entries that are absent, so an
// item is ready in every cycle.
module condense_program
  import nmpc_pkg::*;
  import condense_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  start,
  input  logic  take,
  output logic  item_valid,
  output item_t item
);

  typedef enum logic [2:0] {
    SEG_INIT = 3'd0,
    SEG_FORWARD = 3'd1,
    SEG_TURN = 3'd2,
    SEG_BACKWARD = 3'd3,
    SEG_END = 3'd4
  } segment_e;

  localparam logic [7:0] ROW_WORDS = 8'd47;
  localparam logic [4:0] LAST_NODE = 5'd19;
  localparam logic [3:0] LAST_GROUP = 4'd9;

  // Walk state, one entry ahead of the item register
  segment_e   segment;
  logic [3:0] group;
  logic [4:0] node;
  logic [3:0] entry;
  logic [7:0] row;
  logic [7:0] history_address;
  logic [7:0] h_address;

  // Round facts
  // Group q starts at node 2q. Its rows go to the north banks for even q and to the south banks
  // for odd q, and its z history to the other bank of each lane.
  logic [4:0] group_node;
  logic [4:0] step;
  logic       in_window;
  logic       window_position;
  logic       row_south;

  assign group_node = {group, 1'b0};
  assign step = node - group_node;
  assign in_window = (node[4:1] == group);
  assign window_position = node[0];
  assign row_south = group[0];

  // Entries present in this round
  logic [15:0] present;

  always_comb begin
    present = '0;
    case (segment)
      SEG_INIT: present = 16'h001F;
      SEG_FORWARD: begin
        present[10:0] = 11'h7FF;
        present[0] = (step == 5'd0);
        present[1] = (step == 5'd0);
        present[3] = (step == 5'd0);
        present[4] = (step == 5'd0);
        present[6] = (step != 5'd0);
      end
      SEG_TURN: present = 16'h3FFF;
      SEG_BACKWARD: begin
        present[12:0] = 13'h1FFF;
        present[7:4] = {4{in_window}};
      end
      default: present = '0;
    endcase
  end

  // Next present entry of this round
  logic [15:0] ahead;
  logic        more;
  logic [3:0]  next_entry;

  assign ahead = present & ~((16'd2 << entry) - 16'd1);
  assign more = (ahead != '0);

  always_comb begin
    next_entry = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (ahead[bit_index]) begin
        next_entry = 4'(bit_index);
      end
    end
  end

  // Item at the current entry
  item_t      describe;
  logic [2:0] sum_index;
  logic       pair_half;

  always_comb begin
    describe = '0;
    sum_index = '0;
    pair_half = 1'b0;
    describe.node = node;
    case (segment)

      // Selector pair of node 0 of the first group
      SEG_INIT: begin
        pair_half = (entry >= 4'd3);
        describe.kind = ITEM_LOAD;
        describe.length = 4'd1;
        describe.index = {2'b00, pair_half};
        describe.one = entry[0];
        describe.wr_rf = 1'b1;
        describe.wd = REG_PAIR_EVEN + 4'(pair_half);
      end

      // Forward round: z sums, the gradient sum of the node before, and in round 0 the loads of
      // the second window node's pair
      SEG_FORWARD: begin
        case (entry)
          4'd0, 4'd1, 4'd3, 4'd4: begin
            pair_half = (entry >= 4'd3);
            describe.kind = ITEM_LOAD;
            describe.length = 4'd1;
            describe.index = {2'b01, pair_half};
            describe.one = (entry == 4'd0) || (entry == 4'd3);
            describe.wr_rf = 1'b1;
            describe.wd = REG_PAIR_ODD + 4'(pair_half);
          end
          4'd6: begin
            describe.kind = ITEM_FG;
            describe.node = node - 5'd1;
            describe.length = 4'd7;
            describe.buffer = node[0];
            describe.zero_input = (step == 5'd1);
            describe.wr_rf = 1'b1;
            describe.wd = REG_G;
          end
          default: begin
            case (entry)
              4'd2: sum_index = 3'd2;
              4'd5: sum_index = 3'd3;
              4'd7: sum_index = 3'd4;
              4'd8: sum_index = 3'd5;
              4'd9: sum_index = 3'd0;
              default: sum_index = 3'd1;
            endcase
            describe.kind = ITEM_FZ;
            describe.index = sum_index;
            describe.length = (sum_index < 3'd2) ? 4'd7 : 4'd6;
            describe.buffer = node[0];
            describe.zero_input = (step == 5'd0);
            if (in_window) begin
              describe.sel = window_position ? SEL_ODD : SEL_EVEN;
            end
            describe.wr_rf = 1'b1;
            describe.wd = ((sum_index >= 3'd2) && !node[0]) ? 4'(sum_index) + 4'd4 : 4'(sum_index);
            describe.wr_bank = (node < LAST_NODE);
            describe.bank_waddr = {!row_south, history_address + 8'(sum_index)};
          end
        endcase
      end

      // Turn: weights of node 20 on z_20[2..5], idle beats, the gradient sum of node 19, then the
      // weights on z_20[0] and z_20[1]
      // The idle beats hold P0, P1 and the gradient sum back until Z0 and Z1 of node 19 have
      // written z_20[0] and z_20[1], and the last one keeps lambda_20 ahead of the first L sums.
      SEG_TURN: begin
        case (entry)
          4'd0, 4'd1, 4'd2, 4'd3, 4'd11, 4'd12: begin
            sum_index = (entry < 4'd4) ? 3'(entry) + 3'd2 : 3'(entry - 4'd11);
            describe.kind = ITEM_BP;
            describe.index = sum_index;
            describe.length = 4'd1;
            describe.wr_rf = 1'b1;
            describe.wd = 4'd6 + 4'(sum_index);
          end
          4'd10: begin
            describe.kind = ITEM_FG;
            describe.length = 4'd7;
            describe.wr_rf = 1'b1;
            describe.wd = REG_G;
          end
          default: begin
            describe.kind = ITEM_IDLE;
            describe.length = 4'd1;
          end
        endcase
      end

      // Backward round: lambda sums with the node's pair loads among them, then H and g sums
      SEG_BACKWARD: begin
        if (in_window) begin
          describe.sel = SEL_EVEN;
        end
        describe.buffer = node[0];
        case (entry)
          4'd4, 4'd5, 4'd6, 4'd7: begin
            pair_half = entry[1];
            describe.kind = ITEM_LOAD;
            describe.length = 4'd1;
            describe.index = {1'b0, window_position, pair_half};
            describe.one = !entry[0];
            describe.wr_rf = 1'b1;
            describe.wd = REG_PAIR_EVEN + 4'(pair_half);
          end
          4'd10, 4'd12: begin
            describe.kind = ITEM_BH;
            describe.index = {2'b00, entry[2]};
            describe.length = 4'd7;
            describe.wr_bank = 1'b1;
            describe.bank_waddr = {row_south, h_address + 8'(entry[2])};
          end
          4'd11: begin
            describe.kind = ITEM_BG;
            describe.length = 4'd9;
            describe.wr_rf = (node != 5'd0);
            describe.wd = REG_G;
            describe.wr_bank = (node == 5'd0);
            describe.bank_waddr = {row_south, row + 8'd40};
          end
          default: begin
            sum_index = (entry < 4'd4) ? entry[2:0] : 3'(entry - 4'd4);
            describe.kind = ITEM_BL;
            describe.index = sum_index;
            describe.weighted = (node > group_node);
            describe.length = ((sum_index < 3'd2) ? 4'd1 : 4'd6) + 4'(node > group_node);
            describe.wr_rf = (node != 5'd0);
            describe.wd = node[0] ? 4'(sum_index) : 4'(sum_index) + 4'd6;
            describe.wr_bank = (node == 5'd0);
            describe.bank_waddr = {row_south, row + 8'd41 + 8'(sum_index)};
            describe.bank_raddr = {!row_south, history_address + 8'(sum_index)};
          end
        endcase
      end

      default: describe = '0;
    endcase
  end

  // The phase opens by loading +0 into the zero register of every lane
  item_t first_item;

  always_comb begin
    first_item = '0;
    first_item.kind = ITEM_LOAD;
    first_item.length = 4'd1;
    first_item.all_lanes = 1'b1;
    first_item.wr_rf = 1'b1;
    first_item.wd = REG_ZERO;
  end

  // Walk
  // The history of group q + 1 starts right above the record that group q has just built, in
  // the same bank, so its base is the record address plus one record in either case.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= SEG_END;
      group <= '0;
      node <= '0;
      entry <= '0;
      row <= '0;
      history_address <= '0;
      h_address <= '0;
      item_valid <= 1'b0;
    end else if (start) begin
      segment <= SEG_INIT;
      group <= '0;
      node <= '0;
      entry <= 4'd1;
      row <= '0;
      history_address <= '0;
      h_address <= '0;
      item_valid <= 1'b1;
    end else if (take) begin
      item_valid <= (segment != SEG_END);
      if (more) begin
        entry <= next_entry;
      end else begin
        case (segment)
          SEG_INIT: begin
            segment <= SEG_FORWARD;
            entry <= '0;
          end
          SEG_FORWARD: begin
            if (node == LAST_NODE) begin
              segment <= SEG_TURN;
              entry <= '0;
            end else begin
              node <= node + 5'd1;
              history_address <= history_address + 8'd6;
              entry <= 4'd2;
            end
          end
          SEG_TURN: begin
            segment <= SEG_BACKWARD;
            history_address <= history_address - 8'd6;
            h_address <= row + 8'd38;
            entry <= '0;
          end
          SEG_BACKWARD: begin
            if (node != 5'd0) begin
              node <= node - 5'd1;
              history_address <= history_address - 8'd6;
              h_address <= h_address - 8'd2;
              entry <= '0;
            end else if (group == LAST_GROUP) begin
              segment <= SEG_END;
            end else begin
              segment <= SEG_FORWARD;
              group <= group + 4'd1;
              node <= group_node + 5'd2;
              if (row_south) begin
                row <= row + ROW_WORDS;
              end
              history_address <= row + ROW_WORDS;
              entry <= '0;
            end
          end
          default: segment <= SEG_END;
        endcase
      end
    end
  end

  // Item register
  always_ff @(posedge clk) begin
    if (start) begin
      item <= first_item;
    end else if (take) begin
      item <= describe;
    end
  end

endmodule
