# Summary of the placed design: timing by unit, utilization and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

proc value_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

# Setup slack by unit. Setup is worst at the slow corner, so these are the
# ss_100C_1v60 figures.
set worst [dict create]
set total [dict create]
set failing [dict create]
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {^((?:g_slice\\\[\d+\\\])|[^./]+)[./]} $name match unit]} {
    set unit top
  }
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
    dict set total $unit [expr {[value_of $total $unit] + $slack}]
  }
}

puts $out "Setup at the slow corner (ns)"
puts $out [format "%-22s %10s %12s %10s" unit "worst" "total neg" failing]
foreach unit [lsort -dictionary [dict keys $worst]] {
  puts $out [format "%-22s %10.3f %12.2f %10d" [string map {\\ {}} $unit] [dict get $worst $unit] \
    [value_of $total $unit] [value_of $failing $unit]]
}
puts $out [format "WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Utilization as the specification defines it, with the taps and the cells
# that scan and repair added
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [expr {ceil($keepout_x / 0.46 - 1e-9) * 0.46}]
set keepout_y [expr {ceil($keepout_y / 2.72 - 1e-9) * 2.72}]
set blocked_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blocked_area [expr {$blocked_area + ([$box dx] / double($dbu) + 2 * $keepout_x) * ([$box dy] / double($dbu) + 2 * $keepout_y)}]
  }
}
puts $out [format "placed cells %d, area %.0f um2, %.1f%% of the core outside the macro keep-outs" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $blocked_area)}]]
close $out

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_place_paths.rpt

# Congestion from a trial global route; the layout is not written back
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
