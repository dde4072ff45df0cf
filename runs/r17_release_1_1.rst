r17: release 1.1, both revisions from a clean checkout
======================================================

Release 1.1 lays the base revision out again with spare cells across the die
and builds revision B from those spares by wiring alone (run r16). RTL, pins,
macros and outline are those of release 1.0.

Commit eb10a36 was cloned into an empty folder, with the locked limits beside
the clone so that the lock check applied, and ``make signoff FLOW_THREADS=8``
built both revisions from an empty build folder in 55 min 58 s. Every step
passed::

    XPROP PASS 2000 cycles
    SCAN PASS 17 chains, 2042 shift cycles
    insertion 1.786 to 2.238 ns, skew 0.452 ns
    CLOCK PASS
    floorplan check: passed
    Verdict: EQUIVALENT (exit 0)                      (base netlist, base RTL)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle
    BENCH FAIL ... run halved_steering: step 1, flag 0 set   (the halving run on the base RTL)
    ECO cells: 0 added, 161 spares used, 6 diodes, 0 moved; 64 loads moved; 333 nets rerouted
    ECO CELL COUNT PASS: 0 cells changed, limit 0
    Verdict: EQUIVALENT (exit 0)                      (ECO netlist, patched RTL)
    SCAN PASS 17 chains, 2042 shift cycles            (revision B)
    insertion 1.796 to 2.238 ns, skew 0.442 ns        (revision B)
    CLOCK PASS
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle   (workload, revision B)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle   (workload_flagged, revision B)
    TRACE PASS: equal for 103170 cycles, up to command 2 in cycle 103170, which differs:
      revision B beca240dbd4ccccd, base becab241bdcccccd
    9 layers compared, 0 differ
    BASE LAYERS PASS
    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views of both revisions were written by the same build. The
release runs (``signoff run CONFIG --release``) were made in the clone on that
build::

    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

Revision B's first release run ended after its bench check without a verdict
and without an error in its log, when the job that had started it was
interrupted; it was run again alone, and that run gave the line above.

The flow is deterministic: the base and revision B DEFs of this build have
the same SHA-256 as those of run r16's second layout, and the sign-off figures
are r16's:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base revision
     - revision B
   * - setup, slow corner, func / shift
     - +0.0674 / +0.4556 ns
     - +0.0463 / +0.4504 ns
   * - hold, fast corner
     - +0.0473 ns
     - +0.0471 ns
   * - clock slew at a flop (typical corner)
     - 73.9 ps
     - 75.5 ps
   * - power, IR drop (VDD, VSS)
     - 86.13 mW, 0.047 %, 0.044 %
     - 86.14 mW, 0.047 %, 0.044 %
   * - cells placed, ECO cells, step cycles
     - 119,426, none, 51,922
     - 119,426, 0, 51,922
   * - frozen against the base
     -
     - ports, pins, pin order, outline, placement, clock tree and base layers,
       0 changes each

The hand-off views, read back with a short script on the timing models:

.. list-table::
   :header-rows: 1

   * - figure
     - base slow
     - base fast
     - B slow
     - B fast
   * - ``cmd_valid`` after ``clk_core``, early and late
     - 4.13, 4.32 ns
     - 1.60, 1.64 ns
     - 4.13, 4.34 ns
     - 1.60, 1.64 ns
   * - ``pkt_out_valid`` after ``clk_fabric``, early
     - 2.15 ns
     - 0.87 ns
     - 2.15 ns
     - 0.87 ns
   * - minimum period of ``clk_core``
     - 6.29 ns
     - 2.59 ns
     - 6.42 ns
     - 2.59 ns

Each abstract LEF has 501 signal pins and ``VDD`` and ``VSS`` on TopMetal1,
with antenna data, and each timing model has the 501 ports.

Not run: the DRC deck's extra rules and density checks (left out by the
sign-off configuration on a design of over 10,000 cells), and the kit's
stricter antenna deck.
