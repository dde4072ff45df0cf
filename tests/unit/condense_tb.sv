// Unit testbench for the condensing sequencer with the hub, four lanes and behavioural memories
`timescale 1ns / 1ps

module condense_tb;

  import nmpc_pkg::*;

  localparam int WORDS = 256;
  localparam int MAX_WORDS = 48000;
  localparam logic [31:0] KIND = 32'h434E_0000;
  localparam logic [31:0] END_MARK = 32'h454E_4421;
  localparam int TIMEOUT = 20000;
  localparam int REPORT_LIMIT = 20;
  localparam int HISTORY = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = !clk;

  // Unit under test
  logic         start;
  logic         done;
  logic         nonfinite;
  prep_cfg_t    cfg;
  mem_request_t sbank_request [4];
  logic [31:0]  sbank_read_data [4];
  logic         uop_valid;
  lane_uop_t    uop;
  opnd_src_e    operand_source;
  logic [31:0]  operand_value;
  logic [LANE_BITS-1:0] operand_lane;

  condense_seq u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .nonfinite(nonfinite),
    .cfg(cfg),
    .sbank_request(sbank_request),
    .sbank_read_data(sbank_read_data),
    .uop_valid(uop_valid),
    .uop(uop),
    .operand_source(operand_source),
    .operand_value(operand_value),
    .operand_lane(operand_lane)
  );

  // Hub and lanes
  logic [LANES-1:0] lane_uop_valid;
  lane_uop_t        lane_uop [LANES];
  logic [31:0]      lane_operand [LANES];
  logic [LANES-1:0] lane_result_valid;
  logic [31:0]      lane_result_data [LANES];
  logic [9:0]       lane_result_tag [LANES];
  logic [LANES-1:0] lane_nonfinite;
  logic             result_valid;
  lane_result_t     result;

  bcast_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .flush(1'b0),
    .uop_valid(uop_valid),
    .uop(uop),
    .operand_source(operand_source),
    .operand_value(operand_value),
    .operand_lane(operand_lane),
    .lane_uop_valid(lane_uop_valid),
    .lane_uop(lane_uop),
    .lane_operand(lane_operand),
    .lane_result_valid(lane_result_valid),
    .lane_result_data(lane_result_data),
    .lane_result_tag(lane_result_tag),
    .result_valid(result_valid),
    .result(result),
    .result_ready(1'b1)
  );

  // Four sensitivity banks, then the Hessian banks: u_hbank_k north of lane k, u_hbank_(k+4) south
  localparam int HBANKS = 2 * LANES;
  localparam int MEMORIES = 4 + HBANKS;
  localparam int RECORD = 1 + LANES;

  logic        port_request [MEMORIES];
  logic        port_write [MEMORIES];
  logic [7:0]  port_address [MEMORIES];
  logic [31:0] port_data [MEMORIES];
  logic [31:0] port_read [MEMORIES];
  logic [31:0] store [MEMORIES][WORDS];

  for (genvar bank = 0; bank < 4; bank++) begin : g_sbank
    assign port_request[bank] = sbank_request[bank].request;
    assign port_write[bank] = sbank_request[bank].write;
    assign port_address[bank] = sbank_request[bank].address;
    assign port_data[bank] = sbank_request[bank].write_data;
    assign sbank_read_data[bank] = port_read[bank];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nmpc_lane #(.LANE_INDEX(lane)) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .uop_valid(lane_uop_valid[lane]),
      .uop(lane_uop[lane]),
      .operand(lane_operand[lane]),
      .north_request(port_request[4+lane]),
      .north_write(port_write[4+lane]),
      .north_address(port_address[4+lane]),
      .north_write_data(port_data[4+lane]),
      .north_read_data(port_read[4+lane]),
      .south_request(port_request[4+LANES+lane]),
      .south_write(port_write[4+LANES+lane]),
      .south_address(port_address[4+LANES+lane]),
      .south_write_data(port_data[4+LANES+lane]),
      .south_read_data(port_read[4+LANES+lane]),
      .result_valid(lane_result_valid[lane]),
      .result_data(lane_result_data[lane]),
      .result_tag(lane_result_tag[lane]),
      .sum_nonfinite(lane_nonfinite[lane])
    );
  end

  // A request reaches the macro at the end of its cycle and the word is captured one cycle
  // later, where it stays until the next read.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic        pending;
    logic [31:0] word_out;

    always @(posedge clk) begin
      pending <= 1'b0;
      if (port_request[memory]) begin
        pending <= !port_write[memory];
        if (port_write[memory]) begin
          store[memory][port_address[memory]] <= port_data[memory];
        end else begin
          word_out <= store[memory][port_address[memory]];
        end
      end
      if (pending) begin
        port_read[memory] <= word_out;
      end
    end
  end

  // Case list
  logic [31:0] words [MAX_WORDS];
  int          misses;
  int          checked;
  int          cycle = 0;
  int          start_cycle;
  logic        in_phase;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic miss(input string text);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("MISS %s", text);
    end
  endtask

  // Expected bank writes of the running case, one record per write cycle
  // A record holds the cycle after start in bits 31:9 and the lane's bank address in bits 8:0,
  // then the word that each lane writes there.
  int write_base;
  int write_count;
  int write_next;
  int case_number;

  always @(negedge clk) begin
    if (in_phase && rst_n) begin
      logic lane_0_writes;

      lane_0_writes = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int side = 0; side < 2; side++) begin
          int memory;

          memory = 4 + side * LANES + lane;
          if (port_request[memory] && port_write[memory]) begin
            int          record;
            logic [31:0] head;
            logic [31:0] want;
            logic [8:0]  address;

            record = write_base + RECORD * write_next;
            head = words[record];
            want = words[record + 1 + lane];
            address = {1'(side), port_address[memory]};
            lane_0_writes |= (lane == 0);
            checked++;
            if (write_next >= write_count) begin
              miss($sformatf("case %0d: lane %0d writes address %03h after the last expected write",
                             case_number, lane, address));
            end else if (cycle - start_cycle != int'(head[31:9]) || address != head[8:0]) begin
              miss($sformatf("case %0d: lane %0d writes address %03h in cycle %0d, model address %03h in cycle %0d",
                             case_number, lane, address, cycle - start_cycle, head[8:0], head[31:9]));
            end else if (port_data[memory] !== want) begin
              miss($sformatf("case %0d: lane %0d address %03h is %08h, model %08h", case_number, lane,
                             address, port_data[memory], want));
            end
          end
        end
      end
      if (lane_0_writes) begin
        write_next++;
      end
    end
  end

  // Register-file rules at the hub input
  // A micro-operation presented in cycle s reads at U2 in s + 5. A LOAD writes in s + 5 and a
  // finished sum in s + 11, and no read or second write may fall on a register in its write cycle.
  logic [15:0] writes_due [HISTORY];
  logic [15:0] reads_due [HISTORY];
  int          rule_faults;
  int          tick = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (uop_valid && uop.op == OP_LOAD) begin
        if (writes_due[(tick + 5) % HISTORY][uop.wd]) begin
          rule_faults++;
          miss($sformatf("cycle %0d: two writes to r%0d due in one cycle", tick, uop.wd));
        end
        writes_due[(tick + 5) % HISTORY][uop.wd] = 1'b1;
      end
      if (uop_valid && uop.op == OP_MAC && uop.last && uop.wr_rf) begin
        if (writes_due[(tick + 11) % HISTORY][uop.wd]) begin
          rule_faults++;
          miss($sformatf("cycle %0d: two writes to r%0d due in one cycle", tick, uop.wd));
        end
        writes_due[(tick + 11) % HISTORY][uop.wd] = 1'b1;
      end
      if (uop_valid && uop.op == OP_MAC && uop.b_sel == B_RF) begin
        reads_due[(tick + 5) % HISTORY][uop.rb] = 1'b1;
      end
      if ((writes_due[tick % HISTORY] & reads_due[tick % HISTORY]) != '0) begin
        rule_faults++;
        miss($sformatf("cycle %0d: a register is read in its write cycle", tick));
      end
    end
    writes_due[tick % HISTORY] = '0;
    reads_due[tick % HISTORY] = '0;
    tick++;
  end

  // One phase with its checks
  task automatic run_case(input int base, output int next_base, output int cycles);
    int offset;
    int expected_cycles;
    int dones;

    case_number = int'(words[base][15:0]);
    offset = base + 1;
    for (int i = 0; i < NX; i++) begin
      cfg.weight_q[i] = words[offset + i];
      cfg.weight_p[i] = words[offset + 6 + i];
    end
    cfg.weight_r[0] = words[offset + 12];
    cfg.weight_r[1] = words[offset + 13];
    offset += 14;
    expected_cycles = int'(words[offset]);
    offset += 1;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int w = 0; w < WORDS; w++) begin
        store[memory][w] = words[offset + memory * WORDS + w];
      end
    end
    offset += MEMORIES * WORDS;
    write_count = int'(words[offset]);
    write_base = offset + 1;
    write_next = 0;
    offset = write_base + RECORD * write_count;

    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    in_phase = 1'b1;
    @(negedge clk);
    start = 1'b0;

    dones = 0;
    cycles = 0;
    for (int wait_cycles = 0; wait_cycles < TIMEOUT; wait_cycles++) begin
      @(negedge clk);
      if (nonfinite) begin
        miss($sformatf("case %0d: non-finite pulse", case_number));
      end
      if (result_valid || port_write[0] || port_write[1] || port_write[2] || port_write[3]) begin
        miss($sformatf("case %0d: a result reaches the hub or a sensitivity bank is written", case_number));
      end
      if (done) begin
        dones++;
        cycles = cycle - start_cycle;
        break;
      end
    end
    if (dones == 0) begin
      miss($sformatf("case %0d: no done within %0d cycles", case_number, TIMEOUT));
    end else if (cycles != expected_cycles) begin
      miss($sformatf("case %0d: %0d cycles from start to done, the schedule gives %0d", case_number, cycles,
                     expected_cycles));
    end
    if (write_next != write_count) begin
      miss($sformatf("case %0d: %0d of %0d write cycles seen", case_number, write_next, write_count));
    end

    // Nothing may move after done
    repeat (16) begin
      @(negedge clk);
      if (done || uop_valid || sbank_request[0].request || sbank_request[1].request
          || sbank_request[2].request || sbank_request[3].request) begin
        miss($sformatf("case %0d: activity after done", case_number));
      end
    end
    in_phase = 1'b0;

    // Every word of the Hessian banks
    for (int bank = 0; bank < HBANKS; bank++) begin
      for (int w = 0; w < WORDS; w++) begin
        checked++;
        if (store[4+bank][w] !== words[offset + bank * WORDS + w]) begin
          miss($sformatf("case %0d: bank %0d word %0d is %08h, model %08h", case_number, bank, w,
                         store[4+bank][w], words[offset + bank * WORDS + w]));
        end
      end
    end
    next_base = offset + HBANKS * WORDS;
    $display("case %0d: %0d cycles from start to done, %0d write cycles", case_number, cycles, write_next);
  endtask

  initial begin
    string path;
    int    base;
    int    count;
    int    cycles;
    int    most;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/condense_cases.hex";
    end
    for (int w = 0; w < MAX_WORDS; w++) begin
      words[w] = '0;
    end
    $readmemh(path, words);

    for (int slot = 0; slot < HISTORY; slot++) begin
      writes_due[slot] = '0;
      reads_due[slot] = '0;
    end
    misses = 0;
    checked = 0;
    rule_faults = 0;
    in_phase = 1'b0;
    start = 1'b0;
    cfg = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    base = 0;
    count = 0;
    most = 0;
    while (base < MAX_WORDS && words[base][31:16] == KIND[31:16]) begin
      run_case(base, base, cycles);
      most = (cycles > most) ? cycles : most;
      count++;
    end
    if (count == 0 || base >= MAX_WORDS || words[base] != END_MARK) begin
      miss($sformatf("%s holds no cases or does not end at the end mark", path));
    end

    $display("FIGURE condense_cycles %0d", most);
    $display("%0d cases, %0d words checked, %0d lane rule faults, %0d misses", count, checked, rule_faults,
             misses);
    if (misses == 0 && rule_faults == 0 && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
