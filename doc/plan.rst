Palila-NMPC engine specification
================================

Palila-NMPC is the model-predictive control engine of the vehicle
motion-control SoC. Once per control sample it runs one real-time-iteration
Gauss-Newton step of a 20-node multiple-shooting problem on a dynamic
single-track vehicle model with linear tires, and sends the first node's
inputs to the actuator timer block as the command. The block is one flat
level, ``palila_nmpc``, on IHP SG13G2 at 155 MHz. What is seen at the ports
and registers is in the interface document (Palila-NMPC interface). This
document says how the engine computes, in enough detail that the reference
model in ``model/`` and the RTL give equal results bit for bit.

.. contents::
   :local:
   :depth: 1

Problem and step
----------------

The state is x = (px, py, psi, vx, vy, r): position, yaw angle, longitudinal
and lateral speed and yaw rate. The inputs are u = (delta, a): steering angle
and longitudinal acceleration. With the slip angles

    alpha_f = delta - (vy + l_f r) / vx,    alpha_r = (l_r r - vy) / vx

the model is

    px' = vx cos psi - vy sin psi,   py' = vx sin psi + vy cos psi,   psi' = r,
    vx' = a + vy r,   vy' = k_f alpha_f + k_r alpha_r - vx r,   r' = j_f alpha_f - j_r alpha_r

with k_f = C_f/m, k_r = C_r/m, j_f = l_f C_f/I_z and j_r = l_r C_r/I_z given as
registers. The division by vx uses sign(vx) max(abs(vx), v_min), so a vehicle at
standstill gives finite slip angles (DR-02).

The horizon has nodes 0 to 20. Shooting states s_0 to s_20 and inputs u_0 to
u_19 are kept between samples. The cost is

    sum over k = 1..20 of (s_k - xref_k)' W_k (s_k - xref_k) + sum over k = 0..19 of (u_k - uref_k)' R (u_k - uref_k)

with W_k = diag(Q) for k < 20 and diag(P) for k = 20. Inputs are bounded by
the box [STEER_MIN, STEER_MAX] x [ACCEL_MIN, ACCEL_MAX] at every node.

The engine was first built and closed at eight lanes (runs r01 to r06) and
then revised to four lanes by the sizing rule (r07). The four-lane RTL is
frozen, and so is the outline derived from it: a die of 2,410.56 x
1,735.02 um with a core of 2,370.24 x 1,689.66 um (r08, derived in the
physical design section). A later change to the RTL needs a reason from a
sign-off report, a review finding or a failing test, and is recorded with it
in ``runs/``. Release 1.2 changed the RTL once in this way: sign-off's power
report of release 1.1 put 17.3 mW on 2,215 flops of the ungated clock tree
(run r18), so every register group of 8 bits or more got a clock gate of its
own and the busy groups of the lanes and the hub got finer enables. The
command traces of the new RTL equal release 1.1's cycle for cycle (r19).

The chip's next spin gives the engine a smaller slot, at most 2,340 x
1,680 um, so release 1.3 adds a compact derivative (``palila_nmpc_compact``
and its revision B, ``palila_nmpc_compact_eco``) with the same RTL, memories,
bench and function. The 62 % starting utilization of the specification sized
the first slot. For the derivative the slot sets the outline and the
utilization follows from it, and no function, memory or margin is cut to make
it fit. At the release outline's margins of 20.16 um and 22.68 um the largest
core on the site and row grid is 4,791 sites by 432 rows, 2,299.68 x
1,632.96 um (3.755 mm\ :sup:`2`, aspect 1.408), in a die of 2,340.00 x
1,678.32 um (3.927 mm\ :sup:`2`). The same 2.47 mm\ :sup:`2` of cells and
macros that fill release 1.2's core to 61.7 % fill this one to 65.8 %, which
is the floorplan check's figure. The derivative's floorplan is given in the
physical design section.

A step has three phases.

1. Preparation. Every node is integrated by one Runge-Kutta step of four
   stages with forward sensitivities, which gives phi_k, A_k and B_k and the
   defect d_k = phi_k - s_{k+1}. The linearized problem is condensed into the
   Hessian H (40x40), the gradient map F (40x6) and the gradient offset g0,
   and then g0' = g0 - H u. The engine sends ``PREP_DONE`` and waits.
