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
