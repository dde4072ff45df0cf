r25: port repair, all four designs laid out again (release 1.4)
===============================================================

Three faults at the ports of the released RTL changed the port unit after the
netlist freeze, and the clock check was found to measure at nominal wire
capacitance. This run mends the RTL, adds a bench test for each fault, moves
the clock check to sign-off's slow-corner extraction, and lays out and signs
off the base revision and revision B on both outlines again. Revision B of
each outline is wired from its base's spares on Metal1 to Metal5, as before.

Faults and repairs
------------------

Each fault was first shown by a bench run written from the interface's rules,
on the RTL of commit 58feb79. The same runs pass on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - bench run (part of ``port_repairs``)
     - failure on 58feb79
     - cause and repair
   * - ``bist_packet``
     - ``register 030 reads 00000050, expected 00000040 (ENGINE_STATUS,
       REFERENCE cut by memory test after 40 words and finished after it)``
     - The decoder stayed in its payload state through memory test and wrote
       every later word without a grant, and the packet's end pulse marked
       the references valid after the end of memory test had cleared them.
       The decoder now drops an open or held ``REFERENCE`` or ``WARM_START``
       while memory test is active, with no write and no begin or end pulse.
   * - ``reset_report``
     - ``RESET_STATUS payload 00000002, expected core 1 fabric 1 (report of a
       core reset, fabric reset 3 ns after pkt_in_ready rose)``
     - The status writer cleared its core-reset flag when the header entered
       the outbound buffer, which a fabric reset then emptied. The flag, and
       the ``MEMORY_LOST`` slot, now stay recorded until the host has taken
       the packet, judged from the read pointer that the fabric side
       returns, and a path reset that loses the packet sets them again.
   * - ``out_handshake``
     - ``outbound handshake: pkt_out_valid fell while word 1a5401001 was
       offered and not taken``
     - The link dropped ``pkt_out_valid`` after every offer and offered the
       word again two cycles later, so a host whose ready follows valid by
       one cycle never took a word. The word now stays offered until an edge
       with ready high, and valid falls in the cycle after the take.

The sign-off bench takes twelve runs at most and revision B's patched bench
adds one, so the three runs are the parts of one run, ``port_repairs``. On
the repaired RTL the runs passed with seeds 1 to 6. In ``reset_report`` a
second report of bit 0 (payload 1 and then 3) came only when the fabric reset
fell 1 to 9 ns after the host took the first report, and from 11 ns on the
reports were 1 and then 2. The interface states this window and the bench
accepts a second bit 0 only within 20 ns of a take.

The command traces of the repaired RTL on ``workload`` and
``workload_flagged`` equal release 1.1's cycle for cycle (``TRACE PASS:
207414 cycles, 4 commands``), so the repair did not move a command. The
four-state run passed (``XPROP PASS 2000 cycles``).

Clock check at the slow corner's extraction
-------------------------------------------

The clock check (``flow/clock_insertion.tcl``) extracted the routed wires in
its own session at nominal capacitance, while sign-off times the slow corner
at 1.12 times it. It now extracts the routed DEF as the timing ECO does, with
the kit's via resistances, and reads a copy of the SPEF with the factor
1.12. Both scripts were run on this run's two base layouts, with the 5 %
derates of the constraints in both:

.. list-table::
   :header-rows: 1

   * - base layout
     - nominal extraction (former script)
     - slow-corner extraction (this script)
   * - release outline (first layout, before the bound-spare hook)
     - 1.487 to 1.891 ns, skew 0.403 ns
     - 1.630 to 2.077 ns, skew 0.446 ns
   * - compact derivative
     - 1.790 to 2.202 ns, skew 0.412 ns
     - 2.010 to 2.389 ns, skew 0.379 ns

The slow-corner figures are 8 to 12 % later, more than the capacitance factor
alone, since the via resistances count too. Both outlines stay within the
3.0 ns and 0.6 ns limits. The figures of earlier releases in the run records
were measured by the former script and stay as they were read.

Layouts
-------

Both outlines were built from synthesis with ``FLOW_THREADS=8``, by the same
scripts and settings as release 1.2 and release 1.3.1, except that the compact
outline names no early clock gate and a new hook keeps the bound spares
beside their registers (below). Synthesis gave 89,152 cells by sign-off's
count (88,904 before the repair).

Release outline. The first layout of the repaired RTL failed the floorplan
check: ``FAIL spare spare_b_bound_12_nor2b_2_3 lies more than 60 um from its
bound register``. The register ``step_cfg[12]`` stood at x = 1,068 um after
global placement, where its three spares were put, and at 1,038 um after
detailed placement, which had moved it toward its loads while its tied
spares stayed (63.8 um). ``flow/bound_spares.tcl``, a hook after detailed
placement, now puts a spare farther than 60 um back against its register
and legalizes again (1 spare on the release outline, none on the compact
one). On the new layout the timing ECO took the worst setup from -0.225 ns
(``cmd_data[12]``, then the BIST read pick) to +0.181 ns at sign-off's
extraction, with 57 cells resized and 4 buffers added. Revision B was wired
with 0 cells added, 162 spares and 6 spare diodes, and its worst path through
the cone reads +0.143 ns in its own report (release 1.2: +0.049 ns).

