// Status packet writer. Each outbound kind has one pending slot that an event fills
// or replaces, and the writer takes the first pending kind in the fixed order and
// writes its whole packet, one word a cycle, once the outbound buffer has room for
// it. While the path is blocked the slots and the sequence number are cleared, except
// for a core reset and a memory loss, which stay recorded until the host has taken
// the packet that reports them.
module pkt_writer
  import port_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic run,

  // Events
  input  logic fabric_reset_seen,
  input  logic ev_prep_done,
  input  logic [31:0] step_count,
  input  logic ev_step,
  input  logic [3:0] step_status,
  input  logic [63:0] step_cmd,
  input  logic [191:0] sample_state,
  input  logic [7:0] sample_flags,
  input  logic ev_memory_lost,
  input  logic cfg_read,
  input  logic [31:0] read_data,
  output logic [2:0] lost_count_up,

  // Outbound buffer
  input  logic [FIFO_PTR-1:0] out_free,
  input  logic [FIFO_PTR-1:0] out_write_count,
  input  logic [FIFO_PTR-1:0] out_taken_count,
  output logic out_push,
  output logic [FIFO_WORD-1:0] out_word
);

  typedef enum logic [2:0] {
    KIND_NONE = 3'd0,
    KIND_RESET = 3'd1,
    KIND_MEMORY = 3'd2,
    KIND_STEP = 3'd3,
    KIND_PREP = 3'd4,
    KIND_READ = 3'd5
  } kind_e;

  logic reset_core;
  logic reset_fabric;
  logic prep_pending;
  logic step_pending;
  logic read_pending;
  logic memory_pending;
  logic [31:0] prep_word;
  logic [31:0] read_word;
  logic [3:0] step_bits;
  logic [7:0] step_flags;
  logic [63:0] step_command;
  logic [191:0] step_state;
  logic step_clk;
  logic prep_clk;
  logic read_clk;
  logic hold_clk;
  logic sequence_clk;
  kind_e next_kind;
  kind_e active_kind;
  logic [3:0] next_type;
  logic [7:0] next_length;
  logic start;
  logic [11:0] sequence_number;
  logic [3:0] word_index;
  logic [31:0] hold_word;
  logic [31:0] payload_word;
  logic run_q;
  logic run_qq;
  logic path_lost;
  logic reset_open;
  logic memory_open;
  logic [FIFO_PTR-1:0] reset_end;
  logic [FIFO_PTR-1:0] memory_end;
  logic [FIFO_PTR-1:0] reset_left;
  logic [FIFO_PTR-1:0] memory_left;
  logic reset_delivered;
  logic memory_delivered;

  // Pick the first pending kind
  always_comb begin
    next_kind = KIND_NONE;
    next_type = OUT_READ_DATA;
    next_length = LEN_READ_DATA;
    if (reset_core || reset_fabric) begin
      next_kind = KIND_RESET;
      next_type = OUT_RESET_STATUS;
      next_length = LEN_RESET_STATUS;
    end else if (memory_pending) begin
      next_kind = KIND_MEMORY;
      next_type = OUT_MEMORY_LOST;
      next_length = LEN_MEMORY_LOST;
    end else if (step_pending) begin
      next_kind = KIND_STEP;
      next_type = OUT_STEP_STATUS;
      next_length = LEN_STEP_STATUS;
    end else if (prep_pending) begin
      next_kind = KIND_PREP;
      next_type = OUT_PREP_DONE;
      next_length = LEN_PREP_DONE;
    end else if (read_pending) begin
      next_kind = KIND_READ;
    end
  end

  assign start = run && active_kind == KIND_NONE && next_kind != KIND_NONE && next_length < 8'(out_free);

  // Delivery of the reports that must reach the host. A report is out once the
  // host has taken the word that ends it, and the sign of the taken count against
  // that end says so, since the two never lie a whole buffer apart.
  assign reset_left = out_taken_count - reset_end;
  assign memory_left = out_taken_count - memory_end;
  assign reset_delivered = !reset_left[FIFO_PTR-1];
  assign memory_delivered = !memory_left[FIFO_PTR-1];

  // A path reset loses an open report. The taken count crosses through its own
  // synchronizer, so it is given two more cycles after the path stops to catch up.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_q <= 1'b0;
      run_qq <= 1'b0;
    end else begin
      run_q <= run;
      run_qq <= run_q;
    end
  end

  assign path_lost = !run && !run_q && !run_qq;

  // Reset flags outlast a blocked path, since they report it. A core reset sets its own flag.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_core <= 1'b1;
      reset_fabric <= 1'b0;
      reset_open <= 1'b0;
      reset_end <= '0;
    end else begin
      if (start && next_kind == KIND_RESET) begin
        reset_core <= 1'b0;
        reset_fabric <= 1'b0;
        reset_open <= reset_core;
        reset_end <= out_write_count + FIFO_PTR'(LEN_RESET_STATUS + 1);
      end else if (reset_open && reset_delivered) begin
        reset_open <= 1'b0;
      end else if (reset_open && path_lost) begin
        reset_open <= 1'b0;
        reset_core <= 1'b1;
      end
      if (fabric_reset_seen) begin
        reset_fabric <= 1'b1;
      end
    end
  end

  // MEMORY_LOST slot, kept through a blocked path like the reset flags
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      memory_pending <= 1'b0;
      memory_open <= 1'b0;
      memory_end <= '0;
    end else begin
      if (start && next_kind == KIND_MEMORY) begin
        memory_pending <= ev_memory_lost;
        memory_open <= 1'b1;
        memory_end <= out_write_count + FIFO_PTR'(LEN_MEMORY_LOST + 1);
      end else begin
        if (ev_memory_lost) begin
          memory_pending <= 1'b1;
        end
        if (memory_open && memory_delivered) begin
          memory_open <= 1'b0;
        end else if (memory_open && path_lost) begin
          memory_open <= 1'b0;
          memory_pending <= 1'b1;
        end
      end
    end
  end

  // Other slots, freed when their header is written
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prep_pending <= 1'b0;
      step_pending <= 1'b0;
      read_pending <= 1'b0;
    end else if (!run) begin
      prep_pending <= 1'b0;
      step_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      prep_pending <= ev_prep_done || (prep_pending && !(start && next_kind == KIND_PREP));
      step_pending <= ev_step || (step_pending && !(start && next_kind == KIND_STEP));
      read_pending <= cfg_read || (read_pending && !(start && next_kind == KIND_READ));
    end
  end

  // Pending payload words
  clock_gate u_prep_gate (
    .clk(clk_core),
    .enable(run && ev_prep_done || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(prep_clk)
  );

  always_ff @(posedge prep_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prep_word <= '0;
    end else begin
      prep_word <= step_count;
    end
  end

  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(run && cfg_read || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

  // An event that finds its kind still pending replaces it
  assign lost_count_up = run ? 3'(ev_prep_done && prep_pending && !(start && next_kind == KIND_PREP))
                             + 3'(ev_step && step_pending && !(start && next_kind == KIND_STEP))
                             + 3'(cfg_read && read_pending && !(start && next_kind == KIND_READ))
                             + 3'(ev_memory_lost && memory_pending && !(start && next_kind == KIND_MEMORY))
                             : 3'd0;

  // STEP_STATUS payload, its gate open during reset as in the register bank
  clock_gate u_step_gate (
    .clk(clk_core),
    .enable(run && ev_step || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step_bits <= '0;
      step_flags <= '0;
      step_command <= '0;
      step_state <= '0;
    end else begin
      step_bits <= step_status;
      step_flags <= sample_flags;
      step_command <= step_cmd;
      step_state <= sample_state;
    end
  end

  // Packet in progress
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active_kind <= KIND_NONE;
      word_index <= '0;
    end else if (!run) begin
      active_kind <= KIND_NONE;
      word_index <= '0;
    end else if (start) begin
      word_index <= '0;
      active_kind <= next_length == 8'd0 ? KIND_NONE : next_kind;
    end else if (active_kind != KIND_NONE) begin
      word_index <= word_index + 1'b1;
      if (active_kind != KIND_STEP || word_index == 4'(LEN_STEP_STATUS - 1)) begin
        active_kind <= KIND_NONE;
      end
    end
  end

  // Sequence number, cleared while the path is blocked
  clock_gate u_sequence_gate (
    .clk(clk_core),
    .enable(!run || start || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sequence_number <= '0;
    end else if (!run) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // Single payload word of the packet being started
  clock_gate u_hold_gate (
    .clk(clk_core),
    .enable(start || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_word <= '0;
    end else begin
      case (next_kind)
        KIND_RESET: hold_word <= {30'd0, reset_fabric, reset_core};
        KIND_PREP: hold_word <= prep_word;
        default: hold_word <= read_word;
      endcase
    end
  end

  // Outbound words
  always_comb begin
    case (word_index)
      4'd0: payload_word = {28'd0, step_bits};
      4'd1: payload_word = {24'd0, step_flags};
      4'd2: payload_word = step_command[31:0];
      4'd3: payload_word = step_command[63:32];
      4'd4: payload_word = step_state[31:0];
      4'd5: payload_word = step_state[63:32];
      4'd6: payload_word = step_state[95:64];
      4'd7: payload_word = step_state[127:96];
      4'd8: payload_word = step_state[159:128];
      default: payload_word = step_state[191:160];
    endcase
    if (active_kind != KIND_STEP) begin
      payload_word = hold_word;
    end
  end

  assign out_push = start || active_kind != KIND_NONE;
  assign out_word = start ? {1'b1, PKT_SYNC, next_type, next_length, sequence_number}
                          : {1'b0, payload_word};

endmodule
