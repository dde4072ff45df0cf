r22: compact derivative, third attempt at revision B
====================================================

Run r21 left revision B of the derivative 0.236 ns short of setup and 0.165 ns
short of recovery at sign-off. This run reads both misses, changes the base's
placement and revision B's reset hookup, and signs both designs off again. A clean build of all four designs ends it.
The derivative was rebuilt by ``make OUTLINE=compact FLOW_THREADS=8 eco
functional-eco-synth functional-eco-layout``, and release 1.2's two revisions
by ``make eco functional-eco-layout release-defs`` after each change to the
shared scripts. Both of release 1.2's routed DEFs stayed equal to the sums of
run r19.

Diagnosis
---------

The setup miss was not in the cone. On run r21's layout the clamp's logic sat
within 100 um of the steering bound registers, west of T1 at about
(850, 400) um, but the projection stage's T0 write registers had been pulled
east of T1 toward T0, to about (1,163, 474) um. The clamp's result reached
them over one 380 um wire: a drive-2 AO21 into 104 fF (0.43 ns) and the
AND2 of the write-data select (0.26 ns). In release 1.2 T0 stands beside the
QP unit and the same stretch took 0.53 ns in three cells. The base had only
+0.136 ns into those registers, and revision B's cone adds about 0.37 ns.

The recovery miss came from revision B's reset hookup. Each of the 24 cone
registers joined the nearest branch of the stage's reset with room under the
fanout limit, and those branches are leaves of a buffer chain built by the
repair with drive-1 buffers. With the spare flops' pins and wires on them, two
of the chain's drive-1 buffers drove 119 to 126 fF at a 0.8 ns slew, and the
stage's own registers on those branches lost 1.9 ns of recovery (+1.71 ns in
the base, -0.160 ns in revision B).

Changes
-------

- ``flow/t0_write_guide.tcl`` (``T0_WRITE_GUIDE = clamp`` in the compact
  outline) gives the T0 write registers, their clock gate and the logic that
  only they read, with the 64 steering bound registers, a region of their own
  during the second global placement. The region stands where the first
  global placement put the bound registers, at half the mean row density, and
  is moved clear of macro keep-outs and the other guides. The regions go after
  global placement, as the other guides do.
- ``RESET_BRANCH = buffered`` in the compact outline: the cone registers take
  their reset in three groups of eight from free drive-4 spare buffers at each
  group's centre, and only the buffers' inputs join the stage's reset tree.
  No cell is added or moved, since the buffers are spares of the revision-B
  group.
- The release outline keeps ``T0_WRITE_GUIDE = none`` and ``RESET_BRANCH =
  nearest``.

A first version of the region was centred on the drivers of the write data in
the first global placement. Those drivers lay over T1's keep-out, and moving
the region clear of it put it east of T1 again, at (1,118 to 1,223,
330 to 434) um. The write registers ended 424 um from the bound registers and
the base's own timing ECO ended at -0.297 ns on them, so that version was
dropped after its base and revision B (-0.569 ns in its own report) were read.

Results
-------

``signoff run signoff/palila_nmpc_compact.toml --record`` on the new base::

    figures: ... cell_area_um2=1.9444e+06 wire_length_um=9.481e+06 power_mw=67.675
      setup_slack_ns=0.096619 hold_slack_ns=0.052801
    SIGNOFF PASS palila_nmpc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/palila_nmpc_compact_eco.toml --record`` on revision B::

    fail setup/func/slow_1p08V_125C: -0.009872 ns (at least 0),
      u_port.u_regs.step_cfg[22]$_DFF_PP0_/Q to u_qp.u_stage.g_command[0].word[18]$_DFF_P_/D;
      2 of 33423 endpoints miss, by 0.01337 ns in all
    figures: ... power_mw=67.679 setup_slack_ns=-0.009872 hold_slack_ns=0.049999 eco_cells=0
    SIGNOFF OPEN palila_nmpc_compact_eco (not signed off): 29 passed; open: slack;
      not applicable: rebuilt, levels, faults, record

Every other check of revision B passed, among them frozen (7 of 7), LVS,
the main DRC deck, equivalence and the gate-level bench. Revision B was wired
from the cone's 165 spares, three spare drive-4 buffers for the cone's reset
and 6 spare diodes, with no cell added, moved or resized and 332 nets
rerouted (its own log counts the cone's spares only: ``ECO cells: 0 added,
165 spares used, 6 diodes, 0 moved``).

.. list-table::
   :header-rows: 1

   * - figure
     - run r21
     - this run
   * - placed slack, functional constraints
     - +0.16 ns
     - -0.02 ns (QP adder and model memory registers)
   * - global route, tightest area and share above 100 %
     - 113 %, 2.4 %
     - 116 %, 2.7 % (no detailed-route violation)
   * - T0 write registers, mean place
     - (1,163, 474) um
     - (863, 454) um, 140 um from the bound registers
   * - base's own timing ECO, end
     - +0.071 ns
     - +0.060 ns
   * - base setup, func and shift (sign-off)
     - +0.063, +0.757 ns
     - +0.097, +0.836 ns
   * - base's worst into the T0 write registers
     - +0.136 ns
     - +0.407 ns
   * - base hold (fast corner)
     - +0.051 ns
     - +0.053 ns
   * - insertion and skew (own check)
     - 1.717 to 2.188 ns, 0.471 ns
     - 1.752 to 2.231 ns, 0.479 ns
   * - static IR drop, VDD and VSS
     - 0.040 % worst rail
     - 0.050 %, 0.038 %
   * - power on the sustained workload
     - 65.35 mW
     - 67.68 mW
   * - placed cells (sign-off, fill not counted)
     - 113,590
     - 114,569
   * - revision B setup (sign-off)
     - -0.236 ns, 88 endpoints, TNS -6.873 ns
     - -0.010 ns, 2 endpoints, TNS -0.013 ns
   * - revision B recovery (sign-off)
     - -0.165 ns, 8 endpoints
     - +0.942 ns (the spare flops +3.046 ns)

