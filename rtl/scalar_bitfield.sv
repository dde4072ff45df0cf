// Bit-field unit of the model evaluator: speed clamp, mantissa, exponent rescale and quadrant select.
module scalar_bitfield
  import nmpc_pkg::*;
  import model_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        in_valid,
  input  bit_func_e   func,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [2:0]  side_in,
  output logic [2:0]  side_out,
  output logic [31:0] result
);

  function automatic logic is_nan(logic [31:0] value);
    return (&value[30:23]) && (value[22:0] != '0);
  endfunction

  // Speed clamp: max(|vx|, v_min) as unsigned patterns
  logic [31:0] magnitude;
  logic [31:0] clamped;

  assign magnitude = {1'b0, a[30:0]};
  assign clamped = (is_nan(a) || is_nan(b)) ? FP_QNAN : ((magnitude >= b) ? magnitude : b);

  // Rescale y by 2^(126 - exp(mag)); the side word holds NaN and sign of vx
  logic signed [9:0] biased;
  logic [31:0]       rescaled;

  assign biased = $signed({2'b00, a[30:23]}) + 10'sd126 - $signed({2'b00, b[30:23]});

  always_comb begin
    if (biased <= 0) begin
      rescaled = {a[31], 31'd0};
    end else if (biased >= 255) begin
      rescaled = {a[31], 8'hFF, 23'd0};
    end else begin
      rescaled = {a[31], biased[7:0], a[22:0]};
    end
  end

  // Quadrant select from sr (a) and cr (b); the side word holds a non-finite angle and the quadrant
  logic        select_cos;
  logic [31:0] chosen;
  logic        flip;

  assign select_cos = (func == BIT_SELCOS);
  assign chosen = (side_in[0] ^ select_cos) ? b : a;
  assign flip = select_cos ? (side_in[0] ^ side_in[1]) : side_in[1];

  // Result
  logic [31:0] value;

  always_comb begin
    case (func)
      BIT_MAXABS: value = clamped;
      BIT_MANT: value = {1'b0, 8'd126, a[22:0]};
      BIT_RESCALE: value = side_in[2] ? FP_QNAN : (rescaled | {side_in[1], 31'd0});
      BIT_SELSIN, BIT_SELCOS: value = (side_in[2] || is_nan(chosen)) ? FP_QNAN : (chosen ^ {flip, 31'd0});
      default: value = a;
    endcase
  end

  assign side_out = {is_nan(a), a[31], 1'b0};

  logic result_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= value;
  end

endmodule
