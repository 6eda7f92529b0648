# The start of the pulse ECO: release 1.6's routed layout (5_14_energy_eco.odb) without
# fill, as a database for the ECO and as the DEF that sign-off's frozen check compares
# the final layout with
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_14_energy_eco.odb 5_route.sdc
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers
set after [llength [$block getInsts]]
utl::info FLW 1701 "pulse ECO start: [expr {$before - $after}] fill cells removed, $after cells kept"
write_db $::env(RESULTS_DIR)/5_15_pulse_eco_start.odb
write_def $::env(RESULTS_DIR)/5_15_pulse_eco_start.def
