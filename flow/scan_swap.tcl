# Scan flops in place of plain flops
# Each scan flop is made new under the name of the flop it replaces, so that
# registers still pair by name with the RTL. SCD stays open until stitching.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing in the netlist" }

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue

  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twin $plain]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
    error "register [$inst getName] ($master) has no scan twin"
  }
}
puts "scan swap: $swapped flops"
