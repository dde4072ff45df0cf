// Unit test of the QP unit with the hub and four lanes on the generated QP cases
`timescale 1ns / 1ps

module qp_tb;
  import nmpc_pkg::*;

  localparam int BANK_WORDS = 256;
  localparam int HEADER_WORDS = 18;
  localparam int RECORD_WORDS = HEADER_WORDS + 28 * BANK_WORDS;
  localparam int MAX_CASES = 12;
  localparam int FILE_WORDS = 1 + MAX_CASES * RECORD_WORDS;
  localparam int PORT_WORDS = 65536;
  localparam int REPORT_LIMIT = 10;
  localparam int GROUPS = NV / LANES;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.225 clk = !clk;

  // Unit under test
  logic             offset_start;
  logic             feedback_start;
  logic             done;
  logic             nonfinite;
  logic [NX*32-1:0] sample_state;
  step_cfg_t        step_cfg;
  logic [63:0]      cmd_value;
  logic             uop_valid;
  lane_uop_t        uop;
  opnd_src_e        operand_source;
  logic [31:0]      operand_value;
  logic [LANE_BITS-1:0] operand_lane;
  logic             result_valid;
  lane_result_t     result;
  logic             result_ready;
  mem_request_t     tbank0_request;
  mem_request_t     tbank1_request;
  logic [31:0]      tbank0_read_data;
  logic [31:0]      tbank1_read_data;

  qp_unit u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .offset_start(offset_start),
    .feedback_start(feedback_start),
    .done(done),
    .nonfinite(nonfinite),
    .sample_state(sample_state),
    .step_cfg(step_cfg),
    .cmd_value(cmd_value),
    .uop_valid(uop_valid),
    .uop(uop),
    .operand_source(operand_source),
    .operand_value(operand_value),
    .operand_lane(operand_lane),
    .result_valid(result_valid),
    .result(result),
    .result_ready(result_ready),
    .tbank0_request(tbank0_request),
    .tbank0_read_data(tbank0_read_data),
    .tbank1_request(tbank1_request),
    .tbank1_read_data(tbank1_read_data)
  );

  // Hub and lanes
  // Lane k drives u_hbank_k on its north port and u_hbank_(k+4) on its south port.
  localparam int HBANKS = 2 * LANES;

  logic [LANES-1:0]  lane_uop_valid;
  lane_uop_t         lane_uop [LANES];
  logic [31:0]       lane_operand [LANES];
  logic [LANES-1:0]  lane_result_valid;
  logic [31:0]       lane_result_data [LANES];
  logic [9:0]        lane_result_tag [LANES];
  logic [HBANKS-1:0] bank_request;
  logic [HBANKS-1:0] bank_write;
  logic [7:0]        bank_address [HBANKS];
  logic [31:0]       bank_write_data [HBANKS];
  logic [31:0]       bank_read_data [HBANKS];

  bcast_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nmpc_lane #(
      .LANE_INDEX(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .uop_valid(lane_uop_valid[lane]),
      .uop(lane_uop[lane]),
      .operand(lane_operand[lane]),
      .north_request(bank_request[lane]),
      .north_write(bank_write[lane]),
      .north_address(bank_address[lane]),
      .north_write_data(bank_write_data[lane]),
      .north_read_data(bank_read_data[lane]),
      .south_request(bank_request[lane + LANES]),
      .south_write(bank_write[lane + LANES]),
      .south_address(bank_address[lane + LANES]),
      .south_write_data(bank_write_data[lane + LANES]),
      .south_read_data(bank_read_data[lane + LANES]),
      .result_valid(lane_result_valid[lane]),
      .result_data(lane_result_data[lane]),
      .result_tag(lane_result_tag[lane]),
      .sum_nonfinite()
    );
  end

  // Memories
  // Ten single-port banks as the wrapper behaves: a read word is captured at the end of the
  // cycle after the request and held until the next read.
  localparam int MEMORIES = HBANKS + 2;
  localparam int TBANK_0 = HBANKS;
  localparam int TBANK_1 = HBANKS + 1;

  logic [31:0] memory [MEMORIES][BANK_WORDS];
  logic [31:0] macro_out [MEMORIES];
  logic        macro_read [MEMORIES];
  logic [31:0] captured [MEMORIES];
  logic        port_request [MEMORIES];
  logic        port_write [MEMORIES];
  logic [7:0]  port_address [MEMORIES];
  logic [31:0] port_data [MEMORIES];

  for (genvar bank = 0; bank < HBANKS; bank++) begin : g_bank_port
    assign port_request[bank] = bank_request[bank];
    assign port_write[bank] = bank_write[bank];
    assign port_address[bank] = bank_address[bank];
    assign port_data[bank] = bank_write_data[bank];
    assign bank_read_data[bank] = captured[bank];
  end

  assign port_request[TBANK_0] = tbank0_request.request;
  assign port_write[TBANK_0] = tbank0_request.write;
  assign port_address[TBANK_0] = tbank0_request.address;
  assign port_data[TBANK_0] = tbank0_request.write_data;
  assign port_request[TBANK_1] = tbank1_request.request;
  assign port_write[TBANK_1] = tbank1_request.write;
  assign port_address[TBANK_1] = tbank1_request.address;
  assign port_data[TBANK_1] = tbank1_request.write_data;
  assign tbank0_read_data = captured[TBANK_0];
  assign tbank1_read_data = captured[TBANK_1];

  always @(posedge clk) begin
    for (int index = 0; index < MEMORIES; index++) begin
      macro_read[index] <= port_request[index] && !port_write[index];
      if (port_request[index] && port_write[index]) begin
        memory[index][port_address[index]] <= port_data[index];
      end
      if (port_request[index] && !port_write[index]) begin
        macro_out[index] <= memory[index][port_address[index]];
      end
      if (macro_read[index]) begin
        captured[index] <= macro_out[index];
      end
    end
  end

  // Cases and trajectory-bank traces
  logic [31:0] case_words [FILE_WORDS];
  logic [31:0] port_words [PORT_WORDS];
  int          checks = 0;
  int          errors = 0;
  int          nonfinite_pulses = 0;
  int          cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (nonfinite) begin
      nonfinite_pulses <= nonfinite_pulses + 1;
    end
  end

  // Gradients the stage takes, by lane and row group
  int taken_rows [LANES][GROUPS];
  int foreign_tags = 0;

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      if (int'(result.tag[3:0]) < GROUPS && result.tag[9:5] == '0) begin
        taken_rows[result.lane][result.tag[3:0]] += 1;
      end else begin
        foreign_tags += 1;
      end
    end
  end

  function automatic int image_base(int record, int image);
    return 1 + record * RECORD_WORDS + HEADER_WORDS + image * BANK_WORDS;
  endfunction

  function automatic logic [31:0] header(int record, int word);
    return case_words[1 + record * RECORD_WORDS + word];
  endfunction

  task automatic mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s", text);
    end
  endtask

  task automatic check_word(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      mismatch($sformatf("%s: %08h, expected %08h", what, seen, expected));
    end
  endtask

  // Images 0..9 hold the banks before OFFSET, 10..17 the Hessian banks after it,
  // and 18..27 all ten banks after FEEDBACK.
  task automatic load_memories(int record);
    for (int index = 0; index < MEMORIES; index++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        memory[index][word] = case_words[image_base(record, index) + word];
      end
    end
  endtask

  task automatic compare_memories(string name, string phase_name, int record, int hessian_image,
                                  int trajectory_image);
    for (int index = 0; index < MEMORIES; index++) begin
      int image;
      image = (index < HBANKS) ? hessian_image + index : trajectory_image + index - HBANKS;
      for (int word = 0; word < BANK_WORDS; word++) begin
        check_word($sformatf("%s %s memory %0d word %0d", name, phase_name, index, word),
                   memory[index][word], case_words[image_base(record, image) + word]);
      end
    end
  endtask

  // Trajectory-bank list of a phase: key 0 for OFFSET, 256 + N for FEEDBACK with N iterations
  function automatic int port_list(int key);
    int base;
    base = 1;
    for (int list = 0; list < int'(port_words[0]); list++) begin
      if (int'(port_words[base]) == key) begin
        return base;
      end
      base += 2 + int'(port_words[base + 1]);
    end
    return -1;
  endfunction

  // One bank's access in cycle x after the start pulse against the next listed access
  task automatic check_port(string what, int x, int bank, mem_request_t request, int last, inout int next);
    logic [31:0] seen;
    logic        listed;
    seen = {x[15:0], 6'd0, bank[0], request.write, request.address};
    listed = (next < last) && (port_words[next][31:16] == x[15:0]) && (port_words[next][9] == bank[0]);
    if (request.request) begin
      checks++;
      if (!listed || port_words[next] !== seen) begin
        mismatch($sformatf("%s: u_tbank_%0d access %08h in cycle %0d, expected %08h", what, bank, seen, x,
                           (next < last) ? port_words[next] : 32'hx));
      end
    end else if (listed) begin
      checks++;
      mismatch($sformatf("%s: no u_tbank_%0d access in cycle %0d, expected %08h", what, bank, x, port_words[next]));
    end
    if (listed) begin
      next++;
    end
  endtask

  // Stimulus changes and samples are taken at the falling edge, away from every register.
  task automatic drive_idle();
    offset_start = 1'b0;
    feedback_start = 1'b0;
  endtask

  task automatic reset_unit(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic pulse_start(logic feedback, output int start_cycle);
    @(negedge clk);
    offset_start = !feedback;
    feedback_start = feedback;
    start_cycle = cycle;
    @(negedge clk);
    drive_idle();
  endtask

  // A phase from the start pulse to the done pulse, with every trajectory-bank access checked
  // against the schedule model. The count is taken from the start pulse, so done in the first
  // cycle after the pulse counts 1.
  task automatic run_phase(string what, logic feedback, int iterations, int expected_cycles, output int taken);
    int start_cycle;
    int list;
    int next;
    int last;

    list = port_list(feedback ? (256 + iterations) : 0);
    checks++;
    if (list < 0) begin
      mismatch($sformatf("%s: no trajectory-bank list in qp_ports.hex", what));
      next = 0;
      last = 0;
    end else begin
      next = list + 2;
      last = next + int'(port_words[list + 1]);
    end

    pulse_start(feedback, start_cycle);
    taken = -1;
    while (cycle - start_cycle <= 2 * expected_cycles + 100) begin
      check_port(what, cycle - start_cycle - 1, 0, tbank0_request, last, next);
      check_port(what, cycle - start_cycle - 1, 1, tbank1_request, last, next);
      if (done) begin
        taken = cycle - start_cycle;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    checks++;
    if (taken < 0) begin
      mismatch($sformatf("%s: no done within %0d cycles", what, 2 * expected_cycles + 100));
    end else if (taken != expected_cycles) begin
      mismatch($sformatf("%s: done after %0d cycles, expected %0d", what, taken, expected_cycles));
    end
    checks++;
    if (next != last) begin
      mismatch($sformatf("%s: %0d listed trajectory-bank accesses not seen", what, last - next));
    end
    checks++;
    if (done || uop_valid || result_ready || tbank0_request.request || tbank1_request.request) begin
      mismatch($sformatf("%s: done %b, uop_valid %b, result_ready %b, bank requests %b%b after the done pulse",
                         what, done, uop_valid, result_ready, tbank0_request.request, tbank1_request.request));
    end
  endtask

  // Every lane hands over each of its ten rows once an iteration, rows 36 to 39 included
  task automatic check_rows(string name, int iterations);
    checks++;
    if (foreign_tags != 0) begin
      mismatch($sformatf("%s: %0d gradients with a tag outside q = 0 to 9", name, foreign_tags));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int q = 0; q < GROUPS; q++) begin
        checks++;
        if (taken_rows[lane][q] != iterations) begin
          mismatch($sformatf("%s: row %0d taken %0d times, expected %0d", name, LANES * q + lane,
                             taken_rows[lane][q], iterations));
        end
      end
    end
    $display("%s: rows 36 to 39 taken %0d, %0d, %0d and %0d times", name, taken_rows[0][GROUPS - 1],
             taken_rows[1][GROUPS - 1], taken_rows[2][GROUPS - 1], taken_rows[3][GROUPS - 1]);
  endtask

  task automatic run_case(int record, string name, int abort_after);
    int taken;
    int iterations;
    int pulses_before;

    load_memories(record);
    step_cfg.steer_min = header(record, 0);
    step_cfg.steer_max = header(record, 1);
    step_cfg.accel_min = header(record, 2);
    step_cfg.accel_max = header(record, 3);
    step_cfg.qp_step = header(record, 4);
    step_cfg.qp_beta = header(record, 5);
    step_cfg.qp_iters = header(record, 6);
    for (int i = 0; i < NX; i++) begin
      sample_state[32*i +: 32] = header(record, 7 + i);
    end
    iterations = int'(step_cfg.qp_iters);

    // OFFSET
    pulses_before = nonfinite_pulses;
    run_phase({name, " offset"}, 1'b0, 0, int'(header(record, 16)), taken);
    $display("%s: offset %0d cycles", name, taken);
    checks++;
    if (nonfinite_pulses != pulses_before) begin
      mismatch($sformatf("%s: nonfinite raised during OFFSET", name));
    end
    compare_memories(name, "offset", record, 10, 8);

    // FEEDBACK, or an abort by reset in its middle
    if (abort_after > 0) begin
      int start_cycle;
      pulse_start(1'b1, start_cycle);
      repeat (abort_after) @(negedge clk);
      reset_unit(3);
      repeat (4) @(negedge clk);
      checks++;
      if (done || uop_valid || result_ready || nonfinite || tbank0_request.request || tbank1_request.request) begin
        mismatch($sformatf("%s: activity after a reset in FEEDBACK", name));
      end
      $display("%s: reset %0d cycles into FEEDBACK", name, abort_after);
      return;
    end

    pulses_before = nonfinite_pulses;
    foreign_tags = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int q = 0; q < GROUPS; q++) begin
        taken_rows[lane][q] = 0;
      end
    end
    run_phase({name, " feedback"}, 1'b1, iterations, int'(header(record, 17)), taken);
    $display("%s: feedback %0d cycles at %0d iterations, %0d nonfinite pulses", name, taken, iterations,
             nonfinite_pulses - pulses_before);
    check_rows(name, iterations);
    compare_memories(name, "feedback", record, 18, 26);
    check_word({name, " command steering"}, cmd_value[31:0], header(record, 14));
    check_word({name, " command acceleration"}, cmd_value[63:32], header(record, 15));
    check_word({name, " cycles with nonfinite"}, 32'(nonfinite_pulses - pulses_before), header(record, 13));
  endtask

  initial begin
    string directory;
    int    cases;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    for (int index = 0; index < FILE_WORDS; index++) begin
      case_words[index] = 'x;
    end
    for (int index = 0; index < PORT_WORDS; index++) begin
      port_words[index] = 'x;
    end
    $readmemh({directory, "/qp_cases.hex"}, case_words);
    $readmemh({directory, "/qp_ports.hex"}, port_words);
    cases = int'(case_words[0]);
    if ($isunknown(case_words[0]) || cases < 1 || cases > MAX_CASES || $isunknown(port_words[0])) begin
      $display("cannot read %s/qp_cases.hex and %s/qp_ports.hex", directory, directory);
      $display("UNIT FAIL");
      $finish;
    end

    drive_idle();
    step_cfg = '0;
    sample_state = '0;
    reset_unit(4);

    // A reset in mid-FEEDBACK first, then every case from the start
    run_case(0, "abort", 3000);
    for (int record = 0; record < cases; record++) begin
      run_case(record, $sformatf("case %0d", record), 0);
    end

    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
