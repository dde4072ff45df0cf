Physical design
---------------

The block is one flat level on a core of 2,370.24 x 1,689.66 um (1.4:1). The
14 memory macros line the core edges. Each lane sits on the spine at mid-height
in its own column, between its north Hessian bank and its south one, and the
shared units fill the centre column around the operand broadcast hub. The
layout scripts find every macro, port, unit and flop by its instance or port
name, so the floorplan follows the RTL's names and not the order of a netlist.

Core size and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of the standard cells and macros over the core area,
measured after the floorplan stage, once every flop has been swapped for its
scan twin. We aim at 62 % there, because the clock tree, hold buffers and
timing repair add three to four points before routing.

The core was derived from the first synthesis at four lanes (91,658 cells,
15,811 of them registers):

.. list-table::
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - 14 macros, 49,488.5 each
     - 692,839
   * - standard cells at synthesis
     - 1,496,189
   * - scan swap of 15,811 flops
     - 294,795
   * - cells and macros at the floorplan
     - 2,483,822

At 62 % the core needs 2,483,822 / 0.62 = 4.006 mm\ :sup:`2`, which at 1.4:1
is 2,368 x 1,692 um. On the site and row grid that is 4,938 sites by 447 rows,
2,370.24 x 1,689.66 um (4.005 mm\ :sup:`2`, aspect 1.403), and the floorplan
stage reports 62.0 %. The netlist of the layout below, with every unit at
four lanes (92,212 cells, 15,906 registers), fills the same core to 62.2 %.
The floorplan check holds the result to 62 +- 2 %.

The die adds 20.16 um on the left and right and 22.68 um at the top and bottom
for the supply ring, which needs 16.5 um outside the core, so the die is
2,410.56 x 1,735.02 um.

Macro placement
~~~~~~~~~~~~~~~

All macros are RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um, pins on
one long edge). Each one faces its pins into the core.

.. list-table::
   :header-rows: 1

   * - instances
     - edge
     - orientation
     - position
   * - ``u_hbank_0``, ``u_hbank_1``, ``u_tbank_0``, ``u_hbank_2``, ``u_hbank_3``
     - north, west to east
     - R0
     - top of the core
   * - ``u_hbank_4``, ``u_hbank_5``, ``u_tbank_1``, ``u_hbank_6``, ``u_hbank_7``
     - south, west to east
     - MX
     - bottom of the core
   * - ``u_sbank_0`` (upper), ``u_sbank_1`` (lower)
     - west
     - R90
     - 120 um above and below the spine
   * - ``u_sbank_2`` (upper), ``u_sbank_3`` (lower)
     - east
     - R270
     - 120 um above and below the spine

Lane k reads ``u_hbank_k`` above it and ``u_hbank_k+4`` below it, so the two
banks of a lane stand in one column. In each edge row the outer banks sit flush
with the core corners. The three channels between lane banks are 84 sites
(40.32 um) wide, the least that stays at 40 um on the site grid, and the
channel east of the trajectory bank takes the rest of the width:
2,370.24 - 5 x 416.64 - 3 x 40.32 = 166.08 um. It carries the packet pins on the
north edge and the test and clock pins on the south edge. Rows are cut 40 um
round every macro, so no standard cell comes closer than that, and two macros
never stand closer than 40 um. Narrower channels between stacked macros have
failed global routing on this kit.

Pins
~~~~

Pins sit inside fixed stretches of the die edge, 10 um clear of the
neighbouring macros. On the north, west and east edges the router's pin placer
puts them on every second track, vertical pins on Metal2 and horizontal pins
on Metal3. The south pins are placed by the floorplan script itself, because
they do not fit on Metal2 alone (see below).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - stretch
   * - north
     - ``pkt_*``, ``clk_fabric``, ``rst_fabric_n``
     - 70
     - between ``u_tbank_0`` and ``u_hbank_2``
   * - west
     - ``state_*``
     - 201
     - between ``u_sbank_1`` and ``u_sbank_0``
   * - east
     - ``cmd_*``
     - 65
     - between ``u_sbank_3`` and ``u_sbank_2``
   * - south
     - ``bist_*`` (125), ``scan_*`` and ``test_mode`` (36)
     - 161
     - between ``u_tbank_1`` and ``u_hbank_6``, on Metal2 and Metal4
   * - south
     - ``clk_core``, ``rst_core_n``
     - 2
     - 8 um window in the middle of that channel, on Metal2

