Palila-NMPC verification
========================

The top-level testbench ``palila_tb`` (``tb/palila_tb.sv`` and its package
``tb/palila_tb_pkg.sv``) plays the host on the north link, sensor fusion on the
west port, the actuator timer on the east port and the chip's memory tester on
the south port. It sees the block only at its ports and judges every packet,
command and memory read against the interface specification (Palila-NMPC
interface) and against vectors from the reference model. It was written from
the specification and the model, not from the RTL of the units. A run is
chosen with ``+test=NAME``, and the core clock period is taken from
``+period_ns``. The fabric clock runs at 10.0 ns, and both clocks start at
seeded phases on different 50 ps grids, so their rising edges never coincide.

Vectors
-------

A testbench cannot call Python, so ``model/gen_bench_vectors.py`` writes one
file per run, ``tests/cases/bench_NAME.hex``, which the bench reads with
``$readmemh``. The generator takes the model through the same events as the
run: preparations, steps, failed and abandoned steps, and packets that arrive
while the engine is busy. The measured state of a sample is the plant
(double precision) driven by the previous command, plus seeded sensor noise,
so the loop is closed as it is on the vehicle. ``QP_STEP`` and ``QP_BETA`` come
from the spectrum of the first preparation's Hessian, and ``fp_edges`` cuts
``QP_BETA`` to five significant bits. The seed is fixed, so
the files change only when the model does. Regenerating all of them takes about
8 seconds::

    python3 model/gen_bench_vectors.py

A file is a list of records. The first word of a record holds its kind in bits
31 to 24 and the number of words that follow in bits 15 to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - kind
     - record
     - words that follow
   * - ``7B``
     - file
     - none; the count is the length of the whole file
   * - ``C1``
     - configuration
     - pairs of register address and value
   * - ``C2``
     - references
     - the 160 payload words of a ``REFERENCE`` packet
   * - ``C3``
     - warm start
     - the 46 payload words of a ``WARM_START`` packet
   * - ``C4``
     - step
     - six state words, flags, ``STEP_STATUS`` word 0, steering and
       acceleration command (zero when none is sent)
   * - ``C5``
     - state
     - six state words and flags of a state that is offered but never starts
       a step
   * - ``CF``
     - end
     - none

Checks in every run
-------------------

* Every outbound packet: ``sop`` on the header only, sync ``0xA5``, a listed
  type and its listed length, and a sequence number that counts from 0 after
  each reset of the packet path. After every reset ``RESET_STATUS`` comes
  first, and its payload names the resets asserted since the last report
  that the host took whole. Bit 0 once more is accepted only after a fabric
  reset that fell within 20 ns of the host taking a report with bit 0. No run
  starts a fabric reset just after the host takes a ``MEMORY_LOST``, so the
  second ``MEMORY_LOST`` that the interface allows there is not exercised.
* ``READ_DATA`` only in answer to a ``CFG_READ``.
* A word offered on ``pkt_out_valid`` and not taken stays offered, unchanged,
  at the next fabric edge, and ``pkt_out_valid`` is low at the edge after a
  take, unless a reset clears the link. The host's ``pkt_out_ready`` is always
  high, random, held low, high for the edge after each edge that saw
  ``pkt_out_valid`` high, or high at every other edge.
* ``pkt_in_ready`` and ``pkt_out_valid`` are low at every fabric edge while
  ``rst_fabric_n`` is low, and from the fifth fabric edge after ``rst_core_n``
  falls. In the four edges before that the bench goes on as a host would, and
  throws away outbound words it takes then. Inbound words taken then must
  have no effect: during every reset the bench offers a ``CFG_READ`` of
  ``QP_ITERS``, whose answer would show up as an unasked ``READ_DATA`` or as a
  wrong register value, and a word of a cut packet would raise ``DROP_COUNT``
  above the value the run expects.
* The probe offered during a reset is not taken at the first edge after the
  reset ends, and ``pkt_in_ready`` is high at some fabric edge within 200 ns
  of the later reset's end (210 ns, so that a rise at 200 ns can be sampled).
