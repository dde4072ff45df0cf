// Unit testbench for the model evaluator with the hub, the lanes and behavioural memories
`timescale 1ns / 1ps

module model_eval_tb;

  import nmpc_pkg::*;
  import model_pkg::*;

  localparam int WORDS = 256;
  localparam int MEMORIES = 6;
  localparam int CASE_WORDS = 1 + 25 + 6 + 2 * MEMORIES * WORDS + 2;
  localparam int MAX_CASES = 16;
  localparam logic [31:0] KIND = 32'h4D45_0000;
  localparam logic [31:0] END_MARK = 32'h454E_4421;
  localparam int TIMEOUT = 20000;
  localparam int REPORT_LIMIT = 20;
  localparam int IDLE_LANE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = !clk;

  // Unit under test
  logic         model_start;
  logic         model_rollout;
  logic         model_done;
  logic         expand_start;
  logic         expand_done;
  logic         nonfinite;
  prep_cfg_t    cfg;
  logic [191:0] sample_state;
  mem_request_t tbank0_request;
  mem_request_t tbank1_request;
  mem_request_t sbank_request [4];
  logic [31:0]  tbank0_read_data;
  logic [31:0]  tbank1_read_data;
  logic [31:0]  sbank_read_data [4];
  logic         uop_valid;
  lane_uop_t    uop;
  opnd_src_e    operand_source;
  logic [31:0]  operand_value;
  logic [LANE_BITS-1:0] operand_lane;
  logic         result_valid;
  lane_result_t result;
  logic         result_ready;

  model_eval u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .model_start(model_start),
    .model_rollout(model_rollout),
    .model_done(model_done),
    .expand_start(expand_start),
    .expand_done(expand_done),
    .nonfinite(nonfinite),
    .cfg(cfg),
    .sample_state(sample_state),
    .tbank0_request(tbank0_request),
    .tbank0_read_data(tbank0_read_data),
    .tbank1_request(tbank1_request),
    .tbank1_read_data(tbank1_read_data),
    .sbank_request(sbank_request),
    .sbank_read_data(sbank_read_data),
    .uop_valid(uop_valid),
    .uop(uop),
    .operand_source(operand_source),
    .operand_value(operand_value),
    .operand_lane(operand_lane),
    .result_valid(result_valid),
    .result(result),
    .result_ready(result_ready)
  );

  // Hub and lanes
  logic [LANES-1:0] lane_uop_valid;
  lane_uop_t        lane_uop [LANES];
  logic [31:0]      lane_operand [LANES];
  logic [LANES-1:0] lane_result_valid;
  logic [31:0]      lane_result_data [LANES];
  logic [9:0]       lane_result_tag [LANES];
  logic [LANES-1:0] lane_nonfinite;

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
    .result_ready(result_ready)
  );

  // Memories: the unit's six ports first, then the Hessian banks, lane k's north bank at MEMORIES + k
  // and its south bank at MEMORIES + LANES + k
  localparam int ALL_MEMORIES = MEMORIES + 2 * LANES;

  logic        port_request [ALL_MEMORIES];
  logic        port_write [ALL_MEMORIES];
  logic [7:0]  port_address [ALL_MEMORIES];
  logic [31:0] port_data [ALL_MEMORIES];
  logic [31:0] port_read [ALL_MEMORIES];
  logic [31:0] store [ALL_MEMORIES][WORDS];
  int          stray_requests;

  assign port_request[0] = tbank0_request.request;
  assign port_write[0] = tbank0_request.write;
  assign port_address[0] = tbank0_request.address;
  assign port_data[0] = tbank0_request.write_data;
  assign port_request[1] = tbank1_request.request;
  assign port_write[1] = tbank1_request.write;
  assign port_address[1] = tbank1_request.address;
  assign port_data[1] = tbank1_request.write_data;
  assign tbank0_read_data = port_read[0];
  assign tbank1_read_data = port_read[1];

  for (genvar bank = 0; bank < 4; bank++) begin : g_sbank
    assign port_request[2+bank] = sbank_request[bank].request;
    assign port_write[2+bank] = sbank_request[bank].write;
    assign port_address[2+bank] = sbank_request[bank].address;
    assign port_data[2+bank] = sbank_request[bank].write_data;
    assign sbank_read_data[bank] = port_read[2+bank];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nmpc_lane #(.LANE_INDEX(lane)) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .uop_valid(lane_uop_valid[lane]),
      .uop(lane_uop[lane]),
      .operand(lane_operand[lane]),
      .north_request(port_request[MEMORIES+lane]),
      .north_write(port_write[MEMORIES+lane]),
      .north_address(port_address[MEMORIES+lane]),
      .north_write_data(port_data[MEMORIES+lane]),
      .north_read_data(port_read[MEMORIES+lane]),
      .south_request(port_request[MEMORIES+LANES+lane]),
      .south_write(port_write[MEMORIES+LANES+lane]),
      .south_address(port_address[MEMORIES+LANES+lane]),
      .south_write_data(port_data[MEMORIES+LANES+lane]),
      .south_read_data(port_read[MEMORIES+LANES+lane]),
      .result_valid(lane_result_valid[lane]),
      .result_data(lane_result_data[lane]),
      .result_tag(lane_result_tag[lane]),
      .sum_nonfinite(lane_nonfinite[lane])
    );
  end

  // A request reaches the macro at the end of its cycle and the word is captured one cycle later;
  // a write passes its data through to the capture register.
  for (genvar memory = 0; memory < ALL_MEMORIES; memory++) begin : g_memory
    logic        pending;
    logic [31:0] word_out;

    always @(posedge clk) begin
      pending <= 1'b0;
      if (port_request[memory]) begin
        pending <= 1'b1;
        if (port_write[memory]) begin
          store[memory][port_address[memory]] <= port_data[memory];
          word_out <= port_data[memory];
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
  logic [31:0] cases [MAX_CASES * CASE_WORDS + 1];
  int          misses;
  int          checked;
  int          cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic miss(input string text);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("MISS %s", text);
    end
  endtask

  function automatic logic [31:0] case_word(int index, int offset);
    return cases[index * CASE_WORDS + offset];
  endfunction

  // One phase: load the memories and the registers, start, wait for done, compare every word
  task automatic run_case(input int index, output int cycles);
    logic [31:0] kind;
    logic        rollout;
    logic        expand;
    int          base;
    int          pulses;
    int          expected_nonfinite;
    int          expected_cycles;
    int          idle_lane_ops;
    int          dones;
    int          start_cycle;
    logic [31:0] cfg_words [25];
    string       name;

    kind = case_word(index, 0);
    rollout = kind[1];
    expand = kind[0];
    name = expand ? "expand" : (rollout ? "model rollout" : "model");
    for (int w = 0; w < 25; w++) begin
      cfg_words[w] = case_word(index, 1 + w);
    end

    @(negedge clk);
    cfg.step_h = cfg_words[0];
    cfg.step_h2 = cfg_words[1];
    cfg.step_h3 = cfg_words[2];
    cfg.step_h6 = cfg_words[3];
    cfg.tire_kf = cfg_words[4];
    cfg.tire_kr = cfg_words[5];
    cfg.tire_jf = cfg_words[6];
    cfg.tire_jr = cfg_words[7];
    cfg.axle_lf = cfg_words[8];
    cfg.axle_lr = cfg_words[9];
    cfg.v_min = cfg_words[10];
    for (int i = 0; i < NX; i++) begin
      cfg.weight_q[i] = cfg_words[11 + i];
      cfg.weight_p[i] = cfg_words[17 + i];
    end
    cfg.weight_r[0] = cfg_words[23];
    cfg.weight_r[1] = cfg_words[24];
    for (int i = 0; i < NX; i++) begin
      sample_state[32*i +: 32] = case_word(index, 26 + i);
    end
    base = 32;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int w = 0; w < WORDS; w++) begin
        store[memory][w] = case_word(index, base + memory * WORDS + w);
      end
    end

    // The Hessian banks hold the last step's H, so a read before the set-up writes shows
    for (int memory = MEMORIES; memory < ALL_MEMORIES; memory++) begin
      for (int w = 0; w < WORDS; w++) begin
        store[memory][w] = $urandom;
      end
    end

    model_rollout = rollout;
    model_start = !expand;
    expand_start = expand;
    start_cycle = cycle;
    @(negedge clk);
    model_start = 1'b0;
    expand_start = 1'b0;
    model_rollout = 1'b0;

    pulses = 0;
    dones = 0;
    cycles = 0;
    idle_lane_ops = 0;
    for (int wait_cycles = 0; wait_cycles < TIMEOUT; wait_cycles++) begin
      @(negedge clk);
      pulses += int'(nonfinite);
      idle_lane_ops += int'(lane_uop_valid[IDLE_LANE] || port_request[MEMORIES+IDLE_LANE]
                            || port_request[MEMORIES+LANES+IDLE_LANE]);
      if (model_done || expand_done) begin
        dones++;
        if (model_done !== !expand || expand_done !== expand) begin
          miss($sformatf("case %0d %s: wrong done pulse", index, name));
        end
        cycles = cycle - start_cycle;
        break;
      end
    end
    expected_cycles = int'(case_word(index, CASE_WORDS - 1));
    if (dones == 0) begin
      miss($sformatf("case %0d %s: no done within %0d cycles", index, name, TIMEOUT));
    end else if (cycles != expected_cycles) begin
      miss($sformatf("case %0d %s: %0d cycles, the schedule model gives %0d", index, name, cycles,
                     expected_cycles));
    end
    if (idle_lane_ops != 0) begin
      miss($sformatf("case %0d %s: lane %0d or its banks active in %0d cycles", index, name, IDLE_LANE,
                     idle_lane_ops));
    end

    // Nothing may move after done
    repeat (8) begin
      logic moved;
      @(negedge clk);
      moved = model_done || expand_done || nonfinite || uop_valid || result_valid || (lane_uop_valid != '0);
      for (int memory = 0; memory < ALL_MEMORIES; memory++) begin
        moved = moved || port_request[memory];
      end
      if (moved) begin
        miss($sformatf("case %0d %s: activity after done", index, name));
      end
    end

    // Every word of the unit's memories
    base = 32 + MEMORIES * WORDS;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int w = 0; w < WORDS; w++) begin
        logic [31:0] want;
        want = case_word(index, base + memory * WORDS + w);
        checked++;
        if (store[memory][w] !== want) begin
          miss($sformatf("case %0d %s: memory %0d word %0d is %08h, model %08h", index, name, memory, w,
                         store[memory][w], want));
        end
      end
    end

    // One pulse for each cycle with a non-finite result, so never more pulses than results
    expected_nonfinite = int'(case_word(index, CASE_WORDS - 2));
    if ((pulses == 0) != (expected_nonfinite == 0) || pulses > expected_nonfinite) begin
      miss($sformatf("case %0d %s: %0d non-finite pulses for %0d non-finite results", index, name, pulses,
                     expected_nonfinite));
    end
    $display("case %0d %s: %0d cycles from start to done, %0d non-finite pulses", index, name, cycles, pulses);
  endtask

  initial begin
    string path;
    int    count;
    int    cycles;
    int    model_most;
    int    expand_most;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/model_eval_cases.hex";
    end
    for (int w = 0; w < MAX_CASES * CASE_WORDS + 1; w++) begin
      cases[w] = '0;
    end
    $readmemh(path, cases);

    count = 0;
    while (count < MAX_CASES && cases[count * CASE_WORDS][31:16] == KIND[31:16]) begin
      count++;
    end
    misses = 0;
    checked = 0;
    if (count == 0 || cases[count * CASE_WORDS] != END_MARK) begin
      miss($sformatf("%s holds no cases or does not end at the end mark (case %0d)", path, count));
    end

    model_start = 1'b0;
    expand_start = 1'b0;
    model_rollout = 1'b0;
    cfg = '0;
    sample_state = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    model_most = 0;
    expand_most = 0;
    for (int index = 0; index < count; index++) begin
      run_case(index, cycles);
      if (case_word(index, 0)[0]) begin
        expand_most = (cycles > expand_most) ? cycles : expand_most;
      end else begin
        model_most = (cycles > model_most) ? cycles : model_most;
      end
    end

    $display("FIGURE model_cycles %0d", model_most);
    $display("FIGURE expand_cycles %0d", expand_most);
    $display("%0d cases, %0d words checked, %0d misses", count, checked, misses);
    if (misses == 0 && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
