# After the tree: port budgets follow the built tree, so the constraints are
# read again with propagated clocks before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
