Packet path and port unit
-------------------------

``port_unit`` holds everything between the north, west and east pins and the
engine. On ``clk_fabric`` it has the north pin registers and one side of two
clock-domain buffers. On ``clk_core`` it has the other side of those buffers,
the packet decoder, the host registers with their working copies, the west
state capture with the sample register, the east command register and the
status writer. The fabric-side link logic, both buffers, the decoder and the
status writer form the packet path, which is one reset group.

.. code-block:: text

                 clk_fabric                 |                clk_core
   pkt_in_*  -> pin regs -> inbound buffer (16 x 33) -> decoder -> registers
                                            |                   -> memory port
   pkt_out_* <- pin regs <- outbound buffer (16 x 33) <- status writer <- events
                                            |
   reset handshake (fabric side) <-- 2 levels each way --> reset handshake (core side)

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - module
     - clock
     - contents
   * - ``port_link``
     - fabric
     - north pin registers, inbound write pointer, outbound load and read
       pointers
   * - ``cdc_fifo_store``
     - writer's
     - 16 words of 33 bits (``sop`` and 32 data bits), a clock gate per word
   * - ``cdc_path_reset``
     - both
     - one side of the reset handshake, instantiated once in each domain
   * - ``pkt_core_link``
     - core
     - inbound read pointer, outbound write pointer and free count
   * - ``pkt_decoder``
     - core
     - word stage, header check, register access, memory port
   * - ``port_regs``
     - core
     - host registers, working copies, ``OVERRUN_COUNT``, ``DROP_COUNT``,
       ``STATUS_LOST``
   * - ``port_state``
     - core
     - west pin registers, capture and sample registers, east command register
   * - ``pkt_writer``
     - core
     - pending slots, packet order, sequence number

``rst_core_n`` and ``rst_fabric_n`` at ``port_unit`` are the outputs of the
top's two ``reset_sync`` instances, one on each clock, and not the pins.

Link at the pins
~~~~~~~~~~~~~~~~

Every north port has its register at the pin, so the link only ever sees
registered values. Inbound, a word is taken at an edge where ``pkt_in_valid``
and ``pkt_in_ready`` are both high. ``pkt_in_ready`` is computed one cycle
ahead, so it is high only while the inbound buffer has room for three more
words: the one in the pin register, the one being written and the next one.
With the buffer draining at up to one word per core cycle, the host can send
a word every fabric cycle.

Outbound, the host's ready comes through a pin register, so we only learn
one cycle after an edge whether the word was taken there. The registered
ready and a register of the ``pkt_out_valid`` that the host saw at the same
edge together mark the word as taken. ``pkt_out_valid`` at the pin is the
word register's holding flag ANDed with "not taken at the last edge" and with
the reset level. An offered word therefore stays on the pins until the host
takes it, ``pkt_out_valid`` falls in the cycle after the take, and the next
word is loaded into the word register at the following edge. The outbound
rate is one word every two fabric cycles (50 Mword/s), while a step at 1 kHz
sends about 15 status words a millisecond. For example, a host that holds
``pkt_out_ready`` high receives a ``READ_DATA`` header at one edge and its
payload two edges later.

The fabric side keeps two read pointers for the outbound buffer. A local load
pointer moves when a word goes into the word register. The read pointer that
crosses to the core side, as a Gray pointer through its synchronizer, moves
only when the host takes a word. The core side therefore counts a word at the
pins as still in the buffer, and it can tell when the host has taken a
``RESET_STATUS`` or a ``MEMORY_LOST`` (see Status writer).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the signals below cross between the clocks. Every synchronizer is a
``sync_2ff`` with two stages, whose flops are named ``sync_stage``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - signal
     - to
     - synchronizer
     - scheme
   * - inbound write pointer (Gray)
     - core
     - ``u_core_link.u_in_write_sync``
     - synchronizer
   * - outbound read pointer (Gray), words taken by the host
     - core
     - ``u_core_link.u_out_read_sync``
     - synchronizer
   * - fabric episode and answer
     - core
     - ``u_core_reset.u_peer_sync``
     - synchronizer
   * - inbound read pointer (Gray)
     - fabric
     - ``u_link.u_in_read_sync``
     - synchronizer
   * - outbound write pointer (Gray)
     - fabric
     - ``u_link.u_out_write_sync``
     - synchronizer
   * - core episode and answer
     - fabric
     - ``u_fabric_reset.u_peer_sync``
     - synchronizer
   * - inbound buffer words
     - core
     - read select from ``u_in_write_sync``
     - qualified
   * - outbound buffer words
     - fabric
     - read select from ``u_out_write_sync``
     - qualified

