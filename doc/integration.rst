Integration notes
=================

``palila_nmpc`` is one hard block between the sensor-fusion block on its west
side and the actuator timer block on its east side. These notes say what the
chip must provide and what it gets. Ports, packets and registers are in the
interface document (Palila-NMPC interface).

Clocks and resets
-----------------

``clk_core`` (155 MHz) enters at the south centre and must come from the same
balanced core tree as the two neighbours, because the west and east budgets
count from the mean clock arrival at the block's port registers. The block's
own insertion delay is at most 3.0 ns at the slow corner, and the chip tree
should balance its other leaves to that figure. ``clk_fabric`` (100 MHz)
enters at the north edge and is asynchronous to ``clk_core``.

Both resets are asserted asynchronously and must be held low for at least 16
cycles of ``clk_fabric`` (160 ns) with both clocks running. The block
synchronizes their release itself. In scan test, ``test_mode`` must be high
so that the reset pins reach the flops directly.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget given to the block
   * - ``pkt_*``
     - north
     - ``clk_fabric``
     - input 4.5 ns, output 4.5 ns
   * - ``state_*``
     - west
     - ``clk_core``
     - input 2.9 ns
   * - ``cmd_*``
     - east
     - ``clk_core``
     - output 2.6 ns
   * - ``bist_*``
     - south
     - ``clk_core``
     - as the constraints state in the functional mode

Every port is driven or sampled by a register next to its pin, and the block
is timed with an ``sg13g2_buf_4`` driving each input and 10 fF on each output.

Power
-----

The block's supply pins are its TopMetal1 straps for ``VDD`` and ``VSS``
(the SRAMs' ``VDDARRAY!`` is joined to ``VDD`` inside the block). The chip
joins them from its TopMetal2 straps, which cross the block's TopMetal1 straps
at the chip's strap pitch. Sign-off feeds the block's static IR-drop analysis
only at those crossing points, not along the whole straps. The block's sign-off
assumes one chip TopMetal2 strap of each net every 180 um, running east to
west, with ``VDD`` at 60 um + k 180 um and ``VSS`` at 150 um + k 180 um above
the die's lower edge. Each crossing with a TopMetal1 strap of the same net is a
feed point (968 for ``VDD`` and 890 for ``VSS``). A chip grid that is sparser
than this needs the block's drop checked again. The block is one level, so
its whole 3% per rail is its own.

Memory test and scan
--------------------

The chip's memory test controller drives ``bist_*`` on the south edge. While
``bist_en`` is high the engine is stopped and the 14 macros are reached
through their functional pins. After memory test the engine reports
``MEMORY_LOST`` and needs references and a warm start again.

There are 16 core scan chains (``scan_core_in[15:0]`` to
``scan_core_out[15:0]``) and one fabric chain, all shifted at 25 MHz with
``scan_en`` and ``test_mode`` high. No chain crosses a clock domain.

Hand-off views
--------------

The Makefile builds the GDS, the abstract LEF, Liberty views of the slow and
fast corners, the final netlist, the SPEF and the constraints of both modes.
The README says which of them exist at the current state of the block.
