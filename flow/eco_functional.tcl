# Functional ECO of revision B on the base revision's routed layout.
# With ECO_BUDGET set, the script only writes the timing budget of the patch cone
# from the base layout. Otherwise it splices the synthesized cone into the layout.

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
set block [ord::get_db_block]

# Sign-off scales one nominal extraction by 1.12 at the slow corner and 0.88 at the
# fast one, as the timing ECO does.
proc read_extracted {stem} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $stem.spef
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
}

proc report_slack {} {
  report_tns -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
  }
}

# Cut points of the patch cone
# The cone is qp_steer_bounds as synthesized alone. Its inputs are the registers of the
# step's steering bounds, the element index at stage 3 of the projection and the sample's
# flag 0. Each output takes over the loads that its bound register drives in the projection.
# Its registers run on the stage's clock, each beside one of the element registers, whose
# clock leaf, reset and scan chain it joins.
set cut {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set cut "steer_min\[$bit\]" "u_port.u_regs.step_cfg\[$bit\]"
  dict set cut "steer_max\[$bit\]" "u_port.u_regs.step_cfg\[[expr {$bit + 32}]\]"
  dict set cut "low\[$bit\]" "u_port.u_regs.step_cfg\[$bit\]"
  dict set cut "high\[$bit\]" "u_port.u_regs.step_cfg\[[expr {$bit + 32}]\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set cut "index\[$bit\]" "u_qp.u_stage.element\[3\]\[[expr {$bit + 1}]\]"
}
dict set cut halve "u_port.u_state.sample_flags\[0\]"
set prefix u_qp.u_stage.u_steer_bounds.

# Is this load only on a scan path, directly or through buffers?
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set kinds {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend kinds [scan_only $load]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    error "buffer [$inst getName] drives scan and functional loads, or none"
  }
  return $kinds
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Timing pin of a layout pin
proc timing_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set net_name [string map {\\ {}} [[$iterm getNet] getName]]
  foreach pin [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $net_name]]] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  error "no timing pin $name"
}

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set stem [file rootname $::env(ECO_DB)]
read_extracted ${stem}_before

# Timing budget of the cone
# Inputs arrive as their registers launch them, and each output is needed when the
# projection needed the bound that it replaces, less a margin for the new wires.
if {[info exists ::env(ECO_BUDGET)]} {
  set margin 0.15
  set period [get_property [get_clocks clk_core] period]
  set budget [open $::env(ECO_BUDGET) w]
  puts $budget "create_clock -name clk_core -period $period \[get_ports clk\]"
  puts $budget "set_false_path -from \[get_ports rst_n\]"
  dict for {port name} $cut {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "cut point $port: no net $name"
    }
    if {[regexp {^(low|high)} $port]} {
      set required {}
      foreach iterm [functional_loads $net] {
        set pin [timing_pin $iterm]
        lappend required [expr {[get_property $pin arrival_max] + [get_property $pin slack_max]}]
      }
      set delay [expr {$period - [tcl::mathfunc::min {*}$required] + $margin}]
      puts $budget [format "set_output_delay -clock clk_core %.3f \[get_ports {%s}\]" $delay $port]
    } else {
      set pin [timing_pin [output_driver $net]]
      puts $budget [format "set_input_delay -clock clk_core %.3f \[get_ports {%s}\]" \
        [get_property $pin arrival_max] $port]
    }
  }
  close $budget
  exit
}

# Slack before
report_slack

# Patch cone, one cell per instance of the synthesized netlist
set file [open $::env(ECO_CONE)]
set text [read $file]
close $file
set cone {}
foreach {match master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cone [list $master $name $connections]
}
if {[llength $cone] == 0 || [regexp {\n\s*assign\s} $text]} {
  error "the patch cone $::env(ECO_CONE) has no cells, or assignments that this script does not insert"
}
puts "ECO cone: [llength $cone] cells"

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Cone nets
# Inputs join the register nets, and each output net takes the functional loads of its
# bound register. Inner nets are new.
set nets {}
set changed_nets {}
set touched_cells {}
set projection_loads {}
set moved_loads 0
dict for {port name} $cut {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cut point $port: no net $name"
  }
  dict set changed_nets [$net getName] 1
  if {![regexp {^(low|high)\[([0-9]+)\]$} $port -> side bit]} {
    dict set nets $port $net
    continue
  }
  set bound [odb::dbNet_create $block "eco_bounds_${side}_$bit"]
  foreach iterm [functional_loads $net] {
    lappend projection_loads $iterm
    $iterm disconnect
    $iterm connect $bound
    incr moved_loads
  }
  dict set nets $port $bound
}
puts "ECO loads moved to the patched bounds: $moved_loads"

# Element registers and the sinks on their clock leaves
set partners {}
set leaf_sinks {}
for {set stage 1} {$stage <= 7} {incr stage} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set net [$block findNet "u_qp.u_stage.element\[$stage\]\[$bit\]"]
    if {$net eq "NULL"} continue
    set register [[output_driver $net] getInst]
    set leaf [[$register findITerm CLK] getNet]
    lappend partners $register
    dict set leaf_sinks [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}]
  }
}
if {[llength $partners] == 0} {
  error "no element registers of the projection stage"
}