Each pointer is five bits (four address bits and a wrap bit), kept in binary
and in a Gray register, so that only the registered Gray value crosses. A
pointer changes by one step per writer cycle, except when the reset protocol
below clears it, which happens only while both sides are blocked. Two stages
are enough, because every pointer is read in the other domain only through
its synchronizer and a crossing signal has at least one full period of the
faster clock (6.45 ns, less clock-to-output and setup) to settle.

Reset protocol
~~~~~~~~~~~~~~

No flop of one domain is ever cleared by the other domain's reset. Each
domain's reset clears its own side asynchronously, and each side learns of
the other side's reset through a synchronizer. The protocol is the same on
both sides (``cdc_path_reset``), with a different hold count.

Each side sends two levels to the other side:

* ``episode`` is set asynchronously by the own reset and cleared by the side
  itself, once its episode is over.
* ``ack`` is the side's registered copy of the other side's synchronized
  ``episode``. It tells the other side that this side has seen its episode and
  is blocked.

A side runs (transfers words, writes registers, accepts events) only while
its own ``episode``, the other side's synchronized ``episode`` and the other
side's synchronized ``ack`` are all low. As soon as the other side's
``episode`` is seen, the side stops and clears its pointers, its decoder or
writer state and its output register at every edge while that level is high.
Its own episode runs as follows:

#. The own reset sets ``episode`` and clears all flops of that side except the
   buffer pointers.
#. After the reset synchronizer releases, the side counts ``HOLD_CYCLES`` of
   its own clock (12 on the core side, 8 on the fabric side).
#. When the count is done and the other side's ``ack`` is seen, it clears its
   pointers.
#. One cycle later it clears ``episode``.
#. It runs again when the other side's ``ack`` has fallen.

The count makes sure that the other side has stopped before we clear the
pointers, whatever the other side's state. A level change reaches the other
domain's synchronizer output within three of that domain's cycles (two stages
and one cycle of metastability). The other side then stops and raises ``ack``
one cycle later, and the ``ack`` comes back within three own cycles. For the
``ack`` that we see at the end of the count to be a fresh answer, and not one
left from an earlier episode, the count must cover that round trip:

.. math::

   N_\mathrm{own} T_\mathrm{own} \ge 4 T_\mathrm{other} + 3 T_\mathrm{own}

This gives at least 10 cycles on the core side (4 x 10 ns / 6.45 ns + 3 = 9.2)
and 6 on the fabric side (4 x 6.45 ns / 10 ns + 3 = 5.6). We use 12 and 8, so
about two cycles are left for clock uncertainty. The one cycle between the
pointer clear and the end of ``episode``, and the registered ``ack`` on the
other side, make sure that a pointer has settled at 0 at least one cycle
before the signal that releases the other side changes. The other side's
pointer synchronizer therefore shows 0 by the time it runs.

Because the episode is held inside each side, a reset pulse of any length
starts a full episode. Two resets that overlap, or a reset during an episode,
simply extend it. A fabric episode cannot end before the core side has
answered it, so the core side always sees it and reports it in
``RESET_STATUS``, even when the fabric reset lies wholly inside a core reset.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

The fabric reset blocks the north pins at once, since it clears
``pkt_in_ready`` and ``pkt_out_valid`` asynchronously. The core reset reaches
the fabric side only through the synchronizer: the fabric side stops within
three fabric cycles, and ``pkt_in_ready`` falls at the next edge, so words can
still be taken for up to 4 fabric cycles (40 ns) after ``rst_core_n`` falls.
Those words are discarded with the packet in progress. If the core reset
ended before that, the host could see ``pkt_in_ready`` high in the first
cycle after the reset and offer a new header that would be taken and then
cleared. The core reset must therefore last at least 40 ns. We add one fabric
cycle for the reset tree and the clock uncertainty, which gives 50 ns. The
fabric reset needs only the minimum pulse width of the reset synchronizer's
flops (0.85 ns for ``sg13g2_dfrbpq_1`` at the slow corner with a 0.5 ns
slope). We give one figure for both resets:

* Each reset must be held low for at least 5 cycles of ``clk_fabric`` (50 ns)
  with both clocks running.

The interface's figure of 16 cycles (160 ns) meets this with margin, and the
unit testbench runs every reset test at both lengths.

