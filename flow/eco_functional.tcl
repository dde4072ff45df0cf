# Functional ECO of revision B as a placement change on the base revision's routed layout

source [file join [file dirname [info script]] eco_cone.tcl]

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


# Registers of the stage's clock and reset
# A new register may join the leaf of any scan register on the element registers'
# gated clock, so it can sit beside its own loads. Its reset comes from the nearest
# register on the element registers' reset, since many registers of the stage have none.
set element [[output_driver [$block findNet "u_qp.u_stage.element\[3\]\[1\]"]] getInst]
set clock_root [tree_root [[$element findITerm CLK] getNet]]
set reset_root [tree_root [[$element findITerm RESET_B] getNet]]
set roots {}
set partners {}
set reset_sources {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  foreach {pin root} [list CLK $clock_root RESET_B $reset_root] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [tree_root $net]
    }
    if {[dict get $roots [$net getName]] ne $root} continue
    if {$pin eq "CLK"} {
      lappend partners $inst
    } else {
      lappend reset_sources $inst
    }
  }
}
if {[llength $partners] == 0 || [llength $reset_sources] == 0} {
  error "no registers on the clock ($clock_root) or reset ($reset_root) of the projection stage"
}
puts "ECO partner registers: [llength $partners] on $clock_root, [llength $reset_sources] on $reset_root"


# Cells of the cone, all new at first
set cone_cells {}
set new_cells {}
set registers {}
foreach cell $cone {
  lassign $cell master name connections
  # Brackets in an instance name are escaped, as synthesis writes them. A plain bracket
  # reads as a bus index in the parasitics file, and the nets on that cell lose theirs.
  set name $prefix[string map {[ \\[ ] \\]} [string trim $name "\\ "]]
  if {[regexp {^sg13g2_dfrbp} $master]} {
    regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp master
  } elseif {[regexp {sdf|dll|lgcp|slgcp} $master]} {
    error "the cone holds $master ($name), which the script does not insert"
  }
  set register [regexp {^sg13g2_sdfrbp} $master]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $connections {
    if {$register && $pin in {CLK RESET_B}} continue
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $prefix[string trim $net_name "\\ "]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend cone_cells $inst
  lappend new_cells $inst
  if {$register} {
    lappend registers $inst
  }
}

# Places of the new cells
# The cell that drives a bound takes the place of the bound's register, so the bound
# reaches its loads over the base wires plus one gate. The other cells start at the
# centre of the bound registers and move to the mean of their connections in rounds.
# Of a base net only a bound register pulls. The index and flag registers sit 250 to
# 700 um away, and a cell drawn halfway to them puts two long wires on the path where
# one would do.
set anchored {}
set base_drivers {}
set sum_x 0
set sum_y 0
dict for {port name} $cut {
  set register [[output_driver [$block findNet $name]] getInst]
  dict set base_drivers [[$block findNet $name] getName] $register
  if {[regexp {^(low|high)} $port]} {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set driver [[output_driver [dict get $nets $port]] getInst]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    dict set anchored [$driver getName] 1
  }
}
set centre_x [expr {$sum_x / 64}]
set centre_y [expr {$sum_y / 64}]
foreach inst $new_cells {
  if {![dict exists $anchored [$inst getName]]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
}
foreach round {1 2 3 4 5 6 7 8 9 10} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[dict exists $base_drivers [$net getName]]} {
        if {![string match u_port.u_regs.step_cfg* [$net getName]]} continue
        set others [list [dict get $base_drivers [$net getName]]]
      } elseif {[llength [$net getITerms]] > 30} {
        continue
      } else {
        set others [lmap other [$net getITerms] {$other getInst}]
      }
      foreach other $others {
        if {$other eq $inst} continue
        lassign [$other getLocation] x y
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

# Spare cells near their targets
# A gate of the cone moves onto a free spare of its function where one lies within
# 150 um of its place. Spare registers are dealt with below.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {sdf} [[$inst getMaster] getName]]} {
    regsub {_[0-9]+$} [[$inst getMaster] getName] {} function
    dict lappend spares $function $inst
  }
}
set reach 150000
set reused 0
set replaced {}
set targets {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} function
  set best ""
  if {$inst ni $registers && [dict exists $spares $function]} {
    foreach spare [dict get $spares $function] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    dict set targets [$inst getName] [list $x $y]
    continue
  }
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
  $best setDoNotTouch false
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      $net setDoNotTouch false
      dict set changed_nets [$net getName] 1
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$best findITerm $pin] connect $net
  }
  set index [lsearch -exact $cone_cells $inst]
  set cone_cells [lreplace $cone_cells $index $index $best]
  lappend replaced $inst
  odb::dbInst_destroy $inst
  incr reused
  dict set touched_cells [$best getName] 1
}
set new_cells [lmap inst $new_cells {expr {$inst in $replaced ? [continue] : $inst}}]

