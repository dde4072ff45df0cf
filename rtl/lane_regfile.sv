// Lane operand register file, 16 words in four clock-gated groups.
module lane_regfile
  import nmpc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load_enable,
  input  logic [3:0]  load_index,
  input  logic [31:0] load_data,
  input  logic        sum_enable,
  input  logic [3:0]  sum_index,
  input  logic [31:0] sum_data,

  input  logic [RF_WORDS-1:0] read_select_a,
  output logic [31:0]         read_data_a,
  input  logic [RF_WORDS-1:0] read_select_b,
  output logic [31:0]         read_data_b
);

  localparam int GROUP_WORDS = 4;
  localparam int GROUPS = RF_WORDS / GROUP_WORDS;

  logic [31:0] words [RF_WORDS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = (load_enable && (load_index[3:2] == 2'(group))) || (sum_enable && (sum_index[3:2] == 2'(group)));

    clock_gate u_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar word = 0; word < GROUP_WORDS; word++) begin : g_word
      localparam int INDEX = group * GROUP_WORDS + word;

      logic [31:0] value;

      // A LOAD and a finished sum can land on one word in the same cycle. The LOAD is kept
      // because it was issued six cycles after the sum's last term.
      always_ff @(posedge group_clk) begin
        if (load_enable && (load_index == 4'(INDEX))) begin
          value <= load_data;
        end else if (sum_enable && (sum_index == 4'(INDEX))) begin
          value <= sum_data;
        end
      end

      assign words[INDEX] = value;
    end
  end

  // Read ports, one-hot selects
  logic [31:0] stored_a;
  logic [31:0] stored_b;

  always_comb begin
    stored_a = '0;
    stored_b = '0;
    for (int index = 0; index < RF_WORDS; index++) begin
      stored_a = stored_a | ({32{read_select_a[index]}} & words[index]);
      stored_b = stored_b | ({32{read_select_b[index]}} & words[index]);
    end
  end

  // Write forwarding
  // A read returns the word as it will stand after this cycle's writes, LOAD first, because the
  // lane reads a cycle early and registers the word for its multiplier.
  always_comb begin
    if (load_enable && read_select_a[load_index]) begin
      read_data_a = load_data;
    end else if (sum_enable && read_select_a[sum_index]) begin
      read_data_a = sum_data;
    end else begin
      read_data_a = stored_a;
    end
  end

  always_comb begin
    if (load_enable && read_select_b[load_index]) begin
      read_data_b = load_data;
    end else if (sum_enable && read_select_b[sum_index]) begin
      read_data_b = sum_data;
    end else begin
      read_data_b = stored_b;
    end
  end

endmodule
