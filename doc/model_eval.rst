Model evaluator
---------------

The model evaluator ``model_eval`` runs two phases. In the model phase it
integrates every node on its own scalar units and hands the Jacobian entries
of each Runge-Kutta stage to lanes 0 to 2, which form the sensitivities, two
columns a lane. It writes A_k, B_k, d_k, v'_{k+1} and rho_k into the
sensitivity banks. In the expansion it forms ds_{k+1} node by node on the
scalar units alone and writes the shifted trajectory. The scalar units are one
multiplier, one adder and a bit-field unit that shares the adder's issue slot,
around a scratch file of 48 words. Both phases follow a fixed microprogram
that runs one node per period, so the timing never depends on the data.

Scalar units
~~~~~~~~~~~~

A line of the microprogram holds at most one multiplier op, one adder or
bit-field op, one request on each memory port, the start of a lane pattern and
the operand port through which the lanes read the scratch file in that cycle.
An op issued in cycle t selects its operands in t, registers them, and its
result is on the unit's bus in cycle t+4 and in the scratch file from t+5. An
op issued in exactly t+4 takes the result from the bus, so a value that only
such a consumer reads never occupies a word. The bit-field unit computes in
t+1 and holds its result for two cycles, so that it leaves on the adder's bus
and both share one write port.

A memory read requested in line t is in the bank's capture register in t+3
and is read there by the op issued in t+3. A write takes its data from the
multiplier or adder bus in the cycle the result appears, or from the capture
register of ``u_tbank_0`` for a copy. Negation is a sign flip on an operand.
Every consumer of a negated value is a multiplication or addition (in the
scalar units or in a lane), which returns 0x7FC00000 for any NaN, so the flip
gives the same results as the model's ``neg``.

.. list-table:: Bit-field operations
   :header-rows: 1
   :widths: 14 20 66

   * - operation
     - operands
     - result
   * - ``MOVE``
     - a
     - a unchanged (memory words into the scratch file)
   * - ``MAXABS``
     - vx, V_MIN
     - ``bit_max_positive(|vx|, V_MIN)``, and the side word takes NaN and
       sign of vx
   * - ``MANT``
     - mag
     - ``bit_mantissa(mag)``
   * - ``RESCALE``
     - y, mag
     - ``bit_rescale(y, mag)`` with the sign of vx, or 0x7FC00000 if vx is
       NaN, both from the side word
   * - ``SELSIN``, ``SELCOS``
     - sr, cr
     - the quadrant select of ``sincos``, or 0x7FC00000 if the angle is not
       finite or the chosen value is NaN

The four side words hold 3 bits each. The adder writes one when it forms
``big`` in ``sincos`` (bits 1 and 0 of the result and whether it is finite,
which holds exactly when psi is finite), and ``MAXABS`` writes one with NaN
and sign of vx.

Every multiplication and addition of the model's scalar code is checked, and
``nonfinite`` is high in each cycle in which a checked result is not finite.
Only the last addition of an expansion dot product is checked, as in the
model. The stage states of the two positions (x2 to x4, rows 0 and 1) are
computed although nothing reads them, because their results are checked.

Scalar program of a node
~~~~~~~~~~~~~~~~~~~~~~~~

The node program computes, for node k, exactly the operations of
``integrate_node`` and the scalar part of the model phase:

1. Loads of s_k and u_k into the scratch file.
2. Four times ``rhs_jacobian``: ``sincos`` (13 multiplications, 12
   additions, two selects), ``recip_clamped`` (7 and 7, three bit-field
   operations), the slip angles, f and the six computed entries j43 to j55.
   An op uses the operand order of the model. Multiplication and addition are
   commutative in the arithmetic rules, so a constant is always placed in the
   b operand.
3. The stage states x_{s+1} = x0 + c_s f_s after stages 1 to 3, and the sum
   for phi, which takes its terms as soon as each f_s is known. The sum is
   formed in the model's order, ((x0 + (h/6) f1) + (h/3) f2) + ..., so
   nothing changes in the result.
