Condensing sequencer
--------------------

The condensing sequencer ``condense_seq`` runs the CONDENSE phase. It drives
the four lanes through the hub with the lane program of the ten groups. Lane
l builds rows c = 4q + l of H, F and g0 in group q, in the order of operations
that the section "Condensing" gives, and writes them to its north bank in the
even groups and to its south bank in the odd ones. The unit computes nothing
itself. It reads A_k, B_k, d_k, v'_{k+1} and rho_k from the sensitivity
banks, takes the weights from ``prep_cfg_t`` and hands both to the lanes as
broadcast operands, and it places every intermediate value in the lanes'
register files and banks.

The program is a list of items. An item is one lane sum, one selector load or
one idle beat. Three contexts take turns in successive cycles, one for each
accumulate slot of the lanes, and the context of cycle e handles slot e mod 3.
A context that holds an item issues its next term. A context whose item has
ended takes the next item of the program and issues its first term. The terms
of a sum are therefore exactly three cycles apart, and the unit issues a term
or an idle beat in every cycle until the program ends. Nothing in the unit
waits on data, so the phase always takes 15,626 cycles.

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
   * - ``busy``
     - out
     - high from ``start`` until ``done`` has gone
   * - ``cfg``
     - in
     - preparation registers, of which the unit reads ``weight_q``,
       ``weight_p`` and ``weight_r``
   * - ``sbank_request[4]``, ``sbank_read_data[4]``
     - out, in
     - read ports of ``u_sbank_0`` to ``u_sbank_3`` (the unit never writes)
   * - ``uop_valid``, ``uop``, ``operand_source``, ``operand_value``,
       ``operand_lane[1:0]``
     - out
     - sequencer side of the hub

``cfg`` must hold from the start pulse to ``done``. The hub's consumer port is
not used, because no item sends its sum to the hub, so the result queues stay
empty. The program is written for four lanes, and ``condense_seq`` stops
elaboration with an error for any other ``LANES``.

Lane program
~~~~~~~~~~~~

Every sum of the section "Condensing" is one item, with its terms in the order
given there. The broadcast operand is the first factor of each product and a
register, a bank word or 1.0 is the second. A term whose first factor is 1.0
takes the lane's constant and no broadcast operand. The selector E(k) of a
lane is a pair of register words (see below). Every lane thus runs the same
items, and the zero register stands in for E(k) outside the group's two
window nodes 2q and 2q + 1.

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
     - LOAD of 1.0 into one lane or of +0 into the other three
     - one selector word

The weight term of an L item is left out for k <= 2q, where z_k is zero, so
L0 and L1 then have one term and L2 to L5 six. The first forward node of a
group reads the zero register for z and for gacc. Node k's sensitivity words
are read from ``u_sbank_(k mod 4)`` at 50 (k div 4) plus the record offset.
Because one broadcast operand is used per cycle, at most one sensitivity bank
is read in any cycle.

Bit 8 of the lane's bank address selects the bank. The H, g0 and F words of
group q go to record 47 (q div 2) with bit 8 = q mod 2, and the z history to
the other bank at the addresses of the section "Memories". For example, group
3 writes row 12 + l at 47 to 93 of ``u_hbank_(l+4)`` and keeps z_7 to z_19 at
94 to 171 of ``u_hbank_l``, just above the rows of groups 0 and 2.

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
     - selector pair of node 2q + 1
     - lambda[4], lambda[5] of buffer B
   * - 12
     - gacc
     - gacc
   * - 13
     - +0
     - +0
   * - 14, 15
     - selector pair of node 2q
     - selector pair

Forward node 2q + n reads z from buffer A when n is even and from buffer B
when n is odd, and writes the other. z_20 therefore always ends in words 0 to
5, and the six P items write lambda_20 into buffer B. Backward node k reads
lambda_{k+1} from buffer B when k is odd and from buffer A when k is even.
Only one copy of z[0] and z[1] fits. It is safe because only Z0 and Z1 of the
next node (in their first term) and the forward G read them, and G comes
before Z0 and Z1 in its round.

The selector word E[b] of window node 2q + p holds 1.0 in lane 2p + b and +0
in every other lane. Four masked loads set a pair: 1.0 into E[0] of lane 2p,
+0 into E[0] of the other lanes, and the same for E[1] and lane 2p + 1. The
first forward round loads the pair of node 2q + 1 into words 10 and 11 while
node 2q reads its own pair in words 14 and 15. In the backward pass only H0,
H1 and G read the pair, in their last terms, and words 14 and 15 are enough.
The phase starts with a load of +0 into word 13 and the pair of node 0 into
words 14 and 15, and every backward pass ends with the pair of its node 2q,
which is the pair that the next group needs for its node 2(q+1).

Rounds
~~~~~~

The program runs the groups q = 0 to 9 in turn. Each group has 20 - 2q
forward rounds, one turn and 20 backward rounds. An entry of a round is
present only where the condition holds, and absent entries cost nothing.

.. list-table:: Forward round n of group q, n = 0 to 19 - 2q, node k = 2q + n
   :header-rows: 1
   :widths: 40 60

   * - entry
     - present when
   * - loads of E[0] for node k + 1 (1.0, then +0)
     - n = 0
   * - Z2 of node k
     - always
   * - loads of E[1] for node k + 1 (1.0, then +0)
     - n = 0
   * - Z3 of node k
     - always
   * - forward G of node k - 1
     - n >= 1
   * - Z4, Z5, Z0, Z1 of node k
     - always

