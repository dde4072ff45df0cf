Condensing sequencer
--------------------

The condensing sequencer ``condense_seq`` runs the CONDENSE phase. It drives
all eight lanes through the hub with the lane program of the five groups.
Lane l builds rows c = 8q + l of H, F and g0 in its Hessian bank, in the order
of operations that the section "Condensing" gives. The unit computes
nothing itself. It reads A_k, B_k, d_k, v'_{k+1} and rho_k from the
sensitivity banks, takes the weights from ``prep_cfg_t`` and hands both to the
lanes as broadcast operands, and it places every intermediate value in the
lanes' register files and banks.

The program is a list of items. An item is one lane sum, one selector load or
one idle beat. Three contexts take turns in successive cycles, one for each
accumulate slot of the lanes, and the context of cycle e handles slot e mod 3.
A context that holds an item issues its next term. A context whose item has
ended takes the next item of the program and issues its first term. The terms
of a sum are therefore exactly three cycles apart, and the unit issues a term
or an idle beat in every cycle until the program ends. Nothing in the unit
waits on data, so the phase always takes 8,184 cycles.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, core reset, scan enable (test enable of the clock gates)
   * - ``start``
     - in
     - one-cycle start of the phase
   * - ``done``
     - out
     - one-cycle pulse in the cycle after the last bank write of the phase
   * - ``nonfinite``
     - out
     - always low, because the unit forms no scalar results and the lanes
       check every finished sum
   * - ``cfg``
     - in
     - preparation registers, of which the unit reads ``weight_q``,
       ``weight_p`` and ``weight_r``
   * - ``sbank_request[4]``, ``sbank_read_data[4]``
     - out, in
     - read ports of ``u_sbank_0`` to ``u_sbank_3`` (the unit never writes)
   * - ``uop_valid``, ``uop``, ``operand_source``, ``operand_value``,
       ``operand_lane``
     - out
     - sequencer side of the hub

``cfg`` must hold from the start pulse to ``done``. The hub's consumer port is
not used, because no item sends its sum to the hub.

Lane program
~~~~~~~~~~~~

Every sum of the section "Condensing" is one item, with its terms in the order
given there. The broadcast operand is the first factor of each product and a
register, a bank word or 1.0 is the second. A term whose first factor is 1.0
takes the lane's constant and no broadcast operand. The selector E(k) of a
lane is a pair of register words (see below). Every lane thus runs the same
items, and the zero register stands in for E(k) outside the group's four
window nodes 4q to 4q+3.

.. list-table:: Items of group q
   :header-rows: 1
   :widths: 16 8 48 28

   * - item
     - terms
     - products in order
     - result
   * - Z0, Z1 of node k
     - 7
     - 1.0 z[i], A_k[i][m] z[m] for m = 2..5, B_k[i][b] E[b] for b = 0, 1
     - z_{k+1}[i] to a register, and to the history for k <= 18
   * - Z2 to Z5 of node k
     - 6
     - A_k[i][m] z[m] for m = 2..5, B_k[i][b] E[b]
     - as Z0
   * - forward G of node k
     - 7
     - 1.0 gacc, v'_{k+1}[i] z_{k+1}[i] for i = 0..5
     - gacc
   * - P0 to P5
     - 1
     - P[i] z_20[i]
     - lambda_20[i]
   * - L0, L1 of node k
     - 2
     - Q[i] z_k[i] (bank word), 1.0 lambda[i]
     - lambda_k[i], or F[c][i] for k = 0
   * - L2 to L5 of node k
     - 7
     - Q[i] z_k[i] (bank word), A_k[m][i] lambda[m] for m = 0..5
     - as L0
   * - H0, H1 of node k
     - 7
     - B_k[i][b] lambda[i] for i = 0..5, R[b] E[b]
     - H[c][2k+b] in the bank
   * - backward G of node k
     - 9
     - 1.0 gacc, d_k[i] lambda[i], rho_k[b] E[b]
     - gacc, or g0[c] for k = 0
   * - selector load
     - 1
     - LOAD of 1.0 into one lane or of +0 into the other seven
     - one selector word

