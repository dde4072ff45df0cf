// Operand broadcast hub between the sequencers and the lane array.
// A micro-operation passes the hub register and one column register on its way to the lanes,
// and the broadcast operand passes the select register and the same column register two
// cycles behind it. The select register takes a sequencer value or one lane's result register,
// which closes the four-register broadcast loop. Finished sums wait in one queue per lane and
// leave through the consumer port, lowest lane first.
module bcast_hub
  import nmpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             uop_valid,
  input  lane_uop_t        uop,
  input  opnd_src_e        operand_source,
  input  logic [31:0]      operand_value,
  input  logic [LANE_BITS-1:0] operand_lane,

  output logic [LANES-1:0] lane_uop_valid,
  output lane_uop_t        lane_uop [LANES],
  output logic [31:0]      lane_operand [LANES],
  input  logic [LANES-1:0] lane_result_valid,
  input  logic [31:0]      lane_result_data [LANES],
  input  logic [9:0]       lane_result_tag [LANES],

  output logic             result_valid,
  output lane_result_t     result,
  input  logic             result_ready
);

  // One column register per lane, each on the spine beside its lane
  localparam int COLUMNS = LANES;

  function automatic logic [LANES-1:0] column_lanes(int column);
    for (int lane = 0; lane < LANES; lane++) begin
      column_lanes[lane] = (lane == column);
    end
  endfunction

  // Micro-operation register
  logic      hub_take;
  logic      hub_valid;
  logic      hub_clk;
  lane_uop_t hub_uop;

  assign hub_take = uop_valid && ((uop.op == OP_MAC) || (uop.op == OP_LOAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= hub_take;
    end
  end

  clock_gate u_gate_uop (
    .clk(clk),
    .enable(hub_take),
    .test_enable(scan_en),
    .gated_clk(hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    hub_uop <= uop;
  end

  // Select register
  logic        select_load;
  logic        select_loaded;
  logic        select_clk;
  logic [31:0] select_next;
  logic [31:0] select_value;

  assign select_load = (operand_source == OPND_VALUE) || (operand_source == OPND_LANE);
  assign select_next = (operand_source == OPND_LANE) ? lane_result_data[operand_lane] : operand_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_loaded <= 1'b0;
    end else begin
      select_loaded <= select_load;
    end
  end

  clock_gate u_gate_select (
    .clk(clk),
    .enable(select_load),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_value <= select_next;
  end

  // Column registers
  // A held micro-op is split by when the lane reads its fields. The bank read address is read
  // only for an operation with a bank operand, and the bank write address and tag only at the
  // last term of a sum that is stored or sent to the hub, so each has a gate of its own.
  typedef struct packed {
    lane_op_e         op;
    logic [LANES-1:0] mask;
    logic             first;
    logic             last;
    a_sel_e           a_sel;
    b_sel_e           b_sel;
    logic [3:0]       ra;
    logic [3:0]       rb;
    logic             wr_rf;
    logic [3:0]       wd;
    logic             wr_bank;
    logic             to_hub;
  } held_control_t;

  logic        bank_read;
  logic        destination;
  logic        column_valid [COLUMNS];
  lane_uop_t   column_uop [COLUMNS];
  logic [31:0] column_operand [COLUMNS];

  assign bank_read = (hub_uop.b_sel == B_BANK);
  assign destination = hub_uop.last && (hub_uop.to_hub || hub_uop.wr_bank);

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic          take;
    logic          valid;
    logic          uop_clk;
    logic          bank_read_clk;
    logic          destination_clk;
    logic          operand_clk;
    held_control_t held_control;
    logic [8:0]    held_bank_raddr;
    logic [8:0]    held_bank_waddr;
    logic [9:0]    held_tag;
    lane_uop_t     held_uop;
    logic [31:0]   held_operand;

    assign take = hub_valid && ((hub_uop.mask & column_lanes(column)) != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= take;
      end
    end

    clock_gate u_gate_uop (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(uop_clk)
    );

    clock_gate u_gate_bank_read (
      .clk(clk),
      .enable(take && bank_read),
      .test_enable(scan_en),
      .gated_clk(bank_read_clk)
    );

    clock_gate u_gate_destination (
      .clk(clk),
      .enable(take && destination),
      .test_enable(scan_en),
      .gated_clk(destination_clk)
    );

    always_ff @(posedge uop_clk) begin
      held_control.op <= hub_uop.op;
      held_control.mask <= hub_uop.mask;
      held_control.first <= hub_uop.first;
      held_control.last <= hub_uop.last;
      held_control.a_sel <= hub_uop.a_sel;
      held_control.b_sel <= hub_uop.b_sel;
      held_control.ra <= hub_uop.ra;
      held_control.rb <= hub_uop.rb;
      held_control.wr_rf <= hub_uop.wr_rf;
      held_control.wd <= hub_uop.wd;
      held_control.wr_bank <= hub_uop.wr_bank;
      held_control.to_hub <= hub_uop.to_hub;
    end

    always_ff @(posedge bank_read_clk) begin
      held_bank_raddr <= hub_uop.bank_raddr;
    end

    always_ff @(posedge destination_clk) begin
      held_bank_waddr <= hub_uop.bank_waddr;
      held_tag <= hub_uop.tag;
    end

    always_comb begin
      held_uop.op = held_control.op;
      held_uop.mask = held_control.mask;
      held_uop.first = held_control.first;
      held_uop.last = held_control.last;
      held_uop.a_sel = held_control.a_sel;
      held_uop.b_sel = held_control.b_sel;
      held_uop.ra = held_control.ra;
      held_uop.rb = held_control.rb;
      held_uop.bank_raddr = held_bank_raddr;
      held_uop.wr_rf = held_control.wr_rf;
      held_uop.wd = held_control.wd;
      held_uop.wr_bank = held_control.wr_bank;
      held_uop.bank_waddr = held_bank_waddr;
      held_uop.to_hub = held_control.to_hub;
      held_uop.tag = held_tag;
    end

    // The select register changes only in a cycle after a load, so the column copy follows it then.
    clock_gate u_gate_operand (
      .clk(clk),
      .enable(select_loaded),
      .test_enable(scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      held_operand <= select_value;
    end

    assign column_valid[column] = valid;
    assign column_uop[column] = held_uop;
    assign column_operand[column] = held_operand;
  end

  // Lane outputs and result queues
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] pop;
  logic [9:0]       head_tag [LANES];
  logic [31:0]      head_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_uop_valid[lane] = column_valid[lane % COLUMNS];
    assign lane_uop[lane] = column_uop[lane % COLUMNS];
    assign lane_operand[lane] = column_operand[lane % COLUMNS];

    result_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .scan_en(scan_en),
      .push(lane_result_valid[lane]),
      .push_tag(lane_result_tag[lane]),
      .push_data(lane_result_data[lane]),
      .head_valid(head_valid[lane]),
      .head_tag(head_tag[lane]),
      .head_data(head_data[lane]),
      .pop(pop[lane])
    );
  end

  // Consumer port
  logic [LANE_BITS-1:0] winner;

  always_comb begin
    winner = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (head_valid[lane]) begin
        winner = LANE_BITS'(lane);
      end
    end
  end

  assign result_valid = (head_valid != '0);
  assign result.lane = winner;
  assign result.tag = head_tag[winner];
  assign result.data = head_data[winner];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = result_valid && result_ready && (winner == LANE_BITS'(lane));
    end
  end

endmodule
