# Functional ECO of revision B as a metal-only change on the base revision's routed layout
# Every cell of the patch cone, synthesized onto the spare functions alone, takes a free
# spare cell of the base. Ties are cut and the spares and cut nets are connected, and
# only the touched nets are routed again. No cell is added, moved or resized, and the
# fill stays, so both revisions share every layer below Metal1.

source [file join [file dirname [info script]] eco_cone.tcl]

report_slack

# Patch cone, one entry per instance of the synthesized netlist
set file [open $::env(ECO_CONE)]
set text [read $file]
close $file
set cone {}
foreach {match master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  set name [string trim $name "\\ "]
  if {[regexp {^sg13g2_dfrbp} $master]} {
    regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp master
  } elseif {[regexp {sdf|dll|lgcp|slgcp|tie} $master]} {
    error "the cone holds $master ($name), which has no spare"
  }
  dict set cone $name [dict create master $master connections $connections]
}
if {[dict size $cone] == 0 || [regexp {\n\s*assign\s} $text]} {
  error "the patch cone $::env(ECO_CONE) has no cells, or assignments that this script does not connect"
}
puts "ECO cone: [dict size $cone] cells"

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clock and reset of the cone's registers
# The patched RTL clocks them on the QP unit's gated clock, so the spare flops
# must come from that gate's tree. The reset is the stage registers' own.
set clock_root ""
foreach inst [$block getInsts] {
  if {[string match u_qp.u_gate_unit.* [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set clock_root [$inst getName]
  }
}
if {$clock_root eq ""} { error "no clock gate of the QP unit found" }
set element [[output_driver [$block findNet "u_qp.u_stage.element\[3\]\[1\]"]] getInst]
set reset_net [[$element findITerm RESET_B] getNet]
set reset_root [tree_root $reset_net]
set reset_sources {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $roots [$net getName]]} {
    dict set roots [$net getName] [tree_root $net]
  }
  if {[dict get $roots [$net getName]] eq $reset_root} {
    lappend reset_sources $inst
  }
}

# Free spares
# A spare is free while every input is on a tie net. Spare flops count only on a leaf
# of the stage's clock.
proc is_tie_net {net} {
  expr {$net ne "NULL" && [string match tie_spare_* [$net getName]]}
}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} continue
  if {[string match sg13g2_sdfrbp* $master]} {
    if {![is_tie_net [[$inst findITerm D] getNet]]} continue
    if {[tree_root [[$inst findITerm CLK] getNet] 1] ne $clock_root} continue
  } else {
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { set tied 0 }
    }
    if {!$tied} continue
  }
  dict lappend free $master $inst
}
dict for {master insts} $free {
  puts "ECO free spares $master: [llength $insts]"
}

