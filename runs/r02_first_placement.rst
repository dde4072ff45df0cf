r02: first placement on the estimated core
==========================================

The first full-size placement used the architecture's estimate of the core,
2,559.84 x 1,829.52 um. At the floorplan, after the scan swap, the netlist
filled it to 67.5%, against the plan's 62%.

Placed timing at the slow corner (estimated wires, ideal clocks, 5% derates,
0.2 ns uncertainty, scan flops in) was::

    worst slack max -0.33
    tns max -1.51
    u_hbank_0.read_data[13] D   -0.33   (capture register of a Hessian bank)
    u_lane_0.u_mul.sum_row_1    -0.15   (multiplier first stage)

The worst path is the macro read into its capture register, the path that
DR-04 budgets at about 0.4 ns. The capture registers sit on their macro's
clock gate as the plan requires.

Fix: the core was sized again for 62% (run r03). The multiplier's first stage
was followed up in run r04.
