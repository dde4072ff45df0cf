// Central sequencer. It orders the phases of a step (model phase,
// condensing, gradient offset, wait, feedback, expansion), owns the engine
// state that the host reads, grants the memories to the packet path between
// steps, and decides after feedback whether the command goes out. Memory test
// stops it at once, and it then waits for the host to reload its data.
module main_seq
  import nmpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host and pins
  input  logic        run,
  input  logic        bist_en,
  input  logic        state_waiting,
  input  logic        mem_request,
  input  logic        mem_busy,
  input  logic        ref_begin,
  input  logic        ref_end,
  input  logic        warm_begin,
  input  logic        warm_end,
  output logic        mem_grant,
  output logic        capture_enable,
  output logic        state_drop,
  output logic        prep_latch,
  output logic        step_latch,

  // phase control
  output logic [2:0]  phase,
  output logic        model_start,
  output logic        model_rollout,
  input  logic        model_done,
  output logic        condense_start,
  input  logic        condense_done,
  output logic        offset_start,
  input  logic        offset_done,
  output logic        feedback_start,
  input  logic        feedback_done,
  output logic        expand_start,
  input  logic        expand_done,
  output logic        stop_all,
  input  logic        nonfinite_seen,
  input  logic        units_busy,

  // command and status
  output logic        cmd_load,
  output logic        ev_prep_done,
  output logic        ev_step,
  output logic [2:0]  step_status,
  output logic        ev_memory_lost,
  output logic [31:0] engine_status,
  output logic [31:0] step_count,
  output logic [31:0] fail_count
);

  // Engine states, as ENGINE_STATUS reports them
  typedef enum logic [2:0] {
    ENGINE_IDLE = 3'd0,
    ENGINE_PREPARE = 3'd1,
    ENGINE_WAIT = 3'd2,
    ENGINE_FEEDBACK = 3'd3,
    ENGINE_EXPAND = 3'd4,
    ENGINE_BIST = 3'd5
  } engine_e;

  // Phases that own the lanes and memories
  typedef enum logic [2:0] {
    PHASE_NONE = 3'd0,
    PHASE_MODEL = 3'd1,
    PHASE_CONDENSE = 3'd2,
    PHASE_OFFSET = 3'd3,
    PHASE_FEEDBACK = 3'd4,
    PHASE_EXPAND = 3'd5,
    PHASE_PACKET = 3'd6
  } phase_e;

  engine_e engine;
  phase_e phase_q;
  logic refs_valid;
  logic warm_valid;
  logic memory_lost;
  logic rollout;
  logic failed;
  logic packet_applied;
  logic warm_applied;
  logic step_active;

  assign phase = phase_q;
  assign mem_grant = (phase_q == PHASE_PACKET);
  assign capture_enable = (engine == ENGINE_PREPARE) || (engine == ENGINE_WAIT)
                       || (engine == ENGINE_FEEDBACK) || (engine == ENGINE_EXPAND);
  assign engine_status = {25'd0, memory_lost, warm_valid, refs_valid, 1'b0, engine};
  assign model_rollout = rollout;

  logic ready_to_prepare;
  // A unit stopped by memory test finishes its phase unseen before the next start
  assign ready_to_prepare = run && refs_valid && warm_valid && !units_busy;

  logic bist_enter;
  assign bist_enter = bist_en && (engine != ENGINE_BIST);

  // Packet grant ends when the packet path drops its busy flag
  logic packet_done;
  assign packet_done = (phase_q == PHASE_PACKET) && !mem_busy && !mem_request;

  // Counter steps, decoded as the state machine below takes them
  logic step_begin;
  logic step_failed;
  logic step_count_clk;
  logic fail_count_clk;

  assign step_begin = !bist_enter && (engine == ENGINE_WAIT) && (phase_q != PHASE_PACKET)
                   && !mem_request && run && state_waiting;
  assign step_failed = !bist_enter && (engine == ENGINE_FEEDBACK) && feedback_done
                    && (failed || nonfinite_seen);

  clock_gate u_step_count_gate (
    .clk(clk),
    .enable(step_begin || !rst_n),
    .test_enable(scan_en),
    .gated_clk(step_count_clk)
  );

  always_ff @(posedge step_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= 32'd0;
    end else begin
      step_count <= step_count + 32'd1;
    end
  end

  clock_gate u_fail_count_gate (
    .clk(clk),
    .enable(step_failed || !rst_n),
    .test_enable(scan_en),
    .gated_clk(fail_count_clk)
  );

  always_ff @(posedge fail_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= 32'd0;
    end else begin
      fail_count <= fail_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      phase_q <= PHASE_NONE;
      refs_valid <= 1'b0;
      warm_valid <= 1'b0;
      memory_lost <= 1'b0;
      rollout <= 1'b1;
      failed <= 1'b0;
      packet_applied <= 1'b0;
      warm_applied <= 1'b0;
      step_active <= 1'b0;
      model_start <= 1'b0;
      condense_start <= 1'b0;
      offset_start <= 1'b0;
      feedback_start <= 1'b0;
      expand_start <= 1'b0;
      prep_latch <= 1'b0;
      step_latch <= 1'b0;
      state_drop <= 1'b0;
      stop_all <= 1'b0;
      cmd_load <= 1'b0;
      ev_prep_done <= 1'b0;
      ev_step <= 1'b0;
      step_status <= 3'd0;
      ev_memory_lost <= 1'b0;
    end else begin
      model_start <= 1'b0;
      condense_start <= 1'b0;
      offset_start <= 1'b0;
      feedback_start <= 1'b0;
      expand_start <= 1'b0;
      prep_latch <= 1'b0;
      step_latch <= 1'b0;
      state_drop <= 1'b0;
      stop_all <= 1'b0;
      cmd_load <= 1'b0;
      ev_prep_done <= 1'b0;
      ev_step <= 1'b0;
      ev_memory_lost <= 1'b0;

      // stored data validity
      if (ref_begin) begin
        refs_valid <= 1'b0;
      end
      if (ref_end) begin
        refs_valid <= 1'b1;
        packet_applied <= 1'b1;
      end
      if (warm_begin) begin
        warm_valid <= 1'b0;
      end
      if (warm_end) begin
        warm_valid <= 1'b1;
        warm_applied <= 1'b1;
        packet_applied <= 1'b1;
      end

      // non-finite results of the preparation and the feedback
      if (nonfinite_seen && ((engine == ENGINE_PREPARE) || (engine == ENGINE_FEEDBACK))) begin
        failed <= 1'b1;
      end

      if (bist_enter) begin
        // memory test stops every phase in the next cycle
        engine <= ENGINE_BIST;
        phase_q <= PHASE_NONE;
        stop_all <= 1'b1;
        state_drop <= 1'b1;
        if (step_active) begin
          ev_step <= 1'b1;
          step_status <= 3'b100;
          step_active <= 1'b0;
        end
      end else begin
        case (engine)
          ENGINE_IDLE: begin
            if (phase_q == PHASE_PACKET) begin
              if (packet_done) begin
                phase_q <= PHASE_NONE;
                packet_applied <= 1'b0;
                warm_applied <= 1'b0;
              end
            end else if (mem_request) begin
              phase_q <= PHASE_PACKET;
            end else if (ready_to_prepare) begin
              engine <= ENGINE_PREPARE;
              phase_q <= PHASE_MODEL;
              rollout <= 1'b1;
              failed <= 1'b0;
              prep_latch <= 1'b1;
              model_start <= 1'b1;
            end
          end

          ENGINE_PREPARE: begin
            case (phase_q)
              PHASE_MODEL: begin
                if (model_done) begin
                  phase_q <= PHASE_CONDENSE;
                  rollout <= 1'b0;
                  condense_start <= 1'b1;
                end
              end
              PHASE_CONDENSE: begin
                if (condense_done) begin
                  phase_q <= PHASE_OFFSET;
                  offset_start <= 1'b1;
                end
              end
              PHASE_OFFSET: begin
                if (offset_done) begin
                  engine <= ENGINE_WAIT;
                  phase_q <= PHASE_NONE;
                  ev_prep_done <= 1'b1;
                end
              end
              default: begin
                phase_q <= PHASE_MODEL;
                model_start <= 1'b1;
              end
            endcase
          end

          ENGINE_WAIT: begin
            if (phase_q == PHASE_PACKET) begin
              if (packet_done) begin
                // new references or warm start make the prepared data stale
                phase_q <= PHASE_NONE;
                packet_applied <= 1'b0;
                warm_applied <= 1'b0;
                if (packet_applied || !(refs_valid && warm_valid)) begin
                  if (ready_to_prepare) begin
                    engine <= ENGINE_PREPARE;
                    phase_q <= PHASE_MODEL;
                    rollout <= rollout || warm_applied;
                    failed <= 1'b0;
                    prep_latch <= 1'b1;
                    model_start <= 1'b1;
                  end else begin
                    engine <= ENGINE_IDLE;
                  end
                end
              end
            end else if (mem_request) begin
              phase_q <= PHASE_PACKET;
            end else if (!run) begin
              engine <= ENGINE_IDLE;
            end else if (state_waiting) begin
              engine <= ENGINE_FEEDBACK;
              phase_q <= PHASE_FEEDBACK;
              step_latch <= 1'b1;
              feedback_start <= 1'b1;
              step_active <= 1'b1;
            end
          end

          ENGINE_FEEDBACK: begin
            if (feedback_done) begin
              step_active <= 1'b0;
              ev_step <= 1'b1;
              if (failed || nonfinite_seen) begin
                step_status <= 3'b010;
                rollout <= 1'b1;
                if (run) begin
                  engine <= ENGINE_PREPARE;
                  phase_q <= PHASE_MODEL;
                  failed <= 1'b0;
                  prep_latch <= 1'b1;
                  model_start <= 1'b1;
                end else begin
                  engine <= ENGINE_IDLE;
                  phase_q <= PHASE_NONE;
                end
              end else begin
                step_status <= 3'b001;
                cmd_load <= 1'b1;
                engine <= ENGINE_EXPAND;
                phase_q <= PHASE_EXPAND;
                expand_start <= 1'b1;
              end
            end
          end

          ENGINE_EXPAND: begin
            if (expand_done) begin
              if (run) begin
                engine <= ENGINE_PREPARE;
                phase_q <= PHASE_MODEL;
                failed <= 1'b0;
                prep_latch <= 1'b1;
                model_start <= 1'b1;
              end else begin
                engine <= ENGINE_IDLE;
                phase_q <= PHASE_NONE;
              end
            end
          end

          ENGINE_BIST: begin
            if (!bist_en) begin
              engine <= ENGINE_IDLE;
              phase_q <= PHASE_NONE;
              refs_valid <= 1'b0;
              warm_valid <= 1'b0;
              memory_lost <= 1'b1;
              rollout <= 1'b1;
              ev_memory_lost <= 1'b1;
            end
          end

          default: begin
            engine <= ENGINE_IDLE;
            phase_q <= PHASE_NONE;
          end
        endcase
      end

      // memory lost ends when both stores are whole again
      if (memory_lost && refs_valid && warm_valid) begin
        memory_lost <= 1'b0;
      end
    end
  end

endmodule
