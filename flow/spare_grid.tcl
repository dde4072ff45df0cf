# Spare cells for later metal-only changes
# Two groups: a small cluster at every point of a grid over the core, and the
# revision-B group over the steering bound registers. Every input is tied and
# every gate output is left open, so the spares drive nothing that the
# equivalence proof sees. Gates and ties are dont_touch. Flops and clock gates
# are not, because a dont_touch sink stops the tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm clk_core] getNet]
set core [$block getCoreArea]
# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::spare_micron $micron
set ::spare_scan_enable $scan_enable

# Tie cells, eight inputs each to keep to the kit's fanout limit. Their names
# start with tie_, so that a search for spare_ never takes one. Each tie sits at
# the place of the first spare that it serves, and becomes dont_touch once all
# its loads are connected.
proc spare_tie {prefix kind x y} {
  upvar #0 spare_tie_state state
  if {![info exists state($prefix,$kind)] || [lindex $state($prefix,$kind) 1] >= 8} {
    set count [llength [array names state $prefix,$kind,*]]
    set master [[ord::get_db] findMaster [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
    set tie [odb::dbInst_create [ord::get_db_block] $master tie_${prefix}_${kind}_$count]
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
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

# Next flops on a scan path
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

# Chain lengths, from the scan ports
proc spare_chains {label} {
  set block [ord::get_db_block]
  set flops {}
  foreach {root in_port out_port count} {clk_core scan_core_in scan_core_out 16 clk_fabric scan_fabric_in scan_fabric_out 1} {
    for {set chain 0} {$chain < $count} {incr chain} {
      set suffix [expr {$count > 1 ? "\[$chain\]" : ""}]
      set net [[$block findBTerm $in_port$suffix] getNet]
      set output [$block findBTerm $out_port$suffix]
      set length 0
      while 1 {
        lassign [spare_chain_next $net $output] next ends
        if {$ends == 1 && ![llength $next]} break
        if {$ends || [llength $next] != 1} {
          error "chain $root $chain: [llength $next] scan inputs and $ends outputs after [$net getName]"
        }
        set flop [lindex $next 0]
        if {$root eq "clk_core"} { lappend flops $flop }
        set net [[$flop findITerm Q] getNet]
        incr length
      }
      if {$label ne ""} { puts "$label $root $chain: $length flops" }
    }
  }
  return $flops
}

# Core-clock chain flops that a spare flop may follow
# A leader's Q must feed exactly one scan input, and not a synchronizer's.
set ::spare_leaders {}
foreach flop [spare_chains ""] {
  set q_net [[$flop findITerm Q] getNet]
  if {[llength [$q_net getBTerms]]} continue
  set next {}
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
  }
  if {[llength $next] != 1 || [string match *sync_stage* [[[lindex $next 0] getInst] getName]]} continue
  lassign [$flop getLocation] x y
  lappend ::spare_leaders [list $flop [lindex $next 0] $x $y]
}

proc spare_place {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Spare gate or diode, every input tied low
proc spare_gate {prefix master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  spare_place $inst $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [spare_tie $prefix low $x $y] }
  }
  $inst setDoNotTouch 1
  return $inst
}

# Spare scan flop on a given clock net, spliced into the chain after the
# nearest free leader
proc spare_flop {prefix name x y clock_net {master_name sg13g2_sdfrbpq_1}} {
  upvar #0 spare_leaders leaders
  upvar #0 spare_scan_enable scan_enable
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  spare_place $inst $x $y
  [$inst findITerm D] connect [spare_tie $prefix low $x $y]
  [$inst findITerm RESET_B] connect [spare_tie $prefix high $x $y]
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm CLK] connect $clock_net

  set best -1
  set best_distance 0
  set index 0
  foreach leader $leaders {
    set distance [expr {abs([lindex $leader 2] - $x) + abs([lindex $leader 3] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} { error "no free chain flop left for spare flop $name" }
  lassign [lindex $leaders $best] leader next_scan
  set leaders [lreplace $leaders $best $best]
  [$inst findITerm SCD] connect [[$leader findITerm Q] getNet]
  set link [odb::dbNet_create [ord::get_db_block] ${name}_scan]
  [$inst findITerm Q] connect $link
  $next_scan disconnect
  $next_scan connect $link
  return $inst
}

# Places of a block of cells, row by row about a centre
proc spare_slots {count x y column_pitch row_pitch} {
  upvar #0 spare_micron micron
  set columns [expr {int(ceil(sqrt($count)))}]
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [expr {$x + (($index % $columns) - ($columns - 1) / 2.0) * $column_pitch * $micron}] \
      [expr {$y + (($index / $columns) - ($columns - 1) / 2.0) * $row_pitch * $micron}]
  }
  return $slots
}

# Die-wide clusters
# A cluster stands on every point of a 150 um grid that is at least 100 um
# inside the core edge, which keeps the pin channels free, and outside every
# macro's 40 um halo by the cluster's own half width.
set grid_pitch 150.0
set edge_clearance 100.0
set halo 40.0
set cluster_reach 15.0
set cluster_mix {
  sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
  sg13g2_mux2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_antennanp
}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set reach [expr {($halo + $cluster_reach) * $micron}]
  lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

set clusters 0
set grid_cells 0
set core_left [$core xMin]
set core_bottom [$core yMin]
for {set column 0} {$core_left + ($column + 0.5) * $grid_pitch * $micron < [$core xMax]} {incr column} {
  for {set row 0} {$core_bottom + ($row + 0.5) * $grid_pitch * $micron < [$core yMax]} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $grid_pitch * $micron}]
    set y [expr {$core_bottom + ($row + 0.5) * $grid_pitch * $micron}]
    set clearance [expr {$edge_clearance * $micron}]
    if {$x - $core_left < $clearance || [$core xMax] - $x < $clearance
        || $y - $core_bottom < $clearance || [$core yMax] - $y < $clearance} continue
    set blocked 0
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set blocked 1 }
    }
    if {$blocked} continue

    set prefix spare_grid_${column}_$row
    set slots [spare_slots [expr {[llength $cluster_mix] + 2}] $x $y 6.0 3.78]
    foreach master_name $cluster_mix {
      set slots [lassign $slots slot_x slot_y]
      spare_gate $prefix $master_name ${prefix}_[string map {sg13g2_ ""} $master_name] $slot_x $slot_y
      incr grid_cells
    }

    # The flop's own gate, so that the flop clocks whatever the unit gates do.
    # Its enable is off in functional mode: it is the flop's own output, whose
    # D is tied low, so the gate closes for good after the first edge and the
    # flop still shifts under scan_en. A tie-low cell on the enable would stop
    # the clock for the timer too, and the scan input behind the flop would
    # then be an unconstrained endpoint in functional mode. A change that uses
    # the flop moves the enable onto a tie-high or its own enable in metal.
    set slots [lassign $slots slot_x slot_y]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] ${prefix}_clock_gate]
    spare_place $gate $slot_x $slot_y
    [$gate findITerm CLK] connect $core_clock
    [$gate findITerm SCE] connect $scan_enable
    set gated [odb::dbNet_create $block ${prefix}_clock]
    [$gate findITerm GCLK] connect $gated
    set slots [lassign $slots slot_x slot_y]
    set flop [spare_flop $prefix ${prefix}_flop $slot_x $slot_y $gated]
    [$gate findITerm GATE] connect [[$flop findITerm Q] getNet]
    incr grid_cells 2
    incr clusters
  }
}
puts "spare cells die-wide: $grid_cells in $clusters clusters on a [format %.0f $grid_pitch] um grid"

