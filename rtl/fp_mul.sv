// Binary32 multiplier with the engine's rounding, flush and NaN rules, in three register stages.
// Stage 1 forms 13 radix-4 Booth partial products of the 24-bit significands and reduces them
// with five levels of carry-save adders to a sum and a carry row. Stage 2 adds the two rows
// and keeps the upper half with a sticky bit, and stage 3 normalizes, rounds to nearest even
// at unbounded exponent and packs. Special operands are decided in stage 1.
module fp_mul #(
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] p
);

  // Operand fields
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [22:0] a_frac;
  logic [22:0] b_frac;

  assign {a_sign, a_exp, a_frac} = a;
  assign {b_sign, b_exp, b_frac} = b;

  // Operand classes
  logic a_zero;
  logic b_zero;
  logic a_max;
  logic b_max;
  logic a_nan;
  logic b_nan;

  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_max = (a_exp == 8'hFF);
  assign b_max = (b_exp == 8'hFF);
  assign a_nan = a_max && (a_frac != 23'd0);
  assign b_nan = b_max && (b_frac != 23'd0);

  // Special results
  // Infinity times zero (or a subnormal, read as zero) is invalid.
  logic special;
  logic special_nan;
  logic special_inf;

  assign special_nan = a_nan || b_nan || (a_max && b_zero) || (a_zero && b_max);
  assign special_inf = (a_max || b_max) && !special_nan;
  assign special = a_max || b_max || a_zero || b_zero;

  // Exponent at unbounded range
  logic signed [9:0] exponent;

  assign exponent = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd127;

  // Booth digits
  // The multiplier b is padded to 26 bits, so the top digit is 0 or +1 and never negative.
  localparam int ROWS = 13;

  logic [23:0] a_sig;
  logic [26:0] b_pad;

  assign a_sig = {1'b1, a_frac};
  assign b_pad = {2'b00, 1'b1, b_frac, 1'b0};

  logic [ROWS-1:0] digit_one;
  logic [ROWS-1:0] digit_two;
  logic [ROWS-1:0] digit_neg;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      digit_one[i] = b_pad[2*i+1] ^ b_pad[2*i];
      digit_two[i] = (b_pad[2*i+2] && !b_pad[2*i+1] && !b_pad[2*i])
                  || (!b_pad[2*i+2] && b_pad[2*i+1] && b_pad[2*i]);
      digit_neg[i] = b_pad[2*i+2] && !(b_pad[2*i+1] && b_pad[2*i]);
    end
  end

  // Partial product rows
  // Each row is the 26-bit two's complement of digit times a, with the sign extension folded
  // into constant bits (row 0 carries ~s s s, the others 1 ~s), and the +1 of a negated row
  // rides in the free low bits of the row above.
  logic [47:0] rows [ROWS];

  always_comb begin
    logic [25:0] multiple;
    logic [25:0] term;

    for (int i = 0; i < ROWS; i++) begin
      if (digit_one[i]) begin
        multiple = {2'b00, a_sig};
      end else if (digit_two[i]) begin
        multiple = {1'b0, a_sig, 1'b0};
      end else begin
        multiple = 26'd0;
      end
      term = multiple ^ {26{digit_neg[i]}};

      rows[i] = {22'd0, term} << (2*i);
      if (i == 0) begin
        rows[i] = rows[i] | {19'd0, !digit_neg[i], digit_neg[i], digit_neg[i], 26'd0};
      end else begin
        rows[i] = rows[i] | (48'(!digit_neg[i]) << (2*i+26)) | (48'd1 << (2*i+27));
      end
    end

    for (int i = 1; i < ROWS; i++) begin
      rows[i] = rows[i] | (48'(digit_neg[i-1]) << (2*i-2));
    end
  end

  // Carry-save reduction, 13 rows to 2
  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second,
                                           input logic [47:0] third);
    logic [47:0] bit_sum;
    logic [47:0] bit_carry;

    bit_sum = first ^ second ^ third;
    bit_carry = (first & second) | (first & third) | (second & third);
    return {bit_carry[46:0], 1'b0, bit_sum};
  endfunction

  logic [47:0] level_1 [9];
  logic [47:0] level_2 [6];
  logic [47:0] level_3 [4];
  logic [47:0] level_4 [3];
  logic [47:0] level_5 [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level_1[2*g+1], level_1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level_1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      {level_2[2*g+1], level_2[2*g]} = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level_3[2*g+1], level_3[2*g]} = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end

    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
  end

  // Stage clocks
  // The lanes set STAGE_GATES and clock each stage's data registers through a gate enabled by
  // that stage's valid, with no hold mux behind it. Other instances already run on a gated
  // clock, keep the plain enables and leave scan_en open.
  logic valid_1;
  logic valid_2;
  logic stage_1_clk;
  logic stage_2_clk;
  logic stage_3_clk;
  logic load_1;
  logic load_2;
  logic load_3;

  if (STAGE_GATES) begin : g_stage_gates
    clock_gate u_gate_stage_1 (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(stage_1_clk)
    );

    clock_gate u_gate_stage_2 (
      .clk(clk),
      .enable(valid_1),
      .test_enable(scan_en),
      .gated_clk(stage_2_clk)
    );

    clock_gate u_gate_stage_3 (
      .clk(clk),
      .enable(valid_2),
      .test_enable(scan_en),
      .gated_clk(stage_3_clk)
    );
  end else begin : g_stage_clocks
    assign stage_1_clk = clk;
    assign stage_2_clk = clk;
    assign stage_3_clk = clk;
  end

  assign load_1 = STAGE_GATES || in_valid;
  assign load_2 = STAGE_GATES || valid_1;
  assign load_3 = STAGE_GATES || valid_2;

  // Stage 1 registers
  logic [47:0] sum_row_1;
  logic [47:0] carry_row_1;
  logic signed [9:0] exponent_1;
  logic        sign_1;
  logic        special_1;
  logic        special_nan_1;
  logic        special_inf_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge stage_1_clk) begin
    if (load_1) begin
      sum_row_1 <= level_5[0];
      carry_row_1 <= level_5[1];
      exponent_1 <= exponent;
      sign_1 <= a_sign ^ b_sign;
      special_1 <= special;
      special_nan_1 <= special_nan;
      special_inf_1 <= special_inf;
    end
  end

  // Final add
  logic [47:0] product;
  logic        low_sticky;

  assign product = sum_row_1 + carry_row_1;
  assign low_sticky = (product[21:0] != 22'd0);

  // Stage 2 registers
  logic [25:0] upper_2;
  logic        low_sticky_2;
  logic signed [9:0] exponent_2;
  logic        sign_2;
  logic        special_2;
  logic        special_nan_2;
  logic        special_inf_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge stage_2_clk) begin
    if (load_2) begin
      upper_2 <= product[47:22];
      low_sticky_2 <= low_sticky;
      exponent_2 <= exponent_1;
      sign_2 <= sign_1;
      special_2 <= special_1;
      special_nan_2 <= special_nan_1;
      special_inf_2 <= special_inf_1;
    end
  end

  // Normalize
  // The significand product lies in [1, 4), so at most one right shift is needed.
  logic        high;
  logic [23:0] kept;
  logic        guard;
  logic        rest;

  assign high = upper_2[25];
  assign kept = high ? upper_2[25:2] : upper_2[24:1];
  assign guard = high ? upper_2[1] : upper_2[0];
  assign rest = high ? (upper_2[0] || low_sticky_2) : low_sticky_2;

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] result_exp;

  assign round_up = guard && (rest || kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign result_exp = exponent_2 + $signed({9'd0, high}) + $signed({9'd0, rounded[24]});

  // Pack
  logic [31:0] result;

  always_comb begin
    if (special_2) begin
      result = {sign_2 && !special_nan_2, {8{special_nan_2 || special_inf_2}}, special_nan_2, 22'd0};
    end else if (result_exp >= 10'sd255) begin
      result = {sign_2, 8'hFF, 23'd0};
    end else if (result_exp <= 10'sd0) begin
      result = {sign_2, 31'd0};
    end else begin
      result = {sign_2, result_exp[7:0], rounded[22:0]};
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge stage_3_clk) begin
    if (load_3) begin
      p <= result;
    end
  end

endmodule
