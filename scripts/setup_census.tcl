# Setup endpoints of one mode at the slow corner, ideal clocks, placement estimates

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

foreach lib [env_list CENSUS_LIBS] {
  read_liberty $lib
}
read_db $::env(CENSUS_ODB)

source tools/parasitics.tcl
estimate_parasitics -placement

# Clocks stay ideal unless CENSUS_TREE is set, on a database with its tree
set clock_tree_built [expr {[info exists ::env(CENSUS_TREE)] && $::env(CENSUS_TREE)}]
read_sdc constraints/$::env(CENSUS_MODE).sdc

report_checks -path_delay max -group_path_count $::env(CENSUS_COUNT) -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_worst_slack -max -digits 3
