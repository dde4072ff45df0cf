# Timing and size summary of one saved stage, for the run records
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl

if {[info exists ::env(STAGE_ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
