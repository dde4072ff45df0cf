# After the clock tree: budgets against the real clock arrival, then repair

# Budgets against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] wire_rc.tcl]
read_sdc $::env(IMPLEMENT_SDC)

# Revision-B spare flops on early leaves
if {[info exists ::env(SPARE_PROVISION)] && $::env(SPARE_PROVISION) eq "grid"} {
  source [file join [file dirname [info script]] spare_clock.tcl]
}

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