The south channel is 166.08 um wide. On Metal2 alone, at one pin every two
tracks (0.96 um), the 161 test pins need 154.6 um, and with the 8 um clock
window and the 10 um clearance on each side 182.6 um, which is 16.5 um too
many. The south pins therefore take Metal2 on the even tracks and Metal4 on
the odd ones, so each layer keeps its two-track spacing while the pins stand
one track (0.48 um) apart. They are sorted by name and fill the channel from
its middle outward: 81 to the west of the clock window and 80 to the east,
85.0 um in all with the window, which leaves 40.3 to 40.8 um on each side to
the macros. Global routing shows no congestion in that channel.

The packet pins need 67 um of the 146 um free on the north edge, and the state
pins need 169 um of Metal3 (0.84 um a pin) of the 220 um between the two west
sensitivity banks.

Placement guides
~~~~~~~~~~~~~~~~

Without guides, the placer let the operand broadcast win over the Hessian
banks. All four lanes gathered east of the centre near the hub (lane 0 at a
median x of 1,440 um, over 1 mm from both of its banks). With regions for the
lanes alone, the lanes then pulled the memories' capture registers up to
600 um away from their macros, into a read path that has about 0.4 ns to
spare.

Global placement therefore runs with a region for each lane, one for the hub
and one for each memory wrapper. The router closes a region to every cell
outside its group, so each group holds the unit's named registers and also the
unnamed logic whose every load belongs to that unit (traced from the outputs
of each cell to the registers, macros and ports that it drives). The hub's
column register of lane k joins lane k's group, since it sits on the spine
beside its lane. The regions are removed again right after global placement,
so the detailed placer, the clock tree and the repair steps can put cells
anywhere.

.. list-table::
   :header-rows: 1

   * - guide
     - place
     - size
   * - lane k
     - the column of ``u_hbank_k`` and ``u_hbank_k+4``, centred on the spine;
       lanes 0 and 3 start beyond the strip of their sensitivity bank
     - the group's cell area at 60 % (about 0.28 mm\ :sup:`2`)
   * - hub
     - a square at the die centre
     - the group's cell area at 60 % (about 340 um a side)
   * - memory wrapper
     - a strip along the macro's pin edge, just beyond the 40 um keep-out
     - the group's cell area at 40 %, at least six rows deep

With the guides, each lane's registers have their median inside their own
column, and every capture register sits within a few rows of its macro. A
guide density of 66 % for the lanes and the hub left more room for the shared
units and cut the global-route overflow by a sixth, but the model evaluator's
paths then came out 0.036 ns short at sign-off, so the guides stay at 60 %.

Spare cells
~~~~~~~~~~~

The base revision carries spare cells so that a later change can be wired on
Metal1 to Metal5 alone, after the base masks are made. Revision B is such a
change. The spares are placed by ``flow/spare_grid.tcl`` after global
placement and before the clock tree, so the tree is built with the spare flops
in it. Every spare input is tied, through tie cells of at most eight loads
named ``tie_spare_*``, and every gate output is left open, so nothing that the
spares drive is seen in functional mode and the equivalence proof needs no
entry for them. The spare gates and ties are dont_touch. The spare flops and
clock gates become dont_touch after the tree, because the tree builder stops
on a dont_touch sink.

There are two groups.

