// Command port trace, one line a core clock cycle, for comparing the RTL with a netlist
module cmd_trace (
  input logic        clk_core,
  input logic        cmd_valid,
  input logic [63:0] cmd_data
);

  int     file;
  longint cycle;
  string  path;

  initial begin
    cycle = 0;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "cmd_trace: no +trace=FILE given");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "cmd_trace: cannot write %s", path);
    end
  end

  // Sampled at the falling edge, where RTL and netlist outputs have both settled
  always @(negedge clk_core) begin
    $fwrite(file, "%0d %b %h\n", cycle, cmd_valid, cmd_data);
    cycle++;
  end

  final begin
    $fwrite(file, "end %0d\n", cycle);
    $fclose(file);
  end

endmodule

bind palila_nmpc cmd_trace u_cmd_trace (
  .clk_core(clk_core),
  .cmd_valid(cmd_valid),
  .cmd_data(cmd_data)
);
