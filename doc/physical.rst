Physical design
---------------

The block is one flat level on a core of 2,671.68 x 1,908.90 um (1.4:1). The
14 memory macros line the core edges, so that each lane column reads its own
Hessian bank without crossing another column, and the operand broadcast runs
east to west along the middle of the die. The layout scripts find every macro,
port and flop by its instance or port name, so the floorplan follows the RTL's
names and not the order of a netlist.

Core size and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of the standard cells and macros over the core area,
measured after the floorplan stage, once every flop has been swapped for its
scan twin. We aim at 62 % there, because clock tree, hold buffers and timing
repair add about seven points before routing.

The size follows from three figures:

- The macros take 14 x 49,488.5 = 692,839 um\ :sup:`2`.
- The architecture estimates 2.9 mm\ :sup:`2` of cells and macros, so the core
  needs 2.9 / 0.62 = 4.68 mm\ :sup:`2`, which at 1.4:1 is about 2,560 x 1,830 um.
- The north and south macro rows each hold five banks and four channels. With
  the 200 um pin channel and 40 um for each of the other three, the core must be
  at least 5 x 416.64 + 200 + 3 x 40 = 2,403.2 um wide.

The first estimate gave a core of 2,559.84 x 1,829.52 um. The full netlist
(8 lanes, every unit, 130,201 cells at synthesis) has 3.16 mm\ :sup:`2` of
cells and macros after the scan swap and filled that core to 67.5 %. At
62 % it needs 3.16 / 0.62 = 5.10 mm\ :sup:`2`, which at 1.4:1 is
2,671.8 x 1,908.4 um. The core is set to 5,566 sites by 505 rows
(2,671.68 x 1,908.90 um, 5.100 mm\ :sup:`2`), and the floorplan stage then
reports 62.0 %. The floorplan check holds the result to 62 +- 2 %.

The die adds 20.16 um on the left and right and 22.68 um at the top and bottom
for the supply ring, which needs 16.5 um outside the core, so the die is
2,712.00 x 1,954.26 um.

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

In each edge row the outer banks sit flush with the core corners, and the four
channels share the rest of the width. The channel east of the trajectory bank
is 200 um wide because it carries the packet pins (north) or the test and clock
pins (south). The other three are 92.2 um wide at the present core size. Rows
are cut 40 um round every macro, so no standard cell comes closer than that,
and two macros never stand closer than 40 um. Narrower channels between
stacked macros have failed global routing on this kit.

The capture registers, the hold delay cells and the wrapper's multiplexer are
left to the placer, which normally puts them just beyond the keep-out under
each bank's pins. The capture register of a turned bank can drift towards its
readers, which costs read-path slack (see the first layout below).

Pins
~~~~

Pins are placed by the router's pin placer inside fixed stretches of the die
edge, 10 um clear of the neighbouring macros. Vertical pins use Metal2 and
horizontal pins Metal3, on every second track.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - stretch
   * - north
     - ``pkt_*``, ``clk_fabric``, ``rst_fabric_n``
     - between ``u_tbank_0`` and ``u_hbank_2``
   * - west
     - ``state_*``
     - between ``u_sbank_1`` and ``u_sbank_0``
   * - east
     - ``cmd_*``
     - between ``u_sbank_3`` and ``u_sbank_2``
   * - south
     - ``bist_*``, ``scan_*``, ``test_mode``
     - between ``u_tbank_1`` and ``u_hbank_6``
   * - south
     - ``clk_core``, ``rst_core_n``
     - 8 um window in the middle of that channel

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
the same gate as its capture register. ``clk_fabric`` gets its own small tree at
the north port.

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
of Metal3 and 15 % of Metal4 and Metal5.

Floorplan check
~~~~~~~~~~~~~~~

A script holds the floorplan DEF, the placed DEF and the flow settings to this
section. It fails on any of these:

- utilization at the floorplan outside 62 +- 2 %, or a core aspect other than 1.4
- a macro missing, outside the core, off its edge, in another orientation, or
  closer than 40 um to another macro
- a standard cell inside a macro's 40 um keep-out
- a port off its edge or outside its stretch
- a chain count other than 16 and 1, a chain that crosses a clock or breaks, a
  synchronizer stage followed by anything but its next stage, or a scan flop on
  no chain
- signal routing layers other than Metal2 to Metal5