.. list-table::
   :header-rows: 1

   * - group
     - where
     - contents
     - cells
   * - die-wide, ``spare_grid_C_R_*``
     - a cluster on every point of a 150 um grid at least 100 um inside the
       core edge and clear of every macro's 40 um halo
     - an inverter, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, a drive-4 buffer, a
       delay cell, an antenna diode, and a scan flop behind its own clock gate
     - 127 clusters of 12, 1,524
   * - revision B, ``spare_b_*``
     - over the 64 steering bound registers (``u_port.u_regs.step_cfg`` bits
       0 to 63) and at their centre
     - beside each bound register its output gate in drive 1 and 2 and one of
       the other polarity (two XOR2 and an XNOR2 for an exponent bit, since
       the kit has no larger XOR); at the centre the trial cone's 75 inner
       gates, half again of each cone function in the next drive down and up,
       8 drive-4 inverters and 8 drive-4 buffers, 24 delay cells, 10 antenna
       diodes and 36 drive-2 scan flops on the QP unit's gated clock
     - 428
   * - ties
     -
     - ``sg13g2_tielo`` and ``sg13g2_tiehi``, eight inputs each
     - 618

The revision-B group is derived from revision B's cone as it was synthesized
for the layout of release 1.0 (run r11): 64 output gates, 75 inner gates and
24 registers. The
die-wide cluster's flop has its own clock gate on the ungated ``clk_core``,
with ``scan_en`` as test enable, so a later change can give the flop any
enable in metal and the flop does not depend on a unit's gate. In release 1.1
the enable was tied on, and the 127 flops drew about 1.2 mW on the sustained
workload without doing anything. From release 1.2 the enable is tied off
through the flop itself: the gate's ``GATE`` pin is on the flop's own output,
and the flop's ``D`` is tied low, so the gate closes for good at the first
clock edge and the flop is stopped in functional mode while it still shifts
under ``scan_en``. A tie-low cell on ``GATE`` was tried first (run r18). It
stops the clock for sign-off's timer as well, which then found the 127 scan
inputs behind the spare flops unconstrained in functional mode, and its
constant propagation also ignored the gate's test enable, so the same inputs
were untimed in shift mode. The 36 revision-B flops sit on the leaves of the QP
unit's gated clock, which the scripts find from the unit's clock gate
(``u_qp.u_gate_unit``), because the patched RTL clocks the cone's registers
on that clock. Taking the clock net of a projection-stage register instead
would tie the spares to whatever gate that register may get later. Every spare flop has ``D`` tied low, ``RESET_B`` tied high, and its scan
input and output spliced into the chain after the nearest chain flop.

All spares make up 2.2 % of the placed cells. The floorplan check holds every
die-wide spare within 40 um of its grid point, so that a full set of spare
functions lies within a grid pitch and that distance of any point of the core,
and every bound-side spare within 60 um of its bound register.

Early clock leaves
~~~~~~~~~~~~~~~~~~

A cone register of revision B and each bound register, through its new output
gate, launch into the projection stage's paths to ``tbank0_data`` and the
command words, which are the stage's least slack. After the tree,
``flow/spare_clock.tcl`` does three things before the timing repair. It sets
the 36 revision-B spare flops and the 64 bound registers to drive 2 and keeps
them there, because the repair otherwise sized the unloaded spare flops down
to drive 1. It moves each leaf that drives only those registers (and other
configuration registers of the port unit) up its tree, onto the highest net
that has room under the fanout limit of 8 and is driven by a buffer of drive 4
or more. And it keeps every move within 0.5 ns of the latest ``clk_core`` sink
at the tree's own estimate, undoing any move that makes a leaf later or the
latest sink later, so that the 0.6 ns skew limit keeps 0.1 ns for the routed
clock. In the layout of run r16 five leaves of spare flops came up by 0.29 to
0.39 ns and two leaves of bound registers by 0.13 ns, at the tree's estimate,
and the routed skew is 0.452 ns.

Revision B from spares
~~~~~~~~~~~~~~~~~~~~~~

