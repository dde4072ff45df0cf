Design review
=============

The plan was checked three times by reviewers who had only the requirements
and the plan, working concrete cases through it. The second review's cases are
R2-1 to R2-6, and the third, on the move from eight lanes to four, gave R3-1
to R3-6. A fourth, on building revision B from spare cells by metal changes
alone, gave R4-1 to R4-5, and a fifth, on the power recovery of release 1.2,
gave R5-1 to R5-7. A sixth, on the compact derivative, gave R6-1 to R6-6.
The table keeps every finding that
held, with the fix that went into the specification and the test or run that
covers it. Runs are named as in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A fabric reset in the middle of a long packet leaves the core decoder
       counting payload, so the next header and an FP32 word are decoded as
       configuration
     - serious
     - one reset group for the whole packet path, cleared on both sides
       before either side leaves reset; a start-of-packet bit on the link;
       headers with sync and length; ``RESET_STATUS`` after every reset,
       its core-reset bit kept until the host has taken it
     - bench runs ``reset_fabric``, ``reset_core``, ``reset_both`` (every
       word position of a packet, new header in the first cycle after) and
       ``reset_report``; unit test of the packet path
   * - DR-02
     - vx = 0 makes the reciprocal infinite and every later step NaN
     - serious
     - reciprocal of sign(vx) max(abs(vx), v_min); any non-finite result
       fails the step, which sends no command, and the next preparation
       starts from the stored warm start
     - bench run ``fp_edges`` (vx = 0, subnormal vx, infinity, NaN, recovery)
   * - DR-03
     - a second state with flag bit 0 clear, arriving during the QP,
       changes the bounds of the step in progress
     - serious
     - state and all flags copied into the sample register at the step
       start; bounds and QP settings copied at the step start
     - bench run ``overrun``
   * - DR-04
     - the SRAM read path has about 0.4 ns left, and an early macro clock
       cannot fix hold within the skew limit
     - serious
     - capture register on the macro's clock gate, hold fixed by delay cells
       on the macro inputs
     - run r02 (placed read paths); run r06 (sign-off setup and hold at every
       corner, including every macro input and capture register)
   * - DR-05
     - the rotated sensitivity banks have horizontal supply bars that Metal5
       stripes cannot reach
     - serious
     - a TopMetal1 macro grid over each rotated bank, via stacks to the bars
     - run r06 (sign-off grid and macros checks pass for all 14 macros)
   * - DR-06
     - a grid fed over whole straps shows almost no drop
     - serious as reported, fixed in part
     - feed points at the chip's TopMetal2 crossings at the pitch of the
       integration notes; the 3% stays the block's own because the block is
       one level
     - run r06 (sign-off ir check fed at 968 and 890 crossing points: 0.044%)
   * - DR-07
     - eight scan flops on one clock gate break the 150 ps clock slew
     - minor
     - gated leaves of about five or six sinks, or a buffer after the gate
     - run r06 (sign-off clocks check: 58.7 ps at the typical corner)
   * - DR-08
     - one copy of y is overwritten by the first pass's rows while the second
       pass still reads it
     - serious
     - two copies of y in u_tbank_1, alternating by iteration
     - bench run ``workload`` (every command bit for bit against the model)
   * - DR-09
     - lane counts 5 to 7 do not fit the model phase's working set
     - serious if chosen
     - LANES is 8 or 4 only, chosen from the first cell count
     - run r01 (8 lanes kept, 130,201 cells at synthesis)
   * - DR-10
     - the cycle budget left out the input update, the state expansion and
       the shift
     - minor
     - lines added, shift folded into the expansion's writes
     - ``FIGURE step_cycles`` of the workload run, with the model's phase
       counts in the specification
   * - DR-11
     - plain float32 in a model gives subnormals, other NaN patterns and
       payloads
     - minor
     - the model's own binary32 operations with the flush and NaN rules
     - directed cases of the arithmetic unit test (1.5e-38 x 0.5, inf - inf,
       NaN payloads, the product that rounds up to 2^-126)
   * - DR-12
     - memory test in mid-step swaps the lanes' operands and the engine sends
       a wrong command
     - minor
     - ``bist_en`` stops the engine in the next cycle with no command and a
       status report; a ``REFERENCE`` or ``WARM_START`` open when memory
       test starts is discarded
     - bench runs ``bist`` and ``bist_packet``
   * - R2-1
     - a warm-start packet while the engine waits replaces s_0 and u, so the
       command mixes the new u with the old gradient
     - serious
     - references and warm start are applied whole and only while the engine
       is idle or waiting; a waiting engine prepares again
     - bench run ``packets_during_step``
   * - R2-2
     - the configured warm start has no storage, so a failed step can only
       restart from the poisoned trajectory
     - serious
     - 46 words of u_tbank_0 hold the warm start; recovery integrates
       forward from it
     - bench run ``fp_edges`` (recovery command against the model)
   * - R2-3
     - one domain's reset clears flops that feed running registers of the
       other domain
     - serious
     - each side learns of the other side's reset through a synchronizer,
       blocks, and then clears synchronously
     - unit test of the packet path; bench runs ``reset_*``
   * - R2-4
     - after memory test the engine restarts from the test patterns
     - serious
     - memory test leaves the engine idle with references and warm start
       invalid, ``MEMORY_LOST`` is sent
     - bench run ``bist``
   * - R2-5
     - a core reset in mid-packet loses framing in both directions, and a
       payload word equal to the sync field is taken as a header
     - serious
     - start-of-packet bit beside the data in both directions
     - bench runs ``packets`` and ``reset_core``
   * - R2-6
     - "step start" has two meanings, so new bounds may apply one sample
       late
     - minor
     - the step start is the cycle in which the state is accepted
     - bench run ``overrun`` (bound write during the QP)
   * - R3-1
     - two model-phase columns in separate slots issue one term every three
       cycles, so a node takes 658 cycles and the step misses 56,000
     - serious
     - a lane runs its two columns one after the other, each over all three
       slots; 488 cycles a node, 9,868 for the phase
     - schedule model of the model evaluator; unit test ``model_eval``
       (cycle count); bench run ``workload`` (``FIGURE step_cycles``)
   * - R3-2
     - two sensitivity columns need at least 20 registers, and spilling the
       running totals frees none
     - serious
     - the columns share K (r0 to r5) and keep S rows 2 to 5 in r8 to r15;
       identity columns and running totals sit in the lane's two banks
     - schedule model (register and bank map); unit test ``model_eval``
   * - R3-3
     - the 163 south pins need about 183 um and a 2,370 um core leaves 166 um
     - serious
     - south pins alternate between Metal2 and Metal4 tracks
     - floorplan check (pin layers and spacing); global route with no gcell
       edge short of tracks (r08)
   * - R3-4
     - the far Hessian bank's word crosses up to 1 mm and a new select before
       the multiplier in one cycle
     - serious
     - the bank read leaves one cycle before U0 and the word is registered
       at the lane; the port rule moves to t' = t+9
     - unit test ``lane``; sign-off slack on the bank-to-lane paths (r08,
       r09) with the routed lengths of the wire report
   * - R3-5
     - a free QP row order can read y before the stage writes it
     - minor
     - natural row order; a last-pass row r at stage position k' needs
       r >= k' + 11
     - assertion in the QP trace model, which refuses a bad order; unit
       test ``qp``
   * - R3-6
     - a three-bit q writes row 36 as row 4, and the model-phase tag has no
       column bit
     - minor
     - q in four tag bits (row 4q + lane); a column bit in the model-phase
       tag
     - unit test ``qp`` (rows 36 to 39, failed with the old tag); unit test
       ``model_eval`` (failed with the column bit forced to 0)
   * - R4-1
     - a cone of small spare gates, fixed in place and never sized, loses
       the 0.058 ns that revision B had
     - serious
     - revision-B spares where a trial of the cone puts its cells, with the
       same functions and drives and half again in a lower and a higher
       drive; repair by spares of higher drive; the base is released only
       with a revision B signed off on it
     - runs r14 and r15: metal-only trials from -1.54 to -0.36 ns, and
       +0.066 ns with early leaves that broke the skew. Run r16: drive-2
       spare flops and bound registers kept through the repair, output gates
       moved toward their loads, index taps behind the register's buffers;
       revision B's whole sign-off passed at +0.046 ns setup (a cone
       register's recovery) with no cell added, moved or resized; release
       1.1 (run r17)
   * - R4-2
     - a cone register a few micrometres from its bound register misses hold
       at the fast corner
     - moderate
     - a spare delay cell for each cone register input, used by wiring
       alone where hold is short
     - runs r14 to r16: the hold step found no register input short of
       0.02 ns, so no delay cell was used; sign-off hold of revision B
       +0.047 ns at the fast corner in run r16 and release 1.1 (run r17)
   * - R4-3
     - a die-wide spare flop on a unit's gated leaf clocks only when that
       unit's gate is on
     - moderate
     - every die-wide flop has its own spare clock gate (enable tied on,
       test enable from ``scan_en``); 36 spare flops on the projection
       stage's clock for the cone's 24 registers
     - run r15: the clock check failed on skew (0.756 ns) where leaves were
       moved early. Runs r16 and r17: scan shift through all 17 chains of both
       revisions with the spares in (2,042 cycles), equivalence of both,
       sign-off's fanout and clock checks, and the clock check at every flop
       and SRAM pin (skew 0.452 ns base, 0.442 ns revision B)
   * - R4-4
     - against the signed-off 1.0 base the re-laid base moves every cell
     - moderate
     - release 1.1 freezes the spare-cell base anew, and the 250-cell rule
       and the new clock figures are taken against it
     - runs r16 and r17: revision B's frozen check against the spare-cell
       base passed (base layers, placement, clock tree, pins, outline;
       ``eco_cells`` 0), the base-layer XOR of the two revisions was empty,
       and the integration notes give the 1.1 base's clock figures
   * - R4-5
     - diodes are base-layer cells, so long ECO nets into small spare inputs
       cannot be mended by the router
     - minor
     - spare antenna diodes in the revision-B group, connected by the ECO
       script to the flag and index nets that run over 200 um
     - runs r14 to r16: six spare diodes connected and the router's
       antenna check clean after each trial; sign-off's antenna check passed
       on revision B in runs r15, r16 and r17
   * - R5-1
     - the first savings estimate counted groups that release 1.1 already
       gates, and repair-buffer power that stays when a buffer goes, so
       73 mW could not be reached
     - serious
     - goal of 78.0 mW from an estimate per measure, each measure estimated
       from the workload's enables before the RTL changed; a breakdown by
       unit and cell kind from sign-off's per-instance power
       (``scripts/power_breakdown.py``)
     - run r18: breakdown of release 1.1 and of trials t0 to t2 (86.13,
       84.93, 78.33, 66.27 mW); run r19: sign-off's power check on both
       revisions and the breakdown after
   * - R5-2
     - the repair margin was taken from the worst slacks of two different
       paths, so long SRAM-read paths would fail sign-off by about 0.1 ns
     - serious
     - the 5% derates were already in the flow's constraints; the gap was
       the router's extraction, so the timing ECO extracts the routed layout
       as sign-off does and repairs on that
     - run r18: flow against sign-off on sign-off's 400 worst setup
       endpoints, -0.08 to +0.21 ns before and -0.012 to +0.002 ns after;
       run r19: sign-off setup at both corners
   * - R5-3
     - the revision-B spare flops take the clock net of a stage register,
       which a new gate on that register would turn into a once-a-beat clock
     - serious
     - the spare flops take the QP unit's gated clock, found from the unit's
       clock gate by the spare script, the ECO script and the floorplan check
     - run r19: revision B's proof against the patched RTL and the command
       traces of both workloads on its routed netlist
   * - R5-4
     - leaner buffering and a tighter repair remove the early leaves, drive-4
       taps and bound-path slack that revision B needed to close with no
       added cell
     - serious
     - early leaves and drive-2 spare flops and bound registers kept; a
       revision-B trial on each new base before the repair settings were
       fixed
     - run r19: revision B from spares on the 1.2 base, 0 cells added,
       moved or resized, and its whole sign-off
   * - R5-5
     - a new gate on a register with a reset is closed during reset, so the
       register stays unknown in the four-state run
     - moderate
     - every new gate on a register with a reset is also enabled while that
       reset is asserted
     - ``make xprop`` on the new RTL (XPROP PASS 2000 cycles); sign-off's
       gate-level bench in run r19
   * - R5-6
     - pin registers have no earlier valid than the pin's own, so the enable
       rule left them ungated
     - minor
     - the west state and north inbound data registers take their pins'
       valids as gate enables, timed at the gate's clock within the port
       budgets
     - run r19: sign-off's gating slack and port checks in functional mode
   * - R5-7
     - the repair-buffer count (about 19,500 by name) disagreed with the run
       record's count by origin (23,818 and 915 hold buffers)
     - minor
     - count and power of every kind from the same per-instance report,
       with hold buffers apart
     - runs r18 and r19: cells and power by kind, before and after
   * - R6-1
     - the derivative's draft started at about 69 % of its core against the
       specification's 62 % and did not say so
     - serious
     - the slot is 2,340 x 1,680 um, which starts at about 66 %; the plan
       says that the 62 % rule sized the first slot, that the derivative's
       slot sets its outline, and that no function, memory or margin is cut
     - floorplan check of the derivative (65.8 % at the floorplan, die in
       the slot); the floorplan trials of run r20
   * - R6-2
     - the draft delivered only revision B's function, while the late change
       still awaits approval and the base must ship without it
     - serious
     - a base revision with both spare provisions and a revision B wired
       from its spares by metal alone
     - runs r21, r22 and r24: revision B of the derivative wired with no
       cell added, moved or resized, frozen check, base-layer XOR, proof and
       command traces passed; after the bound registers' clock gate moved up
       the base's routed tree, both revisions give ``SIGNOFF PASS`` (run r24)
   * - R6-3
     - the turned trajectory banks land on release 1.2's congestion hotspot
       and on the band of the model evaluator's worst paths
     - serious
     - guides at the derivative's mean density; regions for the port
       registers and the model sequencer were tried and dropped because they
       routed worse; T0 turned to face the QP unit and the port registers
     - run r20: the trial gate, with global-route figures, congestion maps,
       placed slack and detailed-route results of each trial
   * - R6-4
     - T1 turned R270 west of the south pin channel faces its pins into a
       40 um channel, far from its capture registers
     - moderate
     - each turned bank faces the open rows of the centre column: T0 R270 at
       the east end, T1 R90 at the west end
     - floorplan check (orientation, pin-facing strip of 100 um, capture
       registers within 120 um of the pin edge), seen to fail on T0 turned
       toward its channel; sign-off setup on the bank read paths
   * - R6-5
     - the fallback named the die-area goal, which passes by construction,
       and no exit for congestion, routing or timing
     - moderate
     - the trial is the gate, every failing check stays listed with its
       figure and cause, and after three attempts the integration notes say
       what the block needs
     - README and ``signoff/pending`` at each landing
   * - R6-6
     - the plan gave the block the whole 3 % IR-drop limit
     - minor
     - the block's drop adds to the chip grid's, and the integration notes
       state the block's share for both outlines
     - IR figures of each design against the share in the integration notes
