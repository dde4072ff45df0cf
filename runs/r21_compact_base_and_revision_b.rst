r21: compact derivative, base layout and revision-B trials
==========================================================

The derivative's base was built with the floorplan of run r20 (trial e5) by
``make OUTLINE=compact FLOW_THREADS=8 eco`` through routing, the timing ECO
and the GDS, and revision B on it by ``make OUTLINE=compact
functional-eco-layout``. Sign-off ran on both designs. Release 1.2's two
revisions were rebuilt with the same scripts (``make eco
functional-eco-layout`` and ``make release-defs``) after every change to the
shared scripts below, and their routed DEFs stayed equal to the sums recorded
from run r19.

Base revision
-------------

``signoff run signoff/palila_nmpc_compact.toml --record`` (18 min):

.. code-block:: text

   figures: bench_step_cycles=51922 synth_cells=88904 die_area_um2=3.9273e+06
     core_area_um2=3.7553e+06 cell_area_um2=1.9263e+06 wire_length_um=9.4119e+06
     power_mw=65.346 period_ns=6.45 setup_slack_ns=0.063324 hold_slack_ns=0.050589
   SIGNOFF PASS palila_nmpc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base (r19)
     - compact base
   * - die
     - 2,410.56 x 1,735.02 um
     - 2,340.00 x 1,678.32 um
   * - utilization, at the floorplan and after routing
     - 61.7 %, 65.8 %
     - 65.8 %, 69.7 %
   * - placed cells (fill not counted)
     - 114,401
     - 113,590
   * - setup, func and shift (slow)
     - +0.208, +1.050 ns
     - +0.063, +0.757 ns
   * - hold (fast)
     - +0.058 ns
     - +0.051 ns
   * - insertion at every flop and SRAM clock pin, skew (own check)
     - 1.677 to 2.170 ns, 0.493 ns
     - 1.717 to 2.188 ns, 0.471 ns
   * - clock slew (typical), port skew
     - 64.6 ps, 0.094 ns
     - 76.6 ps, 0.096 ns
   * - static IR drop, worst rail
     - 0.044 %
     - 0.040 % (684 feed points a rail)
   * - power on the sustained workload
     - 66.17 mW
     - 65.35 mW
   * - wire length
     - 8.87 m
     - 9.41 m

Own checks on the base (``make OUTLINE=compact layout-checks``): early
sign-off on the placed DEF (lock, exceptions, constrained, sdc passed), the
floorplan check passed (65.8 %), ``CLOCK PASS`` (15,430 sinks with the 14
SRAM clock pins), ``SCAN PASS 17 chains, 2018 shift cycles``, equivalence of
the routed netlist with the RTL ``EQUIVALENT``, and sign-off's routing, slack
and crossing checks passed. ``make OUTLINE=compact cmd-trace-release`` held
the RTL and the base's routed netlist to release 1.1's RTL on both workloads:
``TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle`` for each of
the four traces.

The timing ECO took the worst setup at sign-off's extraction from -0.223 ns
to +0.071 ns (71 cells resized, 3 added, 2 moved, 172 nets rerouted), and
stopped because further steps cost more area than the slack was worth. The
worst path at sign-off (+0.063 ns) runs from ``u_model.u_sequencer.word[1]``
to ``u_model.u_lane_seq.operand_value[20]``. Its launch clock arrives at
2.277 ns through two drive-1 and two drive-2 buffers below the model's gate,
while the capture flop's clock arrives at 1.966 ns, so after 0.118 ns of
reconvergence credit the tree costs the path 0.19 ns. On the data side a
drive-1 NAND4 takes 0.61 ns into 32 fF and a drive-2 NAND2 0.84 ns into
191 fF. The second path (to ``u_model.u_datapath.add_a[11]``) has a drive-1
AOI22 on a 128 fF wire with a 1.67 ns slew, which the repair left because it
has no larger drive. Neither was mended here: the base keeps release 1.2's
repair settings while revision B is open (below).

Revision B, first trial
-----------------------

