# After the first global placement: stitch the scan chains by location.
# The flow skips that placement when every pin is placed already, so the
# cells are spread here first.
source [file dirname [info script]]/scan.tcl

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] -skip_io
}

scan::scan_stitch $::env(SCAN_CHAINS)

# The clock trunk is held before the second global placement
source $::env(FLOW_ROOT)/flow/clock_trunk.tcl