The weight term of an L item is left out for k <= 4q, where z_k is zero, so
L0 and L1 then have one term and L2 to L5 six. The first forward node of a
group reads the zero register for z and for gacc. The history, H, g0 and F
words take the bank addresses of the section "Memories", and node k's
sensitivity words are read from ``u_sbank_(k mod 4)`` at 50 (k div 4) plus
the record offset. Because one broadcast operand is used per cycle, at most
one sensitivity bank is read in any cycle.

Register file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - words
     - forward pass
     - backward pass
   * - 0, 1
     - z[0], z[1], one copy
     - lambda[0], lambda[1] of buffer A
   * - 2 to 5
     - z[2] to z[5] of buffer A
     - lambda[2] to lambda[5] of buffer A
   * - 6 to 9
     - z[2] to z[5] of buffer B
     - lambda[0] to lambda[3] of buffer B
   * - 10, 11
     - selector pair of the odd window nodes
     - lambda[4], lambda[5] of buffer B
   * - 12
     - gacc
     - gacc
   * - 13
     - +0
     - +0
   * - 14, 15
     - selector pair of the even window nodes
     - selector pair

Forward node 4q + n reads z from buffer A when n is even and from buffer B
when n is odd, and writes the other. z_20 therefore always ends in words 0 to
5, and the six P items write lambda_20 into buffer B. Backward node k reads
lambda_{k+1} from buffer B when k is odd and from buffer A when k is even.
Only one copy of z[0] and z[1] fits. It is safe because only Z0 (or Z1) of
the next node and the forward G read them, and G comes first in its round.

The selector word E[b] of window node 4q + p holds 1.0 in lane 2p + b and +0
in every other lane. Four masked loads set a pair: 1.0 into E[0] of lane 2p,
+0 into E[0] of the other lanes, and the same for E[1] and lane 2p + 1. The
forward pass loads the pair of node n+1 while node n still reads its own,
and alternates between words 14, 15 and words 10, 11 for that reason. In the
backward pass only H0, H1 and G read the pair, in their last terms, and one
pair is enough.
The phase starts with a load of +0 into word 13 and the pair of node 0 into
words 14 and 15, and every backward pass ends with the pair of its node 4q,
which is the pair that the next group needs for its node 4(q+1).

Rounds
~~~~~~

The program runs the groups q = 0 to 4 in turn. Each group has 21 - 4q
forward rounds, one turn and 20 backward rounds. An entry of a round is
present only where the condition holds, and absent entries cost nothing.

.. list-table:: Forward round n of group q, n = 0 to 20 - 4q
   :header-rows: 1
   :widths: 40 60

   * - entry
     - present when
   * - forward G of node 4q + n - 1
     - n >= 1
   * - loads of E[0] for node 4q + n + 1 (1.0, then +0)
     - n <= 2
   * - Z0 of node 4q + n
     - 4q + n <= 19
   * - idle beat
     - 4q + n <= 19
   * - loads of E[1] for node 4q + n + 1 (1.0, then +0)
     - n <= 2
   * - Z1, Z2, Z3, Z4, Z5 of node 4q + n
     - 4q + n <= 19

The turn holds P0 to P5. Backward round k, for k = 19 down to 0, holds L0,
L1, L2, L3, the four loads of the pair of node k when 4q <= k <= 4q+3, and
then L4, L5, H0, backward G and H1.

Hazards
~~~~~~~

A sum whose last term is at U0 in cycle t can be read at U2 from cycle t + 9,
that is by a term at U0 in t + 7 or later, and from its bank by a read at U0
in t + 9 or later. The order of entries within the rounds puts every read
after the write that it needs and before the next write of the same word. We
picked that order by checking candidate orders against these rules. The idle
beat after Z0 is needed. Without it a forward round has exactly 45 beats,
every item keeps its slot from round to round, and in every third round Z0
reaches its z[5] term before Z5 of the node before has written it. The
backward pair loads sit after L3 because H1 and G of the node before read the
old pair in their last terms, which fall 17 to 22 cycles into the round. The
first load then comes three cycles after the last such read, and the new pair
is written more than 20 cycles before H0 reads it.