2. Feedback. When a state is accepted (the step start), the engine forms
   ds0 = x_meas - s_0 and the gradient g = g0' + F ds0, runs ``QP_ITERS``
   projected fast-gradient iterations on the absolute inputs v = u + du, and
   sends v_0 (steering, acceleration) as the command.
3. Expansion. du = v - u, ds_{k+1} = A_k ds_k + B_k du_k + d_k,
   s <- s + ds and u <- v, written one node earlier, so that the trajectory is
   shifted by one node at the same time. The last node is kept twice.

Arithmetic
----------

Every value is IEEE 754 binary32 and every operation rounds to nearest even.
A subnormal input reads as zero with its sign. A result is flushed to zero
(with its sign) when its magnitude, rounded at unbounded exponent, is below
2^-126, so a result that rounds up to 2^-126 is kept. Overflow gives infinity.
Every NaN result, from a NaN input or an invalid operation (inf x 0,
inf - inf), is 0x7FC00000. x + (-x) is +0 and -0 + -0 is -0. Multiply and add
round separately. Negation flips the sign bit, except that a NaN gives
0x7FC00000. ``model/fp32.py`` implements these rules on bit patterns.

A dot product sum(a_i b_i), i = 0..n-1, is always formed in index order: the
first product is added to -0.0 (which returns it), and each further product
is added to the running sum. Where this document writes a dot product as a
list of terms, that list is its order. The order of every sum is part of the
specification, because it decides the last bits.

Special functions
~~~~~~~~~~~~~~~~~

The special functions use only multiply, add and bit-field operations, so
that the model reproduces them exactly.

Reciprocal of the speed, ``recip_clamped(vx, v_min)``:

1. mag = max(abs(vx), V_MIN), compared as unsigned patterns (both are
   non-negative), NaN if vx is NaN.
2. m = mag with its exponent field set to 126, so m lies in [0.5, 1).
3. y = 48/17 + (-32/17) m, then three Newton steps t = m y, e = 1 + (-t),
   y = y + y e.
4. The result is y with 126 - exp(mag) added to its exponent field (flushed to
   zero if the field falls to 0 or below), with the sign of vx. It is NaN if vx
   is NaN.

Sine and cosine, ``sincos(psi)``:

1. t = psi (2/pi), big = t + 1.5 2^23, quadrant = bits 1..0 of big,
   n = big + (-1.5 2^23).
2. r = (psi + n (-1.5703125)) + n (-(pi/2 - 1.5703125)).
3. r2 = r r, the sine polynomial ps = c9, then ps = c + r2 ps for c = c7, c5,
   c3, and sin r = r + (r r2) ps; the cosine polynomial pc = d8, then
   pc = d + r2 pc for d = d6, d4, d2, and cos r = 1 + r2 pc. The coefficients
   are the binary32 values nearest to the Taylor coefficients (c3 = -1/6,
   c5 = 1/120, c7 = -1/5040, c9 = 1/362880, d2 = -1/2, d4 = 1/24,
   d6 = -1/720, d8 = 1/40320).
4. The quadrant selects (sin, cos) = (sr, cr), (cr, -sr), (-sr, -cr) or
   (-cr, sr) for quadrant 0 to 3. A non-finite psi gives NaN for both.

.. list-table:: Accuracy against double precision
   :header-rows: 1

   * - function
     - input range
     - bound
   * - sine and cosine
     - abs(psi) <= 50 rad
     - 2.0e-7 absolute
   * - reciprocal
     - abs(vx) <= 100 m/s, v_min = 1
     - 2.0e-7 relative
   * - one node's phi
     - states and inputs of the workload's range
     - 5.0e-7 of max(1, abs(x)) per element
   * - H, F, g0 and g0' of a preparation
     - perturbed workload trajectory
     - 2.0e-6 of the largest element

``model/check_model.py`` measures these bounds and the condensing against a
double-precision condensing.

