# The start of the ECO on the frozen layout: release 1.1's routed layout
# (5_4_eco.odb) without fill, saved as a database for the ECO and as a DEF for
# sign-off's frozen check, which reads no database of this version.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers
set after [llength [$block getInsts]]
utl::info FLW 1101 "ECO start: [expr {$before - $after}] fill cells removed, $after cells kept"
write_db $::env(RESULTS_DIR)/5_5_eco_start.odb
write_def $::env(RESULTS_DIR)/5_5_eco_start.def