# Registers of the cone
# A spare register of the stage's clock within 40 um takes the place of a cone
# register, the one that drives the most bound bits first, and keeps its leaf and
# place in the scan chain. It takes the stage's reset from the nearest register. The
# spare registers stand about 170 um from the bound registers, so in this layout every
# cone register is new and joins a leaf as below.
set spare_register_reach 40000
set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdfrbpq_1 [[$inst getMaster] getName]]
      && [tree_root [[$inst findITerm CLK] getNet]] eq $clock_root} {
    lappend spare_registers $inst
  }
}
set by_fanout [lsort -integer -decreasing -index 0 [lmap inst $registers {
  list [llength [[[$inst findITerm Q] getNet] getITerms]] $inst
}]]
set kept {}
foreach entry $by_fanout {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  lassign [nearest $spare_registers $x $y] spare distance
  if {$spare eq "" || $distance > $spare_register_reach || [[$inst getMaster] getName] ne [[$spare getMaster] getName]} {
    lappend kept $inst
    continue
  }
  set spare_registers [lsearch -all -inline -not -exact $spare_registers $spare]
  $spare setDoNotTouch false
  set old_q [[$spare findITerm Q] getNet]
  set new_q [[$inst findITerm Q] getNet]
  foreach iterm [$old_q getITerms] {
    if {[$iterm getInst] ne $spare} {
      $iterm disconnect
      $iterm connect $new_q
    }
  }
  [$spare findITerm Q] disconnect
  [$inst findITerm Q] disconnect
  [$spare findITerm Q] connect $new_q
  set d [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  set old_d [[$spare findITerm D] getNet]
  if {$old_d ne "NULL"} {
    $old_d setDoNotTouch false
    dict set changed_nets [$old_d getName] 1
  }
  [$spare findITerm D] disconnect
  [$spare findITerm D] connect $d
  set old_reset [[$spare findITerm RESET_B] getNet]
  if {$old_reset ne "NULL"} {
    dict set changed_nets [$old_reset getName] 1
  }
  [$spare findITerm RESET_B] disconnect
  set reset [lindex [nearest $reset_sources $x $y] 0]
  [$spare findITerm RESET_B] connect [[$reset findITerm RESET_B] getNet]
  dict set changed_nets [[[$reset findITerm RESET_B] getNet] getName] 1
  $old_q setDoNotTouch false
  dict set changed_nets [$old_q getName] 1
  set index [lsearch -exact $cone_cells $inst]
  set cone_cells [lreplace $cone_cells $index $index $spare]
  dict unset targets [$inst getName]
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
  puts [format "ECO register %s on %s, %.1f um away" [$inst getName] [$spare getName] [expr {$distance / 1000.0}]]
  odb::dbInst_destroy $inst
  incr reused
  dict set touched_cells [$spare getName] 1
}
set registers $kept

# Leaves of the stage's clock, each with the room that the fanout limit of 8 leaves it.
# A cone register launches what a bound register launched, so only leaves whose clock
# comes no later than the bound registers' qualify. The leaf nearest the bounds drives a
# single element register about 0.6 ns later than that, and clock gates sit about 1.2 ns
# earlier in the tree, so leaves that drive no register are left out as well. A leaf
# buffer of drive 1 or 2 was sized for its few sinks: the one beside the bounds went from
# 1.96 to 2.44 ns under seven more. So a leaf takes new registers only with a buffer of
# drive 4 or 8, at most three, and never beyond the fanout limit.
set fanout_limit 8
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set on_leaf [lmap iterm $loads {expr {([$iterm getInst] in $partners) ? [$iterm getInst] : [continue]}}]
  if {![llength $on_leaf] || [tree_root $net] ne $clock_root} continue
  set arrival [tcl::mathfunc::max {*}[lmap register $on_leaf {
    get_property [timing_pin [$register findITerm CLK]] arrival_max_rise
  }]]
  puts [format "ECO leaf %s: %d loads, clock %.3f ns" [$net getName] [llength $loads] $arrival]
  if {$arrival > $bound_arrival} continue
  regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive
  set room [expr {$drive < 4 ? 0 : min($fanout_limit - [llength $loads], 3)}]
  dict set leaves [$net getName] [dict create net $net driver $inst registers $on_leaf room $room \
    arrival $arrival]
}
puts [format "ECO clock leaves of %s no later than the bound registers (%.3f ns): %d" \
  $clock_root $bound_arrival [dict size $leaves]]

