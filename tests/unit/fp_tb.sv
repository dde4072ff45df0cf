// Unit testbench for fp_mul and fp_add against the cases written from the binary32 model
`timescale 1ns / 1ps

module fp_tb;

  localparam int MAX_CASES = 1 << 18;
  localparam int LATENCY = 3;
  localparam logic [7:0] OP_MUL = 8'h00;
  localparam logic [7:0] OP_ADD = 8'h01;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = !clk;

  // Units under test
  logic        mul_in_valid;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic        mul_out_valid;
  logic [31:0] mul_p;

  logic        add_in_valid;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic        add_out_valid;
  logic [31:0] add_s;

  fp_mul u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(mul_in_valid),
    .a(mul_a),
    .b(mul_b),
    .out_valid(mul_out_valid),
    .p(mul_p)
  );

  fp_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(add_in_valid),
    .x(add_x),
    .y(add_y),
    .out_valid(add_out_valid),
    .s(add_s)
  );

  // Case list
  logic [103:0] cases [MAX_CASES];
  int mul_index [$];
  int add_index [$];

  // Expected results in flight, newest first
  logic        mul_pipe_valid [LATENCY];
  int          mul_pipe_case [LATENCY];
  logic        add_pipe_valid [LATENCY];
  int          add_pipe_case [LATENCY];

  int mul_next;
  int add_next;
  int checked;
  int passed;
  int dropped;
  int misses;
  int cycle;
  logic [15:0] lfsr;

  function automatic string case_text(int index);
    return $sformatf("case %0d: op %02h a %08h b %08h expected %08h", index, cases[index][103:96],
                     cases[index][95:64], cases[index][63:32], cases[index][31:0]);
  endfunction

  // Compare one output against the operation issued LATENCY cycles earlier
  task automatic check_output(input string unit, input logic pipe_valid, input int index,
                              input logic out_valid, input logic [31:0] value);
    if (out_valid !== pipe_valid) begin
      misses++;
      if (misses <= REPORT_LIMIT) begin
        $display("MISS %s cycle %0d: out_valid %b, expected %b", unit, cycle, out_valid, pipe_valid);
      end
    end else if (pipe_valid) begin
      checked++;
      if (value === cases[index][31:0]) begin
        passed++;
      end else begin
        misses++;
        if (misses <= REPORT_LIMIT) begin
          $display("MISS %s %s, got %08h", unit, case_text(index), value);
        end
      end
    end
  endtask

  task automatic clear_pipes();
    for (int i = 0; i < LATENCY; i++) begin
      mul_pipe_valid[i] = 1'b0;
      add_pipe_valid[i] = 1'b0;
      mul_pipe_case[i] = 0;
      add_pipe_case[i] = 0;
    end
  endtask

  // One cycle: check the outputs, then present the next operations before the rising edge.
  // With gaps allowed, about one cycle in eight leaves each unit idle with stray operands, so
  // that a stage loading without its valid would show.
  task automatic step(input logic allow_gaps);
    logic issue_mul;
    logic issue_add;

    @(negedge clk);
    cycle++;
    check_output("fp_mul", mul_pipe_valid[LATENCY-1], mul_pipe_case[LATENCY-1], mul_out_valid, mul_p);
    check_output("fp_add", add_pipe_valid[LATENCY-1], add_pipe_case[LATENCY-1], add_out_valid, add_s);

    for (int i = LATENCY - 1; i > 0; i--) begin
      mul_pipe_valid[i] = mul_pipe_valid[i-1];
      mul_pipe_case[i] = mul_pipe_case[i-1];
      add_pipe_valid[i] = add_pipe_valid[i-1];
      add_pipe_case[i] = add_pipe_case[i-1];
    end

    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    issue_mul = (mul_next < mul_index.size()) && !(allow_gaps && lfsr[2:0] == 3'd0);
    issue_add = (add_next < add_index.size()) && !(allow_gaps && lfsr[5:3] == 3'd0);

    mul_in_valid = issue_mul;
    mul_pipe_valid[0] = issue_mul;
    if (issue_mul) begin
      mul_pipe_case[0] = mul_index[mul_next];
      mul_a = cases[mul_index[mul_next]][95:64];
      mul_b = cases[mul_index[mul_next]][63:32];
      mul_next++;
    end else begin
      mul_a = {lfsr, lfsr};
      mul_b = {lfsr, ~lfsr};
    end

    add_in_valid = issue_add;
    add_pipe_valid[0] = issue_add;
    if (issue_add) begin
      add_pipe_case[0] = add_index[add_next];
      add_x = cases[add_index[add_next]][95:64];
      add_y = cases[add_index[add_next]][63:32];
      add_next++;
    end else begin
      add_x = {~lfsr, lfsr};
      add_y = {lfsr, lfsr};
    end
  endtask

  initial begin
    string path;
    int count;
    int reset_at;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/fp_cases.hex";
    end

    for (int i = 0; i < MAX_CASES; i++) begin
      cases[i] = {8'hEE, 96'd0};
    end
    $readmemh(path, cases);

    // Sort the cases by unit until the end marker
    count = 0;
    while (count < MAX_CASES && cases[count][103:96] inside {OP_MUL, OP_ADD}) begin
      if (cases[count][103:96] == OP_MUL) begin
        mul_index.push_back(count);
      end else begin
        add_index.push_back(count);
      end
      count++;
    end
    if (count == 0 || count == MAX_CASES || cases[count][103:96] != OP_END) begin
      $display("MISS %s holds no cases or does not end at the end marker (entry %0d)", path, count);
      misses++;
    end

    // Reset
    lfsr = 16'hACE1;
    cycle = 0;
    checked = 0;
    passed = 0;
    dropped = 0;
    mul_next = 0;
    add_next = 0;
    mul_in_valid = 1'b0;
    add_in_valid = 1'b0;
    mul_a = '0;
    mul_b = '0;
    add_x = '0;
    add_y = '0;
    clear_pipes();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // First half at full rate, then with idle cycles in both units
    while (mul_next < mul_index.size() / 2 || add_next < add_index.size() / 2) begin
      step(1'b0);
    end

    // Reset in mid-traffic: the operations in flight are dropped, and no stale result may appear.
    repeat (2) step(1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    mul_in_valid = 1'b0;
    add_in_valid = 1'b0;
    #1;
    if (mul_out_valid !== 1'b0 || add_out_valid !== 1'b0) begin
      $display("MISS out_valid still high during reset");
      misses++;
    end
    reset_at = cycle;
    for (int i = 0; i < LATENCY; i++) begin
      dropped += int'(mul_pipe_valid[i]) + int'(add_pipe_valid[i]);
    end
    clear_pipes();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    while (mul_next < mul_index.size() || add_next < add_index.size()) begin
      step(1'b1);
    end
    repeat (LATENCY + 1) step(1'b1);

    if (checked + dropped != mul_index.size() + add_index.size()) begin
      $display("MISS %0d results checked and %0d dropped by reset of %0d cases", checked, dropped,
               mul_index.size() + add_index.size());
      misses++;
    end

    $display("fp_tb: %0d multiply and %0d add cases, %0d dropped by the reset at cycle %0d, %0d cycles",
             mul_index.size(), add_index.size(), dropped, reset_at, cycle);
    $display("fp_tb: %0d passed, %0d failed", passed, misses);
    if (misses == 0) begin
      $display("UNIT PASS %0d misses", misses);
    end else begin
      $display("UNIT FAIL %0d misses", misses);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(6.45 * 400000);
    $display("UNIT FAIL watchdog expired");
    $finish;
  end

endmodule
