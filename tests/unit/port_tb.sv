`timescale 1ns / 1ps

// Unit testbench of port_unit at the real clock periods
module port_tb;

  // Clocks and reset lengths
  localparam real CORE_PERIOD = 6.45;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real FABRIC_START = 2.718;
  localparam real RESET_MIN = 50.0;
  localparam real RESET_LONG = 160.0;
  localparam real RECOVERY_LIMIT = 2000.0;

  // Packet fields, as the interface specification gives them
  localparam logic [7:0] SYNC = 8'hA5;
  localparam int CFG_WRITE = 1;
  localparam int CFG_READ = 2;
  localparam int REFERENCE = 3;
  localparam int WARM_START = 4;
  localparam int RESET_STATUS = 1;
  localparam int PREP_DONE = 2;
  localparam int STEP_STATUS = 3;
  localparam int READ_DATA = 4;
  localparam int MEMORY_LOST = 5;
  localparam int REFERENCE_LENGTH = 160;
  localparam int WARM_LENGTH = 46;
  localparam int WARM_ADDRESS = 206;
  localparam int QP_ITERS_RESET = 50;

  // Registers used as markers in the reset tests
  localparam int SENTINEL_ADDRESS = 5;
  localparam int PROBE_ADDRESS = 31;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_pin_n = 1'b1;
  logic rst_fabric_pin_n = 1'b1;
  logic rst_core_n;
  logic rst_fabric_n;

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
  logic prep_latch = 1'b0;
  logic step_latch = 1'b0;
  logic [799:0] prep_cfg;
  logic [199:0] step_cfg;
  logic run;
  logic capture_enable = 1'b0;
  logic state_drop = 1'b0;
  logic state_waiting;
  logic [191:0] sample_state;
  logic [7:0] sample_flags;
  logic cmd_load = 1'b0;
  logic [63:0] cmd_value = '0;
  logic memory_test = 1'b0;
  logic mem_request;
  logic mem_grant = 1'b0;
  logic mem_busy;
  logic mem_write;
  logic mem_bank;
  logic [7:0] mem_addr;
  logic [31:0] mem_data;
  logic ref_begin;
  logic ref_end;
  logic warm_begin;
  logic warm_end;
  logic ev_prep_done = 1'b0;
  logic ev_step = 1'b0;
  logic [2:0] step_status = '0;
  logic ev_memory_lost = 1'b0;
  logic [31:0] engine_status = '0;
  logic [31:0] step_count = '0;
  logic [31:0] fail_count = '0;

  // Clocks, with the fabric clock started at an odd phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_START);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // Reset synchronizers as the top has them
  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_pin_n),
    .test_mode(1'b0),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(clk_fabric),
    .rst_n_in(rst_fabric_pin_n),
    .test_mode(1'b0),
    .rst_n_out(rst_fabric_n)
  );

  port_unit dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(1'b0),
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
    .prep_latch(prep_latch),
    .step_latch(step_latch),
    .prep_cfg(prep_cfg),
    .step_cfg(step_cfg),
    .run(run),
    .capture_enable(capture_enable),
    .state_drop(state_drop),
    .state_waiting(state_waiting),
    .sample_state(sample_state),
    .sample_flags(sample_flags),
    .cmd_load(cmd_load),
    .cmd_value(cmd_value),
    .memory_test(memory_test),
    .mem_request(mem_request),
    .mem_grant(mem_grant),
    .mem_busy(mem_busy),
    .mem_write(mem_write),
    .mem_bank(mem_bank),
    .mem_addr(mem_addr),
    .mem_data(mem_data),
    .ref_begin(ref_begin),
    .ref_end(ref_end),
    .warm_begin(warm_begin),
    .warm_end(warm_end),
    .ev_prep_done(ev_prep_done),
    .ev_step(ev_step),
    .step_status(step_status),
    .ev_memory_lost(ev_memory_lost),
    .engine_status(engine_status),
    .step_count(step_count),
    .fail_count(fail_count)
  );

  // Error log. Outputs are judged only once the first reset has acted, since the flops start at random.
  int errors = 0;
  bit judging = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] header(int kind, int length, int argument);
    return {SYNC, 4'(kind), 8'(length), 12'(argument)};
  endfunction

  function automatic int out_length(int kind);
    case (kind)
      RESET_STATUS: return 1;
      PREP_DONE: return 1;
      STEP_STATUS: return 10;
      READ_DATA: return 1;
      MEMORY_LOST: return 0;
      default: return -1;
    endcase
  endfunction

  // Reset bookkeeping
  int reset_epoch = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int core_resets_reported = 0;
  int fabric_resets_reported = 0;
  realtime core_reset_fall = 0.0;
  realtime fabric_reset_fall = 0.0;
  realtime reset_release = 0.0;
  realtime recovery_worst[3] = '{0.0, 0.0, 0.0};
  int recovery_kind = 0;
  int recovery_phase = 0;

  // Host transmitter: a queue of words with ids, so a flushed queue never pops a new word
  typedef struct packed {
    int id;
    logic [32:0] word;
  } tx_entry_t;

  tx_entry_t tx_queue[$];
  int tx_next_id = 0;
  int tx_driven_id = -1;
  int tx_taken = 0;
  bit tx_gaps = 1'b0;

  always @(posedge clk_fabric) begin
    if (pkt_in_valid && pkt_in_ready) begin
      tx_taken++;
      if (!rst_fabric_pin_n) begin
        fail("inbound word taken during a fabric reset");
      end
      if (!rst_core_pin_n && $realtime - core_reset_fall > 4 * FABRIC_PERIOD) begin
        fail("inbound word taken long after a core reset began");
      end
      if (tx_queue.size() != 0 && tx_queue[0].id == tx_driven_id) begin
        void'(tx_queue.pop_front());
      end
    end
    if (tx_queue.size() != 0 && rst_fabric_pin_n && !(tx_gaps && $urandom_range(3) == 0)) begin
      pkt_in_valid <= 1'b1;
      {pkt_in_sop, pkt_in_data} <= tx_queue[0].word;
      tx_driven_id = tx_queue[0].id;
    end else begin
      pkt_in_valid <= 1'b0;
      pkt_in_sop <= 1'($urandom);
      pkt_in_data <= $urandom;
      tx_driven_id = -1;
    end
  end

  function automatic void send_word(logic sop, logic [31:0] data);
    tx_queue.push_back('{tx_next_id, {sop, data}});
    tx_next_id++;
  endfunction

  // Host receiver
  int rx_mode = 0;
  logic [31:0] rx_words[$];
  logic [31:0] rx_header;
  int rx_length = -1;
  int rx_start_epoch = 0;
  bit reset_in_progress = 1'b0;
  int rx_last_sequence = -1;
  int rx_partials = 0;
  int rx_packets = 0;
  int rx_read_count = 0;
  logic [31:0] rx_read_data[$];
  logic [31:0] rx_prep_done[$];
  logic [319:0] rx_step_status[$];
  int rx_memory_lost = 0;
  int rx_reset_count = 0;
  int rx_types[$];

  // Bit 0 of RESET_STATUS stays set until the host has taken the whole report. A fabric reset that
  // starts within about one fabric cycle after the take may give it once more, which is accepted.
  localparam real REPORT_REPEAT = 2.0 * FABRIC_PERIOD;
  realtime core_report_taken = -1.0e9;
  bit core_report_may_repeat = 1'b0;
  int core_report_repeats = 0;

  always @(posedge clk_fabric) begin
    if (pkt_out_valid && pkt_out_ready) begin
      rx_take(pkt_out_sop, pkt_out_data);
    end
    case (rx_mode)
      0: pkt_out_ready <= 1'b1;
      1: pkt_out_ready <= $urandom_range(2) == 0;
      3: pkt_out_ready <= pkt_out_valid === 1'b1;
      4: pkt_out_ready <= !pkt_out_ready;
      default: pkt_out_ready <= 1'b0;
    endcase
  end

  function automatic void rx_complete();
    int kind = int'(rx_header[23:20]);
    logic [319:0] packed_words = '0;

    rx_packets++;
    rx_types.push_back(kind);
    case (kind)
      RESET_STATUS: begin
        // A fabric reset right after the host took a report with bit 0 may give bit 0 again
        if (rx_words[0][0] && core_resets == core_resets_reported && core_report_may_repeat) begin
          core_report_repeats++;
        end else if (rx_words[0][0] != (core_resets > core_resets_reported)) begin
          fail($sformatf("RESET_STATUS core bit %0b, %0d core resets unreported", rx_words[0][0],
                         core_resets - core_resets_reported));
        end
        if (rx_words[0][1] != (fabric_resets > fabric_resets_reported)) begin
          fail($sformatf("RESET_STATUS fabric bit %0b, %0d fabric resets unreported", rx_words[0][1],
                         fabric_resets - fabric_resets_reported));
        end
        if (rx_words[0][31:2] != 0) begin
          fail("RESET_STATUS has bits above 1");
        end
        core_resets_reported = core_resets;
        fabric_resets_reported = fabric_resets;
        core_report_may_repeat = 1'b0;
        if (rx_words[0][0]) begin
          core_report_taken = $realtime;
        end
        rx_reset_count++;
        rx_read_data.delete();
        reset_in_progress = 1'b0;
      end
      PREP_DONE: rx_prep_done.push_back(rx_words[0]);
      STEP_STATUS: begin
        for (int i = 0; i < 10; i++) begin
          packed_words[32*i +: 32] = rx_words[i];
        end
        rx_step_status.push_back(packed_words);
      end
      READ_DATA: begin
        rx_read_data.push_back(rx_words[0]);
        rx_read_count++;
      end
      default: rx_memory_lost++;
    endcase
    rx_length = -1;
  endfunction

  function automatic void rx_take(logic sop, logic [31:0] data);
    int kind;
    int sequence_number;

    if (sop) begin
      if (rx_length >= 0) begin
        if (rx_start_epoch == reset_epoch) begin
          fail("outbound packet cut short without a reset");
        end
        rx_partials++;
      end
      rx_length = -1;
      kind = int'(data[23:20]);
      sequence_number = int'(data[11:0]);
      if (data[31:24] != SYNC) begin
        fail($sformatf("outbound header %08h has a bad sync", data));
      end else if (out_length(kind) < 0 || out_length(kind) != int'(data[19:12])) begin
        fail($sformatf("outbound header %08h has a bad type or length", data));
      end else begin
        if (kind == RESET_STATUS) begin
          if (sequence_number != 0) begin
            fail("RESET_STATUS with a sequence number other than 0");
          end
        end else if (sequence_number != rx_last_sequence + 1) begin
          fail($sformatf("sequence number %0d after %0d", sequence_number, rx_last_sequence));
        end
        rx_last_sequence = sequence_number;
        rx_header = data;
        rx_words.delete();
        rx_length = int'(data[19:12]);
        rx_start_epoch = reset_in_progress ? -1 : reset_epoch;
        if (rx_length == 0) begin
          rx_complete();
        end
      end
    end else if (rx_length < 0) begin
      fail($sformatf("outbound word %08h outside a packet", data));
    end else begin
      rx_words.push_back(data);
      if (rx_words.size() == rx_length) begin
        rx_complete();
      end
    end
  endfunction

  // Link outputs change only on fabric edges, or when the fabric reset falls
  realtime fabric_edge = 0.0;

  always @(posedge clk_fabric) begin
    fabric_edge = $realtime;
  end

  always @(pkt_in_ready or pkt_out_valid) begin
    if ($realtime > 0.0 && $realtime != fabric_edge && $realtime != fabric_reset_fall) begin
      fail("pkt_in_ready or pkt_out_valid changed between fabric edges");
    end
  end

  // Outbound handshake: a word is taken at an edge where pkt_out_valid and pkt_out_ready are both
  // high. A word offered and not taken is offered again, unchanged, at the next edge, and
  // pkt_out_valid is low at the edge after a take. A reset, of either pin, may clear the link.
  bit out_offer_open = 1'b0;
  bit out_taken_last = 1'b0;
  bit out_reset_seen = 1'b0;
  logic [32:0] out_offer_word;
  int out_takes = 0;

  always @(negedge rst_core_pin_n or negedge rst_fabric_pin_n) begin
    out_reset_seen = 1'b1;
  end

  always @(posedge clk_fabric) begin
    if (!judging || !rst_core_pin_n || !rst_fabric_pin_n || out_reset_seen) begin
      out_offer_open = 1'b0;
      out_taken_last = 1'b0;
      out_reset_seen = 1'b0;
    end else begin
      if (out_offer_open && pkt_out_valid !== 1'b1) begin
        fail($sformatf("pkt_out_valid fell while word %09h was offered and not taken", out_offer_word));
      end
      if (pkt_out_valid === 1'b1) begin
        if (out_offer_open && {pkt_out_sop, pkt_out_data} !== out_offer_word) begin
          fail($sformatf("word %09h offered in place of %09h, which was not taken", {pkt_out_sop, pkt_out_data},
                         out_offer_word));
        end
        if (out_taken_last) begin
          fail($sformatf("pkt_out_valid high, with word %09h, at the edge after word %09h was taken",
                         {pkt_out_sop, pkt_out_data}, out_offer_word));
        end
        out_offer_open = pkt_out_ready !== 1'b1;
        out_taken_last = pkt_out_ready === 1'b1;
        out_offer_word = {pkt_out_sop, pkt_out_data};
        out_takes += int'(pkt_out_ready === 1'b1);
      end else begin
        out_taken_last = 1'b0;
      end
    end
  end

  // Nothing offered or accepted in a fabric reset
  always @(posedge clk_fabric or posedge clk_core) begin
    if (!rst_fabric_pin_n && $realtime > fabric_reset_fall && (pkt_in_ready || pkt_out_valid)) begin
      fail("link active during a fabric reset");
    end
  end

  // Time from the last reset release to pkt_in_ready high again, by kind
  always @(posedge clk_fabric) begin
    if (recovery_phase == 1 && !pkt_in_ready) begin
      recovery_phase = 2;
    end else if (recovery_phase == 2 && pkt_in_ready) begin
      recovery_phase = 0;
      if ($realtime - reset_release > recovery_worst[recovery_kind]) begin
        recovery_worst[recovery_kind] = $realtime - reset_release;
      end
    end
  end

  // Every output at its reset value from power-up until the path runs. The pins must be
  // clear whenever their domain's synchronized reset is low, the engine-side outputs from
  // the first core edge of the reset on. A synchronizer output that is still unknown in a
  // four-state run is not judged.
  bit power_up_watch = 1'b1;
  bit core_reset_acted = 1'b0;
  bit fabric_reset_acted = 1'b0;

  function automatic void expect_clear(string name, logic [799:0] value);
    if (value !== '0) begin
      fail($sformatf("%s is %0h at power-up, %0.3f ns after the pins fell", name, value, $realtime));
    end
  endfunction

  // The watch ends when pkt_in_ready rises after the release, because the path then runs
  function automatic void check_power_up_pins();
    if (rst_core_pin_n && rst_fabric_pin_n && pkt_in_ready === 1'b1) begin
      power_up_watch = 1'b0;
      return;
    end
    if (rst_fabric_n === 1'b0 || fabric_reset_acted) begin
      expect_clear("pkt_in_ready", pkt_in_ready);
      expect_clear("pkt_out_valid", pkt_out_valid);
      expect_clear("pkt_out_sop", pkt_out_sop);
      expect_clear("pkt_out_data", pkt_out_data);
    end
    if (rst_core_n === 1'b0 || core_reset_acted) begin
      expect_clear("cmd_valid", cmd_valid);
      expect_clear("cmd_data", cmd_data);
    end
  endfunction

  always @(posedge clk_fabric) begin
    if (power_up_watch) begin
      check_power_up_pins();
      fabric_reset_acted |= rst_fabric_n === 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (power_up_watch) begin
      check_power_up_pins();
    end
    if (power_up_watch && core_reset_acted) begin
      expect_clear("run", run);
      expect_clear("state_waiting", state_waiting);
      expect_clear("sample_state", sample_state);
      expect_clear("sample_flags", sample_flags);
      expect_clear("prep_cfg", prep_cfg);
      expect_clear("step_cfg", step_cfg);
      expect_clear("memory port", {mem_request, mem_busy, mem_write, mem_bank, mem_addr, mem_data});
      expect_clear("begin and end pulses", {ref_begin, ref_end, warm_begin, warm_end});
    end
    core_reset_acted |= power_up_watch && rst_core_n === 1'b0;
  end

  // Engine side: grant after a chosen delay and hold it while requested
  int grant_delay_max = 0;
  bit grant_exact = 1'b0;
  int grant_wait = 0;
  bit granted_before = 1'b0;
  bit grant_blocked = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n || memory_test || grant_blocked) begin
      mem_grant <= 1'b0;
      grant_wait = grant_exact ? grant_delay_max : $urandom_range(grant_delay_max);
    end else if (mem_request && !mem_grant) begin
      if (grant_wait <= 0) begin
        mem_grant <= 1'b1;
      end else begin
        grant_wait--;
      end
    end else if (!mem_request) begin
      mem_grant <= 1'b0;
      grant_wait = grant_exact ? grant_delay_max : $urandom_range(grant_delay_max);
    end
    if (mem_busy && !granted_before && !mem_write && judging) begin
      fail("mem_busy without a grant");
    end
    granted_before = mem_grant || (granted_before && mem_busy);
  end

  // Memory packets sent, and the monitor that matches every write to them
  bit mem_packet_warm[$];
  bit mem_packet_affected[$];
  int mem_packet_offset[$];
  logic [31:0] mem_payload[$];
  int mem_current = -1;
  int mem_word = 0;
  int mem_writes = 0;
  bit mem_discarded = 1'b0;
  logic memory_test_q1 = 1'b0;
  logic memory_test_q2 = 1'b0;

  // A packet open when memory test starts is discarded: from the second cycle of memory test on,
  // no write and no begin or end pulse, and none of that packet afterwards
  always @(posedge clk_core) begin
    if (judging && memory_test_q1 && memory_test_q2 && (mem_write || ref_begin || ref_end || warm_begin || warm_end)) begin
      fail($sformatf("memory write to %0d or a begin or end pulse during memory test", mem_addr));
    end
    if (memory_test_q1 && memory_test_q2) begin
      mem_discarded = 1'b1;
    end
    memory_test_q2 = memory_test_q1;
    memory_test_q1 = memory_test;
  end

  function automatic int mem_length(int index);
    return mem_packet_warm[index] ? WARM_LENGTH : REFERENCE_LENGTH;
  endfunction

  function automatic bit mem_complete(int index);
    return index < mem_current || (index == mem_current && mem_word == mem_length(index));
  endfunction

  always @(posedge clk_core) begin
    if (mem_write && judging) begin
      check_mem_write();
    end
  end

  function automatic void check_mem_write();
    bit starts = ref_begin || warm_begin;
    int next;
    int expected_address;
    logic [31:0] expected_data;

    if ((ref_begin || ref_end) && (warm_begin || warm_end)) begin
      fail("begin or end pulses of both kinds at once");
    end
    if (!starts && mem_discarded) begin
      fail($sformatf("memory write %08h to %0d of a packet discarded by memory test", mem_data, mem_addr));
      return;
    end
    mem_discarded = 1'b0;
    if (starts) begin
      if (mem_current >= 0 && !mem_complete(mem_current) && !mem_packet_affected[mem_current]) begin
        fail($sformatf("memory packet %0d stopped at word %0d without a cause", mem_current, mem_word));
      end
      next = mem_current + 1;
      while (next < mem_packet_warm.size()
             && !(mem_packet_warm[next] == warm_begin && mem_payload[mem_packet_offset[next]] == mem_data)) begin
        if (!mem_packet_affected[next]) begin
          fail($sformatf("memory packet %0d skipped", next));
        end
        next++;
      end
      if (next >= mem_packet_warm.size()) begin
        fail($sformatf("memory write %08h to %0d matches no packet", mem_data, mem_addr));
        return;
      end
      mem_current = next;
      mem_word = 0;
    end else if (mem_current < 0 || mem_word >= mem_length(mem_current) || mem_word == 0) begin
      fail("memory write outside a packet");
      return;
    end
    expected_address = mem_packet_warm[mem_current] ? WARM_ADDRESS + mem_word : mem_word;
    expected_data = mem_payload[mem_packet_offset[mem_current] + mem_word];
    if (mem_bank != !mem_packet_warm[mem_current] || int'(mem_addr) != expected_address || mem_data != expected_data) begin
      fail($sformatf("memory write bank %0d address %0d data %08h, expected bank %0d address %0d data %08h",
                     mem_bank, mem_addr, mem_data, !mem_packet_warm[mem_current], expected_address, expected_data));
    end
    if ((ref_end || warm_end) != (mem_word == mem_length(mem_current) - 1)) begin
      fail($sformatf("end pulse at word %0d", mem_word));
    end
    if ((ref_begin || ref_end) && mem_packet_warm[mem_current] || (warm_begin || warm_end) && !mem_packet_warm[mem_current]) begin
      fail("begin or end pulse of the wrong kind");
    end
    mem_word++;
    mem_writes++;
  endfunction

  function automatic logic [31:0] payload_word(int packet, int index, bit header_like);
    if (header_like && index % 2 == 1) begin
      return header(CFG_WRITE, 1, SENTINEL_ADDRESS);
    end
    return {8'(packet), 8'h5A, 16'(index)};
  endfunction

  function automatic void send_memory(bit warm, bit header_like, int cut_at, int argument = 0);
    int length = warm ? WARM_LENGTH : REFERENCE_LENGTH;
    int packet = mem_packet_warm.size();

    mem_packet_warm.push_back(warm);
    mem_packet_affected.push_back(cut_at >= 0);
    mem_packet_offset.push_back(mem_payload.size());
    send_word(1'b1, header(warm ? WARM_START : REFERENCE, length, argument));
    for (int i = 0; i < length; i++) begin
      mem_payload.push_back(payload_word(packet, i, header_like));
      if (cut_at < 0 || i < cut_at) begin
        send_word(1'b0, mem_payload[$]);
      end
    end
  endfunction

  // Register model
  logic [31:0] reg_value[64];
  logic [31:0] reg_other[64];
  bit reg_uncertain[64];
  int write_address[$];
  logic [31:0] write_old[$];

  function automatic bit writable(int address);
    return address <= 32;
  endfunction

  function automatic logic [31:0] reg_mask(int address);
    if (address == 0) begin
      return 32'h1;
    end
    if (address == 32) begin
      return 32'hFF;
    end
    return writable(address) ? 32'hFFFF_FFFF : 32'h0;
  endfunction

  function automatic void model_core_reset();
    for (int i = 0; i < 64; i++) begin
      reg_value[i] = '0;
      reg_uncertain[i] = 1'b0;
    end
    reg_value[32] = 32'(QP_ITERS_RESET);
    write_address.delete();
    write_old.delete();
  endfunction

  function automatic void write_reg(int address, logic [31:0] value);
    send_word(1'b1, header(CFG_WRITE, 1, address));
    send_word(1'b0, value);
    if (writable(address)) begin
      write_address.push_back(address);
      write_old.push_back(reg_value[address]);
      reg_value[address] = value & reg_mask(address);
    end
  endfunction

  task automatic wait_read(output logic [31:0] value, input int count);
    realtime start = $realtime;
    while (rx_read_count < count && $realtime - start < 20000.0) begin
      @(posedge clk_fabric);
    end
    if (rx_read_count < count) begin
      fail("READ_DATA never came");
      value = 'x;
    end else begin
      value = rx_read_data[$];
    end
  endtask

  task automatic read_reg(int address, output logic [31:0] value);
    int count = rx_read_count + 1;
    send_word(1'b1, header(CFG_READ, 0, address));
    wait_read(value, count);
    write_address.delete();
    write_old.delete();
  endtask

  task automatic check_reg(int address);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== reg_value[address] && !(reg_uncertain[address] && value === reg_other[address])) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, reg_value[address]));
    end
    reg_value[address] = value;
    reg_uncertain[address] = 1'b0;
  endtask

  function automatic logic [31:0] unique_value(int salt);
    return {8'hC0, 8'($urandom), 16'(salt)};
  endfunction

  // Resets
  task automatic apply_reset(bit core, bit fabric, real core_length, real fabric_length);
    reset_epoch++;
    reset_in_progress = 1'b1;
    foreach (mem_packet_affected[i]) begin
      if (!mem_complete(i)) begin
        mem_packet_affected[i] = 1'b1;
      end
    end
    if (core) begin
      core_resets++;
      model_core_reset();
    end else begin
      foreach (write_address[i]) begin
        reg_uncertain[write_address[i]] = 1'b1;
        reg_other[write_address[i]] = write_old[i];
      end
    end
    if (fabric) begin
      fabric_resets++;
      tx_queue.delete();
      if ($realtime - core_report_taken <= REPORT_REPEAT) begin
        core_report_may_repeat = 1'b1;
      end
    end
    recovery_kind = core && fabric ? 2 : fabric ? 1 : 0;
    fork
      if (core) begin
        core_reset_fall = $realtime;
        rst_core_pin_n = 1'b0;
        #(core_length);
        rst_core_pin_n = 1'b1;
      end
      if (fabric) begin
        fabric_reset_fall = $realtime;
        rst_fabric_pin_n = 1'b0;
        #(fabric_length);
        rst_fabric_pin_n = 1'b1;
      end
    join
    reset_release = $realtime;
    recovery_phase = 1;
  endtask

  task automatic wait_reset_status(int count);
    realtime start = $realtime;
    while (rx_reset_count < count && $realtime - start < RECOVERY_LIMIT) begin
      @(posedge clk_fabric);
    end
    if (rx_reset_count < count) begin
      fail("no RESET_STATUS after a reset");
    end
  endtask

  // A write and read of the probe register, offered in the next fabric cycle
  task automatic probe_access(int salt);
    logic [31:0] value = unique_value(salt);
    logic [31:0] seen;
    int count;
    realtime start;

    write_reg(PROBE_ADDRESS, value);
    count = rx_read_count;
    send_word(1'b1, header(CFG_READ, 0, PROBE_ADDRESS));
    start = $realtime;
    seen = '0;
    while (seen !== value && $realtime - start < 20000.0) begin
      @(posedge clk_fabric);
      if (rx_read_count > count) begin
        seen = rx_read_data[$];
        count = rx_read_count;
      end
    end
    if (seen !== value) begin
      fail($sformatf("probe read %08h, expected %08h", seen, value));
    end
    write_address.delete();
    write_old.delete();
  endtask

  task automatic core_pulse_prep();
    @(negedge clk_core);
    prep_latch <= 1'b1;
    @(negedge clk_core);
    prep_latch <= 1'b0;
  endtask

  task automatic wait_idle();
    realtime start = $realtime;
    while ((tx_queue.size() != 0 || mem_request || rx_length >= 0) && $realtime - start < 40000.0) begin
      @(posedge clk_fabric);
    end
    repeat (40) @(posedge clk_fabric);
  endtask

  function automatic logic [799:0] expected_prep();
    logic [799:0] result;
    for (int i = 0; i < 25; i++) begin
      result[32*i +: 32] = reg_value[1 + i];
    end
    return result;
  endfunction

  function automatic logic [199:0] expected_step();
    logic [199:0] result;
    for (int i = 0; i < 6; i++) begin
      result[32*i +: 32] = reg_value[26 + i];
    end
    result[199:192] = reg_value[32][7:0];
    return result;
  endfunction

  // Power-up: both pins fall at time zero, before any clock edge, and rise together after the
  // minimum length. The synchronizers then clear at once, and where the port unit's resets
  // already start low in a two-state run they do not fall at all.
  task automatic test_power_up();
    logic [31:0] value;

    model_core_reset();
    core_resets = 1;
    fabric_resets = 1;
    rst_core_pin_n = 1'b0;
    rst_fabric_pin_n = 1'b0;
    #(RESET_MIN);
    rst_core_pin_n = 1'b1;
    rst_fabric_pin_n = 1'b1;
    judging = 1'b1;
    reset_release = $realtime;
    recovery_kind = 2;
    recovery_phase = 2;
    wait_reset_status(1);
    for (int address = 0; address < 64; address++) begin
      check_reg(address);
    end
    if (run !== 1'b0 || state_waiting !== 1'b0 || cmd_valid !== 1'b0 || mem_request !== 1'b0) begin
      fail("engine outputs not clear after reset");
    end
    read_reg(51, value);
    if (value !== 0) begin
      fail("DROP_COUNT not zero after reset");
    end
  endtask

  // Every register written and read back, and the working copies
  task automatic test_registers();
    logic [799:0] prep_before;
    logic [199:0] step_before;

    engine_status = 32'h0000_0072;
    step_count = 32'h1234_5678;
    fail_count = 32'h0000_0009;
    for (int address = 0; address < 64; address++) begin
      write_reg(address, unique_value(address) ^ 32'h0000_00FE);
    end
    reg_value[48] = engine_status;
    reg_value[49] = step_count;
    reg_value[52] = fail_count;
    for (int address = 0; address < 64; address++) begin
      check_reg(address);
    end
    if (run !== reg_value[0][0]) begin
      fail("run does not follow CONTROL bit 0");
    end
    write_reg(0, 32'h1);
    check_reg(0);
    if (run !== 1'b1) begin
      fail("run not set by CONTROL");
    end

    // Working copies
    core_pulse_prep();
    @(negedge clk_core);
    if (prep_cfg !== expected_prep()) begin
      fail("prep_cfg differs from the registers after prep_latch");
    end
    @(negedge clk_core);
    step_latch <= 1'b1;
    @(negedge clk_core);
    step_latch <= 1'b0;
    @(negedge clk_core);
    if (step_cfg !== expected_step()) begin
      fail("step_cfg differs from the registers after step_latch");
    end
    prep_before = prep_cfg;
    step_before = step_cfg;
    for (int address = 1; address <= 32; address++) begin
      write_reg(address, unique_value(address + 100));
    end
    check_reg(32);
    if (prep_cfg !== prep_before || step_cfg !== step_before) begin
      fail("working copies changed without a latch");
    end
    core_pulse_prep();
    @(negedge clk_core);
    if (prep_cfg !== expected_prep() || step_cfg !== step_before) begin
      fail("prep_latch copied the wrong registers");
    end
    @(negedge clk_core);
    step_latch <= 1'b1;
    @(negedge clk_core);
    step_latch <= 1'b0;
    @(negedge clk_core);
    if (step_cfg !== expected_step()) begin
      fail("step_latch copied the wrong registers");
    end
  endtask

  // The first read may itself cut an open packet, so the second one is judged
  task automatic expect_drops(int earlier, int added, string rule);
    logic [31:0] value;
    read_reg(51, value);
    read_reg(51, value);
    if (value != 32'(earlier + added)) begin
      fail($sformatf("%s: DROP_COUNT rose by %0d, expected %0d", rule, int'(value) - earlier, added));
    end
  endtask

  // Drop rules, each with its count
  task automatic test_drops();
    logic [31:0] value;
    int base;
    int reads;

    write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
    read_reg(51, value);
    base = int'(value);

    // Stray payload words, two of them shaped like headers
    send_word(1'b0, 32'h0000_0001);
    send_word(1'b0, header(CFG_WRITE, 1, SENTINEL_ADDRESS));
    send_word(1'b0, 32'hBAD0_0001);
    expect_drops(base, 3, "stray words");
    base += 3;

    // Bad sync, unknown types, wrong lengths, some with a word behind them
    reads = rx_read_count;
    send_word(1'b1, {8'h5A, 4'(CFG_WRITE), 8'd1, 12'(SENTINEL_ADDRESS)});
    send_word(1'b0, 32'hBAD0_0002);
    send_word(1'b1, header(0, 0, 0));
    send_word(1'b1, header(5, 1, SENTINEL_ADDRESS));
    send_word(1'b0, 32'hBAD0_0003);
    send_word(1'b1, header(15, 0, 0));
    send_word(1'b1, header(CFG_WRITE, 2, SENTINEL_ADDRESS));
    send_word(1'b0, 32'hBAD0_0004);
    send_word(1'b1, header(CFG_READ, 1, SENTINEL_ADDRESS));
    send_word(1'b1, header(REFERENCE, 159, 0));
    send_word(1'b1, header(WARM_START, 47, 0));
    expect_drops(base, 11, "bad headers");
    base += 11;
    repeat (20) @(posedge clk_fabric);
    if (rx_read_count != reads + 2) begin
      fail("a rejected CFG_READ was answered");
    end

    // A CFG_WRITE cut by a header
    send_word(1'b1, header(CFG_WRITE, 1, SENTINEL_ADDRESS));
    expect_drops(base, 1, "CFG_WRITE cut by a header");
    base += 1;

    // REFERENCE cut before its first payload word, and WARM_START cut after 20 words
    send_memory(1'b0, 1'b0, 0);
    expect_drops(base, 1, "REFERENCE cut at its header");
    base += 1;
    grant_delay_max = 3;
    send_memory(1'b1, 1'b1, 20);
    expect_drops(base, 1, "WARM_START cut in its payload");
    base += 1;
    check_reg(SENTINEL_ADDRESS);
  endtask

  // A header in every position of every packet kind cuts the open packet and acts with its
  // own argument: a read or a write of the probe register, or a read of DROP_COUNT, which
  // returns the count from before the cut. The cut packets carry the sentinel's address.
  task automatic test_header_cuts();
    logic [31:0] sentinel = 32'h5E47_1E10;
    logic [31:0] probe = unique_value(7000);
    logic [31:0] drops;
    logic [31:0] value;
    int kinds[3] = '{CFG_WRITE, REFERENCE, WARM_START};
    int length;
    int cuts = 0;

    write_reg(SENTINEL_ADDRESS, sentinel);
    write_reg(PROBE_ADDRESS, probe);
    read_reg(51, drops);
    grant_delay_max = 2;
    foreach (kinds[k]) begin
      int kind = kinds[k];
      length = kind == CFG_WRITE ? 1 : kind == REFERENCE ? REFERENCE_LENGTH : WARM_LENGTH;
      for (int position = 0; position < length; position++) begin
        for (int cutter = 0; cutter < 3; cutter++) begin
          if (kind == CFG_WRITE) begin
            send_word(1'b1, header(CFG_WRITE, 1, SENTINEL_ADDRESS));
          end else begin
            send_memory(kind == WARM_START, position % 2 == 1, position, SENTINEL_ADDRESS);
          end
          case (cutter)
            0: begin
              read_reg(PROBE_ADDRESS, value);
              if (value !== probe) begin
                fail($sformatf("CFG_READ cutting kind %0d at word %0d returned %08h, expected %08h", kind, position,
                               value, probe));
              end
            end
            1: begin
              probe = unique_value(7001 + position);
              write_reg(PROBE_ADDRESS, probe);
              check_reg(PROBE_ADDRESS);
            end
            default: begin
              read_reg(51, value);
              if (value !== drops + 32'(cuts)) begin
                fail($sformatf("DROP_COUNT read cutting kind %0d at word %0d returned %0d, expected %0d", kind, position,
                               value, drops + 32'(cuts)));
              end
            end
          endcase
          cuts++;
        end
      end
    end
    check_reg(SENTINEL_ADDRESS);
    read_reg(51, value);
    if (value !== drops + 32'(cuts)) begin
      fail($sformatf("DROP_COUNT rose by %0d over %0d cut packets", value - drops, cuts));
    end
    wait_idle();
  endtask

  // REFERENCE and WARM_START with grant delays and a full inbound buffer
  task automatic test_memory();
    bit ready_fell;
    int delays[4] = '{0, 1, 7, 60};

    grant_exact = 1'b1;
    foreach (delays[i]) begin
      grant_delay_max = delays[i];
      send_memory(1'b0, i % 2 == 1, -1);
      send_memory(1'b1, i % 2 == 0, -1);
      ready_fell = 1'b0;
      while (tx_queue.size() != 0) begin
        @(posedge clk_fabric);
        if (!pkt_in_ready && mem_request && !mem_busy) begin
          ready_fell = 1'b1;
        end
      end
      wait_idle();
      if (delays[i] >= 60 && !ready_fell) begin
        fail("pkt_in_ready stayed high while the memory port waited for its grant");
      end
    end
    for (int i = 0; i < mem_packet_warm.size(); i++) begin
      if (!mem_packet_affected[i] && !mem_complete(i)) begin
        fail($sformatf("memory packet %0d incomplete", i));
      end
    end
    grant_exact = 1'b0;
  endtask

  // West capture, sample register, command register and status packets
  task automatic offer_state(logic [191:0] value, logic [7:0] flags);
    @(negedge clk_core);
    state_data <= value;
    state_flags <= flags;
    state_valid <= 1'b1;
    @(negedge clk_core);
    state_valid <= 1'b0;
    state_data <= {6{$urandom}};
    state_flags <= 8'($urandom);
  endtask

  task automatic step_event(logic [2:0] status, bit with_load, logic [63:0] command);
    @(negedge clk_core);
    ev_step <= 1'b1;
    step_status <= status;
    cmd_load <= with_load;
    cmd_value <= command;
    @(negedge clk_core);
    ev_step <= 1'b0;
    cmd_load <= 1'b0;
    step_status <= $urandom;
    repeat (12) @(negedge clk_core);
  endtask

  function automatic logic [319:0] expected_status(logic [3:0] bits, logic [7:0] flags, logic [63:0] command,
                                                   logic [191:0] value);
    return {value, command, 24'd0, flags, 28'd0, bits};
  endfunction

  task automatic wait_packets(int count);
    realtime start = $realtime;
    while (rx_packets < count && $realtime - start < 20000.0) begin
      @(posedge clk_fabric);
    end
    if (rx_packets < count) begin
      fail("status packet missing");
    end
  endtask

  task automatic test_state_and_status();
    logic [191:0] state_a = {6{32'h3F80_0001}};
    logic [191:0] state_b = {6{32'h4000_0002}};
    logic [191:0] state_c = {6{32'h4040_0003}};
    logic [63:0] command = 64'h4120_0000_BF00_0000;
    logic [31:0] value;
    int packets;
    int overruns;

    read_reg(50, value);
    overruns = int'(value);

    // Ignored while capture is off
    capture_enable <= 1'b0;
    offer_state(state_a, 8'h01);
    repeat (2) @(negedge clk_core);
    if (state_waiting) begin
      fail("state captured while capture_enable is low");
    end

    // Capture, overrun, step start
    capture_enable <= 1'b1;
    offer_state(state_a, 8'h01);
    @(negedge clk_core);
    if (!state_waiting) begin
      fail("state not captured");
    end
    offer_state(state_b, 8'h80);
    @(negedge clk_core);
    step_latch <= 1'b1;
    @(negedge clk_core);
    step_latch <= 1'b0;
    @(negedge clk_core);
    if (sample_state !== state_b || sample_flags !== 8'h80 || state_waiting) begin
      fail("sample register does not hold the last state, or capture not emptied");
    end
    read_reg(50, value);
    if (value != 32'(overruns + 1)) begin
      fail("OVERRUN_COUNT did not count the replaced state");
    end

    // Command with its step status, overrun bit set
    packets = rx_packets;
    step_event(3'b001, 1'b1, command);
    @(negedge clk_core);
    if (cmd_data !== command) begin
      fail("cmd_data not loaded");
    end
    wait_packets(packets + 1);
    if (rx_step_status.size() == 0 || rx_step_status[$] !== expected_status(4'b1001, 8'h80, command, state_b)) begin
      fail($sformatf("STEP_STATUS payload wrong for a sent command with an overrun: %h", rx_step_status[$]));
    end

    // A state in the cycle of a step start stays waiting, with no overrun
    offer_state(state_a, 8'h02);
    fork
      offer_state(state_c, 8'h04);
      begin
        @(negedge clk_core);
        @(negedge clk_core);
        step_latch <= 1'b1;
        @(negedge clk_core);
        step_latch <= 1'b0;
      end
    join
    @(negedge clk_core);
    if (sample_state !== state_a || !state_waiting) begin
      fail("step start with a capture in the same cycle");
    end

    // Failed step: no command words, no overrun bit
    packets = rx_packets;
    step_event(3'b010, 1'b0, 64'd0);
    wait_packets(packets + 1);
    if (rx_step_status[$] !== expected_status(4'b0010, 8'h02, 64'd0, state_a)) begin
      fail("STEP_STATUS payload wrong for a failed step");
    end
    if (cmd_data !== command) begin
      fail("cmd_data changed without cmd_load");
    end

    // Drop empties the capture register, also against a capture in the same cycle
    @(negedge clk_core);
    state_drop <= 1'b1;
    @(negedge clk_core);
    state_drop <= 1'b0;
    @(negedge clk_core);
    if (state_waiting) begin
      fail("state_drop did not empty the capture register");
    end
    fork
      offer_state(state_b, 8'h08);
      begin
        @(negedge clk_core);
        @(negedge clk_core);
        state_drop <= 1'b1;
        @(negedge clk_core);
        state_drop <= 1'b0;
      end
    join
    @(negedge clk_core);
    if (state_waiting) begin
      fail("a capture won over state_drop");
    end
    read_reg(50, value);
    if (value != 32'(overruns + 1)) begin
      fail("OVERRUN_COUNT counted a drop or a step start");
    end

    // PREP_DONE and MEMORY_LOST
    packets = rx_packets;
    step_count <= 32'h0000_0123;
    @(negedge clk_core);
    ev_prep_done <= 1'b1;
    @(negedge clk_core);
    ev_prep_done <= 1'b0;
    ev_memory_lost <= 1'b1;
    @(negedge clk_core);
    ev_memory_lost <= 1'b0;
    wait_packets(packets + 2);
    if (rx_prep_done.size() == 0 || rx_prep_done[$] !== 32'h0000_0123) begin
      fail("PREP_DONE payload");
    end
    if (rx_memory_lost != 1) begin
      fail("MEMORY_LOST missing");
    end
    capture_enable <= 1'b0;
  endtask

  // Order of pending kinds and STATUS_LOST while the host holds off
  task automatic test_status_order();
    logic [31:0] value;
    int lost;
    int first;

    read_reg(53, value);
    lost = int'(value);
    rx_mode = 2;
    repeat (4) @(posedge clk_fabric);
    first = rx_types.size();
    step_event(3'b100, 1'b0, 64'd0);
    step_event(3'b100, 1'b0, 64'd0);
    send_word(1'b1, header(CFG_READ, 0, 49));
    @(negedge clk_core);
    ev_prep_done <= 1'b1;
    @(negedge clk_core);
    ev_prep_done <= 1'b0;
    @(negedge clk_core);
    ev_prep_done <= 1'b1;
    @(negedge clk_core);
    ev_prep_done <= 1'b0;
    ev_memory_lost <= 1'b1;
    @(negedge clk_core);
    ev_memory_lost <= 1'b0;
    repeat (30) @(posedge clk_fabric);
    rx_mode = 0;
    wait_packets(rx_packets + 5);
    wait_idle();
    if (rx_types.size() != first + 5) begin
      fail($sformatf("%0d packets after the hold, expected 5", rx_types.size() - first));
    end else if (rx_types[first] != STEP_STATUS || rx_types[first + 1] != MEMORY_LOST || rx_types[first + 2] != STEP_STATUS
                 || rx_types[first + 3] != PREP_DONE || rx_types[first + 4] != READ_DATA) begin
      fail($sformatf("pending order %0d %0d %0d %0d %0d", rx_types[first], rx_types[first + 1], rx_types[first + 2],
                     rx_types[first + 3], rx_types[first + 4]));
    end
    read_reg(53, value);
    if (value != 32'(lost + 1)) begin
      fail($sformatf("STATUS_LOST rose by %0d, expected 1", int'(value) - lost));
    end
  endtask

  // Mixed traffic with back-pressure both ways
  task automatic test_traffic();
    tx_gaps = 1'b1;
    rx_mode = 1;
    grant_delay_max = 9;
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(5))
        0: send_memory(1'b0, 1'b1, -1);
        1: send_memory(1'b1, 1'b0, -1);
        2: check_reg($urandom_range(1, 32));
        default: write_reg($urandom_range(1, 32), unique_value(i));
      endcase
      if (i % 8 == 0) begin
        step_event(3'b001, 1'b1, {2{unique_value(i)}});
      end
    end
    for (int address = 1; address <= 32; address++) begin
      check_reg(address);
    end
    wait_idle();
    tx_gaps = 1'b0;
    rx_mode = 0;
  endtask

  // Memory test across memory packets. An open packet, a header held for the grant and a header
  // taken during memory test are discarded: no write after memory test starts, no end pulse, one
  // count for the packet and one for each later payload word.
  task automatic memory_test_for(int cycles);
    @(negedge clk_core);
    memory_test <= 1'b1;
    repeat (cycles) @(negedge clk_core);
    memory_test <= 1'b0;
    repeat (3) @(negedge clk_core);
  endtask

  task automatic test_memory_test_cut();
    logic [31:0] value;
    int base;
    int packet;
    int writes;
    realtime start;

    read_reg(51, value);
    base = int'(value);
    grant_delay_max = 0;

    // REFERENCE open with 30 words written
    writes = mem_writes;
    packet = mem_packet_warm.size();
    send_memory(1'b0, 1'b0, 30);
    start = $realtime;
    while (mem_writes < writes + 30 && $realtime - start < 20000.0) begin
      @(posedge clk_core);
    end
    if (mem_writes != writes + 30) begin
      fail($sformatf("%0d of 30 words of a REFERENCE written", mem_writes - writes));
    end
    repeat (20) @(posedge clk_core);
    memory_test_for(20);
    if (mem_request || mem_busy) begin
      fail("mem_request or mem_busy still high after memory test discarded the open REFERENCE");
    end
    for (int i = 30; i < REFERENCE_LENGTH; i++) begin
      send_word(1'b0, mem_payload[mem_packet_offset[packet] + i]);
    end
    expect_drops(base, 1 + REFERENCE_LENGTH - 30, "REFERENCE cut by memory test after 30 words");
    base += 1 + REFERENCE_LENGTH - 30;

    // WARM_START whose header waits for the grant
    grant_blocked = 1'b1;
    send_memory(1'b1, 1'b1, -1);
    mem_packet_affected[$] = 1'b1;
    start = $realtime;
    while (!mem_request && $realtime - start < 20000.0) begin
      @(posedge clk_core);
    end
    repeat (30) @(posedge clk_core);
    memory_test_for(12);
    if (mem_request || mem_busy) begin
      fail("mem_request or mem_busy still high after memory test discarded a held WARM_START");
    end
    grant_blocked = 1'b0;
    expect_drops(base, 1 + WARM_LENGTH, "WARM_START held for the grant through memory test");
    base += 1 + WARM_LENGTH;

    // REFERENCE whose header is taken during memory test
    @(negedge clk_core);
    memory_test <= 1'b1;
    send_memory(1'b0, 1'b1, -1);
    mem_packet_affected[$] = 1'b1;
    while (tx_queue.size() != 0) begin
      @(posedge clk_fabric);
    end
    repeat (40) @(posedge clk_core);
    expect_drops(base, 1 + REFERENCE_LENGTH, "REFERENCE sent during memory test");
    base += 1 + REFERENCE_LENGTH;
    @(negedge clk_core);
    memory_test <= 1'b0;

    // Whole packets again afterwards
    send_memory(1'b1, 1'b0, -1);
    send_memory(1'b0, 1'b1, -1);
    wait_idle();
    expect_drops(base, 0, "whole packets after memory test");
    if (!mem_complete(mem_packet_warm.size() - 1)) begin
      fail("REFERENCE after memory test not written whole");
    end
  endtask

  // Reports that survive a fabric reset: bit 0 of RESET_STATUS and MEMORY_LOST stay until the host
  // has taken their packet, while a STEP_STATUS is still discarded
  task automatic memory_lost_event();
    memory_test_for(8);
    @(negedge clk_core);
    ev_memory_lost <= 1'b1;
    @(negedge clk_core);
    ev_memory_lost <= 1'b0;
  endtask

  task automatic wait_valid();
    realtime start = $realtime;
    while (pkt_out_valid !== 1'b1 && $realtime - start < 5000.0) begin
      @(posedge clk_fabric);
    end
    if (pkt_out_valid !== 1'b1) begin
      fail("nothing offered with pkt_out_ready low");
    end
    repeat (20) @(posedge clk_fabric);
  endtask

  task automatic test_reports_kept();
    int reports;
    int lost;
    int statuses;
    int first;

    // The report of a core reset, not taken, then a fabric reset: payload 3
    rx_mode = 2;
    reports = rx_reset_count;
    apply_reset(1'b1, 1'b0, RESET_LONG, 0.0);
    wait_valid();
    if (rx_reset_count != reports) begin
      fail("RESET_STATUS taken with pkt_out_ready low");
    end
    apply_reset(1'b0, 1'b1, 0.0, RESET_LONG);
    rx_mode = 0;
    wait_reset_status(reports + 1);
    write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
    wait_idle();

    // MEMORY_LOST offered and not taken, alone and behind a STEP_STATUS, then a fabric reset
    for (int variant = 0; variant < 2; variant++) begin
      rx_mode = 2;
      repeat (4) @(posedge clk_fabric);
      reports = rx_reset_count;
      lost = rx_memory_lost;
      statuses = rx_step_status.size();
      if (variant == 1) begin
        step_event(3'b001, 1'b1, 64'h3F80_0000_3F80_0000);
      end
      memory_lost_event();
      wait_valid();
      first = rx_types.size();
      apply_reset(1'b0, 1'b1, 0.0, RESET_LONG);
      rx_mode = 0;
      wait_reset_status(reports + 1);
      wait_packets(rx_packets + 1);
      repeat (100) @(posedge clk_fabric);
      if (rx_memory_lost != lost + 1 || rx_types.size() != first + 2 || rx_types[first + 1] != MEMORY_LOST) begin
        fail($sformatf("%0d MEMORY_LOST and %0d packets after a fabric reset that discarded one not taken",
                       rx_memory_lost - lost, rx_types.size() - first));
      end
      if (rx_step_status.size() != statuses) begin
        fail("STEP_STATUS sent after a fabric reset that discarded it");
      end
    end

    // Memory test that ends while the packet path is in reset
    reports = rx_reset_count;
    lost = rx_memory_lost;
    first = rx_types.size();
    fork
      apply_reset(1'b0, 1'b1, 0.0, RESET_LONG);
      begin
        repeat (3) @(negedge clk_core);
        memory_lost_event();
      end
    join
    wait_reset_status(reports + 1);
    wait_packets(rx_packets + 1);
    repeat (100) @(posedge clk_fabric);
    if (rx_memory_lost != lost + 1 || rx_types.size() != first + 2 || rx_types[first + 1] != MEMORY_LOST) begin
      fail($sformatf("%0d MEMORY_LOST and %0d packets after a memory test that ended in a fabric reset",
                     rx_memory_lost - lost, rx_types.size() - first));
    end
    write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
    wait_idle();
  endtask

  // Hosts whose ready follows pkt_out_valid, or alternates in either phase
  task automatic test_ready_patterns();
    int packets;
    for (int mode = 0; mode < 3; mode++) begin
      rx_mode = mode == 0 ? 3 : 4;
      repeat (mode + 2) @(posedge clk_fabric);
      for (int address = 1; address <= 8; address++) begin
        check_reg(address);
      end
      packets = rx_packets;
      step_event(3'b001, 1'b1, {2{unique_value(mode)}});
      wait_packets(packets + 1);
    end
    rx_mode = 0;
    wait_idle();
  endtask

  // One reset in mid-traffic, an access right after it, and the checks that follow
  task automatic reset_and_recover(bit core, bit fabric, real core_length, real fabric_length, int salt);
    int expected = rx_reset_count + 1;
    apply_reset(core, fabric, core_length, fabric_length);
    probe_access(salt);
    wait_reset_status(expected);
  endtask

  task automatic test_reset_mid_traffic();
    for (int kind = 0; kind < 3; kind++) begin
      for (int round = 0; round < 4; round++) begin
        tx_gaps = round[0];
        rx_mode = round[1];
        grant_delay_max = 5;
        send_memory(1'b0, 1'b1, -1);
        write_reg(SENTINEL_ADDRESS, unique_value(round));
        step_event(3'b001, 1'b1, {2{unique_value(round)}});
        step_event(3'b001, 1'b1, {2{unique_value(round + 1)}});
        repeat ($urandom_range(5, 90)) @(posedge clk_fabric);
        #($urandom_range(0, 9000) / 1000.0);
        reset_and_recover(kind != 1, kind != 0, RESET_LONG, RESET_LONG, 1000 + round);
        if (kind == 0) begin
          write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
        end
        check_reg(SENTINEL_ADDRESS);
        wait_idle();
      end
    end
    tx_gaps = 1'b0;
    rx_mode = 0;
  endtask

  // A state offered right after a core reset is ignored until the domain is out of reset
  task automatic test_state_after_reset();
    int expected = rx_reset_count + 1;

    capture_enable <= 1'b1;
    apply_reset(1'b1, 1'b0, RESET_MIN, 0.0);
    @(negedge clk_core);
    state_valid <= 1'b1;
    @(negedge clk_core);
    state_valid <= 1'b0;
    repeat (3) @(negedge clk_core);
    if (state_waiting) begin
      fail("state captured while the core domain was in reset");
    end
    repeat (2) @(negedge clk_core);
    offer_state({6{32'h1}}, 8'h10);
    @(negedge clk_core);
    if (!state_waiting) begin
      fail("state not captured after the core reset");
    end
    capture_enable <= 1'b0;
    state_drop <= 1'b1;
    @(negedge clk_core);
    state_drop <= 1'b0;
    wait_reset_status(expected);
    write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
    wait_idle();
  endtask

  // Each reset at every word position of a packet, then a new header at once
  task automatic test_every_position(bit warm, int kind, bit resume);
    int length = warm ? WARM_LENGTH : REFERENCE_LENGTH;
    int start;
    logic [31:0] drops;
    logic [31:0] value;

    read_reg(51, drops);
    for (int position = 0; position <= length + 1; position++) begin
      grant_delay_max = position % 3;
      start = tx_taken;
      send_memory(warm, 1'b1, -1);
      while (tx_taken < start + position) begin
        @(posedge clk_fabric);
      end
      #($urandom_range(0, 9000) / 1000.0);
      if (kind == 0 && !resume) begin
        tx_queue.delete();
      end
      reset_and_recover(kind != 1, kind != 0, RESET_MIN, RESET_MIN, position);
      check_reg(SENTINEL_ADDRESS);
      if (kind != 1) begin
        write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
        drops = '0;
      end

      // A packet discarded by a reset is not a drop
      if (!resume) begin
        read_reg(51, value);
        if (value !== drops) begin
          fail($sformatf("DROP_COUNT %0d after a reset at word %0d, expected %0d", value, position, drops));
        end
      end
      wait_idle();
    end
  endtask

  // Resets at each cycle of a request and its answer crossing both ways
  task automatic test_transfer_sweep(int kind, real core_length, real fabric_length);
    int start;
    logic [31:0] drops;
    logic [31:0] value;

    read_reg(51, drops);
    for (int offset = 0; offset < 48; offset++) begin
      start = tx_taken;
      send_word(1'b1, header(CFG_READ, 0, SENTINEL_ADDRESS));
      while (tx_taken == start) begin
        @(posedge clk_fabric);
      end
      if (kind == 1) begin
        repeat (offset) @(posedge clk_fabric);
      end else begin
        repeat (offset) @(posedge clk_core);
      end
      #(0.37 * (offset % 7));
      reset_and_recover(kind != 1, kind != 0, core_length, fabric_length, offset);
      check_reg(SENTINEL_ADDRESS);
      if (kind != 1) begin
        write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
        drops = '0;
      end

      read_reg(51, value);
      if (value !== drops) begin
        fail($sformatf("DROP_COUNT %0d after a reset at offset %0d, expected %0d", value, offset, drops));
      end
      wait_idle();
    end
  endtask

  // Watchdog
  initial begin
    #(20_000_000.0);
    fail("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    test_power_up();
    $display("power-up done, %0d errors", errors);
    test_registers();
    $display("registers done, %0d errors", errors);
    test_drops();
    test_header_cuts();
    $display("drop rules done, %0d errors", errors);
    test_memory();
    $display("memory port done, %0d errors", errors);
    test_state_and_status();
    test_status_order();
    $display("state and status done, %0d errors", errors);
    test_traffic();
    $display("traffic done, %0d errors", errors);
    test_ready_patterns();
    test_memory_test_cut();
    $display("ready patterns and memory test across memory packets done, %0d errors", errors);
    write_reg(SENTINEL_ADDRESS, 32'h5E47_1E10);
    test_reset_mid_traffic();
    test_state_after_reset();
    test_reports_kept();
    $display("resets in mid-traffic and reports kept done, %0d errors", errors);
    for (int kind = 0; kind < 3; kind++) begin
      test_every_position(1'b1, kind, 1'b0);
    end
    test_every_position(1'b1, 0, 1'b1);
    for (int kind = 0; kind < 2; kind++) begin
      test_every_position(1'b0, kind, kind == 0);
    end
    $display("reset at every word position done, %0d errors", errors);
    for (int kind = 0; kind < 3; kind++) begin
      test_transfer_sweep(kind, RESET_MIN, RESET_MIN);
      test_transfer_sweep(kind, RESET_LONG, RESET_LONG);
    end
    $display("reset sweep over a transfer done, %0d errors", errors);
    $display("recovery to pkt_in_ready: core %0.1f ns, fabric %0.1f ns, both %0.1f ns", recovery_worst[0],
             recovery_worst[1], recovery_worst[2]);
    $display("resets: %0d core, %0d fabric; packets received %0d, cut by resets %0d; memory writes checked %0d",
             core_resets, fabric_resets, rx_packets, rx_partials, mem_writes);
    $display("outbound words taken %0d; bit 0 reported again after a fabric reset right after the take: %0d",
             out_takes, core_report_repeats);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
