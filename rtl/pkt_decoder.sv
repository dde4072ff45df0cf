// Core-side packet decoder. Words leave the inbound buffer into a one-word stage,
// where a word with sop high always starts a new packet and a checked header opens
// it. CFG_WRITE and CFG_READ act on the register bank, while REFERENCE and
// WARM_START hold their header until the engine grants the memory port and then
// write one payload word a cycle. Memory test discards an open memory packet.
module pkt_decoder
  import port_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic run,

  // Inbound buffer
  input  logic in_avail,
  input  logic [FIFO_WORD-1:0] in_word,
  output logic in_pop,

  // Register bank
  output logic cfg_write,
  output logic cfg_read,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic [1:0] drop_count_up,

  // Trajectory memory port
  input  logic memory_test,
  output logic mem_request,
  input  logic mem_grant,
  output logic mem_busy,
  output logic mem_write,
  output logic mem_bank,
  output logic [7:0] mem_addr,
  output logic [31:0] mem_data,
  output logic ref_begin,
  output logic ref_end,
  output logic warm_begin,
  output logic warm_end
);

  typedef enum logic [1:0] {
    DEC_IDLE = 2'd0,
    DEC_CFG_PAYLOAD = 2'd1,
    DEC_MEM_WAIT = 2'd2,
    DEC_MEM_PAYLOAD = 2'd3
  } dec_state_e;

  dec_state_e dec_state;
  logic word_valid;
  logic word_sop;
  logic [31:0] word_data;
  logic stall;
  logic consume;
  logic [7:0] header_sync;
  logic [3:0] header_type;
  logic [7:0] header_length;
  logic header_good;
  logic packet_open;
  logic mem_warm;
  logic [7:0] mem_count;
  logic [7:0] mem_last;
  logic [11:0] write_addr;
  logic mem_word;
  logic mem_cut;
  logic stray;
  logic word_load;
  logic header_load;
  logic word_clk;
  logic header_clk;
  logic count_clk;
  logic mem_clk;

  // Word stage
  assign stall = word_valid && !word_sop && dec_state == DEC_MEM_WAIT;
  assign consume = run && word_valid && !stall;
  assign in_pop = in_avail && (!word_valid || consume);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
    end else if (!run) begin
      word_valid <= 1'b0;
    end else if (in_pop) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  assign word_load = run && in_pop;

  clock_gate u_word_gate (
    .clk(clk_core),
    .enable(word_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_sop <= 1'b0;
      word_data <= '0;
    end else begin
      {word_sop, word_data} <= in_word;
    end
  end

  // Header check
  assign header_sync = word_data[31:24];
  assign header_type = word_data[23:20];
  assign header_length = word_data[19:12];

  always_comb begin
    case (header_type)
      IN_CFG_WRITE: header_good = header_length == LEN_CFG_WRITE;
      IN_CFG_READ: header_good = header_length == LEN_CFG_READ;
      IN_REFERENCE: header_good = header_length == LEN_REFERENCE;
      IN_WARM_START: header_good = header_length == LEN_WARM_START;
      default: header_good = 1'b0;
    endcase
    header_good = header_good && header_sync == PKT_SYNC;
  end

  assign packet_open = dec_state != DEC_IDLE;

  // Memory test takes the memories from under a REFERENCE or WARM_START, so the
  // packet is dropped whole, and its end can never mark the copy valid.
  assign mem_cut = memory_test && (dec_state == DEC_MEM_WAIT || dec_state == DEC_MEM_PAYLOAD);
  assign stray = consume && !word_sop && (dec_state == DEC_IDLE || (dec_state == DEC_MEM_PAYLOAD && memory_test));

  // Drops: an open packet cut by a header or by memory test, a bad header, a stray payload word
  always_comb begin
    drop_count_up = 2'd0;
    if (consume && word_sop) begin
      drop_count_up = 2'(packet_open) + 2'(!header_good);
    end else begin
      drop_count_up = 2'(mem_cut) + 2'(stray);
    end
  end

  // Register access
  assign cfg_write = consume && !word_sop && dec_state == DEC_CFG_PAYLOAD;
  assign cfg_read = consume && word_sop && header_good && header_type == IN_CFG_READ;
  // A header takes its own argument, also when it cuts an open CFG_WRITE
  assign cfg_addr = word_sop ? word_data[11:0] : write_addr;
  assign cfg_data = word_data;

  // Packet state
  assign mem_last = mem_warm ? LEN_WARM_START - 1'b1 : LEN_REFERENCE - 1'b1;
  assign mem_word = consume && !word_sop && dec_state == DEC_MEM_PAYLOAD && !memory_test;
  assign header_load = consume && word_sop;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dec_state <= DEC_IDLE;
    end else if (!run) begin
      dec_state <= DEC_IDLE;
    end else if (header_load) begin
      dec_state <= DEC_IDLE;
      if (header_good && header_type == IN_CFG_WRITE) begin
        dec_state <= DEC_CFG_PAYLOAD;
      end
      if (header_good && (header_type == IN_REFERENCE || header_type == IN_WARM_START)) begin
        dec_state <= DEC_MEM_WAIT;
      end
    end else if (mem_cut) begin
      dec_state <= DEC_IDLE;
    end else if (cfg_write) begin
      dec_state <= DEC_IDLE;
    end else if (dec_state == DEC_MEM_WAIT && mem_grant) begin
      dec_state <= DEC_MEM_PAYLOAD;
    end else if (mem_word) begin
      if (mem_count == mem_last) begin
        dec_state <= DEC_IDLE;
      end
    end
  end

  // Header argument
  clock_gate u_header_gate (
    .clk(clk_core),
    .enable(header_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_addr <= '0;
      mem_warm <= 1'b0;
    end else begin
      write_addr <= word_data[11:0];
      mem_warm <= header_type == IN_WARM_START;
    end
  end

  // Payload counter, cleared by every header
  clock_gate u_count_gate (
    .clk(clk_core),
    .enable(header_load || mem_word || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_count <= '0;
    end else if (header_load) begin
      mem_count <= '0;
    end else begin
      mem_count <= mem_count + 1'b1;
    end
  end

  assign mem_request = dec_state == DEC_MEM_WAIT || dec_state == DEC_MEM_PAYLOAD;
  // Busy also covers the last write, which leaves while the decoder is already idle
  assign mem_busy = dec_state == DEC_MEM_PAYLOAD || mem_write;

  // Memory write, registered
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_write <= 1'b0;
      ref_begin <= 1'b0;
      ref_end <= 1'b0;
      warm_begin <= 1'b0;
      warm_end <= 1'b0;
    end else begin
      mem_write <= mem_word;
      ref_begin <= mem_word && !mem_warm && mem_count == '0;
      ref_end <= mem_word && !mem_warm && mem_count == mem_last;
      warm_begin <= mem_word && mem_warm && mem_count == '0;
      warm_end <= mem_word && mem_warm && mem_count == mem_last;
    end
  end

  clock_gate u_mem_gate (
    .clk(clk_core),
    .enable(mem_word || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(mem_clk)
  );

  always_ff @(posedge mem_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_bank <= 1'b0;
      mem_addr <= '0;
      mem_data <= '0;
    end else begin
      mem_bank <= mem_warm ? WARM_BANK : REF_BANK;
      mem_addr <= mem_count + (mem_warm ? WARM_BASE : REF_BASE);
      mem_data <= word_data;
    end
  end

endmodule
