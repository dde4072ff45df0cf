Integration notes
=================

``palila_nmpc`` is one hard block between the sensor-fusion block on its west
side and the actuator timer block on its east side. We deliver it in two
revisions, the base revision and revision B, which differ only in one
function of the QP unit (see Revisions below). These notes say what the chip
must provide and what it gets. Ports, packets and registers are in the
interface document (Palila-NMPC interface), and the floorplan is derived in
the specification (Palila-NMPC engine specification, section Physical design).

Pins
----

Every signal pin sits on the die edge that faces the logic it serves, inside a
stretch of the edge kept 10 um clear of the neighbouring macros. Pins are
0.2 um wide and 0.72 um deep. The abstract LEF gives each pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 28 20

   * - edge
     - ports
     - pins
     - stretch
     - layer
   * - north
     - ``pkt_*``, ``clk_fabric``, ``rst_fabric_n``
     - 72
     - between ``u_tbank_0`` and ``u_hbank_2`` (compact derivative: between
       ``u_hbank_1`` and ``u_tbank_0``)
     - Metal2
   * - west
     - ``state_*``
     - 201
     - between ``u_sbank_1`` and ``u_sbank_0``
     - Metal3
   * - east
     - ``cmd_*``
     - 65
     - between ``u_sbank_3`` and ``u_sbank_2``
     - Metal3
   * - south
     - ``bist_*``, ``scan_*``, ``test_mode``
     - 161
     - between ``u_tbank_1`` and ``u_hbank_6``, outward from the middle
     - Metal2 and Metal4 in turn
   * - south
     - ``clk_core``, ``rst_core_n``
     - 2
     - 8 um window in the middle of the south stretch
     - Metal2

The south pins do not fit the channel on one layer, so they stand on every
0.48 um track and alternate between Metal2 and Metal4, which leaves two free
tracks between neighbouring pins of the same layer. The chip must reach them
on both layers.

Supplies and the chip grid
--------------------------

The block's supply pins are its TopMetal1 straps for ``VDD`` and ``VSS``
(the SRAMs' ``VDDARRAY!`` is joined to ``VDD`` inside the block). The chip
joins them from its TopMetal2 straps, which cross the block's TopMetal1 straps
at the chip's strap pitch. The block draws nothing on TopMetal2. Its abstract
obstructs Metal1 to TopMetal1 over the whole die, so the chip routes only
TopMetal2 across it.

Sign-off feeds the block's static IR-drop analysis only at those crossing
points, not along the whole straps. The block's sign-off assumes one chip
TopMetal2 strap of each net every 180 um, running east to west, with ``VDD``
at 60 um + k 180 um and ``VSS`` at 150 um + k 180 um above the die's lower
edge. Each crossing with a TopMetal1 strap of the same net is a feed point
(780 for ``VDD`` and 711 for ``VSS``). A chip grid that is sparser than this
needs the block's drop checked again.

The 3% static IR-drop limit of each rail covers the whole path from the chip's
supply to the block's cells, so it is shared between the chip and the block.
The chip's drop down to the feed points adds to the block's own drop from the
feed points to its cells. Under the feed-point assumption above, the block's
own share is at most 0.038% of either rail in release 1.4 (sign-off, run
r25), which leaves the chip's grid, bumps and package about 2.95% of each
rail down to the block's TopMetal1 feed points.

The block draws 64.92 mW in the base revision and 64.93 mW in revision
B on the sustained workload at 155 MHz, by sign-off's power check at the
typical corner (run r25). Release 1.1 drew 86.1 mW. Most of the difference is
clock power: from release 1.2 every register group of 8 bits or more has a
clock gate of its own, and the die-wide spare flops are stopped in functional
mode. A workload that keeps the lanes busier draws more, since the lanes'
stage registers now clock only with valid data.

Clocks and resets
-----------------

``clk_core`` (155 MHz) enters at the south centre and must come from the same
balanced core tree as the two neighbours, because the west and east budgets
count from the mean clock arrival at the block's port registers. The chip tree
should balance its other leaves against the block's own insertion delay. On
the layout of release 1.4 (run r25) ``clk_core`` reaches every flop and SRAM
clock pin of the base revision in 1.683 to 2.101 ns, with 0.418 ns of skew at the slow corner, with the wires
extracted as sign-off extracts them at that corner, and those of revision B
in 1.683 to 2.162 ns, with 0.479 ns of skew. Every release is laid out anew, so a chip balanced to an earlier
release must be balanced again for 1.4. The figures of releases 1.0.1 to
1.3.1 in the run records were taken at the nominal wire capacitance, which
reads 8 to 12 % early against this extraction (run r25).
The block's limit is 3.0 ns. The timing models carry the tree's delay as
clock-tree arcs on both clock pins, so chip timing with the models sees it.
``clk_fabric`` (100 MHz) enters at the north edge, is asynchronous to
``clk_core`` and has its own small tree.

Both resets are asserted asynchronously and must be held low for at least 16
cycles of ``clk_fabric`` (160 ns) with both clocks running. The block
synchronizes their release itself. In scan test, ``test_mode`` must be high
so that the reset pins reach the flops directly. A fabric reset alone leaves
the engine and its step running, and the host sees the packet link come back
with a reset status packet. A core reset stays reported until the host has
taken its reset status packet. A memory-lost report is kept in the same way.
A fabric reset that comes just after the host takes either report can make it
reported twice, which the host must accept (interface document, section
Resets).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port registers,
and every minimum delay is 0 ns. The block is timed with an ``sg13g2_buf_4``
driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay
     - output delay
   * - ``pkt_*``
     - north
     - ``clk_fabric``
     - 4.5 ns
     - 4.5 ns
   * - ``state_*``
     - west
     - ``clk_core``
     - 2.9 ns
     -
   * - ``cmd_*``
     - east
     - ``clk_core``
     -
     - 2.6 ns
   * - ``bist_*``
     - south
     - ``clk_core``
     - 3.2 ns
     - 3.2 ns
   * - ``scan_core_*``
     - south
     - ``clk_core``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_fabric_*``
     - south
     - ``clk_fabric``
     - 2.0 ns
     - 2.0 ns

The resets need no timing from the chip beyond their minimum length, because
the block synchronizes their release. ``scan_en`` and ``test_mode`` are held
at 0 in functional operation and at 1 in scan shift, where both clocks run at
25 MHz and the same budgets apply against them.

Memory test and scan
--------------------

The chip's memory test controller drives ``bist_*`` on the south edge, on
``clk_core``. Raising ``bist_en`` stops the engine in the next cycle. A step
still in its feedback then sends no command, states offered on the west port
are ignored, and the 14 macros are reached through their functional pins.
Read data appears on ``bist_dout`` at the fourth clock edge after the edge
that samples the request. A reference or warm-start packet that is open or
held when ``bist_en`` rises is discarded. After ``bist_en`` falls the engine
reports ``MEMORY_LOST`` and stays idle until the host sends references and a
warm start again, so the chip must not run memory test while the engine is
expected to steer.

There are 16 core scan chains (``scan_core_in[15:0]`` to
``scan_core_out[15:0]``) and one fabric chain, all shifted at 25 MHz with
``scan_en`` and ``test_mode`` high. No chain crosses a clock domain, and both
ends of every chain lie near the south edge.

Revisions
---------

Revision B adds one function that the base revision lacks. When flag bit 0 of
the measured state (``state_flags[0]``) is set for a sample, the projection
stage of the QP halves both of node 0's steering bounds (``STEER_MIN`` and
``STEER_MAX``) for that sample, so the steering command of that sample lies
within half the configured bounds. The flags are copied into the sample
register at the step start, so a flag that changes during the step has no
effect until the next one. The base revision only reports the flags in the
step status.

