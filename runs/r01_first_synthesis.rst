r01: first synthesis of the full netlist and the lane count
===========================================================

The first synthesis of the whole engine (every unit, 8 lanes) at the slow
corner with a 6.45 ns clock gave 130,201 cells, 20,948 of them registers, and
a cell area of 2.06 mm\ :sup:`2` besides the macros. Synthesis estimated the
clock met with 0.10 ns to spare.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at unit synthesis
   * - one lane
     - 9,196
   * - operand broadcast hub
     - 6,863
   * - model evaluator
     - 25,834
   * - port and packet unit
     - 8,467
   * - QP unit
     - 8,333
   * - condensing sequencer
     - 2,346

After the scan swap and placement the block holds 146,334 cells
(run r03). The architecture plans about 110,000 placed cells and allows 8 or
4 lanes (DR-09). Four lanes would remove about 37,000 cells and come nearer
110,000, but every phase's lane program assumes 8 lanes (the model phase's 96
live words, the condensing groups of eight rows, the QP's three rows a lane),
and the specification states the 28,000-cycle step for 8 lanes. We keep
``LANES = 8`` and record that the block is about 33% above the planned cell
count. Nothing was padded or cut. The largest single excess is the model
evaluator (planned about 12,000 cells), whose four-port scratch file and
microprogram tables are the place to look first.
