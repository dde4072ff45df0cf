QP unit
-------

The QP unit (``qp_unit``) runs two phases. OFFSET ends the preparation with
g0' = g0 - H u, and FEEDBACK runs the whole feedback of a step: ds0, the
feedback gradient g, the start iterate and ``QP_ITERS`` fast-gradient
iterations. Both phases drive the four lanes through the hub, and both reduce
to one kind of lane program, the gradient pass. The unit's own arithmetic sits
in one projection and momentum stage with one multiplier and one adder, shared
by all 40 rows.

Time in the unit runs in beats of three cycles, matching the three slots of a
lane's adder. In every beat each active slot takes one term of its sum, and
the stage takes at most one element. Every bank access and every use of the
stage's multiplier and adder has a fixed phase within the beat, so nothing in
the unit ever waits or arbitrates, and a step takes the same number of cycles
whatever its data.

We count cycles from the start pulse. Cycle 0 is the first cycle after the
cycle in which ``offset_start`` or ``feedback_start`` is high, and the
micro-operation of slot s in beat b is presented to the hub in cycle
3b + s + 1. The phase of a cycle is the slot that is presented in it.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, core reset, scan enable (opens every clock gate)
   * - ``offset_start``, ``feedback_start``
     - in
     - one-cycle start of the phase
   * - ``done``
     - out
     - one-cycle pulse after every word of the phase is written
   * - ``nonfinite``
     - out
     - high in every cycle after one in which the stage's multiplier or adder
       gives a non-finite result
   * - ``unit_busy``
     - out
     - high from the cycle after a start pulse to ``done``
   * - ``sample_state[191:0]``
     - in
     - the sample register's state, element i in bits 32i+31 to 32i
   * - ``step_cfg``
     - in
     - bounds, ``QP_STEP``, ``QP_BETA`` and ``QP_ITERS`` of the step
   * - ``cmd_value[63:0]``
     - out
     - (z[0], z[1]), steering in bits 31 to 0, valid with ``done`` of FEEDBACK
       and held
   * - ``uop_valid``, ``uop``, ``operand_source``, ``operand_value``,
       ``operand_lane[1:0]``
     - out
     - sequencer side of the hub
   * - ``result_valid``, ``result``, ``result_ready``
     - in, in, out
     - consumer side of the hub
   * - ``tbank0_request``, ``tbank0_read_data``
     - out, in
     - port of ``u_tbank_0``
   * - ``tbank1_request``, ``tbank1_read_data``
     - out, in
     - port of ``u_tbank_1``

``sample_state`` and ``step_cfg`` must hold from the start pulse to ``done``.
The unit samples them when it needs them and keeps no copy. The unit is
written for four lanes, and elaboration stops with an error for any other
value of ``LANES``.

The gradient pass
~~~~~~~~~~~~~~~~~

Lane l owns the ten rows c = 4q + l, q = 0 to 9. Row c sits in Hessian bank
c mod 8 at record 47 (c div 8), so for lane l the even groups q lie in its
north bank ``u_hbank_l`` and the odd groups in its south bank
``u_hbank_(l+4)``, both at record 47 (q div 2). The bank is chosen by bit 8
of ``bank_raddr`` and ``bank_waddr``. For example, lane 1 finds row 13
(q = 3) in ``u_hbank_5`` at words 47 to 93.

A gradient pass computes up to three groups at once, one in each slot, and
every micro-operation goes to all four lanes. Pass p gives slot s the group
q = 3p + s, so the four passes of a phase cover the groups in their natural
order:

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - pass
     - groups in slots 0, 1, 2
     - rows
     - banks of lane l
   * - 0
     - 0, 1, 2
     - 0 to 11
     - north, south, north
   * - 1
     - 3, 4, 5
     - 12 to 23
     - south, north, south
   * - 2
     - 6, 7, 8
     - 24 to 35
     - north, south, north
   * - 3
     - 9, idle, idle
     - 36 to 39
     - south

The terms of a row are the same in every pass:

