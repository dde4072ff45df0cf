# Revision-B bound spares back beside their registers
# The spares are placed at the bound registers' global-placement spots. The
# legalizer and the wire-length pass then move a register toward its loads,
# while its tied spares stay, and on one layout a register ended 64 um from
# a spare. A spare farther than the plan's 60 um is put against its register's
# east edge and legalized again, and the step fails if one is still too far.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set beside [expr {60.0 * $micron}]

proc spare_distance {spare register} {
  lassign [$spare getLocation] spare_x spare_y
  lassign [$register getLocation] register_x register_y
  return [expr {abs($spare_x - $register_x) + abs($spare_y - $register_y)}]
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_b_bound_(\d+)_} [$inst getName] -> bit]} {
    dict lappend spares $bit $inst
  }
}

set registers [dict create]
set moved 0
dict for {bit list} $spares {
  set net [$block findNet "u_port.u_regs.step_cfg\[$bit\]"]
  if {$net eq "NULL"} { error "bound spares: no steering bound register step_cfg\[$bit\]" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set registers $bit [$iterm getInst] }
  }
  set register [dict get $registers $bit]
  lassign [$register getLocation] x y
  set edge [expr {$x + [[$register getMaster] getWidth]}]
  foreach spare $list {
    if {[spare_distance $spare $register] > $beside} {
      $spare setLocation $edge $y
      $spare setPlacementStatus PLACED
      incr moved
    }
  }
}

if {$moved > 0} {
  detailed_placement
  dict for {bit list} $spares {
    foreach spare $list {
      set distance [spare_distance $spare [dict get $registers $bit]]
      if {$distance > $beside} {
        error [format "bound spares: %s still %.1f um from its register" [$spare getName] [expr {$distance / $micron}]]
      }
    }
  }
}
puts "bound spares: $moved moved beside their registers"
