r05: repair at the sign-off corners, the timing ECO, and the layout sign-off groups
==================================================================================

With repair after the clock tree and at global route using each corner's
scaled capacitance (``flow/wire_rc.tcl``) and the lanes' early register-file
read, placed ``clk_core`` timing was -0.04 ns (TNS -0.06 ns, 5 endpoints)
and the layout routed with no router violations. Sign-off's slack check
still found 12 endpoints short at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.20481 ns,
      u_model.u_datapath.bit_valid_4 to u_model.u_datapath.add_b[30];
      12 of 43707 endpoints miss, by 1.214 ns in all

These are paths inside the model evaluator and into the condensing
sequencer's operand register, each with one weak gate on a long net
(``inv_1`` driving 137 fF). The timing ECO stage (``flow/eco_timing.tcl``)
extracts the routed wires at sign-off's corners, repairs with a setup margin
of 0.25 ns (our extraction read up to 0.18 ns more slack than sign-off's, and
rerouting cost another 0.03 ns) and a hold margin of 0.05 ns, and reroutes
only the touched nets.

.. list-table:: Sign-off slack, before and after the ECO
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func slow
     - -0.205 to +0.131
     - 0.192 to 0.251
   * - func typical
     - 1.999
     - 0.099 to 0.144
   * - func fast
     - 2.393
     - 0.030 to 0.063

The ECO resized 66 cells, added 6 hold buffers, moved 3 and rerouted 172 nets,
and the router ended with no violations.

Sign-off's layout and deck groups were run on the layout before the ECO
(``--only layout,decks``, 31 minutes): placement, grid, macros, antenna,
power (130.2 mW on the workload), LVS, DRC (main rules; the extra rules are
off above 10,000 cells and density was not checked), routing, and IR drop
(0.047%, 0.56 mV, fed at the 968 ``VDD`` and 890 ``VSS`` crossings with the
assumed chip TopMetal2 grid) all passed. They have not yet been run on the
ECO's layout.

The own clock script measured ``clk_core`` at every flop and SRAM clock pin
at the slow corner: 2.01 to 2.33 ns of insertion and 0.32 ns of skew
(limits 3.0 and 0.6 ns). The scan run shifted through all 17 chains of the
routed netlist.