4. d_k, v'_{k+1} and rho_k, written to the node's record.

.. list-table:: Memory requests of one node in the model phase
   :header-rows: 1
   :widths: 22 38 40

   * - bank
     - reads
     - writes
   * - ``u_tbank_0``
     - s_k (6), u_k (2), s_{k+1} for d_k and for v'_{k+1} (12)
     - in rollout only: phi_k as s_{k+1} (6), u_k (2), and s_0 for node 0
       (6)
   * - ``u_tbank_1``
     - xref_{k+1} (6), uref_k (2)
     -
   * - ``u_sbank_(k mod 4)``
     -
     - d_k (6), v'_{k+1} (6), rho_k (2), and the 36 lane totals

In rollout, s_0 and u_k come from the stored warm start and are copied into
the live area. Each phi_k goes back to memory as s_{k+1} before s_{k+1} is
read for d_k and v'_{k+1}, and before the next node reads it as its x0, so
rollout and a normal preparation run the same schedule.

Schedule
~~~~~~~~

A model-phase period is 488 lines, which is what the lanes need for one node.
The multiplier is busy in 250 of them and the adder slot in 228, and the
scalar program of a node fits in lines 0 to 325 of its own period. A line can
mark an op as carried, which makes it belong to the node before (the expansion
uses this), but the model phase needs none. Period 20 runs no scalar op and
only lets the lane totals of node 19 reach their bank, up to line 98.

The next node's x0 loads start in its line 0, and every phi of the node
before has been written by line 313, so the write always comes first. The
scratch file holds 47 live words at most in the model phase and 10 in the
expansion. The lanes read 112 Jacobian entries per node, 56 for each column,
through the one operand port (of four) that the line leaves free. The word of
each entry is given per stage by a table beside the microprogram.

The lane pattern of stage s starts 82, 198, 314 and 430 lines after the
first line of its node's period. A stage runs its pattern once for each
column, 116 cycles in all for stages 1 to 3 and 140 for stage 4. Each stage
starts in the cycle after the previous one ends, and stage 1 of the next node
in the cycle after stage 4 ends, so the lanes never wait. Stage 1 cannot
start earlier, because its first two terms read f0 and f1 of stage 1 as soon
as they are written. Every other entry has been written before the lanes
read it.

Lane program of the model phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 0 to 2 hold two columns of the sensitivity each, and lane 3 is idle in
this phase. Column c (0 or 1) of lane l is column j = 2 + 2l + c of S, so lane
0 holds columns 2 and 3, lane 1 columns 4 and 5, and lane 2 the input columns
6 and 7. The lanes work on one node at a time, one stage behind the scalar
program. In each stage a lane runs column 0 over all three slots and then
column 1 with the same pattern. The two columns therefore share the six
registers of K, which holds the stage's Jacobian times the column in
progress, and each keeps its own rows 2 to 5 of S.

.. list-table:: Lane register file in the model phase
   :header-rows: 1
   :widths: 30 70

   * - registers
     - contents
   * - 0 to 5
     - K[0] to K[5] of the column in progress
   * - 6
     - 1.0 in lane 2 and 0.0 in lanes 0 and 1, during the set-up only
   * - 7
     - unused
   * - 8 to 11
     - S[2] to S[5] of column 0
   * - 12 to 15
     - S[2] to S[5] of column 1

Rows 6 and 7 of S select the inputs and never change, so they are read from
the identity column in the bank, like the identity rows themselves. Both
Hessian banks of a lane are free in this phase, because condensing writes
every word that the model phase uses before anything reads it.

