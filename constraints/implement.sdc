# Functional clocks for placement, clock tree and routing
set core_period 6.45
set fabric_period 10.0

source [file join [file dirname [info script]] common.sdc]

# Scan enable and test mode are left free here, unlike in the mode files, so
# that repair also sees the shift paths and the test-mode reset bypass.
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# test_mode is static during a test and bypasses the reset synchronizers, so its
# paths to registers are bounded like the resets. Its paths to output ports are
# left out because the outputs' budgets would leave them under 2 ns across the die,
# which no sizing meets, and the repair then gives up on every other path. The
# sign-off modes hold test_mode constant, so these paths are never timed there.
set_max_delay -ignore_clock_latency 6.45 -from [get_ports test_mode] -to [all_registers]
set_false_path -hold -from [get_ports test_mode]
