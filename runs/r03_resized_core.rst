r03: core sized for 62%, first route and first timing sign-off
==============================================================

The core was set to 2,671.68 x 1,908.90 um (5,566 sites by 505 rows, 1.4:1),
which the floorplan stage reports as 62.0% utilization. The flow ran at full
size through detailed routing in about 3 minutes on 8 threads, with no router
violations and no antenna violations.

Placed timing at the slow corner got worse on the larger core, because the
lanes spread out::

    worst slack max -0.53
    tns max -18.82
    u_lane_0.u_mul.sum_row_1[39] D   -0.53

The path ran from the lane's micro-operation register through the 16:1
register-file read and the operand select into the multiplier's first stage.

Sign-off's timing and logic groups on the routed layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, rtl, electrical, parasitics, corners,
       exceptions, constrained, clocks
     - pass
   * - slack
     - setup -0.238 ns at the slow corner in func, 2 of 43,195 endpoints;
       hold +0.014 ns
   * - crossings
     - fail: the packet path's synchronizers and buffer words not listed
   * - sdc
     - fail: no shift-mode budgets for ``pkt_*``, ``state_*``, ``cmd_*``

The two setup misses run from ``u_sbank_2.read_data`` (a turned sensitivity
bank on the east edge) into the model evaluator's adder input, through a
``nand3_1`` driving 137 fF with a 1.85 ns slew. The router's own estimate had
kept +0.22 ns on the same layout.

The bench ran 9 of 13 items clean on this RTL and gave
``FIGURE step_cycles 27314``, under the 28,000 of the specification.

Fixes: the crossings were listed, the shift-mode budgets added, and timing
repair given a 0.2 ns setup margin (run r04).
