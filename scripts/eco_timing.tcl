# The ECO stage's slack on a routed database, constraints read before and after the wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TIMING_DB) 5_route.sdc
source $::env(FLOW_ROOT)/flow/modes.tcl
read_spef $::env(ECO_TIMING_SPEF)

proc report_modes {reading} {
  foreach {mode scenes} [list hr $::env(CORNERS) lr [lmap corner $::env(CORNERS) {string cat lr_ $corner}]] {
    set_mode $mode
    foreach scene $scenes {
      puts [format "slack %-12s %-4s %-8s setup %8.4f hold %8.4f" $reading $mode $scene \
        [expr {[sta::worst_slack_scene [get_scene $scene] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [get_scene $scene] min] * 1e9}]]
    }
  }
  puts [format "bound %-12s cfg_aresetn in lr %.4f ns" $reading $::config_reset_bound]

  set_mode lr
  report_checks -path_delay max -scenes lr_slow -slack_max 3.0 -group_path_count 3 -sort_by_slack -format end -digits 4
  report_checks -path_delay max -scenes lr_slow -from [get_ports cfg_aresetn] -format full_clock_expanded \
    -fields {slew cap} -digits 4
  set_mode hr
}

report_modes stage

# Constraints again, now on the wires
foreach mode {hr lr} {
  read_sdc -mode $mode $::env(FLOW_ROOT)/constraints/$mode.sdc
}
set_mode hr
report_modes wires
