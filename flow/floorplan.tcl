# Floorplan hook: macros, pins, then the scan flop swap

set here [file dirname [info script]]
source $here/macros.tcl
source $here/pins.tcl
source $here/scan_swap.tcl