# Places that the trial gives the cone
# As in the placement ECO, the cell that drives a bound stands on the bound's
# register, and the others start at the centre of the bound registers and move to
# the mean of their connections. Of a base net only a bound register pulls.
set place {}
set anchored {}
set sum_x 0
set sum_y 0
dict for {port name} $cut {
  if {![regexp {^(low|high)} $port]} continue
  lassign [[[output_driver [$block findNet $name]] getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  dict for {cell entry} $cone {
    foreach {pin net} [dict get $entry connections] {
      if {$net eq $port} {
        dict set place $cell [list $x $y]
        dict set anchored $cell 1
      }
    }
  }
}
set centre [list [expr {$sum_x / 64}] [expr {$sum_y / 64}]]
set members {}
dict for {cell entry} $cone {
  if {![dict exists $anchored $cell]} { dict set place $cell $centre }
  foreach {pin net} [dict get $entry connections] {
    dict lappend members $net $cell
  }
}
foreach round {1 2 3 4 5 6 7 8 9 10} {
  dict for {cell entry} $cone {
    if {[dict exists $anchored $cell]} continue
    set points {}
    foreach {pin net} [dict get $entry connections] {
      if {[dict exists $cut $net]} {
        if {[string match u_port.u_regs.step_cfg* [dict get $cut $net]]} {
          lappend points [[[output_driver [$block findNet [dict get $cut $net]]] getInst] getLocation]
        }
        continue
      }
      if {$net in {clk rst_n}} continue
      foreach other [dict get $members $net] {
        if {$other ne $cell} { lappend points [dict get $place $other] }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set place $cell [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Spares for the cone
# Each cell takes the nearest free spare of its function, of its own drive or a
# larger one, outputs first, then the registers, then the inner gates. The spares beside the bound registers are
# kept for the gates that drive the bounds, since an inner gate there spreads the
# cone over the whole group.
proc take_spare {master x y {outputs 0}} {
  upvar #0 free free
  set candidates [list $master]
  if {[regexp {^(.*)_([0-9]+)$} $master -> function drive]} {
    foreach larger {2 4 8} {
      if {$larger > $drive} { lappend candidates ${function}_$larger }
    }
  }
  set register [string match sg13g2_sdf* $master]
  foreach pass [expr {$outputs ? {1} : {0 1}}] {
    set best ""
    foreach candidate $candidates {
      if {![dict exists $free $candidate]} continue
      foreach spare [dict get $free $candidate] {
        if {!$pass && [string match spare_b_bound_* [$spare getName]]} continue
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        # A register launches into a bound path, so among spare flops within
        # 60 um of its place the one with the earliest clock wins.
        set cost $distance
        if {$register} {
          set arrival [get_property [timing_pin [$spare findITerm CLK]] arrival_max_rise]
          set cost [expr {$distance <= 60000 ? $arrival * 1000 : 1e6 + $distance}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $spare
          set best_cost $cost
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} continue
    set kind [[$best getMaster] getName]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return [list $best $best_distance]
  }
  error "no free spare of $master"
}

# Within each group the larger drives choose first, so that a small cell never
# takes the last spare of a larger drive that another cell needs.
set order {}
dict for {cell entry} $cone {
  set rank [expr {[dict exists $anchored $cell] ? 0 : ([string match sg13g2_sdf* [dict get $entry master]] ? 1 : 2)}]
  regexp {_([0-9]+)$} [dict get $entry master] -> drive
  lappend order [list [expr {$rank * 100 - $drive}] $cell]
}
set assigned {}
foreach entry [lsort -index 0 -integer $order] {
  set cell [lindex $entry 1]
  lassign [dict get $place $cell] x y
  lassign [take_spare [dict get $cone $cell master] $x $y [dict exists $anchored $cell]] spare distance
  dict set assigned $cell $spare
}

# Rounds of improvement on the spares' own places
# Each inner cell and register moves to a free spare of its kind that lies nearer the
# mean of its connections, as placed now, by more than 5 um.
proc connection_mean {cell} {
  global cone members assigned cut block
  set points {}
  foreach {pin net} [dict get $cone $cell connections] {
    if {$net in {clk rst_n}} continue
    if {[dict exists $cut $net]} {
      if {[string match u_port.u_regs.step_cfg* [dict get $cut $net]]} {
        lappend points [[[output_driver [$block findNet [dict get $cut $net]]] getInst] getLocation]
      }
      continue
    }
    foreach other [dict get $members $net] {
      if {$other ne $cell} { lappend points [[dict get $assigned $other] getLocation] }
    }
  }
  if {![llength $points]} { return "" }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

foreach round {1 2 3 4 5 6} {
  set swaps 0
  dict for {cell spare} $assigned {
    if {[dict exists $anchored $cell]} continue
    set mean [connection_mean $cell]
    if {$mean eq ""} continue
    lassign $mean x y
    lassign [$spare getLocation] spare_x spare_y
    set current [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    set master [[$spare getMaster] getName]
    dict lappend free $master $spare
    lassign [take_spare [dict get $cone $cell master] $x $y] other distance
    if {$distance < $current - 5000} {
      dict set assigned $cell $other
      incr swaps
    } else {
      dict lappend free [[$other getMaster] getName] $other
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    }
  }
  puts "ECO spare round $round: $swaps cells moved to nearer spares"
}

set distances {}
dict for {cell spare} $assigned {
  lassign [dict get $place $cell] x y
  lassign [$spare getLocation] spare_x spare_y
  lappend distances [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / 1000.0}]
  if {[[$spare getMaster] getName] ne [dict get $cone $cell master]} {
    puts "ECO cell $cell ([dict get $cone $cell master]) on [$spare getName] ([[$spare getMaster] getName])"
  }
}
puts [format "ECO spares from the trial's places: mean %.1f um, largest %.1f um" \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]

global_route -start_incremental
set changed_nets {}

# Cut the spares free
# A spare flop keeps its clock, scan input, scan enable and scan output.
# Every free spare's ties are kept, so that a spare given up again is tied as before.
set ::original_ties {}
dict for {master insts} $free {
  foreach inst $insts {
    set ties {}
    foreach iterm [$inst getITerms] {
      if {[is_tie_net [$iterm getNet]]} { lappend ties [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    dict set ::original_ties [$inst getName] $ties
  }
}
dict for {cell spare} $assigned {
  set ties {}
  foreach iterm [$spare getITerms] {
    if {[is_tie_net [$iterm getNet]]} { lappend ties [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  dict set ::original_ties [$spare getName] $ties
  $spare setDoNotTouch false
  set register [string match sg13g2_sdf* [[$spare getMaster] getName]]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$register && [[$iterm getMTerm] getName] ni {D RESET_B}} continue
    dict set changed_nets [$net getName] 1
    $iterm disconnect
  }
}

# Cone nets
# Inputs join the register nets, and each output net takes the functional loads of its
# bound register. A register's output takes over its spare's scan link, so the chain
# stays as it was. Inner nets are new.
set nets {}
set moved_loads 0
dict for {port name} $cut {
  set net [$block findNet $name]
  dict set changed_nets [$net getName] 1
  if {![regexp {^(low|high)\[([0-9]+)\]$} $port -> side bit]} {
    dict set nets $port $net
    continue
  }
  set bound [odb::dbNet_create $block "eco_bounds_${side}_$bit"]
  foreach iterm [functional_loads $net] {
    $iterm disconnect
    $iterm connect $bound
    incr moved_loads
  }
  dict set nets $port $bound
  dict set changed_nets [$bound getName] 1
}
dict for {cell spare} $assigned {
  if {[string match sg13g2_sdf* [[$spare getMaster] getName]]} {
    foreach {pin net_name} [dict get $cone $cell connections] {
      if {$pin eq "Q"} { dict set nets $net_name [[$spare findITerm Q] getNet] }
    }
  }
}
# Taps of the index and flag inputs
# A register of the projection stage drives its index bit with drive 1 into the
# stage's most critical paths, and the wire to the cone slowed them by 0.1 ns.
# Each index or flag input of the cone therefore joins the net of the same
# polarity, on the register's net or behind its buffers and inverters, whose
# driver is nearest the cone's cells that read it, with the distance counted four
# times for a driver of drive 1 and twice for drive 2. A net that already has as
# many inputs as the fanout limit is passed over, because the cone's inputs could
# then not even join it through a buffer.
set fanout_limit 8
proc driver_drive {net} {
  set driver [output_driver $net]
  if {![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive]} { return 1 }
  return $drive
}
dict for {port name} $cut {
  if {[regexp {^(low|high)} $port]} continue
  set readers {}
  dict for {cell spare} $assigned {
    foreach {pin net_name} [dict get $cone $cell connections] {
      if {$net_name eq $port} { lappend readers $spare }
    }
  }
  if {![llength $readers]} continue
  set x 0.0
  set y 0.0
  foreach spare $readers {
    lassign [$spare getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength $readers])}]
    set y [expr {$y + $inst_y / double([llength $readers])}]
  }
  set best [dict get $nets $port]
  set best_cost ""
  set queue [list [list $best 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted depth
    set load_count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {!$inverted && $load_count < $fanout_limit} {
      lassign [[[output_driver $net] getInst] getLocation] driver_x driver_y
      set weight [expr {[driver_drive $net] >= 4 ? 1 : 4 / [driver_drive $net]}]
      set cost [expr {$weight * (abs($driver_x - $x) + abs($driver_y - $y))}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$depth >= 6} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [catch {scan_only $iterm} only] || $only} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        set next [[[$iterm getInst] getFirstOutput] getNet]
        lappend queue [list $next [expr {$inverted ^ ($kind eq "inv")}] [expr {$depth + 1}]]
      }
    }
  }
  if {$best ne [dict get $nets $port]} {
    puts [format "ECO tap %s: %s, driven by %s" $port [$best getName] [[[output_driver $best] getInst] getName]]
    dict set nets $port $best
    dict set changed_nets [$best getName] 1
  }
}

set prefix u_qp.u_stage.u_steer_bounds.
set reset_pins {}
dict for {cell spare} $assigned {
  set register [string match sg13g2_sdf* [[$spare getMaster] getName]]
  foreach {pin net_name} [dict get $cone $cell connections] {
    if {$register && $pin in {CLK Q}} continue
    if {$register && $pin eq "RESET_B" && [info exists ::env(RESET_BRANCH)] && $::env(RESET_BRANCH) eq "buffered"} {
      lappend reset_pins [$spare findITerm RESET_B]
      continue
    }
    if {$register && $pin eq "RESET_B"} {
      # The nearest branch of the stage's reset tree with room under the fanout
      # limit of 8. Taking the nearest alone put all 24 registers on one buffer.
      lassign [$spare getLocation] x y
      set candidates [lmap source $reset_sources {
        set load_count [llength [lmap iterm [[[$source findITerm RESET_B] getNet] getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        expr {$load_count < 8 ? $source : [continue]}
      }]
      lassign [nearest $candidates $x $y] source distance
      if {$source eq ""} { error "no branch of the stage's reset has room for [$spare getName]" }
      # With RESET_BRANCH = earliest the branch whose reset arrives first within
      # 150 um of the nearest one is taken, since an early leaf of the spare
      # flop leaves less time for recovery.
      if {[info exists ::env(RESET_BRANCH)] && $::env(RESET_BRANCH) eq "earliest"} {
        set earliest ""
        foreach candidate $candidates {
          lassign [$candidate getLocation] other_x other_y
          if {abs($other_x - $x) + abs($other_y - $y) > $distance + 150000} continue
          set arrival [get_property [timing_pin [$candidate findITerm RESET_B]] arrival_max_rise]
          if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set source $candidate
          }
        }
      }
      set net [[$source findITerm RESET_B] getNet]
    } else {
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block $prefix[string map {[ \\[ ] \\]} [string trim $net_name "\\ "]]]
      }
      set net [dict get $nets $net_name]
    }
    [$spare findITerm $pin] connect $net
    dict set changed_nets [$net getName] 1
  }
}
puts "ECO loads moved to the patched bounds: $moved_loads"

# Reset of the cone's registers through spare buffers
# With RESET_BRANCH = buffered the cone's registers take their reset in groups
# of up to 8, side by side, from a free drive-4 spare buffer at each group's
# centre. Only the buffer's input joins the stage's reset tree, on the branch
# with the earliest reset within 150 um of the nearest one that has room. Hung
# straight on the branches, the 24 reset pins and their wires loaded drive-1
# buffers of the tree and cost the stage's registers 1.9 ns of recovery (run r21).
set reset_groups [expr {([llength $reset_pins] + 7) / 8}]
set reset_pins [lsort -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $reset_pins]
for {set group 0} {$group < $reset_groups} {incr group} {
  set first [expr {$group * [llength $reset_pins] / $reset_groups}]
  set last [expr {($group + 1) * [llength $reset_pins] / $reset_groups - 1}]
  set pins [lrange $reset_pins $first $last]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  lassign [take_spare sg13g2_buf_4 $x $y] buffer distance
  lassign [$buffer getLocation] x y
  set candidates [lmap source $reset_sources {
    set load_count [llength [lmap iterm [[[$source findITerm RESET_B] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    expr {$load_count < 8 ? $source : [continue]}
  }]
  lassign [nearest $candidates $x $y] source nearest_distance
  if {$source eq ""} { error "no branch of the stage's reset has room for [$buffer getName]" }
  set earliest ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $nearest_distance + 150000} continue
    set arrival [get_property [timing_pin [$candidate findITerm RESET_B]] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set source $candidate
    }
  }
  set branch [[$source findITerm RESET_B] getNet]
  $buffer setDoNotTouch false
  set tie [[$buffer findITerm A] getNet]
  dict set changed_nets [$tie getName] 1
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $branch
  dict set changed_nets [$branch getName] 1
  set net [odb::dbNet_create $block "${prefix}reset_$group"]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set changed_nets [$net getName] 1
  puts [format "ECO reset buffer %s on %s: %d cone registers, %.1f um from their centre" \
    [$buffer getName] [$branch getName] [llength $pins] [expr {$distance / 1000.0}]]
}

# Fanout of the cut nets
# A base net that now feeds more inputs than the fanout limit of 8 (the flag and
# index nets feed most of the cone) hands the cone's inputs to the nearest free
# drive-4 spare buffer, which the base net drives instead.
set buffered 0
set output_gates [lmap cell [dict keys $anchored] {[dict get $assigned $cell] getName}]
dict for {port name} $cut {
  if {[regexp {^(low|high)} $port]} continue
  set net [dict get $nets $port]
  set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] <= $fanout_limit} continue
  # The bound's own output gate stays on the register, since a buffer there would
  # sit in the bound path.
  set cone_inputs [lmap iterm $inputs {expr {[string match spare_* [[$iterm getInst] getName]]
    && [[$iterm getInst] getName] ni $output_gates ? $iterm : [continue]}}]
  if {![llength $cone_inputs]} continue
  if {[llength $inputs] - [llength $cone_inputs] + 1 > $fanout_limit} {
    error "net [$net getName] keeps more than $fanout_limit inputs besides the cone"
  }
  set x 0
  set y 0
  foreach iterm $cone_inputs {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $cone_inputs]
  lassign [take_spare sg13g2_buf_4 [expr {$x / $count}] [expr {$y / $count}]] buffer distance
  $buffer setDoNotTouch false
  set tie [[$buffer findITerm A] getNet]
  dict set changed_nets [$tie getName] 1
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $block "[$net getName]_eco"]
  [$buffer findITerm X] connect $branch
  foreach iterm $cone_inputs {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set nets $port $branch
  dict set changed_nets [$branch getName] 1
  incr buffered
  puts [format "ECO buffer %s on %s: %d cone inputs of %d, %.1f um from their centre" [$buffer getName] \
    [$net getName] $count [llength $inputs] [expr {$distance / 1000.0}]]
}

# Diodes on the long input nets
# The flag and index nets come from registers a few hundred micrometres away and end
# on small spare inputs. A spare diode beside the farthest such input takes each one
# whose driver is more than 200 um from it.
set diodes 0
foreach port [concat halve [lmap bit {0 1 2 3 4 5} {string cat "index\[$bit\]"}]] {
  set net [$block findNet [dict get $cut $port]]
  lassign [[[output_driver $net] getInst] getLocation] driver_x driver_y
  set far ""
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$far eq "" || $distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  if {$far eq "" || $far_distance < 200000} continue
  lassign [[$far getInst] getLocation] x y
  lassign [take_spare sg13g2_antennanp $x $y] diode distance
  $diode setDoNotTouch false
  set tie [[$diode findITerm A] getNet]
  dict set changed_nets [$tie getName] 1
  [$diode findITerm A] disconnect
  [$diode findITerm A] connect $net
  incr diodes
  puts [format "ECO diode %s on %s, %.1f um from its far input" [$diode getName] [$net getName] [expr {$distance / 1000.0}]]
}

# Routing of the touched nets
proc release_and_route {stem} {
  global block changed_nets
  set rerouted 0
  dict for {name flag} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
    -output_drc ${stem}_drc.rpt -verbose 1
  return $rerouted
}

global_connect
set rerouted [release_and_route $stem]

# Cells added, moved or resized, which must be none
proc count_changes {} {
  global block cells_before
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
  if {$added || $changed || $removed} {
    error "the metal-only ECO changed cells: $added added, $changed moved or resized, $removed removed"
  }
}
count_changes
puts "ECO cells: 0 added, [dict size $assigned] spares used, $diodes diodes, 0 moved; $moved_loads loads moved; $rerouted nets rerouted"

# Setup repair by spares of higher drive
# A cone gate whose output misses setup moves to a free spare of the same function
# and a higher drive within 100 um, and its old spare is tied again as the base had
# it. Worst gates go first, and the round ends with a route and a new extraction.
proc swap_spare {cell} {
  global assigned free cone changed_nets
  set old [dict get $assigned $cell]
  regexp {^(.*)_([0-9]+)$} [[$old getMaster] getName] -> function drive
  lassign [$old getLocation] x y
  set best ""
  foreach larger {2 4 8} {
    if {$larger <= $drive || ![dict exists $free ${function}_$larger]} continue
    foreach spare [dict get $free ${function}_$larger] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= 100000 && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { return 0 }
  rewire_spare $cell $best
  puts [format "ECO setup %s: %s to %s, %.1f um away" $cell [$old getName] [$best getName] [expr {$best_distance / 1000.0}]]
  return 1
}

# The cell leaves its spare for another one, whose ties are cut, and the old
# spare is tied again as the base had it.
proc rewire_spare {cell best} {
  global assigned free changed_nets
  set old [dict get $assigned $cell]
  set master [[$best getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  $best setDoNotTouch false
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] 1
    $iterm disconnect
  }
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$best findITerm $pin] connect $net
    dict set changed_nets [$net getName] 1
  }
  foreach {pin net} [dict get $::original_ties [$old getName]] {
    [$old findITerm $pin] connect $net
    dict set changed_nets [$net getName] 1
  }
  dict lappend free [[$old getMaster] getName] $old
  dict set assigned $cell $best
}

# A gate with no larger drive that drives a long wire moves to a free spare of
# its master nearer its loads, so that its own wire gets shorter and the driver
# of its inputs, often a register of drive 2, takes the longer one. The place
# counts the distance to the loads' centre twice and to the inputs' drivers once.
proc place_cost {place load_x load_y drivers} {
  lassign $place x y
  set cost [expr {2.0 * (abs($x - $load_x) + abs($y - $load_y))}]
  foreach driver $drivers {
    set cost [expr {$cost + abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
  }
  return $cost
}

proc relocate_spare {cell} {
  global assigned free
  set old [dict get $assigned $cell]
  set master [[$old getMaster] getName]
  if {![dict exists $free $master]} { return 0 }
  set loads {}
  foreach iterm [[[$old getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getLocation] }
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getLocation] }
    }
  }
  if {![llength $loads] || ![llength $drivers]} { return 0 }
  set load_x 0.0
  set load_y 0.0
  foreach place $loads {
    set load_x [expr {$load_x + [lindex $place 0] / double([llength $loads])}]
    set load_y [expr {$load_y + [lindex $place 1] / double([llength $loads])}]
  }
  set current [place_cost [$old getLocation] $load_x $load_y $drivers]
  set best ""
  foreach spare [dict get $free $master] {
    set cost [place_cost [$spare getLocation] $load_x $load_y $drivers]
    if {$cost < $current - 20000 && ($best eq "" || $cost < $best_cost)} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} { return 0 }
  rewire_spare $cell $best
  puts [format "ECO setup %s: %s to %s, nearer its loads by %.1f um of weighted wire" $cell [$old getName] [$best getName] \
    [expr {($current - $best_cost) / 1000.0}]]
  return 1
}

# An output gate with no larger drive in the kit (XOR2 and XNOR2) is cloned
# instead: a second free spare of its master within 30 um takes the same inputs
# and the half of the bound's loads that lies farthest from the gate.
proc clone_spare {cell} {
  global assigned free changed_nets block
  set spare [dict get $assigned $cell]
  set master [[$spare getMaster] getName]
  lassign [$spare getLocation] x y
  set best ""
  if {[dict exists $free $master]} {
    foreach other [dict get $free $master] {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= 30000 && ($best eq "" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { return 0 }
  set output [$spare getFirstOutput]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
  }
  if {[llength $loads] < 2} { return 0 }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  $best setDoNotTouch false
  foreach iterm [$best getITerms] {
    set tie [$iterm getNet]
    if {$tie eq "NULL" || [$tie isSpecial]} continue
    dict set changed_nets [$tie getName] 1
    $iterm disconnect
  }
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$best findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    dict set changed_nets [[$iterm getNet] getName] 1
  }
  set clone_net [odb::dbNet_create $block "[$net getName]_clone"]
  [$best getFirstOutput] connect $clone_net
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  dict set changed_nets [$net getName] 1
  dict set changed_nets [$clone_net getName] 1
  dict set ::clones $cell $best
  puts [format "ECO setup %s: cloned onto %s, %.1f um away, %d of %d loads" $cell [$best getName] \
    [expr {$best_distance / 1000.0}] [llength $far] [llength $loads]]
  return 1
}
set ::clones {}

# A gate is repaired below 0.1 ns of slack, since the router's extraction and
# sign-off's differ by a few tens of picoseconds.
set setup_margin 0.1
read_extracted ${stem}_setup
foreach round {1 2 3} {
  set misses {}
  dict for {cell spare} $assigned {
    if {[string match sg13g2_sdf* [[$spare getMaster] getName]]} continue
    set output [$spare getFirstOutput]
    set slack [get_property [timing_pin $output] slack_max]
    if {$slack < $setup_margin} { lappend misses [list $slack $cell] }
  }
  set swaps 0
  global_route -start_incremental
  set changed_nets {}
  foreach miss [lsort -real -index 0 $misses] {
    set cell [lindex $miss 1]
    puts [format "ECO setup miss %s on %s: %.3f ns" $cell [[dict get $assigned $cell] getName] [lindex $miss 0]]
    if {[swap_spare $cell] || [relocate_spare $cell]} {
      incr swaps
    } elseif {[dict exists $anchored $cell] && ![dict exists $::clones $cell]} {
      incr swaps [clone_spare $cell]
    }
  }
  puts "ECO setup round $round: [llength $misses] cone gates miss, $swaps moved to a higher drive or cloned"
  if {!$swaps} {
    global_route -end_incremental
    break
  }
  global_connect
  incr rerouted [release_and_route ${stem}_setup_$round]
  count_changes
  read_extracted ${stem}_setup
  report_tns -digits 3
}

# Hold on the cone's register inputs
# Where fast-corner hold is short, a spare delay cell goes in front of the register
# input, again by wiring alone.
read_extracted ${stem}_cone
report_tns -digits 3
set hold_margin 0.02
set delayed 0
global_route -start_incremental
set changed_nets {}
dict for {cell spare} $assigned {
  if {![string match sg13g2_sdf* [[$spare getMaster] getName]]} continue
  set d [$spare findITerm D]
  set slack [get_property [timing_pin $d] slack_min]
  if {$slack >= $hold_margin} continue
  lassign [$spare getLocation] x y
  lassign [take_spare sg13g2_dlygate4sd3_1 $x $y] delay distance
  $delay setDoNotTouch false
  set net [$d getNet]
  dict set changed_nets [$net getName] 1
  dict set changed_nets [[[$delay findITerm A] getNet] getName] 1
  [$delay findITerm A] disconnect
  [$delay findITerm A] connect $net
  set delayed_net [odb::dbNet_create $block "eco_hold_[$spare getName]"]
  [$delay findITerm X] connect $delayed_net
  $d disconnect
  $d connect $delayed_net
  dict set changed_nets [$delayed_net getName] 1
  incr delayed
  puts [format "ECO hold %s: slack %.3f ns, delay cell %s %.1f um away" [$spare getName] $slack [$delay getName] \
    [expr {$distance / 1000.0}]]
}
if {$delayed} {
  global_connect
  incr rerouted [release_and_route ${stem}_hold]
  count_changes
} else {
  global_route -end_incremental
}
puts "ECO hold delay cells: $delayed"
check_antennas

# Scan chains after the ECO, in the stitching step's form for the scan shift simulation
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
report_checks -path_delay max -corner slow -to [get_pins -of_objects [get_cells spare_b_flop_*] -filter "direction == input"] -digits 3
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells spare_b_flop_*] -filter "direction == input"] -digits 3
