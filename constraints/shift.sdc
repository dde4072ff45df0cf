# Scan shift mode, both clock ports driven by the tester at 25 MHz
set core_period 40.0
set fabric_period 40.0

# Scan enable and test mode are held high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
