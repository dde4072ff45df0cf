--- a/model/nmpc_model.py
+++ b/model/nmpc_model.py
@@ -45,6 +45,7 @@
 COS_C8 = F(1.0 / 40320.0)
 RECIP_C0 = F(48.0 / 17.0)
 RECIP_C1 = F(-32.0 / 17.0)
+HALF = F(0.5)
 
 
 class Flags:
@@ -309,7 +310,15 @@
                      "failed": FLAGS.nonfinite}
         return self.prep
 
-    def feedback(self, x_meas):
+    def element_bounds(self, lo, hi, flags):
+        """Box of every QP element. Flag 0 of the sample halves both steering
+        bounds of node 0 (element 0), each by a multiply with 0.5."""
+        bounds = [(lo[c % NU], hi[c % NU]) for c in range(NV)]
+        if flags & 1:
+            bounds[0] = (mul(lo[0], HALF), mul(hi[0], HALF))
+        return bounds
+
+    def feedback(self, x_meas, flags=0):
         """Gradient, fast-gradient iterations and the command of one step."""
         step_cfg = dict(self.cfg)
         prep = self.prep
@@ -319,11 +328,12 @@
                  for c in range(NV)]
         lo = [step_cfg["STEER_MIN"], step_cfg["ACCEL_MIN"]]
         hi = [step_cfg["STEER_MAX"], step_cfg["ACCEL_MAX"]]
+        bounds = self.element_bounds(lo, hi, flags)
         step = neg(step_cfg["QP_STEP"])
         beta = step_cfg["QP_BETA"]
         iters = step_cfg["QP_ITERS"] & 0xFF
         uvec = [self.inputs[k][b] for k in range(NODES) for b in range(NU)]
-        z = [clamp(uvec[c], lo[c % 2], hi[c % 2]) for c in range(NV)]
+        z = [clamp(uvec[c], *bounds[c]) for c in range(NV)]
         y = list(z)
         for _ in range(iters):
             grad = [lane_dot([(prep["H"][c][r], y[r]) for r in range(NV)] + [(grad0[c], ONE)])
@@ -331,7 +341,7 @@
             z_new = []
             y_new = []
             for c in range(NV):
-                zc = FLAGS.see(clamp(s_add(y[c], s_mul(step, grad[c])), lo[c % 2], hi[c % 2]))
+                zc = FLAGS.see(clamp(s_add(y[c], s_mul(step, grad[c])), *bounds[c]))
                 yc = s_add(zc, s_mul(beta, s_add(zc, neg(z[c]))))
                 z_new.append(zc)
                 y_new.append(yc)
--- a/model/gen_bench_vectors.py
+++ b/model/gen_bench_vectors.py
@@ -13,7 +13,7 @@
 import fp32  # noqa: E402
 import scenario  # noqa: E402
 from bench_probe import ProductProbe, TieProbe, operand_for  # noqa: E402
-from nmpc_model import NODES, REG, Engine  # noqa: E402
+from nmpc_model import HALF, NODES, REG, Engine  # noqa: E402
 
 F = fp32.from_float
 
@@ -34,7 +34,7 @@
 
 SEED = 6450
 RUNS = ("workload", "packets", "reset_fabric", "reset_core", "reset_both",
-        "overrun", "bist", "fp_edges", "packets_during_step", "workload_flagged")
+        "overrun", "bist", "fp_edges", "packets_during_step", "halved_steering", "workload_flagged")
 
 
 class Vectors:
@@ -131,7 +131,7 @@
 
 
 def run_step(vectors, engine, state, flags, label, extra=0):
-    command, failed = engine.feedback(state)
+    command, failed = engine.feedback(state, flags)
     if failed:
         engine.fail_recovery()
         vectors.step(state, flags, FAILED | extra, (0, 0), label + ", fails")
@@ -212,8 +212,9 @@
 
     # DR-03: step A has flag 0 set, and a bound write during its QP must not reach it
     state_a = plant.measure()
-    name, value = bound_that_clips(engine, state_a)
-    command, _ = run_step(vectors, engine, state_a, flags_for(rng, 1), "step A", OVERRUN)
+    flags_a = flags_for(rng, 1)
+    name, value = bound_that_clips(engine, state_a, flags_a)
+    command, _ = run_step(vectors, engine, state_a, flags_a, "step A", OVERRUN)
     vectors.state(plant.measure(), flags_for(rng, 0), "state B, replaced during step A")
     vectors.config([(name, value)], "bound written during step A")
     engine.cfg[name] = value
@@ -226,10 +227,10 @@
     run_step(vectors, engine, plant.measure(), flags_for(rng), "state D, offered as waiting starts")
 
 
-def bound_that_clips(engine, state):
+def bound_that_clips(engine, state, flags):
     """A bound, halfway to step A's command, that would change that command."""
     trial = copy.deepcopy(engine)
-    command, failed = trial.feedback(state)
+    command, failed = trial.feedback(state, flags)
     assert not failed
     for index, (low, high) in enumerate((("STEER_MIN", "STEER_MAX"), ("ACCEL_MIN", "ACCEL_MAX"))):
         value = fp32.to_float(command[index])
@@ -239,7 +240,7 @@
         bound = F(value / 2)
         changed = copy.deepcopy(engine)
         changed.cfg[name] = bound
-        if changed.feedback(state)[0] != command:
+        if changed.feedback(state, flags)[0] != command:
             return name, bound
     raise RuntimeError("no bound changes step A's command")
 
@@ -391,6 +392,109 @@
     engine.warm_inputs = [[F(v) for v in inputs] for _ in range(NODES)]
 
 
