--- a/design.json
+++ b/design.json
@@ -35,6 +35,7 @@
     "rtl/qp_clamp.sv",
     "rtl/qp_issue.sv",
     "rtl/qp_stage.sv",
+    "rtl/qp_steer_bounds.sv",
     "rtl/qp_unit.sv",
     "rtl/reset_sync.sv",
     "rtl/result_queue.sv",
@@ -91,7 +92,8 @@
       "+test=bist",
       "+test=fp_edges",
       "+test=packets_during_step",
-      "+test=workload_flagged"
+      "+test=workload_flagged",
+      "+test=halved_steering"
     ]
   },
   "spec": "doc/plan.rst",
--- a/rtl/palila_nmpc.sv
+++ b/rtl/palila_nmpc.sv
@@ -897,6 +897,7 @@
     .unit_busy(qp_busy),
     .sample_state(sample_state),
     .step_cfg(step_cfg),
+    .steer_halve(sample_flags[0]),
     .cmd_value(cmd_value),
     .uop_valid(qp_uop_valid),
     .uop(qp_uop),
--- a/rtl/qp_stage.sv
+++ b/rtl/qp_stage.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]          phase,
   input  logic [NX*32-1:0]    sample_state,
   input  step_cfg_t           step_cfg,
+  input  logic                steer_halve,
   output logic [NX-1:0][31:0] ds0,
   output logic [63:0]         cmd_value,
   output logic                nonfinite,
@@ -262,13 +263,27 @@
 
   assign clamp_row = element[3].index;
 
+  logic [31:0] steer_low;
+  logic [31:0] steer_high;
+
+  qp_steer_bounds u_steer_bounds (
+    .clk(clk),
+    .rst_n(rst_n),
+    .halve(steer_halve),
+    .index(clamp_row),
+    .steer_min(step_cfg.steer_min),
+    .steer_max(step_cfg.steer_max),
+    .low(steer_low),
+    .high(steer_high)
+  );
+
   always_comb begin
     if (clamp_row[0]) begin
       low = step_cfg.accel_min;
       high = step_cfg.accel_max;
     end else begin
-      low = step_cfg.steer_min;
-      high = step_cfg.steer_max;
+      low = steer_low;
+      high = steer_high;
     end
   end
 
--- a/rtl/qp_unit.sv
+++ b/rtl/qp_unit.sv
@@ -17,6 +17,7 @@
   output logic             unit_busy,
   input  logic [NX*32-1:0] sample_state,
   input  step_cfg_t        step_cfg,
+  input  logic             steer_halve,
   output logic [63:0]      cmd_value,
 
   output logic             uop_valid,
@@ -108,6 +109,7 @@
     .phase(phase),
     .sample_state(sample_state),
     .step_cfg(step_cfg),
+    .steer_halve(steer_halve),
     .ds0(ds0),
     .cmd_value(cmd_value),
     .nonfinite(nonfinite),
--- a/rtl/qp_steer_bounds.sv
+++ b/rtl/qp_steer_bounds.sv
@@ -0,0 +1,80 @@
+// Steering bounds of the projection. In a sample whose flag 0 is set, both are halved for
+// element 0 (node 0), each as a binary32 multiply by 0.5. The bounds feed the clamp's
+// comparators with little time to spare, so the halving is prepared in registers as the
+// bits to clear and to flip, and each bound bit passes one gate. The registers load every
+// cycle from the element at stage 3, two cycles before its clamp. Flag and bounds change
+// only at a step start, when the stage is idle.
+module qp_steer_bounds
+  import nmpc_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        halve,
+  input  logic [5:0]  index,
+  input  logic [31:0] steer_min,
+  input  logic [31:0] steer_max,
+  output logic [31:0] low,
+  output logic [31:0] high
+);
+
+  // Binary32 multiply by 0.5 under the engine's rules, done on the exponent. A result below
+  // 2^-126 is flushed, so exponents 0 and 1 give a signed zero.
+  function automatic logic [31:0] half(input logic [31:0] value);
+    logic [7:0] exponent;
+    exponent = value[30:23];
+    if ((&exponent) && (value[22:0] != '0)) begin
+      return FP_QNAN;
+    end
+    if (&exponent) begin
+      return value;
+    end
+    if (exponent[7:1] == '0) begin
+      return {value[31], 31'd0};
+    end
+    return {value[31], exponent - 8'd1, value[22:0]};
+  endfunction
+
+  // Bits that the halving clears or flips
+  // The fraction is cleared in two halves, each marked only where it has bits to clear.
+  // Synthesis then keeps two registers, and each drives 11 bound bits, not 22.
+  typedef struct packed {
+    logic       sign_clear;
+    logic [8:0] flip;
+    logic       upper_clear;
+    logic       lower_clear;
+  } change_t;
+
+  function automatic change_t change(input logic [31:0] value);
+    logic [31:0] halved;
+    halved = half(value);
+    change.sign_clear = !halved[31];
+    change.flip = halved[30:22] ^ value[30:22];
+    change.upper_clear = (halved[21:0] == '0) && (value[21:11] != '0);
+    change.lower_clear = (halved[21:0] == '0) && (value[10:0] != '0);
+  endfunction
+
+  logic    node_0;
+  change_t low_change;
+  change_t high_change;
+
+  assign node_0 = halve && (index == 6'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      low_change <= '0;
+      high_change <= '0;
+    end else begin
+      low_change <= node_0 ? change(steer_min) : '0;
+      high_change <= node_0 ? change(steer_max) : '0;
+    end
+  end
+
+  function automatic logic [31:0] apply(input logic [31:0] value, input change_t bits);
+    return {value[31] && !bits.sign_clear, value[30:22] ^ bits.flip,
+            value[21:11] & {11{!bits.upper_clear}}, value[10:0] & {11{!bits.lower_clear}}};
+  endfunction
+
+  assign low = apply(steer_min, low_change);
+  assign high = apply(steer_max, high_change);
+
+endmodule
