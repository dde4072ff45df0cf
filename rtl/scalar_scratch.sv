// Scratch file of the model evaluator, one clock gate a word.
module scalar_scratch
  import model_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        mul_write,
  input  logic [5:0]  mul_index,
  input  logic [31:0] mul_data,
  input  logic        slot_write,
  input  logic [5:0]  slot_index,
  input  logic [31:0] slot_data,

  input  logic [5:0]  read_index [4],
  output logic [31:0] read_data [4]
);

  logic [31:0] words [SCRATCH_WORDS];

  for (genvar word = 0; word < SCRATCH_WORDS; word++) begin : g_word
    logic        mul_hit;
    logic        slot_hit;
    logic        word_clk;
    logic [31:0] value;

    assign mul_hit = mul_write && (mul_index == 6'(word));
    assign slot_hit = slot_write && (slot_index == 6'(word));

    clock_gate u_gate (
      .clk(clk),
      .enable(mul_hit || slot_hit),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    // The microprogram never writes one word from both buses in the same cycle
    always_ff @(posedge word_clk) begin
      value <= mul_hit ? mul_data : slot_data;
    end

    assign words[word] = value;
  end

  // Read ports
  for (genvar port = 0; port < 4; port++) begin : g_read
    assign read_data[port] = (read_index[port] < 6'(SCRATCH_WORDS)) ? words[read_index[port]] : '0;
  end

endmodule
