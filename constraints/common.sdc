# Clocks, ports and crossings shared by every mode

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers, because the
# neighbours sit on the same balanced core tree.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# North packet link
set packet_inputs [get_ports {pkt_in_data[*] pkt_in_sop pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_sop pkt_out_valid}]
set_input_delay {*}$fabric_outside -max 4.5 $packet_inputs
set_input_delay {*}$fabric_outside -min 0.0 $packet_inputs
set_output_delay {*}$fabric_outside -max 4.5 $packet_outputs
set_output_delay {*}$fabric_outside -min 0.0 $packet_outputs

# West measured state
set state_inputs [get_ports {state_data[*] state_flags[*] state_valid}]
set_input_delay {*}$core_outside -max 2.9 $state_inputs
set_input_delay {*}$core_outside -min 0.0 $state_inputs

# East actuator command
set command_outputs [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$core_outside -max 2.6 $command_outputs
set_output_delay {*}$core_outside -min 0.0 $command_outputs

# South memory test, half the core period to the controller each way
set bist_inputs [get_ports {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*] bist_sel[*]}]
set_input_delay {*}$core_outside -max 3.2 $bist_inputs
set_input_delay {*}$core_outside -min 0.0 $bist_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports {bist_dout[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_dout[*]}]

# South scan chains
set core_scan_inputs [get_ports {scan_core_in[*]}]
set core_scan_outputs [get_ports {scan_core_out[*]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 2.0 [get_ports scan_fabric_in]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports scan_fabric_in]
set_output_delay {*}$fabric_outside -max 2.0 [get_ports scan_fabric_out]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports scan_fabric_out]

# The resets are asserted asynchronously and released through reset_sync in
# their own domain, so they get a bound on arrival instead of a clocked budget.
set_max_delay -ignore_clock_latency 6.45 -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Every crossing between the two clocks goes through a synchronizer or a Gray
# pointer. A bound of one core period, instead of a cut, keeps the bits of a
# pointer within one capture cycle of each other.
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