After the later reset ends, ``pkt_in_ready`` rises again within 200 ns. The
testbench measured at most 143 ns after a core reset and 170 ns after a
fabric reset or both.

What a reset does to the path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Words in both buffers, the word in the decoder's stage, a packet being
  decoded and a status packet being written are discarded. A discarded packet
  is not counted in ``DROP_COUNT``.
* A ``REFERENCE`` or ``WARM_START`` cut by a reset raises no end pulse, so its
  stored copy stays invalid. ``mem_request`` and ``mem_busy`` fall while the
  core side is blocked.
* The ``STEP_STATUS``, ``PREP_DONE`` and ``READ_DATA`` slots are emptied,
  and events of those kinds that occur while the core side is blocked are
  lost. They are not counted in ``STATUS_LOST``.
* A pending ``MEMORY_LOST`` stays pending, and one that the host has not yet
  taken is made pending again. ``ev_memory_lost`` fills the slot also while
  the core side is blocked. The core-reset flag of ``RESET_STATUS`` is kept
  in the same way (see Status writer).
* The sequence number restarts at 0, and ``RESET_STATUS`` is the first packet
  written after the path runs again. Its flags are registers. A core reset
  sets bit 0 (its reset value), the core side sets bit 1 when it sees a fabric
  episode, and both clear when a ``RESET_STATUS`` header is written.
* ``pkt_in_ready`` and ``pkt_out_valid`` change only on ``clk_fabric`` edges,
  except for their asynchronous clear by ``rst_fabric_n``.

Every output pin of the unit (the north pins and ``cmd_data`` and
``cmd_valid``) is its register ANDed with its own domain's reset, with
``pkt_out_valid`` taking the word register's holding flag and "not taken" as
its register. Every clock gate in front of a register with a reset is also
enabled while the reset is low. In silicon both are redundant, since the
asynchronous clear already holds those registers. They matter in simulation
from a random start, as in the gate-level runs at sign-off. There a ``reset_sync`` whose output flop starts at
0 gives the unit a reset that is low from time zero and never falls, so no
asynchronous clear fires. Without the mask ``pkt_out_valid`` kept its start
value up to the first ``clk_fabric`` edge, and without the open gates the host
registers, both working copies, the capture, sample and command registers and
the ``STEP_STATUS`` payload kept theirs through the whole reset. The mask costs
one AND gate per pin bit, 100 in all.

The configuration registers, the counters, the capture and sample registers
and the command register belong to the core reset only, so a fabric reset
leaves the engine and its step running. A register write needs the decoder to
run, and the decoder stops in the same cycle in which the core side sees the
fabric episode, so a register never takes part of a write.

Decoder
~~~~~~~

The decoder takes one word a cycle from the inbound buffer into a word stage
and acts on it in the next cycle. A word with ``sop`` high is always a header,
whatever state the decoder is in, and a word with ``sop`` low is never one,
even when its bits equal a valid header. The table gives every case and its
effect on ``DROP_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - word
     - action
     - ``DROP_COUNT``
   * - header while a packet is open
     - the open packet is discarded, then the header is checked and acts
       with its own argument
     - +1
   * - header with a bad sync, type or length
     - rejected, no packet is open afterwards
     - +1
   * - ``REFERENCE`` or ``WARM_START`` open while ``memory_test`` is high
     - discarded, no further write and no end pulse
     - +1
   * - ``sop`` low while no packet is open
     - dropped (this includes every word after a rejected header or after a
       memory packet discarded by memory test)
     - +1 each
   * - ``CFG_WRITE`` payload
     - written to the register at the header's argument
     - 0
   * - ``CFG_READ`` header
     - the register is read in that cycle into the ``READ_DATA`` slot
     - 0
   * - ``REFERENCE`` or ``WARM_START`` payload
     - one memory write per word, after the grant
     - 0

A header that both closes an open packet and is rejected counts 2. Since the
count and a ``CFG_READ`` act in the same cycle, a ``CFG_READ`` of
``DROP_COUNT`` whose own header discards an open packet returns the count
before that drop.

Register writes go to a clock-gated register per address, enabled by the
decoded address. ``CONTROL`` keeps bit 0 only, ``QP_ITERS`` bits 7 to 0, and
unused bits read as zero. ``prep_latch`` copies addresses 0x01 to 0x19 into
``prep_cfg``, and ``step_latch`` copies 0x1A to 0x20 into ``step_cfg``. A
write in the same cycle as a copy reaches the next copy.

