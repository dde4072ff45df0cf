// One FP32 multiply-add lane with its register file and the ports to its two Hessian banks.
// A micro-operation enters U0 from the hub's column register, reads the register file at U1 and
// the broadcast operand at U2, and then runs through the three-stage multiplier and the
// three-stage adder. A bank read leaves one cycle before U0, straight from the column register,
// because the far bank is a millimetre away; its word is registered here at the end of U1.
// The adder's output register is the result register and also feeds the adder's own y input,
// so the lane carries one running sum in each slot t mod 3.
module nmpc_lane
  import nmpc_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        uop_valid,
  input  lane_uop_t   uop,
  input  logic [31:0] operand,

  output logic        north_request,
  output logic        north_write,
  output logic [7:0]  north_address,
  output logic [31:0] north_write_data,
  input  logic [31:0] north_read_data,

  output logic        south_request,
  output logic        south_write,
  output logic [7:0]  south_address,
  output logic [31:0] south_write_data,
  input  logic [31:0] south_read_data,

  output logic        result_valid,
  output logic [31:0] result_data,
  output logic [9:0]  result_tag,
  output logic        sum_nonfinite
);

  // Fields carried beside the arithmetic
  typedef struct packed {
    logic       last;
    logic       wr_rf;
    logic [3:0] wd;
    logic       wr_bank;
    logic       to_hub;
  } finish_t;

  typedef struct packed {
    logic [8:0] bank_waddr;
    logic [9:0] tag;
  } destination_t;

  typedef struct packed {
    logic       load;
    logic       first;
    a_sel_e     a_sel;
    b_sel_e     b_sel;
    finish_t    finish;
  } issue_t;

  typedef struct packed {
    logic [3:0] ra;
    logic [3:0] rb;
  } reads_t;

  typedef struct packed {
    logic                load;
    logic                first;
    logic                a_operand;
    logic                a_register;
    logic                a_one;
    logic                b_register;
    logic                b_bank;
    logic                b_one;
    finish_t             finish;
  } fetch_t;

  // Stage valids
  logic u0_take;
  logic u0_valid;
  logic u1_valid;
  logic u2_valid;
  logic mul_1_valid;
  logic mul_2_valid;
  logic mul_3_valid;
  logic add_1_valid;
  logic add_2_valid;
  logic add_3_valid;

  issue_t      u0;
  issue_t      u1;
  fetch_t      u2;
  logic [31:0] u2_operand;
  logic [31:0] u2_read_a;
  logic [31:0] u2_read_b;
  logic        multiply;

  // The hub passes only MAC and LOAD on, so the mask bit is all the lane has to check.
  assign u0_take = uop_valid && uop.mask[LANE_INDEX];
  assign multiply = u2_valid && !u2.load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u0_valid <= 1'b0;
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      mul_1_valid <= 1'b0;
      mul_2_valid <= 1'b0;
      mul_3_valid <= 1'b0;
      add_1_valid <= 1'b0;
      add_2_valid <= 1'b0;
      add_3_valid <= 1'b0;
    end else begin
      u0_valid <= u0_take;
      u1_valid <= u0_valid;
      u2_valid <= u1_valid;
      mul_1_valid <= multiply;
      mul_2_valid <= mul_1_valid;
      mul_3_valid <= mul_2_valid;
      add_1_valid <= mul_3_valid;
      add_2_valid <= add_1_valid;
      add_3_valid <= add_2_valid;
    end
  end

  // U0 input register
  issue_t issue;
  logic   u0_bank_south;
  logic   u0_clk;

  assign issue.load = (uop.op == OP_LOAD);
  assign issue.first = uop.first;
  assign issue.a_sel = uop.a_sel;
  assign issue.b_sel = uop.b_sel;
  assign issue.finish.last = uop.last;
  assign issue.finish.wr_rf = uop.wr_rf;
  assign issue.finish.wd = uop.wd;
  assign issue.finish.wr_bank = uop.wr_bank;
  assign issue.finish.to_hub = uop.to_hub;

  clock_gate u_gate_u0 (
    .clk(clk),
    .enable(u0_take),
    .test_enable(scan_en),
    .gated_clk(u0_clk)
  );

  always_ff @(posedge u0_clk) begin
    u0 <= issue;
    u0_bank_south <= uop.bank_raddr[8];
  end

  // Register file indices
  // They are read at U1 and matter only for a MAC that takes an operand from the register file,
  // so they ride through U0 and U1 on gates of their own.
  reads_t u0_reads;
  reads_t u1_reads;
  logic   u0_reads_clk;
  logic   u1_reads_clk;

  clock_gate u_gate_u0_reads (
    .clk(clk),
    .enable(u0_take && (uop.op != OP_LOAD) && ((uop.a_sel == A_RF) || (uop.b_sel == B_RF))),
    .test_enable(scan_en),
    .gated_clk(u0_reads_clk)
  );

  clock_gate u_gate_u1_reads (
    .clk(clk),
    .enable(u0_valid && !u0.load && ((u0.a_sel == A_RF) || (u0.b_sel == B_RF))),
    .test_enable(scan_en),
    .gated_clk(u1_reads_clk)
  );

  always_ff @(posedge u0_reads_clk) begin
    u0_reads <= {uop.ra, uop.rb};
  end

  always_ff @(posedge u1_reads_clk) begin
    u1_reads <= u0_reads;
  end

  // U1
  logic u1_clk;

  clock_gate u_gate_u1 (
    .clk(clk),
    .enable(u0_valid),
    .test_enable(scan_en),
    .gated_clk(u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1 <= u0;
  end

  // Bank word registered at the end of U1
  // The read went out in the cycle before U0, so the capture register beside the macro holds
  // the word during U1, and this register keeps the long bank wire out of the multiplier's cycle.
  logic        u1_bank_south;
  logic        bank_word_clk;
  logic [31:0] u2_bank_word;

  always_ff @(posedge u1_clk) begin
    u1_bank_south <= u0_bank_south;
  end

  clock_gate u_gate_bank_word (
    .clk(clk),
    .enable(u1_valid && (u1.b_sel == B_BANK)),
    .test_enable(scan_en),
    .gated_clk(bank_word_clk)
  );

  always_ff @(posedge bank_word_clk) begin
    u2_bank_word <= u1_bank_south ? south_read_data : north_read_data;
  end

  // Register file read at U1
  // The U1 read sees the writes at the edge that ends the cycle, so its U2 copy holds what
  // a direct read at U2 would return.
  logic [RF_WORDS-1:0] read_select_a;
  logic [RF_WORDS-1:0] read_select_b;
  logic                load_enable;
  logic                sum_enable;
  logic [31:0]         sum;
  logic [31:0]         read_a;
  logic [31:0]         read_b;
  finish_t             add_3;
  destination_t        add_3_destination;

  assign read_select_a = RF_WORDS'(1) << u1_reads.ra;
  assign read_select_b = RF_WORDS'(1) << u1_reads.rb;
  assign load_enable = u2_valid && u2.load;
  assign sum_enable = add_3_valid && add_3.last && add_3.wr_rf;

  lane_regfile u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .load_index(u2.finish.wd),
    .load_data(u2_operand),
    .sum_enable(sum_enable),
    .sum_index(add_3.wd),
    .sum_data(sum),
    .read_select_a(read_select_a),
    .read_data_a(read_a),
    .read_select_b(read_select_b),
    .read_data_b(read_b)
  );

  // U2 and operand registers
  // Operand selects are decoded into one-hot form on the way into U2. The register file words
  // were read at U1, so only a plain AND-OR stands in front of the multiplier.
  fetch_t fetch;
  logic   u2_clk;

  assign fetch.load = u1.load;
  assign fetch.first = u1.first;
  assign fetch.a_operand = (u1.a_sel == A_OPND);
  assign fetch.a_register = (u1.a_sel == A_RF);
  assign fetch.a_one = (u1.a_sel != A_OPND) && (u1.a_sel != A_RF);
  assign fetch.b_register = (u1.b_sel == B_RF);
  assign fetch.b_bank = (u1.b_sel == B_BANK);
  assign fetch.b_one = (u1.b_sel != B_RF) && (u1.b_sel != B_BANK);
  assign fetch.finish = u1.finish;

  clock_gate u_gate_u2 (
    .clk(clk),
    .enable(u1_valid),
    .test_enable(scan_en),
    .gated_clk(u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2 <= fetch;
  end

  // Each operand register loads only for a micro-op that reads it. The broadcast operand is
  // also the data of a LOAD, so its register loads for LOAD as well.
  logic operand_enable;
  logic read_a_enable;
  logic read_b_enable;
  logic operand_clk;
  logic read_a_clk;
  logic read_b_clk;

  assign operand_enable = u1_valid && (u1.load || fetch.a_operand);
  assign read_a_enable = u1_valid && !u1.load && fetch.a_register;
  assign read_b_enable = u1_valid && !u1.load && fetch.b_register;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  clock_gate u_gate_read_a (
    .clk(clk),
    .enable(read_a_enable),
    .test_enable(scan_en),
    .gated_clk(read_a_clk)
  );

  clock_gate u_gate_read_b (
    .clk(clk),
    .enable(read_b_enable),
    .test_enable(scan_en),
    .gated_clk(read_b_clk)
  );

  always_ff @(posedge operand_clk) begin
    u2_operand <= operand;
  end

  always_ff @(posedge read_a_clk) begin
    u2_read_a <= read_a;
  end

  always_ff @(posedge read_b_clk) begin
    u2_read_b <= read_b;
  end

  // Multiplier operands
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;

  assign multiplier_a = ({32{u2.a_operand}} & u2_operand) | ({32{u2.a_register}} & u2_read_a) | ({32{u2.a_one}} & FP_ONE);
  assign multiplier_b = ({32{u2.b_register}} & u2_read_b) | ({32{u2.b_bank}} & u2_bank_word) | ({32{u2.b_one}} & FP_ONE);

  // Multiplier
  logic        product_valid;
  logic [31:0] product;

  fp_mul #(
    .STAGE_GATES(1'b1)
  ) u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(multiply),
    .a(multiplier_a),
    .b(multiplier_b),
    .out_valid(product_valid),
    .p(product)
  );

  // Multiplier-side fields
  logic    mul_1_clk;
  logic    mul_2_clk;
  logic    mul_3_clk;
  logic    mul_1_first;
  logic    mul_2_first;
  logic    mul_3_first;
  finish_t mul_1;
  finish_t mul_2;
  finish_t mul_3;

  clock_gate u_gate_mul_1 (
    .clk(clk),
    .enable(multiply),
    .test_enable(scan_en),
    .gated_clk(mul_1_clk)
  );

  clock_gate u_gate_mul_2 (
    .clk(clk),
    .enable(mul_1_valid),
    .test_enable(scan_en),
    .gated_clk(mul_2_clk)
  );

  clock_gate u_gate_mul_3 (
    .clk(clk),
    .enable(mul_2_valid),
    .test_enable(scan_en),
    .gated_clk(mul_3_clk)
  );

  always_ff @(posedge mul_1_clk) begin
    mul_1_first <= u2.first;
    mul_1 <= u2.finish;
  end

  always_ff @(posedge mul_2_clk) begin
    mul_2_first <= mul_1_first;
    mul_2 <= mul_1;
  end

  always_ff @(posedge mul_3_clk) begin
    mul_3_first <= mul_2_first;
    mul_3 <= mul_2;
  end

  // Accumulate loop
  // The adder's y input is its own output register, which holds the previous term of the
  // same slot exactly three cycles after that term entered. No register may be added here.
  logic [31:0] addend;

  assign addend = mul_3_first ? FP_NEG_ZERO : sum;

  fp_add #(
    .STAGE_GATES(1'b1)
  ) u_add (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(product_valid),
    .x(product),
    .y(addend),
    .out_valid(),
    .s(sum)
  );

  // Adder-side fields
  logic    add_1_clk;
  logic    add_2_clk;
  logic    add_3_clk;
  finish_t add_1;
  finish_t add_2;

  clock_gate u_gate_add_1 (
    .clk(clk),
    .enable(mul_3_valid),
    .test_enable(scan_en),
    .gated_clk(add_1_clk)
  );

  clock_gate u_gate_add_2 (
    .clk(clk),
    .enable(add_1_valid),
    .test_enable(scan_en),
    .gated_clk(add_2_clk)
  );

  clock_gate u_gate_add_3 (
    .clk(clk),
    .enable(add_2_valid),
    .test_enable(scan_en),
    .gated_clk(add_3_clk)
  );

  always_ff @(posedge add_1_clk) begin
    add_1 <= mul_3;
  end

  always_ff @(posedge add_2_clk) begin
    add_2 <= add_1;
  end

  always_ff @(posedge add_3_clk) begin
    add_3 <= add_2;
  end

  // Destinations of finished sums
  // The bank write address and the hub tag are read at the result register alone, and only for
  // the last term of a sum that is stored or sent to the hub. They ride beside the stages in
  // registers of their own, clocked for such a term only.
  localparam int STAGES = 9;

  function automatic logic needs_destination(input finish_t finish);
    return finish.last && (finish.to_hub || finish.wr_bank);
  endfunction

  logic [STAGES-1:0] destination_load;
  destination_t      destination [STAGES + 1];

  assign destination_load[0] = u0_take && needs_destination(issue.finish);
  assign destination_load[1] = u0_valid && needs_destination(u0.finish);
  assign destination_load[2] = u1_valid && needs_destination(u1.finish);
  assign destination_load[3] = multiply && needs_destination(u2.finish);
  assign destination_load[4] = mul_1_valid && needs_destination(mul_1);
  assign destination_load[5] = mul_2_valid && needs_destination(mul_2);
  assign destination_load[6] = mul_3_valid && needs_destination(mul_3);
  assign destination_load[7] = add_1_valid && needs_destination(add_1);
  assign destination_load[8] = add_2_valid && needs_destination(add_2);

  assign destination[0].bank_waddr = uop.bank_waddr;
  assign destination[0].tag = uop.tag;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_destination
    logic         stage_clk;
    destination_t held;

    clock_gate u_gate (
      .clk(clk),
      .enable(destination_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= destination[stage];
    end

    assign destination[stage + 1] = held;
  end

  assign add_3_destination = destination[STAGES];

  // Bank ports
  // Reads are issued from the column register, one cycle ahead of U0. Writes of finished sums
  // leave from the result register, so a read and a write meet on one bank only when the read
  // belongs to an operation nine cycles behind the write's.
  logic early_read;
  logic read_south;
  logic bank_store;
  logic store_south;

  assign early_read = u0_take && (uop.op != OP_LOAD) && (uop.b_sel == B_BANK);
  assign read_south = uop.bank_raddr[8];
  assign bank_store = add_3_valid && add_3.last && add_3.wr_bank;
  assign store_south = add_3_destination.bank_waddr[8];

  assign north_request = (early_read && !read_south) || (bank_store && !store_south);
  assign north_write = bank_store && !store_south;
  assign north_address = (bank_store && !store_south) ? add_3_destination.bank_waddr[7:0] : uop.bank_raddr[7:0];
  assign north_write_data = sum;

  assign south_request = (early_read && read_south) || (bank_store && store_south);
  assign south_write = bank_store && store_south;
  assign south_address = (bank_store && store_south) ? add_3_destination.bank_waddr[7:0] : uop.bank_raddr[7:0];
  assign south_write_data = sum;

  // Finished sums
  assign result_valid = add_3_valid && add_3.last && add_3.to_hub;
  assign result_data = sum;
  assign result_tag = add_3_destination.tag;

  // Non-finite finished sums fail the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_nonfinite <= 1'b0;
    end else begin
      sum_nonfinite <= add_3_valid && add_3.last && nonfinite(sum);
    end
  end

  // Each single port takes a read or a write in one cycle, never both
  north_port_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    !(early_read && !read_south && bank_store && !store_south))
    else $error("lane %0d: north bank read and write in one cycle", LANE_INDEX);

  south_port_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    !(early_read && read_south && bank_store && store_south))
    else $error("lane %0d: south bank read and write in one cycle", LANE_INDEX);

endmodule
