r19: release 1.2, power recovery of both revisions
==================================================

Release 1.2 gates every register group of 8 bits or more that release 1.1
left on the ungated tree, gives busy gated groups of the lanes and the hub
finer enables, stops the die-wide spare flops in functional mode, rebuilds
the clock tree with the new gates and times the last repair on sign-off's
extraction (run r18). Function, clocks, modes, ports, pins, macros and outline
are those of release 1.1, and the locked bench and its vectors are unchanged,
so the sustained workload is the one that gave release 1.1's 86.13 mW.

Layout trial and revision-B trials
----------------------------------

Before the repair settings were fixed, revision B was made from the spares of
each new base layout (finding R5-4), in a clone of the commit under test:

.. list-table::
   :header-rows: 1

   * - base
     - revision B
     - result
   * - first 1.2 base (commit 7d74904 plus the spare gate's enable on its flop)
     - index tap chosen on a net that already had 8 inputs
     - stopped: ``net net35418 keeps more than 8 inputs besides the cone``;
       the tap now passes over full nets (commit 572085b's parent)
   * - same base
     - 0 cells changed, 173 spares and 6 diodes
     - clock check failed on both revisions: 1.546 to 2.159 ns, skew
       0.613 ns; the spare flops' leaves came 0.14 ns earlier when routed
       than the tree's estimate, so the window of the early leaves went from
       0.5 to 0.4 ns
   * - second 1.2 base
     - 0 cells changed, 165 spares and 6 diodes, EQUIVALENT, 17 chains,
       traces of both workloads equal to release 1.1's patched RTL
     - sign-off setup +0.040 ns, hold +0.058 ns; with revision B's ECO on
       sign-off's extraction too, the same base gave +0.047 ns at the ECO's
       own reading

Power
-----

Sign-off's power check of the release layout, broken down by
``scripts/power_breakdown.py`` (cells counted by kind from the same report,
hold buffers apart, fill and decap cells left out):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1 cells
     - release 1.1 mW
     - release 1.2 cells
     - release 1.2 mW
   * - flops behind a clock gate
     - 13,691
     - 22.09
     - 15,632
     - 25.87
   * - flops on the ungated tree
     - 2,215
     - 17.29
     - 274
     - 1.66
   * - clock tree buffers
     - 5,636
     - 18.26
     - 5,692
     - 13.55
   * - other logic
     - 67,199
     - 12.06
     - 63,827
     - 11.22
   * - repair buffers
     - 24,255
     - 8.83
     - 22,540
     - 7.19
   * - SRAM macros
     - 14
     - 5.15
     - 14
     - 5.15
   * - clock gates of the RTL
     - 235
     - 0.66
     - 346
     - 1.04
   * - spare cells
     - 1,952
     - 1.69
     - 1,952
     - 0.43
   * - hold buffers
     - 915
     - 0.09
     - 783
     - 0.06
   * - tie, tap and antenna cells, spare ties
     - 3,328
     - 0.00
     - 3,355
     - 0.00
   * - total
     - 119,440
     - 86.13
     - 114,415
     - 66.17

The estimate per measure before the RTL changed (finding R5-1, from the
workload's enables) was about 4.1 mW for the port unit and the sequencer,
6.5 mW for the lanes and the hub and 0.9 mW for the spare flops. The measured
saving is 20 mW, more than the clock pins alone, because a gated group also
stops moving the D inputs of the registers behind it: the inbound packet store
behind the north pin register and the capture register behind the west pin
register, for example. The flops that remain on the ungated tree are groups
under 8 bits (valids, the hub's queue counts and pointers) and the 10-bit
synchronizer stages, which must sample in every cycle. The lanes' stage
registers are enabled in 87% of the cycles on lanes 0 to 2, so the flops
behind gates draw more than in release 1.1, where 1,332 of them counted as
ungated.

The clock tree has 5,692 buffers, 4,477 of them leaves with 3.7 sinks on
average, and 519.5 mm of routed clock wire (512.7 mm in release 1.1). Its
buffers draw 13.55 mW against 18.26 mW, since the leaves behind closed gates
stop.

Timing
------

The timing ECO on sign-off's extraction repaired the base from -0.614 ns of
TNS after routing to +0.209 ns of setup and +0.058 ns of hold at its own
reading, and sign-off read +0.208 ns and +0.058 ns. Release 1.1's worst path
(``u_sbank_1.read_data[1]`` to ``u_model.u_datapath.mul_b[1]``) is gone: the
mul_b paths are at about +0.21 ns in both readings. The new gates' enables
meet the gate's setup at both corners (sign-off's gating items), including the
two pin enables, ``state_valid`` and ``pkt_in_valid``, which are timed against
the gate's clock within the west and north input budgets.

Full DRC
--------

``make drc-full`` ran the kit's deck with the extra rules on the GDS of both
revisions of the trial build, whose DEFs have the same SHA-256 as this
build's and whose GDS files ``strmcmp`` finds equal to this build's (the
files differ only in their time stamps; ``strmcmp`` found the two revisions'
GDS different, as it must). The revision-B run was stopped once by the
machine's memory and run again alone through the same written configuration
(``signoff run build/drc_full/palila_nmpc_eco_drc.toml --only drc``). Both
passed with no marker in any part of the deck (main tables, wells, front end,
back end and the six parts of the extra rules)::

    PASS  drc          3 of 3 items passed, 7151 s      (base revision)
    PASS  drc          3 of 3 items passed, 7944 s      (revision B)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    Number of DRC errors for maximum rule set: 0        (each extra part, both revisions)

The same deck with the extra rules was also run on release 1.1's base GDS
(rebuilt from commit 155906f): no marker, 96 min. The density rules were not
run, since the block carries no metal fill and fill is left to the chip.

Release build
-------------

Commit 9a07b06 was cloned into an empty folder, with the locked limits beside
the clone so that the lock check applied, and ``make signoff
FLOW_THREADS=8`` built both revisions from an empty build folder in 76 min
57 s. Every step passed, and both sign-off runs gave their verdict::

    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs (``signoff run CONFIG --release``, each with its own
``--out``) were made in the clone on that build, one after the other::

    SIGNOFF PASS palila_nmpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS palila_nmpc_eco: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves the DRC deck's extra rules out, so they
were run on their own (below). The hand-off views of both revisions were
written by the same build.

An earlier clean build of commit bf0071c passed every own check and gave
``SIGNOFF PASS palila_nmpc``, but revision B failed sign-off's record check::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 11112, recorded as 11080 (within 0.02)

The exception coverage of revision B had not been recorded for the 1.2
layout, because the trial's record run of revision B was stopped twice by the
machine's memory while the full DRC ran beside it, and the third run left the
exceptions check out. The 32 new endpoints are the new clock gates' enables
under the test-mode and reset bounds. The figure was recorded (``signoff run
signoff/palila_nmpc_eco.toml --record --only exceptions``) and the build was
made again from a new clone.

Both builds gave the same base and revision-B DEFs by SHA-256 as the trial
build, and the same figures:

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - base revision
     - revision B
   * - setup, slow corner, func / shift
     - +0.208 / +1.050 ns
     - +0.049 / +1.032 ns
   * - worst setup path
     - ``u_model.u_sequencer.word[129]`` to ``u_model.u_datapath.mul_b[5]``
     - ``u_port.u_regs.step_cfg[26]`` to ``u_qp.u_stage.tbank0_data[26]``
   * - hold, fast corner
     - +0.058 ns
     - +0.058 ns
   * - worst gating check, func (setup slow, hold fast)
     - +0.329 ns, +0.166 ns
     - +0.327 ns, +0.166 ns
   * - pin-enabled gates, setup at the slow corner
     - ``state_valid`` +0.804 ns, ``pkt_in_valid`` +3.677 ns
     - the same
   * - power, sustained workload
     - 66.17 mW
     - 66.18 mW
   * - IR drop, VDD / VSS
     - 0.044 % / 0.044 %
     - 0.044 % / 0.044 %
   * - clock slew at the registers, typical corner
     - 64.6 ps
     - 64.6 ps
   * - port skew, clk_core, slow corner
     - 0.094 ns
     - 0.093 ns
   * - insertion and skew at every flop and SRAM clock pin (own script)
     - 1.677 to 2.170 ns, 0.493 ns
     - 1.677 to 2.170 ns, 0.493 ns
   * - synthesized cells, placed cells (fill not counted)
     - 88,904, 114,401
     - 89,337 (patched RTL), 114,401
   * - revision B
     -
     - 0 cells added, moved or resized; 165 spares and 6 spare diodes
       wired; 342 nets rerouted

Own checks of the build, each passed::

    XPROP PASS 2000 cycles
    SCAN PASS 17 chains, 2036 shift cycles                (both revisions)
    insertion 1.677 to 2.170 ns, skew 0.493 ns            (both revisions)
    floorplan check: passed
    Verdict: EQUIVALENT (exit 0)                          (both revisions)
    TRACE PASS: 207414 cycles, 4 commands, equal cycle for cycle
      (RTL against netlist, and RTL and netlist against release 1.1's RTL
       on both workloads, for each revision)
    TRACE PASS: equal for 103170 cycles, up to command 2 in cycle 103170, which differs:
      revision B beca240dbd4ccccd, base becab241bdcccccd
    BENCH FAIL ... run halved_steering: step 1, flag 0 set  (the halving run on the base RTL)
    ECO CELL COUNT PASS: 0 cells changed, limit 0
    9 layers compared, 0 differ
    BASE LAYERS PASS

Hand-off views
--------------

The views of both revisions were read back. At the smallest input slew and
load of each table:

.. list-table::
   :header-rows: 1

   * - figure
     - base slow
     - base fast
     - B slow
     - B fast
   * - ``cmd_valid`` after ``clk_core``, early and late
     - 3.79, 4.79 ns
     - 1.44, 1.87 ns
     - 3.79, 4.79 ns
     - 1.44, 1.87 ns
   * - ``pkt_out_valid`` after ``clk_fabric``, early
     - 2.25 ns
     - 0.93 ns
     - 2.25 ns
     - 0.93 ns
   * - minimum period of ``clk_core``
     - 6.25 ns
     - 2.52 ns
     - 6.45 ns
     - 2.60 ns

The late ``cmd_valid`` arc runs through the core reset's tree into the pin's
reset mask, as in release 1.1 (4.32 ns there).

Not run or not met
------------------

The DRC deck's density rules and the kit's stricter antenna deck were not run.
Revision B's setup margin is thin (+0.049 ns on a bound register into the
projection stage's bank write data). The placed cell count, 114,401, is above
the plan's about 110,000. (This record and the README gave 115,252 until run
r22, which counted 114,401 standard cells, fill and SRAMs left out, in this
layout's DEF and in sign-off's placed-cell figure; no source of the old
figure was found.)