# The register on the leaf with the fewest sinks
proc next_partner {} {
  set best ""
  foreach register $::partners {
    set leaf [[[$register findITerm CLK] getNet] getName]
    if {$best eq "" || [dict get $::leaf_sinks $leaf] < [dict get $::leaf_sinks $best_leaf]} {
      set best $register
      set best_leaf $leaf
    }
  }
  dict incr ::leaf_sinks $best_leaf
  return $best
}

# Centre of the projection's bound loads
set sum_x 0
set sum_y 0
foreach iterm $projection_loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $projection_loads]}]
set centre_y [expr {$sum_y / [llength $projection_loads]}]

# Spare cells by function, nearest to the projection first. Spare registers are left
# alone, since the cone's registers must sit on the stage's own gated clock.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    regsub {_[0-9]+$} [[$inst getMaster] getName] {} function
    lassign [$inst getLocation] x y
    dict lappend spares $function [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst]
  }
}
dict for {function list} $spares {
  dict set spares $function [lmap entry [lsort -integer -index 0 $list] {lindex $entry 1}]
}

# Cells of the cone, each on a free spare of its function or new
set cone_cells {}
set new_cells {}
set reused 0
foreach cell $cone {
  lassign $cell master name connections
  set name $prefix[string trim $name "\\ "]
  if {[regexp {^sg13g2_dfrbp} $master]} {
    regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp master
  } elseif {[regexp {sdf|dll|lgcp|slgcp} $master]} {
    error "the cone holds $master ($name), which the script does not insert"
  }
  regsub {_[0-9]+$} $master {} function
  set register [regexp {^sg13g2_sdfrbp} $master]
  if {!$register && [dict exists $spares $function] && [llength [dict get $spares $function]] > 0} {
    set inst [lindex [dict get $spares $function] 0]
    dict set spares $function [lrange [dict get $spares $function] 1 end]
    $inst setDoNotTouch false
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        $net setDoNotTouch false
        dict set changed_nets [$net getName] 1
        $iterm disconnect
      }
    }
    incr reused
    dict set touched_cells [$inst getName] 1
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend new_cells $inst
  }
  foreach {pin net_name} $connections {
    if {$register && $pin in {CLK RESET_B}} continue
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $prefix[string trim $net_name "\\ "]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend cone_cells $inst

  # A register joins its partner's clock leaf and reset, and the scan chain just ahead of it
  if {$register} {
    set partner [next_partner]
    foreach pin {CLK RESET_B SCE} {
      [$inst findITerm $pin] connect [[$partner findITerm $pin] getNet]
    }
    set scan_in [[$partner findITerm SCD] getNet]
    [$partner findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$partner findITerm SCD] connect [[$inst findITerm Q] getNet]
    foreach net [list $scan_in [[$partner findITerm CLK] getNet] [[$partner findITerm RESET_B] getNet]] {
      dict set changed_nets [$net getName] 1
    }
    dict set touched_cells [$partner getName] 1
    puts "ECO register $name beside [$partner getName]"
  }
}

puts "ECO cone cells: $reused on spares, [llength $new_cells] new"
global_connect

# Places of the new cells
# All start at the centre of the projection's bound loads. Each then moves to the mean
# of the cells on its nets, in rounds, so that the cone gathers between its loads and
# registers.
foreach inst $new_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

set added 0
set moved 0
set rerouted 0

# Legalizes new and changed cells with the rest locked, and takes the wires off every
# net whose pins changed or moved, for the incremental route
proc legalize_and_release {changed_cells} {
  global block cells_before changed_nets prefix added moved rerouted
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched $changed_cells
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set touched $name 1
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
      dict set touched $name 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {[string match eco_* [$net getName]] || [string match $prefix* [$net getName]]
                       || [dict exists $changed_nets [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {!$changed} continue
    dict set changed_nets [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}

proc route_changes {stem} {
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
    -output_drc ${stem}_drc.rpt -verbose 1
}

legalize_and_release $touched_cells
puts "ECO cells: $added added, $reused spares used, $moved moved; $moved_loads loads moved; $rerouted nets rerouted"
route_changes $stem

# Repair of the cone's paths
# The cone is sized for an estimate of its wires. After the route, a repair from the
# extracted wires sizes and buffers what still misses, without margin. The base cells
# are held untouched meanwhile, so that only the cone and its nets change.
read_extracted ${stem}_cone
report_tns -digits 3
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch true
    lappend held $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_placing_again
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_placing_again
foreach inst $held {
  $inst setDoNotTouch false
}
legalize_and_release $touched_cells
puts "ECO cells after repair: $added added, $moved moved; $rerouted nets rerouted"
route_changes $stem
check_antennas

# Fill and supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST) -remove_cells {sg13g2_fill_1 sg13g2_fill_2}

# Slack after
read_extracted ${stem}_after
report_slack
report_checks -path_delay max -corner slow -through [get_nets eco_bounds_*] -digits 3
report_checks -path_delay min -corner fast -through [get_nets eco_bounds_*] -digits 3
report_checks -path_delay max -corner slow -to [get_pins $prefix*/D] -digits 3
report_checks -path_delay min -corner fast -to [get_pins $prefix*/D] -digits 3
