# After global placement: guides off, spare cells in

foreach region [[ord::get_db_block] getRegions] {
  if {![string match guide_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The die-wide grid and the revision-B group are the provision of the metal-only
# revision B (SPARE_PROVISION = grid). The default keeps the spare cells of the
# signed-off release.
if {[info exists ::env(SPARE_PROVISION)] && $::env(SPARE_PROVISION) eq "grid"} {
  source [file join [file dirname [info script]] spare_grid.tcl]
} else {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
