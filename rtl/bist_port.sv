// South memory-test port: pin registers fanned out to the 14 memory wrappers, and read-back.
// A request is sampled at the pins (edge 0), reaches the macros at edge 1 and their capture
// registers at edge 2. The word of the memory named by the request's bist_sel is picked at
// edge 3 and registered at the bist_dout pins at edge 4, where it stays until the next read.
module bist_port #(
  parameter int MEMORIES = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          bist_en,
  input  logic [MEMORIES-1:0]           bist_men,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [7:0]                    bist_addr,
  input  logic [31:0]                   bist_din,
  input  logic [31:0]                   bist_bm,
  input  logic [3:0]                    bist_sel,
  output logic [31:0]                   bist_dout,
  output logic                          bist_active,
  output logic [MEMORIES-1:0]           memory_bist_en,
  output logic [MEMORIES-1:0]           memory_select,
  output logic [MEMORIES-1:0]           memory_write,
  output logic [MEMORIES-1:0]           memory_read,
  output logic [MEMORIES-1:0][7:0]      memory_address,
  output logic [MEMORIES-1:0][31:0]     memory_data,
  output logic [MEMORIES-1:0][31:0]     memory_mask,
  input  logic [MEMORIES-1:0][31:0]     memory_read_data
);

  logic                enable_q;
  logic [MEMORIES-1:0] select_q;
  logic                write_q;
  logic                read_q;
  logic [7:0]          address_q;
  logic [31:0]         data_q;
  logic [31:0]         mask_q;
  logic [3:0]          source_q;
  logic                request_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= bist_en;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(bist_en),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      select_q <= bist_men;
      write_q <= bist_wen;
      read_q <= bist_ren;
    end
  end

  always_ff @(posedge request_clk) begin
    address_q <= bist_addr;
    data_q <= bist_din;
    mask_q <= bist_bm;
    source_q <= bist_sel;
  end

  // Fan-out to the wrappers
  assign bist_active = enable_q;

  always_comb begin
    for (int index = 0; index < MEMORIES; index++) begin
      memory_bist_en[index] = enable_q;
      memory_select[index] = select_q[index];
      memory_write[index] = write_q;
      memory_read[index] = read_q;
      memory_address[index] = address_q;
      memory_data[index] = data_q;
      memory_mask[index] = mask_q;
    end
  end

  // Read-back pipeline
  logic        macro_read;
  logic        capture_read;
  logic        pick_read;
  logic [3:0]  macro_source;
  logic [3:0]  capture_source;
  logic [31:0] picked;
  logic [31:0] picked_word;
  logic        pick_clk;
  logic        dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      capture_read <= 1'b0;
      pick_read <= 1'b0;
    end else begin
      macro_read <= enable_q & read_q & (|select_q);
      capture_read <= macro_read;
      pick_read <= capture_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_source <= source_q;
    capture_source <= macro_source;
  end

  // Sources 14 and 15 name no memory and read as zero
  always_comb begin
    picked_word = '0;
    for (int index = 0; index < MEMORIES; index++) begin
      if (capture_source == 4'(index)) begin
        picked_word = memory_read_data[index];
      end
    end
  end

  clock_gate u_pick_gate (
    .clk(clk),
    .enable(capture_read),
    .test_enable(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    picked <= picked_word;
  end

  clock_gate u_dout_gate (
    .clk(clk),
    .enable(pick_read),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= picked;
    end
  end

endmodule