* ``cmd_valid`` low during a core reset and never high in two cycles running.
  No unknown value on ``cmd_valid``, ``pkt_in_ready`` or ``pkt_out_valid`` once
  the power-up reset has been asserted.
* Every command bit for bit against the model, at the cycle the run predicts
  where it predicts one, and every ``STEP_STATUS`` word, with words 4 to 9
  equal to the state words as offered, NaN and subnormal patterns included.
  Each ``PREP_DONE`` must report the number of steps started so far.
* No packet or command left over at the end, and every vector record used.

Every wait has a timeout (150,000 core cycles for a preparation, 60,000 for a
step, 5,000 for a register read), and a watchdog ends the run after 3 ms of
simulated time. The first failed check prints ``BENCH FAIL`` with its cause and
ends the run, so ``BENCH PASS`` is printed only when every check held.

Runs
----

QP_ITERS is 50 in the two workload runs only. The other runs use a few iterations,
so their steps stay short. A preparation takes about 26,000 core cycles, so
the runs are arranged around as few of them as the cases allow. The sign-off
command takes twelve runs at most, so ``bist_packet``, ``reset_report`` and
``out_handshake`` are run there as the three parts of one run,
``port_repairs``, each from its own power-up and vectors. Each part can also
be run alone under its own name.

.. list-table::
   :header-rows: 1
   :widths: 15 6 37 32 10

   * - run
     - QP_ITERS
     - drives
     - checks
     - findings
   * - ``workload``
     - 50
     - configuration, references, warm start, then four steps back to back,
       each state offered as soon as ``PREP_DONE`` arrives
     - commands and status of every step, ``STEP_COUNT``, ``FAIL_COUNT``,
       ``OVERRUN_COUNT``; prints ``FIGURE step_cycles``
     - DR-08, DR-10, R3-1
   * - ``workload_flagged``
     - 50
     - the workload's four steps, with the same sensor noise and the same
       upper flag bits, steering bounds of -0.1 and 0.1 rad, and flag 0
       clear, set, clear and set
     - commands and status of every step, flags reported as offered,
       ``STEP_COUNT``, ``FAIL_COUNT``, ``OVERRUN_COUNT``
     - none
   * - ``packets``
     - 4
     - writes of random words to every register twice and reads back, writes
       to the read-only registers and to 12 unlisted addresses, with random
       gaps inbound and random ``pkt_out_ready``; every decoder drop rule,
       a header that both cuts a packet and is rejected, a ``CFG_READ`` of
       ``DROP_COUNT`` whose header cuts a packet; payload words equal to
       headers; a cut ``WARM_START``; references sent during the feedback of
       step 1 and cut after 40 words, then sent whole; step 2 and 20 reads
       with ``pkt_out_ready`` held low, and ``RUN`` cleared during the
       feedback of step 2
     - reset values, the unused bits of ``CONTROL`` and ``QP_ITERS`` read as
       zero, the exact ``DROP_COUNT`` after each rule, the count before the
       drop in the cutting read, 17 or 18 words of the held ``REFERENCE``, sent without gaps,
       taken before ``pkt_in_ready`` stays low, the engine idle with the
       references invalid after the cut, a preparation from the warm start
       after the whole packet, the command of step 2 on time with the link
       held, pending slots drained in priority order with the newest
       ``READ_DATA``, ``STATUS_LOST``, the engine idle after step 2 and
       preparing once ``RUN`` is set again
     - DR-01, R2-5
   * - ``reset_fabric``
     - 6
     - 20 reads with ``pkt_out_ready`` held, so that ``STATUS_LOST`` is not
       zero; ``rst_fabric_n`` after each word of a ``WARM_START`` and at
       word 60 of a ``REFERENCE``, then a header in the first cycle; during
       preparation 2 a reset at each of 16 cycles after a ``CFG_WRITE`` and
       24 cycles after a ``CFG_READ`` is taken; a fabric reset in
       mid-traffic while the command of step 2 falls due
     - ``DROP_COUNT`` and ``STATUS_LOST`` unchanged by every reset,
       ``DROP_COUNT`` up by exactly 2 for the stray rest of the cut packet,
       the register old or new after a cut write, no stale ``READ_DATA``,
       step 2 from the undisturbed engine with its command in the predicted
       cycle
     - DR-01, R2-3
   * - ``reset_core``
     - 6
     - random words written to every word of the 14 macros through the
       memory-test port, a core reset of minimum length with ``bist_en``
       low, then every word read back; a core reset during preparation 1
       with writes in flight and a state offered during the reset, the same
       sweeps with ``rst_core_n``, a state offered while idle
     - every memory word unchanged by the reset and the engine idle after
       it, the four-edge window and no effect of the words taken in it, no
       command, every register at its reset value, ``DROP_COUNT`` 0 after
       each reset, then a full setup and a step
     - DR-01, R2-3, R2-5
   * - ``reset_both``
     - 6
     - the memory words kept through both resets together, both resets
       halfway through the feedback of step 1, the same sweeps, then one
       reset of each kind in seeded order, with seeded overlap (up to
       100 ns apart) and instant, up to 30,000 cycles into a preparation
       (``+seed``)
     - as ``reset_core``, and ``RESET_STATUS`` naming both resets
     - DR-01, R2-3
   * - ``overrun``
     - 8
     - step A with flag 0 set; during its QP a state B with flag 0 clear, a
       bound write that would clip A's command, and a state C that replaces
       B; state D offered in the cycle the engine starts waiting
     - A's command and flags from its own start, ``OVERRUN_COUNT`` and bit 3,
       C with the new bound, D in its predicted cycle
     - DR-03, R2-6
   * - ``bist_packet``
     - 4
     - references and warm start whole, then a ``REFERENCE`` at one word
       every other cycle with memory test after 40 words (0x7FC0DEAD to
       words 0 to 159 of memory 13) and the rest sent after it; a
       ``WARM_START`` sent during memory test; the warm start whole and
       ``RUN``; a ``REFERENCE`` held for the memory port during a
       preparation, through memory test; reload and a step
     - ``ENGINE_STATUS`` 0x40 after each cut packet, 0x60 with the warm
       start back and no preparation with ``RUN`` set, ``DROP_COUNT`` up by
       exactly 121, 47 and 161, ``MEMORY_LOST`` each time, then
       ``PREP_DONE``, the step's command against the model, ``FAIL_COUNT`` 0
     - port fault: memory test across a memory packet
   * - ``reset_report``
     - 4
     - setup with ``RUN``, then 51 rounds of a core reset and a fabric reset
       1 to 101 ns after ``pkt_in_ready`` rises; a core reset's report held
       by ``pkt_out_ready`` low through a fabric reset; ``MEMORY_LOST`` not
       taken, alone and behind a ``READ_DATA``, through a fabric reset;
       memory test that ends during a fabric reset
     - some report with bit 0 in every round and one with bit 1 after the
       fabric reset (3, or 1 then 2; 1 then 3 only right after a take),
       payload 3 for the held report, ``MEMORY_LOST`` after the
       ``RESET_STATUS`` in each case and the ``READ_DATA`` discarded
     - port fault: reports lost in a path reset
   * - ``out_handshake``
     - 4
     - the configuration, then five reads each with ``pkt_out_ready``
       following ``pkt_out_valid`` by one edge and high at every other edge
       in both phases; references, warm start, ``RUN``, a step and the next
       preparation with those hosts
     - every ``READ_DATA`` within 300 fabric cycles with its value, both
       ``PREP_DONE``, the ``STEP_STATUS`` and command against the model,
       ``STATUS_LOST`` 0
     - port fault: outbound handshake
   * - ``bist``
     - 10
     - memory test on all 14 macros from idle (own pattern per macro, bit
       masks, one pattern to all at once, ``bist_sel`` moving on at every
       read) with a state offered meanwhile; references alone, then the warm
       start; ``bist_en`` while the engine waits; reload; ``bist_en`` during
       the QP of step 1 with a state waiting; reload
     - every word read back at the fourth edge after its request,
       ``ENGINE_STATUS`` bit 6 until both packets are back, no status and no
       command for the waiting engine, ``STEP_STATUS`` bit 2 without a
       command in step 1, ``ENGINE_STATUS`` 5, ``MEMORY_LOST``, no step from
       the dropped state, step 2 from the warm start
     - DR-12, R2-4
   * - ``fp_edges``
     - 4
     - ``QP_BETA`` 0.96875, so that some momentum products are exact ties;
       vx = +inf, vx = 0x7FA00001, then vx = 0x80000001 with px and vy
       chosen so that ``F ds0`` has a product rounded up to 2^-126 and a
       flushed one, then vx = 0, then vx one ulp above that of s_0, so
       that ds0[3] cancels to a single bit
     - bit 1 and no command on the failed steps, ``cmd_data`` unchanged,
       recovery from the warm start with the model's command, ties
       rounded to even, ``FAIL_COUNT`` 3, ``STEP_COUNT`` 5
     - DR-02, DR-11, R2-2
   * - ``packets_during_step``
     - 8
     - references during preparation 1, a warm start during preparation 2,
       references while waiting, a warm start while waiting with the state
       right behind it, a warm start during the feedback of step 1, two
       states during preparation 6, the second replacing the first, and new
       references while waiting after step 2
     - each packet held and applied whole, every repeated preparation (five
       ``PREP_DONE`` before step 1 and two before step 2), steps only after
       the repeated preparation, the held warm start applied before the
       waiting state starts step 2, all three commands against the model,
       ``OVERRUN_COUNT`` and bit 3 of step 2, and step 3 from a preparation
       on the shifted trajectory with the new references
     - R2-1

