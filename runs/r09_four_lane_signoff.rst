r09: whole sign-off of the four-lane block
==========================================

The committed four-lane RTL went through the whole flow from a fresh build
folder (synthesis to GDS in about 4 minutes on 8 threads), and then through
the whole sign-off command (``signoff run signoff/palila_nmpc.toml -j 10
--record``, 23 minutes). It passed every check that applies::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ...
    SIGNOFF PASS palila_nmpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` does not apply to a run that writes ``runs/signoff.csv``, which
this run did. A first pass of the layout checks on the same netlist (before
the fix below) had failed four checks on one cause: the spare-cell step named
each tie net after its tie cell, which the sign-off netlist reader refuses::

    ERROR rtl  ... Cannot add cell `\tie_spare_flag_high_0' because a signal
               with the same name was already created
    FAIL  parasitics  24 of 116502 loaded nets have no or partial parasitics:
               tie_spare_flag_high_0, tie_spare_flag_low_0, ...

The same layout also failed the project's scan shift on chains 2, 9 and 10,
because the test read the chain lengths of the stitching step and the spare
flops had lengthened those chains by 2, 1 and 5 flops. The tie nets were
renamed and the placement step now reports the chain lengths with the spares
in; after that rebuild every check passed.

.. list-table:: Main figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func / shift
     - +0.208 / +0.980 ns
   * - hold slack, fast corner, func / shift
     - +0.040 / +0.040 ns (slow corner +0.216 ns)
   * - clock latency and skew (sign-off, registers)
     - 1.93 ns, 0.341 ns
   * - clock slew at the typical corner
     - 63.0 ps
   * - port skew
     - 0.135 ns
   * - power on the workload
     - 83.5 mW (18.2 mW clock, 5.2 mW macros)
   * - static IR drop
     - 0.039 % VDD, 0.044 % VSS (0.53 mV)
   * - cells: synthesized / placed
     - 92,198 / 115,829
   * - utilization, cells and macros over the core
     - 62.2 % at the floorplan, 65.9 % after routing
   * - step cycles on the workload
     - 51,922
   * - mutants caught, general / control draw
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.45 % / 98.75 %

The project's own checks on the same layout: ``clk_core`` reaches every flop
and SRAM clock pin in 1.702 to 2.006 ns at the slow corner (skew 0.304 ns,
limits 3.0 and 0.6 ns), the scan shift passes through all 17 chains, the
four-state reset check passes, the floorplan check passes, the equivalence
check proves the final netlist equal to the RTL with scan held off, and the
command trace of the workload on the routed netlist equals the RTL's over
207,414 cycles with 4 commands.

DRC ran the kit's main rules (the extra rules are off above 10,000 cells, and
density was not checked), and LVS took the SRAMs as the kit's black boxes.
The stricter antenna deck of the closing notes was not run.

Mutant survivors and why they stay: of the seven listed in r06, three are now
caught (a hub queue tag bit, the QP stage's multiplier sticky bit, and a lane
register-file bit in the lanes that work in the model phase). The others
cannot change an output as far as we could find by reading and by running
each mutant in a scratch build: the condensing program's lookahead bit 0 is
always cleared by its own mask; the unreset sensitivity-bank request only
lets a write already on its way land with the engine's own value, and every
preparation rewrites each word; the hub queue flush matters only after memory
test, whose leftover sums the next model phase overwrites; the decoder's bank
select is always right because the decoder waits a cycle for the memory port
after every header. The lane sequencer's pattern start without its reset is
written by every pattern start before it is read. The register-file bit of
lane 3's port A cannot matter because only the model phase reads port A from
the register file and lane 3 idles there. These are reasons, not tests, and
stay listed as weaknesses of the bench.
