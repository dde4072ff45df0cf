name,figure,value
palila_nmpc,bench_step_cycles,27314
palila_nmpc,cell_area_um2,2.63846e+06
palila_nmpc,core_area_um2,5.09997e+06
palila_nmpc,die_area_um2,5.29995e+06
palila_nmpc,excepted_endpoints,11172
palila_nmpc,exceptions,10
palila_nmpc,hold_slack_ns,0.053214
palila_nmpc,max_delays_ns,6.45
palila_nmpc,period_ns,6.45
palila_nmpc,power_mw,131.807
palila_nmpc,setup_slack_ns,0.103428
palila_nmpc,synth_cells,132831
palila_nmpc,timed_endpoints,98106
palila_nmpc,wire_length_um,1.01918e+07
