# Scan chains stitched by location after the first global placement
# Each clock domain gets its own chains: 16 on clk_core and one on clk_fabric.
# A chain runs up one half of its strip of the core and down the other half,
# so that both of its ends lie near the scan pins on the south edge.

set block [ord::get_db_block]
set chain_count [dict create clk_core 16 clk_fabric 1]
set chain_ports [dict create clk_core {scan_core_in scan_core_out} clk_fabric {scan_fabric_in scan_fabric_out}]

# Clock domain of each scan flop, traced back through gates and buffers to its port
set root_of_net [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} { error "scan flop [$inst getName] is not placed yet" }
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set root ""
  while {$root eq ""} {
    set name [$net getName]
    if {[dict exists $root_of_net $name]} {
      set root [dict get $root_of_net $name]
      break
    }
    lappend path $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength $path] > 40} { error "no clock port found behind net $name" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { error "cannot trace the clock through [$driver getName]" }
    set net [$input getNet]
  }
  foreach name $path { dict set root_of_net $name $root }
  if {![dict exists $chain_count $root]} { error "scan flop [$inst getName] is clocked from $root" }
  lappend flops $inst $root
}

# Synchronizer stages stay together, first stage to last, so that every stage
# but the last feeds only the next one, in shift too.
set next_stage [dict create]
set has_previous [dict create]
foreach {inst root} $flops {
  if {![string match *sync_stage* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match *sync_stage* [$load getName]]} {
      dict set next_stage [$inst getName] $load
      dict set has_previous [$load getName] 1
    }
  }
}

set units [dict create clk_core {} clk_fabric {}]
foreach {inst root} $flops {
  if {[dict exists $has_previous [$inst getName]]} continue
  set members [list $inst]
  set last $inst
  while {[dict exists $next_stage [$last getName]]} {
    set last [dict get $next_stage [$last getName]]
    lappend members $last
  }
  lassign [$inst getLocation] x y
  dict lappend units $root [list $x $y $members]
}

# Order and connect each domain's chains
set scan_enable [[$block findBTerm scan_en] getNet]
set link_count 0
dict for {root count} $chain_count {
  set domain [lsort -integer -index 0 [dict get $units $root]]
  set total 0
  foreach unit $domain { incr total [llength [lindex $unit 2]] }
  lassign [dict get $chain_ports $root] in_port out_port

  set start 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip {}
    set goal [expr {($chain + 1) * $total / $count}]
    while {$start < [llength $domain] && ($taken < $goal || $chain == $count - 1)} {
      set unit [lindex $domain $start]
      lappend strip $unit
      incr taken [llength [lindex $unit 2]]
      incr start
    }
    if {![llength $strip]} { error "$root chain $chain is empty" }

    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 0]
    set up {}
    set down {}
    foreach unit $strip {
      if {[lindex $unit 0] < $middle} { lappend up $unit } else { lappend down $unit }
    }
    set order {}
    foreach unit [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
      lappend order {*}[lindex $unit 2]
    }

    # Scan input
    set suffix [expr {$count > 1 ? "\[$chain\]" : ""}]
    set input [$block findBTerm $in_port$suffix]
    if {$input eq "NULL"} { error "no port $in_port$suffix" }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_port$suffix]
      $input connect $net
    }

    # Flop to flop
    foreach flop $order {
      [$flop findITerm SCD] connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_[incr link_count]]
        $q connect $net
      }
      if {[[$flop findITerm SCE] getNet] ne $scan_enable} { error "[$flop getName] is not on scan_en" }
    }

    # Scan output, formerly tied low
    set output [$block findBTerm $out_port$suffix]
    if {$output eq "NULL"} { error "no port $out_port$suffix" }
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      $output disconnect
      set left [$tied getITerms]
      if {[llength $left] == 1 && ![llength [$tied getBTerms]]} {
        set tie [[lindex $left 0] getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
          error "$out_port$suffix was driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    $output connect $net
    puts "scan chain $root $chain: [llength $order] flops"
  }
}

# Regions that need the first placement
if {$::env(T0_WRITE_GUIDE) eq "clamp"} {
  source [file join [file dirname [info script]] t0_write_guide.tcl]
}