.. list-table:: Lane bank words in the model phase
   :header-rows: 1
   :widths: 34 16 50

   * - bank (bit 8 of ``bank_raddr`` and ``bank_waddr``)
     - words
     - contents
   * - north, ``u_hbank_l`` (0)
     - 0 to 7
     - identity column of column 0, rows 0 to 7 (rows 6 and 7 are S[6] and
       S[7])
   * - north, ``u_hbank_l`` (0)
     - 8 to 15
     - identity column of column 1
   * - south, ``u_hbank_(l+4)`` (1)
     - 0 to 5
     - running total T of column 0, rows 0 to 5
   * - south, ``u_hbank_(l+4)`` (1)
     - 8 to 13
     - running total T of column 1

The stage patterns are written for column 0. For column 1 the lane sequencer
sets bit 2 of every register number from 8 up and bit 3 of every bank word,
so one pattern serves both columns. A set-up pattern of 30 lines runs once at
the phase start and names the registers and words of both columns directly.
It loads S of both columns (all lanes take 0.0, then the lane with a 1 in
that row takes 1.0), sets register 6, and writes both identity columns into
the north bank with one-term sums.

Each stage pattern first forms K in 36 cycles. K[0], K[1] and K[2] share
cycles 0 to 17 (term m of K[i] in cycle 3(m-2)+i), and K[3] to K[5] follow in
cycles 18 to 35. Terms 0 to 3 take S from the register file, and terms 4 and
5 take rows 6 and 7 from the north bank. The broadcast operand of each term
is the Jacobian entry, a constant, or +0.0 for a structural zero, so that
every sum has all six terms of the model. A finished K[i] can be read 7
cycles after its last term.

Stages 1 to 3 then update S and T with sums of two terms. The first term of
an S sum reads the identity row from the north bank. The first term of a T
sum reads the total of the stage before from the south bank (in stage 1 the
identity at the same word of the north bank), and the new total goes back to
the south bank. A bank read leaves 3 cycles after its line is in the pattern
register and a total is written 15 cycles after its first term's line, so two
T sums whose first terms are exactly 12 cycles apart would meet on the south
bank's single port. This is why T[5] and S[5] have traded places against the
8-lane pattern, where T[5] started at cycle 54 and would now read as T[0] is
written. The north bank is only read after the set-up, so it never conflicts.

.. list-table:: First-term cycles of the update sums in stages 1 to 3
   :header-rows: 1

   * - cycle
     - 36
     - 37
     - 38
     - 42
     - 43
     - 44
     - 48
     - 49
     - 50
     - 54
   * - sum
     - S[2]
     - S[3]
     - S[4]
     - T[0]
     - T[5]
     - T[1]
     - T[2]
     - T[3]
     - T[4]
     - S[5]

The pattern is 58 cycles long. Column 0 writes its totals in cycles 57 to 65,
and column 1 reads the south bank only from cycle 103 (45 of its own run), so
the two runs never meet there. The stage 4 pattern (70 cycles) sends T to the
hub and sets S back to the identity for the next node, with one-term sums from
the north bank. Its six T sums start 6 cycles apart, so the three results of
one row have left through the hub before the next row arrives, and no result
queue holds more than one total.

A total's tag holds the column c (bit 8), the node k (bits 7 to 3) and the
row i (bits 2 to 0). The evaluator takes one total a cycle and writes it to
50 (k div 4) + 4i + 2l + c for lanes l = 0 and 1 (A_k) and to
50 (k div 4) + 24 + 2i + c for lane 2 (B_k). No microprogram write to the
same bank falls in those cycles.

Expansion
~~~~~~~~~

The expansion first forms ds0 = x_meas - s_0 in a prologue of 13 lines, with
x_meas taken from the sample register. It then runs 20 periods of 55 lines.
Node k reads z (2 words) and u_k, forms du_k, and takes A_k, B_k and d_k (42
words) straight from the capture register of ``u_tbank_(k mod 4)`` into the
multiplier. The six dot products of ds_{k+1} are formed term by term in the
order of ``structural_terms``, and s_{k+1} + ds_{k+1} is written as the new
s_k. The z words just read are written as the new u_{k-1}. ds stays in the
scratch file from one period to the next. The adder slot is busy in 54 of the
55 lines. A last period runs the carried ops of node 19 up to line 23, and an
epilogue of 18 lines copies the new s_19 to s_20 and the new u_18 to u_19.

