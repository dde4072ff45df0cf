r10: functional ECO on the four-lane layout, two trials
=======================================================

The patch of revision B was applied to a copy of the four-lane tree and its
bench passed every run there, ``halved_steering`` included, while the new run
failed on the base RTL as it must::

    BENCH FAIL ... run halved_steering: step 1, flag 0 set:
    command bb7eedfdbdd15f78, the model gives bb7eedfdbd8f5c29

The ECO's layout stage then ran on the routed base layout twice. Neither
trial met its targets, so revision B is not delivered from this layout yet.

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

What is open: the ECO's cone must be placed near its own registers and loads
rather than at the stage's centre, and the spare cells and free room must be
where those loads are. Both need the layout of the base revision and the
ECO stage to be worked out together, which was not done here.
