Palila-NMPC interface
=====================

The engine ``palila_nmpc`` talks to the host over a 32-bit packet link on the
north edge, takes the measured state from sensor fusion on the west edge and
drives the actuator command on the east edge. Memory test and scan come in on
the south edge. This document says what is seen at every port and every
host-visible register, fully enough to verify the block from it.

Ports
-----

Every port is registered next to its pin. "Cycle" means a rising edge of the
port's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 6.45 ns (155 MHz)
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_fabric``
     - in
     -
     - fabric clock, 10.0 ns, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - ``pkt_in_data[31:0]``
     - in
     - fabric
     - inbound packet word
   * - ``pkt_in_sop``
     - in
     - fabric
     - word is a packet header
   * - ``pkt_in_valid``
     - in
     - fabric
     - inbound word offered
   * - ``pkt_in_ready``
     - out
     - fabric
     - inbound word taken when valid and ready are both high
   * - ``pkt_out_data[31:0]``
     - out
     - fabric
     - outbound packet word
   * - ``pkt_out_sop``
     - out
     - fabric
     - word is a packet header
   * - ``pkt_out_valid``
     - out
     - fabric
     - outbound word offered
   * - ``pkt_out_ready``
     - in
     - fabric
     - host takes the outbound word
   * - ``state_data[191:0]``
     - in
     - core
     - measured state, six binary32 values, element i in bits 32i+31 to 32i
   * - ``state_flags[7:0]``
     - in
     - core
     - sensor-fusion flags, carried into the step status
   * - ``state_valid``
     - in
     - core
     - data and flags are offered in this cycle
   * - ``cmd_data[63:0]``
     - out
     - core
     - actuator command, steering angle in bits 31 to 0, acceleration in 63 to 32
   * - ``cmd_valid``
     - out
     - core
     - one-cycle pulse, a new command is on ``cmd_data``
   * - ``bist_en``
     - in
     - core
     - memory test owns the macros and the engine stops
   * - ``bist_men[13:0]``
     - in
     - core
     - macro enables, one per memory (see the memory numbering)
   * - ``bist_wen``, ``bist_ren``
     - in
     - core
     - write and read request for the enabled macros
   * - ``bist_addr[7:0]``, ``bist_din[31:0]``, ``bist_bm[31:0]``
     - in
     - core
     - word address, write data and bit write mask (1 writes the bit)
   * - ``bist_sel[3:0]``
     - in
     - core
     - memory whose read data appears on ``bist_dout``
   * - ``bist_dout[31:0]``
     - out
     - core
     - read data of the selected memory
   * - ``scan_en``, ``test_mode``
     - in
     - both
     - scan shift enable, and test mode (bypasses the reset synchronizers)
   * - ``scan_core_in[15:0]``, ``scan_core_out[15:0]``
     - in, out
     - core
     - the 16 core scan chains
   * - ``scan_fabric_in``, ``scan_fabric_out``
     - in, out
     - fabric
     - the fabric scan chain

An outbound word is taken at a rising edge of ``clk_fabric`` where
``pkt_out_valid`` and ``pkt_out_ready`` are both high. Once ``pkt_out_valid``
is high, it stays high at every edge, with ``pkt_out_data`` and
``pkt_out_sop`` unchanged, until the word is taken or a reset clears the
link. After the edge that takes a word, ``pkt_out_valid`` is low for one
cycle and the next word is offered from the following edge, so the link
carries at most one outbound word every two cycles. The host may raise
``pkt_out_ready`` at any time and in any pattern, for example only after it
has seen ``pkt_out_valid``.

``pkt_in_sop`` and ``pkt_out_sop`` mark headers in the link itself, so a
receiver that has lost its place finds the next packet without guessing from
the data. Payload words are arbitrary 32-bit values.

Packets
-------

A packet is one header word with ``sop`` high followed by ``length`` payload
words with ``sop`` low. The header has the same layout in both directions.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31 to 24
     - sync, always ``0xA5``
   * - 23 to 20
     - type
   * - 19 to 12
     - length, the number of payload words
   * - 11 to 0
     - argument (register address inbound, sequence number outbound)

