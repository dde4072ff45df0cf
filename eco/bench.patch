--- a/tb/palila_tb.sv
+++ b/tb/palila_tb.sv
@@ -576,7 +576,10 @@
   int vector_pos = 1;
 
   task automatic load_vectors();
-    string path = {"tests/cases/bench_", test_name, ".hex"};
+    string folder = "tests/cases";
+    string path;
+    void'($value$plusargs("vectors=%s", folder));
+    path = {folder, "/bench_", test_name, ".hex"};
     foreach (vectors[i]) vectors[i] = '0;
     $readmemh(path, vectors);
     if (vectors[0][31:24] != KIND_FILE || vectors[0][15:0] < 2 || vectors[0][15:0] > VECTOR_WORDS)
@@ -1953,6 +1956,63 @@
     test_name = "port_repairs";
   endtask
 
+  // Flag 0 halves node 0's steering bounds for its own sample only, with the bounds latched at
+  // the step start. The vectors' own checks make sure that each step tells a wrong detail apart.
+  task automatic run_halved_steering();
+    step_t step;
+    int bounds;
+    longint prep_cycle;
+    longint offered;
+    longint written;
+    longint done;
+    logic [31:0] value;
+
+    power_up();
+    take_setup();
+    send_setup();
+
+    // Flag 0 set, then clear
+    for (int n = 1; n <= 2; n++) begin
+      step = take_step();
+      step_after_prep(step, $sformatf("step %0d, flag 0 %s", n, step.flags[0] ? "set" : "clear"), offered, done);
+    end
+
+    // New bounds written during the QP of a flagged step
+    step = take_step();
+    bounds = take_record(KIND_CONFIG);
+    expect_prep_done(prep_cycle);
+    offer_now(step, offered);
+    steps_started++;
+    fork
+      begin
+        wait_core(300);
+        send_config(bounds);
+        read_reg(vectors[bounds + 2][11:0], value);
+        if (value !== vectors[bounds + 3]) fail("bound write not read back");
+        written = core_cycle;
+      end
+      check_step(step, "step 3, bounds written during its QP", -1, done);
+    join
+    if (done < written) fail("step 3 ended before the bound write was done");
+
+    // The new bounds, halved
+    step = take_step();
+    step_after_prep(step, "step 4, new bounds", offered, done);
+
+    // Bounds written while waiting, in force for the next step
+    bounds = take_record(KIND_CONFIG);
+    step = take_step();
+    expect_prep_done(prep_cycle);
+    send_config(bounds);
+    read_reg(vectors[bounds + 2][11:0], value);
+    if (value !== vectors[bounds + 3]) fail("bound write not read back");
+    offer_now(step, offered);
+    steps_started++;
+    check_step(step, "step 5, bounds written while waiting", -1, done);
+    expect_reg(REG_STEP_COUNT, 32'd5);
+    expect_reg(REG_FAIL_COUNT, 32'd0);
+  endtask
+
   // Watchdog and run selection
   localparam real WATCHDOG_US = 3000.0;
 
@@ -1985,6 +2045,7 @@
       "bist": run_bist();
       "fp_edges": run_fp_edges();
       "packets_during_step": run_packets_during_step();
+      "halved_steering": run_halved_steering();
       default: fail({"unknown run ", test_name});
     endcase
 
