# Placement guides for global placement
# Left alone, the operand broadcast pulls all four lanes into a clump beside the
# hub, and the lanes then pull the memories' capture registers hundreds of
# microns away from their macros. Global placement therefore gets a region for
# each lane in its own column on the spine, one for the hub at the die centre
# and one in front of each macro's pins for its wrapper. The router closes a
# region to every cell outside its group, so each group also holds the unnamed
# logic that feeds only its unit, and the regions are removed right after global
# placement so that tree and repair buffers can go anywhere.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Units that get a guide, each with one bit of an owner mask
set ::guide_units {
  lane_0 lane_1 lane_2 lane_3 hub
  u_hbank_0 u_hbank_1 u_hbank_2 u_hbank_3 u_hbank_4 u_hbank_5 u_hbank_6 u_hbank_7
  u_sbank_0 u_sbank_1 u_sbank_2 u_sbank_3 u_tbank_0 u_tbank_1
}
set ::guide_other_bit [expr {1 << [llength $::guide_units]}]

# The hub's column registers belong to their lane, since each sits beside it.
proc guide_unit_of_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_lane_(\d+)\.} $name -> lane]} { return lane_$lane }
  if {[regexp {^u_hub\.g_column\[(\d+)\]\.} $name -> lane]} { return lane_$lane }
  if {[string match u_hub.* $name]} { return hub }
  if {[regexp {^(u_[hst]bank_\d+)\.} $name -> bank]} { return $bank }
  return ""
}

proc guide_is_register {master} {
  expr {[$master getType] eq "BLOCK" || [$master isSequential]
        || [string match sg13g2_slgcp* [$master getName]]}
}

# Unnamed logic belongs to a unit when everything it drives belongs to that unit.
set ::guide_mask [dict create]

proc guide_owner {inst} {
  set name [$inst getName]
  if {[dict exists $::guide_mask $name]} { return [dict get $::guide_mask $name] }
  set master [$inst getMaster]
  if {[guide_is_register $master]} {
    set index [lsearch -exact $::guide_units [guide_unit_of_name $name]]
    set mask [expr {$index < 0 ? $::guide_other_bit : 1 << $index}]
    dict set ::guide_mask $name $mask
    return $mask
  }
  dict set ::guide_mask $name 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set mask [expr {$mask | $::guide_other_bit}] }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set mask [expr {$mask | [guide_owner [$load getInst]]}]
    }
  }
  dict set ::guide_mask $name $mask
  return $mask
}

interp recursionlimit {} 20000
set members [dict create]
set area [dict create]
foreach unit $::guide_units {
  dict set members $unit {}
  dict set area $unit 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set mask [guide_owner $inst]
  if {$mask == 0 || ($mask & ($mask - 1)) != 0 || $mask == $::guide_other_bit} continue
  set unit [lindex $::guide_units [expr {int(log($mask) / log(2) + 0.5)}]]
  dict lappend members $unit $inst
  dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

# Macro outlines
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  dict set boxes [lindex [split [$inst getName] .] 0] [list [$inst getOrient] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
proc guide_edge {boxes name side} {
  lindex [dict get $boxes $name] [expr {1 + [lsearch {left bottom right top} $side]}]
}

# Memory wrappers in front of their macro's pins
# A strip just beyond the keep-out along the pin edge, at least six rows deep,
# keeps each read-data capture register next to its macro.
set keep_out 40.0
set regions [dict create]
set wrapper_density 0.4
dict for {bank outline} $boxes {
  lassign $outline orientation left bottom right top
  set long_side [expr {max($right - $left, $top - $bottom)}]
  set depth [expr {max(22.68, [dict get $area $bank] / $wrapper_density / $long_side)}]
  switch -- $orientation {
    R0 { set region [list $left [expr {$bottom - $keep_out - $depth}] $right [expr {$bottom - $keep_out}]] }
    MX { set region [list $left [expr {$top + $keep_out}] $right [expr {$top + $keep_out + $depth}]] }
    R90 { set region [list [expr {$right + $keep_out}] $bottom [expr {$right + $keep_out + $depth}] $top] }
    R270 { set region [list [expr {$left - $keep_out - $depth}] $bottom [expr {$left - $keep_out}] $top] }
    default { error "no guide for $bank in orientation $orientation" }
  }
  dict set regions $bank $region
}

# Guide density
# A number is used as it stands. The mean is the standard cells' area over the
# rows, so that the guided units take no more than their share of a full core.
set core [$block getCoreArea]
if {$::env(GUIDE_DENSITY) eq "mean"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set lane_density [expr {$cell_area / $row_area}]
} else {
  set lane_density $::env(GUIDE_DENSITY)
}
puts [format "placement guide density %.3f" $lane_density]

# Lanes and hub on the spine
# A lane's region spans its banks' column, clear of the turned sensitivity
# banks' strips, and is as tall as its cells need at the guide density. The
# hub's region is square, at the centre of the die.
set spine_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
foreach {unit left right} [list \
  lane_0 [lindex [dict get $regions u_sbank_0] 2] [guide_edge $boxes u_hbank_0 right] \
  lane_1 [guide_edge $boxes u_hbank_1 left] [guide_edge $boxes u_hbank_1 right] \
  lane_2 [guide_edge $boxes u_hbank_2 left] [guide_edge $boxes u_hbank_2 right] \
  lane_3 [guide_edge $boxes u_hbank_3 left] [lindex [dict get $regions u_sbank_2] 0]] {
  set height [expr {[dict get $area $unit] / $lane_density / ($right - $left)}]
  dict set regions $unit [list $left [expr {$spine_y - $height / 2.0}] $right [expr {$spine_y + $height / 2.0}]]
}
set side [expr {sqrt([dict get $area hub] / $lane_density)}]
dict set regions hub [list [expr {$centre_x - $side / 2.0}] [expr {$spine_y - $side / 2.0}] \
  [expr {$centre_x + $side / 2.0}] [expr {$spine_y + $side / 2.0}]]

# Regions and their groups
dict for {unit box} $regions {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block guide_$unit]
  odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round($right * $micron)}] [expr {round($top * $micron)}]
  set group [odb::dbGroup_create $region guide_$unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts [format "placement guide %s: %d cells, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um" \
    $unit [llength [dict get $members $unit]] [dict get $area $unit] $left $right $bottom $top]
}
