# The start of the energy ECO: release 1.5's routed layout (5_12_rtl_eco.odb) without
# fill, as a database for the ECO and as the DEF that sign-off's frozen check compares
# the final layout with
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_12_rtl_eco.odb 5_route.sdc
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers
set after [llength [$block getInsts]]
utl::info FLW 1601 "energy ECO start: [expr {$before - $after}] fill cells removed, $after cells kept"
write_db $::env(RESULTS_DIR)/5_13_energy_eco_start.odb
write_def $::env(RESULTS_DIR)/5_13_energy_eco_start.def
