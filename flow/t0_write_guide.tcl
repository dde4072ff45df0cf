# T0 write registers beside the clamp
# In the compact outline T0 stands at the north end of the centre column, while
# the QP unit settles near T1 at the south end. The projection stage's write
# registers for T0 were then pulled east of T1 toward T0, about 420 um from the
# clamp and the steering bound registers west of T1, and the clamp's paths from
# the bounds ended on that wire. They get a region beside the bound registers as
# the first global placement put them, and the wire to T0 goes after them, where
# the request has the whole cycle to reach the macro.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Write registers and their clock gate
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[string match u_qp.u_stage.tbank0_* $name] && [$master isSequential]} { dict set members [$inst getName] $inst }
  if {[string match u_qp.u_stage.u_gate_tbank0.* $name]} { dict set members [$inst getName] $inst }
}
if {[dict size $members] < 40} { error "only [dict size $members] T0 write registers found" }

# Logic that drives only the registers, three levels back
for {set level 0} {$level < 3} {incr level} {
  set added {}
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set candidate [$driver getInst]
        if {[dict exists $members [$candidate getName]] || [[$candidate getMaster] isSequential]} continue
        if {[[$candidate getMaster] getType] eq "BLOCK"} continue
        set owned 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set owned 0 }
          }
          if {[llength [[$output getNet] getBTerms]]} { set owned 0 }
        }
        if {$owned} { lappend added $candidate }
      }
    }
  }
  foreach inst $added { dict set members [$inst getName] $inst }
}

# The steering bound registers join them, and the region stands where the first
# placement put those, since the clamp settles beside them. The drivers of the
# write data are no guide there: the registers pull them toward T0 as well.
set sum_x 0.0
set sum_y 0.0
set count 0
for {set bit 0} {$bit < 64} {incr bit} {
  set net [$block findNet "u_port.u_regs.step_cfg\[$bit\]"]
  if {$net eq "NULL"} { error "no steering bound register step_cfg\[$bit\]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    dict set members [[$iterm getInst] getName] [$iterm getInst]
  }
}
if {$count != 64} { error "$count drivers found for the 64 steering bound bits" }
set centre_x [expr {$sum_x / $count / $micron}]
set centre_y [expr {$sum_y / $count / $micron}]
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

# A square at half the mean row density, so that the clamp's own cells still fit beside it
set side [expr {sqrt($area / 0.33)}]
# Out of the macros' keep-outs and the other guides, by the shortest way
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keepouts [$inst getName] [expr {[$box xMin] / $micron - 40.0}] [expr {[$box yMin] / $micron - 40.0}] \
    [expr {[$box xMax] / $micron + 40.0}] [expr {[$box yMax] / $micron + 40.0}]
}
foreach other [$block getRegions] {
  foreach box [$other getBoundaries] {
    lappend keepouts [$other getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
  }
}
set left [expr {$centre_x - $side / 2.0}]
set bottom [expr {$centre_y - $side / 2.0}]
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach {name keep_left keep_bottom keep_right keep_top} $keepouts {
    if {$left >= $keep_right || $left + $side <= $keep_left || $bottom >= $keep_top || $bottom + $side <= $keep_bottom} continue
    set best ""
    foreach {move_x move_y} [list [expr {$keep_right - $left}] 0 [expr {$keep_left - $side - $left}] 0 \
        0 [expr {$keep_top - $bottom}] 0 [expr {$keep_bottom - $side - $bottom}]] {
      set length [expr {abs($move_x) + abs($move_y)}]
      if {$best eq "" || $length < $best} {
        set best $length
        set shift [list $move_x $move_y]
      }
    }
    set left [expr {$left + [lindex $shift 0]}]
    set bottom [expr {$bottom + [lindex $shift 1]}]
    puts [format "placement guide t0_write moved %.1f %.1f um off %s" {*}$shift $name]
    set moved 1
  }
  if {!$moved} break
}
if {$moved} { error "no place for the T0 write registers' guide clear of the keep-outs" }

set region [odb::dbRegion_create $block guide_t0_write]
odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
  [expr {round(($left + $side) * $micron)}] [expr {round(($bottom + $side) * $micron)}]
set group [odb::dbGroup_create $region guide_t0_write]
dict for {name inst} $members {
  if {[$inst getGroup] ne "NULL"} continue
  $group addInst $inst
}
puts [format "placement guide t0_write: %d cells, %.0f um2, bound registers at %.1f %.1f um, x %.1f to %.1f um, y %.1f to %.1f um" \
  [dict size $members] $area $centre_x $centre_y $left [expr {$left + $side}] $bottom [expr {$bottom + $side}]]