``make functional-eco`` builds revision B on the routed base (the default
``ECO_STYLE=metal``). The patched RTL's cone (``qp_steer_bounds``) is
synthesized onto the spare masters alone, with its inputs' arrival and its
outputs' required times taken from the base layout, and
``scripts/spare_fit.py`` checks that the spares hold every function in the
drives asked for. ``flow/eco_metal.tcl`` then works on the frozen routed
database:

#. Each cone cell takes the nearest free spare of its function, of its own
   drive or larger. The output gates go first, beside their bound registers,
   then the registers, then the inner gates, and within each group the larger
   drives choose first. A few rounds move inner cells to free spares nearer
   the mean of their connections.
#. The chosen spares' ties are cut, the bound registers' functional loads
   move onto the output gates, and the cone's inputs are connected. Each index
   or flag input joins the net of the same polarity, on its register's net or
   behind the register's own buffers and inverters, whose driver is nearest
   the cone cells that read it (a drive-1 driver counts four times its
   distance), because a wire from the index register's drive-1 output slowed
   the stage's paths by 0.1 ns. Each cone register takes the nearest branch of
   the stage's reset with room under the fanout limit.
#. A cut net over the fanout limit hands the cone's inputs to a spare buffer,
   and a flag or index net over 200 um gets a spare diode beside its farthest
   input.
#. Only the touched nets are routed again. Setup repair then works by wiring
   alone, on every cone gate with less than 0.1 ns of slack: a spare of higher
   drive within 100 um, a spare of the same master nearer the gate's loads
   (for XOR2, which has no larger drive, the output gate moves toward the
   projection stage and the drive-2 bound register takes the long wire), or a
   clone for an output gate with several loads. Hold is repaired by spare
   delay cells. Each round ends with a route and a new extraction.
#. The script stops if any cell was added, moved or resized.

Both revisions then share every layer below Metal1. ``make base-layer-xor``
compares the two GDS on those layers and passes only when the difference is
empty.

A later change on either revision takes the same path: its RTL change goes in
as a patch, its cone is synthesized onto the spare masters that are still
free, and a script of the same kind wires it. Revision B uses three
die-wide gates, so 1,267 of the 1,270 die-wide gates and diodes, all 127
die-wide flops with their clock gates and the rest of its own group stay
free. A new register takes a die-wide flop and turns its clock on in metal:
the flop's spare clock gate has its ``GATE`` pin cut from the flop's output
and wired either to the cluster's tie-high net, for a register that loads in
every cycle, or to the register's load enable, for a gated one. The gate already sits on the ungated core clock and on ``scan_en``, so
no other pin changes, and scan goes on as before. A change that
needs more than a cluster's cells near one place, or a flop on a particular
unit's gated clock, does not fit the provision and needs new cells.

The form of release 1.0, with new cells placed beside the cone
(``flow/eco_functional.tcl``), is kept as ``ECO_STYLE=placement`` with its own
sign-off configuration, ``signoff/palila_nmpc_eco_placement.toml``.

Power recovery
~~~~~~~~~~~~~~

Release 1.2 keeps the floorplan, pins, macros and outline and lays the base
out again with the gated RTL. The tree is built as before, with leaves of at
most six sinks within 60 um, and each of the 111 new gates stands at the root
of its own leaves. Leaves of eight sinks within 100 um were tried (run r18).
They cut the tree by a third, but the leaves became drive-4 buffers and the
tree drew more, with 0.07 ns more skew, so the rule stayed. The figures below
are from sign-off's power check and the routed DEF of each release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r17)
     - release 1.2 (r19)
   * - clock gates of the RTL
     - 235
     - 346
   * - flops on the ungated tree
     - 2,215 (17.29 mW)
     - 274 (1.66 mW)
   * - flops behind a gate
     - 13,691 (22.09 mW)
     - 15,632 (25.87 mW)
   * - clock tree buffers, of them leaves
     - 5,636, 4,440
     - 5,692, 4,477
   * - sinks per leaf, mean
     - 3.7
     - 3.7
   * - routed clock wire
     - 512.7 mm
     - 519.5 mm
   * - clock tree buffer power
     - 18.26 mW
     - 13.55 mW
   * - insertion at the slow corner, skew (own script, nominal wire capacitance)
     - 1.786 to 2.238 ns, 0.452 ns
     - 1.677 to 2.170 ns, 0.493 ns
   * - sustained-workload power
     - 86.13 mW
     - 66.17 mW