Cycle counts
~~~~~~~~~~~~

The first line is in the micro-instruction register two cycles after the
start pulse, and the done pulse comes eight cycles after the last line, when
the last request has reached its memory and the last result has left the
units. A phase therefore takes its number of lines plus 9 cycles.

.. list-table:: Cycles from start pulse to done pulse
   :header-rows: 1
   :widths: 20 50 15 15

   * - phase
     - lines
     - cycles
     - budget
   * - model
     - 20 x 488 + 99
     - 9,868
     - about 10,000
   * - expansion
     - 13 + 20 x 55 + 24 + 18
     - 1,164
     - 1,164

The model phase is the same in rollout. The expansion and the model phase
use the same trajectory words, so they run one after the other.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``model_start``, ``model_rollout``
     - in
     - one-cycle start of the model phase, and whether it starts from the
       stored warm start
   * - ``expand_start``
     - in
     - one-cycle start of the expansion
   * - ``model_done``, ``expand_done``
     - out
     - one-cycle pulse when every word of the phase is written
   * - ``nonfinite``
     - out
     - high in each cycle with a non-finite checked result
   * - ``cfg``
     - in
     - the preparation registers (``prep_cfg_t``), held for the phase
   * - ``sample_state[191:0]``
     - in
     - the measured state of the step, held for the expansion
   * - ``tbank0_request``, ``tbank1_request``, ``sbank_request[4]``
     - out
     - registered requests (``mem_request_t``), at the macro in the next
       cycle
   * - ``tbank0_read_data``, ``tbank1_read_data``, ``sbank_read_data[4]``
     - in
     - the capture registers of the banks
   * - ``uop_valid``, ``uop``, ``operand_source``, ``operand_value``,
       ``operand_lane``
     - out
     - the hub's sequencer side
   * - ``result_valid``, ``result``, ``result_ready``
     - in, in, out
     - the hub's consumer port, ready through the model phase

The requests and the read data pass the top's multiplexers without a
register, since the schedule counts exactly three cycles from a request to
its data.

Verification
~~~~~~~~~~~~

The schedule model in ``model/microprogram`` runs the generated programs
cycle by cycle, with the scalar units and memories, lanes 0 to 2 and the hub
at the level of their operations, and compares every word that a phase writes
with the reference model, for one rollout and one normal preparation and two
expansions. It also checks that:

- every lane operand read from the scratch file is the model's Jacobian
  entry, and the scratch file needs no more than its 48 words;
- every register and bank word that a lane reads holds what the register and
  bank maps above name, for the right column, node and stage;
- no bank read, one cycle ahead of U0, leaves in the cycle of a write to the
  same bank;
- no result queue holds more than four totals, all 720 totals reach their
  bank, and the last request comes before the done pulse;
- the constants of ``model_pkg`` match the programs.

It counts the cycles of each phase, and ``make microprogram`` writes the
tables only when all of it passes.

The unit testbench runs the evaluator with the hub, the four lanes, their
eight Hessian banks and behavioural memories on cases written by
``model/gen_model_eval_cases.py``. There are two rollout preparations, two
normal preparations and two expansions, from the workload's configuration
with seeded random states and inputs. One preparation has a standstill, a
subnormal, a negative and an infinite speed, a large angle and a NaN angle.
Words that a phase must not write hold random data, and the Hessian banks
start with random words, as the last step leaves them. The testbench compares
all 256 words of each of the six memories with the model and checks each
phase's cycle count against the schedule model's figure, which the case file
carries. It also checks that lane 3 and its banks stay idle, that nothing
moves after the done pulse, and that ``nonfinite`` pulses when and only when
the model has non-finite scalar results. When two units give such a result in
the same cycle, one pulse covers both, so the test allows fewer pulses than
results. The lane sequencer stops elaboration when ``LANES`` is not 4.
