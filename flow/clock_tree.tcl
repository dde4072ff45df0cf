# After the clock tree: budgets against the real clock arrival, then repair

# Budgets against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] wire_rc.tcl]
read_sdc $::env(IMPLEMENT_SDC)

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