The lane rules hold in every cycle of the phase. No register is read at U2 in
the cycle in which it is written, no two writes reach one register in one
cycle (a LOAD never meets a finished sum on one word), and no history read at
U0 falls in a cycle in which the bank is written. The schedule model
(``model/condense_schedule.py``) holds the program and the dispatch. It checks
these rules over the whole phase, runs the program on the lanes' timing and
compares every bank write with ``condense_column``. Both checks fail when the
idle beat is taken out.

Timing
~~~~~~

The first decision is made in the cycle after the start pulse. A term decided
in cycle e moves on as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - context issues the term
     - e
   * - sensitivity address added (record base plus offset)
     - e + 1
   * - sensitivity read request
     - e + 2
   * - micro-operation at the hub
     - e + 3
   * - read word in the bank's capture register
     - e + 4
   * - broadcast operand at the hub
     - e + 5
   * - U0
     - e + 6
   * - bank write of a finished sum
     - e + 14

``done`` comes 15 cycles after the last decision. The operand is registered
in the unit, from the capture register or from ``cfg``, before it reaches the
hub. The address is added one stage after the decision to keep the decode
path short.

Cycle count
~~~~~~~~~~~

A forward round of node k has 45 terms, and a backward round 49 plus 6 weight
terms for k > 4q. Group q therefore has 45 (20 - 4q) + 20 x 49 + 6 (19 - 4q) +
6 = 2000 - 204q terms, and the five groups have 7,960. The lanes take one
term a cycle, which makes 7,960 cycles the least that the model's order of
terms allows. The rest is set out below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - multiply-add terms
     - 7,960
   * - selector loads (12 forward and 16 backward per group) and the five
       loads at the start
     - 145
   * - idle beats, one per forward round with a node
     - 60
   * - cycles at the end in which a context has nothing left
     - 4
   * - last decision to ``done``
     - 15
   * - start to ``done``
     - 8,184

This is 684 cycles over the 7,500 of the architecture's budget. The terms
alone need 7,960, because every lane runs every term of its group, with zero
selectors in the unstarted lanes. A product with a zero factor cannot be left
out, since it can change the sign of a zero sum or turn an infinite entry of
B_k into NaN. The loads and idle beats add 205, and the end of the program
and the pipeline 19. With the
architecture's other lines unchanged, the step comes to about 27,100 cycles.

Verification
~~~~~~~~~~~~

The unit testbench (``tests/unit/condense_tb.sv``) connects the sequencer to
the hub, eight lanes and behavioural memories loaded from
``tests/cases/condense_cases.hex``, which ``model/gen_condense_cases.py``
writes from the reference model. Every bank write is compared, in each lane,
with the model's word, address and cycle. After ``done`` every word of the
eight banks is compared and the cycle count from start to ``done`` is checked.
A monitor on the hub input checks the register-file rules. The lanes assert
their own bank-port rule.

.. list-table:: Unit results
   :header-rows: 1
   :widths: 52 16 16 16

   * - case
     - cycles
     - write cycles
     - misses
   * - 0, warm-start rollout (zero defects)
     - 8,184
     - 565
     - 0
   * - 1 and 2, perturbed states and random inputs (seeded)
     - 8,184
     - 565
     - 0

The three cases check 19,704 words. The test also builds and passes in
Verilator, and it fails on a copy of the cases with one expected word
changed. Synthesized alone at the slow corner with a 6.45 ns clock, the unit
has 2,346 cells, 510 of them registers. The synthesis estimate of the layout
meets the clock with 0.21 ns to spare after trading spare time for area, and
the same logic just meets 4.5 ns by that estimate. These figures rest on the
estimate, not on a placed layout.
