// Micro-operation, operand pick and sensitivity read of one term of a condensing item
module condense_term
  import nmpc_pkg::*;
  import condense_pkg::*;
(
  input  item_t         item,
  input  logic [3:0]    term,
  output logic          uop_valid,
  output lane_uop_t     uop,
  output operand_pick_t pick,
  output logic          sbank_read,
  output logic [7:0]    record_base,
  output logic [5:0]    offset
);

  // Register of element m in the item's z or lambda buffer
  function automatic logic [3:0] z_word(logic zero_input, logic buffer, logic [2:0] m);
    if (zero_input) begin
      return REG_ZERO;
    end
    return ((m >= 3'd2) && buffer) ? 4'(m) + 4'd4 : 4'(m);
  endfunction

  function automatic logic [3:0] lambda_word(logic buffer, logic [2:0] m);
    return buffer ? 4'(m) + 4'd6 : 4'(m);
  endfunction

  function automatic logic [3:0] sel_word(sel_e sel, logic half);
    case (sel)
      SEL_EVEN: return REG_PAIR_EVEN + 4'(half);
      SEL_ODD: return REG_PAIR_ODD + 4'(half);
      default: return REG_ZERO;
    endcase
  endfunction

  // Record base of node k in its bank, 50 (k div 4)
  always_comb begin
    case (item.node[4:2])
      3'd1: record_base = 8'd50;
      3'd2: record_base = 8'd100;
      3'd3: record_base = 8'd150;
      3'd4: record_base = 8'd200;
      default: record_base = 8'd0;
    endcase
  end

  // Terms
  logic [3:0] after_lead;
  logic [2:0] element;
  logic       lead;

  always_comb begin
    uop = UOP_NOP;
    uop.mask = '1;
    uop.first = (term == 4'd0);
    uop.last = (term == item.length - 4'd1);
    uop.bank_raddr = item.bank_raddr;
    uop.wr_rf = item.wr_rf;
    uop.wd = item.wd;
    uop.wr_bank = item.wr_bank;
    uop.bank_waddr = item.bank_waddr;
    uop_valid = 1'b1;
    pick = '{from: FROM_SBANK, bank: item.node[1:0], weight: '0};
    offset = '0;
    lead = 1'b0;
    after_lead = '0;
    element = '0;

    case (item.kind)
      ITEM_LOAD: begin
        uop.op = OP_LOAD;
        uop.a_sel = A_OPND;
        uop.b_sel = B_ONE;
        if (item.all_lanes) begin
          uop.mask = '1;
        end else if (item.one) begin
          uop.mask = LANES'(1) << item.index;
        end else begin
          uop.mask = ~(LANES'(1) << item.index);
        end
        pick.from = item.one ? FROM_ONE : FROM_ZERO;
      end

      // z_{k+1}[i]: (1.0, z[i]) for i < 2, then A_k[i][2..5] on z[2..5], then B_k[i][0..1] on the pair
      ITEM_FZ: begin
        uop.op = OP_MAC;
        uop.b_sel = B_RF;
        lead = (item.index < 3'd2);
        after_lead = lead ? term - 4'd1 : term;
        if (lead && (term == 4'd0)) begin
          uop.a_sel = A_ONE;
          uop.rb = z_word(item.zero_input, item.buffer, item.index);
          pick.from = FROM_NONE;
        end else if (after_lead < 4'd4) begin
          uop.a_sel = A_OPND;
          uop.rb = z_word(item.zero_input, item.buffer, 3'(after_lead) + 3'd2);
          offset = {item.index, 2'b00} + 6'(after_lead);
        end else begin
          uop.a_sel = A_OPND;
          uop.rb = sel_word(item.sel, after_lead[0]);
          offset = OFFSET_B + {2'b00, item.index, after_lead[0]};
        end
      end

      // gacc: (1.0, gacc), then v'_{k+1}[i] on z_{k+1}[i]
      ITEM_FG: begin
        uop.op = OP_MAC;
        uop.b_sel = B_RF;
        element = 3'(term - 4'd1);
        if (term == 4'd0) begin
          uop.a_sel = A_ONE;
          uop.rb = item.zero_input ? REG_ZERO : REG_G;
          pick.from = FROM_NONE;
        end else begin
          uop.a_sel = A_OPND;
          uop.rb = z_word(1'b0, item.buffer, element);
          offset = OFFSET_V + 6'(element);
        end
      end

      // lambda_20[i]: P[i] on z_20[i]
      ITEM_BP: begin
        uop.op = OP_MAC;
        uop.a_sel = A_OPND;
        uop.b_sel = B_RF;
        uop.rb = 4'(item.index);
        pick.from = FROM_WEIGHT;
        pick.weight = 4'd6 + 4'(item.index);
      end

      // H[c][2k+b]: B_k[i][b] on lambda[i], then R[b] on the pair
      ITEM_BH: begin
        uop.op = OP_MAC;
        uop.a_sel = A_OPND;
        uop.b_sel = B_RF;
        if (term < 4'd6) begin
          uop.rb = lambda_word(item.buffer, 3'(term));
          offset = OFFSET_B + {1'b0, term[2:0], item.index[0]};
        end else begin
          uop.rb = sel_word(item.sel, item.index[0]);
          pick.from = FROM_WEIGHT;
          pick.weight = 4'd12 + 4'(item.index[0]);
        end
      end

      // gacc: (1.0, gacc), d_k[i] on lambda[i], then rho_k[b] on the pair
      ITEM_BG: begin
        uop.op = OP_MAC;
        uop.b_sel = B_RF;
        element = 3'(term - 4'd1);
        if (term == 4'd0) begin
          uop.a_sel = A_ONE;
          uop.rb = REG_G;
          pick.from = FROM_NONE;
        end else if (term < 4'd7) begin
          uop.a_sel = A_OPND;
          uop.rb = lambda_word(item.buffer, element);
          offset = OFFSET_D + 6'(element);
        end else begin
          uop.a_sel = A_OPND;
          uop.rb = sel_word(item.sel, !term[0]);
          offset = OFFSET_RHO + 6'(!term[0]);
        end
      end

      // lambda_k[i]: Q[i] on z_k[i] from the bank, then (1.0, lambda[i]) or A_k[0..5][i] on lambda
      ITEM_BL: begin
        uop.op = OP_MAC;
        uop.b_sel = B_RF;
        after_lead = item.weighted ? term - 4'd1 : term;
        if (item.weighted && (term == 4'd0)) begin
          uop.a_sel = A_OPND;
          uop.b_sel = B_BANK;
          pick.from = FROM_WEIGHT;
          pick.weight = 4'(item.index);
        end else if (item.index < 3'd2) begin
          uop.a_sel = A_ONE;
          uop.rb = lambda_word(item.buffer, item.index);
          pick.from = FROM_NONE;
        end else begin
          uop.a_sel = A_OPND;
          uop.rb = lambda_word(item.buffer, 3'(after_lead));
          offset = {after_lead[3:0], 2'b00} + 6'(item.index) - 6'd2;
        end
      end

      default: begin
        uop_valid = 1'b0;
        uop = UOP_NOP;
        pick.from = FROM_NONE;
      end
    endcase
  end

  assign sbank_read = (pick.from == FROM_SBANK);

endmodule
