// Unit test of the lane array and the broadcast hub on the generated lane cases
`timescale 1ns / 1ps

module lane_tb;
  import nmpc_pkg::*;

  // Both banks of a lane, the south one at word 256 and up
  localparam int BANK_WORDS = 512;
  localparam int CASE_WORDS = 65536;
  localparam int UOP_BITS = $bits(lane_uop_t);
  localparam int REPORT_LIMIT = 10;
  localparam int CASE_COUNT = 3;
  localparam string CASE_NAMES [CASE_COUNT] = '{"lane_mixed", "lane_broadcast", "lane_queue"};

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.225 clk = !clk;

  // Sequencer and consumer side
  logic         uop_valid;
  lane_uop_t    uop;
  opnd_src_e    operand_source;
  logic [31:0]  operand_value;
  logic [LANE_BITS-1:0] operand_lane;
  logic         result_valid;
  lane_result_t result;
  logic         result_ready;

  // Lane side
  logic [LANES-1:0] lane_uop_valid;
  lane_uop_t        lane_uop [LANES];
  logic [31:0]      lane_operand [LANES];
  logic [LANES-1:0] lane_result_valid;
  logic [31:0]      lane_result_data [LANES];
  logic [9:0]       lane_result_tag [LANES];
  logic [LANES-1:0] bank_request [2];
  logic [LANES-1:0] bank_write [2];
  logic [7:0]       bank_address [2][LANES];
  logic [31:0]      bank_write_data [2][LANES];
  logic [31:0]      bank_read_data [2][LANES];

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

  // Lanes
  logic [31:0] register_view [LANES][RF_WORDS];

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
      .north_request(bank_request[0][lane]),
      .north_write(bank_write[0][lane]),
      .north_address(bank_address[0][lane]),
      .north_write_data(bank_write_data[0][lane]),
      .north_read_data(bank_read_data[0][lane]),
      .south_request(bank_request[1][lane]),
      .south_write(bank_write[1][lane]),
      .south_address(bank_address[1][lane]),
      .south_write_data(bank_write_data[1][lane]),
      .south_read_data(bank_read_data[1][lane]),
      .result_valid(lane_result_valid[lane]),
      .result_data(lane_result_data[lane]),
      .result_tag(lane_result_tag[lane]),
      .sum_nonfinite()
    );

    for (genvar word = 0; word < RF_WORDS; word++) begin : g_word
      assign register_view[lane][word] = u_lane.u_regfile.words[word];
    end
  end

  // Bank models
  // A request reads or writes at the edge that ends its cycle. The macro output is captured
  // one edge later and held until the next read, as in the SRAM wrapper.
  logic [31:0] bank_memory [LANES][BANK_WORDS];
  logic [31:0] macro_output [2][LANES];
  logic [LANES-1:0] read_pending [2];

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_pending[side][lane]) begin
          bank_read_data[side][lane] <= macro_output[side][lane];
        end
        read_pending[side][lane] <= bank_request[side][lane] && !bank_write[side][lane];
        if (bank_request[side][lane] && bank_write[side][lane]) begin
          bank_memory[lane][{side[0], bank_address[side][lane]}] <= bank_write_data[side][lane];
        end
        if (bank_request[side][lane] && !bank_write[side][lane]) begin
          macro_output[side][lane] <= bank_memory[lane][{side[0], bank_address[side][lane]}];
        end
      end
    end
  end

  // Case file
  logic [127:0] case_words [CASE_WORDS];
  int program_length;
  int finished_count;
  int result_count;
  int program_base;
  int bank_base;
  int finished_base;
  int result_base;
  int register_base;
  int final_bank_base;
  int end_base;

  int errors = 0;
  int checks = 0;

  function automatic void mismatch(string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s", what);
    end
  endfunction

  function automatic void check_word(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      mismatch($sformatf("%s: got %08h, expected %08h", what, seen, expected));
    end
  endfunction

  task automatic load_case(string path);
    logic [127:0] meta;

    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    meta = case_words[0];
    program_length = int'(meta[47:32]);
    finished_count = int'(meta[63:48]);
    result_count = int'(meta[79:64]);
    program_base = 1;
    bank_base = program_base + program_length;
    finished_base = bank_base + LANES * BANK_WORDS;
    result_base = finished_base + finished_count;
    register_base = result_base + result_count;
    final_bank_base = register_base + LANES * RF_WORDS;
    end_base = final_bank_base + LANES * BANK_WORDS;

    // The file repeats its first word at the end, so a cut file or another array size stops here
    if (int'(meta[15:0]) != LANES || int'(meta[31:16]) != RF_WORDS || int'(meta[95:80]) != BANK_WORDS || end_base >= CASE_WORDS
        || case_words[end_base] !== meta) begin
      $display("MISMATCH %s was written for another array size or could not be read whole", path);
      $display("UNIT FAIL");
      $finish;
      return;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        bank_memory[lane][word] = case_words[bank_base + lane * BANK_WORDS + word][31:0];
      end
    end
  endtask

  // Sequencer drive
  task automatic drive_idle();
    uop_valid = 1'b0;
    uop = UOP_NOP;
    operand_source = OPND_HOLD;
    operand_value = '0;
    operand_lane = '0;
    result_ready = 1'b1;
  endtask

  task automatic drive_line(int cycle);
    logic [127:0] line;

    line = case_words[program_base + cycle];
    operand_value = line[31:0];
    operand_source = opnd_src_e'(line[33:32]);
    operand_lane = line[36 +: LANE_BITS];
    result_ready = line[40];
    uop_valid = line[41];
    uop = lane_uop_t'(line[64 +: UOP_BITS]);
  endtask

  task automatic reset_array(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    drive_idle();
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // Run one case, or its first stop_at cycles
  task automatic run_case(string path, int stop_at);
    int next_finished;
    int next_result;
    int cycles;
    logic [127:0] entry;

    load_case(path);
    reset_array(2);
    next_finished = 0;
    next_result = 0;
    cycles = (stop_at < program_length) ? stop_at : program_length;

    // The first line goes in with the first edge after reset
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      drive_line(cycle);

      while (next_finished < finished_count && int'(case_words[finished_base + next_finished][79:64]) == cycle) begin
        entry = case_words[finished_base + next_finished];
        check_word($sformatf("%s cycle %0d lane %0d result register", path, cycle, entry[34:32]),
                   lane_result_data[entry[34:32]], entry[31:0]);
        next_finished++;
      end

      if (result_valid === 1'b1 && result_ready) begin
        if (next_result >= result_count) begin
          mismatch($sformatf("%s cycle %0d: unexpected result from lane %0d", path, cycle, result.lane));
        end else begin
          entry = case_words[result_base + next_result];
          checks++;
          if (int'(entry[79:64]) != cycle || result.lane !== entry[34:32] || result.tag !== entry[57:48]
              || result.data !== entry[31:0]) begin
            mismatch($sformatf("%s cycle %0d: result lane %0d tag %0d data %08h, expected cycle %0d lane %0d tag %0d data %08h",
                               path, cycle, result.lane, result.tag, result.data, entry[79:64], entry[34:32],
                               entry[57:48], entry[31:0]));
          end
          next_result++;
        end
      end else if (result_valid !== 1'b0) begin
        if (result_valid !== 1'b1) begin
          mismatch($sformatf("%s cycle %0d: result_valid is unknown", path, cycle));
        end
      end
    end

    if (stop_at < program_length) begin
      return;
    end

    // Final state
    @(negedge clk);
    drive_idle();
    if (next_finished != finished_count || next_result != result_count) begin
      mismatch($sformatf("%s: %0d of %0d finished sums and %0d of %0d results seen", path, next_finished,
                         finished_count, next_result, result_count));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < RF_WORDS; word++) begin
        check_word($sformatf("%s lane %0d register %0d", path, lane, word), register_view[lane][word],
                   case_words[register_base + lane * RF_WORDS + word][31:0]);
      end
      for (int word = 0; word < BANK_WORDS; word++) begin
        check_word($sformatf("%s lane %0d bank word %0d", path, lane, word), bank_memory[lane][word],
                   case_words[final_bank_base + lane * BANK_WORDS + word][31:0]);
      end
    end
    $display("%s: %0d cycles, %0d finished sums, %0d results", path, program_length, finished_count,
             result_count);
  endtask

  // Quiet after a reset in mid-traffic
  task automatic check_quiet(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      checks++;
      if (bank_request[0] !== '0 || bank_request[1] !== '0 || lane_result_valid !== '0 || lane_uop_valid !== '0 || result_valid !== 1'b0) begin
        mismatch($sformatf("activity %0d cycles after reset: bank %b, lane results %b, lane uops %b, result %b",
                           cycle, {bank_request[1], bank_request[0]}, lane_result_valid, lane_uop_valid, result_valid));
      end
    end
  endtask

  initial begin
    string directory;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    drive_idle();
    read_pending[0] = '0;
    read_pending[1] = '0;

    // Reset in the middle of a busy program
    run_case({directory, "/", CASE_NAMES[0], ".hex"}, 700);
    reset_array(2);
    check_quiet(24);

    for (int index = 0; index < CASE_COUNT; index++) begin
      run_case({directory, "/", CASE_NAMES[index], ".hex"}, CASE_WORDS);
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
