# After the floorplan: scan flops in place of the plain ones
source [file dirname [info script]]/scan.tcl
scan::scan_swap
