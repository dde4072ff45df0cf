r18: power recovery, analysis and trial layouts
===============================================

Release 1.1 draws 86.13 mW on the sustained workload. This run records where
that power goes, why the flow's timing disagreed with sign-off's, and the four
trial layouts that led to the settings of release 1.2 (run r19). Each trial
was built by ``make eco FLOW_THREADS=8`` in a clone of the commit named, and
judged by sign-off's power check (``signoff run signoff/palila_nmpc.toml
--only power``) on its routed layout. The breakdowns come from
``scripts/power_breakdown.py`` on sign-off's ``power/instances.tsv``.

Where the power goes in release 1.1
-----------------------------------

Release 1.1 was rebuilt from commit 155906f and gave 86.13 mW, as in run r17.
The flops were traced to their clock roots through the tree in the routed DEF:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
     - internal mW
   * - flops behind a clock gate
     - 13,691
     - 22.09
     - 20.42
   * - clock tree buffers
     - 5,636
     - 18.26
     - 7.99
   * - flops on the ungated tree
     - 2,215
     - 17.29
     - 15.92
   * - other logic
     - 67,199
     - 12.06
     - 4.56
   * - repair buffers (names rebuffer, fanout, load_slew, input, output)
     - 24,255
     - 8.83
     - 1.34
   * - SRAM macros
     - 14
     - 5.15
     - 5.11
   * - spare cells
     - 1,952
     - 1.69
     - 1.57
   * - clock gates
     - 235
     - 0.66
     - 0.57
   * - hold buffers
     - 915
     - 0.09
     - 0.05

The ungated flops were the lanes' multiplier and adder stages (1,332 flops,
about 10.4 mW), the west pin register (192 flops, 1.04 mW), and 32-bit
registers of the port unit and the sequencer at about 0.21 mW each. A flop
that is never enabled still drew about 2 uW when its D input moved: the 16
words of the inbound packet store read 1.9 to 2.1 uW a flop, because the
north pin register in front of them loaded the pins in every cycle.

The clock tree's 4,440 leaf buffers drive 3.7 sinks on average (leaves of
one sink: 419, of six: 596). A trial with leaves of eight sinks and 100 um
(commit 5847560 with ``CTS_CLUSTER_SIZE = 8``, ``CTS_CLUSTER_DIAMETER = 100``)
cut the tree to 3,766 buffers, but the leaves became drive 4 and the tree
drew 18.58 mW against 18.26 mW, with the skew up from 0.452 to 0.523 ns. The
leaf rule of release 1.1 was kept.

Flow against sign-off on the same paths
---------------------------------------

Sign-off's worst setup path in release 1.1 runs from ``u_sbank_1.read_data[1]``
to ``u_model.u_datapath.mul_b[1]`` at +0.067 ns, where the flow's timing
stage read +0.275 ns. The 5% derates are in the flow's constraints already
(``constraints/common.sdc``, written into every stage's SDC), so the derate
does not explain the gap. The flow's timing was then redone on the same
routed database for sign-off's 400 worst setup endpoints:

.. list-table::
   :header-rows: 1

   * - parasitics in the flow's timing
     - flow minus sign-off, 400 worst endpoints
     - read_data[1] to mul_b[1]
   * - the router's extraction, capacitance x1.12 (release 1.1)
     - -0.077 to +0.212 ns, median -0.003 ns
     - +0.247 ns
   * - the same with Via3 at the kit's 20 ohm (the LEF gives 0.68 ohm)
     - -0.080 to +0.195 ns
     - +0.240 ns
   * - sign-off's own SPEF read into the flow's timer
     -
     - +0.067 ns
   * - the open extractor with the kit's via resistances (``flow/extract_signoff.tcl``)
     - -0.012 to +0.002 ns, median -0.001 ns
     - +0.067 ns

The timer agrees once it reads sign-off's parasitics, so the gap is in the
extraction. The router's extractor reads the long trunk nets of the clock tree
and the 115 fF and 122 fF nets of that path lighter than sign-off's, and the
launching clock came 0.09 ns late at sign-off. The timing ECO now writes the
routed DEF, extracts it with the open extractor as sign-off does and times
on that, so its repair works on the paths that sign-off reports. With that,
the repair on estimates before routing keeps 0.1 ns instead of 0.2 ns.

Repair buffers
--------------

The logs of release 1.1 give the buffers by step. Synthesis leaves 7,155
buffers, mostly for the kit's fanout limit of 8, which sign-off holds on every
net. The floorplan step takes 4,555 of them out and puts 4,444 back, and global
placement takes out 3,801. Repair of slew, capacitance and fanout after
placement inserted 2,227 buffers in 2,030 nets for 66 violations. The rest of
those nets were buffered by the router's own rules for crosstalk ahead of
resets and into macros (84 and 197 nets) and for nets near their limits (42
nets), which no sign-off limit asks for; no setting of the router was found
that turns these off, so they stay. Setup repair after the tree saw 11,704
endpoints under its margin of 0.2 ns and inserted 5,179 buffers, and repair
after global routing another 3,422. Lowering that margin to 0.1 ns (trial t1)
left 5,515 endpoints under it and 3,913 buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power
     - notes
   * - t0
     - release 1.1's RTL, die-wide spare gates tied low, leaves of 8
     - 84.93 mW
     - spare cells 1.69 to 0.44 mW; tree 18.58 mW (leaf rule not kept)
   * - t1 (b4bf66c and flow)
     - port unit and sequencer gated, repair margin 0.1 ns, timing ECO on
       sign-off's extraction
     - 78.33 mW
     - ungated flops 17.3 to 13.5 mW, gated flops 22.1 to 21.2 mW; ECO from
       -0.368 to +0.192 ns (2,004 cells added)
   * - t2 (7d74904)
     - lanes and hub gated as well
     - 66.27 mW
     - ungated flops 1.66 mW (274 left), tree 13.45 mW; sign-off setup
       +0.110 ns, hold +0.051 ns, electrical and clocks passed
   * - t2, constrained check
     - die-wide spare gates tied low
     - failed
     - 127 scan inputs behind the spare flops unconstrained in func and shift

Trial t2 failed sign-off's ``constrained`` check::

    FAIL  constrained  17 of 19 items passed, 471 s
            fail endpoints/func: 127 endpoints are unconstrained: u_condense.operand_value[18]$_DFF_P_/SCD, ...
            fail endpoints/shift: 127 endpoints are unconstrained: ...

Each of these scan inputs follows a die-wide spare flop in its chain. With the
spare gate's enable on a tie-low cell, sign-off's timer stops the clock at the
gate in functional mode, and in shift mode its constant propagation sets the
gated clock to 0 although the test enable is 1, so the flop launches nothing
in either mode. The gate's enable is now the spare flop's own output (D is
tied low), which closes the gate at the first edge in silicon and leaves the
timer a clock. On t2's database with that connection the timer found no
unconstrained endpoint in either mode, the gating checks on the spare gates
met setup and hold, and the scan input behind ``spare_grid_9_5_flop`` was
timed in both modes (+0.41 ns hold). The timing ECO's repair stopped at
+0.182 ns and the reroute took it to +0.108 ns in t2, so it now aims at
0.25 ns.

The trial t2 layout was also rebuilt at four threads by a call with another
thread count, which the stage stamps count as a change. The sign-off timing
figures above are of that layout; the power figure is of the eight-thread
one.

Not run in this record: revision B on the trial bases (run r19 has it), DRC
with the extra rules (run r19).
