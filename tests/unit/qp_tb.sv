// Unit test of the QP unit with the hub and eight lanes on the generated QP cases
`timescale 1ns / 1ps

module qp_tb;
  import nmpc_pkg::*;

  localparam int BANK_WORDS = 256;
  localparam int HEADER_WORDS = 16;
  localparam int RECORD_WORDS = HEADER_WORDS + 28 * BANK_WORDS;
  localparam int MAX_CASES = 8;
  localparam int FILE_WORDS = 1 + MAX_CASES * RECORD_WORDS;
  localparam int REPORT_LIMIT = 10;

  // Cycles from the start pulse to the done pulse, as the QP unit section derives them
  localparam int OFFSET_CYCLES = 270;
  localparam int FEEDBACK_BASE_CYCLES = 152;
  localparam int ITERATION_CYCLES = 246;
  localparam int FEEDBACK_NO_ITERATIONS = 161;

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
  logic [2:0]       operand_lane;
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
  logic [LANES-1:0] lane_uop_valid;
  lane_uop_t        lane_uop [LANES];
  logic [31:0]      lane_operand [LANES];
  logic [LANES-1:0] lane_result_valid;
  logic [31:0]      lane_result_data [LANES];
  logic [9:0]       lane_result_tag [LANES];
  logic [LANES-1:0] bank_request;
  logic [LANES-1:0] bank_write;
  logic [7:0]       bank_address [LANES];
  logic [31:0]      bank_write_data [LANES];
  logic [31:0]      bank_read_data [LANES];

  bcast_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
      .bank_request(bank_request[lane]),
      .bank_write(bank_write[lane]),
      .bank_address(bank_address[lane]),
      .bank_write_data(bank_write_data[lane]),
      .bank_read_data(bank_read_data[lane]),
      .result_valid(lane_result_valid[lane]),
      .result_data(lane_result_data[lane]),
      .result_tag(lane_result_tag[lane])
    );
  end

  // Memories
  // Ten single-port banks as the wrapper behaves: a read word is captured at the end of the
  // cycle after the request and held until the next read.
  localparam int MEMORIES = LANES + 2;
  localparam int TBANK_0 = LANES;
  localparam int TBANK_1 = LANES + 1;

  logic [31:0] memory [MEMORIES][BANK_WORDS];
  logic [31:0] macro_out [MEMORIES];
  logic        macro_read [MEMORIES];
  logic [31:0] captured [MEMORIES];
  logic        port_request [MEMORIES];
  logic        port_write [MEMORIES];
  logic [7:0]  port_address [MEMORIES];
  logic [31:0] port_data [MEMORIES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_port
    assign port_request[lane] = bank_request[lane];
    assign port_write[lane] = bank_write[lane];
    assign port_address[lane] = bank_address[lane];
    assign port_data[lane] = bank_write_data[lane];
    assign bank_read_data[lane] = captured[lane];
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

  // Cases
  logic [31:0] case_words [FILE_WORDS];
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
      image = (index < LANES) ? hessian_image + index : trajectory_image + index - LANES;
      for (int word = 0; word < BANK_WORDS; word++) begin
        check_word($sformatf("%s %s memory %0d word %0d", name, phase_name, index, word),
                   memory[index][word], case_words[image_base(record, image) + word]);
      end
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

  // Cycles from the start pulse to the done pulse
  task automatic run_phase(string what, logic feedback, int expected_cycles, int limit, output int taken);
    int start_cycle;
    pulse_start(feedback, start_cycle);
    taken = -1;
    while (cycle - start_cycle < limit) begin
      if (done) begin
        taken = cycle - start_cycle;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    checks++;
    if (taken < 0) begin
      mismatch($sformatf("%s: no done within %0d cycles", what, limit));
    end else if (taken != expected_cycles) begin
      mismatch($sformatf("%s: done after %0d cycles, expected %0d", what, taken, expected_cycles));
    end
    checks++;
    if (done || uop_valid || result_ready) begin
      mismatch($sformatf("%s: done %b, uop_valid %b, result_ready %b after the done pulse",
                         what, done, uop_valid, result_ready));
    end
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
    run_phase({name, " offset"}, 1'b0, OFFSET_CYCLES, 2 * OFFSET_CYCLES, taken);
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
    run_phase({name, " feedback"}, 1'b1,
              (iterations == 0) ? FEEDBACK_NO_ITERATIONS
                                : FEEDBACK_BASE_CYCLES + ITERATION_CYCLES * iterations,
              FEEDBACK_NO_ITERATIONS + 300 * iterations, taken);
    $display("%s: feedback %0d cycles at %0d iterations, %0d nonfinite pulses", name, taken, iterations,
             nonfinite_pulses - pulses_before);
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
    $readmemh({directory, "/qp_cases.hex"}, case_words);
    cases = int'(case_words[0]);
    if ($isunknown(case_words[0]) || cases < 1 || cases > MAX_CASES) begin
      $display("cannot read %s/qp_cases.hex", directory);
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