A packet meets a busy engine in these places: ``REFERENCE`` during a
preparation, ``WARM_START`` during a preparation, ``REFERENCE`` while waiting,
``WARM_START`` while waiting and ``WARM_START`` during feedback in
``packets_during_step``, which also sends ``REFERENCE`` while waiting after a
step, and ``REFERENCE`` during feedback in ``packets``,
where it is also cut once applied.

The generator checks that the wanted cases occur. It fails if the bound write
would not change step A's command, if the third step of ``fp_edges`` has no
rounded-up or flushed product beyond those of the same step with those
elements at zero, if rounding its momentum ties away from even would leave
its command unchanged, if step 5 of ``fp_edges`` would get the same command
with vx equal to that of s_0, or if step 3 of ``packets_during_step`` would
get the same command from a preparation that starts from the warm start or that keeps the
old references. Only a ``WARM_START``, a failed step, leaving idle or memory
test sends the engine back to the warm start, so a ``REFERENCE`` while
waiting must keep the shifted trajectory.

Step 4 of ``fp_edges`` fails whatever its state. After a measured vx that
reads as zero, the shifted trajectory runs below 2 m/s, where the slip terms
with ``V_MIN`` at 1.0 give a lateral eigenvalue of about -113 1/s. With
h = 0.05 s the product is about -5.7, outside the stability interval of the
four-stage Runge-Kutta step (about -2.79), so the condensed Hessian overflows
and the specification makes the step a failure. The next preparation starts
from the warm start, whose vx of 15.0 gives step 5 its s_0.

