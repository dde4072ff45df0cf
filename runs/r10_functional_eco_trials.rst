r10: functional ECO on the four-lane layout
===========================================

The patch of revision B was applied to a copy of the four-lane tree and its
bench passed every run there, ``halved_steering`` included, while the new run
failed on the base RTL as it must::

    BENCH FAIL ... run halved_steering: step 1, flag 0 set:
    command bb7eedfdbdd15f78, the model gives bb7eedfdbd8f5c29

The ECO's layout stage then ran on the routed base layout. The first two
trials missed their targets; the third, with the cone placed on its own
registers and loads, met the count, setup and hold, but breaks the clock
fanout limit, so revision B is not delivered yet.

.. list-table::
   :header-rows: 1

   * - trial
     - base layout
     - cells added, moved
     - setup in the stage's own timing
     - equivalence with the patched RTL
   * - A
     - as in r09
     - 274 added, 53 moved (327, limit 250)
     - -0.644 ns after repair
     - not run (the count failed first)
   * - B
     - r09 with an 80 x 60 um placement blockage kept free beside the
       projection stage's spares
     - 163 added, 1 moved (164)
     - -3.024 ns after repair
     - equivalent
   * - C
     - as in r09
     - 244 added, none moved
     - +0.037 ns (+0.088 ns by sign-off's slack check)
     - equivalent

In trial A the legalizer found no free sites near the cone and moved 39 of
its cells up to 149 um away; repair then added 113 buffers and resized 68
cells, and 53 base cells moved. On the eight-lane layout the same stage had
added 222 cells and met setup by +1.138 ns on the cone's paths.

Trial B kept room free, and the count fell to 164. The cone's paths still
missed by 3 ns: a path from ``u_qp.u_stage.element[3][1]`` through nine
gates to ``u_steer_bounds.high_change[6]`` spends about 1 ns in each gate,
because the cone's cells were placed at the mean of their connections and the
projection stage's bound loads are spread over about 1.2 mm of the die
(its cells span x = 179 to 1,405 um). The room sat in the wrong place for
that spread, and 55 cells were still legalized up to 141 um away. The
blockage was not kept, and the base layout stays that of r09.

Trial C places the cell that drives each bound on its bound register
(``u_port.u_regs.step_cfg``, at about x 947 to 1,133 um and y 219 to 389 um)
and the other cone cells at the mean of their connections, where only a base
net's driver pulls. Spare gates are taken only within 150 um of a cell's
place (so no spare flop was used), each of the 24 cone registers joins a leaf
of the nearest registers of the same clock with at most three new sinks a
leaf, and base cells stay locked through repair. The fraction clear became
two registers of 11 bits each, so that no register drives more than 11 bound
bits; the behaviour is unchanged. The legalizer moved cone cells 37.5 um on
average and 235 um at most. The patched bench passed every run and its new
run failed on the base RTL; the router reported no violation; the ECO
netlist was proved equal to the patched RTL. Sign-off's slack and routing
checks passed, and its electrical check failed::

    FAIL  electrical   13 of 19 items passed
      fail fanout/func/slow_1p08V_125C: 3 pins over; worst
      clkbuf_leaf_68__000493_/X 9 (at most 8), clkbuf_leaf_88__000493_/X 9 (at most 8)

Capping every leaf at 8 sinks forced far partners, and eight such variants
missed setup by 0.36 to 0.96 ns. During this work the equivalence proof caught
a wrong cut of the bound register bits (INCONCLUSIVE, exit 2), which is how
the other trials of this stage were found to be invalid and are not listed.

What is open: three clock leaves over the fanout limit. A fix needs leaves
with room near the bound registers, which the spare flops of the base layout
(about 100 um from the bounds) do not give, or a leaf buffer added to the
frozen tree as a listed exception. The setup margin of the cone is thin
(+0.04 ns in the stage's own timing).
