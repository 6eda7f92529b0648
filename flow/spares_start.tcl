# The start of the spare cells: release 1.2's routed layout (5_6_eco_frozen.odb)
# without fill, as a database for the spare step and as the DEF that sign-off's
# frozen check compares the final layout with
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_frozen.odb 5_route.sdc
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers
set after [llength [$block getInsts]]
utl::info FLW 1301 "spare start: [expr {$before - $after}] fill cells removed, $after cells kept"
write_db $::env(RESULTS_DIR)/5_7_spares_start.odb
write_def $::env(RESULTS_DIR)/5_7_spares_start.def
