# After global placement: guides off, spare cells in

foreach region [[ord::get_db_block] getRegions] {
  if {![string match guide_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] spare_cells.tcl]
