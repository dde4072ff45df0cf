r14: spare-cell base and metal-only revision B, trials
=======================================================

These trials lay the base revision out again with spare cells across the die
(``SPARE_PROVISION = grid``, ``flow/spare_grid.tcl``) and build revision B from
those spares by wiring alone (``ECO_STYLE = metal``, ``flow/eco_metal.tcl``).
RTL, pins, macros and outline are those of release 1.0. Figures are from the
router's own extraction with sign-off's corner scaling, except where a
sign-off run is named. No spare-cell layout is released, and the default build
stays that of release 1.0.1.

Spare provision
---------------

The grid script puts a cluster on every point of a 150 um grid at least
100 um inside the core edge and clear of the macro halos: 127 clusters of 12
cells (inverter, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, drive-4 buffer, delay
cell, antenna diode, scan flop with reset and its own clock gate), 1,524
cells. The revision-B group stands over the 64 steering bound registers. Its
final form has three gates beside each bound register (the trial's output
function in drive 1 and 2, and one of the other polarity), the trial cone's
75 inner gates and half again of each cone function in the next drive down
and up, 8 drive-4 inverters and 8 drive-4 buffers, 24 delay cells, 10 diodes
and 36 scan flops on the projection stage's gated clock: 428 cells. 618 tie
cells of at most 8 loads hold every input. In all, 2,570 spare cells, 2.2 % of
the placed cells. Every spare flop is in a scan chain (chain lengths 956 to
989 core flops and 653 fabric flops, traced after placement), and the
equivalence proof of the spare-cell base against the RTL passed, with 188
spare cells let off as loading only.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup after the timing ECO
     - cause, and what followed
   * - 1
     - grid and group as above, group 8 x 7.56 um a cell
     - -0.051 ns
     - a drive-1 NOR3 on 60 fF in the model sequencer (1.19 ns slew); the
       repair stopped after 179 resizes as gaining less than it cost, so
       ``set_opt_config -area_per_period 20`` was tried
   * - 2
     - group at 6 x 3.78 um a cell, ``-area_per_period 20``
     - -0.308 ns
     - the repair gave up on every path after 3 resizes, held by the flow
       constraint from ``test_mode`` to ``pkt_out_data[20]`` (1.95 ns across
       the die, ten drive-16 buffers already)
   * - 3
     - ``test_mode`` bounded to registers only in the flow constraints
     - +0.203 ns, TNS 0
     - closed in the flow
   * - 4
     - drive-2 gates beside the bound registers, drive-4 inverters and
       buffers in the group
     - +0.160 ns, TNS 0
     - sign-off ``--only slack,electrical,crossings``: slack passed (39 of
       39), crossings passed, electrical failed on one pin at 303.5 fF (limit
       300) and on 6 ``cmd_data`` ports without a port buffer
   * - 5
     - trial 4 with 0.8 ns of the bound paths kept free in the flow
     - -0.213 ns against the tightened bound
     - the bound paths reached only 0.587 ns of real slack, against 0.553 ns
       without the bound, so the change was dropped

The port-buffer miss comes from the repair's logic rebuilding: on trial 4 an
AND2 made by it (``remap42186``) drives ``cmd_data[14]`` with no buffer
between. The capacitance miss is a repair buffer (``rebuffer19986``) on a net
of 303.5 fF. Neither was mended in these trials.

Changes 2 and 3 are not in the default build, which keeps release 1.0.1's
layout. Both would enter with the spare-cell base. Trial 4 is the base on
which the revision-B trials below were made.

Revision B from spares
----------------------

