// Self-checking top-level testbench of palila_nmpc
`timescale 1ns / 1ps

module palila_tb;

  import palila_tb_pkg::*;

  localparam int VECTOR_WORDS = 4096;
  localparam longint PREP_TIMEOUT = 150_000;
  localparam longint STEP_TIMEOUT = 60_000;
  localparam longint READ_TIMEOUT = 5_000;
  localparam longint RESET_TIMEOUT = 2_000;
  localparam logic [32:0] PROBE_WORD = {1'b1, SYNC, PKT_CFG_READ, 8'd0, REG_QP_ITERS};

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_FOLLOW = 3;     // high for the edge after each edge that saw pkt_out_valid high
  localparam int READY_ALTERNATE = 4;  // high at every other edge, whatever pkt_out_valid does

  // A fabric reset that starts within about one fabric cycle after the host took the last word of
  // a RESET_STATUS with bit 0 may leave bit 0 reported once more. That is accepted, with this margin.
  localparam real REPORT_REPEAT_NS = 2.0 * FABRIC_PERIOD_NS;

  // Ports
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  logic [31:0] pkt_in_data = '0;
  logic pkt_in_sop = 1'b0;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_sop;
  logic pkt_out_valid;
  logic pkt_out_ready = 1'b0;

  logic [191:0] state_data = '0;
  logic [7:0] state_flags = '0;
  logic state_valid = 1'b0;
  logic [63:0] cmd_data;
  logic cmd_valid;

  logic bist_en = 1'b0;
  logic [13:0] bist_men = '0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;
  logic [3:0] bist_sel = '0;
  logic [31:0] bist_dout;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_core_in = '0;
  logic [15:0] scan_core_out;
  logic scan_fabric_in = 1'b0;
  logic scan_fabric_out;

  palila_nmpc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .pkt_in_data(pkt_in_data),
    .pkt_in_sop(pkt_in_sop),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_sop(pkt_out_sop),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .state_data(state_data),
    .state_flags(state_flags),
    .state_valid(state_valid),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_sel(bist_sel),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_core_in(scan_core_in),
    .scan_core_out(scan_core_out),
    .scan_fabric_in(scan_fabric_in),
    .scan_fabric_out(scan_fabric_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real core_period_ns = 6.45;

  bit failed = 1'b0;

  // Only the first failure is reported, because $finish ends the run at the end of the time step
  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL at %0.3f ns, run %s: %s", $realtime, test_name, message);
    failed = 1'b1;
    $finish;
  endfunction

  // Seeded random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return random_word() % bound;
  endfunction

  // Clocks
  bit clocks_running = 1'b0;

  task automatic start_clocks();
    real core_start;
    real fabric_start;

    if (clocks_running) return;
    clocks_running = 1'b1;

    // Starts on different 50 ps grids, so rising edges never coincide
    core_start = 0.05 * random_below(int'(core_period_ns / 0.05)) + 0.011;
    fabric_start = 0.05 * random_below(200) + 0.032;
    fork
      begin
        #(core_start);
        forever begin
          clk_core = 1'b1;
          #(core_period_ns / 2.0);
          clk_core = 1'b0;
          #(core_period_ns / 2.0);
        end
      end
      begin
        #(fabric_start);
        forever begin
          clk_fabric = 1'b1;
          #(FABRIC_PERIOD_NS / 2.0);
          clk_fabric = 1'b0;
          #(FABRIC_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  event core_tick;
  event fabric_tick;

  // Core side: commands, memory test read data
  typedef struct packed {
    longint cycle;
    logic [63:0] value;
  } command_t;

  typedef struct packed {
    longint due;
    logic [3:0] memory;
    logic [7:0] address;
    logic [31:0] value;
  } bist_read_t;

  command_t commands[$];
  logic [63:0] last_command = '0;
  bit cmd_valid_last = 1'b0;
  bist_read_t bist_reads[$];
  logic [31:0] bist_dout_seen [8];

  // Fabric side: inbound words
  logic [32:0] inbound_queue[$];
  bit inbound_presenting = 1'b0;
  int inbound_taken = 0;
  longint inbound_taken_cycle = 0;
  int inbound_gap_percent = 0;
  int inbound_stall_run = 0;
  bit inbound_pace = 1'b0;

  // Fabric side: outbound packets
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_phase = 0;
  bit rx_open = 1'b0;
  packet_t rx_packet;
  int rx_count = 0;
  int rx_expect_sequence = 0;
  int rx_index = 0;
  packet_t rx_queue[$];
  int reads_outstanding = 0;
  packet_t rx_packet_scratch;
  bit offer_open = 1'b0;
  bit taken_last = 1'b0;
  logic [32:0] offer_word;

  // Reset bookkeeping
  real reset_since = 0.0;
  int core_reset_edges = 0;
  real release_time = 0.0;
  bit ready_due = 1'b0;
  int window_words = 0;
  bit core_reset_seen = 1'b1;
  bit fabric_reset_seen = 1'b1;
  bit expect_reset_status = 1'b1;
  int reset_status_count = 0;
  logic [31:0] reset_payloads[$];
  real core_report_taken = -1.0e9;
  bit core_report_may_repeat = 1'b0;
  real core_report_gap = 0.0;
  bit report_cut = 1'b0;
  int core_report_repeats = 0;
  string reset_note = "";
  bit checks_live = 1'b0;
  int steps_started = 0;
  event reset_asserted;

  task automatic wait_core(longint cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_fabric(longint cycles);
    repeat (cycles) @(fabric_tick);
  endtask

  always @(posedge clk_core) begin
    core_cycle++;

    if (checks_live && $isunknown(cmd_valid)) fail("cmd_valid is unknown");
    if (!rst_core_n && $realtime > reset_since && cmd_valid !== 1'b0) fail("cmd_valid high during a core reset");
    if (cmd_valid === 1'b1) begin
      if (cmd_valid_last) fail("cmd_valid high for more than one cycle");
      if ($isunknown(cmd_data)) fail("cmd_data is unknown with cmd_valid");
      commands.push_back('{core_cycle, cmd_data});
      last_command = cmd_data;
    end
    cmd_valid_last = (cmd_valid === 1'b1);

    // Read data is judged three cycles late, so a miss can show where the value did appear
    bist_dout_seen[core_cycle % 8] = bist_dout;
    while (bist_reads.size() > 0 && bist_reads[0].due + 3 == core_cycle) begin
      if (bist_dout_seen[bist_reads[0].due % 8] !== bist_reads[0].value)
        fail($sformatf("memory %0d word %0d reads %h, wrote %h; cycles -3 to +3 show %h %h %h %h %h %h %h",
                       bist_reads[0].memory, bist_reads[0].address, bist_dout_seen[bist_reads[0].due % 8],
                       bist_reads[0].value, bist_dout_seen[(core_cycle + 2) % 8], bist_dout_seen[(core_cycle + 3) % 8],
                       bist_dout_seen[(core_cycle + 4) % 8], bist_dout_seen[(core_cycle + 5) % 8],
                       bist_dout_seen[(core_cycle + 6) % 8], bist_dout_seen[(core_cycle + 7) % 8],
                       bist_dout_seen[core_cycle % 8]));
      void'(bist_reads.pop_front());
    end

    ->core_tick;
  end

  // The fabric side learns of a core reset through a synchronizer, so the link may run on for a
  // few fabric cycles after rst_core_n falls. Words taken then must have no effect.
  function automatic bit core_reset_window();
    return rst_fabric_n && !rst_core_n && core_reset_edges <= CORE_RESET_REACH;
  endfunction

  function automatic bit link_blocked();
    return !rst_fabric_n || (!rst_core_n && core_reset_edges > CORE_RESET_REACH);
  endfunction

  function automatic void enter_reset(bit core);
    if (core ? rst_fabric_n : rst_core_n) reset_since = $realtime;
    if (core) core_reset_edges = 0;
    ready_due = 1'b0;
    offer_open = 1'b0;
    taken_last = 1'b0;
    rx_open = 1'b0;
    rx_expect_sequence = 0;
    expect_reset_status = 1'b1;
    reads_outstanding = 0;
    inbound_queue.delete();
    inbound_presenting = 1'b0;
    if (core) steps_started = 0;
  endfunction

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    enter_reset(1'b1);
    ->reset_asserted;
  end

  always @(negedge rst_fabric_n) begin
    report_cut = rx_open && rx_packet.kind == PKT_RESET_STATUS;
    if (!core_reset_seen && !core_report_may_repeat && $realtime - core_report_taken <= REPORT_REPEAT_NS) begin
      core_report_may_repeat = 1'b1;
      core_report_gap = $realtime - core_report_taken;
    end
    fabric_reset_seen = 1'b1;
    enter_reset(1'b0);
    ->reset_asserted;
  end

  always @(posedge rst_core_n or posedge rst_fabric_n) begin
    if (rst_core_n && rst_fabric_n) begin
      release_time = $realtime;
      ready_due = 1'b1;
    end
  end

  function automatic void finish_packet();
    rx_open = 1'b0;
    rx_packet.core_cycle = core_cycle;
    rx_packet.index = rx_index++;
    if (rx_packet.kind == PKT_RESET_STATUS) begin
      // Bit 0 stays set until the host has taken every word of the report that carries it
      if (!core_reset_seen && core_report_may_repeat && rx_packet.payload[0] === {30'd0, fabric_reset_seen, 1'b1}) begin
        core_report_repeats++;
        $display("RESET_STATUS %h repeats bit 0 after a fabric reset %0.2f ns after the host took the last report",
                 rx_packet.payload[0], core_report_gap);
      end else if (rx_packet.payload[0] !== {30'd0, fabric_reset_seen, core_reset_seen}) begin
        fail($sformatf("RESET_STATUS payload %h, expected core %0d fabric %0d%s", rx_packet.payload[0],
                       core_reset_seen, fabric_reset_seen, reset_note));
      end
      if (rx_packet.payload[0][0]) core_report_taken = $realtime;
      core_reset_seen = 1'b0;
      fabric_reset_seen = 1'b0;
      core_report_may_repeat = 1'b0;
      reset_payloads.push_back(rx_packet.payload[0]);
      reset_status_count++;
      return;
    end
    if (rx_packet.kind == PKT_READ_DATA) begin
      if (reads_outstanding == 0) fail($sformatf("READ_DATA %h without a CFG_READ", rx_packet.payload[0]));
      reads_outstanding--;
    end
    rx_queue.push_back(rx_packet);
  endfunction

  function automatic void take_word(logic sop, logic [31:0] data);
    int length;
    if ($isunknown({sop, data})) fail("outbound word is unknown");
    if (sop) begin
      if (rx_open) fail($sformatf("%s cut after %0d of %0d words", kind_name(rx_packet.kind), rx_count, rx_packet.length));
      length = outbound_length(data[23:20]);
      if (data[31:24] != SYNC) fail($sformatf("outbound header %h has a wrong sync", data));
      if (length < 0) fail($sformatf("outbound header %h has an unknown type", data));
      if (data[19:12] != length) fail($sformatf("outbound %s header %h has length %0d", kind_name(data[23:20]), data, data[19:12]));
      if (data[11:0] != rx_expect_sequence[11:0])
        fail($sformatf("%s has sequence number %0d, expected %0d", kind_name(data[23:20]), data[11:0], rx_expect_sequence));
      if (expect_reset_status && data[23:20] != PKT_RESET_STATUS)
        fail($sformatf("%s before RESET_STATUS after a reset", kind_name(data[23:20])));
      expect_reset_status = 1'b0;
      rx_expect_sequence = (rx_expect_sequence + 1) % 4096;
      rx_packet = '0;
      rx_packet.kind = data[23:20];
      rx_packet.length = data[19:12];
      rx_packet.number = data[11:0];
      rx_count = 0;
      rx_open = 1'b1;
      if (length == 0) finish_packet();
    end else begin
      if (!rx_open) fail($sformatf("outbound word %h outside a packet", data));
      rx_packet.payload[rx_count] = data;
      rx_count++;
      if (rx_count == rx_packet.length) finish_packet();
    end
  endfunction

  always @(posedge clk_fabric) begin
    bit blocked;
    bit window;
    fabric_cycle++;
    if (!rst_core_n) core_reset_edges++;
    blocked = link_blocked();
    window = core_reset_window();

    // Port checks
    if (checks_live && $isunknown(pkt_in_ready)) fail("pkt_in_ready is unknown");
    if (checks_live && $isunknown(pkt_out_valid)) fail("pkt_out_valid is unknown");
    if (blocked && pkt_in_ready !== 1'b0)
      fail($sformatf("pkt_in_ready high %0.2f ns into a reset", $realtime - reset_since));
    if (blocked && pkt_out_valid !== 1'b0)
      fail($sformatf("pkt_out_valid high %0.2f ns into a reset", $realtime - reset_since));
    if (ready_due && rst_core_n && rst_fabric_n) begin
      if (pkt_in_ready === 1'b1) ready_due = 1'b0;
      else if ($realtime - release_time > PATH_RESTART_NS + FABRIC_PERIOD_NS)
        fail($sformatf("pkt_in_ready still low %0.2f ns after the reset ended", $realtime - release_time));
    end

    // Inbound handshake
    if (pkt_in_valid && pkt_in_ready === 1'b1) begin
      if (window) begin
        window_words++;
      end else begin
        if (!inbound_presenting) fail("pkt_in_ready took a word during or right after a reset");
        void'(inbound_queue.pop_front());
        inbound_presenting = 1'b0;
        inbound_taken++;
        inbound_taken_cycle = core_cycle;
      end
      inbound_stall_run = 0;
    end else if (pkt_in_valid && inbound_presenting) begin
      inbound_stall_run++;
    end

    // Outbound handshake: a word is taken at an edge where pkt_out_valid and pkt_out_ready are both
    // high. A word offered and not taken is offered again, unchanged, at the next edge, and
    // pkt_out_valid is low at the edge after a take, so a taken word is never offered again. A
    // reset may clear the link at any edge.
    if (blocked || window) begin
      offer_open = 1'b0;
      taken_last = 1'b0;
    end else begin
      if (offer_open && pkt_out_valid !== 1'b1)
        fail($sformatf("outbound handshake: pkt_out_valid fell while word %h was offered and not taken", offer_word));
      if (pkt_out_valid === 1'b1) begin
        if (offer_open && {pkt_out_sop, pkt_out_data} !== offer_word)
          fail($sformatf("outbound handshake: word %h offered in place of %h, which was not taken",
                         {pkt_out_sop, pkt_out_data}, offer_word));
        if (taken_last)
          fail($sformatf("outbound handshake: pkt_out_valid high, with word %h, at the edge after word %h was taken",
                         {pkt_out_sop, pkt_out_data}, offer_word));
        offer_open = (pkt_out_ready !== 1'b1);
        taken_last = (pkt_out_ready === 1'b1);
        offer_word = {pkt_out_sop, pkt_out_data};
        if (pkt_out_ready) take_word(pkt_out_sop, pkt_out_data);
      end else begin
        taken_last = 1'b0;
      end
    end

    // Next inbound word; a probe is offered during every reset
    if (!rst_core_n || !rst_fabric_n) begin
      {pkt_in_sop, pkt_in_data} <= PROBE_WORD;
      pkt_in_valid <= 1'b1;
      inbound_presenting = 1'b0;
    end else if (!inbound_presenting) begin
      if (inbound_queue.size() > 0 && random_below(100) >= inbound_gap_percent && !(inbound_pace && fabric_cycle % 2 == 1)) begin
        {pkt_in_sop, pkt_in_data} <= inbound_queue[0];
        pkt_in_valid <= 1'b1;
        inbound_presenting = 1'b1;
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_sop <= 1'b0;
        pkt_in_data <= random_word();
      end
    end

    case (ready_mode)
      READY_ALWAYS: pkt_out_ready <= 1'b1;
      READY_RANDOM: pkt_out_ready <= (random_below(100) < ready_percent);
      READY_FOLLOW: pkt_out_ready <= (pkt_out_valid === 1'b1);
      READY_ALTERNATE: pkt_out_ready <= (fabric_cycle % 2 == ready_phase);
      default: pkt_out_ready <= 1'b0;
    endcase

    ->fabric_tick;
  end

  // Inbound packets
  task automatic send_words(logic [31:0] words[$]);
    inbound_queue.push_back({1'b1, words[0]});
    for (int i = 1; i < words.size(); i++) inbound_queue.push_back({1'b0, words[i]});
  endtask

  task automatic wait_inbound_drained(longint timeout = PREP_TIMEOUT, string what = "");
    longint limit = core_cycle + timeout;
    while (inbound_queue.size() > 0) begin
      @(fabric_tick);
      if (core_cycle > limit) fail({"inbound words not taken", what});
    end
  endtask

  logic [31:0] configured [64];

  task automatic cfg_write(logic [11:0] address, logic [31:0] value);
    send_words('{header(PKT_CFG_WRITE, 8'd1, address), value});
    if (address < 64) configured[address] = value & register_bits(address);
  endtask

  task automatic issue_read(logic [11:0] address);
    send_words('{header(PKT_CFG_READ, 8'd0, address)});
    reads_outstanding++;
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    packet_t packet;
    issue_read(address);
    wait_packet(PKT_READ_DATA, READ_TIMEOUT, packet);
    value = packet.payload[0];
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h %s", address, value, expected, what));
  endtask

  // The engine acts on a write or a finished packet some cycles after the decoder does, with no
  // stated bound, so the state is read only once the link has been quiet for a while.
  task automatic expect_engine(logic [2:0] engine_state, logic [31:0] valid_bits, string note = "");
    string what = (note == "") ? "(ENGINE_STATUS)" : {"(ENGINE_STATUS, ", note, ")"};
    wait_inbound_drained();
    wait_core(32);
    expect_reg(REG_ENGINE_STATUS, valid_bits | 32'(engine_state), what);
  endtask

  // Outbound packets
  task automatic wait_packet(logic [3:0] kind, longint timeout, output packet_t packet);
    longint limit = core_cycle + timeout;
    forever begin
      foreach (rx_queue[i]) begin
        if (rx_queue[i].kind == kind) begin
          packet = rx_queue[i];
          rx_queue.delete(i);
          return;
        end
      end
      @(fabric_tick);
      if (core_cycle > limit) fail($sformatf("no %s within %0d cycles", kind_name(kind), timeout));
    end
  endtask

  function automatic bit take_if_present(logic [3:0] kind, output packet_t packet);
    foreach (rx_queue[i]) begin
      if (rx_queue[i].kind == kind) begin
        packet = rx_queue[i];
        rx_queue.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_reset_status(int count);
    longint limit = core_cycle + RESET_TIMEOUT;
    while (reset_status_count < count) begin
      @(fabric_tick);
      if (core_cycle > limit) fail("no RESET_STATUS after a reset");
    end
  endtask

  task automatic expect_prep_done(output longint cycle);
    packet_t packet;
    logic [31:0] engine_status;
    logic [31:0] step_count;
    longint limit = core_cycle + PREP_TIMEOUT;
    while (!take_if_present(PKT_PREP_DONE, packet)) begin
      @(fabric_tick);
      if (core_cycle > limit) begin
        read_reg(REG_ENGINE_STATUS, engine_status);
        read_reg(REG_STEP_COUNT, step_count);
        fail($sformatf("no PREP_DONE within %0d cycles (ENGINE_STATUS %h, STEP_COUNT %0d)", PREP_TIMEOUT,
                       engine_status, step_count));
      end
    end
    if (packet.payload[0] !== steps_started)
      fail($sformatf("PREP_DONE reports %0d steps, expected %0d", packet.payload[0], steps_started));
    cycle = packet.core_cycle;
  endtask

  task automatic expect_quiet(string where);
    if (rx_queue.size() > 0) fail($sformatf("unexpected %s %s", kind_name(rx_queue[0].kind), where));
    if (commands.size() > 0) fail($sformatf("unexpected command %h %s", commands[0].value, where));
  endtask

  // Vectors
  logic [31:0] vectors [VECTOR_WORDS];
  int vector_pos = 1;

  task automatic load_vectors();
    string path = {"tests/cases/bench_", test_name, ".hex"};
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh(path, vectors);
    if (vectors[0][31:24] != KIND_FILE || vectors[0][15:0] < 2 || vectors[0][15:0] > VECTOR_WORDS)
      fail({"no vectors in ", path});
    if (vectors[vectors[0][15:0] - 1][31:24] != KIND_END) fail({"vectors end early in ", path});
  endtask

  function automatic int take_record(logic [7:0] kind);
    int start;
    if (vectors[vector_pos][31:24] != kind)
      fail($sformatf("vector record %h at word %0d, expected kind %h", vectors[vector_pos], vector_pos, kind));
    start = vector_pos + 1;
    vector_pos = start + int'(vectors[vector_pos][15:0]);
    return start;
  endfunction

  function automatic int record_length(int start);
    return int'(vectors[start - 1][15:0]);
  endfunction

  function automatic step_t read_step(int start, bit with_result);
    step_t step = '0;
    for (int i = 0; i < 6; i++) step.state[32*i +: 32] = vectors[start + i];
    step.flags = vectors[start + 6][7:0];
    if (with_result) begin
      step.status = vectors[start + 7];
      step.command = {vectors[start + 9], vectors[start + 8]};
    end
    return step;
  endfunction

  function automatic step_t take_step();
    return read_step(take_record(KIND_STEP), 1'b1);
  endfunction

  function automatic step_t take_state();
    return read_step(take_record(KIND_STATE), 1'b0);
  endfunction

  task automatic send_config(int start);
    for (int i = 0; i < record_length(start); i += 2) cfg_write(vectors[start + i][11:0], vectors[start + i + 1]);
  endtask

  // Sends a REFERENCE or WARM_START record, or its first `words` words with the header counted as one
  task automatic send_block(int start, int words = -1);
    logic [31:0] packet[$];
    int length = record_length(start);
    logic [3:0] kind = (length == WARM_WORDS) ? PKT_WARM_START : PKT_REFERENCE;
    packet.push_back(header(kind, 8'(length), 12'd0));
    for (int i = 0; i < length; i++) packet.push_back(vectors[start + i]);
    if (words >= 0) packet = packet[0:words-1];
    send_words(packet);
  endtask

  int setup_config;
  int setup_reference;
  int setup_warm;
  int setup_run;

  task automatic take_setup();
    setup_config = take_record(KIND_CONFIG);
    setup_reference = take_record(KIND_REFERENCE);
    setup_warm = take_record(KIND_WARM);
    setup_run = take_record(KIND_CONFIG);
  endtask

  task automatic send_setup(bit run = 1'b1);
    send_config(setup_config);
    send_block(setup_reference);
    send_block(setup_warm);
    if (run) send_config(setup_run);
    wait_inbound_drained();
  endtask

  // Measured state
  task automatic offer_at(step_t step, longint cycle);
    if (cycle <= core_cycle) fail($sformatf("state offer for cycle %0d is too late", cycle));
    while (core_cycle < cycle - 1) @(core_tick);
    state_data <= step.state;
    state_flags <= step.flags;
    state_valid <= 1'b1;
    @(core_tick);
    state_valid <= 1'b0;
    state_data <= {6{random_word()}};
    state_flags <= 8'(random_word());
  endtask

  function automatic step_t stray_state();
    step_t step = '0;
    for (int i = 0; i < 6; i++) step.state[32*i +: 32] = random_word();
    step.flags = 8'(random_word());
    return step;
  endfunction

  task automatic offer_now(step_t step, output longint cycle);
    cycle = core_cycle + 1;
    offer_at(step, cycle);
  endtask

  task automatic wait_command(longint timeout, output command_t command);
    longint limit = core_cycle + timeout;
    while (commands.size() == 0) begin
      @(core_tick);
      if (core_cycle > limit) fail($sformatf("no command within %0d cycles", timeout));
    end
    command = commands.pop_front();
  endtask

  task automatic expect_no_command(longint cycles);
    wait_core(cycles);
    if (commands.size() > 0) fail($sformatf("command %h where none is due", commands[0].value));
  endtask

  // Result of one step: the command, if any, and its STEP_STATUS
  task automatic check_step(step_t step, string label, longint due = -1, output longint cycle);
    command_t command;
    packet_t status;
    cycle = -1;
    if (step.status & STEP_SENT) begin
      wait_command(STEP_TIMEOUT, command);
      if (command.value !== step.command)
        fail($sformatf("%s: command %h, the model gives %h", label, command.value, step.command));
      if (due >= 0 && command.cycle != due)
        fail($sformatf("%s: command in cycle %0d, expected %0d", label, command.cycle, due));
      cycle = command.cycle;
    end
    wait_packet(PKT_STEP_STATUS, STEP_TIMEOUT, status);
    check_status(status, step, label);
    if (!(step.status & STEP_SENT)) begin
      if (commands.size() > 0) fail($sformatf("%s: command %h from a step without one", label, commands[0].value));
      if (cmd_data !== last_command) fail($sformatf("%s: cmd_data changed without a command", label));
    end
  endtask

  function automatic void check_status(packet_t status, step_t step, string label);
    logic [31:0] word;
    if (status.payload[0] !== step.status)
      fail($sformatf("%s: STEP_STATUS word 0 is %h, expected %h", label, status.payload[0], step.status));
    if (status.payload[1] !== {24'd0, step.flags})
      fail($sformatf("%s: STEP_STATUS flags %h, expected %h", label, status.payload[1], step.flags));
    if ({status.payload[3], status.payload[2]} !== step.command)
      fail($sformatf("%s: STEP_STATUS command %h %h, expected %h", label, status.payload[3], status.payload[2], step.command));
    for (int i = 0; i < 6; i++) begin
      word = state_word(step.state, i);
      if (status.payload[4 + i] !== word)
        fail($sformatf("%s: STEP_STATUS state word %0d is %h, offered %h", label, i, status.payload[4 + i], word));
    end
  endfunction

  // Offers a state as soon as the engine has reported PREP_DONE and checks the step
  task automatic step_after_prep(step_t step, string label, output longint offered, output longint done);
    longint prep_cycle;
    expect_prep_done(prep_cycle);
    offer_now(step, offered);
    steps_started++;
    check_step(step, label, -1, done);
  endtask

  // Resets
  // Both resets fall before the first clock edge, so that no flop clocks a value from before the
  // reset, and they fall from high, so that every reset flop still sees a falling edge.
  task automatic power_up();
    start_clocks();
    #(0.005);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_MIN_NS + FABRIC_PERIOD_NS);
    checks_live = 1'b1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_reset_status(1);
    expect_quiet("after power-up");
  endtask

  // Pulses rst_core_n (mask bit 0), rst_fabric_n (bit 1) or both, each for the minimum length
  task automatic pulse_reset(int mask, real skew_ns = 0.0);
    int count = reset_status_count;
    real offset = 0.203 + 0.05 * random_below(190);
    @(fabric_tick);
    #(offset);
    if (mask == 3) begin
      if (skew_ns >= 0.0) begin
        rst_core_n = 1'b0;
        #(skew_ns);
        rst_fabric_n = 1'b0;
        #(RESET_MIN_NS - skew_ns);
        rst_core_n = 1'b1;
        #(skew_ns);
        rst_fabric_n = 1'b1;
      end else begin
        rst_fabric_n = 1'b0;
        #(-skew_ns);
        rst_core_n = 1'b0;
        #(RESET_MIN_NS + skew_ns);
        rst_fabric_n = 1'b1;
        #(-skew_ns);
        rst_core_n = 1'b1;
      end
    end else if (mask == 1) begin
      rst_core_n = 1'b0;
      #(RESET_MIN_NS);
      rst_core_n = 1'b1;
    end else begin
      rst_fabric_n = 1'b0;
      #(RESET_MIN_NS);
      rst_fabric_n = 1'b1;
    end
    wait_reset_status(count + 1);
  endtask

  // DR-01: a reset at every word position of a packet, then a header at once
  task automatic sweep_word_positions(int mask, int start, int first_word = 0, int last_word = -1);
    int length = record_length(start);
    logic [31:0] drop_before;
    logic [31:0] drop_after;
    if (last_word < 0) last_word = length;
    read_reg(REG_DROP_COUNT, drop_after);
    for (int word = first_word; word <= last_word; word++) begin
      int target = inbound_taken + word + 1;
      send_block(start);
      while (inbound_taken < target) @(fabric_tick);
      fork
        pulse_reset(mask);
        begin
          @(reset_asserted);
          #(1.0);
          issue_read(REG_DROP_COUNT);
        end
      join
      wait_packet(PKT_READ_DATA, READ_TIMEOUT, rx_packet_scratch);
      if ((mask & 1) && rx_packet_scratch.payload[0] !== 32'd0)
        fail($sformatf("DROP_COUNT %0d after a core reset", rx_packet_scratch.payload[0]));
      if (mask == 2 && rx_packet_scratch.payload[0] !== drop_after)
        fail($sformatf("DROP_COUNT went from %0d to %0d over a fabric reset at word %0d", drop_after,
                       rx_packet_scratch.payload[0], word));
      drop_before = rx_packet_scratch.payload[0];

      // The rest of the cut packet, as a host that lost its place would send it
      inbound_queue.push_back({1'b0, vectors[start + word]});
      inbound_queue.push_back({1'b0, header(PKT_CFG_WRITE, 8'd1, REG_STEER_MAX)});
      read_reg(REG_DROP_COUNT, drop_after);
      if (drop_after !== drop_before + 2)
        fail($sformatf("DROP_COUNT went from %0d to %0d over two stray words (cut at word %0d)", drop_before, drop_after, word));
    end
  endtask

  // A reset in each cycle of a word crossing the clocks, inbound and outbound
  task automatic sweep_transfers(int mask, logic [31:0] first_value, logic [31:0] second_value);
    logic [31:0] previous;
    logic [31:0] value;
    packet_t packet;
    read_reg(REG_STEER_MAX, previous);
    for (int delay = 0; delay < 16; delay++) begin
      logic [31:0] written = delay[0] ? second_value : first_value;
      int target = inbound_taken + 2;
      cfg_write(REG_STEER_MAX, written);
      while (inbound_taken < target) @(fabric_tick);
      wait_core(delay);
      pulse_reset(mask);
      read_reg(REG_STEER_MAX, value);
      if (mask & 1) begin
        if (value !== 32'd0) fail($sformatf("STEER_MAX %h after a core reset %0d cycles into its write", value, delay));
      end else if (value !== previous && value !== written) begin
        fail($sformatf("STEER_MAX %h after a reset %0d cycles into a write of %h over %h", value, delay, written, previous));
      end
      previous = value;
    end

    for (int delay = 0; delay < 24; delay++) begin
      int target = inbound_taken + 1;
      issue_read(REG_STEER_MAX);
      while (inbound_taken < target) @(fabric_tick);
      wait_core(delay);
      pulse_reset(mask);
      void'(take_if_present(PKT_READ_DATA, packet));
      expect_reg(REG_STEER_MAX, previous, "after a reset during its read");
    end
  endtask

  // Register checks
  task automatic check_reset_values(string where);
    for (int address = 0; address < 64; address++)
      expect_reg(12'(address), reset_value(12'(address)), where);
  endtask

  // Memory test port
  task automatic bist_request(logic [13:0] enables, bit write, logic [7:0] address, logic [31:0] data,
                              logic [31:0] mask, logic [3:0] select, logic [31:0] expected);
    @(core_tick);
    bist_men <= enables;
    bist_wen <= write;
    bist_ren <= !write;
    bist_addr <= address;
    bist_din <= data;
    bist_bm <= mask;
    bist_sel <= select;
    if (!write) bist_reads.push_back('{core_cycle + 2 + BIST_LATENCY, select, address, expected});
  endtask

  task automatic bist_idle();
    @(core_tick);
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    bist_men <= '0;
    wait_core(BIST_LATENCY + 5);
    if (bist_reads.size() > 0) fail("memory test reads left unchecked");
  endtask

  function automatic logic [31:0] bist_pattern(int memory, int address);
    return {4'(memory), 4'(~memory), 8'(address), 8'(~address), 8'(address * 37 + memory * 11)};
  endfunction

  task automatic memory_test();
    logic [31:0] contents [MEMORIES][256];

    // Own pattern per memory, one memory enabled at a time
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int address = 0; address < 256; address++) begin
        contents[memory][address] = bist_pattern(memory, address);
        bist_request(14'(1 << memory), 1'b1, 8'(address), contents[memory][address], '1, 4'(memory), '0);
      end
    end

    // Bit mask
    for (int memory = 0; memory < MEMORIES; memory++) begin
      logic [31:0] mask = 32'h0F0F_0F0F << (memory % 4);
      bist_request(14'(1 << memory), 1'b1, 8'(memory * 17), 32'hFFFF_FFFF, mask, 4'(memory), '0);
      contents[memory][memory * 17] |= mask;
      bist_request(14'(1 << memory), 1'b1, 8'(memory * 17 + 1), 32'h0000_0000, mask, 4'(memory), '0);
      contents[memory][memory * 17 + 1] &= ~mask;
    end

    // Every macro reads every word, with bist_sel moving on at each request
    for (int address = 0; address < 256; address++) begin
      for (int memory = 0; memory < MEMORIES; memory++)
        bist_request('1, 1'b0, 8'(address), '0, '0, 4'(memory), contents[memory][address]);
    end

    // Inverted pattern written to every memory at once, read back one macro at a time
    for (int address = 0; address < 256; address++)
      bist_request('1, 1'b1, 8'(address), ~bist_pattern(0, address), '1, 4'd0, '0);
    for (int address = 0; address < 256; address += 5) begin
      for (int memory = 0; memory < MEMORIES; memory++)
        bist_request(14'(1 << memory), 1'b0, 8'(address), '0, '0, 4'(memory), ~bist_pattern(0, address));
    end
    bist_idle();
  endtask

  // Random words in every memory, a reset of minimum length with memory test off, then every word read back
  task automatic memory_through_reset(int mask);
    logic [31:0] contents [MEMORIES][256];
    packet_t packet;

    @(core_tick);
    bist_en <= 1'b1;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      for (int address = 0; address < 256; address++) begin
        contents[memory][address] = random_word();
        bist_request(14'(1 << memory), 1'b1, 8'(address), contents[memory][address], '1, 4'(memory), '0);
      end
    end
    bist_idle();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    expect_engine(ENGINE_IDLE, MEMORY_LOST);

    pulse_reset(mask);
    expect_engine(ENGINE_IDLE, 32'd0);
    expect_quiet("after the reset that the memories must survive");

    @(core_tick);
    bist_en <= 1'b1;
    for (int address = 0; address < 256; address++) begin
      for (int memory = 0; memory < MEMORIES; memory++)
        bist_request('1, 1'b0, 8'(address), '0, '0, 4'(memory), contents[memory][address]);
    end
    bist_idle();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    expect_engine(ENGINE_IDLE, MEMORY_LOST);
  endtask

  // Runs

  task automatic run_workload();
    step_t step;
    longint offered;
    longint done;
    longint prep_cycle;
    longint largest = 0;

    power_up();
    take_setup();
    send_setup();
    expect_prep_done(prep_cycle);
    for (int n = 1; n <= 4; n++) begin
      step = take_step();
      offer_now(step, offered);
      steps_started++;
      check_step(step, $sformatf("step %0d", n), -1, done);
      if (n < 4) begin
        expect_prep_done(prep_cycle);
        if (prep_cycle - offered > largest) largest = prep_cycle - offered;
        $display("step %0d: command %0d cycles and next PREP_DONE %0d cycles after the state", n, done - offered,
                 prep_cycle - offered);
      end
    end
    expect_reg(REG_STEP_COUNT, 32'd4);
    expect_reg(REG_FAIL_COUNT, 32'd0);
    expect_reg(REG_OVERRUN_COUNT, 32'd0);
    $display("FIGURE step_cycles %0d", largest);
  endtask

  // The workload's steps with flag 0 clear, set, clear and set. The base revision only reports
  // the flag, and revision B halves node 0's steering bounds in the flagged steps.
  task automatic run_workload_flagged();
    step_t step;
    longint offered;
    longint done;

    power_up();
    take_setup();
    send_setup();
    for (int n = 1; n <= 4; n++) begin
      step = take_step();
      step_after_prep(step, $sformatf("step %0d, flag 0 %s", n, step.flags[0] ? "set" : "clear"), offered, done);
    end
    expect_reg(REG_STEP_COUNT, 32'd4);
    expect_reg(REG_FAIL_COUNT, 32'd0);
    expect_reg(REG_OVERRUN_COUNT, 32'd0);
  endtask

  task automatic run_packets();
    logic [31:0] written [64];
    logic [31:0] drop;
    logic [11:0] unlisted [12] = '{12'h021, 12'h02F, 12'h036, 12'h03F, 12'h040, 12'h081, 12'h0A0,
                                   12'h101, 12'h130, 12'h201, 12'h801, 12'hFFF};
    logic [3:0] unknown_types [4] = '{4'd0, 4'd5, 4'd6, 4'd15};
    step_t step;
    longint offered;
    longint done;
    longint prep_cycle;
    longint latency;
    int target;
    command_t command;
    packet_t packet;
    packet_t status;
    logic [31:0] requested[$];
    int last_read_index;
    int read_data_seen;
    int held_words;
    longint header_cycle;
    int reference;

    power_up();
    inbound_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    check_reset_values("after power-up");

    // Every writable register, twice, with random unused bits, then every read-only and unlisted address
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address <= LAST_WRITABLE; address++) begin
        written[address] = random_word();
        if (address == REG_CONTROL) written[address][0] = 1'(1 - pass);
        if (address == REG_QP_ITERS) written[address][7:0] = 8'(1 + random_below(255));
        cfg_write(12'(address), written[address]);
        written[address] &= register_bits(12'(address));
      end
      for (int address = 0; address <= LAST_WRITABLE; address++) expect_reg(12'(address), written[address]);
    end
    for (int address = REG_ENGINE_STATUS; address <= REG_STATUS_LOST; address++) cfg_write(12'(address), random_word());
    foreach (unlisted[i]) cfg_write(unlisted[i], random_word());
    for (int address = REG_ENGINE_STATUS; address <= REG_STATUS_LOST; address++) expect_reg(12'(address), 32'd0);
    foreach (unlisted[i]) expect_reg(unlisted[i], 32'd0, "(unlisted)");
    expect_reg(REG_STEP_H, written[REG_STEP_H]);

    // Decoder drop rules, each followed by DROP_COUNT
    read_reg(REG_DROP_COUNT, drop);
    send_words('{{8'hA4, PKT_CFG_WRITE, 8'd1, REG_STEP_H}, 32'h1111_1111});
    check_drops(drop, 2, "a bad sync with its payload");
    send_words('{{8'h5A, PKT_CFG_READ, 8'd0, REG_STEP_H}});
    check_drops(drop, 1, "a bad sync");
    foreach (unknown_types[i]) send_words('{header(unknown_types[i], 8'd0, REG_STEP_H)});
    check_drops(drop, 4, "four unknown types");
    send_words('{header(PKT_CFG_WRITE, 8'd0, REG_STEP_H)});
    check_drops(drop, 1, "CFG_WRITE of length 0");
    send_words('{header(PKT_CFG_WRITE, 8'd2, REG_STEP_H), 32'h2222_2222, 32'h3333_3333});
    check_drops(drop, 3, "CFG_WRITE of length 2");
    send_words('{header(PKT_CFG_READ, 8'd1, REG_STEP_H), 32'h4444_4444});
    check_drops(drop, 2, "CFG_READ of length 1");
    inbound_queue.push_back({1'b0, header(PKT_CFG_WRITE, 8'd1, REG_STEP_H)});
    inbound_queue.push_back({1'b0, 32'h5555_5555});
    inbound_queue.push_back({1'b0, header(PKT_CFG_READ, 8'd0, REG_STEP_H)});
    check_drops(drop, 3, "three stray words");
    inbound_queue.push_back({1'b1, header(PKT_CFG_WRITE, 8'd1, REG_STEP_H)});
    inbound_queue.push_back({1'b1, 8'h5A, PKT_CFG_WRITE, 8'd1, REG_STEP_H});
    check_drops(drop, 2, "CFG_WRITE cut by a rejected header");

    // The read whose header cuts a packet returns the count before that drop
    send_words('{header(PKT_CFG_WRITE, 8'd1, REG_STEP_H)});
    check_drops(drop, 0, "CFG_WRITE cut by the header of this read");
    check_drops(drop, 1, "CFG_WRITE cut by a header");
    expect_reg(REG_STEP_H, written[REG_STEP_H], "after dropped packets");

    // A payload word that looks like a header is data
    cfg_write(REG_STEP_H, header(PKT_CFG_READ, 8'd0, REG_STEP_H));
    cfg_write(REG_QP_BETA, header(PKT_CFG_WRITE, 8'd1, REG_STEER_MAX));
    check_drops(drop, 0, "payloads equal to headers");
    expect_reg(REG_STEP_H, header(PKT_CFG_READ, 8'd0, REG_STEP_H));
    expect_reg(REG_QP_BETA, header(PKT_CFG_WRITE, 8'd1, REG_STEER_MAX));

    // Setup with gaps and back-pressure; a cut WARM_START leaves the warm start invalid
    take_setup();
    send_setup(1'b0);
    expect_engine(ENGINE_IDLE, REFERENCES_VALID | WARM_VALID);
    send_block(setup_warm, 12);
    check_drops(drop, 0, "WARM_START cut by the header of this read");
    check_drops(drop, 1, "WARM_START cut by a header");
    expect_engine(ENGINE_IDLE, REFERENCES_VALID);
    send_block(setup_warm);
    wait_inbound_drained();
    offer_now(stray_state(), offered);
    send_config(setup_run);
    expect_engine(ENGINE_PREPARE, REFERENCES_VALID | WARM_VALID);

    // References sent during the feedback of step 1 are held until the engine waits. The header, a
    // full inbound buffer and at most one word in the decoder's stage are taken, then pkt_in_ready
    // stays low. They are sent without gaps, because pkt_in_ready falls while the buffer still has
    // room for three words, so a host that pauses can leave the last two places empty.
    step = take_step();
    expect_prep_done(prep_cycle);
    offer_now(step, offered);
    steps_started++;
    wait_core(300);
    reference = take_record(KIND_REFERENCE);
    held_words = inbound_taken;
    target = inbound_taken + 1;
    inbound_gap_percent = 0;
    send_block(reference, 41);
    while (inbound_taken < target) @(fabric_tick);
    header_cycle = inbound_taken_cycle;
    while (inbound_stall_run < 64) @(fabric_tick);
    held_words = inbound_taken - held_words;
    inbound_gap_percent = 30;
    if (held_words < 1 + INBOUND_BUFFER_WORDS || held_words > 2 + INBOUND_BUFFER_WORDS)
      fail($sformatf("%0d words of a held REFERENCE taken before pkt_in_ready stayed low, expected %0d or %0d",
                     held_words, 1 + INBOUND_BUFFER_WORDS, 2 + INBOUND_BUFFER_WORDS));
    check_step(step, "step 1", -1, done);
    if (header_cycle >= done) fail("REFERENCE header not taken during the feedback of step 1");
    latency = done - offered;

    // Cut after 40 words once applied, the references are invalid and the engine goes idle
    issue_read(REG_DROP_COUNT);
    expect_prep_done(prep_cycle);
    wait_packet(PKT_READ_DATA, PREP_TIMEOUT, packet);
    if (packet.payload[0] !== drop)
      fail($sformatf("DROP_COUNT read in the header that cuts REFERENCE is %0d, expected %0d", packet.payload[0],
                     drop));
    check_drops(drop, 1, "REFERENCE cut by a header");
    expect_engine(ENGINE_IDLE, WARM_VALID);

    // Sent whole, the engine leaves idle and prepares from the warm start
    send_block(reference);
    expect_prep_done(prep_cycle);
    expect_engine(ENGINE_WAIT, REFERENCES_VALID | WARM_VALID);
    expect_quiet("after the third preparation");

    // Held pkt_out_ready: a step and twenty reads, then every pending slot drains in order
    ready_mode = READY_HELD;
    wait_fabric(2);
    for (int address = 1; address <= 16; address++) begin
      issue_read(12'(address));
      requested.push_back(configured[address]);
    end
    step = take_step();
    offer_now(step, offered);
    steps_started++;
    cfg_write(REG_CONTROL, 32'd0);
    wait_command(STEP_TIMEOUT, command);
    if (command.value !== step.command) fail($sformatf("step 2: command %h, the model gives %h", command.value, step.command));
    if (command.cycle - offered != latency)
      fail($sformatf("step 2: command %0d cycles after the state with pkt_out_ready low, %0d before", command.cycle - offered, latency));
    wait_core(400);
    for (int address = 17; address <= 20; address++) begin
      issue_read(12'(address));
      requested.push_back(configured[address]);
    end
    wait_inbound_drained();
    wait_core(100);
    ready_mode = READY_RANDOM;
    wait_fabric(600);

    // READ_DATA in request order, the last request last, STEP_STATUS ahead of it
    last_read_index = -1;
    read_data_seen = 0;
    while (take_if_present(PKT_READ_DATA, packet)) begin
      while (requested.size() > 0 && requested[0] !== packet.payload[0]) void'(requested.pop_front());
      if (requested.size() == 0) fail($sformatf("READ_DATA %h out of request order", packet.payload[0]));
      void'(requested.pop_front());
      last_read_index = packet.index;
      read_data_seen++;
    end
    if (requested.size() != 0) fail("the last READ_DATA is not the last one requested");
    wait_packet(PKT_STEP_STATUS, 1, status);
    check_status(status, step, "step 2");
    if (status.index > last_read_index) fail("pending STEP_STATUS sent after a pending READ_DATA");
    reads_outstanding = 0;
    expect_reg(REG_STATUS_LOST, 32'(20 - read_data_seen), "after 20 reads with pkt_out_ready low");
    expect_reg(REG_DROP_COUNT, drop);

    // RUN cleared during the feedback of step 2: idle after it, and preparing once set again
    expect_engine(ENGINE_IDLE, REFERENCES_VALID | WARM_VALID);
    expect_reg(REG_STEP_COUNT, 32'd2);
    cfg_write(REG_CONTROL, 32'd1);
    expect_engine(ENGINE_PREPARE, REFERENCES_VALID | WARM_VALID);
  endtask

  task automatic check_drops(inout logic [31:0] drop, input int rise, input string what);
    logic [31:0] value;
    read_reg(REG_DROP_COUNT, value);
    if (value !== drop + rise)
      fail($sformatf("DROP_COUNT went from %0d to %0d for %s, expected a rise of %0d", drop, value, what, rise));
    drop = value;
  endtask

  task automatic run_overrun();
    step_t step_a;
    step_t state_b;
    step_t step_c;
    step_t step_d;
    int bound;
    longint offered_a;
    longint prep_cycle;
    longint done;
    longint read_done;
    longint latency;
    longint start_2;
    longint prep_length;
    longint wait_3;
    command_t command;
    logic [31:0] value;

    power_up();
    take_setup();
    send_setup();
    step_a = take_step();
    state_b = take_state();
    bound = take_record(KIND_CONFIG);
    step_c = take_step();
    step_d = take_step();

    // Step A with flag 0 set; B, a bound write and C arrive during its QP
    expect_prep_done(prep_cycle);
    offer_now(step_a, offered_a);
    steps_started++;
    fork
      begin
        offer_at(state_b, offered_a + 500);
        cfg_write(vectors[bound][11:0], vectors[bound + 1]);
        read_reg(vectors[bound][11:0], value);
        if (value !== vectors[bound + 1]) fail("bound write not read back");
        read_done = core_cycle;
        offer_at(step_c, offered_a + 1000);
      end
      wait_command(STEP_TIMEOUT, command);
    join
    if (command.cycle < offered_a + 1000 || command.cycle < read_done)
      fail("step A ended before the overrun and the bound write were done");
    if (command.value !== step_a.command)
      fail($sformatf("step A: command %h, the model gives %h", command.value, step_a.command));
    latency = command.cycle - offered_a;
    wait_packet(PKT_STEP_STATUS, STEP_TIMEOUT, rx_packet_scratch);
    check_status(rx_packet_scratch, step_a, "step A");
    expect_reg(REG_OVERRUN_COUNT, 32'd1);

    // C starts the moment preparation 2 ends, which dates the start of waiting
    expect_prep_done(prep_cycle);
    steps_started++;
    check_step(step_c, "step C", -1, done);
    start_2 = done - latency + 1;
    prep_length = start_2 - (offered_a + 1);
    $display("state to command %0d cycles, step start to waiting %0d cycles", latency, prep_length);

    // D offered in the cycle the engine starts waiting
    wait_3 = start_2 + prep_length;
    offer_at(step_d, wait_3);
    expect_prep_done(prep_cycle);
    steps_started++;
    check_step(step_d, "step D", wait_3 + latency, done);
    expect_reg(REG_OVERRUN_COUNT, 32'd1);
    expect_reg(REG_STEP_COUNT, 32'd3);
  endtask

  task automatic run_bist();
    step_t step;
    step_t waiting;
    longint offered;
    longint done;
    longint prep_cycle;
    packet_t packet;
    logic [31:0] value;

    power_up();

    // Every macro while the engine is idle; a state offered meanwhile is ignored
    @(core_tick);
    bist_en <= 1'b1;
    wait_core(2);
    expect_engine(ENGINE_MEMORY_TEST, 32'd0);
    offer_now(stray_state(), offered);
    memory_test();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    expect_engine(ENGINE_IDLE, MEMORY_LOST);

    // Memory lost stays reported until both references and warm start are back
    take_setup();
    send_config(setup_config);
    send_block(setup_reference);
    wait_inbound_drained();
    expect_engine(ENGINE_IDLE, REFERENCES_VALID | MEMORY_LOST);
    send_block(setup_warm);
    wait_inbound_drained();
    expect_engine(ENGINE_IDLE, REFERENCES_VALID | WARM_VALID);
    send_config(setup_run);

    // Memory test raised while the engine waits: no step, so no status and no command
    expect_prep_done(prep_cycle);
    @(core_tick);
    bist_en <= 1'b1;
    read_reg(REG_ENGINE_STATUS, value);
    if (value[2:0] !== ENGINE_MEMORY_TEST) fail($sformatf("ENGINE_STATUS %h during memory test while waiting", value));
    bist_request(14'h0001, 1'b1, 8'd7, 32'h0BAD_F00D, '1, 4'd0, '0);
    bist_request(14'h0001, 1'b0, 8'd7, '0, '0, 4'd0, 32'h0BAD_F00D);
    bist_idle();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    expect_engine(ENGINE_IDLE, MEMORY_LOST);
    expect_no_command(500);
    expect_quiet("after memory test while waiting");
    send_block(take_record(KIND_REFERENCE));
    send_block(take_record(KIND_WARM));

    // DR-12: memory test raised during the QP of step 1, with a state waiting
    step = take_step();
    waiting = take_state();
    expect_prep_done(prep_cycle);
    offer_now(step, offered);
    steps_started++;
    offer_at(waiting, offered + 600);
    wait_core(200);
    if (commands.size() > 0) fail("step 1 ended before memory test was raised");
    bist_en <= 1'b1;
    wait_packet(PKT_STEP_STATUS, STEP_TIMEOUT, packet);
    check_status(packet, step, "step 1");
    expect_no_command(3000);
    read_reg(REG_ENGINE_STATUS, value);
    if (value[2:0] !== ENGINE_MEMORY_TEST) fail($sformatf("ENGINE_STATUS %h during memory test", value));
    bist_request(14'h3000, 1'b1, 8'd3, 32'hDEAD_BEEF, '1, 4'd13, '0);
    bist_request(14'h3000, 1'b0, 8'd3, '0, '0, 4'd12, 32'hDEAD_BEEF);
    bist_request(14'h3000, 1'b0, 8'd3, '0, '0, 4'd13, 32'hDEAD_BEEF);
    bist_idle();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    expect_engine(ENGINE_IDLE, MEMORY_LOST);
    expect_no_command(2000);
    expect_quiet("after memory test");

    // Reload; the waiting state was dropped, so the engine waits
    send_block(take_record(KIND_REFERENCE));
    send_block(take_record(KIND_WARM));
    expect_prep_done(prep_cycle);
    expect_no_command(3000);
    expect_engine(ENGINE_WAIT, REFERENCES_VALID | WARM_VALID);
    step = take_step();
    offer_now(step, offered);
    steps_started++;
    check_step(step, "step 2", -1, done);
    expect_reg(REG_STEP_COUNT, 32'd2);
  endtask

  task automatic run_fp_edges();
    step_t step;
    longint offered;
    longint done;

    power_up();
    take_setup();
    send_setup();
    for (int n = 1; n <= 5; n++) begin
      step = take_step();
      step_after_prep(step, $sformatf("step %0d", n), offered, done);
    end
    expect_reg(REG_FAIL_COUNT, 32'd3);
    expect_reg(REG_STEP_COUNT, 32'd5);
  endtask

  // Sends a REFERENCE or WARM_START record while the engine prepares, and checks that its header is taken then
  task automatic send_while_preparing(int start);
    int target = inbound_taken + 1;
    send_block(start);
    while (inbound_taken < target) @(fabric_tick);
    if (rx_queue.size() > 0)
      fail($sformatf("header of a %0d-word packet not taken during a preparation", record_length(start)));
  endtask

  task automatic run_packets_during_step();
    step_t step;
    step_t replaced;
    int block;
    longint offered;
    longint done;
    longint prep_cycle;
    longint header_cycle;
    command_t command;
    int target;

    // REFERENCE during the first preparation, WARM_START during the second
    power_up();
    take_setup();
    send_setup();
    send_while_preparing(take_record(KIND_REFERENCE));
    expect_prep_done(prep_cycle);
    wait_inbound_drained();
    wait_core(2000);
    send_while_preparing(take_record(KIND_WARM));
    expect_prep_done(prep_cycle);
    wait_inbound_drained();
    expect_prep_done(prep_cycle);

    // REFERENCE while waiting, then WARM_START with the state right behind it
    send_block(take_record(KIND_REFERENCE));
    expect_prep_done(prep_cycle);
    block = take_record(KIND_WARM);
    step = take_step();
    send_block(block);
    wait_inbound_drained();
    offer_now(step, offered);
    expect_prep_done(prep_cycle);
    steps_started++;

    // WARM_START during the feedback of step 1, held through the next preparation
    target = inbound_taken + 1;
    send_block(take_record(KIND_WARM));
    while (inbound_taken < target) @(fabric_tick);
    header_cycle = inbound_taken_cycle;
    wait_command(STEP_TIMEOUT, command);
    if (command.cycle < prep_cycle) fail("step 1 started before the engine prepared again");
    if (header_cycle >= command.cycle) fail("WARM_START header not taken during the feedback of step 1");
    commands.push_front(command);
    check_step(step, "step 1", -1, done);

    // Two states during preparation 6, the second replacing the first. The held warm start is
    // applied and prepared before the waiting state starts step 2.
    replaced = take_state();
    step = take_step();
    offer_at(replaced, done + 3000);
    offer_at(step, done + 6000);
    expect_prep_done(prep_cycle);
    if (prep_cycle < done + 6000) fail("preparation 6 ended before both states were offered");
    expect_prep_done(prep_cycle);
    steps_started++;
    wait_command(STEP_TIMEOUT, command);
    if (command.cycle < prep_cycle) fail("step 2 started before the held warm start was prepared");
    commands.push_front(command);
    check_step(step, "step 2", -1, done);
    expect_reg(REG_OVERRUN_COUNT, 32'd1);
    expect_reg(REG_STEP_COUNT, 32'd2);

    // REFERENCE while waiting after step 2. The engine prepares again on the shifted trajectory,
    // and the vectors hold the command of that preparation, which differs from one from the warm start.
    expect_prep_done(prep_cycle);
    block = take_record(KIND_REFERENCE);
    step = take_step();
    expect_engine(ENGINE_WAIT, REFERENCES_VALID | WARM_VALID);
    send_block(block);
    wait_inbound_drained();
    expect_prep_done(prep_cycle);
    expect_no_command(500);
    offer_now(step, offered);
    steps_started++;
    check_step(step, "step 3", -1, done);
    expect_reg(REG_STEP_COUNT, 32'd3);
  endtask

  // A packet of the given kind within the timeout, or a failure that names the case
  task automatic expect_packet(logic [3:0] kind, longint timeout, string what, output packet_t packet);
    longint limit = core_cycle + timeout;
    while (!take_if_present(kind, packet)) begin
      @(fabric_tick);
      if (core_cycle > limit) fail($sformatf("no %s within %0d cycles %s", kind_name(kind), timeout, what));
    end
  endtask

  // Memory test across memory packets. A REFERENCE open in the decoder, a WARM_START taken during
  // memory test and a REFERENCE held for the memory port are all discarded: no word of them is
  // written after memory test starts, the packet counts one in DROP_COUNT and each later payload
  // word one more, and references and warm start stay invalid until each arrives whole after
  // bist_en has fallen.
  localparam logic [31:0] BIST_FILL = 32'h7FC0_DEAD;
  localparam int BIST_CUT_WORDS = 40;

  task automatic run_bist_packet();
    logic [31:0] drop;
    logic [31:0] value;
    packet_t packet;
    step_t step;
    longint offered;
    longint done;
    int target;

    power_up();
    take_setup();
    send_config(setup_config);
    send_block(setup_reference);
    send_block(setup_warm);
    expect_engine(ENGINE_IDLE, REFERENCES_VALID | WARM_VALID);
    read_reg(REG_DROP_COUNT, drop);

    // A REFERENCE at one word every other fabric cycle; after 40 payload words memory test fills
    // words 0 to 159 of memory 13 (u_tbank_1), and the host finishes the packet after bist_en fell
    inbound_pace = 1'b1;
    send_block(setup_reference, 1 + BIST_CUT_WORDS);
    wait_inbound_drained();
    wait_core(64);
    @(core_tick);
    bist_en <= 1'b1;
    for (int address = 0; address < REFERENCE_WORDS; address++)
      bist_request(14'(1 << 13), 1'b1, 8'(address), BIST_FILL, '1, 4'd13, '0);
    bist_request(14'(1 << 13), 1'b0, 8'd0, '0, '0, 4'd13, BIST_FILL);
    bist_request(14'(1 << 13), 1'b0, 8'd159, '0, '0, 4'd13, BIST_FILL);
    bist_idle();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    for (int i = BIST_CUT_WORDS; i < REFERENCE_WORDS; i++) inbound_queue.push_back({1'b0, vectors[setup_reference + i]});
    wait_inbound_drained(READ_TIMEOUT, " (rest of a REFERENCE cut by memory test)");
    inbound_pace = 1'b0;
    expect_engine(ENGINE_IDLE, MEMORY_LOST, "REFERENCE cut by memory test after 40 words and finished after it");
    check_drops(drop, 1 + REFERENCE_WORDS - BIST_CUT_WORDS, "a REFERENCE cut by memory test and its 120 later words");

    // A WARM_START whose header is taken during memory test
    @(core_tick);
    bist_en <= 1'b1;
    wait_core(4);
    send_block(setup_warm);
    wait_inbound_drained(READ_TIMEOUT, " (WARM_START sent during memory test)");
    wait_core(64);
    read_reg(REG_ENGINE_STATUS, value);
    if (value[2:0] !== ENGINE_MEMORY_TEST) fail($sformatf("ENGINE_STATUS %h during memory test", value));
    check_drops(drop, 1 + WARM_WORDS, "a WARM_START sent during memory test");
    @(core_tick);
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    expect_engine(ENGINE_IDLE, MEMORY_LOST, "WARM_START sent during memory test");

    // The warm start sent whole; with the references still invalid, RUN starts no preparation
    send_block(setup_warm);
    expect_engine(ENGINE_IDLE, WARM_VALID | MEMORY_LOST, "WARM_START sent whole, REFERENCE cut by memory test");
    send_config(setup_run);
    wait_inbound_drained();
    wait_core(2000);
    expect_engine(ENGINE_IDLE, WARM_VALID | MEMORY_LOST, "RUN set, REFERENCE cut by memory test");
    expect_quiet("with RUN set and the references cut by memory test");

    // A REFERENCE sent whole starts a preparation, and one sent during it is held for the memory
    // port. Memory test discards the held one, none of whose payload has been written.
    send_block(setup_reference);
    expect_engine(ENGINE_PREPARE, REFERENCES_VALID | WARM_VALID);
    target = inbound_taken + 1;
    send_block(setup_reference);
    while (inbound_taken < target) @(fabric_tick);
    while (inbound_stall_run < 64) @(fabric_tick);
    @(core_tick);
    bist_en <= 1'b1;
    bist_request(14'(1 << 13), 1'b0, 8'd0, '0, '0, 4'd13, vectors[setup_reference]);
    bist_request(14'(1 << 13), 1'b0, 8'd159, '0, '0, 4'd13, vectors[setup_reference + 159]);
    bist_idle();
    bist_en <= 1'b0;
    wait_packet(PKT_MEMORY_LOST, READ_TIMEOUT, packet);
    wait_inbound_drained(READ_TIMEOUT, " (REFERENCE held for the memory port through memory test)");
    expect_engine(ENGINE_IDLE, MEMORY_LOST, "REFERENCE held for the memory port through memory test");
    check_drops(drop, 1 + REFERENCE_WORDS, "a REFERENCE held for the memory port through memory test");
    expect_quiet("after memory test during a preparation");

    // Both sent whole again: the engine prepares and the step succeeds
    send_block(setup_reference);
    send_block(setup_warm);
    step = take_step();
    step_after_prep(step, "step after the final reload", offered, done);
    expect_reg(REG_STEP_COUNT, 32'd1);
    expect_reg(REG_FAIL_COUNT, 32'd0);
    expect_reg(REG_DROP_COUNT, drop);
  endtask

  // Reset report and MEMORY_LOST kept through a reset of the packet path: bit 0 of RESET_STATUS
  // and a pending MEMORY_LOST stay until the host has taken every word of their packet
  task automatic core_reset_pulse();
    @(fabric_tick);
    #(0.3 + 0.05 * random_below(150));
    rst_core_n = 1'b0;
    #(RESET_MIN_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    rst_fabric_n = 1'b0;
    #(RESET_MIN_NS);
    rst_fabric_n = 1'b1;
  endtask

  task automatic wait_report_after(int count, string what);
    longint limit = core_cycle + RESET_TIMEOUT;
    while (reset_status_count <= count) begin
      @(fabric_tick);
      if (core_cycle > limit) fail({"no RESET_STATUS ", what});
    end
  endtask

  task automatic memory_test_once();
    @(core_tick);
    bist_en <= 1'b1;
    bist_request(14'h0001, 1'b1, 8'd7, 32'h0BAD_F00D, '1, 4'd0, '0);
    bist_request(14'h0001, 1'b0, 8'd7, '0, '0, 4'd0, 32'h0BAD_F00D);
    bist_idle();
    bist_en <= 1'b0;
  endtask

  task automatic run_reset_report();
    int first;
    int before_fabric;
    bit core_bit;
    string seen;
    string pattern;
    packet_t packet;
    real start;

    power_up();
    take_setup();
    send_setup();

    // The host takes every word. A core reset, then a fabric reset d ns after pkt_in_ready rises,
    // from before the report is written to after the host has taken it: some report carries bit 0,
    // and one after the fabric reset carries bit 1.
    pattern = "";
    for (int n = 0; n <= 50; n++) begin
      real d = 1.0 + 2.0 * n;
      first = reset_payloads.size();
      reset_note = $sformatf(" (report of a core reset, fabric reset %0.0f ns after pkt_in_ready rose)", d);
      core_reset_pulse();
      wait (pkt_in_ready === 1'b1);
      #(d);
      before_fabric = reset_payloads.size();
      fabric_reset_pulse();
      wait_report_after(before_fabric, $sformatf("after a fabric reset %0.0f ns after pkt_in_ready rose", d));
      wait_fabric(40);
      core_bit = 1'b0;
      seen = "";
      for (int i = first; i < reset_payloads.size(); i++) begin
        core_bit |= reset_payloads[i][0];
        if (i == before_fabric && report_cut) seen = {seen, ",cut"};
        seen = $sformatf("%s,%0d", seen, reset_payloads[i]);
      end
      if (!core_bit) fail($sformatf("no RESET_STATUS with bit 0 after a core reset, fabric reset %0.0f ns after pkt_in_ready rose", d));
      if (!reset_payloads[before_fabric][1])
        fail($sformatf("RESET_STATUS %h after a fabric reset %0.0f ns after pkt_in_ready rose", reset_payloads[before_fabric], d));
      pattern = $sformatf("%s %0.0f:%s", pattern, d, seen.substr(1, seen.len() - 1));
    end
    $display("reports by fabric reset offset (ns:payloads):%s", pattern);

    // The report waits while pkt_out_ready is low, and a fabric reset discards it
    reset_note = " (report of a core reset waiting through a fabric reset, pkt_out_ready low)";
    ready_mode = READY_HELD;
    wait_fabric(2);
    first = reset_status_count;
    core_reset_pulse();
    wait (pkt_in_ready === 1'b1);
    wait_fabric(30);
    if (reset_status_count != first) fail("RESET_STATUS taken with pkt_out_ready low");
    fabric_reset_pulse();
    ready_mode = READY_ALWAYS;
    wait_report_after(first, "after a fabric reset that discarded the report of a core reset");
    if (reset_payloads[$] !== 32'd3) fail($sformatf("RESET_STATUS %h%s", reset_payloads[$], reset_note));
    reset_note = "";

    // MEMORY_LOST offered and not taken, alone and behind a READ_DATA, then a fabric reset:
    // RESET_STATUS and MEMORY_LOST follow, and the READ_DATA is discarded
    for (int variant = 0; variant < 2; variant++) begin
      ready_mode = READY_HELD;
      wait_fabric(2);
      if (variant == 1) begin
        issue_read(REG_STEP_H);
        wait_inbound_drained();
        wait_core(64);
      end
      memory_test_once();
      wait_core(64);
      first = reset_status_count;
      @(fabric_tick);
      #(3.1);
      fabric_reset_pulse();
      ready_mode = READY_ALWAYS;
      wait_report_after(first, "after a fabric reset with MEMORY_LOST not taken");
      expect_packet(PKT_MEMORY_LOST, READ_TIMEOUT, variant == 0 ?
                    "after a fabric reset that discarded MEMORY_LOST before the host took it" :
                    "after a fabric reset that discarded MEMORY_LOST behind a READ_DATA", packet);
      wait_fabric(100);
      expect_quiet("after MEMORY_LOST sent again");
      expect_engine(ENGINE_IDLE, MEMORY_LOST);
    end

    // Memory test that ends while the packet path is in reset
    first = reset_status_count;
    @(fabric_tick);
    #(2.7);
    start = $realtime;
    rst_fabric_n = 1'b0;
    memory_test_once();
    wait_core(8);
    if ($realtime - start < RESET_MIN_NS) #(RESET_MIN_NS - ($realtime - start));
    rst_fabric_n = 1'b1;
    wait_report_after(first, "after a fabric reset during which memory test ended");
    expect_packet(PKT_MEMORY_LOST, READ_TIMEOUT, "after a memory test that ended while the packet path was in reset", packet);
    wait_fabric(100);
    expect_quiet("after MEMORY_LOST from a memory test during a fabric reset");
    expect_engine(ENGINE_IDLE, MEMORY_LOST);
    if (core_report_repeats > 0) $display("%0d reports repeated bit 0 after a fabric reset right after a take", core_report_repeats);
  endtask

  // Outbound handshake with hosts whose ready follows valid, or alternates in either phase
  localparam int HANDSHAKE_READ_CYCLES = 300;

  task automatic read_through(logic [11:0] address, logic [31:0] expected, string host);
    packet_t packet;
    longint limit;
    issue_read(address);
    limit = fabric_cycle + HANDSHAKE_READ_CYCLES;
    while (!take_if_present(PKT_READ_DATA, packet)) begin
      @(fabric_tick);
      if (fabric_cycle > limit)
        fail($sformatf("outbound handshake: no READ_DATA of register %h within %0d fabric cycles with %s", address,
                       HANDSHAKE_READ_CYCLES, host));
    end
    if (packet.payload[0] !== expected)
      fail($sformatf("READ_DATA of register %h is %h, expected %h, with %s", address, packet.payload[0], expected, host));
  endtask

  function automatic string host_name(int mode, int phase);
    if (mode == READY_FOLLOW) return "pkt_out_ready following pkt_out_valid by one edge";
    return $sformatf("pkt_out_ready at every other edge, phase %0d", phase);
  endfunction

  task automatic set_host(int mode, int phase);
    ready_mode = mode;
    ready_phase = phase;
  endtask

  task automatic run_out_handshake();
    logic [11:0] addresses [4] = '{REG_STEP_H, REG_STEER_MAX, REG_QP_BETA, REG_QP_ITERS};
    int modes [3] = '{READY_FOLLOW, READY_ALTERNATE, READY_ALTERNATE};
    step_t step;
    longint offered;
    longint done;
    longint prep_cycle;

    power_up();
    take_setup();
    send_config(setup_config);
    wait_inbound_drained();
    for (int m = 0; m < 3; m++) begin
      set_host(modes[m], m - 1);
      wait_fabric(3);
      foreach (addresses[i]) read_through(addresses[i], configured[addresses[i]], host_name(modes[m], m - 1));
      read_through(REG_STATUS_LOST, 32'd0, host_name(modes[m], m - 1));
    end

    // PREP_DONE through the host that follows valid, then a step's STEP_STATUS and the next
    // PREP_DONE with ready at every other edge, one phase each
    set_host(READY_FOLLOW, 0);
    send_block(setup_reference);
    send_block(setup_warm);
    send_config(setup_run);
    wait_inbound_drained();
    expect_prep_done(prep_cycle);
    set_host(READY_ALTERNATE, 0);
    step = take_step();
    offer_now(step, offered);
    steps_started++;
    check_step(step, "step 1, pkt_out_ready at every other edge", -1, done);
    set_host(READY_ALTERNATE, 1);
    expect_prep_done(prep_cycle);
    expect_reg(REG_STEP_COUNT, 32'd1);
    expect_reg(REG_STATUS_LOST, 32'd0);
    set_host(READY_ALWAYS, 0);
  endtask

  // Fabric reset alone: the engine and its step carry on
  task automatic run_reset_fabric();
    step_t step;
    longint offered;
    longint done;
    longint latency;
    packet_t packet;
    command_t command;
    logic [31:0] value;
    logic [31:0] drop;
    int lost;
    int read_data_seen = 0;

    // Status lost with pkt_out_ready held, so that the resets below can show that they keep the count
    power_up();
    ready_mode = READY_HELD;
    wait_fabric(2);
    for (int i = 0; i < 20; i++) issue_read(REG_QP_ITERS);
    wait_inbound_drained();
    wait_core(100);
    ready_mode = READY_ALWAYS;
    wait_fabric(300);
    while (take_if_present(PKT_READ_DATA, packet)) read_data_seen++;
    reads_outstanding = 0;
    lost = 20 - read_data_seen;
    if (lost == 0) fail("no status packet lost with pkt_out_ready held, so STATUS_LOST cannot be followed");
    expect_reg(REG_STATUS_LOST, 32'(lost));

    take_setup();
    send_setup(1'b0);
    sweep_word_positions(2, setup_warm);
    sweep_word_positions(2, setup_reference, 60, 60);
    send_block(setup_reference);
    send_block(setup_warm);
    wait_inbound_drained();
    expect_engine(ENGINE_IDLE, REFERENCES_VALID | WARM_VALID);
    send_config(setup_run);

    step = take_step();
    step_after_prep(step, "step 1", offered, done);
    latency = done - offered;

    // Transfers cut while preparation 2 runs
    sweep_transfers(2, 32'h3F40_0000, configured[REG_STEER_MAX] ^ 32'h0000_0001);
    cfg_write(REG_STEER_MAX, configured[REG_STEER_MAX]);
    do read_reg(REG_ENGINE_STATUS, value); while (value[2:0] != ENGINE_WAIT);
    if (take_if_present(PKT_PREP_DONE, packet) && packet.payload[0] !== 32'd1)
      fail($sformatf("PREP_DONE reports %0d steps, expected 1", packet.payload[0]));
    expect_reg(REG_STEER_MAX, configured[REG_STEER_MAX]);

    // The command of step 2 falls due during a fabric reset in mid-traffic
    read_reg(REG_DROP_COUNT, drop);
    step = take_step();
    offer_now(step, offered);
    steps_started++;
    wait_core(latency - 12);
    for (int i = 0; i < 8; i++) cfg_write(REG_QP_ITERS, configured[REG_QP_ITERS]);
    pulse_reset(2);
    wait_command(10, command);
    if (command.cycle != offered + latency || command.value !== step.command)
      fail($sformatf("step 2: command %h in cycle %0d, expected %h in %0d", command.value, command.cycle,
                     step.command, offered + latency));
    wait_fabric(100);
    if (take_if_present(PKT_STEP_STATUS, packet)) check_status(packet, step, "step 2");
    expect_reg(REG_STEP_COUNT, 32'd2);
    expect_reg(REG_DROP_COUNT, drop, "after a fabric reset");
    expect_reg(REG_STATUS_LOST, 32'(lost), "after the fabric resets");
  endtask

  // Core reset alone, or both together: the engine starts again from nothing
  task automatic run_reset_core(int mask);
    step_t step;
    step_t stopped;
    longint offered;
    longint done;
    longint prep_cycle;

    // The memories keep their contents through the reset
    power_up();
    memory_through_reset(mask);

    // A reset in mid-traffic: during preparation 1 alone, during feedback with both
    take_setup();
    send_setup();
    stopped = take_state();
    if (mask == 3) begin
      expect_prep_done(prep_cycle);
      offer_now(stopped, offered);
      wait_core(feedback_cycles(configured[REG_QP_ITERS]) / 2);
    end else begin
      wait_core(3000);
    end
    for (int i = 0; i < 8; i++) cfg_write(REG_QP_ITERS, configured[REG_QP_ITERS]);
    fork
      pulse_reset(mask);
      begin
        @(reset_asserted);
        wait_core(4);
        offer_now(stopped, offered);
      end
    join
    expect_no_command(3000);
    expect_quiet("after a reset in mid-traffic");
    check_reset_values("after a reset in mid-traffic");

    sweep_word_positions(mask, setup_warm);
    sweep_word_positions(mask, setup_reference, 60, 60);
    sweep_transfers(mask, 32'h3F00_0000, 32'h3E80_0000);
    if (mask == 3) random_resets();

    // Setup from scratch and a step; a state offered while idle is ignored
    offer_now(stray_state(), offered);
    take_setup();
    send_setup();
    step = take_step();
    expect_prep_done(prep_cycle);
    expect_no_command(3000);
    offer_now(step, offered);
    steps_started++;
    check_step(step, "step after the resets", -1, done);
    expect_reg(REG_OVERRUN_COUNT, 32'd0);
    expect_reg(REG_STEP_COUNT, 32'd1);
    $display("%0d words taken in the cycles after rst_core_n fell, all without effect", window_words);
  endtask

  // Resets of every kind, in seeded order and overlap, at random points of a running engine
  task automatic random_resets();
    int mask;
    int first_kind = random_below(3);
    real skew;
    packet_t packet;
    step_t step = stray_state();
    for (int round = 0; round < 3; round++) begin
      send_setup();
      wait_core(random_below(30_000));
      if (random_below(2) == 1) offer_at(step, core_cycle + 2);
      for (int i = 0; i < int'(random_below(4)); i++) issue_read(REG_STEP_COUNT);
      mask = 1 + (first_kind + round) % 3;
      skew = (mask == 3) ? 0.05 * (real'(random_below(4000)) - 2000.0) : 0.0;
      $display("random reset %0d: mask %0d, skew %0.2f ns", round, mask, skew);
      pulse_reset(mask, skew);
      wait_fabric(20);
      while (take_if_present(PKT_READ_DATA, packet)) ;
      if (mask == 2) pulse_reset(3);
      while (take_if_present(PKT_PREP_DONE, packet)) ;
      while (take_if_present(PKT_STEP_STATUS, packet)) ;
      commands.delete();
      expect_reg(REG_CONTROL, 32'd0);
      expect_reg(REG_QP_ITERS, QP_ITERS_RESET);
      expect_engine(ENGINE_IDLE, 32'd0);
    end
  endtask

  // The three port repairs in one run, since the sign-off bench takes twelve runs at most. Each
  // part loads its own vectors and starts from a power-up with the host's default behaviour, and
  // each part alone is still a run of its own name.
  task automatic run_port_repairs();
    string parts[3] = '{"bist_packet", "reset_report", "out_handshake"};

    foreach (parts[i]) begin
      test_name = parts[i];
      load_vectors();
      vector_pos = 1;
      ready_mode = READY_ALWAYS;
      ready_percent = 100;
      inbound_gap_percent = 0;
      inbound_pace = 1'b0;
      reset_note = "";
      case (i)
        0: run_bist_packet();
        1: run_reset_report();
        default: run_out_handshake();
      endcase
      wait_fabric(200);
      expect_quiet({"at the end of part ", parts[i]});
      if (vectors[vector_pos][31:24] != KIND_END) fail($sformatf("part ended before its vectors, at word %0d", vector_pos));
    end
    test_name = "port_repairs";
  endtask

  // Watchdog and run selection
  localparam real WATCHDOG_US = 3000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 6.45;
    if (random_state == 0) random_state = 1;
    if (test_name != "port_repairs") load_vectors();

    fork
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog after %0.0f us", WATCHDOG_US));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "workload_flagged": run_workload_flagged();
      "packets": run_packets();
      "reset_fabric": run_reset_fabric();
      "reset_core": run_reset_core(1);
      "reset_both": run_reset_core(3);
      "overrun": run_overrun();
      "bist_packet": run_bist_packet();
      "reset_report": run_reset_report();
      "out_handshake": run_out_handshake();
      "port_repairs": run_port_repairs();
      "bist": run_bist();
      "fp_edges": run_fp_edges();
      "packets_during_step": run_packets_during_step();
      default: fail({"unknown run ", test_name});
    endcase

    wait_fabric(200);
    expect_quiet("at the end of the run");
    if (vectors[vector_pos][31:24] != KIND_END) fail($sformatf("run ended before its vectors, at word %0d", vector_pos));
    $display("simulated %0.0f us", $realtime / 1000.0);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
