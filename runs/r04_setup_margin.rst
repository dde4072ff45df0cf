r04: setup margin in repair, and the lane's register-file read
==============================================================

With a 0.2 ns setup margin in the repair after the clock tree and at global
route, the router's estimate after routing read +0.21 ns setup and +0.10 ns
hold. Sign-off's slack check disagreed further than before::

    fail setup/func/slow_1p08V_125C: -0.56591 ns,
      u_sbank_3.read_data[8] to u_model.u_datapath.mul_b[8];
      15 of 43195 endpoints miss, by 2.981 ns in all

The path is again a turned bank's capture register read across half the die
into the model evaluator, with an ``inv_1`` driving 205 fF and a ``nand2_1``
driving 125 fF. Sign-off extracts the slow corner with 1.12 times the
nominal capacitance of the kit's extraction rules, while the flow repaired
with the platform's nominal layer values, so repair saw these long nets as
fast enough and left weak gates on them. A larger margin would only move the
same error.

Fix: the flow now repairs with each corner's scaled capacitance
(``flow/wire_rc.tcl``), run r05.

In the same round the lanes were changed to read their register file one
cycle earlier, with the writes of the same edge forwarded, so that only the
operand select stands before the multiplier. The lane unit test passes
unchanged and fails when any forwarding path is removed. Placed timing:

.. list-table::
   :header-rows: 1

   * - placed, slow corner, clk_core
     - before
     - after
   * - worst setup slack
     - -0.53 ns
     - -0.04 ns
   * - TNS
     - -17.73 ns (63 endpoints)
     - -0.06 ns (5 endpoints)
   * - multiplier first stage
     - -0.53 ns
     - +0.24 ns

The picture of this run was replaced by the one of r06.
