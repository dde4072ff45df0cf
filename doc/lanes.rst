Lane array and operand broadcast
--------------------------------

Every matrix product of the engine runs on ``LANES`` identical lanes (four in
this design). The lanes work in lock step on one micro-operation stream, each
on its own data, so a sequencer drives the whole array with one 32-bit
broadcast operand and one micro-operation a cycle. A lane multiplies two
operands and adds the product to a running sum. Each lane owns a 16-word
register file and two Hessian banks: lane k has ``u_hbank_k`` on the north
edge and ``u_hbank_(k+4)`` on the south edge, and sits on the spine between
them.

Every lane program is written for four lanes. The top level and every
sequencer that holds a program stop elaboration when ``LANES`` has another
value.

Micro-operation
~~~~~~~~~~~~~~~

The micro-operation type ``lane_uop_t`` is defined in ``nmpc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - field
     - meaning
   * - ``op``
     - ``OP_NOP``, ``OP_MAC`` (multiply and accumulate), ``OP_LOAD``
       (register file word ``wd`` takes the broadcast operand); any other
       value is a NOP
   * - ``mask``
     - one bit per lane, a lane whose bit is low treats the operation as a NOP
   * - ``first``
     - the product starts a new sum (it is added to -0.0, which returns it)
   * - ``last``
     - the sum is finished after this product, and its destinations are written
   * - ``a_sel``
     - multiplier operand A: the broadcast operand, register ``ra`` or 1.0
   * - ``b_sel``
     - multiplier operand B: register ``rb``, the bank word at ``bank_raddr`` or 1.0
   * - ``bank_raddr``, ``bank_waddr``
     - nine bits: bit 8 selects the south bank ``u_hbank_(k+4)`` (1) or the
       north bank ``u_hbank_k`` (0), bits 7 to 0 are the word
   * - ``wr_rf``, ``wd``
     - a finished sum is written to register ``wd``
   * - ``wr_bank``, ``bank_waddr``
     - a finished sum is written to the lane's bank at ``bank_waddr``
   * - ``to_hub``, ``tag``
     - a finished sum enters the lane's result queue with ``tag``

A MAC with ``first`` and ``last`` set and a 1.0 operand moves a word: from the
register file to the bank (``a_sel`` register, ``b_sel`` 1.0, ``wr_bank``),
from the bank to the register file, or from either to the hub. The move goes
through the multiplier and adder, so it also applies the arithmetic rules
(a subnormal becomes zero and a NaN becomes 0x7FC00000).

Lane pipeline
~~~~~~~~~~~~~

