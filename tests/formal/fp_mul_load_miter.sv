// Multiplier against a copy with one stage's load enable held at 1
module fp_mul_load_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b
);

  logic        reference_valid;
  logic        mutant_valid;
  logic [31:0] reference_product;
  logic [31:0] mutant_product;

  fp_mul u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .out_valid(reference_valid),
    .p(reference_product)
  );

  fp_mul_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .out_valid(mutant_valid),
    .p(mutant_product)
  );

  // Reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Result seen since reset
  logic result_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_seen <= 1'b0;
    end else if (reference_valid) begin
      result_seen <= 1'b1;
    end
  end

  // The product is compared from the first valid result on, since the registers start unknown.
  always_comb begin
    if (!first_cycle && rst_n) begin
      assert (mutant_valid == reference_valid);
      if (reference_valid || result_seen) begin
        assert (mutant_product == reference_product);
      end
    end
  end

endmodule
