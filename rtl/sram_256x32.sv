// One 256x32 single-port macro with registered read data and the memory-test multiplexer.
// A request in cycle t reaches the macro at the edge that ends cycle t, and a read word is
// captured beside the macro at the end of cycle t+1. In memory test the registered BIST port
// drives the functional pins, so the macro's own BIST pins stay tied off.
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;
  logic [31:0] macro_mask;
  logic [31:0] macro_out;
  logic        read_pending;
  logic        gated_clk;

  // Functional or memory-test request
  always_comb begin
    if (bist_en) begin
      macro_enable = bist_select;
      macro_write = bist_write;
      macro_read = bist_read;
      macro_address = bist_address;
      macro_data = bist_data;
      macro_mask = bist_mask;
    end else begin
      macro_enable = request;
      macro_write = write;
      macro_read = ~write;
      macro_address = address;
      macro_data = write_data;
      macro_mask = '1;
    end
  end

  // Macro and capture clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(macro_enable | read_pending),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(gated_clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(macro_address),
    .A_DIN(macro_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_out),
    .A_BM(macro_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // Read tracking
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable & macro_read;
    end
  end

  // The capture register loads at every gated edge with no data enable, to keep a
  // multiplexer off the read path. A_DOUT changes only after a read or write-through,
  // so an edge without a pending read reloads the word that the register already holds.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_out;
    end
  end

endmodule
