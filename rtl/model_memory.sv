// Memory requests of the model evaluator: the trajectory banks and the four sensitivity banks,
// from the microprogram's port fields and from the lane totals that arrive through the hub.
module model_memory
  import nmpc_pkg::*;
  import model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  micro_t       word,
  input  node_info_t   node_info [2],
  input  logic         rollout,

  input  logic [31:0]  add_result,
  input  logic [31:0]  mul_result,
  input  logic [31:0]  tb0_data,

  input  logic         hub_valid,
  input  lane_result_t hub_result,

  output mem_request_t tb0_request,
  output mem_request_t tb1_request,
  output mem_request_t sb_request [4]
);

  // One request from a port field
  function automatic mem_request_t request(port_field_t field, node_info_t info, logic rollout_phase,
                                           logic [31:0] add_value, logic [31:0] mul_value,
                                           logic [31:0] tb0_value);
    logic        holds;
    logic [7:0]  scaled;
    logic [31:0] data;
    mem_request_t out;

    case (field.cond)
      COND_ROLLOUT: holds = rollout_phase;
      COND_ROLLOUT_FIRST: holds = rollout_phase && info.first;
      COND_NOT_FIRST: holds = !info.first;
      default: holds = 1'b1;
    endcase

    case (field.scale)
      SCALE_SIX: scaled = info.six;
      SCALE_TWO: scaled = info.two;
      SCALE_RECORD: scaled = info.record;
      default: scaled = 8'd0;
    endcase

    case (field.data)
      DATA_MUL: data = mul_value;
      DATA_TB0: data = tb0_value;
      default: data = add_value;
    endcase

    out.request = field.valid && info.enable && (holds || !field.write);
    out.write = field.write;
    out.address = (holds ? field.warm_base : field.base) + scaled;
    out.write_data = data;
    return out;
  endfunction

  mem_request_t tb0_next;
  mem_request_t tb1_next;
  mem_request_t scalar_sb;
  node_info_t   sb_info;

  assign tb0_next = request(word.tb0, node_info[word.tb0.carry], rollout, add_result, mul_result, tb0_data);
  assign tb1_next = request(word.tb1, node_info[word.tb1.carry], rollout, add_result, mul_result, tb0_data);
  assign sb_info = node_info[word.sb.carry];
  assign scalar_sb = request(word.sb, sb_info, rollout, add_result, mul_result, tb0_data);

  // Lane totals: lane l holds columns j = 2 + 2l + c (tag bit 8 is c). A_k column j goes to
  // 4i + (j - 2) for lanes 0 and 1, B_k column j - 6 to 24 + 2i + (j - 6) for lane 2.
  logic         total_valid;
  lane_result_t total;
  logic [4:0]   total_node;
  logic [2:0]   total_row;
  logic         total_column;
  logic [7:0]   total_record;
  logic [7:0]   total_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total <= '0;
    end else begin
      total_valid <= hub_valid;
      if (hub_valid) begin
        total <= hub_result;
      end
    end
  end

  assign total_column = total.tag[8];
  assign total_node = total.tag[7:3];
  assign total_row = total.tag[2:0];

  always_comb begin
    case (total_node[4:2])
      3'd1: total_record = 8'd50;
      3'd2: total_record = 8'd100;
      3'd3: total_record = 8'd150;
      3'd4: total_record = 8'd200;
      default: total_record = 8'd0;
    endcase
  end

  assign total_offset = total.lane[1]
                      ? 8'd24 + {4'd0, total_row, total_column}
                      : {3'd0, total_row, total.lane[0], total_column};

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb0_request <= MEM_IDLE;
      tb1_request <= MEM_IDLE;
      for (int bank = 0; bank < 4; bank++) begin
        sb_request[bank] <= MEM_IDLE;
      end
    end else begin
      tb0_request <= word_valid ? tb0_next : MEM_IDLE;
      tb1_request <= word_valid ? tb1_next : MEM_IDLE;
      for (int bank = 0; bank < 4; bank++) begin
        if (total_valid && (total_node[1:0] == 2'(bank))) begin
          sb_request[bank] <= '{request: 1'b1, write: 1'b1, address: total_record + total_offset,
                                write_data: total.data};
        end else if (word_valid && scalar_sb.request && (sb_info.bank == 2'(bank))) begin
          sb_request[bank] <= scalar_sb;
        end else begin
          sb_request[bank] <= MEM_IDLE;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The schedule keeps the lane totals off the cycles in which the microprogram uses their bank
  total_collision : assert property (@(posedge clk) disable iff (!rst_n)
                                     !(total_valid && word_valid && scalar_sb.request
                                       && (sb_info.bank == total_node[1:0])))
    else $error("lane total and microprogram request on one sensitivity bank");
`endif

endmodule
