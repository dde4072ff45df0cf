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

The later functional change halves node 0's steering bounds when flag bit 0 of
the per-sample state copy is set, so its logic lands between the per-sample
flag register (``u_port.u_state.sample_flags``) and the projection stage of
the QP unit (``u_qp.u_stage``, with its clamp). Spare cells are placed beside
both after global placement, at the centre of the cells of each.

.. list-table::
   :header-rows: 1

   * - group
     - beside
     - inverters
     - NAND2
     - NOR2
     - MUX2
     - scan flops
   * - ``spare_qp_*``
     - ``u_qp.u_stage``
     - 16
     - 16
     - 16
     - 12
     - 6
   * - ``spare_flag_*``
     - ``u_port.u_state.sample_flags``
     - 6
     - 6
     - 6
     - 4
     - 2

Every spare is named ``spare_GROUP_KIND_N`` (``spare_qp_nand2_3``, for
example), so a script finds them by the prefix. Their inputs are tied low by
tie cells named ``tie_spare_GROUP_*``, eight inputs to a tie cell, and the
gate outputs are left open. The gates are marked dont_touch so that repair
leaves them alone. The spare flops take the clock leaf of a flop of the unit
beside them and follow that flop on its scan chain, with ``D`` tied low and
``RESET_B`` tied high. They are not marked dont_touch, because the tree builder
stops on such a flop. Nothing that the spares drive is seen in functional
mode, so the equivalence proof needs no entry for them.

The ECO may add or move up to 250 cells. The floorplan check measures the free
row area within a 150 um square about each group's centre and asks for 250
times the mean area of the group's spares. On the final layout that is
3,956 um\ :sup:`2` free against 3,478 needed beside the projection stage, and
10,806 um\ :sup:`2` against 3,326 beside the flag register.

Revision B's cone did not land where the spares are. Its cells drive the
step's bound registers in the port unit, about 170 um from the projection
stage's spares, so only three spare gates and no spare flop were used (run
r11). Its 24 registers must run on the projection stage's gated clock, whose
only leaf beside the bound registers is a drive-1 buffer with one sink. They
join leaves 200 to 300 um away instead, where the buffer has a drive of 4 or 8
and the fanout limit leaves room, and at most three a leaf. The leaf with the
earliest clock is taken, because a cone register launches into the bound
paths, which have less slack than the paths into it. In a later layout the
spare flops should be placed beside the bound registers, on a leaf of the
stage's clock.

Spare cells for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change that may be taken after the base masks are made needs spares
across the whole die, in place before the clock tree, so that it can be wired
on Metal1 to Metal5 alone. ``make SPARE_PROVISION=grid`` lays the base out
with such a provision (``flow/spare_grid.tcl``, after global placement). It is
not the default yet, because no revision B on it meets timing (run r14).

The die-wide group puts one cluster on every point of a 150 um grid at least
100 um inside the core edge, which keeps clear of the pin channels, and
outside every macro halo by the cluster's own half width. That gives 127
clusters of 12 cells: an inverter, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, a
drive-4 buffer, a delay cell, an antenna diode, and a scan flop with reset
behind its own clock gate. The gate takes the ungated core clock, its enable is
tied on and its test enable is ``scan_en``, so a later change can give the
flop any enable in metal and the flop does not depend on a unit's gate. The
1,524 cells take about 1.3 % of the placed cells.

The revision-B group stands where a trial of revision B puts its cone, over
the 64 steering bound registers (``u_port.u_regs.step_cfg`` bits 0 to 63).
Beside each bound register go the trial's output gate in drive 1 and 2 and a
gate of the other polarity (NOR2B, AND2 and NOR2B drive 2 for a sign or
fraction bit, two XOR2 and an XNOR2 for an exponent bit). At the centre of the
bound registers, on a 6 x 3.78 um pitch, go the trial cone's 75 inner gates
with half again of each cone function in the next drive down and up, 8
drive-4 inverters and 8 drive-4 buffers for the registers' fanout, a delay cell
for each of the 24 cone registers, 10 antenna diodes for the long flag and
index nets, and 36 scan flops of drive 2 on the projection stage's gated clock.
The tree is built with these flops in it, so their leaves respect the fanout
limit and the insertion figures include them.

A cone register launches into the steering bound paths, and so does each bound
register through its new output gate. After the tree, ``flow/spare_clock.tcl``
moves the leaves of the spare flops and of the bound registers up their trees,
onto the earliest net with room under the fanout limit, but no earlier than the
earliest SRAM clock pin, so that the skew limit holds. In run r15 these leaves
came about 0.4 ns earlier, and revision B met setup at sign-off. The group holds 428 cells, and 618 tie
cells hold every spare input, eight to a tie.

Revision B is then made by ``make functional-eco ECO_STYLE=metal``. The cone
is synthesized onto the spare gates' masters alone, ``scripts/spare_fit.py``
checks that the spares hold every function in the drives asked for, and
``flow/eco_metal.tcl`` gives each cone cell the nearest free spare of its
function (the output gates first, beside their bound registers), cuts the
spares' ties, connects them, moves the bound registers' loads onto the output
gates and routes only the touched nets. Repair is by wiring alone: a spare of
higher drive where a gate misses setup, a spare delay cell where a register
input misses hold, and a spare diode on each flag or index net longer than
200 um. The script stops if any cell was added, moved or resized.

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
- a spare group with another count of any kind, a spare more than 100 um from
  its unit's centre, an untied spare input, a spare gate output that drives
  anything, a spare flop off its unit's clock leaves, or less free room than
  250 cells need
- a chain count other than 16 and 1, a chain that crosses a clock or breaks, a
  synchronizer stage followed by anything but its next stage, or a scan flop on
  no chain
- signal routing layers other than Metal2 to Metal5

Layout figures
~~~~~~~~~~~~~~

The figures below come from the layout of the four-lane RTL with every unit
in (92,212 cells at synthesis), built through routing, the timing ECO stage and
the GDS. Timing, clock and placement figures are sign-off's, on the extracted
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,410.56 x 1,735.02 um, 2,370.24 x 1,689.66 um
   * - utilization, cells and macros over the core
     - 62.2 % at the floorplan, 65.9 % after routing
   * - cells placed, standard-cell area
     - 115,829, 1.948 mm\ :sup:`2`
   * - setup slack at the slow corner, func and shift
     - +0.208 ns and +0.279 ns, no failing endpoint
   * - hold slack at the fast corner, func and shift
     - +0.040 ns and +0.040 ns
   * - ``clk_core`` latency and skew at the registers
     - 1.93 ns, 0.341 ns
   * - ``clk_core`` insertion at every flop and SRAM clock pin, slow corner
     - 1.70 to 2.01 ns, skew 0.30 ns (limits 3.0 and 0.6 ns)
   * - clock slew at the typical corner
     - 63.0 ps
   * - port skew
     - 0.135 ns
   * - global route
     - no gcell edge short of tracks; 16,130 tracks over the reduced capacity,
       0.9 % of the die above it
   * - router violations after the timing ECO
     - 0
   * - wire length
     - 9.25 m

The timing ECO stage resized 1,114 cells, added 1,103, moved 55 and rerouted
3,988 nets. Sign-off's placement, grid, macros, electrical, slack, routing and
clocks checks pass on this layout. Its DRC, LVS, antenna, power and IR-drop
checks have not been run on it yet.
