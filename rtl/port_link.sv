// Fabric side of the north packet link: the pin registers, the write side of the
// inbound buffer and the read side of the outbound buffer. The host's ready is
// registered at the pin, so the link learns one cycle late that a word was taken. An
// offered word stays on the pins until then, and pkt_out_valid drops in the cycle after
// the take while the next word is loaded.
module port_link
  import port_pkg::*;
(
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic scan_en,

  // North pins
  input  logic [31:0] pkt_in_data,
  input  logic pkt_in_sop,
  input  logic pkt_in_valid,
  output logic pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic pkt_out_sop,
  output logic pkt_out_valid,
  input  logic pkt_out_ready,

  // Path reset handshake with the core side
  input  logic run,
  input  logic clear,

  // Inbound buffer, written here
  output logic in_write,
  output logic [FIFO_ADDR-1:0] in_write_addr,
  output logic [FIFO_WORD-1:0] in_write_word,
  output logic [FIFO_PTR-1:0] in_write_gray,
  input  logic [FIFO_PTR-1:0] in_read_gray,

  // Outbound buffer, read here
  output logic [FIFO_ADDR-1:0] out_read_addr,
  input  logic [FIFO_WORD-1:0] out_read_word,
  output logic [FIFO_PTR-1:0] out_read_gray,
  input  logic [FIFO_PTR-1:0] out_write_gray
);

  logic [31:0] in_data_q;
  logic in_sop_q;
  logic in_valid_q;
  logic in_ready_q;
  logic pkt_in_ready_q;
  logic out_held;
  logic pkt_out_sop_q;
  logic [31:0] pkt_out_data_q;
  logic in_pin_clk;
  logic out_word_clk;
  logic [FIFO_PTR-1:0] in_write_ptr;
  logic [FIFO_PTR-1:0] in_read_sync;
  logic [FIFO_PTR-1:0] in_used;
  logic out_ready_q;
  logic out_offered;
  logic out_taken;
  logic out_load;
  logic [FIFO_PTR-1:0] out_load_ptr;
  logic [FIFO_PTR-1:0] out_taken_ptr;
  logic [FIFO_PTR-1:0] out_write_sync;
  logic out_avail;

  // Pointers from the core side
  sync_2ff #(.WIDTH(FIFO_PTR)) u_in_read_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(in_read_gray),
    .q(in_read_sync)
  );

  sync_2ff #(.WIDTH(FIFO_PTR)) u_out_write_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(out_write_gray),
    .q(out_write_sync)
  );

  // Inbound pin registers. Data and sop are used only where in_valid_q is set, so they
  // load with the pin's own valid, whose input delay is then timed at the gate's early clock.
  clock_gate u_in_pin_gate (
    .clk(clk_fabric),
    .enable(pkt_in_valid || !rst_fabric_n),
    .test_enable(scan_en),
    .gated_clk(in_pin_clk)
  );

  always_ff @(posedge in_pin_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      in_data_q <= '0;
      in_sop_q <= 1'b0;
    end else begin
      in_data_q <= pkt_in_data;
      in_sop_q <= pkt_in_sop;
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= pkt_in_valid;
      in_ready_q <= pkt_in_ready_q;
    end
  end

  // Inbound buffer write
  assign in_write = run && in_valid_q && in_ready_q;
  assign in_write_addr = in_write_ptr[FIFO_ADDR-1:0];
  assign in_write_word = {in_sop_q, in_data_q};
  assign in_used = in_write_ptr - gray_to_bin(in_read_sync);

  // Pointers have no reset: they are cleared only while both sides are blocked
  always_ff @(posedge clk_fabric) begin
    if (clear) begin
      in_write_ptr <= '0;
      in_write_gray <= '0;
    end else if (in_write) begin
      in_write_ptr <= in_write_ptr + 1'b1;
      in_write_gray <= bin_to_gray(in_write_ptr + 1'b1);
    end
  end

  // Room for the word in the pin register, the one being written and one more
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      pkt_in_ready_q <= 1'b0;
    end else begin
      pkt_in_ready_q <= run && in_used <= FIFO_PTR'(FIFO_DEPTH - 3);
    end
  end

  // Outbound pin registers
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      out_ready_q <= 1'b0;
      out_offered <= 1'b0;
    end else begin
      out_ready_q <= pkt_out_ready;
      out_offered <= pkt_out_valid;
    end
  end

  // The word shown at the last edge was taken there
  assign out_taken = out_offered && out_ready_q;
  assign out_avail = out_load_ptr != gray_to_bin(out_write_sync);
  assign out_load = run && (!out_held || out_taken) && out_avail;
  assign out_read_addr = out_load_ptr[FIFO_ADDR-1:0];

  always_ff @(posedge clk_fabric) begin
    if (clear) begin
      out_load_ptr <= '0;
    end else if (out_load) begin
      out_load_ptr <= out_load_ptr + 1'b1;
    end
  end

  // The core side sees a word leave the buffer only once the host has taken it
  always_ff @(posedge clk_fabric) begin
    if (clear) begin
      out_taken_ptr <= '0;
      out_read_gray <= '0;
    end else if (out_taken) begin
      out_taken_ptr <= out_taken_ptr + 1'b1;
      out_read_gray <= bin_to_gray(out_taken_ptr + 1'b1);
    end
  end

  // Word register holds an offer until it is taken
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      out_held <= 1'b0;
    end else if (!run) begin
      out_held <= 1'b0;
    end else if (out_load) begin
      out_held <= 1'b1;
    end else if (out_taken) begin
      out_held <= 1'b0;
    end
  end

  // Outbound word register
  clock_gate u_out_word_gate (
    .clk(clk_fabric),
    .enable(out_load || !rst_fabric_n),
    .test_enable(scan_en),
    .gated_clk(out_word_clk)
  );

  always_ff @(posedge out_word_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      pkt_out_sop_q <= 1'b0;
      pkt_out_data_q <= '0;
    end else begin
      {pkt_out_sop_q, pkt_out_data_q} <= out_read_word;
    end
  end

  // Output pins, also masked by the reset level. A simulation that starts with the
  // synchronized reset already low never fires the asynchronous clear, and the registers
  // would show their start values until the first clock edge. Valid also falls in the
  // cycle after a take, because the word register still holds the taken word.
  assign pkt_in_ready = pkt_in_ready_q && rst_fabric_n;
  assign pkt_out_valid = out_held && !out_taken && rst_fabric_n;
  assign pkt_out_sop = pkt_out_sop_q && rst_fabric_n;
  assign pkt_out_data = pkt_out_data_q & {32{rst_fabric_n}};

endmodule
