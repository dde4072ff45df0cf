r07: four lanes by the sizing rule
==================================

The eight-lane block closed at 155 MHz in r06, but at 161,789 placed cells it
was 47% over the planned size of about 110,000. The sizing rule sets
``LANES`` after the first synthesis to come nearest that size, and only 8 and
4 fit the model phase (DR-09). At 9,196 cells a lane (r01) four lanes give
about 93,000 synthesized cells and 115,000 to 120,000 placed, so ``LANES`` is
now 4. That every lane program had been written for eight was a gap in the
parameter, not a reason to keep it. This is the reason for changing the RTL
after the r06 freeze.

Every lane program was rewritten for four lanes, each phase first in its
schedule model and then in the RTL:

- Lanes: lane k drives ``u_hbank_k`` and ``u_hbank_(k+4)`` through bit 8 of
  its bank addresses. The bank read leaves from the hub's column register one
  cycle before U0 and the word is registered at the lane (R3-4), so the
  same-bank port rule moves to t' = t+9.
- Model phase: two sensitivity columns a lane, one after the other in every
  stage (R3-1, R3-2). The new port rule made T[5]'s read meet T[0]'s write on
  the south bank, so T[5] and S[5] swapped places in the stage pattern.
- Condensing: ten groups of two nodes. The eight-lane forward round read
  some words too early under the new bank timing; the schedule model now
  checks that every read sees the write that program order gives it, and the
  round and the turn were reordered.
- QP: four passes an iteration in natural row order, q in four tag bits
  (R3-5, R3-6). Passes that write the banks need no idle beats any more.

The dot products keep their order, so every result is unchanged except the
sign of some zero entries of F when a weight register is zero, because a
group now starts at node 2q. The reference model follows the four-lane
grouping and the condensing unit test pins such a case down.

.. list-table:: Cycle counts, schedule models against unit tests (equal in every case)
   :header-rows: 1

   * - phase
     - eight lanes
     - four lanes
   * - feedback with 50 iterations
     - 12,452
     - 24,740
   * - expansion and shift
     - 1,164
     - 1,164
   * - model phase
     - 5,227
     - 9,868
   * - condensing
     - 8,184
     - 15,626
   * - gradient offset
     - 270
     - 506
   * - sum
     - 27,297
     - 51,904

Every unit test passes at four lanes (``make unit``, and ``make xprop``), and
each new or changed one was seen to fail on a deliberately broken input: the
lane test on cases made with the old read timing (1,685 mismatches), the
model-phase test with the tag's column bit forced to 0, the condensing test
with a turn idle beat removed, the QP test with the old three-bit tag. Each
unit with a lane program, and the top level, stops elaboration when
``LANES`` is not 4.

Synthesis of the four-lane netlist gave 92,212 cells (15,906 registers),
against 130,201 (r01) and 132,831 (r06) at eight lanes.
