// Core side pointers of both clock-domain buffers
module pkt_core_link
  import port_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic run,
  input  logic clear,

  // Inbound buffer, read here
  input  logic [FIFO_PTR-1:0] in_write_gray,
  input  logic in_pop,
  output logic in_avail,
  output logic [FIFO_ADDR-1:0] in_read_addr,
  output logic [FIFO_PTR-1:0] in_read_gray,

  // Outbound buffer, written here
  input  logic [FIFO_PTR-1:0] out_read_gray,
  input  logic out_push,
  output logic [FIFO_ADDR-1:0] out_write_addr,
  output logic [FIFO_PTR-1:0] out_write_gray,
  output logic [FIFO_PTR-1:0] out_free,
  output logic [FIFO_PTR-1:0] out_write_count,
  output logic [FIFO_PTR-1:0] out_taken_count
);

  logic [FIFO_PTR-1:0] in_write_sync;
  logic [FIFO_PTR-1:0] in_read_ptr;
  logic [FIFO_PTR-1:0] out_read_sync;
  logic [FIFO_PTR-1:0] out_write_ptr;

  sync_2ff #(.WIDTH(FIFO_PTR)) u_in_write_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(in_write_gray),
    .q(in_write_sync)
  );

  sync_2ff #(.WIDTH(FIFO_PTR)) u_out_read_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(out_read_gray),
    .q(out_read_sync)
  );

  // Inbound read side
  assign in_avail = run && in_read_ptr != gray_to_bin(in_write_sync);
  assign in_read_addr = in_read_ptr[FIFO_ADDR-1:0];

  // Pointers have no reset: they are cleared only while both sides are blocked
  always_ff @(posedge clk_core) begin
    if (clear) begin
      in_read_ptr <= '0;
      in_read_gray <= '0;
    end else if (in_pop) begin
      in_read_ptr <= in_read_ptr + 1'b1;
      in_read_gray <= bin_to_gray(in_read_ptr + 1'b1);
    end
  end

  // Outbound write side. The read pointer from the fabric side counts words that the host has taken.
  assign out_write_addr = out_write_ptr[FIFO_ADDR-1:0];
  assign out_taken_count = gray_to_bin(out_read_sync);
  assign out_write_count = out_write_ptr;
  assign out_free = run ? FIFO_PTR'(FIFO_DEPTH) - (out_write_ptr - out_taken_count) : '0;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      out_write_ptr <= '0;
      out_write_gray <= '0;
    end else if (out_push) begin
      out_write_ptr <= out_write_ptr + 1'b1;
      out_write_gray <= bin_to_gray(out_write_ptr + 1'b1);
    end
  end

endmodule
