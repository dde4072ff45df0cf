// Queue of one lane's finished sums in the hub.
module result_queue
  import nmpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        push,
  input  logic [9:0]  push_tag,
  input  logic [31:0] push_data,

  output logic        head_valid,
  output logic [9:0]  head_tag,
  output logic [31:0] head_data,
  input  logic        pop
);

  localparam int POINTER_BITS = $clog2(RESULT_QUEUE);

  // Pointers and count
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    take;

  assign head_valid = (count != '0);
  assign take = pop && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(take);
    end
  end

  // Entries
  logic        entry_clk;
  logic [9:0]  entry_tag [RESULT_QUEUE];
  logic [31:0] entry_data [RESULT_QUEUE];

  clock_gate u_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  for (genvar entry = 0; entry < RESULT_QUEUE; entry++) begin : g_entry
    logic [9:0]  tag;
    logic [31:0] data;

    always_ff @(posedge entry_clk) begin
      if (write_pointer == POINTER_BITS'(entry)) begin
        tag <= push_tag;
        data <= push_data;
      end
    end

    assign entry_tag[entry] = tag;
    assign entry_data[entry] = data;
  end

  assign head_tag = entry_tag[read_pointer];
  assign head_data = entry_data[read_pointer];

  // A push into a full queue is allowed only together with a pop
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
                                    !(push && !take && (count == (POINTER_BITS + 1)'(RESULT_QUEUE))))
    else $error("result queue overflow");

endmodule
