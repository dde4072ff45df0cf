# Timing ECO on the routed layout, at the sign-off extraction corners

# Libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib

# Routed layout and its constraints
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]

# The layout is extracted as sign-off extracts it, by the open extractor with
# the kit's via resistances, since the router's own extraction read up to
# 0.2 ns more setup slack than sign-off on the long SRAM read paths into the
# model datapath. Sign-off then scales the one nominal extraction, 1.12 times
# the capacitance at the slow corner and 0.88 times at the fast one, so each
# corner reads a copy of the SPEF whose capacitance unit carries its factor.
set extract_script [file join [file dirname [info script]] extract_signoff.tcl]
set ::env(EXTRACT_LEFS) [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set ::env(EXTRACT_RULES) $platform/IHP_rcx_patterns.rules

proc report_extracted_slack {stem} {
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  exec openroad -no_splash -exit $::extract_script > $stem.extract.log 2>@1
  file delete $stem.def
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $stem.spef]
    set scaled [open ${stem}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner ${stem}_$corner.spef
    file delete ${stem}_$corner.spef
  }
  file delete $stem.spef

  report_tns -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
  }
  report_checks -path_delay max -corner slow -slack_max 0.2 -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -corner fast -slack_max 0.05 -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Slack before
set stem [file rootname $::env(ECO_DB)]
report_extracted_slack ${stem}_before

# Repair
# With sign-off's extraction the worst 400 setup ends read within 0.012 ns of
# sign-off. The repair aims at 0.25 ns of setup, because rerouting the
# repaired nets took 0.07 ns of it in a trial (run r18), so that about release
# 1.0's margin of 0.2 ns stays at sign-off, and keeps 0.05 ns of hold.
remove_fillers
set cells_before [cell_places]
# The repair otherwise stops sizing once a step costs more area than the stock
# exchange rate allows, which left drive-1 gates on 60 fF wires in the model
# sequencer's word paths (-0.05 ns after the route). Area is cheap at 62%.
set_opt_config -area_per_period 20
set pins_before [net_pins]
global_route -start_incremental
# The flow's repair judged capacitance on its own estimate, and one buffer of
# drive 1 came out at 325 fF against sign-off's limit of 300 fF. Slew and
# capacitance are repaired here again at sign-off's extraction.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.25 -skip_placing_again
repair_timing -hold -hold_margin 0.05 -hold_missed_only -setup_margin 0.25 -skip_placing_again

# Legalize new, resized and moved cells
set repaired [cell_places]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $repaired $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of changed nets
set touched {}
set added 0
set resized 0
set moved 0
dict for {name place} [cell_places] {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $place} {
    incr moved
  } else {
    continue
  }
  dict set touched $name 1
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $repaired $name]} {
    incr removed
  }
}

set rerouted 0
set pins_after [net_pins]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO cells: $added added, $resized resized, $removed removed, $moved moved; $rerouted nets rerouted"

# Routing
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
  -output_drc ${stem}_drc.rpt -verbose 1

# Early clock gates of the outline
# The gates move after the repair, so that the repair and its reroute are
# those of the layout without the move, and only the moved clock nets are
# routed again (run r24).
if {[info exists ::env(EARLY_GATES)] && $::env(EARLY_GATES) ne ""} {
  source [file join [file dirname [info script]] clock_eco.tcl]
}
check_antennas

# Fill and supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST) -remove_cells {sg13g2_fill_1 sg13g2_fill_2}

# Slack after
report_extracted_slack ${stem}_after
