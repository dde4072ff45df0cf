# Functional clocks for placement, clock tree and routing
set core_period 6.45
set fabric_period 10.0

source [file join [file dirname [info script]] common.sdc]

# Scan enable and test mode are left free here, unlike in the mode files, so
# that repair also sees the shift paths and the test-mode reset bypass.
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# test_mode is static during a test and bypasses the reset synchronizers, so it
# is bounded like the resets.
set_max_delay -ignore_clock_latency 6.45 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
