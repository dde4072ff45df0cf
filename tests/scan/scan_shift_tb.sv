// Scan shift through every chain of the routed netlist. Random bits go into
// all 17 chains at once; each chain's output must repeat its input exactly
// its length later, the length that the layout reports for that chain.
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 17;
  localparam int MAX_LENGTH = 4096;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_sop = 1'b0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_sop;
  logic         pkt_out_valid;
  logic         pkt_out_ready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_core_in = '0;
  logic [15:0]  scan_core_out;
  logic         scan_fabric_in = 1'b0;
  logic         scan_fabric_out;

  palila_nmpc dut (.*);

  // Both clocks shift at 25 MHz in step
  always #(SHIFT_PERIOD / 2.0) clk_core = !clk_core;
  always #(SHIFT_PERIOD / 2.0) clk_fabric = !clk_fabric;

  int length [CHAINS];
  logic sent [CHAINS][MAX_LENGTH * 2];
  logic seen [CHAINS][MAX_LENGTH * 2];
  int failures = 0;

  initial begin
    int longest;
    int cycles;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d", chain);
        $fatal(1, "chain length missing");
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) sent[chain][cycle] = 1'($urandom);
      scan_core_in = '0;
      for (int chain = 0; chain < 16; chain++) scan_core_in[chain] = sent[chain][cycle];
      scan_fabric_in = sent[16][cycle];
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < 16; chain++) seen[chain][cycle] = scan_core_out[chain];
      seen[16][cycle] = scan_fabric_out;
    end

    // After L rising edges the bit sent in cycle c leaves in cycle c + L
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      misses = 0;
      for (int cycle = 0; cycle + length[chain] < cycles; cycle++) begin
        if (seen[chain][cycle + length[chain]] !== sent[chain][cycle]) misses++;
      end
      if (misses != 0) begin
        failures++;
        $display("chain %0d (length %0d): %0d bits wrong", chain, length[chain], misses);
      end
    end

    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
