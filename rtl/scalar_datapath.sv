// Scalar datapath of the model evaluator: one multiplier, and one adder and the bit-field unit that
// share an issue slot, around the scratch file. An op is issued from the micro-instruction register,
// its operands are selected from the scratch file, a result bus, a memory's capture register or a
// constant and registered, and its result appears on its bus 4 cycles after issue and is written
// back. A consumer issued exactly at that distance takes the result from the bus.
module scalar_datapath
  import nmpc_pkg::*;
  import model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mul_issue,
  input  mul_field_t   mul,
  input  logic         mul_last_node,
  input  logic [1:0]   mul_bank,
  input  logic         add_issue,
  input  add_field_t   add,
  input  logic         add_last_node,
  input  logic [1:0]   add_bank,

  input  prep_cfg_t    cfg,
  input  logic [191:0] sample_state,
  input  logic [31:0]  tb0_data,
  input  logic [31:0]  tb1_data,
  input  logic [31:0]  sb_data [4],

  input  logic         lane_read,
  input  logic [1:0]   lane_port,
  input  logic [5:0]   lane_index,
  output logic [31:0]  lane_data,

  output logic [31:0]  mul_result,
  output logic [31:0]  add_result,
  output logic         nonfinite_pulse
);

  // Result buses, one cycle each
  logic [31:0] slot_result;
  logic [31:0] bit_result;
  logic        mul_out_valid;
  logic        add_out_valid;

  // Scratch file; the lanes borrow the operand port that the line names
  operand_t    port_operand [4];
  logic [5:0]  read_index [4];
  logic [31:0] read_data [4];
  logic        mul_write;
  logic [5:0]  mul_index;
  logic        slot_write;
  logic [5:0]  slot_index;

  assign port_operand[0] = mul.a;
  assign port_operand[1] = mul.b;
  assign port_operand[2] = add.a;
  assign port_operand[3] = add.b;

  for (genvar port = 0; port < 4; port++) begin : g_index
    assign read_index[port] = (lane_read && (lane_port == 2'(port))) ? lane_index : port_operand[port].source[5:0];
  end

  assign lane_data = read_data[lane_port];

  scalar_scratch u_scratch (
    .clk(clk),
    .scan_en(scan_en),
    .mul_write(mul_write),
    .mul_index(mul_index),
    .mul_data(mul_result),
    .slot_write(slot_write),
    .slot_index(slot_index),
    .slot_data(slot_result),
    .read_index(read_index),
    .read_data(read_data)
  );

  // Operand selection; constants come only through the b ports
  logic        port_last_node [4];
  logic [1:0]  port_bank [4];
  logic [31:0] port_value [4];

  assign port_last_node[0] = mul_last_node;
  assign port_last_node[1] = mul_last_node;
  assign port_last_node[2] = add_last_node;
  assign port_last_node[3] = add_last_node;
  assign port_bank[0] = mul_bank;
  assign port_bank[1] = mul_bank;
  assign port_bank[2] = add_bank;
  assign port_bank[3] = add_bank;

  for (genvar port = 0; port < 4; port++) begin : g_operand
    operand_t    source;
    logic [31:0] raw;

    assign source = port_operand[port];

    always_comb begin
      if (!source.source[6]) begin
        raw = read_data[port];
      end else if ((port % 2) == 0) begin
        case (source.source)
          SRC_MUL: raw = mul_result;
          SRC_ADD: raw = slot_result;
          SRC_TB0: raw = tb0_data;
          SRC_TB1: raw = tb1_data;
          SRC_SB: raw = sb_data[port_bank[port]];
          default: raw = 32'h0000_0000;
        endcase
      end else begin
        case (source.source)
          SRC_MUL: raw = mul_result;
          SRC_ADD: raw = slot_result;
          SRC_TB0: raw = tb0_data;
          SRC_TB1: raw = tb1_data;
          SRC_SB: raw = sb_data[port_bank[port]];
          SRC_ZERO: raw = 32'h0000_0000;
          SRC_NEG_ZERO: raw = FP_NEG_ZERO;
          SRC_ONE: raw = FP_ONE;
          SRC_TWO_OVER_PI: raw = K_TWO_OVER_PI;
          SRC_ROUND_MAGIC: raw = K_ROUND_MAGIC;
          SRC_NEG_ROUND_MAGIC: raw = K_NEG_ROUND_MAGIC;
          SRC_NEG_PIO2_HI: raw = K_NEG_PIO2_HI;
          SRC_NEG_PIO2_LO: raw = K_NEG_PIO2_LO;
          SRC_SIN_C3: raw = K_SIN_C3;
          SRC_SIN_C5: raw = K_SIN_C5;
          SRC_SIN_C7: raw = K_SIN_C7;
          SRC_SIN_C9: raw = K_SIN_C9;
          SRC_COS_C2: raw = K_COS_C2;
          SRC_COS_C4: raw = K_COS_C4;
          SRC_COS_C6: raw = K_COS_C6;
          SRC_COS_C8: raw = K_COS_C8;
          SRC_RECIP_C0: raw = K_RECIP_C0;
          SRC_RECIP_C1: raw = K_RECIP_C1;
          SRC_STEP_H: raw = cfg.step_h;
          SRC_STEP_H2: raw = cfg.step_h2;
          SRC_STEP_H3: raw = cfg.step_h3;
          SRC_STEP_H6: raw = cfg.step_h6;
          SRC_TIRE_KF: raw = cfg.tire_kf;
          SRC_TIRE_KR: raw = cfg.tire_kr;
          SRC_TIRE_JF: raw = cfg.tire_jf;
          SRC_TIRE_JR: raw = cfg.tire_jr;
          SRC_AXLE_LF: raw = cfg.axle_lf;
          SRC_AXLE_LR: raw = cfg.axle_lr;
          SRC_V_MIN: raw = cfg.v_min;
          SRC_WEIGHT_R0: raw = cfg.weight_r[0];
          SRC_WEIGHT_R1: raw = cfg.weight_r[1];
          SRC_WNODE0: raw = port_last_node[port] ? cfg.weight_p[0] : cfg.weight_q[0];
          SRC_WNODE1: raw = port_last_node[port] ? cfg.weight_p[1] : cfg.weight_q[1];
          SRC_WNODE2: raw = port_last_node[port] ? cfg.weight_p[2] : cfg.weight_q[2];
          SRC_WNODE3: raw = port_last_node[port] ? cfg.weight_p[3] : cfg.weight_q[3];
          SRC_WNODE4: raw = port_last_node[port] ? cfg.weight_p[4] : cfg.weight_q[4];
          SRC_WNODE5: raw = port_last_node[port] ? cfg.weight_p[5] : cfg.weight_q[5];
          SRC_XMEAS0: raw = sample_state[31:0];
          SRC_XMEAS1: raw = sample_state[63:32];
          SRC_XMEAS2: raw = sample_state[95:64];
          SRC_XMEAS3: raw = sample_state[127:96];
          SRC_XMEAS4: raw = sample_state[159:128];
          SRC_XMEAS5: raw = sample_state[191:160];
          default: raw = 32'h0000_0000;
        endcase
      end
    end

    // Negation flips the sign, also of a NaN, which every consumer turns into the canonical NaN
    assign port_value[port] = raw ^ {source.negate, 31'd0};
  end

  // Operand registers
  logic        mul_clk;
  logic        add_clk;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;

  clock_gate u_gate_mul (
    .clk(clk),
    .enable(mul_issue),
    .test_enable(scan_en),
    .gated_clk(mul_clk)
  );

  clock_gate u_gate_add (
    .clk(clk),
    .enable(add_issue),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge mul_clk) begin
    mul_a <= port_value[0];
    mul_b <= port_value[1];
  end

  always_ff @(posedge add_clk) begin
    add_a <= port_value[2];
    add_b <= port_value[3];
  end

  // Issue valids and the bit-field op
  logic      mul_go;
  logic      add_go;
  logic      bit_go;
  bit_func_e bit_func;
  logic      bit_side_read;
  logic      bit_side_write;
  logic [1:0] bit_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_go <= 1'b0;
      add_go <= 1'b0;
      bit_go <= 1'b0;
    end else begin
      mul_go <= mul_issue;
      add_go <= add_issue && !add.bitfield;
      bit_go <= add_issue && add.bitfield;
    end
  end

  always_ff @(posedge add_clk) begin
    bit_func <= add.func;
    bit_side_read <= add.side_read;
    bit_side_write <= add.side_write;
    bit_side <= add.side;
  end

  // Units
  fp_mul u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(mul_go),
    .a(mul_a),
    .b(mul_b),
    .out_valid(mul_out_valid),
    .p(mul_result)
  );

  fp_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(add_go),
    .x(add_a),
    .y(add_b),
    .out_valid(add_out_valid),
    .s(add_result)
  );

  logic [2:0] side_words [SIDE_WORDS];
  logic [2:0] bit_side_in;
  logic [2:0] bit_side_out;

  assign bit_side_in = side_words[bit_side];

  scalar_bitfield u_bitfield (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(bit_go),
    .func(bit_func),
    .a(add_a),
    .b(add_b),
    .side_in(bit_side_in),
    .side_out(bit_side_out),
    .result(bit_result)
  );

  // Destinations, aligned with the unit outputs
  typedef struct packed {
    logic       write;
    logic [5:0] dest;
    logic       check;
    logic       side_write;
    logic [1:0] side;
  } dest_t;

  dest_t mul_pipe [4];
  dest_t add_pipe [4];
  dest_t mul_next;
  dest_t add_next;

  assign mul_next = '{write: mul_issue && mul.write, dest: mul.dest, check: mul_issue && mul.check,
                      side_write: 1'b0, side: 2'd0};
  assign add_next = '{write: add_issue && add.write, dest: add.dest, check: add_issue && !add.bitfield && add.check,
                      side_write: add_issue && !add.bitfield && add.side_write, side: add.side};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        mul_pipe[stage] <= '0;
        add_pipe[stage] <= '0;
      end
    end else begin
      mul_pipe[0] <= mul_next;
      add_pipe[0] <= add_next;
      for (int stage = 1; stage < 4; stage++) begin
        mul_pipe[stage] <= mul_pipe[stage-1];
        add_pipe[stage] <= add_pipe[stage-1];
      end
    end
  end

  // The bit-field result waits two cycles so that it leaves on the adder's bus
  logic        bit_valid_2;
  logic        bit_valid_3;
  logic        bit_valid_4;
  logic [31:0] bit_result_3;
  logic [31:0] bit_result_4;
  logic        bit_clk_3;
  logic        bit_clk_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid_2 <= 1'b0;
      bit_valid_3 <= 1'b0;
      bit_valid_4 <= 1'b0;
    end else begin
      bit_valid_2 <= bit_go;
      bit_valid_3 <= bit_valid_2;
      bit_valid_4 <= bit_valid_3;
    end
  end

  clock_gate u_gate_bit_3 (
    .clk(clk),
    .enable(bit_valid_2),
    .test_enable(scan_en),
    .gated_clk(bit_clk_3)
  );

  clock_gate u_gate_bit_4 (
    .clk(clk),
    .enable(bit_valid_3),
    .test_enable(scan_en),
    .gated_clk(bit_clk_4)
  );

  always_ff @(posedge bit_clk_3) begin
    bit_result_3 <= bit_result;
  end

  always_ff @(posedge bit_clk_4) begin
    bit_result_4 <= bit_result_3;
  end

  assign slot_result = bit_valid_4 ? bit_result_4 : add_result;

  // Write-back
  assign mul_write = mul_pipe[3].write;
  assign mul_index = mul_pipe[3].dest;
  assign slot_write = add_pipe[3].write;
  assign slot_index = add_pipe[3].dest;

  // Side words: quadrant of the rounded angle from the adder, speed sign and NaN from the clamp
  logic side_clk;
  logic side_enable;
  logic quadrant_write;
  logic speed_write;

  assign quadrant_write = add_pipe[3].side_write;
  assign speed_write = bit_go && bit_side_write;
  assign side_enable = quadrant_write || speed_write;

  clock_gate u_gate_side (
    .clk(clk),
    .enable(side_enable),
    .test_enable(scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    for (int index = 0; index < SIDE_WORDS; index++) begin
      if (quadrant_write && (add_pipe[3].side == 2'(index))) begin
        side_words[index] <= {nonfinite(add_result), add_result[1:0]};
      end else if (speed_write && (bit_side == 2'(index))) begin
        side_words[index] <= bit_side_out;
      end
    end
  end

  // Non-finite results of checked ops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonfinite_pulse <= 1'b0;
    end else begin
      nonfinite_pulse <= (mul_pipe[3].check && nonfinite(mul_result)) || (add_pipe[3].check && nonfinite(add_result));
    end
  end

`ifndef SYNTHESIS
  // The schedule keeps every result on its own bus cycle
  write_alignment : assert property (@(posedge clk) disable iff (!rst_n)
                                     (!mul_pipe[3].write || mul_out_valid)
                                     && (!add_pipe[3].write || add_out_valid || bit_valid_4))
    else $error("scalar result written without a unit output");
  one_writer : assert property (@(posedge clk) disable iff (!rst_n)
                                !(mul_write && slot_write && (mul_index == slot_index)))
    else $error("two scalar results written to one scratch word");
`endif

endmodule
