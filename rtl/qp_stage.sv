// Projection and momentum stage of the QP unit, shared by all 40 rows.
// It takes one element a beat, always in phase 1, and gives every multiply, add and bank
// access of an element a fixed phase, which leaves phase 2 of u_tbank_1 to the broadcast reads.
// A gradient from the hub gives z = clamp(y - step grad) and y = z + beta (z - z_old).
// A start element gives ds0[i] = x[i] - s_0[i] or the first iterate z = y = clamp(u).
module qp_stage
  import nmpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                feedback_start,
  input  logic                feedback_active,
  input  logic [1:0]          phase,
  input  logic [NX*32-1:0]    sample_state,
  input  step_cfg_t           step_cfg,
  output logic [NX-1:0][31:0] ds0,
  output logic [63:0]         cmd_value,
  output logic                nonfinite,
  output logic                idle,

  input  logic                result_valid,
  input  lane_result_t        result,
  output logic                result_ready,

  output mem_request_t        tbank0_request,
  input  logic [31:0]         tbank0_read_data,
  output mem_request_t        tbank1_request,
  input  logic [31:0]         tbank1_read_data
);

  typedef enum logic [1:0] {
    ELEMENT_DS0 = 2'd0,
    ELEMENT_START = 2'd1,
    ELEMENT_QP = 2'd2
  } element_e;

  typedef struct packed {
    logic       valid;
    element_e   kind;
    logic [5:0] index;
    logic       copy;
  } element_t;

  // Word addresses
  localparam logic [7:0] INPUT_BASE = 8'd126;
  localparam logic [7:0] Z_BASE = 8'd166;
  localparam logic [7:0] Y_BASE_0 = 8'd160;
  localparam logic [7:0] Y_BASE_1 = 8'd200;
  localparam int STAGES = 7;
  localparam logic [5:0] START_ELEMENTS = 6'(NX + NV);

  function automatic logic [31:0] negate(input logic [31:0] value);
    if ((&value[30:23]) && (value[22:0] != '0)) begin
      return FP_QNAN;
    end
    return {~value[31], value[30:0]};
  endfunction

  function automatic logic [7:0] y_address(input logic copy, input logic [5:0] row);
    return (copy ? Y_BASE_1 : Y_BASE_0) + 8'(row);
  endfunction

  logic phase_0;
  logic phase_1;
  logic phase_2;

  assign phase_0 = (phase == 2'd0);
  assign phase_1 = (phase == 2'd1);
  assign phase_2 = (phase == 2'd2);

  // Start elements
  // The six ds0 elements and the 40 start iterates follow the start, one a beat.
  logic       start_active;
  logic [5:0] start_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_active <= 1'b0;
      start_count <= '0;
    end else if (feedback_start) begin
      start_active <= 1'b1;
      start_count <= '0;
    end else if (start_active && phase_1) begin
      start_count <= start_count + 6'd1;
      if (start_count == START_ELEMENTS - 6'd1) begin
        start_active <= 1'b0;
      end
    end
  end

  // Element entry
  logic     accept;
  element_t entry;

  assign result_ready = feedback_active && phase_1 && !start_active;
  assign accept = result_valid && result_ready;

  always_comb begin
    entry = '0;
    if (start_active) begin
      entry.valid = 1'b1;
      if (start_count < 6'(NX)) begin
        entry.kind = ELEMENT_DS0;
        entry.index = start_count;
      end else begin
        entry.kind = ELEMENT_START;
        entry.index = start_count - 6'(NX);
      end
    end else if (accept) begin
      entry.valid = 1'b1;
      entry.kind = ELEMENT_QP;
      entry.index = {result.tag[3:0], result.lane};
      entry.copy = result.tag[4];
    end
  end

  // Beat pipeline
  // Stage k holds an element from k beats after its entry, so every step below names the
  // stage and the phase in which it happens.
  element_t element [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        element[k] <= '0;
      end
    end else if (phase_1) begin
      element[1] <= entry;
      for (int k = 2; k <= STAGES; k++) begin
        element[k] <= element[k-1];
      end
    end
  end

  logic qp_1;
  logic qp_2;
  logic qp_3;
  logic qp_4;
  logic qp_5;
  logic qp_6;
  logic qp_7;
  logic ds0_4;
  logic ds0_5;
  logic start_3;
  logic start_4;

  assign qp_1 = element[1].valid && (element[1].kind == ELEMENT_QP);
  assign qp_2 = element[2].valid && (element[2].kind == ELEMENT_QP);
  assign qp_3 = element[3].valid && (element[3].kind == ELEMENT_QP);
  assign qp_4 = element[4].valid && (element[4].kind == ELEMENT_QP);
  assign qp_5 = element[5].valid && (element[5].kind == ELEMENT_QP);
  assign qp_6 = element[6].valid && (element[6].kind == ELEMENT_QP);
  assign qp_7 = element[7].valid && (element[7].kind == ELEMENT_QP);
  assign ds0_4 = element[4].valid && (element[4].kind == ELEMENT_DS0);
  assign ds0_5 = element[5].valid && (element[5].kind == ELEMENT_DS0);
  assign start_3 = element[3].valid && (element[3].kind == ELEMENT_START);
  assign start_4 = element[4].valid && (element[4].kind == ELEMENT_START);

  always_comb begin
    idle = !start_active;
    for (int k = 1; k <= STAGES; k++) begin
      idle = idle && !element[k].valid;
    end
  end

  // Step settings
  logic [31:0] step_negated;

  assign step_negated = negate(step_cfg.qp_step);

  // Shared multiplier and adder
  logic        mul_valid;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic        product_valid;
  logic [31:0] product;
  logic        add_valid;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic        sum_valid;
  logic [31:0] sum;

  logic [31:0] gradient;
  logic [31:0] y_old;
  logic [31:0] z_old;
  logic [31:0] z_new_1;
  logic [31:0] z_new_2;
  logic [31:0] z_new_3;
  logic [31:0] z_step;
  logic [31:0] measured;

  // Multiplier: -step grad in stage 1 phase 1, beta dz in stage 5 phase 0
  always_comb begin
    mul_valid = 1'b0;
    mul_a = step_negated;
    mul_b = gradient;
    if (phase_1 && qp_1) begin
      mul_valid = 1'b1;
    end else if (phase_0 && qp_5) begin
      mul_valid = 1'b1;
      mul_a = step_cfg.qp_beta;
      mul_b = z_step;
    end
  end

  fp_mul u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(mul_valid),
    .a(mul_a),
    .b(mul_b),
    .out_valid(product_valid),
    .p(product)
  );

  // Adder: y + p in stage 2 phase 1, z - z_old or x - s_0 in stage 4 phase 2,
  // z + beta dz in stage 6 phase 0
  always_comb begin
    case (element[4].index[2:0])
      3'd1: measured = sample_state[63:32];
      3'd2: measured = sample_state[95:64];
      3'd3: measured = sample_state[127:96];
      3'd4: measured = sample_state[159:128];
      3'd5: measured = sample_state[191:160];
      default: measured = sample_state[31:0];
    endcase
  end

  always_comb begin
    add_valid = 1'b0;
    add_x = y_old;
    add_y = product;
    if (phase_1 && qp_2) begin
      add_valid = 1'b1;
    end else if (phase_2 && (qp_4 || ds0_4)) begin
      add_valid = 1'b1;
      add_x = ds0_4 ? measured : z_new_1;
      add_y = negate(z_old);
    end else if (phase_0 && qp_6) begin
      add_valid = 1'b1;
      add_x = z_new_3;
    end
  end

  fp_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(add_valid),
    .x(add_x),
    .y(add_y),
    .out_valid(sum_valid),
    .s(sum)
  );

  // Bounds of the row at the projection
  // Row c holds input c mod 2 of node c div 2, for start and QP elements alike.
  logic [5:0]  clamp_row;
  logic [31:0] low;
  logic [31:0] high;

  assign clamp_row = element[3].index;

  always_comb begin
    if (clamp_row[0]) begin
      low = step_cfg.accel_min;
      high = step_cfg.accel_max;
    end else begin
      low = step_cfg.steer_min;
      high = step_cfg.steer_max;
    end
  end

  // Projection
  logic [31:0] clamp_in;
  logic [31:0] clamp_out;
  logic        clamp_take;

  assign clamp_in = start_3 ? z_old : sum;
  assign clamp_take = phase_1 && (qp_3 || start_3);

  qp_clamp u_clamp (
    .value(clamp_in),
    .low(low),
    .high(high),
    .result(clamp_out)
  );

  // Operand registers
  logic gradient_clk;
  logic y_old_clk;
  logic z_old_clk;
  logic z_step_clk;

  clock_gate u_gate_gradient (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient <= result.data;
  end

  clock_gate u_gate_y_old (
    .clk(clk),
    .enable(phase_2 && qp_2),
    .test_enable(scan_en),
    .gated_clk(y_old_clk)
  );

  always_ff @(posedge y_old_clk) begin
    y_old <= tbank1_read_data;
  end

  clock_gate u_gate_z_old (
    .clk(clk),
    .enable(phase_0 && element[3].valid),
    .test_enable(scan_en),
    .gated_clk(z_old_clk)
  );

  always_ff @(posedge z_old_clk) begin
    z_old <= tbank0_read_data;
  end

  clock_gate u_gate_z_step (
    .clk(clk),
    .enable(phase_2 && qp_5),
    .test_enable(scan_en),
    .gated_clk(z_step_clk)
  );

  always_ff @(posedge z_step_clk) begin
    z_step <= sum;
  end

  // z travels three beats to the last add
  logic z_new_1_clk;
  logic z_new_2_clk;
  logic z_new_3_clk;

  clock_gate u_gate_z_new_1 (
    .clk(clk),
    .enable(clamp_take),
    .test_enable(scan_en),
    .gated_clk(z_new_1_clk)
  );

  clock_gate u_gate_z_new_2 (
    .clk(clk),
    .enable(phase_1 && qp_4),
    .test_enable(scan_en),
    .gated_clk(z_new_2_clk)
  );

  clock_gate u_gate_z_new_3 (
    .clk(clk),
    .enable(phase_1 && qp_5),
    .test_enable(scan_en),
    .gated_clk(z_new_3_clk)
  );

  always_ff @(posedge z_new_1_clk) begin
    z_new_1 <= clamp_out;
  end

  always_ff @(posedge z_new_2_clk) begin
    z_new_2 <= z_new_1;
  end

  always_ff @(posedge z_new_3_clk) begin
    z_new_3 <= z_new_2;
  end

  // Measured offset ds0
  for (genvar i = 0; i < NX; i++) begin : g_ds0
    logic        take;
    logic        word_clk;
    logic [31:0] word;

    assign take = phase_2 && ds0_5 && (element[5].index[2:0] == 3'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= sum;
    end

    assign ds0[i] = word;
  end

  // Command, the latest z[0] and z[1]
  for (genvar b = 0; b < NU; b++) begin : g_command
    logic        take;
    logic        word_clk;
    logic [31:0] word;

    assign take = clamp_take && (clamp_row == 6'(b));

    clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= clamp_out;
    end

    assign cmd_value[32*b +: 32] = word;
  end

  // u_tbank_0: reads presented in phase 1, writes in phase 2
  // The read address is set in stage 2 phase 0, the z write in stage 3 phase 1.
  mem_request_t tbank0_next;
  logic         tbank0_clk;

  always_comb begin
    tbank0_next = MEM_IDLE;
    if (phase_0 && element[2].valid) begin
      tbank0_next.request = 1'b1;
      case (element[2].kind)
        ELEMENT_DS0: tbank0_next.address = 8'(element[2].index);
        ELEMENT_START: tbank0_next.address = INPUT_BASE + 8'(element[2].index);
        default: tbank0_next.address = Z_BASE + 8'(element[2].index);
      endcase
    end else if (clamp_take) begin
      tbank0_next.request = 1'b1;
      tbank0_next.write = 1'b1;
      tbank0_next.address = Z_BASE + 8'(element[3].index);
      tbank0_next.write_data = clamp_out;
    end
  end

  // u_tbank_1: y reads presented in phase 0, y writes in phase 1
  mem_request_t tbank1_next;
  logic         tbank1_clk;

  always_comb begin
    tbank1_next = MEM_IDLE;
    if (phase_2 && qp_1) begin
      tbank1_next.request = 1'b1;
      tbank1_next.address = y_address(element[1].copy, element[1].index);
    end else if (phase_0 && start_4) begin
      tbank1_next.request = 1'b1;
      tbank1_next.write = 1'b1;
      tbank1_next.address = y_address(1'b0, element[4].index);
      tbank1_next.write_data = z_new_1;
    end else if (phase_0 && qp_7) begin
      tbank1_next.request = 1'b1;
      tbank1_next.write = 1'b1;
      tbank1_next.address = y_address(!element[7].copy, element[7].index);
      tbank1_next.write_data = sum;
    end
  end

  // Request bits reset, address and data only where a request is made
  logic        tbank0_request_bit;
  logic        tbank0_write_bit;
  logic [7:0]  tbank0_address;
  logic [31:0] tbank0_data;
  logic        tbank1_request_bit;
  logic        tbank1_write_bit;
  logic [7:0]  tbank1_address;
  logic [31:0] tbank1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbank0_request_bit <= 1'b0;
      tbank0_write_bit <= 1'b0;
      tbank1_request_bit <= 1'b0;
      tbank1_write_bit <= 1'b0;
    end else begin
      tbank0_request_bit <= tbank0_next.request;
      tbank0_write_bit <= tbank0_next.write;
      tbank1_request_bit <= tbank1_next.request;
      tbank1_write_bit <= tbank1_next.write;
    end
  end

  clock_gate u_gate_tbank0 (
    .clk(clk),
    .enable(tbank0_next.request),
    .test_enable(scan_en),
    .gated_clk(tbank0_clk)
  );

  always_ff @(posedge tbank0_clk) begin
    tbank0_address <= tbank0_next.address;
    tbank0_data <= tbank0_next.write_data;
  end

  clock_gate u_gate_tbank1 (
    .clk(clk),
    .enable(tbank1_next.request),
    .test_enable(scan_en),
    .gated_clk(tbank1_clk)
  );

  always_ff @(posedge tbank1_clk) begin
    tbank1_address <= tbank1_next.address;
    tbank1_data <= tbank1_next.write_data;
  end

  assign tbank0_request = '{request: tbank0_request_bit, write: tbank0_write_bit,
                            address: tbank0_address, write_data: tbank0_data};
  assign tbank1_request = '{request: tbank1_request_bit, write: tbank1_write_bit,
                            address: tbank1_address, write_data: tbank1_data};

  // Non-finite results
  // The projection needs no check of its own. It gives infinity only from an infinite bound,
  // and then the start iterate and every y are infinite too, so the sum it projects is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonfinite <= 1'b0;
    end else begin
      nonfinite <= (product_valid && nmpc_pkg::nonfinite(product)) || (sum_valid && nmpc_pkg::nonfinite(sum));
    end
  end

endmodule