Compact derivative. The timing ECO's clock step found no net above the
steering bound registers' gate to move it to, and revision B then closed
without the move: 0 cells added, 166 spares and 6 spare diodes, and its cone's
worst path at +0.099 ns in its own report. The outline therefore names no
early gate (commit 9fae2b5), and the routed DEF is the same with and without
the setting. ``flow/clock_eco.tcl`` stays in the tree and runs in the layout of
release 1.3.1 (commit d210b3a). The base's worst path is in the model
evaluator's datapath, at +0.066 ns, below release 1.3.1's +0.097 ns.

Global route of the two bases:

.. code-block:: text

   release outline: Tightest area (1252.8, 1224.0) (1281.6, 1252.8) um: 110% of what detailed routing can fill; 1.2% of the die is above 100%.
   compact:         Tightest area (1598.4, 1339.2) (1627.2, 1368.0) um: 116% of what detailed routing can fill; 2.9% of the die is above 100%.

   compact, Metal2 to Metal5:
   Metal2          255761        187522           73.32%
   Metal3          499120        297308           59.57%
   Metal4          646104        425111           65.80%
   Metal5          865100        377230           43.61%

The compact derivative's congestion stays above release 1.2's bar of 111 %
and 0.8 %, so its row in ``signoff/pending`` stays, with these figures. No
gcell edge is short of tracks on either outline, and detailed routing ended
with no violation on all four designs.

Results
-------

A clean clone of commit f6abb03, with the lock beside it, was built by ``make
signoff FLOW_THREADS=8 SIGNOFF_RUN_FLAGS="--release --record"`` in 43 min.
The routed DEFs of all four designs equal those of the working build
(``make release-defs``: four times ``OK``), and every own check passed on
both outlines:

.. code-block:: text

   XPROP PASS 2000 cycles                                  (both outlines)
   SCAN PASS 17 chains, 2044 shift cycles                  (all four designs)
   insertion 1.683 to 2.101 ns, skew 0.418 ns              (release base)
   insertion 1.683 to 2.162 ns, skew 0.479 ns              (release revision B)
   insertion 2.010 to 2.389 ns, skew 0.379 ns              (compact, both revisions)
   floorplan check: passed                                 (both outlines)
   Verdict: EQUIVALENT (exit 0)                            (all four designs)
   TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle
     (RTL against netlist, and RTL and netlist against release 1.1's RTL on
      both workloads, for every design)
   ECO CELL COUNT PASS: 0 cells changed, limit 0           (both revisions B)
   9 layers compared, 0 differ / BASE LAYERS PASS          (both revisions B)

The hand-off views of the four designs were written under ``build/handoff``.
The four sign-off runs of that build stopped at once with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``, since ``--release`` and ``--record`` do not go together. Each design
was then signed off by ``signoff run signoff/NAME.toml --record`` in the
clean clone, which wrote ``runs/signoff.csv``. Two of those runs, started
four at a time beside the own checks, were ended by the kernel's
out-of-memory handler (each sign-off process held 9 to 12 GB) and were run
again with fewer beside them.

.. list-table::
   :header-rows: 1

   * - design
     - verdict
     - setup (func, shift)
     - hold (fast)
     - power
     - IR drop
     - placed cells
   * - ``palila_nmpc``
     - SIGNOFF PASS
     - +0.180, +0.263 ns
     - +0.060 ns
     - 64.92 mW
     - 0.032 % (VDD), 0.038 % (VSS)
     - 114,305
   * - ``palila_nmpc_eco``
     - SIGNOFF PASS
     - +0.090, +0.263 ns
     - +0.060 ns
     - 64.93 mW
     - 0.032 % (VDD), 0.038 % (VSS)
     - 114,305
   * - ``palila_nmpc_compact``
     - SIGNOFF PASS
     - +0.066, +0.343 ns
     - +0.047 ns
     - 66.45 mW
     - 0.043 % (VDD), 0.046 % (VSS)
     - 114,579
   * - ``palila_nmpc_compact_eco``
     - SIGNOFF PASS
     - +0.066, +0.342 ns
     - +0.047 ns
     - 66.46 mW
     - 0.043 % (VDD), 0.046 % (VSS)
     - 114,579

The runs at the release bars (``--release``, which compare with the record)
were not made again after the record was written.

Not run in this run: the DRC deck's extra rules (``make drc-full``) on the
new GDS files, and the kit's stricter antenna deck.
