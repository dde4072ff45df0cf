// West state capture with the per-sample copy, and the east command register
module port_state (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  // West pins
  input  logic [191:0] state_data,
  input  logic [7:0] state_flags,
  input  logic state_valid,

  // East pins
  output logic [63:0] cmd_data,
  output logic cmd_valid,

  // Engine
  input  logic capture_enable,
  input  logic state_drop,
  input  logic step_latch,
  input  logic cmd_load,
  input  logic [63:0] cmd_value,
  input  logic step_reported,
  output logic state_waiting,
  output logic [191:0] sample_state,
  output logic [7:0] sample_flags,
  output logic overrun,
  output logic overrun_pending
);

  logic [191:0] state_data_q;
  logic [7:0] state_flags_q;
  logic state_valid_q;
  logic pin_clk;
  logic [191:0] capture_state;
  logic [7:0] capture_flags;
  logic capture_load;
  logic capture_clk;
  logic sample_clk;
  logic cmd_clk;
  logic [63:0] cmd_data_q;
  logic cmd_valid_q;

  // Pin registers. The word is used only where state_valid_q is set, so it loads with
  // the pin's own valid, whose input delay is then timed at the gate's early clock.
  clock_gate u_pin_gate (
    .clk(clk_core),
    .enable(state_valid || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_data_q <= '0;
      state_flags_q <= '0;
    end else begin
      state_data_q <= state_data;
      state_flags_q <= state_flags;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_valid_q <= 1'b0;
    end else begin
      state_valid_q <= state_valid;
    end
  end

  // Capture register. Each clock gate here is also open during reset, so the first edge
  // clears its registers even where a simulation starts with the reset already low.
  assign capture_load = state_valid_q && capture_enable;

  clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(capture_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_state <= '0;
      capture_flags <= '0;
    end else begin
      capture_state <= state_data_q;
      capture_flags <= state_flags_q;
    end
  end

  // A drop wins over a capture in the same cycle, and a step start frees the register for it
  assign overrun = capture_load && state_waiting && !step_latch && !state_drop;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_waiting <= 1'b0;
      overrun_pending <= 1'b0;
    end else begin
      state_waiting <= !state_drop && (capture_load || (state_waiting && !step_latch));
      overrun_pending <= overrun || (overrun_pending && !step_reported);
    end
  end

  // Sample register
  clock_gate u_sample_gate (
    .clk(clk_core),
    .enable(step_latch || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_state <= '0;
      sample_flags <= '0;
    end else begin
      sample_state <= capture_state;
      sample_flags <= capture_flags;
    end
  end

  // Command register at the east pins
  clock_gate u_cmd_gate (
    .clk(clk_core),
    .enable(cmd_load || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_data_q <= '0;
    end else begin
      cmd_data_q <= cmd_value;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_load;
    end
  end

  // East pins, also masked by the reset level, as the north pins are
  assign cmd_data = cmd_data_q & {64{rst_core_n}};
  assign cmd_valid = cmd_valid_q && rst_core_n;

endmodule