Right-hand side and Jacobian
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rhs_jacobian`` in the model is the order of operations of the model
evaluator. It returns f (6) and the 6x8 Jacobian J = [df/dx | df/du]. Columns
0 and 1 of J (position) are zero, because f does not depend on position, so
they are never stored or multiplied. The nonzero entries are -f1, cos, -sin,
f0, sin, cos, 1, r, vy, 1, k_f, j_f and six computed entries of rows 4 and 5
(j43 to j55 in the model). The Jacobian uses the formula of the unclamped
reciprocal also where abs(vx) < v_min.

Integration with sensitivities
------------------------------

For node k with x0 = s_k and u = u_k, the model evaluator computes the stage
states on its own scalar units:

    x2 = x0 + (h/2) f(x0),  x3 = x0 + (h/2) f(x2),  x4 = x0 + h f(x3),
    phi = (((x0 + (h/6) f1) + (h/3) f2) + (h/3) f3) + (h/6) f4

where each line is a multiply then an add, element by element, in that order.

The sensitivities are columns 2 to 7 of the 8x8 augmented sensitivity S
(rows 0 to 5 the state, rows 6 and 7 the input selector, 1 in row j for
j = 6, 7), and each column starts as the identity column. They run on lanes 0
to 2, two columns a lane: lane l holds columns 2 + 2l and 3 + 2l, and lane 3
is idle in this phase. The position columns 0 and 1 stay the unit vectors, so
they are not computed, and columns 0 and 1 of A_k are the unit vectors by
definition. A lane runs its two columns one after the other in each stage,
each as its own set of dot products, so every sum below keeps its terms and
their order. For each stage s = 1..4 with Jacobian J_s, and for each column:

- K[i] = dot over m = 2..7 of (J_s[i][m], S[m]) for i = 0..5.
- The running total T starts as T[i] = dot(1.0 I[i], (h/6) K[i]) and is
  updated as T[i] = dot(1.0 T[i], w_s K[i]) with w_s = h/3, h/3, h/6 for
  stages 2, 3 and 4. I is the identity column.
- For stages 1 to 3, rows 2 to 5 of S become dot(1.0 I[i], c_s K[i]) with
  c_s = h/2, h/2, h. Rows 0 and 1 of S are never read by K, so they are not
  updated.

After stage 4, column j of [A_k | B_k] is T (A_k column j for j = 2..5, B_k
column j-6 for j = 6, 7).

Then, on the scalar units:

- d_k[i] = phi[i] + (-s_{k+1}[i]).
- v'_{k+1}[i] = W_{k+1}[i] (s_{k+1}[i] + (-xref_{k+1}[i])), the weighted
  residual of node k+1.
- rho_k[b] = R[b] (u_k[b] + (-uref_k[b])).

When the preparation starts from the warm start (after a core reset, a
``WARM_START`` packet, memory test, leaving idle, or a failed step), s_0 and
u_0..u_19 are first copied from the stored warm start, and after each node
s_{k+1} is set to phi_k before d_k is formed, so d_k = +0. The nodes are then
integrated strictly one after the other.

Condensing
----------

Condensing builds, for each input index c = 2j + a (node j, input a), row c
of H, F and g0. Lane l computes the rows c = 4q + l in group q = 0..9, which
are the ten rows that it later owns in the QP. Row c goes to Hessian bank
c mod 8, so lane l writes the north bank u_hbank_l in the even groups and the
south bank u_hbank_(l+4) in the odd ones. The four columns of a group start
at two different nodes (j = 2q for lanes 0 and 1, j = 2q + 1 for lanes 2 and
3), so every lane of a group runs the same node range, from the group's first
node 2q on, with an input selector E(k) = e_a if k = j and 0 otherwise. Every
lane then executes the same dot products, and the unstarted lanes carry
zeros.

A row of A_k times a vector z skips the structural zeros of columns 0 and 1:
for i < 2 the terms are (1.0, z[i]) followed by (A_k[i][m], z[m]) for
m = 2..5; for i >= 2 only the terms m = 2..5. ``structural_terms`` in the
model gives this list.

Forward pass, k = 2q..19, starting from z = +0 and gacc = +0:

- z_{k+1}[i] = dot(structural terms of A_k row i with z_k, then
  (B_k[i][0], E(k)[0]), (B_k[i][1], E(k)[1])).
- gacc = dot((1.0, gacc), (v'_{k+1}[i], z_{k+1}[i]) for i = 0..5).
- z_{k+1} is kept in the lane's bank for k+1 <= 19 (the z history).

Backward pass, lambda_20[i] = dot((P[i], z_20[i])), then for k = 19 down to 0,
with lambda = lambda_{k+1}:

- H[c][2k+b] = dot((B_k[i][b], lambda[i]) for i = 0..5, then (R[b], E(k)[b]))
  for b = 0, 1.
- gacc = dot((1.0, gacc), (d_k[i], lambda[i]) for i = 0..5, then
  (rho_k[b], E(k)[b]) for b = 0, 1).
- lambda_k[i] = dot((W_k[i], z_k[i]) if k > 2q, then for i < 2 (1.0,
  lambda[i]), for i >= 2 (A_k[m][i], lambda[m]) for m = 0..5). For k = 0
  there is no weight term.

After k = 0, F[c] = lambda_0 and g0[c] = gacc.

The group's first node is part of the specification, because it can decide
the sign of a zero entry. A weight term of +0 turns a lambda sum whose other
products are all -0 into +0. For example, on a straight run at a heading of
pi with WEIGHT_Q0 = WEIGHT_P0 = +0 and zero references, F[c][0] is -0 for
c = 5, 13, 21, 29 and 37, but would be +0 if these rows were started two
nodes earlier, as the eight-lane grouping did. In every case that we ran with
positive weights, the two groupings gave the same H, F and g0.

The gradient offset uses the QP's gradient pass with y = -u:
g0'[c] = dot((H[c][r], -u_r) for r = 0..39, then (g0[c], 1.0)).

.. include:: condense.rst

Feedback
--------

At the step start:

- ds0[i] = x_meas[i] + (-s_0[i]).
- g[c] = dot((1.0, g0'[c]), then (F[c][i], ds0[i]) for i = 0..5).
- The iterate starts at z = y = clamp(u), with lo and hi the bounds of the
  input. clamp(x) is 0x7FC00000 for a NaN x. Otherwise x is raised to lo if
  x < lo, and the result is lowered to hi if hi is below it, so lo > hi gives
  hi. -0 and +0 compare equal, and a NaN bound compares false and clips
  nothing. The clamp does not flush. Bounds and elements compare at their own
  values, subnormals included, and a clipped element takes the bound's bit
  pattern.

Each of ``QP_ITERS`` iterations runs:

- grad[c] = dot((H[c][r], y_r) for r = 0..39, then (g[c], 1.0)).
- z_new[c] = clamp(y[c] + (-QP_STEP) grad[c]).
- y_new[c] = z_new[c] + QP_BETA (z_new[c] + (-z[c])).

The command is (z[0], z[1]) after the last iteration. Lane l computes the
ten rows c = 4q + l, three at a time in the three slots of its adder, so each
gradient, offset and iteration takes four passes, the last with one row a
lane. The gradients leave the lanes through the hub into one shared
projection and momentum stage, which takes one element per beat of three
cycles, because u_tbank_1 also serves the broadcast reads of y. The QP unit's
section below gives the schedule.

A step fails when any finished lane sum, model evaluator result or QP stage
result of its preparation or feedback is not finite. A failed step sends no
command, and the next preparation starts from the warm start.

Expansion and shift
-------------------

After a successful step, on the model evaluator's scalar units, for
k = 0..19 with ds_0 = ds0:

- du_k[b] = z[2k+b] + (-u_k[b]).
- ds_{k+1}[i] = dot(structural terms of A_k row i with ds_k, then
  (B_k[i][b], du_k[b]) for b = 0, 1, then (d_k[i], 1.0)).
- s_{k+1} + ds_{k+1} is written as the new s_k, and z[2k+2], z[2k+3] as the
  new u_k (k <= 18).

The new s_20 equals the new s_19, and the new u_19 equals the new u_18.
Nothing else moves, so the shift costs no cycles.

Cycle budget
------------

A step is counted from the cycle in which a state is accepted to the
``PREP_DONE`` packet of the next preparation. Every phase has a fixed length,
derived in its unit's section below, so the count of a successful step
depends only on ``QP_ITERS``.

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - cycles
   * - feedback: ds0, gradient, start iterate, 50 iterations of 492 cycles
     - QP unit
     - 24,740
   * - expansion and shift (the shift costs nothing)
     - model evaluator
     - 1,164
   * - model phase, 20 nodes of 488 cycles
     - model evaluator
     - 9,868
   * - condensing, ten groups of 2,019 - 102q cycles
     - condensing sequencer
     - 15,626
   * - gradient offset g0 - H u
     - QP unit
     - 506
   * - sum
     -
     - 51,904

A failed step has no expansion, so the next ``PREP_DONE`` comes 1,165 cycles
sooner.

Each line is counted by the unit's schedule model and by its unit test. The
workload run of the testbench adds the hand-over cycles between phases and the
packet's way out to the north pins (17 cycles at eight lanes), against the
56,000 cycles that the 224,000 lane-cycles of the requirement allow at four
lanes. A 1 kHz control rate (155,000 cycles) holds with a wide margin.

.. include:: model_eval.rst

.. include:: lanes.rst

.. include:: qp.rst

Functional change (revision B)
------------------------------

Revision B adds one rule to the projection. When flag bit 0 of a sample is
set, both steering bounds of QP element c = 0, the steering input of node 0,
are halved for that sample:

    lo_0 = STEER_MIN x 0.5,    hi_0 = STEER_MAX x 0.5

Each halving is a binary32 multiply by 0.5 under the arithmetic rules above.
The halved box is used wherever element 0 is clamped, so in the start iterate
z = y = clamp(u) and in every iteration. Every other element keeps the full
box, node 0's acceleration (c = 1) and the steering of nodes 1 to 19 included.
The base revision is built and delivered without the rule, and revision B is
the same design with it, built from the base revision's routed layout.

The flag is the one in the sample register, which takes the state and all
eight flags at the step start and holds them until the next step start. A
state that arrives during the step waits in the capture register, and its
flags have no effect on the step in progress. The bounds are the step's
working copy, which is also latched at the step start. A write to
``STEER_MIN`` or ``STEER_MAX`` during a sample therefore changes nothing in
that sample, with or without the flag. The next step uses the new value, and
halves it if its own flag 0 is set.

Halving follows from the arithmetic rules, with these results for the special
values:

.. list-table::
   :header-rows: 1

   * - bound
     - halved bound
   * - normal, exponent field 2 to 254
     - exponent one lower, same sign and fraction (exact)
   * - exponent field 1 (magnitude below 2^-125)
     - zero with the bound's sign, because the product is below 2^-126
   * - zero or subnormal
     - zero with the bound's sign
   * - infinity
     - unchanged
   * - NaN, any payload
     - 0x7FC00000

A NaN bound never clips, since every comparison with NaN is false, so the
halved bound is then no limit on that side. For example, with ``STEER_MIN``
at -0.14 and ``STEER_MAX`` at 0.5, a flagged sample clamps node 0's steering
to [-0.07, 0.25], while node 1's steering may still go down to -0.14.

In the RTL the halving sits in ``qp_steer_bounds`` between the step's bound
registers and the clamp. The bounds reach the clamp's comparators with about
1 ns to spare at the slow corner, and the flag comes from the port unit on the
far side of the die, so the unit does not halve in the clamp's cycle. It keeps
24 registers that say which bits of each bound the halving clears or flips,
loaded in every cycle from the element at stage 3 and the sample's flag, and
each bound bit then passes a single gate. The fraction is cleared in two
halves of 11 bits, each with its own register, so that no register drives more
than 11 bound bits. An element stays at stage 3 for a
whole beat and is clamped in its last cycle, so the registers always describe
the element being clamped. Flag and bounds change only at a step start, while
the stage is idle.

The testbench run ``halved_steering`` (QP_ITERS = 8) checks the rule at the
ports, every command bit for bit against the model. Its vectors are written
so that each step tells the named fault apart from the model's command.

.. list-table::
   :header-rows: 1

   * - step
     - flag 0
     - bounds in force
     - fault that the step shows
   * - 1
     - set
     - [-0.14, 0.5]
     - no halving, the acceleration halved too, the lower bound not halved
   * - 2
     - clear
     - [-0.14, 0.5]
     - the flag of step 1 still in force, every node's steering halved
   * - 3
     - set
     - [-0.14, 0.5], and [-0.5, -0.16] written during its QP
     - the new bounds taken at once
   * - 4
     - set
     - [-0.5, -0.16]
     - the upper bound not halved
   * - 5
     - set
     - [0.02, 0.3], written while waiting
     - a positive bound not halved

Revision B is kept as patches in ``eco/`` that ``make functional-eco`` applies
to a copy of the tree under ``build/eco_tree``, and as a layout stage on the
base revision's routed database. From release 1.1 the stage builds the change
from spare cells that the base revision carries, by wiring on Metal1 to
Metal5 alone: it adds, moves and resizes no cell, and the cone's registers are
spare flops on the QP unit's clock leaves and scan chains. Revision
B has its own sign-off configuration with the base revision's limits, a
frozen table that starts from the base layout and keeps the base layers, and
an equivalence proof of its routed netlist against the patched RTL. The form
of release 1.0, which adds at most 250 cells, stays selectable
(``ECO_STYLE=placement``).

Memories
--------

All 14 memories are single-port 256x32 macros behind ``sram_256x32``. A word
address is given as bank and offset.

.. list-table:: Trajectory bank u_tbank_0
   :header-rows: 1

   * - words
     - contents
   * - 0 to 125
     - s_k, k = 0..20, at 6k + i
   * - 126 to 165
     - u_k, k = 0..19, at 126 + 2k + b
   * - 166 to 205
     - QP iterate z, at 166 + c
   * - 206 to 211
     - stored warm-start state
   * - 212 to 251
     - stored warm-start inputs, at 212 + 2k + b

.. list-table:: Trajectory bank u_tbank_1
   :header-rows: 1

   * - words
     - contents
   * - 0 to 119
     - xref_k, k = 1..20, at 6(k-1) + i
   * - 120 to 159
     - uref_k, k = 0..19, at 120 + 2k + b
   * - 160 to 199
     - momentum point y, copy 0, at 160 + c
   * - 200 to 239
     - momentum point y, copy 1, at 200 + c

.. list-table:: Sensitivity bank u_sbank_b holds nodes k with k mod 4 = b, in a record of 50 words at 50 (k div 4)
   :header-rows: 1

   * - offset
     - contents
   * - 0 to 23
     - A_k[i][m], m = 2..5, at 4i + (m - 2)
   * - 24 to 35
     - B_k[i][b], at 24 + 2i + b
   * - 36 to 41
     - d_k[i]
   * - 42 to 47
     - v'_{k+1}[i]
   * - 48, 49
     - rho_k[b]

.. list-table:: Hessian bank u_hbank_l holds rows c = 8q + l in a record of 47 words at 47q
   :header-rows: 1

   * - offset
     - contents
   * - 0 to 39
     - H[c][r]
   * - 40
     - g0[c], replaced by g0'[c] and at the step start by g[c]
   * - 41 to 46
     - F[c][i]

During condensing group q, lane l keeps its z history z_k, k = 2q+1..19, in
the bank that the group's rows do not use: u_hbank_(l+4) for even q and
u_hbank_l for odd q. There z_k[i] lies at 47 ceil(q/2) + 6(k - 2q - 1) + i,
directly above the records that the earlier groups built in that bank, which
is also one record above the row that group q - 1 has just finished. The
history is largest in group 0 (114 words from offset 0) and reaches highest in
group 9 (6 words from offset 235), so it always fits below word 256. Because
the rows and the history are in different banks, a history read never meets a
row write on one port. During the model phase the banks are free, and a lane
keeps its identity column and its running total there.

The QP keeps y twice in u_tbank_1 and uses copy n mod 2 as the y that
iteration n reads, so the stage writes y_{n+1} into the other copy while the
second pass still reads y_n (DR-08).

.. include:: packet_path.rst

.. include:: physical.rst