Inbound packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - name
     - length
     - payload and effect
   * - 1
     - ``CFG_WRITE``
     - 1
     - writes the payload word to the register at the argument
   * - 2
     - ``CFG_READ``
     - 0
     - sends a ``READ_DATA`` packet with the register at the argument
   * - 3
     - ``REFERENCE``
     - 160
     - state references of nodes 1 to 20 (six words per node, node by node),
       then input references of nodes 0 to 19 (steering, acceleration)
   * - 4
     - ``WARM_START``
     - 46
     - initial state (six words), then inputs of nodes 0 to 19 (steering,
       acceleration)

The decoder accepts a word with ``sop`` high as a header at any time. If a
packet is still open, it is discarded and counted in ``DROP_COUNT``. A header
is rejected, and its packet dropped up to the next ``sop``, when its sync is
not ``0xA5``, its type is not listed above or its length is not the one listed.
Words with ``sop`` low while no packet is open are dropped. A rejected
header counts one in ``DROP_COUNT`` and every following word with ``sop`` low
counts one more. A packet discarded by a reset is not counted, and a fabric reset leaves
``DROP_COUNT`` and ``STATUS_LOST`` unchanged. The inbound buffer holds 16
words. A packet takes effect only when its last word has been received, so a
packet that is cut short by a new header, by memory test or by a reset
changes nothing that the engine uses (see ``REFERENCE`` and ``WARM_START``
below).

``REFERENCE`` and ``WARM_START`` write the memories while the engine is not
using them. Their header is held in the decoder, and ``pkt_in_ready`` falls
once the inbound buffer has room for fewer than three more words, until the engine is idle or waiting for a
state. Depending on the host's pauses and the clock phase, 16 to 18 words of
a held packet, its header included, are taken before ``pkt_in_ready`` stays
low. The engine then stays in that state until the packet is complete. The
first payload word marks the stored copy invalid and the last word marks it
valid again. If the engine was waiting for a state, it prepares again with the
new data before it accepts a state, and a held packet is always applied before
a captured state starts a step. If a packet is cut short and leaves the
references or the warm start invalid, the engine goes idle when the packet
path lets go of the memories. A ``WARM_START`` never touches the live
trajectory: the next preparation starts from it (see the specification,
section "Integration with sensitivities").

Memory test takes the memories away from these packets. While memory test
is active, that is, in every cycle that follows an edge that samples
``bist_en`` high, the decoder discards an open ``REFERENCE`` or
``WARM_START``, also one whose header is still held and none of whose payload
has been written. A header of either kind that the decoder takes while memory
test is active opens its packet at the next edge, so that packet is discarded
too unless memory test ends at that edge. No further payload word of a
discarded packet is written and the packet marks nothing valid. The discarded
packet counts one in ``DROP_COUNT``, and each of its later payload words is
then a word with ``sop`` low while no packet is open, dropped and counted one
each. The references and the warm start therefore stay invalid after memory
test until a ``REFERENCE`` and a ``WARM_START`` have each arrived whole after
``bist_en`` has fallen.

Outbound packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - name
     - length
     - payload
   * - 1
     - ``RESET_STATUS``
     - 1
     - bit 0 a core reset, bit 1 a fabric reset was seen since the last one
       (see Resets)
   * - 2
     - ``PREP_DONE``
     - 1
     - ``STEP_COUNT`` at the end of the preparation
   * - 3
     - ``STEP_STATUS``
     - 10
     - word 0: bit 0 command sent, bit 1 step failed, bit 2 abandoned by
       memory test, bit 3 an overrun since the last step status; word 1:
       ``state_flags`` of the sample in bits 7 to 0; words 2 and 3: the
       command (steering, acceleration), zero if none was sent; words 4 to 9:
       the measured state used by the step, as the bit patterns arrived on
       ``state_data``
   * - 4
     - ``READ_DATA``
     - 1
     - the register value
   * - 5
     - ``MEMORY_LOST``
     - 0
     - memory test ended and references and warm start must be sent again

