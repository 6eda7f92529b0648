# Pin placement: samples and input clocks on the west edge between the code
# macro pairs, symbols on the east edge between the reorder groups, and the
# AXI and scan ports on the south edge between the west and east macros.
# Needs the macro positions of macros.tcl.

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Ports in the order given by a list of name patterns. Buses come highest
# bit first where descending is 1.
proc ports_in_order {patterns descending} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {$descending} {
      set matched [lreverse $matched]
    }
    foreach name $matched {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Spread the pins evenly over at most max_span, centred in the free span
# from low to high along the edge. West and east pins are listed north to
# south, south pins west to east.
proc place_edge {edge layer names low high max_span} {
  variable die_x0
  variable die_y0
  variable die_x1
  set count [llength $names]
  set span [expr {min($high - $low, $max_span)}]
  set pitch [expr {$span / ($count + 1)}]
  if {$pitch < 0.92} {
    utl::error FLW 910 [format "%d pins do not fit the %s edge (%.1f um)" $count $edge $span]
  }
  set first [expr {($low + $high - $span) / 2.0 + $pitch}]
  set last [expr {$first + ($count - 1) * $pitch}]
  set index 0
  foreach name $names {
    switch $edge {
      west {set location [list $die_x0 [expr {$last - $index * $pitch}]]}
      east {set location [list $die_x1 [expr {$last - $index * $pitch}]]}
      south {set location [list [expr {$first + $index * $pitch}] $die_y0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 911 [format "%s edge: %d pins at %.2f um pitch" $edge $count $pitch]
}

set west_pins [ports_in_order {smp_data* clk_smp_out clk_hr rst_n rate_sel clk_lr smp_valid} 1]
# smp_data runs north to south, highest bit first, so split it round the
# clock and control pins in the middle of the group.
set data_pins [lsearch -all -inline -glob $west_pins smp_data*]
set other_pins [lsearch -all -inline -not -glob $west_pins smp_data*]
set half [expr {[llength $data_pins] / 2}]
set west_pins [concat [lrange $data_pins 0 [expr {$half - 1}]] $other_pins [lrange $data_pins $half end]]

set east_pins [ports_in_order {sym_data* sym_valid sym_last sym_ready clk_core_out} 1]
set config_pins [ports_in_order {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r* cfg_irq cfg_aresetn clk_cfg_out
  clk_scan test_mode scan_en} 0]

# Chain k runs in the k-th strip from the west, so its scan_in and scan_out
# pins stand together, in the same order along the south edge.
set scan_pins {}
foreach input [ports_in_order {scan_in*} 0] output [ports_in_order {scan_out*} 0] {
  lappend scan_pins $input $output
}

set west_low [expr {$code_south_y + $code_h + $keepout_y}]
set west_high [expr {$code_north_y - $keepout_y}]
place_edge west $::env(PIN_LAYER_HORIZONTAL) $west_pins $west_low $west_high 500.0

set east_low [expr {$south_inner_y + $reorder_h + $keepout_y}]
set east_high [expr {$north_inner_y - $keepout_y}]
place_edge east $::env(PIN_LAYER_HORIZONTAL) $east_pins $east_low $east_high 200.0

# The AXI pins are centred on the column between the south-west code macros
# and the reorder groups. They reach beyond it, in front of the macros, whose
# keep-outs carry the wires to the column, since 113 pins on the column's own
# width would leave no room for the wires that go north from it.
set column_middle [expr {($code_east_x + $code_w + $reorder_west_x) / 2.0}]
set config_span $::env(CONFIG_PIN_SPAN)
set config_low [expr {$column_middle - $config_span / 2.0}]
set config_high [expr {$column_middle + $config_span / 2.0}]
place_edge south $::env(PIN_LAYER_VERTICAL) $config_pins $config_low $config_high $config_span

set half [expr {[llength $scan_pins] / 2}]
place_edge south $::env(PIN_LAYER_VERTICAL) [lrange $scan_pins 0 [expr {$half - 1}]] $core_x0 [expr {$config_low - 20.0}] 10000.0
place_edge south $::env(PIN_LAYER_VERTICAL) [lrange $scan_pins $half end] [expr {$config_high + 20.0}] $core_x1 10000.0

# Every port must have been placed by the lists above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 912 "ports without a place: $unplaced"
}
