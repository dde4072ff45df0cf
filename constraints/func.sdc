# Functional mode
set core_period 6.45
set fabric_period 10.0

# Scan and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
