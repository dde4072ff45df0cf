QP unit
-------

The QP unit (``qp_unit``) runs two phases. OFFSET ends the preparation with
g0' = g0 - H u, and FEEDBACK runs the whole feedback of a step: ds0, the
feedback gradient g, the start iterate and ``QP_ITERS`` fast-gradient
iterations. Both phases drive the lanes through the hub, and both reduce to
one kind of lane program, the gradient pass. The unit's own arithmetic sits in
one projection and momentum stage with one multiplier and one adder, shared by
all 40 rows.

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
       ``operand_lane``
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
The unit samples them when it needs them and keeps no copy.

The gradient pass
~~~~~~~~~~~~~~~~~

A gradient pass computes, in every lane l, up to three rows c = 8q + l at
once, one in each slot. Pass A covers the row groups q = 0, 1 and 2 (rows 0
to 23) in slots 0 to 2, and pass B covers q = 3 and 4 (rows 24 to 39) in
slots 0 and 1 with slot 2 idle. Every micro-operation goes to all eight lanes
and reads its B operand from the lane's own Hessian bank.

.. list-table::
   :header-rows: 1
   :widths: 18 8 50 24

   * - pass
     - beats
     - terms, in order
     - finished sum
   * - OFFSET
     - 41
     - (-u_r, H[c][r]) for r = 0 to 39, then (1.0, g0[c] at 47q + 40)
     - g0'[c], written to 47q + 40
   * - feedback gradient
     - 7
     - (1.0, g0'[c] at 47q + 40), then (ds0[i], F[c][i] at 47q + 41 + i)
       for i = 0 to 5
     - g[c], written to 47q + 40
   * - QP
     - 41
     - (y_r, H[c][r]) for r = 0 to 39, then (1.0, g[c] at 47q + 40)
     - grad[c], to the hub

The broadcast word of a beat (-u_r, ds0[i] or y_r) is the same for all three
slots. The issue block reads it from the trajectory bank in phase 2 of the
beat before, registers it (negated for OFFSET, with a NaN giving 0x7FC00000)
and presents it once with slot 2, which is two cycles after slot 0 as the hub
requires. Slots 1 and 2 find it held in the hub's select register. The bank
addresses of the three slots come from three counters, so no address is
computed from the term index.

A pass that writes its sums to the Hessian banks must be followed by three
idle beats. The sum of slot s is written 11 cycles after its last
micro-operation, in phase s + 2, and the next pass reads the bank in every
phase it uses. For example, the last terms of OFFSET pass A are presented in
cycles 124 to 126 and written in cycles 135 to 137, and pass B, starting at
beat 45, issues its first bank read in cycle 139. QP passes send their sums to
the hub and run back to back.

The tag of a QP sum holds q in bits 2 to 0 and the y copy n mod 2 in bit 3.
The stage forms the row as c = 8q + lane from the tag and the hub's lane
number.

Schedule of a phase
~~~~~~~~~~~~~~~~~~~

OFFSET uses beat 0 for the first broadcast read, runs pass A in beats 1 to 41,
stays idle in beats 42 to 44 and runs pass B in beats 45 to 85.

FEEDBACK runs in this order, with N = ``QP_ITERS``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - beats
     - work
   * - 0 to 3
     - idle while the first ds0 words are formed
   * - 4 to 10
     - feedback gradient, pass A
   * - 11 to 13
     - idle
   * - 14 to 20
     - feedback gradient, pass B
   * - 21 to 23
     - idle
   * - 24 + 41k to 64 + 41k
     - QP pass k, pass A for even k and pass B for odd k, k = 0 to 2N - 1

Iteration n consists of QP passes 2n and 2n + 1 and reads y copy n mod 2.
With N = 0 the QP passes are left out.

The feedback gradient waits until beat 4 for ds0. The stage stores ds0[i] at
the end of cycle 3i + 15, and term i + 1 of the pass in beat 5 + i loads its
broadcast word at the end of cycle 3i + 17.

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

The stage has one clamp. clamp(x) gives 0x7FC00000 for a NaN x, lo if x < lo,
and then hi if hi < that value, with the IEEE order in which the two zeros are
equal and a NaN bound compares false. So lo > hi gives hi, and a subnormal
bound keeps its true order and its pattern.

Order of rows and the y double buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All lanes finish slot s of a QP pass together, and the hub hands over the
lowest lane's sum first. Since the stage takes one sum a beat, every lane's
sums are all queued before the stage comes back for the next, and the rows
enter lane by lane. In pass A the k-th element is row c with k = 3l + q, so
the order is 0, 8, 16, 1, 9, 17, and so on to 23. In pass B it is k = 2l + q - 3,
that is 24, 32, 25, 33, and so on to 39. Each lane queues at most three sums,
and the queues are empty long before the next pass finishes.

For QP pass k at beat P = 24 + 41k, the sums are in the lanes' result
registers in cycle 3P + 132 + s and in the queues one cycle later, and the
stage takes element k' in cycle 3P + 134 + 3k'.

Iteration n reads copy n mod 2 in both of its passes, and its stage writes
y_new into the other copy. The next iteration's pass A starts at beat P + 82
and reads y[r] in cycle 3P + 246 + 3r, where P is the beat of pass A of
iteration n.

- A pass A row is written in cycle 3P + 155 + 3k. The largest k - r is 14
  (row 7), so the tightest row is written 49 cycles before it is read.
- A pass B row is written in cycle 3P + 278 + 3k'. The smallest r - k' is 17
  (row 31, k' = 14), so row 31 is written in cycle 3P + 320 and read in cycle
  3P + 339, 19 cycles later. Row 24, the first of pass B, is read 72 cycles
  into the next iteration.

Pass 2n + 1 still reads copy n mod 2 while the stage writes copy
(n + 1) mod 2, which is why y is kept twice. Copy n mod 2 is written again
only by the elements of iteration n + 1, and the first of them enters 78
cycles after the last element of iteration n, by which time every read of
copy n mod 2 is done.

The start elements write y copy 0 for row c in cycle 3c + 32, and QP pass 0
reads it in cycle 3c + 72.

Cycle counts
~~~~~~~~~~~~

``done`` is high for one cycle. In OFFSET it follows the last write by one
cycle, and in FEEDBACK it comes in the cycle after the stage is empty. The
testbench checks these counts exactly.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - phase
     - last write (cycle)
     - cycles from the start pulse to ``done``
   * - OFFSET
     - last sum of pass B (268)
     - 270
   * - FEEDBACK, N iterations
     - y_new of row 39 in the last pass (149 + 246N)
     - 152 + 246N
   * - FEEDBACK, N = 0
     - y of start element 39 (149)
     - 161

In OFFSET the first micro-operation comes 5 cycles after the start pulse and
the last one 258 cycles after it, in slot 1 of beat 85. Its sum is written 11
cycles later. In FEEDBACK the first QP micro-operation comes 74 cycles after
the start pulse, and the QP passes take 246 cycles an iteration (two passes of
41 beats). A pass B that starts at beat P hands row 39 to the stage in cycle
3P + 179, and the row's y_new is written 21 cycles later. In the last pass
``done`` comes 80 cycles after the last micro-operation. The drain of every
earlier pass B is hidden under the next iteration.

At the workload's 50 iterations FEEDBACK takes 12,452 cycles and OFFSET 270.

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
