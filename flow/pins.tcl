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
set north_from [expr {[box_of $bank_box u_tbank_0 right] + $inset - $die_left}]
set north_to [expr {[box_of $bank_box u_hbank_2 left] - $inset - $die_left}]
set south_from [expr {[box_of $bank_box u_tbank_1 right] + $inset - $die_left}]
set south_to [expr {[box_of $bank_box u_hbank_6 left] - $inset - $die_left}]
set west_from [expr {[box_of $bank_box u_sbank_1 top] + $inset - $die_bottom}]
set west_to [expr {[box_of $bank_box u_sbank_0 bottom] - $inset - $die_bottom}]
set east_from [expr {[box_of $bank_box u_sbank_3 top] + $inset - $die_bottom}]
set east_to [expr {[box_of $bank_box u_sbank_2 bottom] - $inset - $die_bottom}]
set clock_at [expr {($south_from + $south_to) / 2.0}]

set_io_pin_constraint -pin_names [dict get $sides north] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names [dict get $sides west] -region left:$west_from-$west_to
set_io_pin_constraint -pin_names [dict get $sides east] -region right:$east_from-$east_to
set_io_pin_constraint -pin_names [dict get $sides clock] -region bottom:[expr {$clock_at - 4.0}]-[expr {$clock_at + 4.0}]