+# Flag 0 of a sample halves node 0's steering bounds. Each variant below gets one
+# detail of that wrong, and the run must tell it from the model at the step given.
+
+class NoHalving(Engine):
+    def element_bounds(self, lo, hi, flags):
+        return super().element_bounds(lo, hi, 0)
+
+
+class EveryNode(Engine):
+    def element_bounds(self, lo, hi, flags):
+        bounds = super().element_bounds(lo, hi, 0)
+        if flags & 1:
+            bounds = [(fp32.mul(low, HALF), fp32.mul(high, HALF)) if c % 2 == 0 else (low, high)
+                      for c, (low, high) in enumerate(bounds)]
+        return bounds
+
+
+class BothInputs(Engine):
+    def element_bounds(self, lo, hi, flags):
+        bounds = super().element_bounds(lo, hi, flags)
+        if flags & 1:
+            bounds[1] = (fp32.mul(lo[1], HALF), fp32.mul(hi[1], HALF))
+        return bounds
+
+
+class HeldFlag(Engine):
+    held = 0
+
+    def element_bounds(self, lo, hi, flags):
+        self.held |= flags & 1
+        return super().element_bounds(lo, hi, self.held)
+
+
+class NegativeOnly(Engine):
+    def element_bounds(self, lo, hi, flags):
+        bounds = super().element_bounds(lo, hi, flags)
+        bounds[0] = tuple(half if full & 0x80000000 else full
+                          for half, full in zip(bounds[0], (lo[0], hi[0])))
+        return bounds
+
+
+class LowerOnly(Engine):
+    def element_bounds(self, lo, hi, flags):
+        bounds = super().element_bounds(lo, hi, flags)
+        bounds[0] = (bounds[0][0], hi[0])
+        return bounds
+
+
+class UpperOnly(Engine):
+    def element_bounds(self, lo, hi, flags):
+        bounds = super().element_bounds(lo, hi, flags)
+        bounds[0] = (lo[0], bounds[0][1])
+        return bounds
+
+
+HALVED_BOUNDS = {"STEER_MIN": F(-0.14), "STEER_MAX": F(0.5), "ACCEL_MIN": F(-0.006)}
+BOUNDS_DURING_STEP_3 = (("STEER_MIN", F(-0.5)), ("STEER_MAX", F(-0.16)))
+BOUNDS_BEFORE_STEP_5 = (("STEER_MIN", F(0.02)), ("STEER_MAX", F(0.3)))
+
+
+def halved_steering_steps(vectors, rng, engine_class=Engine, early_write=False):
+    """Five steps, four with flag 0 set, and two bound writes; returns the commands."""
+    xref, uref = scenario.reference(0)
+    state, inputs = scenario.warm_start()
+    probe = Engine(scenario.config(1.0, 0.0, 8), xref, uref, state, inputs)
+    probe.prepare()
+    cfg = scenario.config(*scenario.qp_settings(probe), 8)
+    cfg.update(HALVED_BOUNDS)
+    emit_setup(vectors, cfg, xref, uref, state, inputs)
+    engine = engine_class(cfg, xref, uref, state, inputs)
+    plant = Plant(rng, start_state())
+    commands = []
+    for n, bit0 in enumerate((1, 0, 1, 1, 1), start=1):
+        if n == 5:
+            vectors.config(BOUNDS_BEFORE_STEP_5, "bounds written while waiting for step 5")
+            engine.cfg.update(BOUNDS_BEFORE_STEP_5)
+        if n == 3 and early_write:
+            engine.cfg.update(BOUNDS_DURING_STEP_3)
+        engine.prepare()
+        command, failed = run_step(vectors, engine, plant.measure(), flags_for(rng, bit0),
+                                   "step %d, flag 0 %s" % (n, "set" if bit0 else "clear"))
+        assert not failed
+        commands.append(command)
+        plant.advance(command)
+        if n == 3:
+            vectors.config(BOUNDS_DURING_STEP_3, "bounds written during step 3")
+            engine.cfg.update(BOUNDS_DURING_STEP_3)
+    return commands
+
+
+def halved_steering(vectors, rng):
+    replay = copy.deepcopy(rng)
+    commands = halved_steering_steps(vectors, rng)
+    cases = ((NoHalving, False, 1, "halving"), (BothInputs, False, 1, "acceleration not halved"),
+             (UpperOnly, False, 1, "lower bound halved"), (EveryNode, False, 2, "node 0 alone halved"),
+             (HeldFlag, False, 2, "flag clear in step 2"), (Engine, True, 3, "bounds of step 3 latched at its start"),
+             (LowerOnly, False, 4, "upper bound halved"), (NegativeOnly, False, 5, "positive bound halved"))
+    for engine_class, early_write, step, what in cases:
+        other = halved_steering_steps(Vectors("variant"), copy.deepcopy(replay), engine_class, early_write)
+        if other[:step - 1] != commands[:step - 1] or other[step - 1] == commands[step - 1]:
+            raise RuntimeError("step %d does not show %s" % (step, what))
+
+
 def reset_fabric(vectors, rng):
     engine = setup(vectors, 6)
     plant = Plant(rng, start_state())
@@ -451,7 +555,7 @@
     makers = {"workload": workload, "packets": packets, "reset_fabric": reset_fabric,
               "reset_core": reset_core, "reset_both": reset_core, "overrun": overrun,
               "bist": bist, "fp_edges": fp_edges, "packets_during_step": packets_during_step,
-              "workload_flagged": workload_flagged}
+              "workload_flagged": workload_flagged, "halved_steering": halved_steering}
     for name in args.runs:
         # The flagged workload takes the workload's seed, so that both revisions draw the
         # same samples for it although revision B lists another run before it
