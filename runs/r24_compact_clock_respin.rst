r24: compact derivative, base respun at its clock tree
======================================================

Run r22 left revision B of the derivative 0.010 ns short of setup on the
steering bound paths, and the base's own margin at +0.097 ns. This run reads
the clock paths behind both, moves the steering bound registers' clock gate up
the routed tree, adds a second repair round to the base's timing ECO, and
builds and signs off both derivative revisions again.

Clock paths of run r22's base
-----------------------------

The paths were read on run r22's base with sign-off's extraction of that
layout (its slow-corner SPEF), in one timing run with only the slow corner loaded,
once with the 5 % derates of the sign-off constraints and once without them.
Arrivals are at the register clock pins, in ns.

.. list-table::
   :header-rows: 1

   * - registers
     - gate
     - arrival, derated
     - arrival, no derate
   * - steering bound registers (``u_port.u_regs.step_cfg``, 64 of the 200
       registers behind the gate)
     - ``u_port.u_regs.u_step_gate``
     - 2.290 to 2.415
     - 2.181 to 2.300
   * - command registers ``u_qp.u_stage.g_command[0]``
     - the stage's command gate, behind the QP unit's gate
     - 2.243 to 2.290
     - 2.136 to 2.180
   * - command registers ``u_qp.u_stage.g_command[1]``
     - as above
     - 2.309 to 2.370
     -
   * - model sequencer words (``u_model.u_sequencer.word``, 142 registers)
     - ``u_model.u_gate_unit``
     - 2.161 to 2.234
     - 2.058 to 2.128
   * - lane sequencer operands (``u_model.u_lane_seq.operand_value``)
     - ``u_model.u_gate_unit``
     - 2.229 to 2.273
     -

Steering bound registers. From the root the clock runs through two drive-4
inverters, a drive-16 leaf buffer (0.556 ns at its output) and
``clkbuf_2_2__f`` (drive 16, at (801, 775) um, 0.792 ns), then through a
drive-16 and a drive-8 buffer in series with one load each, on to
``clkbuf_5_3__f`` (drive 16, at (723, 454) um, 1.218 ns, over a 1,014 um
net), ``clkbuf_6_17__f`` (drive 16, at (1,003, 491) um, 1.402 ns) and a
drive-8 leaf buffer with one load (1.550 ns). That leaf feeds the step gate
at (1,093, 438) um, whose output is at 1.737 ns. Below the gate come a
drive-4 inverter on a 302 um wire, a drive-16 inverter at (793, 438) um with
7 loads on 638 um, drive-8 and drive-4 inverters on 185 to 201 um, and
drive-4 and drive-2 leaf inverters with about 5 loads each, to the registers
at about (740, 390 to 460) um. The clock goes 350 um east to the gate and
back west again, and the gate alone sits on a leaf of the tree's sixth level.

Command registers. The QP unit's gate takes its clock from the same
``clkbuf_2_2__f`` through one leaf buffer (1.203 ns at the QP gate's
output). The stage's command gate follows at 1.822 ns and four inverter
levels (drive 2, 8, 8 and 1 or 2) reach the registers. The common point of
the bound and command paths is ``clkbuf_2_2__f`` at 0.792 ns. At sign-off the
command registers' capture is taken with the early derate, 2.063 ns, so a
bound register launches 0.33 ns after it.

Model sequencer words. The model's gate (0.824 ns at its output) drives up to
ten levels to the word registers, among them ``clkbuf_3_0__f`` on a 1,471 um
net and single-load drive-8 buffers in series that balance the branch, and
drive-2 leaf buffers. The lane sequencer's operand registers sit on the same
gate, with drive-2 and drive-1 buffers in series on their side. The base's
worst path, ``word[0]`` to ``operand_value[4]`` at +0.097 ns, launches at
2.217 ns and captures at 2.020 ns with the early derate, with 0.113 ns of
reconvergence credit. Without derates launch and capture arrive within a few
picoseconds of each other, so on this path the tree costs only its derates.

