// Host registers, their working copies and the counters that the port keeps
module port_regs
  import port_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  // Access from the decoder
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] read_data,

  // Working copies
  input  logic prep_latch,
  input  logic step_latch,
  output prep_cfg_t prep_cfg,
  output step_cfg_t step_cfg,
  output logic run,

  // Counted events
  input  logic overrun,
  input  logic [1:0] drop_count_up,
  input  logic [2:0] lost_count_up,

  // Engine figures for reading back
  input  logic [31:0] engine_status,
  input  logic [31:0] step_count,
  input  logic [31:0] fail_count
);

  localparam int BANK_WORDS = PREP_WORDS + STEP_WORDS;

  logic [BANK_WORDS-1:0][31:0] bank_word;
  logic [BANK_WORDS:0][31:0] bank_read;
  logic [7:0] qp_iters;
  logic [31:0] overrun_count;
  logic [31:0] drop_count;
  logic [31:0] status_lost;
  logic prep_clk;
  logic step_clk;
  logic qp_iters_clk;
  logic overrun_clk;
  logic drop_clk;
  logic lost_clk;

  // CONTROL
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run <= 1'b0;
    end else if (cfg_write && cfg_addr == REG_CONTROL) begin
      run <= cfg_data[0];
    end
  end

  // Model, weight, bound and QP registers from address 0x01, a clock gate each. Every
  // gate is also open during reset, so the first edge clears its registers even where
  // a simulation starts with the reset already low and the asynchronous clear never fires.
  for (genvar i = 0; i < BANK_WORDS; i++) begin : g_bank
    logic word_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk(clk_core),
      .enable(cfg_write && cfg_addr == REG_FIRST_PREP + 12'(i) || !rst_core_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        word_q <= '0;
      end else begin
        word_q <= cfg_data;
      end
    end

    assign bank_word[i] = word_q;
  end

  clock_gate u_qp_iters_gate (
    .clk(clk_core),
    .enable(cfg_write && cfg_addr == REG_QP_ITERS || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(qp_iters_clk)
  );

  always_ff @(posedge qp_iters_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      qp_iters <= QP_ITERS_RESET;
    end else begin
      qp_iters <= cfg_data[7:0];
    end
  end

  // Working copies
  clock_gate u_prep_gate (
    .clk(clk_core),
    .enable(prep_latch || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(prep_clk)
  );

  always_ff @(posedge prep_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prep_cfg <= '0;
    end else begin
      prep_cfg <= bank_word[PREP_WORDS-1:0];
    end
  end

  clock_gate u_step_gate (
    .clk(clk_core),
    .enable(step_latch || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step_cfg <= '0;
    end else begin
      step_cfg <= {qp_iters, bank_word[BANK_WORDS-1:PREP_WORDS]};
    end
  end

  // Counters, each clocked only when it counts
  clock_gate u_overrun_gate (
    .clk(clk_core),
    .enable(overrun || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 32'(overrun);
    end
  end

  clock_gate u_drop_gate (
    .clk(clk_core),
    .enable(drop_count_up != 2'd0 || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'(drop_count_up);
    end
  end

  clock_gate u_lost_gate (
    .clk(clk_core),
    .enable(lost_count_up != 3'd0 || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_lost <= '0;
    end else begin
      status_lost <= status_lost + 32'(lost_count_up);
    end
  end

  // Read back
  assign bank_read = {bank_word, {31'd0, run}};

  always_comb begin
    read_data = '0;
    if (cfg_addr < REG_QP_ITERS) begin
      read_data = bank_read[cfg_addr[4:0]];
    end
    case (cfg_addr)
      REG_QP_ITERS: read_data = {24'd0, qp_iters};
      REG_ENGINE_STATUS: read_data = engine_status;
      REG_STEP_COUNT: read_data = step_count;
      REG_OVERRUN_COUNT: read_data = overrun_count;
      REG_DROP_COUNT: read_data = drop_count;
      REG_FAIL_COUNT: read_data = fail_count;
      REG_STATUS_LOST: read_data = status_lost;
      default: ;
    endcase
  end

endmodule