Memory port
^^^^^^^^^^^

A checked ``REFERENCE`` or ``WARM_START`` header raises ``mem_request`` and
holds its packet in the decoder. Its payload waits in the inbound buffer, so
``pkt_in_ready`` falls once the buffer has room for fewer than three more
words, so how many words of the packet wait there depends on the host's
pauses. The engine raises
``mem_grant`` while it is idle or waiting and ``mem_request`` is high, and
must stay in that state from then on while ``mem_grant`` or ``mem_busy`` is
high. ``mem_busy`` rises in the cycle after the grant is seen and falls after
the cycle of the last write.

Each payload word gives one registered write (``mem_write``, ``mem_bank``,
``mem_addr``, ``mem_data``) as soon as it arrives, at most one per cycle.
``ref_begin`` or ``warm_begin`` comes with the write of word 0 and
``ref_end`` or ``warm_end`` with the last one.

.. list-table::
   :header-rows: 1

   * - packet
     - ``mem_bank``
     - ``mem_addr`` of payload word n
   * - ``REFERENCE``
     - 1 (``u_tbank_1``)
     - n, for n = 0 to 159
   * - ``WARM_START``
     - 0 (``u_tbank_0``)
     - 206 + n, for n = 0 to 45

A header that arrives before the last word ends the packet without an end
pulse and counts in ``DROP_COUNT``, as above.

Memory test takes the memories away from the port. ``memory_test`` is
``bist_en`` as registered at its pin, the same level that stops the
sequencer. While it is high the decoder discards an open ``REFERENCE`` or
``WARM_START`` and goes idle, whether the header is still waiting for the
grant or the payload is being written. A payload word in that cycle is not
written and counts as a stray word, and so does every later one. A header of
either kind that is taken during memory test opens its packet and is
discarded in the next cycle, unless ``memory_test`` has fallen by then. The
discarded packet raises no begin or end pulse, so it never marks the stored
copy valid, and ``mem_request`` and ``mem_busy`` fall.

State capture and command
~~~~~~~~~~~~~~~~~~~~~~~~~

The west pins are registered every cycle. When the registered
``state_valid`` is high and the engine holds ``capture_enable`` high, the
state and flags go into the clock-gated capture register and
``state_waiting`` rises. A capture that finds ``state_waiting`` high counts in
``OVERRUN_COUNT`` and sets the overrun flag for bit 3 of the next
``STEP_STATUS``. The sequencer raises ``step_latch`` in the cycle after the
first one in which it waits and sees ``state_waiting``. ``step_latch`` copies
the capture register into the sample register and empties it. A capture in
the cycle before ``step_latch`` therefore replaces the waiting state as an
overrun and is the state that the step takes. A capture in the same cycle as
``step_latch`` stays waiting and is not an overrun. ``state_drop`` empties
the capture register without counting and wins over a capture in the same
cycle. A state offered while the core domain is in reset, which lasts two
cycles beyond the pin's release, is ignored.

``cmd_load`` loads ``cmd_value`` into the clock-gated register at
``cmd_data`` and raises ``cmd_valid`` for the next cycle.

Status writer
~~~~~~~~~~~~~

Each outbound kind has one slot. An event fills its slot, and an event that
finds its slot still pending replaces the payload and counts in
``STATUS_LOST``. The payloads are taken at the event:

* ``PREP_DONE`` carries ``step_count`` of the cycle of ``ev_prep_done``.
* ``STEP_STATUS`` carries ``step_status`` (bits 2 to 0) with the overrun flag
  as bit 3, the sample register's flags and state, and the command. The
  command is ``cmd_value`` when ``cmd_load`` comes in the same cycle as
  ``ev_step``, ``cmd_data`` otherwise, and zero when bit 0 is clear.
* ``READ_DATA`` carries the register value of the cycle of the ``CFG_READ``
  header.
* ``MEMORY_LOST`` has no payload.

When no packet is being written, the writer takes the first pending kind in
the order ``RESET_STATUS``, ``MEMORY_LOST``, ``STEP_STATUS``, ``PREP_DONE``,
``READ_DATA``. It waits until the outbound buffer has room for the whole
packet, without passing on to a smaller kind, and then writes one word a
cycle. A slot is free again once its header is written. One-word payloads
are copied at the header, but the ``STEP_STATUS`` payload is read from its
slot during the packet, so ``ev_step`` must come at least 11 cycles after the
previous one. A step takes thousands of cycles, so the sequencer always meets
this.

