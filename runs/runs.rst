Runs
====

One row per run that decided something. Timing is at the slow corner for
setup and the fast corner for hold, with 5% derates and the specification's
uncertainty. "Placed" figures are the router's estimate with ideal clocks;
"sign-off" figures come from the sign-off command on the extracted layout.
Each run has its own record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 12 10 10 8 16 10

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - cells
   * - r01
     - synthesis
     - +0.10 (estimate)
     -
     -
     -
     -
     - 2.06 mm2 of cells
     - 130,201
   * - r02
     - placement, first-estimate core
     - -0.33 placed
     - -1.51
     - -0.14
     -
     -
     - 67.5% at floorplan
     - 146,664
   * - r03
     - routing, core at 62%
     - -0.53 placed, -0.238 sign-off
     - -18.82 placed
     - +0.014 sign-off
     - 0
     - 0
     - 62.0% at floorplan
     - 146,334 placed
   * - r04
     - routing, 0.2 ns setup margin
     - -0.566 sign-off
     - -2.98 sign-off
     -
     - 0
     - 0
     - 62.0%
     -
   * - r05
     - routing and timing ECO
     - -0.04 placed, -0.205 to +0.131 sign-off
     - -1.21 to 0 sign-off
     - +0.030 to +0.063 sign-off
     - 0
     - 0
     - 62.0%, 2.66 mm2 of cells
     - 163,770 placed
   * - r06
     - full sign-off after the packet-path fix
     - +0.103 sign-off
     - 0
     - +0.053 sign-off
     - 0
     - 0
     - 62.0% at floorplan, 2.64 mm2 of cells
     - 161,789 placed
   * - r07
     - synthesis at four lanes
     -
     -
     -
     -
     -
     -
     - 92,212
   * - r08
     - routing and timing ECO, four trials of the guides
     - +0.125 to +0.208 sign-off (-0.036 in trial 3)
     - 0 (trial 4)
     - +0.029 to +0.040 sign-off
     - 0.9 % of the die over reduced capacity, no edge short
     - 0
     - 62.2 % at floorplan
     - 115,829 placed
   * - r09
     - whole sign-off, SIGNOFF PASS
     - +0.208 sign-off
     - 0
     - +0.040 sign-off
     - as r08
     - 0
     - 62.2 % at floorplan, 1.95 mm2 of cells
     - 115,829 placed
   * - r10
     - functional ECO on the r09 layout, three trials
     - -0.644, -3.024, +0.088 sign-off (trial C)
     -
     - +0.040 sign-off (trial C)
     -
     - 0 (trial C)
     - 327, 164 and 244 cells changed (limit 250)
     -
   * - r11
     - functional ECO within the fanout limit, whole sign-off of revision B
     - +0.058 sign-off
     - 0
     - +0.040 sign-off
     - incremental, 50 and 30 before rerouting (end not reported)
     - 0
     - 172 cells changed (limit 250), 1.95 mm2 of cells
     - 116,015 placed
   * - r12
     - release 1.0: both revisions from a clean checkout, sign-off and release runs
     - +0.208 base, +0.058 revision B, sign-off
     - 0
     - +0.040 sign-off, both
     - as r08 and r11
     - 0
     - as r09 and r11
     - 115,829 and 116,015 placed
   * - r13
     - release 1.0.1: both revisions from a clean checkout, sign-off and release runs
     - +0.208 base, +0.058 revision B, sign-off
     - 0
     - +0.040 sign-off, both
     - as r08 and r11
     - 0
     - as r09 and r11
     - 115,829 and 116,001 placed
   * - r14
     - spare-cell base (trials 1 to 5) and revision B from spares (three attempts), detailed route and partial sign-off
     - base +0.160, revision B -0.359 (metal only) and -0.295 (placement fallback), router extraction
     - base 0; revision B -19.1
     - revision B: no register input short of 0.02
     - no gcell edge short of tracks
     - 0
     - 2,570 spare cells (2.2 % of the placed cells)
     - about 118,400 placed
   * - r15
     - spare-cell base with early leaves; revision B from spares; sign-off of both (revision B's ended early)
     - +0.066 base and revision B, sign-off
     - 0
     - +0.034 sign-off
     - no gcell edge short of tracks
     - 0
     - 2.00 mm2 of cells, base layers of both revisions equal
     - 119,706 placed
   * - r16
     - spare-cell base with a skew floor for the early leaves (two layouts); revision B from spares (three attempts on the first); sign-off of both on the second
     - +0.067 base, +0.046 revision B, sign-off (first layout: +0.072 and +0.065, electrical failed)
     - 0
     - +0.047 sign-off, both
     - no gcell edge short of tracks
     - 0
     - 1.99 mm2 of cells, 0 ECO cells, base layers of both revisions equal
     - 119,426 placed
   * - r17
     - release 1.1: both revisions from a clean checkout, sign-off and release runs
     - +0.067 base, +0.046 revision B, sign-off
     - 0
     - +0.047 sign-off, both
     - as r16
     - 0
     - as r16
     - 119,426 placed
   * - r18
     - power recovery: release 1.1 rebuilt and broken down, same-path
       comparison with sign-off, trials t0 to t2 to the route and sign-off's
       power check
     - +0.110 sign-off (t2)
     - 0
     - +0.051 sign-off (t2)
     - not read
     - 0 (router)
     - 86.13 mW (1.1) to 66.27 mW (t2) on the workload
     - 116,233 placed (t2)
   * - r19
     - release 1.2: both revisions from a clean checkout, sign-off, full DRC
       and release runs
     - +0.208 base, +0.049 revision B, sign-off
     - 0
     - +0.058 sign-off, both
     - no gcell edge short of tracks
     - 0, also with the extra rules
     - 1.94 mm2 of cells, 66.17 and 66.18 mW, 0 ECO cells
     - 114,401 placed
   * - r20
     - compact derivative: floorplan trials t1, t2 and e1 to e6 through
       global and detailed routing
     - +0.16 placed (e5, functional constraints)
     - 0.00 placed (e5)
     -
     - e5: 113 % tightest area, 2.4 % of the die above 100 % (release 1.2:
       111 %, 0.8 %)
     - 0 (router, every routed trial)
     - 65.8 % at the floorplan
     - 88,904 synthesized
   * - r21
     - compact derivative: base to GDS and sign-off, two revision-B trials;
       release 1.2 rebuilt bit for bit
     - +0.063 base sign-off; revision B -0.236 sign-off
     - 0 base; -6.873 revision B
     - +0.051 sign-off (base)
     - no gcell edge short of tracks
     - 0 (router and main deck)
     - 69.7 % after routing, 65.35 mW
     - 113,590 placed
   * - r22
     - compact derivative: T0 write guide and buffered reset for revision B,
       base and revision B to GDS and sign-off; clean build of all four
       designs
     - +0.097 base sign-off; revision B -0.010 sign-off
     - 0 base; -0.013 revision B
     - +0.053 sign-off (base)
     - 116 % tightest area, 2.7 % of the die above 100 %
     - 0 (router and main deck)
     - 70.2 % after routing, 67.68 mW
     - 114,569 placed
   * - r23
     - compact derivative: DRC deck with the extra rules on both GDS files of
       run r22
     - unchanged (r22)
     - unchanged (r22)
     - unchanged (r22)
     - unchanged (r22)
     - 0 (main deck and extra rules, both designs)
     - unchanged (r22)
     - 114,569 placed
   * - r24
     - compact derivative: steering bound registers' clock gate moved up the
       routed tree in the timing ECO (third of three attempts), base and
       revision B to GDS and sign-off
     - +0.097 base and revision B sign-off; revision B's cone +0.136
     - 0
     - +0.034 sign-off (base), +0.033 (revision B)
     - 116 % tightest area, 2.7 % of the die above 100 %
     - 0 (router, main deck and extra rules, both designs)
     - 70.5 % after routing, 67.67 mW
     - 114,568 placed
   * - r25
     - port repair and clock check at the slow corner's extraction; all four
       designs from synthesis to GDS and sign-off (one relayout of the
       release outline after a floorplan-check failure); clean build of
       release 1.4
     - release +0.180 base, +0.090 revision B; compact +0.066 base, +0.066 revision B
       (sign-off)
     - 0
     - +0.060, +0.060, +0.047, +0.047 sign-off
     - release 110 %, 1.2 %; compact 116 %, 2.9 %; no gcell edge short of
       tracks
     - 0 (router and main deck, all four)
     - release 65.5 % after routing, 64.92 mW; compact 70.2 %, 66.45 mW
     - 114,305 and 114,579 placed