The first run stopped with ``no free spare of sg13g2_sdfrbpq_1``. The
derivative's tree drives the QP unit's leaves through inverter pairs, and the
search for the QP gate's spare flops stopped at the first inverter. The
search now passes inverter pairs (``flow/eco_cone.tcl``), which changes
nothing in release 1.2, whose QP tree has no inverter.

With that mended, revision B was wired from 165 spares and 6 diodes, with no
cell added, moved or resized and 334 nets rerouted. Sign-off's slack check
failed:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.16498 ns (at least 0),
     u_core_reset.sync_stage[1]$_DFF_PN0_/Q to spare_b_flop_8/RESET_B; 8 of 5152 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.23602 ns (at least 0),
     spare_b_flop_11/Q to u_qp.u_stage.tbank0_data[2]$_DFF_P_/D; 88 of 33423 endpoints miss, by 6.873 ns in all

The rest of revision B holds: sign-off's frozen check passed (7 of 7:
ports, pins, pin order, outline, placement, clock tree, base layers), ``make
OUTLINE=compact functional-eco-count`` gave ``ECO CELL COUNT PASS: 0 cells
changed``, ``base-layer-xor`` compared 9 layers below Metal1 with 0 differing
polygons, the equivalence check proved the routed netlist
``EQUIVALENT`` to the patched RTL, and ``functional-eco-trace-release`` held
the patched RTL and revision B's routed netlist to release 1.1's patched RTL
on both workloads (four times ``TRACE PASS: 207414 cycles, 4 commands, equal
cycle for cycle``). These were run on the layout of the first
trial, rebuilt after the second trial was dropped (its base again read
+0.063324 ns and revision B -0.23602 ns at sign-off).

The bound registers and the revision-B group stand in the QP unit's corner
south-west of the hub, at about (760, 400) um, and the cone's paths end at
the stage's T0 read registers at about (1,230, 470) um. The spare flop's clock
arrives at 2.235 ns against 2.077 ns at the capture flop. The early-leaf step
moved none of the 32 leaves of the spare flops and bound registers: above them
the derivative's tree has inverters and drive-1 and drive-2 buffers, and the
few nets that qualified would have taken the leaf 10 to 20 ps below the floor
of 0.4 ns under the latest sink.

Revision B, second trial
------------------------

The early-leaf step was allowed to pass inverter pairs, to use nets driven by
drive-2 cells and inverter leaves, and a window of 0.45 ns, and each cone
register took the branch of the stage reset that arrives first within 150 um
of its nearest branch. Three of 32 leaves moved (``spare_b`` leaf from
2.172 to 1.825 ns, two bound-register leaves from 2.13 and 2.20 to 1.95 and
1.96 ns). The base's own timing ECO then ended at -0.278 ns on the stage's T0
read registers (TNS -13.7 ns), and revision B read -0.576 ns in its own
report, so the trial was dropped and the derivative went back to release
1.2's settings, which the code keeps as outline settings
(``EARLY_LEAF_DRIVES``, ``EARLY_LEAF_CELLS``, ``EARLY_LEAF_WINDOW``,
``RESET_BRANCH``).

CI
--

``.ci/run`` was rehearsed on a clean clone of commit 38f50e0 with an empty
HOME. It passed in 40 min 50 s, with the layout checks of both outlines: for
each, the flow through routing and the timing ECO, early sign-off, the
floorplan check, ``CLOCK PASS``, ``SCAN PASS`` through 17 chains,
``EQUIVALENT``, and sign-off's routing, slack and crossing checks. The later
commits change only the run records, the README and the design review.

Open
----

Revision B of the derivative is not signed off, so the derivative's base is
not released either. Both misses are listed in ``signoff/pending``. The base
needs about 0.3 ns more setup margin on the bound paths into the QP stage's
T0 read registers, and recovery margin on the reset branches near the spare
flops. The next attempt should bring the bound registers, the revision-B group
and the stage's T0 read registers together in placement (T0 faces west, toward
the QP unit), rather than move clock leaves after the tree is built. Not run
on the derivative: the DRC deck with its extra rules (a run was started on the first
base and stopped when the base was rebuilt), the hand-off views and a clean
``make signoff`` of all four designs.
