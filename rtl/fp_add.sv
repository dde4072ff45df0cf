// Binary32 adder with the engine's rounding, flush and NaN rules, in three register stages.
// Stage 1 orders the operands by exponent and aligns the smaller significand with guard, round
// and sticky bits. Stage 2 adds or subtracts and counts leading zeros, and stage 3 normalizes,
// rounds to nearest even and packs. Infinities, NaN and zero operands are decided in stage 1
// and ride beside the datapath to the output.
module fp_add #(
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic        out_valid,
  output logic [31:0] s
);

  // Operand fields
  logic       x_sign;
  logic       y_sign;
  logic [7:0] x_exp;
  logic [7:0] y_exp;
  logic [22:0] x_frac;
  logic [22:0] y_frac;

  assign {x_sign, x_exp, x_frac} = x;
  assign {y_sign, y_exp, y_frac} = y;

  // Operand classes
  logic x_zero;
  logic y_zero;
  logic x_max;
  logic y_max;
  logic x_nan;
  logic y_nan;
  logic x_inf;
  logic y_inf;

  assign x_zero = (x_exp == 8'd0);
  assign y_zero = (y_exp == 8'd0);
  assign x_max = (x_exp == 8'hFF);
  assign y_max = (y_exp == 8'hFF);
  assign x_nan = x_max && (x_frac != 23'd0);
  assign y_nan = y_max && (y_frac != 23'd0);
  assign x_inf = x_max && (x_frac == 23'd0);
  assign y_inf = y_max && (y_frac == 23'd0);

  // Special results
  logic special;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign special_nan = x_nan || y_nan || (x_inf && y_inf && (x_sign != y_sign));
  assign special_inf = (x_inf || y_inf) && !special_nan;
  assign special = x_max || y_max || (x_zero && y_zero);

  always_comb begin
    if (special_nan) begin
      special_sign = 1'b0;
    end else if (special_inf) begin
      special_sign = x_inf ? x_sign : y_sign;
    end else begin
      special_sign = x_sign && y_sign;
    end
  end

  // Exponent compare
  logic [8:0] x_minus_y;
  logic [7:0] y_minus_x;
  logic       x_larger;
  logic [7:0] distance;

  assign x_minus_y = {1'b0, x_exp} - {1'b0, y_exp};
  assign y_minus_x = y_exp - x_exp;
  assign x_larger = !x_minus_y[8];
  assign distance = x_larger ? x_minus_y[7:0] : y_minus_x;

  // Swap
  logic [22:0] large_frac;
  logic [23:0] small_sig;
  logic [7:0]  large_exp;
  logic        large_sign;
  logic        small_sign;
  logic        small_zero;

  assign large_frac = x_larger ? x_frac : y_frac;
  assign large_exp = x_larger ? x_exp : y_exp;
  assign large_sign = x_larger ? x_sign : y_sign;
  assign small_sig = x_larger ? {1'b1, y_frac} : {1'b1, x_frac};
  assign small_sign = x_larger ? y_sign : x_sign;
  assign small_zero = x_larger ? y_zero : x_zero;

  // Alignment shift with sticky
  // A subnormal small operand still enters the shifter with its hidden bit set. Stage 2 masks it
  // with small_zero, which keeps that AND off the loop path through y.
  logic [4:0]  amount;
  logic [26:0] align_in;
  logic [26:0] aligned;
  logic [26:0] lost_mask;
  logic        sticky;

  assign amount = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign align_in = {small_sig, 3'b000};
  assign aligned = align_in >> amount;

  always_comb begin
    for (int i = 0; i < 27; i++) begin
      lost_mask[i] = (i < amount);
    end
  end

  assign sticky = |(align_in & lost_mask);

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
  logic [22:0] large_frac_1;
  logic [7:0]  large_exp_1;
  logic        large_sign_1;
  logic [26:0] small_1;
  logic        small_sign_1;
  logic        small_zero_1;
  logic        subtract_1;
  logic        special_1;
  logic        special_nan_1;
  logic        special_inf_1;
  logic        special_sign_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge stage_1_clk) begin
    if (load_1) begin
      large_frac_1 <= large_frac;
      large_exp_1 <= large_exp;
      large_sign_1 <= large_sign;
      small_1 <= {aligned[26:1], aligned[0] | sticky};
      small_sign_1 <= small_sign;
      small_zero_1 <= small_zero;
      subtract_1 <= x_sign ^ y_sign;
      special_1 <= special;
      special_nan_1 <= special_nan;
      special_inf_1 <= special_inf;
      special_sign_1 <= special_sign;
    end
  end

  // Significand add
  // Only equal exponents can make the difference negative, and then the guard bits are zero,
  // so the reversed difference needs the upper 24 bits alone.
  logic [26:0] large_27;
  logic [26:0] small_27;
  logic [27:0] sum;
  logic [27:0] difference;
  logic [23:0] reversed;
  logic        negative;
  logic [27:0] magnitude;
  logic        result_sign;

  assign large_27 = {1'b1, large_frac_1, 3'b000};
  assign small_27 = small_zero_1 ? 27'd0 : small_1;
  assign sum = {1'b0, large_27} + {1'b0, small_27};
  assign difference = {1'b0, large_27} - {1'b0, small_27};
  assign reversed = small_27[26:3] - large_27[26:3];
  assign negative = subtract_1 && difference[27];

  always_comb begin
    if (!subtract_1) begin
      magnitude = sum;
    end else if (negative) begin
      magnitude = {1'b0, reversed, 3'b000};
    end else begin
      magnitude = difference;
    end
  end

  assign result_sign = negative ? small_sign_1 : large_sign_1;

  // Leading-zero count
  logic [4:0] leading;
  logic       magnitude_zero;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (magnitude[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  assign magnitude_zero = (magnitude == 28'd0);

  // Stage 2 registers
  logic [27:0] magnitude_2;
  logic [4:0]  leading_2;
  logic        magnitude_zero_2;
  logic [7:0]  large_exp_2;
  logic        sign_2;
  logic        special_2;
  logic        special_nan_2;
  logic        special_inf_2;
  logic        special_sign_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge stage_2_clk) begin
    if (load_2) begin
      magnitude_2 <= magnitude;
      leading_2 <= leading;
      magnitude_zero_2 <= magnitude_zero;
      large_exp_2 <= large_exp_1;
      sign_2 <= result_sign;
      special_2 <= special_1;
      special_nan_2 <= special_nan_1;
      special_inf_2 <= special_inf_1;
      special_sign_2 <= special_sign_1;
    end
  end

  // Normalize
  logic [27:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        rest;

  assign normalized = magnitude_2 << leading_2;
  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign rest = |normalized[2:0];

  // Round to nearest even
  logic       round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent;

  assign round_up = guard && (rest || kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exponent = $signed({2'b00, large_exp_2}) + 10'sd1 - $signed({5'd0, leading_2}) + $signed({9'd0, rounded[24]});

  // Pack
  logic [31:0] result;

  always_comb begin
    if (special_2) begin
      result = {special_sign_2, {8{special_nan_2 || special_inf_2}}, special_nan_2, 22'd0};
    end else if (magnitude_zero_2) begin
      result = 32'd0;
    end else if (exponent >= 10'sd255) begin
      result = {sign_2, 8'hFF, 23'd0};
    end else if (exponent <= 10'sd0) begin
      result = {sign_2, 31'd0};
    end else begin
      result = {sign_2, exponent[7:0], rounded[22:0]};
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
      s <= result;
    end
  end

endmodule
