r13: release 1.0.1, both revisions from a clean checkout
========================================================

Release 1.0.1 changes nothing that is laid out. It adds the frozen outline to
the locked goals (``die_area_um2`` at most 4,182,370 um2), the bench run
``workload_flagged`` with its two command-trace checks for revision B, stages
keyed on the content of their inputs, and the IR-drop share in the integration
notes.

Commit 45e0fd6 was cloned into an empty folder, with the locked limits beside
the clone so that the lock check applied, and ``make signoff FLOW_THREADS=8``
built both revisions from an empty build folder in 46 min 47 s. Every step
passed::

    XPROP PASS 2000 cycles
    SCAN PASS 17 chains, 1980 shift cycles
    CLOCK PASS
    floorplan check: passed
    Verdict: EQUIVALENT (exit 0)                      (base netlist, base RTL)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle
    +test=workload_flagged: BENCH PASS                (and the other 10 runs of revision B)
    BENCH FAIL ... run halved_steering: step 1, flag 0 set   (the new run on the base RTL)
    ECO cells after repair: 172 added, 0 moved; 434 nets rerouted
    Verdict: EQUIVALENT (exit 0)                      (ECO netlist, patched RTL)
    SCAN PASS 17 chains, 2004 shift cycles            (revision B)
    CLOCK PASS                                        (revision B)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle   (workload, revision B)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle   (workload_flagged, revision B)
    TRACE PASS: equal for 103170 cycles, up to command 2 in cycle 103170, which differs:
      revision B beca240dbd4ccccd, base becab241bdcccccd
    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views of both revisions were written by the same build. The
release runs (``signoff run CONFIG --release``) were made in the clone on that
build::

    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

The first try ran the two side by side while a layout trial ran as well, and
the kernel ended revision B's run for want of memory (exit 137, a python3 of
13 GB). Revision B's release run was made again alone.

The layouts are those of release 1.0. The flow is deterministic, and the
figures equal r09's and r11's to the last digit:

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - revision B
   * - setup, slow corner, func / shift
     - +0.2075 / +0.2789 ns
     - +0.0578 / +0.2785 ns
   * - hold, fast corner
     - +0.0399 ns
     - +0.0402 ns
   * - clock latency, skew, slew
     - 1.925 ns, 0.341 ns, 63.0 ps
     - 1.926 ns, 0.341 ns, 113.8 ps
   * - power, IR drop
     - 83.47 mW, 0.044 %
     - 83.62 mW, 0.044 %
   * - cells placed, step cycles
     - 115,829, 51,922
     - 116,001 (172 ECO cells), 51,922

Sign-off reports +0.279 ns of shift-mode setup slack at the slow corner on
both revisions. The records of r09 and r11 and the README gave +0.980 ns for
the same layouts, which this run does not reproduce, and their reports are no
longer at hand to say where that figure came from. The README now gives this
run's figure.

Stages keyed on content
-----------------------

A stage now reruns when the hash of its checked-in inputs and settings
changes, not their dates. A second fresh clone of the same commit over this
kept build folder reran no stage: ``make -q`` exited 0 for ``eco``,
``functional-eco-layout``, ``placed-def`` and ``floorplan-def``, and ``make -n``
listed no view of either revision (``final-def`` is not built by ``make
signoff``, so it was listed as missing, not as stale). The other half was shown
on a full-size build of the same rules, before they were committed: after a
comment was added to ``flow/pins.tcl``, ``make -n eco`` reported
``floorplan.stamp: new inputs`` and listed the floorplan and every stage after
it, and the real run rebuilt those in 3 min 42 s while synthesis kept its
results. Note that ``FLOW_THREADS`` is one of the settings, so a build made
with 4 threads is rebuilt by a call with 8.

Not run: the DRC deck's extra rules and density checks (off in the
configuration) and the kit's stricter antenna deck, as in r12.
