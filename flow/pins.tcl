# Pins by edge, in the channels left free by the macros

set die [$block getDieArea]
set die_left [expr {[$die xMin] / $micron}]
set die_bottom [expr {[$die yMin] / $micron}]

proc box_of {boxes name side} {
  lindex [dict get $boxes $name] [lsearch {left bottom right top} $side]
}

set sides [dict create north {} south {} west {} east {} clock {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    pkt_* - clk_fabric - rst_fabric_n { dict lappend sides north $name }
    state_* { dict lappend sides west $name }
    cmd_* { dict lappend sides east $name }
    clk_core - rst_core_n { dict lappend sides clock $name }
    bist_* - scan_* - test_mode { dict lappend sides south $name }
    default { error "port $name has no edge in the floorplan" }
  }
}

# Channel edges, 10 um clear of the macros
set inset 10.0
# A turned T0 stands at the east end of the centre column, west of u_hbank_2.
if {$::env(TRAJECTORY_BANKS) eq "turned"} {
  set north_from [expr {[box_of $bank_box u_hbank_1 right] + $inset - $die_left}]
  set north_to [expr {[box_of $bank_box u_tbank_0 left] - $inset - $die_left}]
} else {
  set north_from [expr {[box_of $bank_box u_tbank_0 right] + $inset - $die_left}]
  set north_to [expr {[box_of $bank_box u_hbank_2 left] - $inset - $die_left}]
}
set south_from [expr {[box_of $bank_box u_tbank_1 right] + $inset - $die_left}]
set south_to [expr {[box_of $bank_box u_hbank_6 left] - $inset - $die_left}]
set west_from [expr {[box_of $bank_box u_sbank_1 top] + $inset - $die_bottom}]
set west_to [expr {[box_of $bank_box u_sbank_0 bottom] - $inset - $die_bottom}]
set east_from [expr {[box_of $bank_box u_sbank_3 top] + $inset - $die_bottom}]
set east_to [expr {[box_of $bank_box u_sbank_2 bottom] - $inset - $die_bottom}]

set_io_pin_constraint -pin_names [dict get $sides north] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [dict get $sides west] -region left:$west_from-$west_to
set_io_pin_constraint -pin_names [dict get $sides east] -region right:$east_from-$east_to

# South edge
# The 161 test pins do not fit the channel on Metal2 alone, so they alternate
# between Metal2 on even tracks and Metal4 on odd tracks. Each layer keeps two
# tracks between its pins, and the pins fill the channel from its middle out,
# either side of an 8 um window that holds clk_core and rst_core_n.
set track 0.48
set pin_length 0.72
set clock_at [expr {$track * round(($south_from + $south_to) / 2.0 / $track / 2.0) * 2}]
set south_pins [lsort -dictionary [dict get $sides south]]
set half [expr {([llength $south_pins] + 1) / 2}]
set west_pins [lreverse [lrange $south_pins 0 [expr {$half - 1}]]]
set east_pins [lrange $south_pins $half end]
set pin_y [expr {$die_bottom + $pin_length / 2.0}]

set south_places [list clk_core [expr {$clock_at - 4 * $track}] Metal2 rst_core_n [expr {$clock_at + 4 * $track}] Metal2]
foreach {pins step} [list $west_pins -1 $east_pins 1] {
  set index 9
  foreach name $pins {
    set x [expr {$clock_at + $step * $index * $track}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    lappend south_places $name $x $layer
    incr index
  }
  if {$x < $south_from || $x > $south_to} {
    error "south pins reach [format %.2f $x] um, outside the channel $south_from to $south_to um"
  }
}
foreach {name x layer} $south_places {
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_left + $x}] $pin_y] -pin_size [list 0.2 $pin_length]
}
