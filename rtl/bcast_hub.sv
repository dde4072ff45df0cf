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

  // Parts of a held micro-op
  // The hub register and each column register keep a micro-op in four parts, each on a gate of
  // its own, because the lane reads some fields for few operations only: the register file
  // indices for a MAC that reads the register file, the bank read address for a bank operand,
  // and the bank write address and tag at the last term of a sum that is stored or sent here.
  typedef struct packed {
    lane_op_e         op;
    logic [LANES-1:0] mask;
    logic             first;
    logic             last;
    a_sel_e           a_sel;
    b_sel_e           b_sel;
    logic             wr_rf;
    logic [3:0]       wd;
    logic             wr_bank;
    logic             to_hub;
  } control_t;

  typedef struct packed {
    logic [3:0] ra;
    logic [3:0] rb;
  } reads_t;

  typedef struct packed {
    logic [8:0] bank_waddr;
    logic [9:0] tag;
  } destination_t;

  function automatic logic reads_register(input lane_uop_t value);
    return (value.op != OP_LOAD) && ((value.a_sel == A_RF) || (value.b_sel == B_RF));
  endfunction

  function automatic logic reads_bank(input lane_uop_t value);
    return (value.b_sel == B_BANK);
  endfunction

  function automatic logic needs_destination(input lane_uop_t value);
    return value.last && (value.to_hub || value.wr_bank);
  endfunction

  function automatic control_t control_of(input lane_uop_t value);
    control_of.op = value.op;
    control_of.mask = value.mask;
    control_of.first = value.first;
    control_of.last = value.last;
    control_of.a_sel = value.a_sel;
    control_of.b_sel = value.b_sel;
    control_of.wr_rf = value.wr_rf;
    control_of.wd = value.wd;
    control_of.wr_bank = value.wr_bank;
    control_of.to_hub = value.to_hub;
  endfunction

  function automatic lane_uop_t whole_uop(input control_t control, input reads_t reads,
                                          input logic [8:0] bank_raddr, input destination_t destination);
    whole_uop.op = control.op;
    whole_uop.mask = control.mask;
    whole_uop.first = control.first;
    whole_uop.last = control.last;
    whole_uop.a_sel = control.a_sel;
    whole_uop.b_sel = control.b_sel;
    whole_uop.ra = reads.ra;
    whole_uop.rb = reads.rb;
    whole_uop.bank_raddr = bank_raddr;
    whole_uop.wr_rf = control.wr_rf;
    whole_uop.wd = control.wd;
    whole_uop.wr_bank = control.wr_bank;
    whole_uop.bank_waddr = destination.bank_waddr;
    whole_uop.to_hub = control.to_hub;
    whole_uop.tag = destination.tag;
  endfunction

  // Micro-operation register
  logic         hub_take;
  logic         hub_valid;
  logic         hub_clk;
  logic         hub_reads_clk;
  logic         hub_bank_read_clk;
  logic         hub_destination_clk;
  control_t     hub_control;
  reads_t       hub_reads;
  logic [8:0]   hub_bank_raddr;
  destination_t hub_destination;
  lane_uop_t    hub_uop;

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

  clock_gate u_gate_reads (
    .clk(clk),
    .enable(hub_take && reads_register(uop)),
    .test_enable(scan_en),
    .gated_clk(hub_reads_clk)
  );

  clock_gate u_gate_bank_read (
    .clk(clk),
    .enable(hub_take && reads_bank(uop)),
    .test_enable(scan_en),
    .gated_clk(hub_bank_read_clk)
  );

  clock_gate u_gate_destination (
    .clk(clk),
    .enable(hub_take && needs_destination(uop)),
    .test_enable(scan_en),
    .gated_clk(hub_destination_clk)
  );

  always_ff @(posedge hub_clk) begin
    hub_control <= control_of(uop);
  end

  always_ff @(posedge hub_reads_clk) begin
    hub_reads <= {uop.ra, uop.rb};
  end

  always_ff @(posedge hub_bank_read_clk) begin
    hub_bank_raddr <= uop.bank_raddr;
  end

  always_ff @(posedge hub_destination_clk) begin
    hub_destination <= {uop.bank_waddr, uop.tag};
  end

  assign hub_uop = whole_uop(hub_control, hub_reads, hub_bank_raddr, hub_destination);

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
  logic        column_valid [COLUMNS];
  lane_uop_t   column_uop [COLUMNS];
  logic [31:0] column_operand [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic         take;
    logic         valid;
    logic         uop_clk;
    logic         reads_clk;
    logic         bank_read_clk;
    logic         destination_clk;
    logic         operand_clk;
    control_t     held_control;
    reads_t       held_reads;
    logic [8:0]   held_bank_raddr;
    destination_t held_destination;
    lane_uop_t    held_uop;
    logic [31:0]  held_operand;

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

    clock_gate u_gate_reads (
      .clk(clk),
      .enable(take && reads_register(hub_uop)),
      .test_enable(scan_en),
      .gated_clk(reads_clk)
    );

    clock_gate u_gate_bank_read (
      .clk(clk),
      .enable(take && reads_bank(hub_uop)),
      .test_enable(scan_en),
      .gated_clk(bank_read_clk)
    );

    clock_gate u_gate_destination (
      .clk(clk),
      .enable(take && needs_destination(hub_uop)),
      .test_enable(scan_en),
      .gated_clk(destination_clk)
    );

    always_ff @(posedge uop_clk) begin
      held_control <= hub_control;
    end

    always_ff @(posedge reads_clk) begin
      held_reads <= hub_reads;
    end

    always_ff @(posedge bank_read_clk) begin
      held_bank_raddr <= hub_bank_raddr;
    end

    always_ff @(posedge destination_clk) begin
      held_destination <= hub_destination;
    end

    assign held_uop = whole_uop(held_control, held_reads, held_bank_raddr, held_destination);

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