Payload bits that the table does not list are zero, for example bits 31 to 2
of ``RESET_STATUS``, bits 31 to 4 of word 0 and bits 31 to 8 of word 1 of
``STEP_STATUS``. The argument of an outbound header is a 12-bit sequence
number that counts every packet sent since the last reset of the packet path,
from 0.

Each kind of outbound packet has one pending slot. A packet is written into
the outbound buffer only whole, when the buffer has room for all its words.
When two kinds are pending, the order is ``RESET_STATUS``, ``MEMORY_LOST``,
``STEP_STATUS``, ``PREP_DONE``, ``READ_DATA``. An event whose kind is still
pending replaces the pending payload and increments ``STATUS_LOST``. The
engine never waits for the host, so a host that holds ``pkt_out_ready`` low
loses status packets but never delays a command.

Registers
---------

Registers are 32 bits wide and addressed by word. A register reads back the
bit pattern that was written, and binary32 values follow the arithmetic rules
of the specification where the engine uses them. Unlisted addresses, and bits
that the table does not list, read as zero (for example bits 31 to 1 of
``CONTROL`` and bit 3 and bits 31 to 7 of ``ENGINE_STATUS``), and writes to
them are ignored. Every register resets to zero except ``QP_ITERS`` (50).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - addr
     - name
     - latched at
     - meaning
   * - 0x00
     - ``CONTROL``
     - written
     - bit 0 ``RUN``: the engine prepares and runs steps while set
   * - 0x01
     - ``STEP_H``
     - preparation
     - Runge-Kutta step h in seconds
   * - 0x02
     - ``STEP_H2``
     - preparation
     - h/2
   * - 0x03
     - ``STEP_H3``
     - preparation
     - h/3
   * - 0x04
     - ``STEP_H6``
     - preparation
     - h/6
   * - 0x05
     - ``TIRE_KF``
     - preparation
     - front cornering stiffness over mass, C_f/m
   * - 0x06
     - ``TIRE_KR``
     - preparation
     - rear cornering stiffness over mass, C_r/m
   * - 0x07
     - ``TIRE_JF``
     - preparation
     - l_f C_f / I_z
   * - 0x08
     - ``TIRE_JR``
     - preparation
     - l_r C_r / I_z
   * - 0x09
     - ``AXLE_LF``
     - preparation
     - distance from the centre of gravity to the front axle
   * - 0x0A
     - ``AXLE_LR``
     - preparation
     - distance from the centre of gravity to the rear axle
   * - 0x0B
     - ``V_MIN``
     - preparation
     - smallest speed magnitude used in the slip angles (positive)
   * - 0x0C to 0x11
     - ``WEIGHT_Q0`` to ``Q5``
     - preparation
     - state weights of nodes 1 to 19
   * - 0x12 to 0x17
     - ``WEIGHT_P0`` to ``P5``
     - preparation
     - state weights of node 20
   * - 0x18, 0x19
     - ``WEIGHT_R0``, ``R1``
     - preparation
     - input weights (steering, acceleration)
   * - 0x1A, 0x1B
     - ``STEER_MIN``, ``STEER_MAX``
     - step start
     - steering bounds of every node
   * - 0x1C, 0x1D
     - ``ACCEL_MIN``, ``ACCEL_MAX``
     - step start
     - acceleration bounds of every node
   * - 0x1E
     - ``QP_STEP``
     - step start
     - gradient step 1/L
   * - 0x1F
     - ``QP_BETA``
     - step start
     - momentum factor
   * - 0x20
     - ``QP_ITERS``
     - step start
     - fast-gradient iterations, 1 to 255 (bits 7 to 0)
   * - 0x30
     - ``ENGINE_STATUS``
     - read only
     - bits 2 to 0 engine state (0 idle, 1 prepare, 2 wait, 3 feedback,
       4 expand, 5 memory test), bit 4 references valid, bit 5 warm start
       valid, bit 6 memory lost
   * - 0x31
     - ``STEP_COUNT``
     - read only
     - steps started since the core reset
   * - 0x32
     - ``OVERRUN_COUNT``
     - read only
     - states that replaced a waiting state
   * - 0x33
     - ``DROP_COUNT``
     - read only
     - inbound words and packets dropped by the decoder
   * - 0x34
     - ``FAIL_COUNT``
     - read only
     - failed steps
   * - 0x35
     - ``STATUS_LOST``
     - read only
     - outbound status packets replaced before they were sent

