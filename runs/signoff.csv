name,figure,value
palila_nmpc,bench_step_cycles,51922
palila_nmpc,cell_area_um2,1.98576e+06
palila_nmpc,core_area_um2,4.0049e+06
palila_nmpc,die_area_um2,4.18237e+06
palila_nmpc,excepted_endpoints,11032
palila_nmpc,exceptions,10
palila_nmpc,hold_slack_ns,0.047288
palila_nmpc,max_delays_ns,6.45
palila_nmpc,period_ns,6.45
palila_nmpc,power_mw,86.1305
palila_nmpc,setup_slack_ns,0.06744
palila_nmpc,synth_cells,92138
palila_nmpc,timed_endpoints,76978
palila_nmpc,wire_length_um,9.27697e+06
palila_nmpc_eco,bench_step_cycles,51922
palila_nmpc_eco,cell_area_um2,1.98576e+06
palila_nmpc_eco,core_area_um2,4.0049e+06
palila_nmpc_eco,die_area_um2,4.18237e+06
palila_nmpc_eco,eco_cells,0
palila_nmpc_eco,excepted_endpoints,11080
palila_nmpc_eco,exceptions,10
palila_nmpc_eco,hold_slack_ns,0.047104
palila_nmpc_eco,max_delays_ns,6.45
palila_nmpc_eco,period_ns,6.45
palila_nmpc_eco,power_mw,86.1399
palila_nmpc_eco,setup_slack_ns,0.046282
palila_nmpc_eco,synth_cells,92165
palila_nmpc_eco,timed_endpoints,77074
palila_nmpc_eco,wire_length_um,9.29575e+06