The tree has as many buffers as before, but the leaves behind a closed gate
no longer switch. The lanes' stages are enabled in 87% of the cycles on
lanes 0 to 2, so their leaves still switch in most cycles, while the port
unit's and the sequencer's groups are enabled in well under 1% of them.

The repair was changed in two places. The timing ECO on the routed layout
extracts it as sign-off does (``flow/extract_signoff.tcl``) and repairs on
those parasitics to 0.25 ns of setup, and the repair on estimates before
routing keeps 0.1 ns instead of 0.2 ns. The router's own extraction had read
up to 0.21 ns more slack than sign-off on the long SRAM read paths into the
model datapath, so the repair stopped short on exactly the paths that set
sign-off's margin (run r18). Release 1.1's worst path, from
``u_sbank_1.read_data[1]`` to ``u_model.u_datapath.mul_b[1]``, does not come
back: the base's worst setup path at sign-off is +0.208 ns.

Most buffers serve the kit's fanout limit of 8 and setup. The router also
buffers nets ahead of resets and into the SRAMs for crosstalk, which no
sign-off limit asks for (about 2,200 buffers after placement). No setting of
the router was found that turns this off, so those buffers stay.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers. Each port is
driven by an sg13g2_buf_4 and loaded with 10 fF. The memory-test and scan
budgets are set here. They give the chip's memory test controller half of the
core period each way, and leave the scan pins 2 ns of tester skew.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``bist_*``
     - ``clk_core``
     - 0, 3.2 ns
     - 0, 3.2 ns
   * - ``scan_core_*``
     - ``clk_core``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - ``scan_fabric_*``
     - ``clk_fabric``
     - 0, 2.0 ns
     - 0, 2.0 ns

The memory-test and scan budgets apply in both modes. In shift mode the
packet, state and command ports keep their functional budgets against the
40 ns clocks. ``rst_core_n`` and ``rst_fabric_n`` are asynchronous and bounded
to 6.45 ns from the pin. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode.

Crossings between ``clk_core`` and ``clk_fabric`` are bounded to 6.45 ns with
the clock latency left out, and their hold checks are cut. The bound keeps all
bits of a Gray pointer within one capture cycle of each other.

The layout itself is built against a third constraint file that has the
functional clocks but leaves ``scan_en`` and ``test_mode`` free, so that
placement and the clock tree repair the shift paths and the test-mode reset
bypass as well. ``scan_en`` then has a 2 ns input budget and ``test_mode`` the
same 6.45 ns bound as the resets.

Power grid
~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. The macros' ``VDD!`` and
``VDDARRAY!`` both join ``VDD``, and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch per net
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um
   * - Metal5
     - horizontal straps, midway between two rails
     - 1.8 um
     - 75.6 um
   * - TopMetal1
     - vertical straps, the block's supply pins
     - 2.2 um
     - 30.24 um
   * - Metal5 and TopMetal1
     - ring 4.5 um outside the core
     - 5.0 um
     -
   * - Metal5, over the ten unrotated banks
     - horizontal straps across the Metal4 supply bars
     - 1.8 um
     - 28.35 um

The rails reach TopMetal1 through via stacks wherever a strap of their own net
crosses them. The Metal5 straps sit midway between two rails. A strap laid
over a rail blocks the via stacks of the neighbouring rails of the other net
along its whole length, which left those rails without any connection in our
first grid.