"Preparation" registers are copied into the engine's working set at the start
of each preparation, and "step start" registers when a state is accepted for
feedback, so a write during a step takes effect at the next one of those
events and never in the middle of one.

Engine states and the measured state
------------------------------------

After a core reset the engine is idle. It leaves idle to prepare when ``RUN``
is set and both the references and the warm start are valid. A preparation
ends with ``PREP_DONE`` and the engine waits for a state.

A state offered on ``state_valid`` while the engine prepares, waits, runs
feedback or expands is captured. If a captured state is already waiting, the
new one replaces it and ``OVERRUN_COUNT`` increments. States offered while the
engine is idle, in memory test, or while the core domain is in reset are
ignored. A state captured before the engine goes idle stays waiting, and the
first step after the next preparation uses it.

The engine decides to start a step in the first cycle in which it waits and a
captured state is present, and the step starts in the cycle after that one.
In that cycle the state and all eight flags are copied into the sample
register, the "step start" registers are copied, and the capture register is
emptied. A state captured in the deciding cycle therefore still replaces the
waiting one as an overrun, and the step uses it. The step start is the only
meaning of "step start" in this document and in the specification.

A preparation takes the same number of cycles whatever its data, and
whether or not it starts from the warm start.

The step then runs feedback. A step whose results are all finite drives the
command on ``cmd_data`` with ``cmd_valid`` high for one cycle and sends
``STEP_STATUS`` with bit 0 set. A step with any non-finite lane result or
command is failed: ``cmd_valid`` stays low, ``cmd_data`` keeps its last value,
``STEP_STATUS`` has bit 1 set, ``FAIL_COUNT`` increments, and the next
preparation starts from the stored warm start. After feedback the engine
expands and shifts the trajectory and prepares the next step.

``RUN`` is read when a preparation, a feedback or an expansion ends and while
the engine waits, so clearing it lets the phase in progress finish. A
preparation still ends with ``PREP_DONE``, and the engine goes idle after one
cycle in the wait state. A step finishes its feedback and, when it succeeded,
its expansion, and the engine then goes idle. A waiting engine goes idle in
the cycle after ``RUN`` is cleared. Clearing and setting ``RUN`` again within
a phase changes nothing.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``CFG_WRITE`` to a bound during feedback
     - the running step keeps the bounds copied at its start, the next step
       uses the new value
   * - ``CFG_WRITE`` to a model or weight register during a preparation
     - the preparation in progress keeps its copy, the next one uses the new
       value
   * - ``REFERENCE`` or ``WARM_START`` during a preparation or a step
     - the packet is held until the engine is idle or waiting and is then
       applied whole. A waiting engine prepares again before it accepts a
       state.
   * - several ``REFERENCE`` or ``WARM_START`` packets held during one
       preparation
     - they may be applied in one grant, with one more preparation, or one at
       a time, with a preparation after each. A captured state waits for all
       of them.
   * - ``REFERENCE`` or ``WARM_START`` open or held when ``bist_en`` rises
     - discarded, as described under Inbound packets
   * - a second state during a step
     - replaces the waiting one, ``OVERRUN_COUNT`` increments, bit 3 of the
       next ``STEP_STATUS`` is set
   * - a state captured in the first cycle in which the engine waits with a
       captured state present
     - replaces the waiting one as an overrun, counted in ``OVERRUN_COUNT``
       and in bit 3 of this step's ``STEP_STATUS``, and the step starts in
       the next cycle with the new state
   * - a state captured while the engine waits with none waiting
     - the step starts two cycles later with it
   * - a state captured in the cycle in which the step starts
     - stays waiting for the next step and is not an overrun
   * - ``bist_en`` raised during any engine state
     - the engine stops in the next cycle and the waiting state is dropped.
       A step still in feedback sends no command and reports bit 2. A
       command for which ``cmd_valid`` would be high at the second edge after
       the edge that samples ``bist_en`` high, or at an earlier edge, is still
       sent with ``STEP_STATUS`` bit 0, and a later one is abandoned with bit
       2. Memory test during an expansion or a preparation sends no
       ``STEP_STATUS``.
   * - ``bist_en`` falls
     - the engine is idle, references and warm start are invalid,
       ``MEMORY_LOST`` is sent, and preparation starts again only after both
       have been received again; ``ENGINE_STATUS`` bit 6 is cleared then
   * - ``pkt_out_ready`` held low
     - status packets wait in their slots, a later one of the same kind
       replaces the earlier one and ``STATUS_LOST`` increments

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released
through two-flop synchronizers in their own clock domain. ``test_mode``
bypasses the synchronizers. Each reset must be held low for at least 16 cycles
of ``clk_fabric`` (160 ns) with both clocks running. The description of the
packet path and port unit derives this length in its section "Minimum reset
length".