Everything that the chip sees apart from that function is the same in both
revisions: ports, pins, supply straps, outline, clocks and budgets. From
release 1.1 revision B is wired from spare cells that the base revision
already carries, on Metal1 to Metal5 and their vias alone, so both revisions
hold the same cells in the same places and share every mask below Metal1
(wells, diffusion, implants, poly and contacts). The change can therefore
still be taken after the base masks are made, by new metal masks alone. Its
views replace those of the base revision without a change to the chip's
floorplan, but its timing and parasitics must be taken from its own views.

The base revision keeps spares for a later change of the same kind: a cluster
of 12 cells on every point of a 150 um grid over the core (inverter, NAND2,
NOR2, AOI21, OAI21, XOR2, MUX2, a drive-4 buffer, a delay cell, an antenna
diode and a scan flop with its own clock gate), 127 clusters in all, and what
revision B leaves of its own group over the steering bound registers. The
specification's section Physical design (Spare cells) describes how a change
uses them.

Compact derivative
------------------

``palila_nmpc_compact`` and its revision B, ``palila_nmpc_compact_eco``, are
the same block in a smaller slot for the chip's next spin: a die of
2,340.00 x 1,678.32 um (3.927 mm\ :sup:`2`) within the slot of 2,340 x
1,680 um, with its own masks. Ports, clocks, budgets, function, memory test,
scan and the revisions are those of the release outline above. The
differences that the chip sees are these:

* The packet pins lie between ``u_hbank_1`` and ``u_tbank_0`` on the north
  edge, since T0 stands turned at the east end of the centre column, and the
  south pins between ``u_tbank_1`` and ``u_hbank_6``, with ``clk_core`` at
  x = 1,248.0 um. The west and east stretches keep their places relative to
  the sensitivity banks. The abstract LEF gives every pin.
* With the chip's TopMetal2 straps at the same 180 um pitch and offsets, the
  block has 684 feed points on each of ``VDD`` and ``VSS``.
* ``clk_core`` reaches every flop and SRAM clock pin of the base revision in
  2.010 to 2.389 ns, with 0.379 ns of skew, and of revision B in the same 2.010 to 2.389 ns (run r25), at the slow
  corner with sign-off's extraction. A chip balanced to the release outline
  must be balanced again for the derivative.