Timing conventions
------------------

A cycle is a rising edge of the port's clock, as in the interface
specification. A state is offered in cycle t when ``state_valid`` is high at
edge t, and a command is seen in cycle c when ``cmd_valid`` is high at edge c.

The ``overrun`` run needs the cycle in which the engine starts waiting, which
no port shows. State C is captured during preparation 2, so its step starts
as soon as the engine waits, and its command gives that cycle. A preparation
takes the same number of cycles whatever its data, so the bench can place D on
the exact cycle of the next one.

For the memory test, ``bist_sel`` is set with each request, and ``bist_dout``
takes the read data at the fourth core edge after the edge that samples the
request. The bench samples it at the fifth, where the value taken at the
fourth is seen.

Both resets fall 5 ps after the clocks are started, before any clock edge,
and are held for 170 ns, so that at least 16 fabric cycles run during the
power-up reset. Falling from high gives every reset flop an edge, also in a
two-state simulator, and no flop clocks a value from before the reset, which
keeps the RTL's own assertions quiet in the four-state simulator.

``ENGINE_STATUS`` is read only after the link has been quiet for 32 core
cycles, because the engine acts on a register write or a finished packet some
cycles after the decoder, and the specification gives no bound.

``FIGURE step_cycles`` is the largest number of core cycles over the first
three steps of the workload run from the edge at which a state is offered to an
engine that is waiting, to the edge at which the last word of the next
``PREP_DONE`` has been taken at the north port. It includes the crossing of
the status packet into the fabric domain. The goal is at most 56,000.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - question
     - what the bench does
   * - How many words of a held ``REFERENCE`` are taken before
       ``pkt_in_ready`` stays low? The header is held in the decoder and the
       inbound buffer holds 16 words, but the first payload word may already
       sit in the decoder's word stage. ``pkt_in_ready`` falls while the
       buffer still has room for three words, so a host that pauses can
       leave it at 14 or 15.
     - sends that packet without gaps and accepts 17 or 18; both occur,
       depending on the phase of the clocks
   * - When does the ``STEP_STATUS`` event of a step occur, relative to its
       command? It decides whether a command due during a fabric reset loses
       its status.
     - accepts the ``STEP_STATUS`` or its loss, and requires
       ``STATUS_LOST`` unchanged
   * - Clearing ``RUN`` while the engine prepares or waits: is ``PREP_DONE``
       sent, and when is the engine idle?
     - clears ``RUN`` only during feedback
   * - ``ENGINE_STATUS`` bits 4 and 5 during memory test
     - checks only bits 2 to 0 then
   * - A write of 0 to ``QP_ITERS`` bits 7 to 0
     - never writes it