A core reset and a lost memory must reach the host, so the writer keeps them
until the host has taken their packet. When it writes the header of a
``RESET_STATUS`` with bit 0 set, or of a ``MEMORY_LOST``, it notes the write
pointer after the packet's last word and marks the report open. The report is
delivered once the read pointer from the fabric side, which counts the words
that the host has taken, has reached that value. The two 5-bit pointers never
lie a whole buffer apart, so the sign bit of their difference decides. If the
path stops while a report is open, the writer gives the pointer two more
cycles to come through its synchronizer and then sets bit 0 again or makes
``MEMORY_LOST`` pending again. The next ``RESET_STATUS`` then carries bit 0,
with bit 1 after a fabric reset, and ``MEMORY_LOST`` follows it. A take that
the core side has not seen by then counts as lost, which gives the second
report of bit 0 or of ``MEMORY_LOST`` that the interface allows.

Clock gating
~~~~~~~~~~~~

From release 1.2 every register group of the unit with 8 bits or more has a
clock gate of its own, with its load enable and with ``scan_en`` as test
enable, and each of these gates is also enabled while its domain's reset is
low. The synchronizer stages and the 5-bit buffer pointers stay on the
ungated clocks, as do the single-bit valids. Most of these registers load in
exactly the cycles in which they changed before, so nothing changes at the
ports.

The two pin registers are the exception. The west state register loads only
in a cycle in which ``state_valid`` is asserted and otherwise holds its
value. It is only read through the capture register, which loads when the
registered valid is set, so the held value is never used. In the same way the
north inbound data and ``sop`` registers load only in a cycle in which
``pkt_in_valid`` is asserted, and the inbound buffer takes them only with
the registered valid. These two gates take the pin's valid as their enable,
so ``state_valid`` and ``pkt_in_valid`` are timed against the gate's own
clock, which runs ahead of the registers' clock, within the pins' input
budgets (2.9 ns and 4.5 ns).

.. list-table::
   :header-rows: 1

   * - register
     - loaded when
   * - ``state_data_q``, ``state_flags_q``
     - ``state_valid`` is asserted at the pin
   * - ``in_data_q``, ``in_sop_q``
     - ``pkt_in_valid`` is asserted at the pin
   * - ``pkt_out_data_q``, ``pkt_out_sop_q``
     - a word is loaded from the outbound buffer
   * - ``word_data``, ``word_sop``
     - a word is popped from the inbound buffer while the path runs
   * - ``write_addr``, ``mem_warm``
     - a header word is consumed
   * - ``mem_count``
     - a header word is consumed (cleared) or a memory payload word is
       written (incremented)
   * - ``mem_data``, ``mem_addr``, ``mem_bank``
     - a memory payload word is written
   * - ``prep_word``
     - ``PREP_DONE`` is signalled while the path runs
   * - ``read_word``
     - a ``CFG_READ`` header is accepted
   * - ``hold_word``
     - a packet header is written
   * - ``sequence_number``
     - the path is blocked (cleared) or a packet header is written
       (incremented)
   * - ``overrun_count``, ``drop_count``, ``status_lost``
     - the counter counts
   * - ``step_count`` (sequencer)
     - a step starts from the wait state
   * - ``fail_count`` (sequencer)
     - a step ends with a failure

