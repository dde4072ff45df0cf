r20: compact derivative, floorplan trials
=========================================

The compact derivative has to fit a die of at most 2,340 x 1,680 um. We use a
die of 2,340.00 x 1,678.32 um and a core of 2,299.68 x 1,632.96 um, which the
floorplan check puts at 65.8 % utilization (release 1.2: 61.7 %). The
trajectory banks no longer fit flat in the macro rows, so they stand turned in
the centre column. Before any other work on the derivative, a placed and
globally routed trial had to show:

* its tightest global-route area no worse than release 1.2's (at most 111 % of
  what detailed routing can fill, at most 0.8 % of the die above 100 %),
* detailed routing with no violation,
* placed slack at the slow corner within about 5 % of the period (0.32 ns).

Every trial was built with ``make OUTLINE=compact`` through detailed routing
(trials t1 and t2 in the derivative's build folder, e1 to e6 in folders of
their own with the same synthesized netlist). Placed slack is timed on the
placed database by ``flow/report_stage.tcl`` with sign-off's functional
constraints (``constraints/func.sdc``: scan_en and test_mode held at 0, 5 %
derates, 0.2 ns uncertainty, ideal clocks) at the slow corner. The flow's own
constraints leave scan_en free, and at placement its worst path is the
unbuffered scan enable tree into the SCE pins (-1.0 ns in both layouts), which
sign-off never times in functional mode.

Release 1.2's figures
---------------------

From the global-route log of run r19 (``5_1_grt.log``) and its placed database:

.. code-block:: text

   Metal2 63.33 %  Metal3 53.35 %  Metal4 56.99 %  Metal5 38.62 %
   Tightest area (1238.4, 1166.4) (1267.2, 1195.2) um: 111% of what detailed
   routing can fill; 0.8% of the die is above 100%.
   placed, func, slow: worst slack -0.32 ns, TNS -0.35 ns

The tightest area lies just north of the hub, where the port unit's working
copies of the configuration (``u_port.u_regs.prep_cfg``, 800 bits) and the host
register words behind them (``u_port.u_regs.g_bank``, 1,023 flops) fan out to
the QP unit and the model evaluator.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan and guides
     - tightest area, die above 100 %
     - usage M2 / M3 / M4 / M5 (%)
     - detailed route
     - placed slack (ns)
   * - t1
     - T0 and T1 turned R90 at the west end of the centre column; regions for
       all of ``u_port.u_regs`` with the sample register below T0 (153,282
       um2) and for the model evaluator's sequencer and datapath east of T1
       (312,015 um2)
     - 351 %, 13.7 %
     - 79.5 / 66.3 / 62.7 / 48.5
     - stopped, global route unfinished
     -
   * - t2
     - as t1, with a band below T0 for ``prep_cfg`` and the sample register
       only (64,428 um2 at 71 %) and a region for the model sequencer alone
     - 131 %, 2.2 %
     - 65.5 / 61.6 / 61.5 / 47.4
     - 0 violations
     - -0.63
   * - e1
     - as t1, no region in the centre column
     - 114 %, 5.0 %
     - 74.7 / 59.7 / 64.4 / 44.4
     - 0 violations
     - -0.60
   * - e4
     - T0 turned R270 at the east end of the centre column, T1 R90 at the
       west end; model sequencer region east of T1
     - 123 %, 2.6 %
     - 69.1 / 60.3 / 62.5 / 44.4
     - 0 violations
     - -0.02
   * - e5
     - as e4, no region in the centre column
     - 113 %, 2.4 %
     - 74.5 / 58.7 / 65.9 / 43.2
     - 0 violations
     - +0.16
   * - e6
     - as e5, lane and hub guides at release 1.2's density of 0.6
     - 120 %, 3.9 %
     - 75.6 / 59.0 / 66.8 / 43.5
     - not finished (stopped once the global route was read)
     -

Usage is counted against each run's own capacity after the layer
adjustments. In t2 the router needed a second pass that routes Metal4 off its
tracks, which raises that layer's capacity from 646,168 to 762,536, so t2's
share reads lower than the run deserves (15,609 gcell edges over the adjusted
capacity by 23,000 tracks, against 12,374 edges and 17,687 tracks for e4 in a
re-run of the same global route).

Two further placements (all of ``u_port.u_regs`` in a band below T0 with a
box east of T0, or with a box into lane 2's column) were judged by the
placer's routing estimate only, since they were worse than e1 there (top 1 %
of gcells at 4.06 and 4.03 times the target, against 3.65 for e1 and 3.44 for
release 1.2), and were not routed.

Steering the 2,192 nets of ``prep_cfg``, ``step_cfg``, ``g_bank`` and the
sample register to Metal4 and Metal5 in a global route of t2's tree database
moved its figures from 130 % and 2.2 % to 129 % and 2.1 %, so the flow does
not use it.

What the trials showed
----------------------

* A region for the working copies of the configuration splits them from the
  host register words, which load them bit for bit, so 1,023 wires cross the
  band's edge. With the host words inside, the region no longer fits between
  the hub and T0 at the guide density (t1, and the two unrouted placements).
* A region for the model evaluator east of T1 crowds the strip in front of
  T1's pins, where the QP unit's and the model's reads of T1 already meet
  (e4's tightest area, at (1195.2, 273.6) um).
* T0 turned to face west, toward the QP unit and the port registers, took the
  placed slack from -0.60 ns (e1) to -0.02 ns (e4) and +0.16 ns (e5).
* Guides at release 1.2's density of 0.6 spread the lanes over more rows and
  pushed the shared units into the rows above lane 1 (e6: 120 % and 3.9 %,
  tightest area at (792.0, 1252.8) um, below ``u_hbank_1``), so the guides
  keep the mean density.

e5 is the derivative's floorplan: T0 turned R270 at the east end of the
centre column, T1 turned R90 at its west end, both pin edges toward the open
rows, the lane and hub guides at the mean density of the rows (0.664), and no
region in the centre column.

Against the trial gate it meets the detailed-route and the placed-slack
items, and misses the global-route item: 113 % against 111 %, and 2.4 % of the
die above 100 % against 0.8 %. Its tightest area is inside lane 2's guide, at
(1627.2, 748.8) um. The miss stays listed in ``signoff/pending`` with these
figures, and the derivative goes on from e5.

Not checked here: timing after the tree, hold, and any sign-off check, which
follow in the derivative's full build.

Floorplan check
---------------

The floorplan check covers the derivative (``make OUTLINE=compact
check-floorplan``): die within the slot, macro orientations, a strip of 100 um
in front of every macro's pin edge clear of other macros and of the core
boundary, the read-data capture registers within 120 um in front of that
edge, keep-outs, pin sides and channels, the south pins' layers, scan chains,
spare cells and routing layers. On the derivative's placed layout:

.. code-block:: text

   outline compact: die 2340.00 x 1678.32 um
   utilization at the floorplan 65.8 %
   capture registers in front of their macro's pins: at most 68 um
   macros 14, ports 501, flops on chains 16055, spare cells 1784
   floorplan check: passed

With T0 turned R90 in the same place in copies of both DEFs, so that its pins
face the 40 um channel to ``u_hbank_2``, the same check fails:

.. code-block:: text

   FAIL u_tbank_0 is placed W, the plan has E
   FAIL u_tbank_0 faces its pins (right edge) to u_hbank_2, not to open rows
   FAIL capture register u_tbank_0.read_data\[0\]$_DFF_PP0_ lies -186 um in front of u_tbank_0's pin edge, outside 0 to 120 um
   floorplan check: failed
