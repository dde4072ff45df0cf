// Micro-operation issue of the QP unit: the gradient passes of OFFSET and FEEDBACK.
// Time runs in beats of three cycles, one term of every slot's sum a beat. A pass gives slot s
// the row group q = 3p + s of pass p, so passes 0 to 2 cover three groups and pass 3 only q = 9.
// Group q sits in the lane's north bank for even q and in its south bank for odd q. The state
// below describes the cycle being planned, one cycle ahead of the registered outputs.
module qp_issue
  import nmpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                offset_start,
  input  logic                feedback_start,
  input  logic [1:0]          phase,
  input  logic [7:0]          iterations,
  input  logic [NX-1:0][31:0] ds0,
  output logic                active,

  output logic                uop_valid,
  output lane_uop_t           uop,
  output opnd_src_e           operand_source,
  output logic [31:0]         operand_value,
  output logic [LANE_BITS-1:0] operand_lane,

  output mem_request_t        tbank0_request,
  input  logic [31:0]         tbank0_read_data,
  output mem_request_t        tbank1_request,
  input  logic [31:0]         tbank1_read_data
);

  typedef enum logic [1:0] {
    BEAT_IDLE = 2'd0,
    BEAT_WAIT = 2'd1,
    BEAT_PASS = 2'd2
  } beat_e;

  typedef enum logic [1:0] {
    PASS_OFFSET = 2'd0,
    PASS_FEEDBACK = 2'd1,
    PASS_QP = 2'd2
  } pass_e;

  // Word addresses
  localparam logic [7:0] INPUT_BASE = 8'd126;
  localparam logic [7:0] Y_BASE_0 = 8'd160;
  localparam logic [7:0] Y_BASE_1 = 8'd200;
  localparam logic [7:0] G_WORD = 8'd40;
  localparam logic [5:0] TERMS_GRADIENT = 6'd40;
  localparam logic [5:0] TERMS_FEEDBACK = 6'd6;
  localparam logic [1:0] LAST_PASS = 2'd3;

  // Record of group q in its bank, two groups a record pair
  function automatic logic [7:0] row_base(input logic [3:0] q);
    case (q[3:1])
      3'd1: return 8'd47;
      3'd2: return 8'd94;
      3'd3: return 8'd141;
      3'd4: return 8'd188;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    if ((&value[30:23]) && (value[22:0] != '0)) begin
      return FP_QNAN;
    end
    return {~value[31], value[30:0]};
  endfunction

  // Planned slot and beat boundary
  logic [1:0] slot;
  logic       beat_end;

  assign slot = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  assign beat_end = (slot == 2'd2);

  // Beat state
  beat_e      state;
  pass_e      kind;
  logic [1:0] pass_index;
  logic [5:0] term;
  logic [1:0] wait_beats;
  logic [7:0] iteration;

  beat_e      next_state;
  pass_e      next_kind;
  logic [1:0] next_pass;
  logic [5:0] next_term;
  logic [1:0] next_wait;
  logic [7:0] next_iteration;
  logic [5:0] last_term;

  assign last_term = (kind == PASS_FEEDBACK) ? TERMS_FEEDBACK : TERMS_GRADIENT;
  assign active = (state != BEAT_IDLE);

  // Pass order
  // Passes run back to back. Slot s of the next pass reads group q + 3, which lies in the
  // other bank, in the cycle in which this pass writes group q, so the ports never meet.
  always_comb begin
    next_state = state;
    next_kind = kind;
    next_pass = pass_index;
    next_term = term;
    next_wait = wait_beats;
    next_iteration = iteration;
    case (state)
      BEAT_WAIT: begin
        if (wait_beats == 2'd0) begin
          next_state = BEAT_PASS;
          next_term = '0;
        end else begin
          next_wait = wait_beats - 2'd1;
        end
      end
      BEAT_PASS: begin
        next_term = term + 6'd1;
        if (term == last_term) begin
          next_term = '0;
          next_pass = pass_index + 2'd1;
          if (pass_index == LAST_PASS) begin
            case (kind)
              PASS_OFFSET: begin
                next_state = BEAT_IDLE;
              end
              PASS_FEEDBACK: begin
                next_kind = PASS_QP;
                if (iterations == '0) begin
                  next_state = BEAT_IDLE;
                end
              end
              default: begin
                next_iteration = iteration + 8'd1;
                if (iteration + 8'd1 == iterations) begin
                  next_state = BEAT_IDLE;
                end
              end
            endcase
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BEAT_IDLE;
      kind <= PASS_OFFSET;
      pass_index <= '0;
      term <= '0;
      wait_beats <= '0;
      iteration <= '0;
    end else if (offset_start || feedback_start) begin
      state <= BEAT_WAIT;
      kind <= feedback_start ? PASS_FEEDBACK : PASS_OFFSET;
      pass_index <= '0;
      term <= '0;
      wait_beats <= feedback_start ? 2'd3 : 2'd0;
      iteration <= '0;
    end else if (beat_end) begin
      state <= next_state;
      kind <= next_kind;
      pass_index <= next_pass;
      term <= next_term;
      wait_beats <= next_wait;
      iteration <= next_iteration;
    end
  end

  // Micro-operation of the planned slot
  // Only the fields that change are registered. The mask, the operation and the B operand
  // are the same for every micro-operation of the unit.
  typedef struct packed {
    logic       first;
    logic       last;
    logic       a_one;
    logic       south;
    logic [7:0] bank_raddr;
    logic       wr_bank;
    logic [7:0] bank_waddr;
    logic       to_hub;
    logic       copy;
    logic [3:0] group;
  } planned_t;

  logic       planned;
  logic [3:0] group;
  logic       final_term;
  logic [7:0] first_address;
  logic [7:0] bank_address;
  logic [7:0] bank_next [3];
  logic [7:0] bank_held;
  planned_t   plan;
  planned_t   issued;

  assign planned = (state == BEAT_PASS) && !((pass_index == LAST_PASS) && (slot != 2'd0));
  assign group = 4'(pass_index) * 4'd3 + 4'(slot);
  assign final_term = (term == last_term);
  assign first_address = (kind == PASS_FEEDBACK) ? row_base(group) + G_WORD : row_base(group);

  always_comb begin
    case (slot)
      2'd0: bank_held = bank_next[0];
      2'd1: bank_held = bank_next[1];
      default: bank_held = bank_next[2];
    endcase
  end

  assign bank_address = (term == '0) ? first_address : bank_held;

  always_comb begin
    plan.first = (term == '0);
    plan.last = final_term;
    plan.a_one = (kind == PASS_FEEDBACK) ? (term == '0) : final_term;
    plan.south = group[0];
    plan.bank_raddr = bank_address;
    plan.wr_bank = final_term && (kind != PASS_QP);
    plan.bank_waddr = row_base(group) + G_WORD;
    plan.to_hub = final_term && (kind == PASS_QP);
    plan.copy = iteration[0];
    plan.group = group;
  end

  for (genvar k = 0; k < 3; k++) begin : g_bank_next
    always_ff @(posedge clk) begin
      if (planned && (slot == 2'(k))) begin
        bank_next[k] <= bank_address + 8'd1;
      end
    end
  end

  logic uop_clk;

  clock_gate u_gate_uop (
    .clk(clk),
    .enable(planned),
    .test_enable(scan_en),
    .gated_clk(uop_clk)
  );

  always_ff @(posedge uop_clk) begin
    issued <= plan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
    end else begin
      uop_valid <= planned;
    end
  end

  always_comb begin
    uop = UOP_NOP;
    uop.op = OP_MAC;
    uop.mask = '1;
    uop.first = issued.first;
    uop.last = issued.last;
    uop.a_sel = issued.a_one ? A_ONE : A_OPND;
    uop.b_sel = B_BANK;
    uop.bank_raddr = {issued.south, issued.bank_raddr};
    uop.wr_bank = issued.wr_bank;
    uop.bank_waddr = {issued.south, issued.bank_waddr};
    uop.to_hub = issued.to_hub;
    uop.tag = {5'd0, issued.copy, issued.group};
  end

  // Broadcast operand
  // It is sent with the planned slot 2 of a beat, two cycles after that beat's slot 0.
  logic        operand_needed;
  logic [31:0] operand_next;
  logic        operand_clk;

  always_comb begin
    if (kind == PASS_FEEDBACK) begin
      operand_needed = (term != '0);
    end else begin
      operand_needed = !final_term;
    end
    operand_needed = operand_needed && beat_end && (state == BEAT_PASS);
  end

  logic [31:0] ds0_word;

  always_comb begin
    case (term[2:0])
      3'd2: ds0_word = ds0[1];
      3'd3: ds0_word = ds0[2];
      3'd4: ds0_word = ds0[3];
      3'd5: ds0_word = ds0[4];
      3'd6: ds0_word = ds0[5];
      default: ds0_word = ds0[0];
    endcase
  end

  always_comb begin
    case (kind)
      PASS_OFFSET: operand_next = negate(tbank0_read_data);
      PASS_QP: operand_next = tbank1_read_data;
      default: operand_next = ds0_word;
    endcase
  end

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_needed),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_value <= operand_next;
  end

  logic operand_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sent <= 1'b0;
    end else begin
      operand_sent <= operand_needed;
    end
  end

  assign operand_source = operand_sent ? OPND_VALUE : OPND_HOLD;

  assign operand_lane = '0;

  // Broadcast reads, one beat ahead
  logic       read_needed;
  logic       read_bank_1;
  logic [7:0] read_first;
  logic [7:0] read_address;
  logic [7:0] read_next;

  assign read_needed = beat_end && (next_state == BEAT_PASS) && (next_kind != PASS_FEEDBACK)
                       && (next_term != TERMS_GRADIENT);
  assign read_bank_1 = (next_kind == PASS_QP);

  always_comb begin
    if (next_kind == PASS_OFFSET) begin
      read_first = INPUT_BASE;
    end else begin
      read_first = next_iteration[0] ? Y_BASE_1 : Y_BASE_0;
    end
  end

  assign read_address = (next_term == '0) ? read_first : read_next;

  always_ff @(posedge clk) begin
    if (read_needed) begin
      read_next <= read_address + 8'd1;
    end
  end

  logic       read_0;
  logic       read_1;
  logic [7:0] read_word;
  logic       read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_0 <= 1'b0;
      read_1 <= 1'b0;
    end else begin
      read_0 <= read_needed && !read_bank_1;
      read_1 <= read_needed && read_bank_1;
    end
  end

  clock_gate u_gate_read (
    .clk(clk),
    .enable(read_needed),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_address;
  end

  always_comb begin
    tbank0_request = MEM_IDLE;
    tbank0_request.request = read_0;
    tbank0_request.address = read_word;
    tbank1_request = MEM_IDLE;
    tbank1_request.request = read_1;
    tbank1_request.address = read_word;
  end

endmodule