Cells of the new base by origin, from sign-off's power report
(``scripts/power_breakdown.py``; fill left out, the 14 SRAMs counted):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
   * - flops behind a clock gate
     - 15,632
     - 26.12
   * - clock tree buffers
     - 6,153
     - 13.76
   * - other logic
     - 64,023
     - 11.84
   * - repair buffers
     - 22,206
     - 7.53
   * - SRAM macros
     - 14
     - 5.15
   * - flops on the ungated tree
     - 274
     - 1.65
   * - clock gates of the RTL
     - 346
     - 1.11
   * - spare cells
     - 1,784
     - 0.40
   * - hold buffers
     - 907
     - 0.11
   * - tie, tap and antenna cells, spare ties
     - 3,244
     - 0.00
   * - total
     - 114,583
     - 67.68

Power rose by 2.3 mW against run r21, with 0.9 % more cell area and 0.7 %
more wire. Run r21's split by kind was not kept, so the rise was not traced
to a kind of cell. It stays under the goal of 78.0 mW.

Revision B's worst path now runs from the steering bound register
``u_port.u_regs.step_cfg[22]`` through the cone's NAND2B and OAI21 (0.36 ns)
into the clamp and on to the command register
``u_qp.u_stage.g_command[0].word[18]``. The bound register's clock arrives at
2.389 ns, 0.33 ns after the command register's (2.063 ns), and the early-leaf
step found no net above the bound registers' leaves with room. The base's
worst path into that register has +0.267 ns.

A further trial gave the timing ECO 0.35 ns more setup uncertainty at the 192
registers that the bounds reach, so that the repair would make room for
revision B's two spare gates. The base's repair then sized up gates of the
comparator (a NOR4 and an AND2 to drive 2) for the base's own worst paths,
whose heavier inputs slowed revision B's path through the spare gates:
revision B read -0.102 ns in its own report, and the base's worst setup fell
to +0.001 ns. It was dropped, and the layout above rebuilt from the kept
build folder.

Open
----

Revision B of the derivative stays open, listed in ``signoff/pending`` with
its figure and cause, after three attempts at its closure: run r21's first
layout, run r21's earlier leaves and reset branches, and this run's region and
buffered reset (with the margin trial above dropped). The recovery row is
closed. Since the base is released only with a signed-off revision B, the
derivative is not released, and release 1.2 (commit 9a07b06, run r19) stays
the signed-off design. doc/integration.rst says what the block needs. The
base's setup margin, +0.097 ns, is still short of release 1.2's +0.208 ns;
its worst paths are the model sequencer's word registers into the lane
sequencer's operand registers, as in run r21, and were not worked on here.

CI at the last landing (commit ca2e4ba) passed in 35 min 1 s. ``.ci/run`` was
rehearsed on a clean clone of commit 42a71eb with an empty HOME and passed in
41 min 2 s; the later commit changes only the run records, the README and the
integration notes.

Clean build of all four designs
-------------------------------

Commit a3d357f was cloned into an empty folder, with the locked limits beside
the clone, and ``make signoff FLOW_THREADS=8 SIGNOFF_RUN_FLAGS=--release``
built the layouts of both outlines side by side, checked release 1.2's DEFs,
ran the own checks of both outlines beside the four sign-off runs, each held
to the release bars, and wrote the hand-off views of all four designs under
``build/handoff/DESIGN``. It took 99 min 47 s and ended with exit status 2,
for the one expected failure::

    build/flow/palila_nmpc.eco.def: OK
    build/flow/palila_nmpc.functional.def: OK
    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL palila_nmpc_compact_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults
    FAILED: sign-off of palila_nmpc_compact_eco

A release admits no open item, so revision B's listed setup miss fails the
release run where a plain run gives ``SIGNOFF OPEN``. Every own check of both
outlines passed: for the derivative ``XPROP PASS 2000 cycles``, ``SCAN PASS
17 chains, 2020 shift cycles`` (base and revision B), ``CLOCK PASS`` with
insertion 1.752 to 2.231 ns and skew 0.479 ns (base) and 1.752 to 2.248 ns
and 0.496 ns (revision B), the floorplan check (65.8 % at the floorplan),
``EQUIVALENT`` for the base against the RTL and for revision B against the
patched RTL, ``ECO CELL COUNT PASS: 0 cells changed``, ``BASE LAYERS PASS``
(9 layers, 0 differ), and the command traces of the RTL and the routed
netlists against release 1.1's RTL and patched RTL on both workloads
(``TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle``). The
derivative's routed DEFs are equal by SHA-256 to those of the runs above,
and ``strmcmp`` finds both GDS files equal to theirs.

Full DRC
--------

``make drc-full OUTLINE=compact`` was run one design at a time, with the
build above running beside it. On the base GDS the main deck's parts passed
(2 of 3 items), but the extra rules ran 3 h 21 min and were then stopped by
the machine's memory (``klayout exited with -9``), since their job had been
given up first to the out-of-memory killer to keep the sign-off runs alive.
The run on revision B's GDS was started later and stopped after 47 min,
because the time left would not let it end. The DRC deck's extra rules have
therefore not been run to the end on either derivative GDS in this run. Run
r23 ran them with the machine to itself.