Cycle t is the cycle in which the micro-operation is in the lane's input
register (stage U0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - t-1
     - The operation is in the hub's column register. When ``b_sel`` is the
       bank, the lane issues the bank read at ``bank_raddr`` straight from it.
   * - t
     - U0. The macro drives its read data.
   * - t+1
     - U1. The bank word is in the wrapper's capture register beside the
       macro, and the lane registers it at the end of the cycle.
   * - t+2
     - U2. The bank word is in the lane's bank register, the broadcast
       operand is in the lane's operand register, and the register-file
       operands are in their own registers (read in U1, with the writes of
       the edge that ends U1 forwarded).
       A LOAD writes ``wd`` at the end of this cycle. The operands enter the
       multiplier.
   * - t+5
     - The product enters the adder together with the running sum, which is
       the adder's own result of three cycles before (or -0.0 for ``first``).
   * - t+8
     - The sum is in the lane's result register. For ``last``, it is written
       to ``wd`` at the end of this cycle, to the bank at ``bank_waddr`` in this
       cycle, and into the result queue.

Because the adder result returns to its own input three cycles after issue,
the lane keeps three independent sums in flight, one in each of the slots t
mod 3. A sum must take its products strictly in index order, one every three
cycles in its slot. Consecutive terms of one sum are therefore issued exactly
three cycles apart, with no other operation of that slot in between, and
every term of one sum carries the same mask.

A register written at the end of cycle c can be read in cycle c+1 (at U2).
When a LOAD and a finished sum write the same register in one cycle, the
LOAD is kept. The
sequencer must not read a register at U2 in the cycle in which it is written.

The bank read leaves one cycle ahead of U0 because the far bank is 0.7 to
1.0 mm from the lane (design review R3-4). The word is registered at the
lane, so it still enters the multiplier at U2. Each bank has a single port,
so the write at t+8 of an operation and the read of a later operation at U0
in cycle t' conflict when both go to the same bank and t' = t+9. A bank word
written in cycle w can be read by an operation at U0 in cycle w+2 or later.
A read of one bank and a write of the other in the same cycle do not
conflict. The lane asserts the rule in simulation, and the sequencers
avoid it by schedule.

Clock gating in the lane
^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.2 the lane clocks its multiplier and adder stages through
gates of their own. Each stage's data registers load only in a cycle in which
that stage's valid is asserted, and the valid flops stay on the lane's clock.
The QP stage's and the scalar datapath's copies of ``fp_mul`` and ``fp_add``
leave ``STAGE_GATES`` clear, because their clocks are gated already.

Several lane and hub registers load only for a micro-operation that later
reads them, and hold a stale value in between, which no output reads. For
example, a MAC that multiplies the broadcast operand by a bank word loads
``u2_operand`` but neither ``u2_read_a`` nor ``u2_read_b``, its
register-file indices stay in ``u0_reads`` and ``u1_reads`` from the last
MAC that read the register file, and unless it is the last term of a stored
or returned sum its write address and tag never enter the destination
registers. The bank address pins, ``result_tag`` and the register file's
read selects can therefore show a stale value while no request, write or
result is valid, and after reset they can stay unknown until the first
micro-operation that uses them. No control output depends on them.

.. list-table::
   :header-rows: 1

   * - register
     - loaded when
   * - ``u_mul``, ``u_add`` stage data
     - the stage's input valid (``in_valid``, ``valid_1``, ``valid_2``) is
       asserted
   * - ``u2_operand``
     - a valid micro-operation leaves U1 and is a LOAD or takes its a operand
       from the broadcast
   * - ``u2_read_a``
     - a valid MAC leaves U1 with ``a_sel = A_RF``
   * - ``u2_read_b``
     - a valid MAC leaves U1 with ``b_sel = B_RF``
   * - ``u0_reads``, ``u1_reads``
     - a valid MAC enters U0 or U1 with ``a_sel = A_RF`` or ``b_sel = B_RF``
   * - destination (bank write address and tag, U0 to the result register)
     - a valid micro-operation enters that stage with ``last`` set and
       ``to_hub`` or ``wr_bank`` set
   * - hub and column micro-operation control fields
     - the hub or the column takes a micro-operation, as before
   * - hub and column ``ra``, ``rb``
     - as above, for a MAC with ``a_sel = A_RF`` or ``b_sel = B_RF``
   * - hub and column ``bank_raddr``
     - as above, for a micro-operation with ``b_sel = B_BANK``
   * - hub and column bank write address and tag
     - as above, for a micro-operation with ``last`` set and ``to_hub`` or
       ``wr_bank`` set

Operand broadcast hub
~~~~~~~~~~~~~~~~~~~~~

The hub sits at the die centre. It carries the micro-operation and the
broadcast operand from the active sequencer to the lanes, and the finished
sums from the lanes back to the sequencers.

The micro-operation takes three register stages to the lanes: the hub's
micro-operation register, one column register per lane column, and the lane's
input register. A micro-operation that a sequencer presents in cycle s is at
U0 in cycle s+3.

The broadcast operand takes the same three stages: the hub's select register,
the column register and the lane's operand register. The sequencer presents it
two cycles after the micro-operation (cycle s+2), so that it is at U2 with the
operation in cycle s+5. The select register takes either a value given by the
sequencer or the result register of one lane, chosen by the sequencer. A sum
that a lane finishes into its result register in cycle r is therefore at
every lane's multiplier input in cycle r+3, and the earliest operation that
can use it enters U0 in cycle r+1. These four registers (result, select,
column, operand) form the broadcast loop, and no register may be added to it.

Each lane has a result queue of four entries in the hub. The hub passes one
finished sum a cycle to the consumer port, from the lowest-numbered lane with
a waiting entry, as ``lane_result_t`` (lane in two bits, tag, data) with
valid and ready. The tag's meaning belongs to the sequencer that wrote it.
A sum finished in cycle t+8 can leave the consumer port from cycle t+9.
The sequencer must never have more than four results waiting in one lane's
queue.
