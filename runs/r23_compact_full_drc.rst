r23: full DRC of the derivative, and proofs of three mutant survivors
=====================================================================

Run r22 left the DRC deck's extra rules unrun to the end on both derivative
GDS files. This run makes that check on the layouts of run r22, with the
machine to itself, and answers the mutant survivors that the clean build of
run r22 listed without analysis.

Full DRC
--------

``make drc-full OUTLINE=compact DRC_CONFIGS="palila_nmpc_compact
palila_nmpc_compact_eco"`` ran both designs side by side and nothing else.
The GDS files are those of run r22's working build, whose routed DEFs have
the SHA-256 sums of the clean build (base ``6ddd543b...``, revision B
``db77b3df...``) and whose GDS ``strmcmp`` found equal to the clean build's.
This time the sign-off command split the extra rules into six parts and ran
up to four at once for each design, where run r22's attempt had one job. Both
designs passed with no marker in any part (main tables, wells, front end,
back end and the six parts of the extra rules)::

    PASS  drc          3 of 3 items passed, 4404 s      (palila_nmpc_compact)
    PASS  drc          3 of 3 items passed, 4361 s      (palila_nmpc_compact_eco)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    Number of DRC errors for maximum rule set: 0        (each extra part, both designs)

The longest part took 4,100 s at 5.2 GB. Both runs together took 1 h 13 min
of wall time and at most 36 GB of the machine's 47 GB in use, against the
3 h 21 min and the out-of-memory stop of run r22, when the job ran beside the
clean build's sign-off runs.

Not run: the deck's density rules, since the block carries no metal fill and
fill is left to the chip, and the kit's stricter antenna deck. The SRAM
macros are black boxes to the deck.

Mutant survivors
----------------

The clean build's mutant draws (run r22) let through three mutants that the
verification notes did not yet explain: the QP stage adder's stage-2 load
enable held at 1 (base draws), the QP stage multiplier's stage-1 load enable
held at 1 (revision B's draws), and revision B's ``high_change`` register in
``qp_steer_bounds`` without its reset. Revision B's draw over all modules
catches 26 of 30, near the limit of 85 %.

In the QP stage neither unit has stage clock gates, so each stage register
loads on the previous stage's valid. A stage that also loads in idle cycles
is never read then, because the next stage loads only on the valid that
follows a real load. ``make mutant-proofs`` (now in ``make test`` and in
``make signoff``'s own checks) proves it with SymbiYosys and ABC's PDR on a
miter of each unit against its mutant copy. The outputs are compared in every
cycle after reset, the result from the first valid result on, and the data
registers start unknown in both copies::

    SBY [stage_load_add_load_2] DONE (PASS, rc=0)
    SBY [stage_load_mul_load_1] DONE (PASS, rc=0)
    SBY [stage_load_add_load_2_early] DONE (FAIL, rc=0)    (expected)

The third task loads the adder's second stage on the input valid, one cycle
early, and must fail: its counterexample breaks the result comparison at the
first step. The target failed (exit 2) when the multiplier's task was given
that early-load edit, and when an edit did not match its source line
(``edit not applied: fp_mul_load_1``). A stage-3 load enable held at 1 was
also tried as a bad input and proved equal, since stage 3 only recomputes
the held stage-2 value, so it could not serve.

The ``high_change`` register differs only up to the first clock edge after
reset ends, and the clamp's result is taken only with the stage-3 valid of an
element, which needs at least three cycles after reset. No case of the bench
can kill it, and the bench is locked in this release. The reasoning is in the
verification notes and is not backed by a proof.

Base worst path
---------------

The derivative's base signs off at +0.097 ns against release 1.2's
+0.208 ns. Its worst path, read from the clean build's sign-off report at
the slow corner (run r22), launches at ``u_model.u_sequencer.word[0]`` and
ends at ``u_model.u_lane_seq.operand_value[4]``::

    2.2172 ^ u_model.u_sequencer.word[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    5.3955 v _113129_/Y (sg13g2_nand4_1)     0.7294   41.9 fF  slew 0.78
    6.3943 ^ _113130_/Y (sg13g2_nor4_2)      0.9987   59.9 fF  slew 0.88
    7.3155 v _126003_/Y (sg13g2_nand2_2)     0.9212  126.7 fF  slew 0.73
    7.9276 v u_model.u_lane_seq.operand_value[4]$_DFFE_PN0P_/D
    8.4710 ^ ...operand_value[4]$_DFFE_PN0P_/CLK (capture edge at 6.45 ns)
    0.1130   clock reconvergence pessimism
    0.3598   library setup time
    0.0966   slack (MET)

The launch clock arrives 0.197 ns after the capture clock (2.217 against
2.020 ns) below the model's unit gate, and the reconvergence credit returns
0.113 ns of it, so the tree costs the path about 0.08 ns. The larger cost
is three weak gates, which take 2.65 ns of the 5.71 ns of data path. The
word register stands at (1,601, 1,157) um and the lane sequencer's operand
register at (1,152, 1,221) um, along the foot of T0's keep-out. The NOR4
sits 114 um east of the NAND4 that drives it, and the drive-2 NAND2 drives
127 fF over about 280 um west to the lane sequencer. The timing ECO on the
routed base (its log, ``6_eco.log``) found this endpoint at -0.328 ns, sized
143 cells and reached +0.060 ns against its aim of +0.25 ns, and then
stopped, since further sizing steps gained less than they cost. After the
wires were routed again it read +0.096 ns, as sign-off does. Closing the gap to
+0.208 ns would need these gates sized or the lane sequencer's operand
select placed beside the model sequencer, which changes the base and so both
revisions. It was not tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run r22
     - this run
   * - extra rules, derivative base
     - stopped by memory after 3 h 21 min
     - pass, 0 markers, 4,404 s
   * - extra rules, derivative revision B
     - stopped after 47 min
     - pass, 0 markers, 4,361 s
   * - mutant survivors without analysis
     - 3
     - 0 (two proved equal, one argued)

Revision B's setup miss of 0.010 ns (run r22) is unchanged, since neither
layout was touched.

CI at the last landing (commit 7f552eb) passed in 2,406 s. ``.ci/run`` was
rehearsed on a clean clone of commit cf8fdfb with an empty HOME, mutant
proofs included, and passed in 43 min 26 s. The later commits change the
README, the run records and one comment of the proof job, after which
``make mutant-proofs`` passed again.
