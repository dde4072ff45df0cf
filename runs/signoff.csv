name,figure,value
palila_nmpc,bench_step_cycles,51922
palila_nmpc,cell_area_um2,1.9434e+06
palila_nmpc,core_area_um2,4.0049e+06
palila_nmpc,die_area_um2,4.18237e+06
palila_nmpc,excepted_endpoints,11064
palila_nmpc,exceptions,10
palila_nmpc,hold_slack_ns,0.057756
palila_nmpc,max_delays_ns,6.45
palila_nmpc,period_ns,6.45
palila_nmpc,power_mw,66.1717
palila_nmpc,setup_slack_ns,0.208406
palila_nmpc,synth_cells,88904
palila_nmpc,timed_endpoints,76978
palila_nmpc,wire_length_um,8.87164e+06
palila_nmpc_compact,bench_step_cycles,51922
palila_nmpc_compact,cell_area_um2,1.94443e+06
palila_nmpc_compact,core_area_um2,3.75529e+06
palila_nmpc_compact,die_area_um2,3.92727e+06
palila_nmpc_compact,excepted_endpoints,11064
palila_nmpc_compact,exceptions,10
palila_nmpc_compact,hold_slack_ns,0.033846
palila_nmpc_compact,max_delays_ns,6.45
palila_nmpc_compact,period_ns,6.45
palila_nmpc_compact,power_mw,67.6662
palila_nmpc_compact,setup_slack_ns,0.096618
palila_nmpc_compact,synth_cells,88904
palila_nmpc_compact,timed_endpoints,77350
palila_nmpc_compact,wire_length_um,9.48112e+06
palila_nmpc_compact_eco,bench_step_cycles,51922
palila_nmpc_compact_eco,cell_area_um2,1.94443e+06
palila_nmpc_compact_eco,core_area_um2,3.75529e+06
palila_nmpc_compact_eco,die_area_um2,3.92727e+06
palila_nmpc_compact_eco,eco_cells,0
palila_nmpc_compact_eco,excepted_endpoints,11112
palila_nmpc_compact_eco,exceptions,10
palila_nmpc_compact_eco,hold_slack_ns,0.032801
palila_nmpc_compact_eco,max_delays_ns,6.45
palila_nmpc_compact_eco,period_ns,6.45
palila_nmpc_compact_eco,power_mw,67.6702
palila_nmpc_compact_eco,setup_slack_ns,0.09662
palila_nmpc_compact_eco,synth_cells,89337
palila_nmpc_compact_eco,timed_endpoints,77446
palila_nmpc_compact_eco,wire_length_um,9.49263e+06
palila_nmpc_eco,bench_step_cycles,51922
palila_nmpc_eco,cell_area_um2,1.9434e+06
palila_nmpc_eco,core_area_um2,4.0049e+06
palila_nmpc_eco,die_area_um2,4.18237e+06
palila_nmpc_eco,eco_cells,0
palila_nmpc_eco,excepted_endpoints,11112
palila_nmpc_eco,exceptions,10
palila_nmpc_eco,hold_slack_ns,0.057757
palila_nmpc_eco,max_delays_ns,6.45
palila_nmpc_eco,period_ns,6.45
palila_nmpc_eco,power_mw,66.1766
palila_nmpc_eco,setup_slack_ns,0.048956
palila_nmpc_eco,synth_cells,89337
palila_nmpc_eco,timed_endpoints,77074
palila_nmpc_eco,wire_length_um,8.89092e+06