Port list
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``clk_fabric``
     - in
     - 1
     - the two clocks
   * - ``rst_core_n``, ``rst_fabric_n``
     - in
     - 1
     - the resets after their synchronizers, one per clock
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate
   * - ``pkt_*``, ``state_*``, ``cmd_data``, ``cmd_valid``
     - 
     - 
     - the pins of the same names
   * - ``prep_latch``, ``step_latch``
     - in
     - 1
     - copy the preparation or step-start registers, and for ``step_latch``
       the capture register into the sample register
   * - ``prep_cfg``
     - out
     - 800
     - ``prep_cfg_t``, registers 0x01 to 0x19
   * - ``step_cfg``
     - out
     - 200
     - ``step_cfg_t``, registers 0x1A to 0x20
   * - ``run``
     - out
     - 1
     - ``CONTROL`` bit 0
   * - ``capture_enable``, ``state_drop``
     - in
     - 1
     - the engine takes states now, and empty the capture register
   * - ``state_waiting``
     - out
     - 1
     - a captured state is waiting
   * - ``sample_state``, ``sample_flags``
     - out
     - 192, 8
     - the sample register
   * - ``cmd_load``, ``cmd_value``
     - in
     - 1, 64
     - load the command register
   * - ``mem_request``, ``mem_busy``
     - out
     - 1
     - memory packet held, and memory writes in progress
   * - ``mem_grant``
     - in
     - 1
     - the engine is idle or waiting and stays so
   * - ``memory_test``
     - in
     - 1
     - ``bist_en`` as registered at its pin, memory test is active
   * - ``mem_write``, ``mem_bank``, ``mem_addr``, ``mem_data``
     - out
     - 1, 1, 8, 32
     - one trajectory memory write
   * - ``ref_begin``, ``ref_end``, ``warm_begin``, ``warm_end``
     - out
     - 1
     - first and last payload word of each kind, with its write
   * - ``ev_prep_done``, ``ev_step``, ``ev_memory_lost``
     - in
     - 1
     - status events
   * - ``step_status``
     - in
     - 3
     - bit 0 command sent, bit 1 failed, bit 2 abandoned, with ``ev_step``
   * - ``engine_status``, ``step_count``, ``fail_count``
     - in
     - 32
     - values of ``ENGINE_STATUS``, ``STEP_COUNT`` and ``FAIL_COUNT``

Unit test
~~~~~~~~~

``tests/unit/port_tb.sv`` runs ``port_unit`` behind two ``reset_sync``
instances at 6.45 ns and 10 ns, with the fabric clock started 2.718 ns late so
that the phase between the clocks walks through 129 steps. It checks every
outbound packet (sync, type, length, sequence, and cuts only around a reset),
every memory write against the packet it came from, every register against a
model, and the timing of ``pkt_in_ready`` and ``pkt_out_valid`` against the
clock edges and the resets. Its last line is ``UNIT PASS`` or ``UNIT FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - part
     - cases
   * - power-up
     - both pins low from time zero for 50 ns, the pins checked at each edge
       of both clocks while their reset is low and the engine-side outputs
       from the first core edge, until ``pkt_in_ready`` rises, then every
       address 0x00 to 0x3F read back
   * - registers
     - ``CFG_WRITE`` and ``CFG_READ`` of every address, both working copies
   * - drop rules
     - every row of the decoder table, header-shaped payload words
   * - header cuts
     - a header before every payload word of ``CFG_WRITE``, ``REFERENCE`` and
       ``WARM_START``, each of a ``CFG_READ`` and a ``CFG_WRITE`` of another
       register and a ``CFG_READ`` of ``DROP_COUNT``, checked for acting on
       its own address
   * - memory port
     - both kinds with grant delays of 0, 1, 7 and 60 cycles, full buffer
   * - state and status
     - capture, overrun, step start with a capture, drop with a capture,
       every payload, the pending order, ``STATUS_LOST``
   * - traffic
     - mixed packets with random gaps inbound and random ready outbound
   * - resets in mid-traffic
     - each reset alone and both together at 160 ns, an access in the first
       cycle after the reset ends, a state in the first core cycle after it
   * - every word position
     - each reset and both together at 50 ns before every word of a
       ``WARM_START``, the core and the fabric reset before every word of a
       ``REFERENCE``, with a new header in the first cycle after the reset.
       After a core reset the host also goes on with the cut packet, whose
       payload holds words equal to a ``CFG_WRITE`` header
   * - transfer sweep
     - each reset and both together, at 50 ns and at 160 ns, at every core or
       fabric cycle of a ``CFG_READ`` and its answer crossing both ways

A run applies 508 core and 459 fabric resets and checks about 73,000
memory writes and 4,100 outbound packets. The power-up part is meant to run
with ``port_unit`` also in two states from random start values, and it passes
so for seeds 1 to 8. A four-state run only shows that nothing is unknown.

The test found faults planted in copies of the RTL: a payload word taken as a
header when no packet is open, a fabric reset that leaves the decoder's open
packet, and a ``pkt_in_ready`` that ignores the reset protocol. It also finds
two faults of an earlier revision. A ``CFG_READ`` that cut an open
``CFG_WRITE`` read the register of the cut packet, because the register
address was chosen by the decoder state instead of by the word's ``sop``. From
a random start, the pins and the clock-gated registers kept their start values
while the reset was low, as described under the reset rules above. A pointer
cleared by its own domain's reset, or a hold count of 0, passes the test,
because the simulator resolves every synchronizer in exactly two cycles. Those
two rules rest on the derivation above and on the crossing check at sign-off.
