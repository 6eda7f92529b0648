# Floorplan hook: macros, pins and slice regions on the outline of the
# floorplan step. Hooks run inside a procedure, so the scripts share their
# variables in a namespace of their own.

namespace eval floorplan {
  set script_dir [file dirname [info script]]
  source $script_dir/macros.tcl
  source $script_dir/pins.tcl
  source $script_dir/regions.tcl

  # Utilization as the specification defines it: cell area over the core
  # outside the macros and their keep-outs
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set blocked_area 0.0
  foreach inst [concat $code_macros $reorder_macros] {
    set box [$inst getBBox]
    set blocked_area [expr {$blocked_area + ([$box dx] / double($dbu) + 2 * $keepout_x) * ([$box dy] / double($dbu) + 2 * $keepout_y)}]
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  utl::info FLW 930 [format "core %.1f x %.1f um, cell area %.0f um2, utilization %.1f%%" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area \
    [expr {100.0 * $cell_area / ($core_area - $blocked_area)}]]
}