On the ten unrotated banks the supply bars run up Metal4, and the banks' own
Metal5 straps cross each bank at least four times per net and at least twice
over the ``VDDARRAY!`` bars. On the four turned sensitivity banks the bars run
along Metal5 instead, so Metal5 straps cannot reach them. There, the core's
TopMetal1 straps cross the bars and are joined to them by via stacks through
Metal5. The 30.24 um pitch puts at least two straps of each net over the
``VDDARRAY!`` bars, which cover 73 um of the bank's 118.78 um. Straps of a
separate grid over a turned bank would be cut off from the core grid, so that
grid only adds the via stacks.

Nothing is drawn on TopMetal2, which belongs to the chip. The chip's TopMetal2
straps feed the block where they cross its TopMetal1 straps, and static IR drop
is judged from those crossings.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the south centre. The tree builder balances one tree
over all flops and the 14 macro clock pins, behind the clock gates of the
units. A leaf drives at most six sinks within 60 um, which keeps the slew at a
gated leaf under the 150 ps limit with the kit's fanout limit of 8 to spare,
and the tree's own skew is bounded to 0.3 ns. Each macro's ``A_CLK`` hangs on
the same gate as its capture register, and the spare flops hang on the gated
leaves of their neighbours. ``clk_fabric`` gets its own small tree at the north
port.

After the tree is built, the constraints are read again so that the port
budgets count from the real mean arrival, and setup and hold are repaired at
both corners with a hold margin of 0.1 ns. That margin is what hold into the
macros needed on this kit. Hold at the macro inputs is met with delay cells on
the data path only.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan (sg13g2_dfrbpq_1
to sg13g2_sdfrbpq_1, and likewise for the other sizes), keeping its name.
``SCE`` of every flop is tied to ``scan_en``, and the repair steps give
``scan_en`` its own buffer tree.

After the first global placement the flops are stitched by location: 16 chains
on ``clk_core`` and one on ``clk_fabric``. A domain's flops are cut into strips
of equal count from west to east. Each chain runs up the west half of its strip
and down the east half, so both of its ends lie near the south edge, where the
scan pins are. The stages of a synchronizer (``sync_stage`` registers) stay
together in their own order, so every stage but the last feeds only the next
stage, in shift as well. The chains replace the tie cells that drive
``scan_core_out`` and ``scan_fabric_out`` in the RTL.

Routing
~~~~~~~

Signals and clocks are routed on Metal2 to Metal5. Tracks on Metal1 to Metal5
use the site width (0.48 um) across and 0.42 um along, on the cells' own grid.
Global routing keeps back 65 % of Metal2, which carries most pin access, 50 %
of Metal3 and 15 % of Metal4 and Metal5. The overflow that the global router
reports is counted against that reduced capacity. What counts is whether any
gcell edge is short of real tracks, and whether detailed routing ends clean.

After routing, the timing ECO stage extracts the routed wires at the sign-off
corners, repairs with a setup margin of 0.25 ns and a hold margin of 0.05 ns,
and reroutes only the nets it touched.

Bank and broadcast wires
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/wire_report.py`` reads the routed DEF and reports, for each Hessian
bank, the longest routed way from a read-data capture register to the lane's
bank-word register, and for each lane the longest way from the hub's column
register to a register of the lane. A way counts the wire from each driver to
the next cell on it, through repair buffers and the select logic. Both are
full-cycle paths, since the lane issues its bank read one cycle early and
registers the bank word.

.. list-table:: Longest routed ways on the final layout
   :header-rows: 1

   * - from and to
     - routed length (um)
   * - ``u_hbank_0`` to ``u_lane_0``
     - 731
   * - ``u_hbank_1`` to ``u_lane_1``
     - 711
   * - ``u_hbank_2`` to ``u_lane_2``
     - 818
   * - ``u_hbank_3`` to ``u_lane_3``
     - 752
   * - ``u_hbank_4`` to ``u_lane_0``
     - 1,131
   * - ``u_hbank_5`` to ``u_lane_1``
     - 1,514
   * - ``u_hbank_6`` to ``u_lane_2``
     - 1,534
   * - ``u_hbank_7`` to ``u_lane_3``
     - 2,318
   * - ``u_hub`` column 0 to ``u_lane_0``
     - 619
   * - ``u_hub`` column 1 to ``u_lane_1``
     - 431
   * - ``u_hub`` column 2 to ``u_lane_2``
     - 382
   * - ``u_hub`` column 3 to ``u_lane_3``
     - 544

