# Spare cells for the functional ECO
# They stand beside the projection stage and beside the per-sample flag
# register, with every input tied and every gate output left open, so that they
# drive nothing the equivalence proof sees. The spare flops take the clock leaf
# of the flop that they follow on its scan chain. Gates are dont_touch, flops
# are not, because a dont_touch flop stops the tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scan_enable [[$block findBTerm scan_en] getNet]

set spare_groups {
  qp {u_qp.u_stage.*} {sg13g2_inv_1 16 sg13g2_nand2_1 16 sg13g2_nor2_1 16 sg13g2_mux2_1 12 sg13g2_sdfrbpq_1 6}
  flag {u_port.u_state.sample_flags*} {sg13g2_inv_1 6 sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_mux2_1 4 sg13g2_sdfrbpq_1 2}
}

# Tie cells, eight inputs each to keep to the kit's fanout limit. Their names
# start with tie_, so that a search for spare_ never takes one.
proc spare_tie {prefix kind} {
  upvar #0 spare_tie_state state
  if {![info exists state($prefix,$kind)] || [lindex $state($prefix,$kind) 1] >= 8} {
    set count [llength [array names state $prefix,$kind,*]]
    set master [[ord::get_db] findMaster [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
    set tie [odb::dbInst_create [ord::get_db_block] $master tie_${prefix}_${kind}_$count]
    # A net of the instance's own name stops netlist readers, so the net is named apart.
    set net [odb::dbNet_create [ord::get_db_block] tie_${prefix}_${kind}_${count}_net]
    [$tie findITerm [expr {$kind eq "low" ? "L_LO" : "L_HI"}]] connect $net
    set state($prefix,$kind,$count) $tie
    set state($prefix,$kind) [list $net 0]
  }
  lassign $state($prefix,$kind) net used
  set state($prefix,$kind) [list $net [incr used]]
  return $net
}

foreach {label pattern mix} $spare_groups {
  set prefix spare_$label

  # Target cells and their centre
  set targets {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend targets $inst
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $targets]} { error "no cells match $pattern for the $label spares" }
  set centre_x [expr {$sum_x / [llength $targets]}]
  set centre_y [expr {$sum_y / [llength $targets]}]

  # Flops of the target that a spare flop may follow on a chain
  set leaders {}
  foreach inst $targets {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} continue
    set next {}
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] == 1 && ![string match *sync_stage* [[[lindex $next 0] getInst] getName]]} {
      lappend leaders $inst [lindex $next 0]
    }
  }

  # Spares in a block of columns about the centre, 6 um apart
  set index 0
  set flop_index 0
  set total 0
  foreach {master_name count} $mix { incr total $count }
  set columns [expr {int(ceil(sqrt($total)))}]
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    set kind [string map {sg13g2_ "" _1 ""} $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set spare [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      set x [expr {round($centre_x + (($index % $columns) - $columns / 2) * 6.0 * $micron)}]
      set y [expr {round($centre_y + (($index / $columns) - $columns / 2) * 7.56 * $micron)}]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      incr index

      if {$kind ne "sdfrbpq"} {
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect [spare_tie $prefix low] }
        }
        $spare setDoNotTouch 1
        continue
      }

      # Spare flop after a target flop on its chain and on its clock leaf
      if {$flop_index >= [llength $leaders] / 2} { error "too few chain flops in $pattern for the $label spare flops" }
      lassign [lrange $leaders [expr {2 * $flop_index}] [expr {2 * $flop_index + 1}]] leader next_scan
      incr flop_index
      [$spare findITerm D] connect [spare_tie $prefix low]
      [$spare findITerm RESET_B] connect [spare_tie $prefix high]
      [$spare findITerm SCE] connect $scan_enable
      [$spare findITerm CLK] connect [[$leader findITerm CLK] getNet]
      [$spare findITerm SCD] connect [[$leader findITerm Q] getNet]
      set link [odb::dbNet_create $block ${prefix}_scan_$number]
      [$spare findITerm Q] connect $link
      $next_scan disconnect
      $next_scan connect $link
    }
  }

  # Ties beside their spares
  foreach inst [$block getInsts] {
    if {[string match tie_${prefix}_* [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare cells %s: %d beside %d cells of %s at %.1f %.1f um" \
    $label $total [llength $targets] $pattern [expr {$centre_x / $micron}] [expr {$centre_y / $micron}]]
}

# Chain lengths with the spare flops in, for the scan shift test
# A chain runs from its input port through SCD and Q of each flop to its output
# port. Placement may already have buffered a link, so buffers and inverters
# are followed.
proc spare_chain_next {net output} {
  set flops {}
  set ends 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[$output getNet] eq $current} { incr ends }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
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
      lassign [spare_chain_next $net $output] flops ends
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
