// Adder against a copy with one stage's load enable held at 1
module fp_add_load_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] y
);

  logic        reference_valid;
  logic        mutant_valid;
  logic [31:0] reference_sum;
  logic [31:0] mutant_sum;

  fp_add u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(x),
    .y(y),
    .out_valid(reference_valid),
    .s(reference_sum)
  );

  fp_add_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .x(x),
    .y(y),
    .out_valid(mutant_valid),
    .s(mutant_sum)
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

  // The sum is compared from the first valid result on, since the registers start unknown.
  always_comb begin
    if (!first_cycle && rst_n) begin
      assert (mutant_valid == reference_valid);
      if (reference_valid || result_seen) begin
        assert (mutant_sum == reference_sum);
      end
    end
  end

endmodule