The turn holds P2, P3, P4, P5, six idle beats, the forward G of node 19, P0,
P1 and one more idle beat. Backward round k, for k = 19 down to 0, holds L0,
L1, L2, L3, the four loads of the pair of node k when k = 2q or 2q + 1, and
then L4, L5, H0, backward G and H1.

Hazards
~~~~~~~

A sum whose last term is at U0 in cycle t is written to its register and its
bank in t + 8. A term at U0 in t + 7 or later reads it at U2. A bank read
leaves in the cycle before U0, so an operation at U0 in t + 10 or later reads
it from the bank, and one at U0 in t + 9 would meet the write on the same
single port. The z history never shares a bank with the rows that the group
is writing, so the history reads of the L items cannot meet a bank write.

The order of entries puts every read after the write that it needs and before
the next write of the same word. We found it by checking candidate orders
against these rules with the schedule model. The z sums of a forward round
start with Z2 to Z5, because every Z sum of the next round reads z[2] to z[5]
in its first terms, and they end with Z0 and Z1, whose results only the next
round's G and the first terms of its Z0 and Z1 read. The forward G sits after
Z3, so that it reads z[0] and z[1] before Z0 and Z1 of its own round replace
them. In the turn, nothing is left to fill the time while Z0 and Z1 of node 19
finish, so P2 to P5 go first and six idle beats hold the G of node 19, P0 and
P1 back until z_20[0] and z_20[1] are written. The last idle beat keeps
lambda_20[0] and lambda_20[1] ahead of the first L sums. The backward pair
loads sit after L3 because H1 and G of the node before read the old pair in
their last terms, which fall up to 22 cycles into the round.

The lane rules hold in every cycle of the phase. No register is read at U2 in
the cycle in which it is written, no two writes reach one register in one
cycle (a LOAD never meets a finished sum on one word), no bank read leaves in
a write cycle of its bank, and no sum goes to the hub. The schedule model
(``model/condense_schedule.py``) holds the program and the dispatch. It checks
these rules over the whole phase, checks in every lane that each register and
bank read sees the write of the item that comes last before it in program
order, and also runs the program on the lanes' timing and compares every bank
write with ``condense_column``. Both checks fail when one idle beat of the
turn is taken out.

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
   * - broadcast operand at the hub, Hessian bank read from the column
       register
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
terms for k > 2q. Group q therefore has 45 (20 - 2q) + 20 x 49 +
6 (19 - 2q) + 6 = 2000 - 102q terms, and the ten groups have 15,410. The lanes
take one term a cycle, which makes 15,410 cycles the least that the model's
order of terms allows. Each group adds 12 selector loads and 7 idle beats.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - multiply-add terms
     - 15,410
   * - selector loads (4 forward and 8 backward per group) and the five
       loads at the start
     - 125
   * - idle beats, seven in each turn
     - 70
   * - cycles at the end in which a context has nothing left
     - 6
   * - last decision to ``done``
     - 15
   * - start to ``done``
     - 15,626

A group's items take 2019 - 102q issue cycles. Because the contexts of
neighbouring groups overlap, the cycles from one group's first decision to the
next group's first decision come out slightly different, as the schedule model
counts them.

.. list-table::
   :header-rows: 1

   * - group
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - cycles
     - 2,011
     - 1,919
     - 1,814
     - 1,712
     - 1,613
     - 1,508
     - 1,406
     - 1,307
     - 1,202
     - 1,114

This is 74 cycles under the architecture's estimate of about 15,700. The terms
alone need 15,410, because every lane runs every term of its group, with zero
selectors in the unstarted lanes. A product with a zero factor cannot be left
out, since it can change the sign of a zero sum or turn an infinite entry of
B_k into NaN.

Verification
~~~~~~~~~~~~

The unit testbench (``tests/unit/condense_tb.sv``) connects the sequencer to
the hub, four lanes and twelve behavioural memories loaded from
``tests/cases/condense_cases.hex``, which ``model/gen_condense_cases.py``
writes from the reference model. Every bank write is compared, in each lane,
with the model's bank, word, value and cycle. After ``done`` every word of the
eight Hessian banks is compared and the cycle count from start to ``done`` is
checked. A monitor on the hub input checks the register-file rules. The lanes
assert their own bank-port rule.

.. list-table:: Unit results
   :header-rows: 1
   :widths: 52 16 16 16

   * - case
     - cycles
     - write cycles
     - misses
   * - 0, warm-start rollout (zero defects)
     - 15,626
     - 1,070
     - 0
   * - 1 and 2, perturbed states and random inputs (seeded)
     - 15,626
     - 1,070
     - 0
   * - 3, straight run at a heading of pi with WEIGHT_Q0 = WEIGHT_P0 = +0,
       where F[c][0] is -0 for c = 5, 13, 21, 29 and 37
     - 15,626
     - 1,070
     - 0

The four cases check 25,312 words. The test fails on a copy of the cases with
one expected word changed, and on a program with one idle beat of the turn
taken out (16 lane rule faults and 17,532 misses). With the history moved into
the bank of the rows, the lanes' port assertion fires. The sequencer with a
package of eight lanes stops at elaboration. The test also passes in
Verilator with a behavioural model of the clock-gate cell. Synthesized alone
at the slow corner with a 6.45 ns clock, the unit has 2,270 cells, 461 of them
registers, and the synthesis estimate of the layout meets the clock with
0.26 ns to spare after trading spare time for area. The same logic meets
4.5 ns by that estimate. These figures rest on the estimate, not on a placed
layout.