The south banks read farther than the north ones. The bank-word registers of
each lane were placed 150 to 200 um above the spine, and each capture
register's word can also have loads in the centre column, whose branch the
way to the lane may share. The longest, from ``u_hbank_7``, is also
the last flop of a scan chain, so its net runs west to the scan output pin at
the south centre first.

Floorplan check
~~~~~~~~~~~~~~~

A script holds the floorplan DEF, the placed DEF and the flow settings to this
section. It fails on any of these:

- utilization at the floorplan outside 62 +- 2 %, or a core aspect other than 1.4
- a macro missing, outside the core, off its edge, in another orientation, or
  closer than 40 um to another macro
- a standard cell inside a macro's 40 um keep-out
- a port off its edge or outside its stretch
- a south port on a layer other than Metal2 or Metal4, off the track grid, or
  less than two tracks from its neighbour on the same layer, or ``clk_core``
  and ``rst_core_n`` outside the 8 um window
- a lane whose registers have their median outside its banks' column
- with the die-wide provision, fewer than 100 clusters, a cluster without
  its 12 kinds, a die-wide spare more than 40 um from its grid point, a
  bound-side spare more than 60 um from its bound register or another spare
  of the revision-B group more than 150 um from the bound registers' centre,
  a group other than 192 bound-side gates and 36 flops, an untied spare
  input, a spare gate output that drives anything, a spare flop off scan_en,
  a spare flop off its own clock gate or the QP unit's gated clock, or a
  die-wide spare clock gate whose enable is not its own flop's output
- with release 1.0's provision (``SPARE_PROVISION=release``), a spare group
  with another count of any kind, a spare more than 100 um from its unit's
  centre, an untied spare input, a spare gate output that drives anything, a
  spare flop off its unit's clock leaves, or less free room than 250 cells
  need
- a chain count other than 16 and 1, a chain that crosses a clock or breaks, a
  synchronizer stage followed by anything but its next stage, or a scan flop on
  no chain
- signal routing layers other than Metal2 to Metal5

Compact derivative
~~~~~~~~~~~~~~~~~~

The derivative builds from the same scripts with ``OUTLINE=compact``, which
reads ``flow/outline_compact.mk`` in place of ``flow/outline_release.mk``. Its
core is 2,299.68 x 1,632.96 um, 70.56 um narrower and 56.70 um lower than the
release core, and its die is 2,340.00 x 1,678.32 um.

A macro row no longer holds five flat banks and a pin channel: four flat
banks, a flat trajectory bank and four 40 um channels would take 2,244 um of
the 2,300. The trajectory banks therefore stand turned in the centre column,
the part of each edge row between ``u_hbank_1`` and ``u_hbank_2``:

.. list-table::
   :header-rows: 1

   * - instance
     - edge
     - orientation
     - position
     - pins face
   * - ``u_tbank_0``
     - north
     - R270
     - east end of the centre column, 40.32 um from ``u_hbank_2``
     - west, toward the QP unit and the port registers
   * - ``u_tbank_1``
     - south
     - R90
     - west end of the centre column, 40.32 um from ``u_hbank_5``
     - east, toward the model evaluator's datapath

The lane banks and the sensitivity banks keep their release places relative
to the core edges. Each turned bank reaches 416.64 um into the core, and with
its keep-out the rows beside it in the centre column are 313 um wide. The
packet pins lie between ``u_hbank_1`` and T0, and the south pins between T1
and ``u_hbank_6``, which puts the clock pin at x = 1,248.0 um, near the die
centre. Both turned banks get the via stacks of the turned-bank grid, which
join their Metal4 bars to the core's TopMetal1 straps, as the sensitivity
banks have.