# Every cone register launches into a bound path, which is the tighter side: after the
# first route the bound paths missed by 0.03 ns while the paths into the registers had
# 0.24 ns to spare. So each register takes the leaf with the earliest clock and room
# within 300 um, and the nearest such leaf where clocks tie. Each joins the scan chain
# and SCE ahead of a register of its leaf.
foreach inst $registers {
  lassign [$inst getLocation] x y
  set best ""
  dict for {name leaf} $leaves {
    if {[dict get $leaf room] < 1} continue
    lassign [[dict get $leaf driver] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > 300000} continue
    set cost [list [format %.3f [dict get $leaf arrival]] $distance]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && $distance < $best_distance)} {
      set best $name
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock_root has room for [$inst getName]"
  }
  dict set leaves $best room [expr {[dict get $leaves $best room] - 1}]
  set leaf_net [dict get $leaves $best net]
  set follower [lindex [dict get $leaves $best registers] 0]
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SCE] connect [[$follower findITerm SCE] getNet]
  set reset [lindex [nearest $reset_sources $x $y] 0]
  [$inst findITerm RESET_B] connect [[$reset findITerm RESET_B] getNet]
  set scan_in [[$follower findITerm SCD] getNet]
  [$follower findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$follower findITerm SCD] connect [[$inst findITerm Q] getNet]
  foreach net [list $scan_in $leaf_net [[$reset findITerm RESET_B] getNet]] {
    dict set changed_nets [$net getName] 1
  }
  dict set touched_cells [$follower getName] 1
  puts [format "ECO register %s on %s, %.1f um from its driver, ahead of %s on the scan chain" \
    [$inst getName] $best [expr {$best_distance / 1000.0}] [$follower getName]]
}

puts "ECO cone cells: $reused on spares, [llength $new_cells] new"
global_connect

# How far the legalizer took each new cell from its place
proc report_displacement {} {
  global block targets
  set total 0
  set largest 0
  set far 0
  dict for {name place} $targets {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y
    lassign [$inst getLocation] legal_x legal_y
    set distance [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / 1000.0}]
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
    if {$distance > 20} {
      incr far
    }
  }
  puts [format "ECO displacement: mean %.1f um, largest %.1f um, %d cells beyond 20 um" \
    [expr {$total / max(1, [dict size $targets])}] $largest $far]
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
  report_displacement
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
# Base cells are also locked, since the repair's own legalizer otherwise shifts
# neighbours of its buffers by a site or two.
set held {}
set pinned {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch true
    lappend held $inst
  }
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend pinned $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_placing_again
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_placing_again
foreach inst $held {
  $inst setDoNotTouch false
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
legalize_and_release $touched_cells
puts "ECO cells after repair: $added added, $moved moved; $rerouted nets rerouted"
route_changes $stem
check_antennas

# Fill and supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Scan chains after the ECO
# Each chain is followed from its input port through SCD and Q of every flop, and
# through buffers, inverters and hold delay cells, to its output port. The lengths are printed in the
# stitching step's form, for the scan shift simulation of this revision.
proc chain_next {net output} {
  set flops {}
  set ends 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[$output getNet] eq $current} {
      incr ends
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $flops $ends]
}

foreach {root in_port out_port count} {clk_core scan_core_in scan_core_out 16 clk_fabric scan_fabric_in scan_fabric_out 1} {
  for {set chain 0} {$chain < $count} {incr chain} {
    set suffix [expr {$count > 1 ? "\[$chain\]" : ""}]
    set net [[$block findBTerm $in_port$suffix] getNet]
    set output [$block findBTerm $out_port$suffix]
    set length 0
    while 1 {
      lassign [chain_next $net $output] flops ends
      if {$ends == 1 && ![llength $flops]} break
      if {$ends || [llength $flops] != 1} {
        error "chain $root $chain: [llength $flops] scan inputs and $ends outputs after [$net getName]"
      }
      set net [[[lindex $flops 0] findITerm Q] getNet]
      incr length
    }
    puts "scan chain with spares $root $chain: $length flops"
  }
}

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