Not covered
-----------

The bench does not drive scan, which has its own shift simulation. The
arithmetic rules and the lane pipeline are covered by the unit testbenches,
and the bench sees them only through the commands. The halved steering bounds
of the functional ECO are tested by a run that the ECO's patch adds to the
bench.

The link checks were seen to fail on faults placed at the block's ports in a
scratch build: ``pkt_out_valid`` held for two cycles, a word changed when
offered again, and words taken after ``rst_core_n`` fell and fed in again
after the reset. Shrinking the four-edge window to one edge, the 200 ns to
100 ns, or the inbound buffer to 15 words made ``reset_core`` or ``packets``
fail as well. Step 3 of ``packets_during_step`` failed when its vectors were
written from a preparation that starts from the warm start, and the memory
check of ``reset_core`` failed when one word was overwritten through the
memory-test port between the reset and the read-back.

Mutants
-------

On the four-lane RTL the sign-off draw catches 28 of 30 mutants over all
modules and 17 of 20 in control logic, and the runs cover 99.5% of the lines
and 98.7% of the branches. On revision B's patched RTL the draw over all
modules catches 26 of 30 (86.7%, against the limit's 85%), and 17 of 20 in
control logic (run r22, both releases). On the repaired port unit (run r25)
the draw over all modules catches 26 of 30 and 17 of 20 in control logic, with
99.5% of the lines and 98.8% of the branches covered. Two cases of ``fp_edges`` answer mutants that the
earlier runs let through.
Its momentum factor of five significant bits puts some of the QP stage's
momentum products on exact ties, so a sticky bit that the stage's multiplier
loads on the wrong stage valid changes a command. Step 5 cancels ds0[3] to a
single bit, so a wrong leading-zero count in the stage's adder does too. Both
were seen to fail as mutants in a scratch build.

The survivors below cannot change what the specification defines at the
ports. Each was also run as a mutant in a scratch build, and every run passed.

* Bit 0 of the condensing program's lookahead mask is always 0, because the
  mask clears every entry up to and including the current one.
* The decoder's memory-bank select is right at every write even when it is
  loaded only in cycles without a memory word. After a ``REFERENCE`` or
  ``WARM_START`` header the decoder spends at least one cycle waiting for
  the memory port, and the packet type holds until the next header. The
  trajectory request is idle whenever no word is written.
* The hub's queue flush matters only for sums left behind by a phase that
  memory test cuts short. The next phase that takes sums is then the model
  phase of a new preparation. It takes them in its first cycles and writes
  them to sensitivity words that it writes again before condensing reads
  them.
* The pattern start of the model phase's lane sequencer is written at every
  start of a pattern and read only while a pattern runs, so its reset value
  is never read.
* A sensitivity-bank request register without its reset still takes its idle
  value at the first clock edge of a reset. It differs only in the cycle in
  which ``rst_core_n`` falls, where it lets a write that is already on its
  way land with the value the engine was writing. The specification does not
  say whether such a write lands, and every preparation writes each
  sensitivity word before reading it.
* Bit 4 of the status writer's end pointer for a ``RESET_STATUS`` held at 0.
  ``RESET_STATUS`` is always the first packet written after the buffer
  pointers clear, so its end pointer is always 2 and bit 4 is never set.
* Operand A from the register file and tag bits 5 to 9 are dead in lane 3.
  Lane 3 has no work in the model phase, the only phase that reads operand A
  from the register file, and its sums go only to the QP stage, which reads
  tag bits 4 to 0. Tag bit 9 is never set in any lane. The same sites in
  lanes 0 to 2, apart from bit 9, are caught by the workload.

The draws of the clean release build (run r22) let through three more
mutants, each also present in release 1.2's designs with the same draw.

* The QP stage adder's second-stage load enable held at 1 (``fp_add.sv``,
  ``if (load_2)``, base draws) and the QP stage multiplier's first-stage load
  enable held at 1 (``fp_mul.sv``, ``if (load_1)``, revision B's draws). The
  QP stage builds both units without stage clock gates, so each stage loads on
  the valid of the stage before it. A stage that also loads in idle cycles
  only takes values that the next stage never reads, because the next stage
  loads on the valid that follows a real load. ``make mutant-proofs`` proves
  both units equal to their mutant at the ports (valid in every cycle after
  reset, result from the first valid result on, from any start state of the
  data registers). Its third task loads the adder's second stage on the input
  valid, one cycle early, and must fail. It fails with a counterexample at the
  result comparison, and the whole target was seen to fail when the
  multiplier's task was given that early-load edit and when an edit did not
  match its source line.
* Revision B's ``high_change`` register in ``qp_steer_bounds`` without its
  reset. The register loads in every cycle after reset, so it differs only up
  to the first clock edge after ``rst_core_n`` rises. The clamp's result is
  taken only with the stage-3 valid of a start or QP element, which is reset
  and needs at least three cycles to rise.

Results
-------

The runs below were made on the RTL in Verilator, built and run as sign-off
does, and in the four-state simulator. The times are Verilator's wall-clock
seconds on one core of the build machine.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - run
     - simulated
     - seconds
     - four-state seconds
     - result
   * - ``workload``
     - 1,338 us
     - 4.4
     - 13.9
     - pass, ``step_cycles`` 51,922
   * - ``packets``
     - 586 us
     - 2.3
     - 5.7
     - pass
   * - ``reset_fabric``
     - 436 us
     - 1.5
     - 4.8
     - pass
   * - ``reset_core``
     - 371 us
     - 1.4
     - 3.3
     - pass, 227 words taken in the four-edge windows
   * - ``reset_both``
     - 631 us
     - 2.0
     - 6.3
     - pass (``+seed=3``)
   * - ``overrun``
     - 603 us
     - 1.5
     - 7.7
     - pass
   * - ``bist``
     - 662 us
     - 1.5
     - 5.7
     - pass
   * - ``fp_edges``
     - 920 us
     - 2.2
     - 12.2
     - pass
   * - ``packets_during_step``
     - 1,619 us
     - 4.3
     - 17.6
     - pass
   * - ``workload_flagged``
     - 1,338 us
     - 3.3
     - 13.7
     - pass
   * - ``port_repairs``
     - 647 us
     - 2.0
     - 11.2
     - pass

The nine runs took 21.2 s together in Verilator, with a load average of
about 5 on the build machine, within the aim of 40 s. The four-state
simulator gave the same verdict and the same figure in every run, with no
assertion message. Every run other than the workload also passed with seeds
1, 2, 4 and 5. With seeds 2 and 4, ``packets`` failed before its held
``REFERENCE`` was sent without gaps, with 16 words taken.

``workload_flagged`` was added later. Its row comes from sign-off's bench
check and from its own four-state run, and in that check the ten runs took
19.6 s together.

``port_repairs`` was added with the port repair (run r25). Its row gives the
sums of its three parts, each run alone (``bist_packet`` 215 us, 0.67 s and
3.7 s; ``reset_report`` 68 us, 0.20 s and 0.4 s; ``out_handshake`` 364 us,
1.13 s and 7.1 s), and each part also passed with seeds 2 to 6. With it the
eleven runs of sign-off's bench check passed in the release build's sign-off
runs.

The workload's steps take 24,745 cycles from the state to the command and
51,921 or 51,922 to the next ``PREP_DONE``.

Command trace of the routed netlist
-----------------------------------

Restructuring for timing must leave the block cycle-exact, so ``make
cmd-trace`` runs the workload twice in the four-state simulator, once on the
RTL and once on the routed netlist with the kit's cell and SRAM models, and
writes one line a core cycle (cycle, ``cmd_valid``, ``cmd_data``) from a
module bound to the top level (``tests/trace/cmd_trace.sv``).
``scripts/compare_trace.py`` compares the two files line by line. It fails on
any difference, on a trace that is cut short or has no closing line, on a line
it cannot read, on fewer than 100,000 cycles and on a trace without a command.
It was seen to fail on a copy of a trace with one data bit flipped, one with a
stray ``cmd_valid``, one cut at 50,000 cycles and a missing file. On the r09
layout the two traces agree over 207,414 cycles with 4 commands.

The same module traces any other run. ``make cmd-trace-rtl-run`` and ``make
cmd-trace-netlist-run`` take the run from ``TRACE_RUN`` (``workload_flagged``
by default) and fail unless the run ends with ``BENCH PASS``, so that no trace
of a run with wrong commands reaches a comparison. The comparison has a
second mode for two revisions that must part at a known place. With
``--first-change N`` the traces must agree in every cycle before the
reference's command N, and in that cycle both must hold a command whose
steering word (bits 31 to 0 of ``cmd_data``) differs. An earlier difference,
equal steering, a missing command in that cycle and every fault of the first
mode fail it.

From release 1.2 the RTL and the routed netlist of each revision are also
held to release 1.1's RTL. ``make trace-reference`` takes that release's tree
from git (commit eb10a36), with and without the patches of ``eco/``, runs the
sustained and the flagged workloads on it and keeps the four traces under
``tests/trace/release_1_1``, so a checkout without history can still read
them. ``make cmd-trace-release`` and ``make functional-eco-trace-release``
run both workloads on the RTL and on the routed netlist of their revision and
compare each trace with the reference in the first mode. The comparison
failed, as it must, when the base reference of the flagged workload was
compared with the patched one (``TRACE FAIL: cycle 103170``).

Revision B
----------

Revision B gets the same checks on its own tree and layout. ``make
functional-eco`` runs every bench run of the patched tree on the patched RTL,
and the new run ``halved_steering`` once on the base RTL, where it must fail.
It then checks the ECO layout: the cell count against the base layout, the
proof of the ECO netlist against the patched RTL, a scan shift through every
chain of the ECO netlist with the lengths that the ECO's layout stage traced
(24 flops more in three chains), insertion and skew at every flop and SRAM
clock pin, and the command trace of the workload, patched RTL against ECO
netlist. On the r11 layout each passed, and the traces agree over 207,414
cycles with 4 commands. The workload has no sample with flag 0 set, so that
trace does not exercise the halving.

The run ``workload_flagged`` does. Its steering bounds of -0.1 and 0.1 rad are
tight enough that halving them changes the command, and flag 0 is clear, set,
clear and set over its four steps. Each revision runs it with its own model's
vectors, and the two sets are the same up to the command of step 2:

.. list-table::
   :header-rows: 1

   * - step
     - flag 0
     - steering, base
     - steering, revision B
   * - 1
     - clear
     - -0.1 (``bdcccccd``)
     - -0.1 (``bdcccccd``)
   * - 2
     - set
     - -0.1 (``bdcccccd``)
     - -0.05 (``bd4ccccd``)
   * - 3
     - clear
     - -0.0998 (``bdcc5cde``)
     - -0.1 (``bdcccccd``)
   * - 4
     - set
     - -0.0389 (``bd1f2fa7``)
     - -0.05 (``bd4ccccd``)

The generator fails if the steering command of step 2 with the full bounds
lies inside the halved bounds, because the check below relies on that step.
Step 3 would show a halving held over from step 2, and step 4 one that is
lost after a clear sample. Two more targets of ``make functional-eco`` use the
run:

* ``functional-eco-trace-flagged`` compares the patched RTL's trace with the
  ECO netlist's, cycle for cycle.
* ``functional-eco-trace-change`` runs it on the base RTL and on the patched
  RTL and compares the two traces with ``--first-change 2``. They must agree up
  to the command of step 2 and differ in its steering.

On the r11 ECO netlist the first check passes over 207,414 cycles with 4
commands. In the second, the traces agree for 103,170 cycles and part at the
command of step 2 in cycle 103,170. Each check was seen to fail on a wrong
input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - base RTL's trace against the patched RTL's, plain mode
     - ``TRACE FAIL: cycle 103170``, steering ``bdcccccd`` against ``bd4ccccd``
   * - ECO netlist's trace against the base RTL's, plain mode
     - ``TRACE FAIL: cycle 103170``
   * - patched RTL's trace against the ECO netlist's, ``--first-change 2``
     - ``TRACE FAIL``, the same steering in both
   * - the right pair with ``--first-change 3``
     - ``TRACE FAIL: cycle 103170, before command 3``
   * - the base trace with bit 0 of ``cmd_data`` flipped in cycle 50,000
     - ``TRACE FAIL: cycle 50000, before command 2``
   * - the base trace with ``cmd_valid`` cleared at command 2, a trace cut
       short, a missing file
     - ``TRACE FAIL``
   * - ``functional-eco-trace-flagged`` with the base revision's netlist
     - the netlist run ends with ``BENCH FAIL`` at step 2, and make stops
       before the comparison

The halving is also checked by ``halved_steering`` on the RTL, and by
sign-off's gate-level simulation of every bench run on the ECO netlist.

Base layers of a metal-only revision
------------------------------------

A revision B made by metal changes alone must hold exactly the base
revision's layout on every layer below Metal1, so that one set of base masks
serves both. ``make base-layer-xor`` compares the two final GDS files of
``palila_nmpc`` (``XOR_BASE_GDS`` and ``XOR_REVISION_GDS``) with
``scripts/xor_base_layers.py``. It XORs every datatype of the wells, buried
layers, diffusion, gate oxide, poly, implants, contacts and bipolar front-end
layers, and of the kit's cell and device markers, inside the standard cells,
fill and SRAM macros too, and leaves out Metal1 to TopMetal2, the vias, MIM,
passivation and text. The layer numbers are checked against the kit's layer
table at run time. The check fails when a file or the top cell is missing, a
compared layer is in one file only, a layer cannot be classified, or any XOR
is not empty, and it prints the layer, the count and area of the differing
polygons and where they lie. It ends with ``BASE LAYERS PASS`` or ``BASE
LAYERS FAIL``.

On release 1.0's revision B, a placement ECO, it fails on Activ, GatPoly,
Cont, pSD and NWell, all within the area of the 172 added cells, in about
4 minutes (run r14). The base revision against a copy of itself passes in
41 s. It also failed on a cell moved by one site, an Activ box added inside a
cell, a missing NWell layer and an unknown layer, and passed on edits to
Metal1 and Metal2 alone. ``make signoff`` runs it whenever revision B is made
from spares (``ECO_STYLE=metal``, the default from release 1.1).

The floorplan check's rule for the die-wide spares (every cell within 40 um
of its grid point) failed on a copy of a placed DEF with one XOR2 moved
50 um (``FAIL spare_grid_6_9_xor2_1 lies more than 40 um from its grid
point``, run r16).

From release 1.2 the same check holds every die-wide spare clock gate's enable
on its own flop's output. It failed on a copy of the 1.2 base's placed DEF in
which the enable of ``spare_grid_10_1_clock_gate`` was moved to the cluster's
tie-low net (``FAIL spare clock gate spare_grid_10_1_clock_gate is not on
clk_core, scan_en and its own flop's output``, run r19).