* Static IR drop: 0.043 % (VDD), 0.046 % (VSS) in the base revision (run r25), within the same
  share as above.
* Power on the sustained workload: 66.45 mW in the base revision and
  66.46 mW in revision B (run r25).

Both revisions of the derivative give ``SIGNOFF PASS`` (run r25): the base at
+0.066 ns of setup and +0.047 ns of hold, and revision B, wired from the
base's spares by metal alone, at +0.066 ns and +0.047 ns of hold. Revision B's
worst path through its cone reads +0.099 ns in its own report. The setup
margin of both is below the release outline's +0.180 ns, on the model
evaluator's datapath, so the derivative has less room than the release
outline for a later metal change on those paths.

The hand-off views of all four designs are written by ``make signoff``, each
under ``build/handoff/DESIGN``. Those of release 1.4 came from the clean
build of run r25, in which all four designs gave ``SIGNOFF PASS`` at the
release bars.

Hand-off views
--------------

``make handoff`` writes the views of the base revision under
``build/handoff/BASE`` from the block's last layout (after the timing ECO),
where BASE is ``palila_nmpc``, or ``palila_nmpc_compact`` with
``OUTLINE=compact``. ``make handoff-eco`` writes the same views of revision B
under ``build/handoff/palila_nmpc_eco`` (``palila_nmpc_compact_eco``) from the
layout of the functional ECO. Its database,
netlist and GDS are given by ``HANDOFF_ECO_DB``, ``HANDOFF_ECO_NETLIST`` and
``HANDOFF_ECO_GDS``, and its constraints folder by ``HANDOFF_ECO_CONSTRAINTS``
(by default ``constraints/``). ``HANDOFF_BUILD`` moves the output folder.
The views are built, not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - view
     - file
     - made from
   * - layout
     - ``palila_nmpc.gds``
     - the merged GDS of the final layout
   * - abstract
     - ``palila_nmpc.lef``
     - the final database, with pins, supply straps and obstructions
   * - netlist
     - ``palila_nmpc.v``
     - the final netlist, without fill cells
   * - timing model, slow corner (1.08 V, 125 C)
     - ``palila_nmpc_slow.lib``
     - functional constraints and the slow parasitics
   * - timing model, fast corner (1.32 V, -40 C)
     - ``palila_nmpc_fast.lib``
     - functional constraints and the fast parasitics
   * - parasitics
     - ``palila_nmpc_slow.spef``, ``palila_nmpc_fast.spef``
     - extraction of the final database
   * - constraints
     - ``palila_nmpc_func.sdc``, ``palila_nmpc_shift.sdc``
     - the block's constraints of each mode

Each timing model is written by a router run that loads only its own corner's
libraries. With both corners loaded the fast model was given the slow
corner's minimum clock period (6.32 ns instead of 2.46 ns on ``clk_core``),
which would hide the fast corner from the chip. The models are written from
the functional constraints without the input driving cell, because a model
counts that cell into every input arc and the chip times its own drivers.
Exceptions with a ``-through`` or ``-to`` point are left out of the models.
In our constraints those are the bounds on the crossings between the two
clocks, which no port arc passes, because every port is registered in its own
clock domain.

The parasitics are extracted with the kit's OpenRCX rules, as sign-off
extracts them, and scaled by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off times them. We scale the values themselves and keep a
capacitance unit of 1 pF, so that a reader which ignores a factor in the unit
still gets the corner's values.

Our own constraints source a script of the sign-off command to find the mean
clock arrival. The hand-off constraints are therefore written back by the
router after it has read them on the routed layout at the slow corner, so each
port budget names its reference register pin and the file sources nothing.

The views of both revisions were built from the layouts of release 1.4 (run
r25) and read back. Each abstract has the 501 signal pins and ``VDD`` and
``VSS`` on TopMetal1, each timing model has the 501 ports, and the fast model
is the faster on every figure of the table. The two revisions differ in the
clock's minimum period, by the ECO's paths. The derivative's models are read
the same way (base slow: ``cmd_valid`` 4.19 and 4.78 ns, ``pkt_out_valid``
2.02 ns, minimum period 6.28 ns; revision B's minimum period 6.35 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - base slow
     - base fast
     - B slow
     - B fast
   * - ``cmd_valid`` after ``clk_core``, early and late
     - 3.15, 3.66 ns
     - 1.25, 1.38 ns
     - 3.15, 3.66 ns
     - 1.25, 1.38 ns
   * - ``pkt_out_valid`` after ``clk_fabric``, early
     - 1.78 ns
     - 0.72 ns
     - 1.78 ns
     - 0.72 ns
   * - minimum period of ``clk_core``
     - 6.31 ns
     - 2.60 ns
     - 6.40 ns
     - 2.62 ns

The figures are at the smallest input slew and load of each table. The two
SPEF files of a revision differ only in their capacitance, by the ratio
0.88 / 1.12.
