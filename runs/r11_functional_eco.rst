r11: functional ECO within the clock fanout limit
=================================================

Trial C of r10 met the cell count, setup, hold and the proof, but three clock
leaves of the projection stage's clock drove 9 sinks against the fanout limit
of 8. The cause was in the way the layout stage chose a leaf for each of the
cone's 24 registers. It took the leaf of the nearest register of the stage's
clock, used each such register once, and allowed three new sinks a leaf
without looking at the leaf's own load. The leaves nearest the bound
registers are 200 to 300 um away, so the nearest registers sat on a handful of
leaves that already had six sinks.

The stage now picks leaves, not partner registers. A leaf qualifies when it
clocks registers of the stage's clock (not only clock gates), when its clock
comes no later than that of the bound registers, and when its buffer has a
drive of 4 or 8. It takes at most three new registers and never more than
the fanout limit allows. Each register takes the qualifying leaf with the
earliest clock within 300 um, and joins the scan chain ahead of a register of
that leaf. Each rule came from a failing layout of this stage, all on the r09
layout and with the same cone netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - leaf choice
     - what the stage's own timing showed
     - worst setup
   * - nearest leaf with room under the limit, any sink
     - a register on a leaf that drives only clock gates is clocked at
       1.22 ns against 2.43 ns for the element registers that feed it
     - -1.600 ns
   * - nearest leaf that clocks registers
     - the one leaf beside the bounds is a drive-1 buffer with one sink. It
       took seven registers and its clock moved from 1.96 to 2.44 ns, late for
       the bound paths
     - -1.047 ns
   * - drive 4 or 8 only, at most three new sinks
     - a cell of the flag's path was drawn 500 um north towards the flag
       register, and the path from ``sample_flags[0]`` took 5.6 ns
     - -0.397 ns
   * - as above, and the index and flag registers no longer pull cone cells
     - the path from a cone register through the bound to
       ``u_qp.u_stage.tbank0_data[29]``
     - -0.021 ns
   * - as above, and the earliest clock within 300 um for every register
     - the same path, met
     - +0.002 ns

The last change follows from the two sides of a cone register: after the
first route the bound paths, which the register launches, missed by 0.03 ns,
while the paths into the register had 0.24 ns to spare. Two faults of the
script were found on the way. A clock pin's ``arrival_max`` is the falling
edge's arrival, 3.2 ns after the rising one, so leaves are now compared by
``arrival_max_rise``. The cone's instances kept plain brackets in their names
(``high_change[5]$_DFF_PN0_``), and a sign-off run of the timing checks then
failed on parasitics::

    FAIL  parasitics   0 of 3 items passed
      fail slow_1p08V_125C: 88 of 116677 loaded nets have no or partial
      parasitics (unrouted or open?): _006862_, clknet_leaf_47__000493_, ...

The parasitics file reads a plain bracket as a bus index, so every net on a
cone cell lost its values. The names are now escaped as synthesis writes
them, and the same check passed. Trial C in r10 named its cells the same way
and was judged by a run without that check, so its slack figure is not
reliable either.

The new stage adds 172 cells (161 of the cone, 11 from repair) and moves
none, against 244 in trial C, because repair had less to mend. Three spare
gates were used. No spare register lies within 40 um of a cone register, so
all 24 registers are new, on 12 leaves that now drive 7 or 8 sinks. They
lengthen scan chains 3, 9 and 10 by 5, 15 and 4 flops.

The whole sign-off run of revision B (``signoff run
signoff/palila_nmpc_eco.toml -j 8``, 30 minutes) passed every check but
``record``, which needs a row of figures for the configuration in
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for palila_nmpc_eco
    SIGNOFF FAIL palila_nmpc_eco (not signed off): 30 passed; failed: record

A second whole run with ``--record`` (``-j 6``, 37 minutes) wrote the row and
gave ``SIGNOFF PASS palila_nmpc_eco: 30 passed; not applicable: rebuilt,
levels, faults, record``. Its figures are below. The worst setup path is the
one that the layout stage had closed last, from
``u_steer_bounds.low_change[0]`` to ``u_qp.u_stage.tbank0_data[29]``. The
clock slew rose to 113.8 ps at the typical corner (limit 150 ps), at the
clock pin of a new register at the end of a leaf's longer wire.

.. list-table:: Revision B against the base revision (r09)
   :header-rows: 1

   * - figure
     - base, r09
     - revision B, r11
   * - cells changed by the ECO (limit 250)
     -
     - 172 added, 0 moved
   * - setup slack, slow corner, func mode
     - +0.208 ns
     - +0.058 ns
   * - hold slack, fast corner
     - +0.040 ns
     - +0.040 ns
   * - setup slack, shift mode
     - +0.980 ns
     - +0.980 ns
   * - clock slew, typical corner
     - 63.0 ps
     - 113.8 ps
   * - port skew, clk_core
     - 0.135 ns
     - 0.135 ns
   * - static IR drop, VDD and VSS
     - 0.039 %, 0.044 %
     - 0.039 %, 0.044 %
   * - insertion and skew (own script)
     - 1.702 to 2.006 ns, 0.304 ns
     - 1.702 to 2.006 ns, 0.304 ns
   * - power on the workload
     - 83.5 mW
     - 83.6 mW
   * - step cycles on the workload
     - 51,922
     - 51,922

The project's own checks on the ECO layout are listed in the README with their
results. Not run on revision B: the DRC deck's extra rules and density (as on
the base revision) and the stricter antenna deck.
