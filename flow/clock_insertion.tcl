# Insertion delay and skew of clk_core at every flop and SRAM clock pin, slow corner
# Sign-off's own clock figures count only registers, so the macros' A_CLK pins
# are added here by name. Parasitics come from the routed wires.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing

set limit_insertion 3.0
set limit_skew 0.6
set sinks [all_registers -clock clk_core -clock_pins]
set macros [get_pins -hierarchical */A_CLK]
set count 0
set low 1e9
set high -1e9
foreach pin [concat $sinks $macros] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
    puts "CLOCK FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  incr count
  if {$arrival < $low} { set low $arrival; set early [get_full_name $pin] }
  if {$arrival > $high} { set high $arrival; set late [get_full_name $pin] }
}
set skew [expr {$high - $low}]
puts [format "clk_core sinks %d (%d SRAM clock pins)" $count [llength $macros]]
puts [format "insertion %.3f to %.3f ns, skew %.3f ns" $low $high $skew]
puts "earliest $early"
puts "latest $late"
if {[llength $macros] != 14 || $high > $limit_insertion || $skew > $limit_skew} {
  puts "CLOCK FAIL insertion limit $limit_insertion ns, skew limit $limit_skew ns"
  exit 1
}
puts "CLOCK PASS"
