# Early leaves for revision B
# A cone register of revision B launches into the steering bound paths, which
# have the least slack of the cone, and so do the bound registers themselves
# (bits 0 to 63 of u_port.u_regs.step_cfg), whose output gates revision B puts
# in those paths. The tree builder balances their leaves with the rest of their
# units. Each leaf that drives revision-B spare flops or bound registers is
# therefore moved up the tree, onto the highest net between it and its gate
# that has room under the fanout limit of 8, is driven by a buffer or inverter
# of a drive that the outline's settings allow, and keeps the leaf within
# 0.4 ns of the latest sink. A gate's own
# output net is left alone, since the gate cells have drive 1. Hold on the
# moved registers is repaired after.

set block [ord::get_db_block]
set fanout_limit 8

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Registers whose leaves may move
set early {}
foreach inst [$block getInsts] {
  if {[string match spare_b_flop_* [$inst getName]]} { dict set early [$inst getName] 1 }
}
for {set bit 0} {$bit < 64} {incr bit} {
  set net [$block findNet "u_port.u_regs.step_cfg\[$bit\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set early [[$iterm getInst] getName] 1 }
  }
}

# A leaf of a bound register may also hold other configuration registers of the
# port unit, which are written seldom and have wide margins both ways.
set leaves {}
dict for {name flag} $early {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set movable 1
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![dict exists $early $load] && ![string match u_port.u_regs.* $load]} { set movable 0 }
  }
  if {$movable} { dict set leaves [$net getName] $net }
}

# Spare flops and bound registers in drive 2
# The repair below would size the unloaded spare flops down to drive 1, and a
# bound register drives revision B's output gate and the long wire behind it.
# Both are set to drive 2 and kept there. The die-wide spare flops and their
# gates are kept as placed.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_b_flop_* $name] || ([dict exists $early $name] && ![string match spare_* $name])} {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
      incr resized
    }
    $inst setDoNotTouch 1
  } elseif {[string match spare_grid_*_flop $name] || [string match spare_grid_*_clock_gate $name]} {
    $inst setDoNotTouch 1
  }
}
puts "spare clock: $resized revision-B flops and bound registers set to drive 2"

# Skew floor
# A moved leaf must stay within 0.4 ns (EARLY_LEAF_WINDOW) of the latest clk_core sink, flop or
# SRAM clock pin, so that the skew limit of 0.6 ns keeps 0.2 ns for the
# difference between this estimate and the routed clock. On the QP unit's tree
# the routed leaf came 0.14 ns earlier than this estimate (run r19), and a
# window of 0.5 ns gave a routed skew of 0.613 ns. A floor taken from the
# earliest SRAM pin alone let the leaves go to 1.48 ns against 2.24 ns.
estimate_parasitics -placement
proc clock_arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
  return [get_property [get_pins $name/$pin] arrival_max_rise]
}
proc net_arrival {net} {
  set driver [clock_driver $net]
  return [clock_arrival [$driver getInst] [[$driver getMTerm] getName]]
}
proc latest_sink {} {
  set latest 0.0
  foreach pin [concat [all_registers -clock clk_core -clock_pins] [get_pins -hierarchical */A_CLK]] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set latest [latest_sink]
set floor [expr {$latest - $::env(EARLY_LEAF_WINDOW)}]
puts [format "spare clock: latest clk_core sink %.3f ns, floor %.3f ns" $latest $floor]

set moved 0
dict for {name net} $leaves {
  set driver [clock_driver $net]
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  if {![regexp "^sg13g2_([join $::env(EARLY_LEAF_CELLS) |])_" [[$buffer getMaster] getName]]} continue
  set input [$buffer findITerm A]

  # Nets above the leaf, nearest the gate last
  # The tree may be built of inverter pairs as well as buffers. The walk passes
  # through inverters, and only a net of the leaf's own polarity is a target.
  set above {}
  set upper [$input getNet]
  set inverted 0
  while {$upper ne "NULL"} {
    set upper_driver [clock_driver $upper]
    if {$upper_driver eq ""} break
    set upper_cell [$upper_driver getInst]
    set upper_master [[$upper_cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)} $upper_master]} break
    if {!$inverted} { lappend above $upper }
    if {[string match sg13g2_inv* $upper_master]} { set inverted [expr {!$inverted}] }
    set upper [[$upper_cell findITerm A] getNet]
  }

  # The leaf buffer's own delay stays as it was.
  set leaf_delay [expr {[net_arrival $net] - [net_arrival [$input getNet]]}]
  set target ""
  foreach candidate $above {
    set loads [llength [lmap iterm [$candidate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set drive 0
    regexp {_([0-9]+)$} [[[[clock_driver $candidate] getInst] getMaster] getName] -> drive
    set strong [expr {$drive in $::env(EARLY_LEAF_DRIVES)}]
    if {$strong && $loads < $fanout_limit && [net_arrival $candidate] + $leaf_delay >= $floor} { set target $candidate }
  }
  if {$target eq "" || $target eq [$input getNet]} {
    puts [format "spare clock: leaf %s has no net above it to move to (%d nets above)" $name [llength $above]]
    continue
  }

  # The move stands only if the leaf comes earlier, stays above the floor and
  # leaves the latest sink where it was.
  set before [net_arrival $net]
  set old [$input getNet]
  $input disconnect
  $input connect $target
  estimate_parasitics -placement
  set after [net_arrival $net]
  set new_latest [latest_sink]
  if {$after > $before - 0.05 || $after < $floor || $new_latest > $latest + 0.01} {
    $input disconnect
    $input connect $old
    estimate_parasitics -placement
    puts [format "spare clock: leaf %s kept on %s (%.3f ns there, %.3f ns moved, latest %.3f ns)" $name [$old getName] $before $after $new_latest]
    continue
  }
  incr moved
  puts [format "spare clock: leaf %s from %s up to %s, %.3f to %.3f ns" $name [$old getName] [$target getName] $before $after]
}
puts "spare clock: $moved of [dict size $leaves] leaves of revision-B flops and bound registers moved up"