Data side of the model paths. On the base's worst paths an AOI22 drives a
drive-1 NAND4 (0.73 ns), then a drive-2 NOR4 (1.00 ns) and a drive-2 NAND2
(0.92 ns) into 127 fF. The sequencer's word registers were placed at a median
of (1,601, 374) um, most of them between y = 310 and 438 um, while the lane
sequencer's operand registers stand at y = 1,040 to 1,350 um. For example
``word[125]`` feeds a drive-8 repair buffer at (1,681, 389) um that drives a
1.4 mm net (287 fF) to loads at (1,170, 1,122) and (1,646, 1,175) um.

Why the timing ECO stopped. The base's timing ECO took the worst setup from
-0.328 ns to +0.060 ns in two sizing passes (32 and then 143 cells resized).
Passes three to five were taken back, with the message that further steps
gained less than they cost at the area rate of 20 per period that the ECO
already sets. It made sizing moves only, and the NAND4 on the worst paths
exists in the kit at drive 1 alone.

Near-critical paths of the base (r22), between +0.10 and +0.20 ns at
sign-off's extraction, are almost all in the model evaluator: words into the
adder and multiplier operands and into the operand registers, the multiplier
product into its operand, the microcode line into the words, the decoder,
the condensing sequencer's pick and the BIST pick.

Changes
-------

