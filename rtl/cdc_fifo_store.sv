// Word store of a clock-domain buffer, written in one domain and read in the other
module cdc_fifo_store
  import port_pkg::*;
(
  input  logic write_clk,
  input  logic scan_en,
  input  logic write,
  input  logic [FIFO_ADDR-1:0] write_addr,
  input  logic [FIFO_WORD-1:0] write_word,
  input  logic [FIFO_ADDR-1:0] read_addr,
  output logic [FIFO_WORD-1:0] read_word
);

  logic [FIFO_DEPTH-1:0][FIFO_WORD-1:0] store_word;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_word
    logic word_clk;
    logic [FIFO_WORD-1:0] word_q;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write && write_addr == FIFO_ADDR'(i)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word;
    end

    assign store_word[i] = word_q;
  end

  // A word is read only after its pointer has crossed, so it is stable here
  assign read_word = store_word[read_addr];

endmodule