# Revision-B group
# It stands where a trial of revision B puts its cone. The cell that drives a
# bound sits beside the bound's register, and the rest of the cone sits at the
# centre of those registers. Each of the 64 bound bits gets a spare of the
# trial's output function, one of the other polarity and one of the output
# function in drive 2 (a second XOR where the kit has no larger one). The
# central block holds the trial's inner gates, half again of every cone
# function in a lower and in a higher drive, drive-4 inverters and buffers for
# the registers' fanout of 11 bound bits, a delay cell for each cone register,
# diodes for the long flag and index nets, and the spare flops.
set bound_functions {}
set centre_x 0.0
set centre_y 0.0
set prefix spare_b
for {set bit 0} {$bit < 64} {incr bit} {
  set net [$block findNet "u_port.u_regs.step_cfg\[$bit\]"]
  if {$net eq "NULL"} { error "no steering bound register step_cfg\[$bit\]" }
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
  }
  if {$register eq ""} { error "no driver on step_cfg\[$bit\]" }
  lassign [$register getLocation] x y
  set centre_x [expr {$centre_x + $x / 64.0}]
  set centre_y [expr {$centre_y + $y / 64.0}]
  set field [expr {$bit % 32}]
  set kinds [expr {$field >= 22 && $field <= 30 ? {sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_xor2_1}
                                                : {sg13g2_nor2b_1 sg13g2_and2_1 sg13g2_nor2b_2}}]
  set offset 8.0
  set number 0
  foreach master_name $kinds {
    spare_gate $prefix $master_name ${prefix}_bound_${bit}_[string map {sg13g2_ ""} $master_name]_[incr number] \
      [expr {$x + $offset * $micron}] $y
    set offset [expr {$offset + 6.0}]
  }
}

