# Memory macros along the core edges

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set site_width 0.48
set row_height 3.78

# Macros by wrapper instance
set bank_names {
  u_hbank_0 u_hbank_1 u_hbank_2 u_hbank_3 u_hbank_4 u_hbank_5 u_hbank_6 u_hbank_7
  u_sbank_0 u_sbank_1 u_sbank_2 u_sbank_3 u_tbank_0 u_tbank_1
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set wrapper [lindex [split [$inst getName] .] 0]
  if {$wrapper ni $bank_names || [dict exists $macros $wrapper]} {
    error "macro [$inst getName] is not one macro of a known memory wrapper"
  }
  dict set macros $wrapper $inst
}
foreach name $bank_names {
  if {![dict exists $macros $name]} { error "no macro found for $name" }
}
set master [[dict get $macros u_hbank_0] getMaster]
set bank_long [expr {[$master getWidth] / $micron}]
set bank_short [expr {[$master getHeight] / $micron}]

# Edge rows
# The three channels between lane banks are kept at 84 sites, the least that
# stays 40 um after snapping. Flat trajectory banks make a fifth bank in each
# row, and the channel east of them takes the rest of the width, since it
# carries the packet pins (north) and the test and clock pins (south). Turned
# trajectory banks stand at the two ends of the centre column, T0 at the east
# end of the north row and T1 at the west end of the south row, each with its
# pins facing the open rows of the column: T0 towards the QP unit and the port
# registers, which sit west of the centre, and T1 towards the model
# evaluator's datapath, which sits east of it. The pin channels lie between
# the turned bank and the inner lane bank.
set channel [expr {84 * $site_width}]
set trajectory_banks $::env(TRAJECTORY_BANKS)
set trajectory_width [expr {$trajectory_banks eq "turned" ? $bank_short : $bank_long}]
set pin_channel [expr {$core_right - $core_left - 4 * $bank_long - $trajectory_width - 3 * $channel}]
if {$pin_channel < 100.0} { error "pin channel of $pin_channel um is below 100 um, so the core is too narrow" }
set column_x [list \
  $core_left \
  [expr {$core_left + $bank_long + $channel}] \
  [expr {$core_left + 2 * ($bank_long + $channel)}] \
  [expr {$core_right - 2 * $bank_long - $channel}] \
  [expr {$core_right - $bank_long}]]
set north_y [expr {$core_top - $bank_short}]
set south_y $core_bottom

set placements {}
foreach {name column} {u_hbank_0 0 u_hbank_1 1 u_hbank_2 3 u_hbank_3 4} {
  lappend placements $name [lindex $column_x $column] $north_y R0
}
foreach {name column} {u_hbank_4 0 u_hbank_5 1 u_hbank_6 3 u_hbank_7 4} {
  lappend placements $name [lindex $column_x $column] $south_y MX
}
switch -- $trajectory_banks {
  flat {
    lappend placements u_tbank_0 [lindex $column_x 2] $north_y R0
    lappend placements u_tbank_1 [lindex $column_x 2] $south_y MX
  }
  turned {
    lappend placements u_tbank_0 [expr {[lindex $column_x 3] - $channel - $bank_short}] [expr {$core_top - $bank_long}] R270
    lappend placements u_tbank_1 [lindex $column_x 2] $core_bottom R90
  }
  default { error "TRAJECTORY_BANKS is $trajectory_banks, not flat or turned" }
}

# Turned sensitivity banks
# They stand upright beside the spine, with a gap between each pair for the
# state pins (west) and the command pins (east).
set spine_y [expr {($core_bottom + $core_top) / 2.0}]
set port_gap 240.0
set upper_y [expr {$spine_y + $port_gap / 2.0}]
set lower_y [expr {$spine_y - $port_gap / 2.0 - $bank_long}]
if {$upper_y + $bank_long > $north_y - 40.0} { error "sensitivity banks do not fit beside the north row" }
lappend placements u_sbank_0 $core_left $upper_y R90
lappend placements u_sbank_1 $core_left $lower_y R90
lappend placements u_sbank_2 [expr {$core_right - $bank_short}] $upper_y R270
lappend placements u_sbank_3 [expr {$core_right - $bank_short}] $lower_y R270

# Place on the site and row grid
foreach {name x y orientation} $placements {
  set inst [dict get $macros $name]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Bounding boxes for the pin script
set bank_box [dict create]
dict for {name inst} $macros {
  set box [$inst getBBox]
  dict set bank_box $name [list \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