The cone is synthesized onto the masters of the spare gates alone, with
``scripts/spare_fit.py`` checking that the spares hold what the cone asks for
(it failed once on four OR4 against three spares, and the function was barred
and the cone synthesized again). Each cone cell then takes a free spare by the
script, and only the touched nets are routed again. Every trial added, moved
and resized no cell and routed with no DRC violation, and the router's antenna
check was clean.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - worst setup
     - failing path and cause
   * - 1
     - cone at the trial's places, nearest spare of its master
     - -1.541 ns, then -1.055 ns with the bound spares kept for the output
       gates
     - flag register to a cone register through eleven gates, seven of them
       a ripple of NOR2B for the exponent decrement, 0.4 to 0.6 ns a gate on
       spares up to 150 um apart
   * - 2
     - 0.8 ns more budget on the paths into the cone's registers
       (``ECO_REGISTER_MARGIN``), written as setup uncertainty with the output
       delays lowered by as much
     - -0.526 ns
     - flag paths met; the bound path from a cone register through two
       drive-1 inverters and a drive-1 NOR2B to ``tbank0_data[25]``
   * - 3
     - drive-2 output spares, drive-4 inverters, repair by spares of higher
       drive (24 swaps), spare flops by earliest clock within 60 um, a larger
       drive taken where it stands nearer
     - -0.499 ns, then -0.359 ns
     - cone register Q 0.82 ns into a drive-4 inverter (0.41 ns) that drives
       11 output gates across 165 um, and an AND2 (0.40 ns), where the bound
       register alone took 0.53 ns; the base bound path has 0.553 ns

After three attempts the metal-only revision B misses by 0.36 ns. Release
1.0's placement ECO was then run on the same base as the fallback: with the
spare reach of 150 um every cone cell went onto a spare (-0.343 ns), and with
new cells near their places (71 new, 91 spares, 225 repair cells) it still
missed by 0.295 ns on the same bound paths.

The base is not the difference. The worst bound path of release 1.0's base
has 0.570 ns, against 0.553 ns here. What differs is the cone's own delay,
seen by timing the same path family on both layouts with the router's
extraction:

.. list-table::
   :header-rows: 1

   * - cone register to the bound's loads
     - release 1.0, placement ECO (r11)
     - spare cells, attempt 3
   * - clock at the cone register
     - 1.949 ns
     - 2.105 ns
   * - register Q
     - 0.572 ns (repair sized it to drive 2)
     - 0.820 ns (a drive-1 spare flop)
   * - inverter to the output gates
     - 0.330 ns (drive 2, fanout 8)
     - 0.413 ns (drive 4, fanout 11)
   * - output gate
     - 0.271 ns
     - 0.405 ns
   * - at the projection's first gate
     - 3.122 ns
     - 3.742 ns

The spare flops hang on six leaves of the stage's clock at about 2.1 ns, where
release 1.0's ECO chose the earliest leaves with room (1.95 ns), and the group
has no drive-2 flop. The next trials are in the spare provision: drive-2 spare
flops, their clock taken from the stage tree's earliest leaves, and the group
packed closer about the bound registers. The spare-cell base is not released, and the
items stand in ``signoff/pending``.

Base-layer check
----------------

``make base-layer-xor`` XORs two revisions' GDS on every layer below Metal1.
On release 1.0 (base against revision B) it failed as it must::

    Activ.drawing 1/0              1059 differing polygons     1304.503 um2
    GatPoly.drawing 5/0            1104 differing polygons     1054.424 um2
    Cont.drawing 6/0               4637 differing polygons      118.707 um2
    pSD.drawing 14/0                 24 differing polygons       38.897 um2
    NWell.drawing 31/0               24 differing polygons       39.179 um2
    9 layers compared, 5 differ, 233.8 s, 1932 MB peak
    BASE LAYERS FAIL

All differences lie between (720.7, 192.9) and (1721.6, 502.6) um, where the
172 added cells and the changed fill are. The base against a copy of itself
passed in 41 s. It was also seen to fail on a cell moved by one site, an
Activ box added inside a cell, a missing NWell layer and an unknown layer, and
to pass on edits to Metal1 and Metal2 alone. It has not been run on a
metal-only revision B, since none has been signed off.

Not run on the spare-cell layouts: a whole sign-off, the scan shift
simulation, the clock insertion check and the command trace.