A core reset clears the whole engine, every register, the sample register and
the packet path on both sides. The memories keep their contents but the
engine treats references and warm start as invalid. A fabric reset clears only
the packet path on both sides: the engine, its registers and the step in
progress carry on, and a command due during the reset is still sent.

The packet path is one reset group. Either reset blocks both sides of the link
and empties both clock-domain buffers, and each side leaves reset only when
the other side has emptied its buffer. A packet in progress in either
direction is discarded at either reset. ``pkt_in_ready`` and ``pkt_out_valid``
fall with ``rst_fabric_n``, and within 4 cycles of ``clk_fabric`` after
``rst_core_n`` falls; words taken in those cycles are discarded. Both stay
low until the packet path runs again, at most 200 ns after the later reset
ends. A reset of the packet path discards the ``STEP_STATUS``, ``PREP_DONE``
and ``READ_DATA`` packets that are pending or in the outbound buffer, and
events of those kinds that occur while the packet path is in reset are lost
and not counted in ``STATUS_LOST``. After every reset the engine sends
``RESET_STATUS`` before any other packet.

A core reset and a lost memory stay recorded until the host has taken every
word of the packet that reports them. If a reset of the packet path discards
a ``RESET_STATUS`` with bit 0 set before that, from the outbound buffer or
from the pins, the next ``RESET_STATUS`` carries bit 0 again, so after a
fabric reset its payload is 3. A ``MEMORY_LOST`` discarded in the same way is
sent again after the ``RESET_STATUS``, and a memory test that ends while the
packet path is in reset still gives ``MEMORY_LOST`` once the path runs. A
core reset drops a ``MEMORY_LOST`` that has not been taken, and its own
``RESET_STATUS`` carries bit 0.

The engine learns of a take through the clock-domain crossing, a few core
cycles late. If a fabric reset starts within about one fabric cycle after the
host takes the last word of a ``RESET_STATUS`` with bit 0 set or of a
``MEMORY_LOST``, or before the core side has seen that word taken, that
report is sent a second time (bit 0 as payload 1 and then 3, ``MEMORY_LOST``
after the next ``RESET_STATUS``). A host must accept this. A second
``MEMORY_LOST`` only asks again for the references and warm start that the
host sends after a memory test anyway.

Memory test
-----------

The memories are numbered 0 to 7 for ``u_hbank_0`` to ``u_hbank_7``, 8 to 11
for ``u_sbank_0`` to ``u_sbank_3``, and 12 and 13 for ``u_tbank_0`` and
``u_tbank_1``. While ``bist_en`` is high, each macro whose bit of
``bist_men`` is set takes ``bist_addr``, ``bist_din`` and ``bist_bm`` and
reads or writes as ``bist_ren`` and ``bist_wen`` request. ``bist_sel`` is
sampled with the request, and ``bist_dout`` takes the read data of the
selected memory at the fourth clock edge after the edge that samples the
request. Memory test reaches the macros through their
functional pins. Requests are ignored while ``rst_core_n`` is low and may be
ignored in the first two cycles after it rises.
