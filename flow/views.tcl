# Hand-off views of a routed revision, one corner a run
# A run loads only its own corner's libraries, because with both corners loaded
# the fast timing model was given the slow corner's minimum clock period.

# Libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty ${sram}_slow_1p08V_125C.lib
    set capacitance_scale 1.12
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty ${sram}_fast_1p32V_m55C.lib
    set capacitance_scale 0.88
  }
  default {
    error "no libraries for corner $corner"
  }
}

read_db $::env(VIEW_DB)

# Abstract
# The chip routes only TopMetal2 across the block, so every layer that the
# block uses is obstructed over the whole die.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Parasitics
# Sign-off extracts with the kit's nominal rules and scales the capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. We scale every value in the
# file and keep a unit of 1 pF, so the file does not depend on a reader that
# honours a scaled unit.
proc scale_last_field {line factor} {
  set at [string last " " $line]
  return [string range $line 0 $at][format %.6g [expr {[string range $line $at+1 end] * $factor}]]
}

set spef $::env(VIEW_SPEF)
if {[info exists ::env(VIEW_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef.nominal

  set nominal [open $spef.nominal]
  set scaled [open $spef w]
  fconfigure $nominal -buffersize 1000000
  fconfigure $scaled -buffersize 1000000
  set in_caps 0
  while {[gets $nominal line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[string match "\\*D_NET *" $line]} {
        set line [scale_last_field $line $capacitance_scale]
      }
      set in_caps [string equal $line "*CAP"]
    } elseif {$in_caps && $line ne ""} {
      set line [scale_last_field $line $capacitance_scale]
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  file delete $spef.nominal
}
read_spef $spef

# Constraints, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3

# Timing model
if {[info exists ::env(VIEW_LIBERTY)]} {
  write_timing_model -library_name palila_nmpc_$corner -cell_name palila_nmpc $::env(VIEW_LIBERTY)
}

# Constraints as read, without the sources they need
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc $::env(VIEW_SDC_OUT)
}