# Trial cone: gates by function as synthesized for the 1.0 layout (run r11),
# 64 output gates and 75 inner gates, and 24 registers
set cone_outputs {sg13g2_nor2b_1 38 sg13g2_xor2_1 17 sg13g2_and2_1 8 sg13g2_xnor2_1 1}
set cone_inner {
  sg13g2_nor2b_1 14 sg13g2_inv_1 11 sg13g2_nor4_1 11 sg13g2_nor2_1 9 sg13g2_nor3_1 9
  sg13g2_nand4_1 4 sg13g2_o21ai_1 4 sg13g2_nand3_1 3 sg13g2_or4_1 2 sg13g2_nand2_1 2
  sg13g2_xor2_1 2 sg13g2_and3_1 1 sg13g2_and3_2 1 sg13g2_nand2b_1 1 sg13g2_a21oi_1 1
}
set cone_registers 24
set spare_flops 36
set long_net_diodes 10

set functions [dict create]
foreach {master_name count} [concat $cone_outputs $cone_inner] {
  dict incr functions $master_name $count
}
set central {}
foreach {master_name count} $cone_inner {
  lappend central $master_name $count
}
# Margin: half again in the next drive down and the next drive up, where the
# kit has one, and in the same drive where it has neither
dict for {master_name count} $functions {
  regexp {^(.*)_([0-9]+)$} $master_name -> function drive
  set drives {}
  foreach candidate {1 2 4 8} {
    if {[$db findMaster ${function}_$candidate] ne "NULL"} { lappend drives $candidate }
  }
  set position [lsearch $drives $drive]
  set margin [expr {($count + 1) / 2}]
  set others {}
  if {$position > 0} { lappend others [lindex $drives [expr {$position - 1}]] }
  if {$position < [llength $drives] - 1} { lappend others [lindex $drives [expr {$position + 1}]] }
  if {![llength $others]} { set others $drive }
  foreach other $others {
    lappend central ${function}_$other $margin
  }
}
lappend central sg13g2_inv_4 8 sg13g2_buf_4 8 sg13g2_dlygate4sd3_1 $cone_registers sg13g2_antennanp $long_net_diodes

set central_count $spare_flops
foreach {master_name count} $central { incr central_count $count }
set slots [spare_slots $central_count $centre_x $centre_y 6.0 3.78]
set group_cells 192
set numbers [dict create]
foreach {master_name count} $central {
  for {set number 0} {$number < $count} {incr number} {
    set slots [lassign $slots x y]
    set kind [string map {sg13g2_ ""} $master_name]
    dict incr numbers $kind
    spare_gate $prefix $master_name ${prefix}_${kind}_[dict get $numbers $kind] $x $y
    incr group_cells
  }
}

# Spare flops on the QP unit's gated clock, which clocks the cone's registers
# in the patched RTL. The clock is taken from the unit's gate, not from a stage
# register, since a stage register may run behind a gate of its own. The tree
# then builds their leaves with the rest of the unit, and flow/spare_clock.tcl
# takes those leaves nearer the gate. They are of drive 2, because a cone
# register drives up to 11 bound gates.
set unit_clock ""
foreach inst [$block getInsts] {
  if {[string match u_qp.u_gate_unit.* [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set unit_clock [[$inst findITerm GCLK] getNet]
  }
}
if {$unit_clock eq "" || $unit_clock eq "NULL"} { error "no clock gate of the QP unit found" }
for {set number 0} {$number < $spare_flops} {incr number} {
  set slots [lassign $slots x y]
  spare_flop $prefix ${prefix}_flop_$number $x $y $unit_clock sg13g2_sdfrbpq_2
  incr group_cells
}
puts [format "spare cells revision B: %d over the bound registers at %.1f %.1f um, flops on %s" \
  $group_cells [expr {$centre_x / $micron}] [expr {$centre_y / $micron}] [$unit_clock getName]]

set ties 0
foreach inst [$block getInsts] {
  if {[string match tie_spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr ties
  }
}
puts "spare cells ties: $ties"

# Chain lengths with the spare flops in, for the scan shift test
spare_chains "scan chain with spares"
