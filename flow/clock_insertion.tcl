# Insertion delay and skew of clk_core at every flop and SRAM clock pin, slow corner
# Sign-off's own clock figures count only registers, so the macros' A_CLK pins
# are added here by name.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Routed wires as sign-off reads them at the slow corner: the routed DEF
# extracted with the kit's via resistances, and 1.12 times the nominal
# capacitance, which the scaled unit of a copy of the SPEF carries.
set stem [file rootname $::env(STAGE_DB)]_clock
write_def $stem.def
set ::env(EXTRACT_LEFS) [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set ::env(EXTRACT_RULES) $platform/IHP_rcx_patterns.rules
set ::env(EXTRACT_DEF) $stem.def
set ::env(EXTRACT_SPEF) $stem.spef
exec openroad -no_splash -exit [file join [file dirname [info script]] extract_signoff.tcl] > $stem.extract.log 2>@1
file delete $stem.def

set nominal [open $stem.spef]
set scaled [open ${stem}_slow.spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    puts $scaled "*C_UNIT [expr {$value * 1.12}] $unit"
    break
  }
  puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
read_spef ${stem}_slow.spef
file delete $stem.spef ${stem}_slow.spef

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
