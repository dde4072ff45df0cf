r15: spare-cell base with early leaves, revision B from spares at sign-off
===========================================================================

Run r14 left the metal-only revision B 0.36 ns short, and compared its cone
path with release 1.0's: the spare flops clocked 0.16 ns later, they had drive
1, and the bound registers themselves clocked late (2.17 ns). This run changes
the spare-cell base accordingly and builds revision B from its spares again.
It is a trial on the working tree, not the default build.

Changes
-------

- The 36 revision-B spare flops are placed in drive 2 (``flow/spare_grid.tcl``).
  The repair after the tree, which may size them because a dont_touch flop
  stops the tree builder, left drive 2 on only 3 of them in this run.
- ``flow/spare_clock.tcl``, run after the tree when ``SPARE_PROVISION = grid``,
  moves each leaf that drives revision-B spare flops or steering bound
  registers (with other configuration registers at most) up the tree, onto the
  earliest net that has room under the fanout limit. In this run 9 leaves
  moved, 7 of spare flops and 2 of bound registers.
- ``flow/eco_metal.tcl``: an output gate with no larger drive can be cloned
  onto a second spare, a cut net that would exceed the fanout limit hands the
  cone's inputs to a spare buffer, and each cone register takes the nearest
  branch of the stage's reset that has room.
- The two flow changes of r14 that the spare-cell base needs were applied to
  this working tree only: ``test_mode`` bounded to registers in the flow
  constraints, and ``set_opt_config -area_per_period 20`` in the timing ECO.
  They are not committed yet, because they change the default build too.

Results
-------

The base and revision B were built with ``make eco functional-eco-layout
functional-eco-count ECO_STYLE=metal SPARE_PROVISION=grid``. The router's
figures were +0.079 ns for the base and +0.029 ns for revision B, which used
168 spares and 6 diodes, with no cell added, moved or resized (``ECO CELL COUNT
PASS: 0 cells changed, limit 0``).

Sign-off of the base (``signoff run signoff/palila_nmpc.toml``) passed every
check but ``record``, which compares the figures with those recorded for
release 1.0.1 and must fail on a new layout::

    SIGNOFF FAIL palila_nmpc (not signed off): 28 passed; failed: record
    fail cell_area_um2: 1.9984e+06, recorded as 1.9481e+06
    fail power_mw: 86.039, recorded as 83.465
    fail setup_slack_ns: 0.066192, recorded as 0.2075

Sign-off of revision B ran with ``[frozen]`` keeping ``base_layers``,
``placement``, ``clock_tree``, pins and outline against this base. It passed
``frozen`` (7 of 7), ``equiv``, ``bench`` (15 runs), ``crossings``,
``antenna``, ``slack`` and ``corners``, and failed ``electrical`` on one pin::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer43768/X 27 (at most 8)

All 24 cone registers had taken the reset branch nearest to them, which is
why the script now takes the nearest branch with room. The run was then ended
by the kernel for want of memory (exit 137), while three other jobs ran, so its
DRC, LVS, power and IR checks did not run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - revision B
   * - setup, slow corner, func / shift
     - +0.066 / +0.455 ns
     - +0.066 / +0.456 ns
   * - hold, fast corner
     - +0.034 ns
     - +0.034 ns
   * - clock skew (sign-off's registers)
     - 0.750 ns
     - not reported (run ended)
   * - power, IR drop
     - 86.04 mW, 0.047 %
     - not reported
   * - placed cells
     - 119,706
     - the same cells

The project's own checks on this pair:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - base layers, base against revision B
     - ``BASE LAYERS PASS``
   * - scan shift, base and revision B
     - ``SCAN PASS 17 chains, 2042 shift cycles``, both
   * - equivalence, base against RTL and revision B against patched RTL
     - ``EQUIVALENT``, both
   * - command traces: workload (base and revision B), flagged workload, and
       the base's first change at step 2
     - ``TRACE PASS``, all four
   * - clock insertion and skew, base and revision B
     - ``CLOCK FAIL``: 1.481 to 2.236 ns, skew 0.756 ns (limit 0.6 ns); the
       earliest sinks are the moved spare flops
   * - floorplan and scan check
     - failed, since it knew only release 1.0's spare groups; it now has a
       check of the grid provision

The skew miss came from moving leaves up to the first level below the stage's
gate. ``flow/spare_clock.tcl`` now keeps every moved leaf at or after the
earliest SRAM clock pin, the earliest sink of ``clk_core``. A layout with that
floor and a wider leaf rule (leaves of bound registers that also hold other
configuration registers) passed the clock check (1.775 to 2.225 ns, skew
0.450 ns), but the estimate at the tree stage put the SRAM pins at 1.95 ns,
so the leaves moved up one level only, onto a drive-1 buffer, and a revision-B
flop became the latest sink. Its revision B missed by 0.365 ns at the router.
The floorplan check with the grid provision failed on that layout on two
clusters that legalization spread over more than 60 um.

What stays open
---------------

With the reset fix alone, the same base gave -0.038 ns for revision B at the
router (the XOR2 of bound bit 28 on a long wire), and a base laid out again
with the wider leaf rule and no floor gave -0.459 ns, because its cone
synthesis took a die-wide OAI21 into bit 28. So the margin is thin and moves
with each layout, and the early leaves need a floor taken from the routed
clock, not the tree stage's estimate. A last layout moved the same leaves as
the first but never onto the root buffer's net: its skew passed (0.572 ns),
but the stage's other leaves moved with the extra loads, the base's timing ECO
ended 22 ns of TNS short and revision B missed by 0.744 ns. That rule was not
kept.
No spare-cell base is released. The next step is one layout with the skew
floor, whole sign-off runs of both configurations one at a time, the record of
the new figures, and release 1.1 from a clean checkout.