The placement guides are sized at the mean density of the rows (0.664) rather
than at release 1.2's 0.6. Regions of their own for the port registers below
T0 and for the model evaluator's sequencer beside T1 were tried and dropped,
and T0 was turned to face west after a trial with it facing east. Run r20
gives the trials. The floorplan check holds the derivative to 66 +- 2 % at
the floorplan, to the slot, and to the turned banks' orientations, and checks
for every macro that a strip of 100 um in front of its pin edge is clear of
other macros and that its capture registers stand within 120 um of that edge.

T0 stands at the far end of the centre column from the QP unit, which
settles beside T1. Left alone, the projection stage's T0 write registers were
pulled east of T1 toward T0, about 400 um from the clamp that feeds them and
from the steering bound registers, so revision B's bound paths ended on that
wire. In the derivative the write registers, their clock gate and the logic
that only they read share a region with the 64 bound registers during the
second global placement (``flow/t0_write_guide.tcl``). The region stands
where the first global placement put the bound registers, at half the mean
row density, clear of macro keep-outs and of the other guides. The write
request then crosses the centre column to T0 with the whole cycle for it.
Revision B's cone registers take their reset from three spare drive-4
buffers of the revision-B group, whose inputs join the stage's reset tree
(``RESET_BRANCH = buffered``). Hung straight on the tree's drive-1 leaf
buffers, they had cost the stage's own registers 1.9 ns of recovery (runs
r21 and r22).

Layout figures
~~~~~~~~~~~~~~

The figures below come from the base revision of release 1.4 (run r25), the
four-lane RTL with the spare cells, the clock gates and the repaired port
unit, built by ``make signoff`` from a clean checkout through routing, the
timing ECO stage and the GDS. Timing, clock and placement figures are
sign-off's, on the extracted layout, except the insertion at every flop and
SRAM pin, which is the project's own clock check. The global route and the
timing ECO figures come from the layout's logs of those two stages.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,410.56 x 1,735.02 um, 2,370.24 x 1,689.66 um
   * - utilization, cells and macros over the core
     - 61.7 % at the floorplan, 65.5 % after routing
   * - cells placed, standard-cell area
     - 114,305 (fill not counted), 1.929 mm\ :sup:`2`
   * - setup slack at the slow corner, func and shift
     - +0.180 ns and +0.814 ns to the registers, +0.486 ns and +0.263 ns to
       the outputs, no failing endpoint
   * - hold slack at the fast corner, func and shift
     - +0.060 ns and +0.060 ns
   * - ``clk_core`` mean arrival at the port registers, port skew
     - 1.86 ns, 0.097 ns (slow corner)
   * - ``clk_core`` insertion at every flop and SRAM clock pin, slow corner
     - 1.683 to 2.101 ns, skew 0.418 ns (limits 3.0 and 0.6 ns)
   * - clock slew at the typical corner
     - 68.6 ps
   * - global route
     - no gcell edge short of tracks, 1.2 % of the die above 100 %
   * - router violations after the timing ECO
     - 0
   * - wire length
     - 8.86 m

Global routing counts its usage against the capacity left after the layer
adjustments given under Routing. It ends with Metal2 at 63.71 %, Metal3 at
53.21 %, Metal4 at 57.26 % and Metal5 at 38.58 % of that capacity. The
tightest window, (1252.8, 1224.0) to (1281.6, 1252.8) um, asks for 110 % of
what detailed routing can fill, but no gcell edge there is short of real
tracks, and detailed routing ends with no violation.

The timing ECO stage added four buffers (one for a slew, three for hold),
resized 57 cells, moved two and rerouted 161 nets. At its own reading on the
routed extraction, it took the worst setup slack from -0.225 ns (TNS
-0.411 ns, on ``cmd_data[12]`` and the BIST read pick) to +0.181 ns. Every check of sign-off
passes on this layout, DRC and LVS with the main rule deck.
