r06: first full sign-off run
============================

After the packet-path fixes that the testbench asked for, the whole flow was
rebuilt from the RTL (synthesis, floorplan, placement, tree, routing, timing
ECO, GDS in about 5 minutes on 8 threads) and the sign-off command ran every
check (``signoff run signoff/palila_nmpc.toml``, 25 minutes with 10 cores).
28 checks passed; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge. Two failed::

    FAIL  mutants  1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ERROR record   runs/signoff.csv has no row for palila_nmpc: run once with --record

The control-logic draw was caught at 85% (17 of 20). Of the five survivors in
the general draw, two break behaviour that the specification states and the
bench did not pin down (a ``REFERENCE`` applied while waiting after a step
must not restart from the warm start; the memories must keep their contents
through a core reset), so the bench gets those cases. The others are a
register-file read bit of lane 7's port A, a lookahead bit of the condensing
sequencer's program counter, an unused tag bit of a hub queue and a missing
reset of a request register whose first write is overwritten.

With the two bench cases added, the mutant check (``--only mutants,bench``)
catches 26 of 30 in the general draw and 17 of 20 in control logic, and
passes. The survivors that stay are the four named above (the memory-contents
case did not catch the unreset request register, whose stray write at
power-up comes before the test's own writes) and three in control logic: a
stage valid of the QP stage's multiplier feeding only a sticky bit, the hub
queue flush condition during the model and condensing phases, and the
decoder's memory-bank select. They are weaknesses of the bench, not faults
that a run shows.

.. list-table:: Main figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func / shift
     - +0.103 / +0.705 ns
   * - hold slack, fast corner, func / shift
     - +0.053 / +0.053 ns
   * - clock latency and skew (sign-off, registers only)
     - 1.92 ns, 0.288 ns
   * - clock slew at the typical corner
     - 58.7 ps
   * - port skew
     - 0.065 ns
   * - power on the workload
     - 131.8 mW (26.6 mW clock, 9.8 mW macros)
   * - static IR drop
     - 0.044% (0.53 mV)
   * - cells: synthesized / placed
     - 132,831 / 161,789
   * - utilization, cells and macros over the core
     - 65.3% after routing (62.0% at the floorplan)
   * - step cycles on the workload
     - 27,314
   * - coverage of lines and branches
     - passed (at least 90%)

DRC ran the kit's main rules (the extra rules are off above 10,000 cells, and
density was not checked), and LVS took the SRAMs as the kit's black boxes.
The own checks on the same layout: ``clk_core`` reaches every flop and SRAM
clock pin in 1.71 to 2.03 ns at the slow corner (skew 0.32 ns, limits 3.0 and
0.6 ns), the scan run shifts through all 17 chains, and the equivalence
check proves the ECO's netlist equal to the RTL with scan held off.