.. list-table::
   :header-rows: 1
   :widths: 18 8 50 24

   * - pass kind
     - beats
     - terms, in order
     - finished sum
   * - OFFSET
     - 41
     - (-u_r, H[c][r]) for r = 0 to 39, then (1.0, g0[c] at word 40)
     - g0'[c], written to word 40
   * - feedback gradient
     - 7
     - (1.0, g0'[c] at word 40), then (ds0[i], F[c][i] at word 41 + i)
       for i = 0 to 5
     - g[c], written to word 40
   * - QP
     - 41
     - (y_r, H[c][r]) for r = 0 to 39, then (1.0, g[c] at word 40)
     - grad[c], to the hub

The broadcast word of a beat (-u_r, ds0[i] or y_r) is the same for all three
slots. The issue block reads it from the trajectory bank in phase 2 of the
beat before, registers it (negated for OFFSET, with a NaN giving 0x7FC00000)
and presents it once with slot 2, which is two cycles after slot 0 as the hub
requires. Slots 1 and 2 find it held in the hub's select register. The bank
addresses of the three slots come from three counters, so no address is
computed from the term index.

Passes run back to back, including those that write their sums to the
Hessian banks. A lane issues a bank read in the cycle before its operation
reaches U0 and writes a finished sum 11 cycles after the operation was
presented, so the write of an operation presented in cycle s meets only the
read of the operation presented in cycle s + 9. That is the same slot three
beats later, which in the next pass holds group q + 3 and so reads the other
bank. For example, the last term of OFFSET pass 0, slot 0 (group 0, north) is
presented in cycle 124 and written in cycle 135, and in that cycle pass 1,
slot 0 (group 3) reads the south bank. Had the read stayed at U0, the write
of slot 2 would meet the read of slot 1 of the next pass, two groups on and
in the same bank, and the bank-writing passes would need three idle beats
between them.

The tag of a QP sum holds q in bits 3 to 0 and the y copy n mod 2 in bit 4.
The stage forms the row as c = 4q + lane from the tag and the hub's lane
number.

Schedule of a phase
~~~~~~~~~~~~~~~~~~~

OFFSET uses beat 0 for the first broadcast read and runs pass p in beats
1 + 41p to 41 + 41p, p = 0 to 3.

FEEDBACK runs in this order, with N = ``QP_ITERS``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - beats
     - work
   * - 0 to 3
     - idle while the first ds0 words are formed
   * - 4 + 7p to 10 + 7p
     - feedback gradient, pass p = 0 to 3
   * - 32 + 41k to 72 + 41k
     - QP pass k mod 4 of iteration k div 4, k = 0 to 4N - 1

Iteration n consists of QP passes 4n to 4n + 3 and reads y copy n mod 2.
With N = 0 the QP passes are left out.

The feedback gradient waits until beat 4 for ds0. The stage stores ds0[i] at
the end of cycle 3i + 15, and term i + 1 of the first pass, in beat 5 + i,
loads its broadcast word at the end of cycle 3i + 17.

The stage
~~~~~~~~~

The stage takes one element a beat, always in a phase 1 cycle, and moves it
one register stage a beat. An element is one of three kinds:

- ds0 element i (i = 0 to 5): ds0[i] = x_meas[i] + (-s_0[i]), kept in a
  register for the feedback gradient.
- start element c: z[c] = y[c] = clamp(u[c]), written to z and to y copy 0.
- QP element: one finished gradient from the hub, which gives
  z_new = clamp(y + (-QP_STEP) grad) and y_new = z_new + QP_BETA (z_new + (-z_old)).

The 46 start elements (six ds0, then rows 0 to 39) enter in cycles 3e + 2,
e = 0 to 45, right after the start. QP elements enter as the hub offers them.
The table gives each step of an element that enters in cycle a. Cycle a is in
phase 1, so a + k is in phase (1 + k) mod 3.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - cycle
     - phase
     - step
   * - a
     - 1
     - accept from the hub, or a start element enters
   * - a + 2
     - 0
     - read of y[c] from copy n mod 2 (QP)
   * - a + 3
     - 1
     - multiply (-QP_STEP) grad
   * - a + 6
     - 1
     - add y + p (QP), read of z[c], s_0[i] or u[c] from ``u_tbank_0``
   * - a + 9
     - 1
     - clamp of the sum (QP) or of u[c] (start), z[c] and ``cmd_value`` for
       c = 0, 1 taken
   * - a + 10
     - 2
     - write of z[c], add z_new + (-z_old) (QP) or x_meas[i] + (-s_0[i]) (ds0)
   * - a + 12
     - 1
     - write of y[c] to copy 0 (start)
   * - a + 13
     - 2
     - ds0[i] stored (ds0)
   * - a + 14
     - 0
     - multiply QP_BETA dz
   * - a + 17
     - 0
     - add z_new + m
   * - a + 21
     - 1
     - write of y_new[c] to copy (n + 1) mod 2

The multiplier is used in phases 1 and 0 and the adder in phases 1, 2 and 0,
each once per beat, so a new element can enter every beat. The bank ports are
shared by phase:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - bank
     - phase 0
     - phase 1
     - phase 2
   * - ``u_tbank_0``
     -
     - stage read
     - stage write, broadcast read of u (OFFSET)
   * - ``u_tbank_1``
     - stage read of y
     - stage write of y
     - broadcast read of y

OFFSET uses no stage elements, so phase 2 of ``u_tbank_0`` is never wanted
twice. The unit asserts in simulation that the issue block and the stage never
request one bank in the same cycle.

The stage has one clamp, as the Feedback section defines it. Its bounds are
chosen per row just in front of it, steering for even rows and acceleration
for odd rows.

Order of rows and the y double buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All lanes finish slot s of a QP pass together, and the hub hands over the
lowest lane's sum first. Since the stage takes one sum a beat, every lane's
sums are all queued before the stage comes back for the next, and the rows
enter lane by lane. The k'-th element of a full pass comes from lane l and
slot s with k' = 3l + s, so pass 0 hands over rows 0, 4, 8, 1, 5, 9, 2, 6, 10,
3, 7 and 11, and pass 3 hands over rows 36 to 39 in order. Each lane queues
at most three sums, and the queues are empty long before the next pass
finishes.

For a QP pass at beat P, the sums are in the lanes' result registers in cycle
3P + 132 + s, the stage takes element k' in cycle 3P + 134 + 3k' and writes
its y_new in cycle 3P + 155 + 3k'. The pass after it starts at beat P + 41 and
reads y[r] in cycle 3P + 123 + 3r. Within an iteration every pass reads copy
n mod 2 while the stage writes copy (n + 1) mod 2, which is why y is kept
twice. Only the last pass of an iteration is followed directly by a pass that
reads what it writes, and a read sees a word written in an earlier cycle, so
a last-pass row r at position k' needs 3P + 123 + 3r > 3P + 155 + 3k', that
is r >= k' + 11. In the natural order the last pass holds rows 36 to 39 at
positions 0 to 3, and row 36, the tightest, is written in cycle 3P + 155 and
read 76 cycles later. An order with rows 0 to 3 in the last pass would read
y[0] 32 cycles before it is written. Rows of the earlier passes are written
at least 145 cycles before the next iteration reads them.

Copy n mod 2 is written again only by the elements of iteration n + 1, and
the first of them writes 133 cycles after the last read of that copy in
iteration n.

The start elements write y copy 0 for row c in cycle 3c + 32, and QP pass 0
reads it in cycle 3c + 96.

Cycle counts
~~~~~~~~~~~~

``done`` is high for one cycle. In OFFSET it follows the last write by one
cycle. In FEEDBACK it comes once the stage is empty, 23 cycles after the last
element entered it, which is two cycles after the last y_new. The testbench checks these counts exactly, and it checks
every access of both trajectory banks against the schedule model cycle by
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - phase
     - last write (cycle)
     - cycles from the start pulse to ``done``
   * - OFFSET
     - g0' of rows 36 to 39 (504)
     - 506
   * - FEEDBACK, N iterations
     - y_new of row 39 in the last pass (492N + 137)
     - 492N + 140
   * - FEEDBACK, N = 0
     - y of start element 39 (149)
     - 161

A QP pass takes 41 beats (123 cycles), and an iteration four passes (492
cycles). The budget of each phase is the sum of these lines:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - line
     - cycles
   * - OFFSET: cycle 0 and beat 0, the first broadcast read
     - 4
   * - OFFSET: four passes of 41 beats
     - 492
   * - OFFSET: sum of group 9, 11 cycles after its last term in slot 0 of
       the last beat, and ``done``
     - 10
   * - FEEDBACK: cycle 0 and beats 0 to 3, waiting for ds0
     - 13
   * - FEEDBACK: feedback gradient, four passes of 7 beats
     - 84
   * - FEEDBACK: N iterations of four QP passes
     - 492N
   * - FEEDBACK: drain of the last pass, from its last beat to ``done``
     - 43

The drain of the last pass is its four sums, finished 11 cycles after the
last micro-operation, four stage entries a beat apart, the 21 cycles from the
last entry to its y_new and the two cycles to ``done``. The drain of every earlier pass is hidden under
the next one. At the workload's 50 iterations FEEDBACK takes 24,740 cycles and
OFFSET 506.

Non-finite results
~~~~~~~~~~~~~~~~~~

``nonfinite`` is registered and is high in the cycle after each cycle in which
the stage's multiplier or adder delivers a non-finite result (ds0, -QP_STEP
grad, y + p, z_new - z_old, QP_BETA dz and y_new). Results that coincide in
one cycle give one cycle of ``nonfinite``. The clamp needs no check of its own.
It can give infinity only from an infinite bound, and then the start iterate
and every y are infinite, so the sum it projects is already non-finite in the
same cycle. The start iterate itself is not a result and is not checked, and
the lanes check their own finished sums. The last cycle of ``nonfinite`` comes
no later than ``done``.
