# Early leaves for revision B
# A cone register of revision B launches into the steering bound paths, which
# have the least slack of the cone, and so do the bound registers themselves
# (bits 0 to 63 of u_port.u_regs.step_cfg), whose output gates revision B puts
# in those paths. The tree builder balances their leaves with the rest of their
# units, about 0.45 ns after the first levels below the units' gates. Each leaf
# that drives revision-B spare flops or bound registers is therefore moved
# up the tree, onto the earliest net between it and its gate that has room
# under the fanout limit of 8. A gate's own output net is left alone, since the
# gate cells have drive 1. Hold on the moved registers is repaired after.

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

# A moved leaf must not come earlier than the earliest SRAM clock pin, which is
# the earliest sink of clk_core, or the skew limit of 0.6 ns breaks (1.48
# against 2.24 ns when the leaves went up to the first level below the gate).
# The flops of clk_fabric come earlier but are not part of that limit.
estimate_parasitics -placement
proc clock_arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
  return [get_property [get_pins $name/$pin] arrival_max_rise]
}
proc net_arrival {net} {
  set driver [clock_driver $net]
  return [clock_arrival [$driver getInst] [[$driver getMTerm] getName]]
}
set floor 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set floor [expr {min($floor, [clock_arrival $inst A_CLK])}]
}
puts [format "spare clock: earliest SRAM clock %.3f ns" $floor]

set moved 0
dict for {name net} $leaves {
  set driver [clock_driver $net]
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
  set input [$buffer findITerm A]

  # Nets above the leaf, nearest the gate last
  set above {}
  set upper [$input getNet]
  while {$upper ne "NULL"} {
    set upper_driver [clock_driver $upper]
    if {$upper_driver eq ""} break
    set upper_cell [$upper_driver getInst]
    if {![string match sg13g2_buf* [[$upper_cell getMaster] getName]]} break
    lappend above $upper
    set upper [[$upper_cell findITerm A] getNet]
  }

  # The leaf buffer's own delay stays as it was.
  set leaf_delay [expr {[net_arrival $net] - [net_arrival [$input getNet]]}]
  set target ""
  foreach candidate $above {
    set loads [llength [lmap iterm [$candidate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads < $fanout_limit && [net_arrival $candidate] + $leaf_delay >= $floor} { set target $candidate }
  }
  if {$target eq "" || $target eq [$input getNet]} continue
  set old [[$input getNet] getName]
  $input disconnect
  $input connect $target
  incr moved
  puts "spare clock: leaf $name from $old up to [$target getName]"
}
puts "spare clock: $moved of [dict size $leaves] leaves of revision-B flops and bound registers moved up"
