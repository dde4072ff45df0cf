# Early clock gates on the routed layout
# Each gate in EARLY_GATES takes its clock from a higher net of the tree above
# it, so that every register behind it launches earlier. On the compact
# outline the steering bound registers stand behind the step settings gate.
# Their paths into the command registers carry revision B's two spare gates,
# and their clock arrived 0.33 ns after the command registers' at sign-off
# (run r22). The registers behind that gate load at a step start from the
# configuration bank with over 4 ns of setup slack at D.
#
# The move is made on the routed tree, timed at sign-off's extraction, so that
# the tree builder and the repairs before routing see the tree that they built.
# A candidate net must be of the gate input's polarity, be driven by a buffer
# or inverter of a drive in EARLY_LEAF_DRIVES, have room under the fanout
# limit, and leave the gate's earliest register no earlier than the earliest
# other clk_core sink, so that the skew does not grow. The buffer left without
# a load is removed. The move comes after the repair and its reroute, and only
# the moved clock nets are routed again, so that hold from the moved registers
# is read in the last report of the ECO and at sign-off, not repaired.

set block [ord::get_db_block]
set fanout_limit 8

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]
  return [get_property [get_pins -quiet $name/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Registers and SRAM clock pins behind a net, through buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
      set sinks [concat $sinks [tree_sinks [[[$iterm getInst] findITerm $output] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_span {sinks} {
  set low 1e9
  set high -1e9
  foreach iterm $sinks {
    set arrival [pin_arrival $iterm]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

set moved_nets {}
set removed_buffers {}
global_route -start_incremental
foreach gate_name $::env(EARLY_GATES) {
  set gate [$block findInst $gate_name.u_cell]
  if {$gate eq "NULL"} { error "clock ECO: no clock gate $gate_name" }
  set input [$gate findITerm CLK]
  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  lassign [sink_span $sinks] before_low before_high

  # Earliest clk_core sink outside this gate
  set own {}
  foreach iterm $sinks { dict set own [[$iterm getInst] getName] 1 }
  set floor 1e9
  foreach pin [concat [all_registers -clock clk_core -clock_pins] [get_pins -hierarchical */A_CLK]] {
    set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $own $inst]} continue
    set floor [expr {min($floor, [get_property $pin arrival_max_rise])}]
  }

  # Nets above the gate of its input's polarity, nearest the root last
  set above {}
  set upper [$input getNet]
  set inverted 0
  while {1} {
    set driver [tree_driver $upper]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)} $master]} break
    if {!$inverted && $upper ne [$input getNet]} { lappend above $upper }
    if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
    set upper [[$cell findITerm A] getNet]
  }

  # The gate's own delay and the wire into it are taken as they are.
  set here [pin_arrival [tree_driver [$input getNet]]]
  set target ""
  foreach candidate $above {
    set loads [llength [lmap iterm [$candidate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set drive 0
    regexp {_([0-9]+)$} [[[[tree_driver $candidate] getInst] getMaster] getName] -> drive
    set earliest [expr {$before_low - ($here - [pin_arrival [tree_driver $candidate]])}]
    if {$drive in $::env(EARLY_LEAF_DRIVES) && $loads < $fanout_limit && $earliest >= $floor} {
      set target $candidate
    }
  }
  puts [format "clock ECO: gate %s, %d registers at %.3f to %.3f ns, earliest other sink %.3f ns" \
    $gate_name [llength $sinks] $before_low $before_high $floor]
  if {$target eq ""} {
    puts "clock ECO: gate $gate_name has no net above it to move to ([llength $above] nets above)"
    continue
  }

  # A buffer that fed the gate alone goes with the move.
  set old [$input getNet]
  set old_name [$old getName]
  $input disconnect
  $input connect $target
  dict set moved_nets [$target getName] 1
  set old_driver [tree_driver $old]
  set old_loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $old_loads] == 0 && $old_driver ne ""} {
    set buffer [$old_driver getInst]
    lappend removed_buffers [$buffer getName]
    dict set moved_nets [[[$buffer findITerm A] getNet] getName] 1
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
  } else {
    dict set moved_nets [$old getName] 1
  }
  puts [format "clock ECO: gate %s from %s up to %s (estimate %.3f ns earlier), buffers removed: %s" \
    $gate_name $old_name [$target getName] [expr {$here - [pin_arrival [tree_driver $target]]}] \
    [expr {[llength $removed_buffers] ? [join $removed_buffers] : "none"}]]
}

# Route the moved clock nets again
dict for {name flag} $moved_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[dict size $moved_nets] > 0} {
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
    -output_drc ${stem}_clock_drc.rpt -verbose 1
  report_extracted_slack ${stem}_clock

  foreach gate_name $::env(EARLY_GATES) {
    set gate [$block findInst $gate_name.u_cell]
    lassign [sink_span [tree_sinks [[$gate findITerm GCLK] getNet]]] low high
    puts [format "clock ECO: gate %s registers now at %.3f to %.3f ns" $gate_name $low $high]
  }
}
