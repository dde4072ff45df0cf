r08: first four-lane layouts
============================

The core was derived from the first four-lane netlist (91,658 cells): after
the scan swap the cells and the 14 macros take 2,483,822 um2, so 62% asks
for 4.006 mm2, which on the site and row grid is 2,370.24 x 1,689.66 um
(4,938 sites by 447 rows, 1.403:1), in a die of 2,410.56 x 1,735.02 um.
Five banks and three 40.32 um channels leave 166.08 um for the south pins,
which therefore alternate between Metal2 and Metal4 tracks (R3-3).

Four trial layouts ran to routing and the timing ECO, each followed by the
sign-off command's placement, grid, macros, electrical, slack, routing and
clocks checks on the extracted layout.

Without guides the placer pulled all four lanes beside the hub (lane 0 at a
median x of 1,440 um instead of about 300 um), and lane guides alone then
pulled the bank capture registers up to 600 um off their macros. The router's
regions shut out every cell outside their group, so each group also takes the
unnamed logic that drives only its unit: one group for each lane with its hub
column register, one for the hub, and a strip in front of each macro's pins.
The groups are removed after global placement, so that tree and repair
buffers go where they are needed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route (tracks over reduced capacity)
     - setup / hold (sign-off)
   * - 1
     - guides filled to 60%
     - not kept
     - +0.125 / +0.029 ns
   * - 2
     - hub guide at 45%
     - 20,090 (1.6% of the die); stopped after global route
     -
   * - 3
     - lane and hub guides at 66%
     - 15,662
     - -0.036 ns on one model-evaluator path / passes
   * - 4
     - guides at 60%, final four-lane netlist
     - 16,130 (0.9% of the die), no gcell edge short of tracks
     - +0.208 / +0.040 ns

Trial 3 failed setup on one endpoint::

    FAIL  slack  38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.035681 ns (at least 0),
      u_model.u_sequencer.word[96]$_DFF_PN0_/Q to u_model.u_datapath.add_b[29]$_DFF_P_/D

The denser guides squeezed the model evaluator, so trial 4 went back to 60%.
Trial 4 passed every check that ran, with router DRC 0, clock latency 1.93 ns
and skew 0.341 ns by sign-off (1.702 to 2.006 ns at every flop and SRAM clock
pin by the project's script), and the floorplan check and equivalence check
passing. Its routed wire report gives 711 to 818 um from the north banks'
capture registers to their lanes, 1,131 to 1,534 um from u_hbank_4 to
u_hbank_6, and 2,318 um from u_hbank_7, whose capture register ends scan
chain 15 and so first runs to the south-centre scan pin. The hub's column
registers are 382 to 619 um from their lanes.

DRC, LVS, antennas, power and IR drop were not run on these trials; r09 is the
whole sign-off run on the committed layout.