The steering bound registers load only at a step start, from the
configuration bank, and have over 4 ns of setup slack at their D inputs, so
their whole gate can take an earlier clock. The skew floor is the earliest
other sink, an SRAM clock pin at 1.752 ns (1.924 ns for the earliest flop at
the ECO's own estimate), so the gate can move up by a few tenths of a
nanosecond without raising the skew.

``flow/clock_eco.tcl`` does that on the routed layout, from the timing ECO
(``flow/eco_timing.tcl``), for each gate named in ``EARLY_GATES`` of the
outline. It walks up from the gate's clock input through buffers and
inverters, takes the highest net of the same polarity that is driven by a
drive in ``EARLY_LEAF_DRIVES``, has room under the fanout limit and keeps the
gate's earliest register at or after the earliest other sink, reconnects the
gate there, removes the buffer left without a load, and routes only the
touched clock nets again. The compact outline sets ``EARLY_GATES =
u_port.u_regs.u_step_gate``. The release outline sets none, and the ECO
script runs for it exactly as before: both of release 1.2's routed DEFs
stayed equal to the sums of run r19 (``make release-defs``, both ``OK``).

On the derivative's base the step gate moved from ``clknet_leaf_39_clk_core``
(below the drive-8 leaf with one load) up to ``clknet_5_3__f_clk_core``, an
estimate of 0.326 ns earlier, and ``clkbuf_leaf_39_clk_core`` was removed::

    clock ECO: gate u_port.u_regs.u_step_gate, 200 registers at 2.288 to 2.415 ns, earliest other sink 1.924 ns
    clock ECO: gate u_port.u_regs.u_step_gate from clknet_leaf_39_clk_core up to clknet_5_3__f_clk_core (estimate 0.326 ns earlier), buffers removed: clkbuf_leaf_39_clk_core
    clock ECO: gate u_port.u_regs.u_step_gate registers now at 2.049 to 2.176 ns

Attempts
--------

Three base changes were tried, each read at the base's routed timing with
sign-off's extraction and, where the base held, on revision B.

1. **The move inside the tree step** (``flow/spare_clock.tcl``, before the
   repairs after the tree). The gate moved from the leaf to
   ``clkbuf_6_17__f`` and the earliest bound register from 2.154 to 2.056 ns
   at the tree's estimate. The repairs after the tree and after global
   routing then took other decisions across the die (the global-route
   repair's last step took its worst setup from -0.051 to -0.383 ns), and the
   base's timing ECO ended at -0.429 ns on a QP path that had +0.545 ns in
   run r22 (``u_qp.u_stage.element[3][7]`` to ``tbank0_data[6]``, 0.87 ns
   more data delay). Revision B was not built on it. Dropped.
2. **The move at the start of the timing ECO**, before its repair. The bound
   registers moved to 2.049 to 2.177 ns, but the repair that followed sized
   142 cells and rerouted 324 nets, and one of them, the 1.4 mm net of the
   repair buffer after ``word[125]``, came back at 376 fF against 287 fF.
   Sign-off's slack check gave the base -0.165 ns on the model sequencer's
   word paths (8 endpoints), so revision B was not judged on it. A second
   repair round on the rerouted layout, at 0.1 ns of margin, was then tried:
   it found no sizing step worth its area but took the wires of
   2,422 nets off, and the reroute left the base at -1.66 ns of TNS. Dropped.
3. **The move at the end of the timing ECO**, after its repair and reroute.
   The repair and its reroute are those of the layout without the move, and
   only the moved nets are routed again. This is the change that was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - run r22
     - attempt 1
     - attempt 2
     - attempt 3 (kept)
   * - steering bound registers' clock (derated, slow)
     - 2.290 to 2.415 ns
     - not read after routing
     - 2.049 to 2.177 ns
     - 2.049 to 2.176 ns
   * - base setup at sign-off's extraction
     - +0.097 ns
     - -0.429 ns (ECO's report)
     - -0.165 ns (sign-off)
     - +0.097 ns (sign-off)
   * - revision B, worst cone path in its own report
     - -0.010 ns (sign-off)
     - not built
     - not judged
     - +0.136 ns

Hold of the moved registers
---------------------------

The 200 registers behind the step gate launch 0.24 ns earlier, so every path
from them loses that much hold margin. Sign-off's worst hold of the whole
base, at the fast corner in both modes, is now on such a path: the scan
connection from ``u_port.u_regs.step_cfg[171]`` to the scan input of
``u_qp.u_stage.u_add.magnitude_2[2]``, at +0.034 ns (+0.033 ns in revision
B), against +0.053 ns on another path in run r22. Since it is the worst hold
path of the design, every path from the moved registers holds by at least
that at the fast corner. The worst functional hold path from a bound register
in revision B's own report, ``step_cfg[48]`` through a cone gate into
``u_qp.u_stage.z_new_1[16]``, has +0.412 ns. No hold buffer was added for
the move.

Results
-------

``signoff run signoff/palila_nmpc_compact.toml --record`` on the new base
(21 min)::

    figures: bench_step_cycles=51922 synth_cells=88904 die_area_um2=3.9273e+06 core_area_um2=3.7553e+06
      cell_area_um2=1.9444e+06 wire_length_um=9.4811e+06 power_mw=67.666 period_ns=6.45
      setup_slack_ns=0.096618 hold_slack_ns=0.033846
    SIGNOFF PASS palila_nmpc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/palila_nmpc_compact_eco.toml --record`` on revision B
(24 min)::

    figures: bench_step_cycles=51922 synth_cells=89337 die_area_um2=3.9273e+06 core_area_um2=3.7553e+06
      cell_area_um2=1.9444e+06 wire_length_um=9.4926e+06 power_mw=67.67 period_ns=6.45
      setup_slack_ns=0.09662 hold_slack_ns=0.032801 eco_cells=0
    SIGNOFF PASS palila_nmpc_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's frozen check found 0 changes in each of its seven items (ports,
pins, pin order, outline, placement, clock tree, base layers). It was wired
from the revision-B spares by ``make OUTLINE=compact functional-eco-layout``
(``ECO_STYLE=metal``)::

    ECO cells: 0 added, 169 spares used, 6 diodes, 0 moved; 64 loads moved; 341 nets rerouted

The own checks of the derivative (``make OUTLINE=compact
own-checks-outline``) all passed: ``XPROP PASS 2000 cycles``, ``SCAN PASS 17
chains, 2020 shift cycles`` on both revisions, ``CLOCK PASS`` on both, the
floorplan check (65.8 % at the floorplan), ``EQUIVALENT`` for the base
against the RTL and for revision B against the patched RTL, ``ECO CELL COUNT
PASS: 0 cells changed, limit 0``, ``BASE LAYERS PASS`` (9 layers compared, 0
differ), and ``TRACE PASS: 207414 cycles, 4 commands, equal cycle for
cycle`` for the RTL and the routed netlists of both revisions against release
1.1's RTL and patched RTL on ``workload`` and ``workload_flagged``.

.. list-table::
   :header-rows: 1

   * - figure
     - run r22
     - this run
   * - base setup, func and shift (sign-off)
     - +0.097, +0.836 ns
     - +0.097, +0.836 ns
   * - base hold (fast corner)
     - +0.053 ns
     - +0.034 ns (from a moved register, see above)
   * - revision B setup (sign-off)
     - -0.010 ns, 2 endpoints
     - +0.097 ns (the base's model paths)
   * - revision B, worst path through its cone (own report)
     - not met at sign-off
     - +0.136 ns (``spare_b_flop_6`` to ``g_command[0].word[18]``)
   * - revision B hold (fast corner)
     - +0.050 ns
     - +0.033 ns
   * - insertion and skew, base (own check)
     - 1.752 to 2.231 ns, 0.479 ns
     - 1.752 to 2.195 ns, 0.443 ns
   * - insertion and skew, revision B (own check)
     - 1.752 to 2.248 ns, 0.496 ns
     - 1.752 to 2.196 ns, 0.445 ns
   * - latest sink
     - a steering bound register
     - ``u_qp.u_stage.g_command[1].word[20]``
   * - static IR drop, VDD and VSS (both revisions)
     - 0.050 %, 0.038 %
     - 0.050 %, 0.038 %
   * - power on the sustained workload, base and revision B
     - 67.68, 67.68 mW
     - 67.67, 67.67 mW
   * - placed cells of the base (sign-off, fill not counted)
     - 114,569
     - 114,568 (one clock buffer removed)

Worst setup ends of the base after the timing ECO, at sign-off's extraction
(the ECO's last report; revision B's own report gives the same model paths,
then its cone at +0.136 ns):

.. code-block:: text

   0.096 u_model.u_lane_seq.operand_value[4]
   0.101 u_model.u_lane_seq.operand_value[10]
   0.102 u_model.u_lane_seq.operand_value[16]
   0.106 u_model.u_datapath.mul_b[31]
   0.108 u_port.u_writer.read_word[30]
   0.110 u_model.u_datapath.mul_b[6]
   0.111 u_model.u_datapath.add_b[6]
   0.113 u_model.u_lane_seq.operand_value[1]

Layout figures
--------------

The base is the layout of run r22 up to the timing ECO, and its global route
is the same:

.. code-block:: text

   Metal2          255761        189985           74.28%
   Metal3          499120        295999           59.30%
   Metal4          646104        425680           65.88%
   Metal5          865100        376126           43.48%
   Tightest area (936.0, 1353.6) (964.8, 1382.4) um: 116% of what detailed routing can fill; 2.7% of the die is above 100%.

So the congestion row of ``signoff/pending`` stays, with these figures.
Detailed routing ends with no violation on both revisions (sign-off's routing
check passed).

Power by kind, from sign-off's per-instance power (``scripts/power_breakdown.py``),
with run r21's layout rebuilt from its commit (ca2e4ba) and read by the same
power check, which gave 65.346 mW as run r21 did:

.. list-table::
   :header-rows: 1

   * - kind
     - cells, r21
     - mW, r21
     - cells, this run (base)
     - mW, this run (base)
   * - flops behind a clock gate
     - 15,632
     - 26.13
     - 15,632
     - 26.12
   * - clock tree buffers
     - 5,983
     - 11.94 (internal 3.97)
     - 6,152
     - 13.75 (internal 5.59)
   * - other logic
     - 63,860
     - 11.49
     - 64,023
     - 11.84
   * - repair buffers
     - 21,232
     - 7.38
     - 22,206
     - 7.53
   * - SRAM macros
     - 14
     - 5.15
     - 14
     - 5.15
   * - flops on the ungated tree
     - 274
     - 1.66
     - 274
     - 1.65
   * - clock gates of the RTL
     - 346
     - 1.09
     - 346
     - 1.11
   * - spare cells
     - 1,784
     - 0.40
     - 1,784
     - 0.40
   * - hold buffers
     - 1,227
     - 0.12
     - 907
     - 0.11
   * - tie, tap and antenna cells, spare ties
     - 3,252
     - 0.00
     - 3,244
     - 0.00
   * - total
     - 113,604
     - 65.35
     - 114,582
     - 67.67

Run r22's rise of 2.3 mW over run r21 is mostly in the clock tree: 1.81 mW,
of which 1.62 mW is the buffers' own internal power. Run r22's tree (kept
here) has larger buffers than run r21's: 95 drive-16 inverters against 52,
263 drive-8 buffers against 132, 275 drive-8 inverters against 207 and 119
drive-4 buffers against 68, with fewer drive-1 and drive-2 inverters. The T0
write guide of run r22 moved the projection stage's write registers and the
bound registers, and the tree builder balanced the moved branches with
stronger buffers. The rest is other logic (+0.35 mW) and repair buffers
(+0.15 mW). The clock move of this run changes power by less than 0.01 mW.

Open
----

The base's setup margin stays at +0.097 ns, short of release 1.2's
+0.208 ns. Its worst paths are the model sequencer's word registers into the
lane sequencer's operand registers, as read above. Their launch and capture
clocks arrive together without derates, so the tree costs them only the
derates, and the data side is long wires from the sequencer's words, placed
about 800 um south of their loads. Moving the words toward the lane sequencer
is a placement change that reruns the layout from global placement, and
earlier region trials for the model evaluator's sequencer routed worse (run
r20); it was not tried in this run. Revision B's margin on its own cone,
+0.136 ns, is above release 1.2's +0.049 ns.

Clean build of all four designs
-------------------------------

Commit d210b3a was cloned into an empty folder, with the locked limits beside
the clone, and ``make signoff FLOW_THREADS=8 SIGNOFF_RUN_FLAGS=--release``
built the layouts of both outlines side by side, checked release 1.2's DEFs,
ran the own checks of both outlines beside the four sign-off runs, each held
to the release bars, and wrote the hand-off views of all four designs under
``build/handoff/DESIGN`` (GDS, LEF, netlist, slow and fast Liberty and SPEF,
and the constraints of both modes). It took 98 min 19 s and ended with exit
status 0::

    build/flow/palila_nmpc.eco.def: OK
    build/flow/palila_nmpc.functional.def: OK
    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_compact_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check of both outlines passed, with the derivative's figures as
above (``CLOCK PASS`` at 1.752 to 2.195 ns and 0.443 ns for the base and
1.752 to 2.196 ns and 0.445 ns for revision B, ``SCAN PASS 17 chains, 2020
shift cycles``, both proofs ``EQUIVALENT``, ``BASE LAYERS PASS`` and every
command trace equal). The derivative's routed DEFs of the clean build are
equal by SHA-256 to those of the runs above. Their sums are committed in
``runs/release_1_3_1_defs.sha256`` beside release 1.2's, and ``make
release-defs`` now checks both files (it failed as it should on a copy of the
file with one sum changed). That check came after commit d210b3a, so the
clean build itself compared only release 1.2's DEFs, and the derivative's
were compared by hand.

CI
--

CI at the last landing before this run (commit ee51d31) passed in 2,542 s,
with the derivative's base through detailed routing and the timing ECO. This
run adds to that ECO only the clock move on the compact outline, about
1.3 s of detailed routing and one extraction in its log. CI was not
rehearsed on this run's commits, because the full DRC below had the machine
to itself, so no CI time of these commits is recorded here.

Full DRC
--------

``make drc-full OUTLINE=compact`` ran in the clean build's folder on both
derivative GDS files of release 1.3.1, side by side, with nothing else
running on the machine. Both passed, with the deck's 862 rules including the
extra rules and no marker, in 4,251 s (base) and 4,269 s (revision B), 71 min
in all::

    PASS  drc          3 of 3 items passed, 4251 s
    PASS  drc          3 of 3 items passed, 4269 s

The deck's density checks were not run, as before, since the block has no
metal fill.
