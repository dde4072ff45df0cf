// Four-state check after reset: no control output of the block is unknown
module xprop_tb;

  localparam real CORE_PERIOD = 6.45;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int CHECK_CYCLES = 2000;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_sop = 1'b0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_sop;
  logic         pkt_out_valid;
  logic         pkt_out_ready = 1'b1;
  logic [191:0] state_data = '0;
  logic [7:0]   state_flags = '0;
  logic         state_valid = 1'b0;
  logic [63:0]  cmd_data;
  logic         cmd_valid;
  logic         bist_en = 1'b0;
  logic [13:0]  bist_men = '0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [31:0]  bist_din = '0;
  logic [31:0]  bist_bm = '0;
  logic [3:0]   bist_sel = '0;
  logic [31:0]  bist_dout;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_core_in = '0;
  logic [15:0]  scan_core_out;
  logic         scan_fabric_in = 1'b0;
  logic         scan_fabric_out;

  palila_nmpc dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = !clk_fabric;

  // Control outputs
  logic [4:0] control;
  assign control = {pkt_in_ready, pkt_out_valid, pkt_out_sop, cmd_valid, scan_fabric_out};

  int unknown = 0;

  initial begin
    #(FABRIC_PERIOD * 20.0);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      #1;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 5) $display("unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown != 0) begin
      $display("XPROP FAIL %0d cycles with an unknown control output", unknown);
      $error("unknown control output after reset");
    end else begin
      $display("XPROP PASS %0d cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
