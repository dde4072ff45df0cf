name,figure,value
palila_nmpc,bench_step_cycles,51922
palila_nmpc,cell_area_um2,1.92943e+06
palila_nmpc,core_area_um2,4.0049e+06
palila_nmpc,die_area_um2,4.18237e+06
palila_nmpc,excepted_endpoints,11092
palila_nmpc,exceptions,10
palila_nmpc,hold_slack_ns,0.059735
palila_nmpc,max_delays_ns,6.45
palila_nmpc,period_ns,6.45
palila_nmpc,power_mw,64.9198
palila_nmpc,setup_slack_ns,0.180327
palila_nmpc,synth_cells,89152
palila_nmpc,timed_endpoints,77504
palila_nmpc,wire_length_um,8.86398e+06
palila_nmpc_compact,bench_step_cycles,51922
palila_nmpc_compact,cell_area_um2,1.94498e+06
palila_nmpc_compact,core_area_um2,3.75529e+06
palila_nmpc_compact,die_area_um2,3.92727e+06
palila_nmpc_compact,excepted_endpoints,11092
palila_nmpc_compact,exceptions,10
palila_nmpc_compact,hold_slack_ns,0.047143
palila_nmpc_compact,max_delays_ns,6.45
palila_nmpc_compact,period_ns,6.45
palila_nmpc_compact,power_mw,66.4494
palila_nmpc_compact,setup_slack_ns,0.066106
palila_nmpc_compact,synth_cells,89152
palila_nmpc_compact,timed_endpoints,77448
palila_nmpc_compact,wire_length_um,9.51522e+06
palila_nmpc_compact_eco,bench_step_cycles,51922
palila_nmpc_compact_eco,cell_area_um2,1.94498e+06
palila_nmpc_compact_eco,core_area_um2,3.75529e+06
palila_nmpc_compact_eco,die_area_um2,3.92727e+06
palila_nmpc_compact_eco,eco_cells,0
palila_nmpc_compact_eco,excepted_endpoints,11140
palila_nmpc_compact_eco,exceptions,10
palila_nmpc_compact_eco,hold_slack_ns,0.047231
palila_nmpc_compact_eco,max_delays_ns,6.45
palila_nmpc_compact_eco,period_ns,6.45
palila_nmpc_compact_eco,power_mw,66.4579
palila_nmpc_compact_eco,setup_slack_ns,0.066108
palila_nmpc_compact_eco,synth_cells,89563
palila_nmpc_compact_eco,timed_endpoints,77544
palila_nmpc_compact_eco,wire_length_um,9.52986e+06
palila_nmpc_eco,bench_step_cycles,51922
palila_nmpc_eco,cell_area_um2,1.92943e+06
palila_nmpc_eco,core_area_um2,4.0049e+06
palila_nmpc_eco,die_area_um2,4.18237e+06
palila_nmpc_eco,eco_cells,0
palila_nmpc_eco,excepted_endpoints,11140
palila_nmpc_eco,exceptions,10
palila_nmpc_eco,hold_slack_ns,0.059735
palila_nmpc_eco,max_delays_ns,6.45
palila_nmpc_eco,period_ns,6.45
palila_nmpc_eco,power_mw,64.9251
palila_nmpc_eco,setup_slack_ns,0.090064
palila_nmpc_eco,synth_cells,89563
palila_nmpc_eco,timed_endpoints,77600
palila_nmpc_eco,wire_length_um,8.8815e+06
