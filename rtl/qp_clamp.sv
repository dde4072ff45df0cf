// Box clamp of one binary32 value, hi if x > hi, lo if x < lo, else x
module qp_clamp
  import nmpc_pkg::*;
(
  input  logic [31:0] value,
  input  logic [31:0] low,
  input  logic [31:0] high,
  output logic [31:0] result
);

  // IEEE less-than on patterns. A NaN compares false and the two zeros are equal,
  // while subnormals keep their true order because bounds are never flushed.
  function automatic logic less(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    a_nan = (&a[30:23]) && (a[22:0] != '0);
    b_nan = (&b[30:23]) && (b[22:0] != '0);
    if (a_nan || b_nan) begin
      return 1'b0;
    end
    if ((a[30:0] == '0) && (b[30:0] == '0)) begin
      return 1'b0;
    end
    case ({a[31], b[31]})
      2'b00: return a[30:0] < b[30:0];
      2'b11: return a[30:0] > b[30:0];
      2'b10: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  logic value_nan;
  logic below;
  logic above;

  assign value_nan = (&value[30:23]) && (value[22:0] != '0);
  assign below = less(value, low);

  // The upper test sees the value after the lower clamp, so lo > hi gives hi.
  assign above = below ? less(high, low) : less(high, value);

  always_comb begin
    if (value_nan) begin
      result = FP_QNAN;
    end else if (above) begin
      result = high;
    end else if (below) begin
      result = low;
    end else begin
      result = value;
    end
  end

endmodule
