# Clock trunk, placed after the first global placement and held before the
# second. The switch stands at the west clock pins, and four clkinv_16 stages
# run from it to the tap drivers. The first stage drives three branches: the
# north and south halves of the west part (the west units and the spine), and
# the east band between the reorder groups with the reorder macros' far pins.
# Below it every stage drives four cells, each at the centre of a quarter of
# the sinks it serves, quartered by weight along the longer side: 16 taps for
# each west half and 4 for the east. The east branch is light but far, so it
# spends its spare stage as a repeater on the way out, and every tap sits
# four stages from the switch. Every register is marked with its tap.
source $::env(FLOW_ROOT)/flow/clock_common.tcl

set block [ord::get_db_block]
set trunk_stages 4
set fanout 4

# An SRAM clock pin counts as this many registers when the taps are drawn, so
# that the pin paths find a tap near them
set macro_pin_weight 60

# Free sites for held cells: spans that macros, blockages, taps and held
# cells take up in each row
set ::clock::row_spans [dict create]
foreach row [$block getRows] {
  dict set ::clock::row_spans [[$row getBBox] yMin] {}
}
set wide_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend wide_boxes $box
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
            || [string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    dict lappend ::clock::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  lappend wide_boxes [$blockage getBBox]
}

# The code window's strip is 23 um wide and filled by its own cells, so no
# trunk cell stands in it: two there left it 81 sites short after the repair
set code_region [$block findRegion code]
if {$code_region ne "NULL"} {
  lappend wide_boxes {*}[$code_region getBoundaries]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach box $wide_boxes {
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend ::clock::row_spans [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Free stretches of a row between the spans taken up in it
proc clock::row_gaps {row} {
  set box [$row getBBox]
  set gaps {}
  set edge [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $::clock::row_spans [$box yMin]]] {
    lassign $span x0 x1
    if {$x0 > $edge} {
      lappend gaps [list $edge $x0]
    }
    set edge [expr {max($edge, $x1)}]
  }
  if {$edge < [$box xMax]} {
    lappend gaps [list $edge [$box xMax]]
  }
  return $gaps
}

# Holds a cell on the free sites nearest (x, y) and keeps them from others
proc clock::place_held {inst x y} {
  set block [clock::block]
  set width [[$inst getMaster] getWidth]
  set goal_x [expr {[clock::dbu $x] - $width / 2}]
  set goal_y [clock::dbu $y]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $goal_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach gap [clock::row_gaps $row] {
      lassign $gap x0 x1
      set first [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$origin + (($x1 - $width - $origin) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set candidate [expr {$origin + (($goal_x - $origin) / $site_width) * $site_width}]
      set candidate [expr {min(max($candidate, $first), $last)}]
      set distance [expr {abs($candidate - $goal_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $candidate]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "clock trunk: no free sites for [$inst getName]"
  }
  lassign $best distance row candidate
  $inst setOrient [$row getOrient]
  $inst setLocation $candidate [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend ::clock::row_spans [[$row getBBox] yMin] [list $candidate [expr {$candidate + $width}]]
}

# Switch at the clock pins
lassign [clock::port_centre clk_hr] pin_x switch_y
set core [$block getCoreArea]
set switch_x [expr {[clock::microns [$core xMin]] + 12.0}]
set step 0.0
foreach name {u_clocks.u_gate_hr.u_cell u_clocks.u_gate_lr.u_cell u_clocks.u_gate_scan.u_cell
              u_clocks.u_inv_hr.u_cell u_clocks.u_inv_lr.u_cell u_clocks.u_inv_scan.u_cell
              u_clocks.u_combine.u_cell} {
  clock::place_held [clock::find_inst $name] [expr {$switch_x + $step}] $switch_y
  set step [expr {$step + 8.0}]
}
set switch_net [clock::output_net [clock::find_inst u_clocks.u_combine.u_cell]]

# Sinks of the switch, the unit gates' registers and macro pins included
set entries {}
foreach iterm [clock::sinks $switch_net] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} {
    set loads [clock::sinks [clock::output_net $inst]]
  } else {
    set loads [list $iterm]
  }
  foreach load $loads {
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
      lappend entries [list {*}[clock::iterm_centre $load] $macro_pin_weight $load]
    } elseif {[[$load_inst getMaster] isSequential]} {
      lappend entries [list {*}[clock::centre $load_inst] 1 $load]
    }
  }
}

# Branches of the first stage. The east branch takes the sinks east of the
# reorder macros' west edge, whose pins there face the spine and stay west.
set east_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_reorder.* [$inst getName]]} {
    set x [clock::microns [[$inst getBBox] xMin]]
    if {$east_edge eq "" || $x < $east_edge} {
      set east_edge $x
    }
  }
}
if {$east_edge eq ""} {
  utl::error FLW 993 "clock trunk: no reorder macro found"
}
set east_edge [expr {$east_edge + 25.0}]
set west {}
set east {}
foreach entry $entries {
  if {[lindex $entry 0] > $east_edge} {
    lappend east $entry
  } else {
    lappend west $entry
  }
}
set west_taps 16
set east_taps 4

# The east branch's first cell stands on the first stage's run towards the
# west branches, level with them, so that it adds little wire to that stage:
# placed as far out as the west branches' cells, it made the first stage's
# edge 0.53 ns at the slow corner
set root_position [list [expr {$switch_x + 60.0}] $switch_y]
lassign [clock::split $west 2] west_north west_south
set branch_x 0.0
foreach half [list $west_north $west_south] {
  set branch_x [expr {$branch_x + [lindex [clock::mean $half] 0] / 2.0}]
}
set east_position [list $branch_x [lindex $root_position 1]]

# The trunk, stage by stage. Each item: sinks, taps below it, position and
# input net. A branch with more stages left than it needs for its taps gets a
# repeater, a step of equal length towards the centre of its sinks.
proc clock::levels {value fanout} {
  set result 0
  set reach 1
  while {$reach < $value} {
    set reach [expr {$reach * $fanout}]
    incr result
  }
  return $result
}

set items [list [list $entries [expr {2 * $west_taps + $east_taps}] $root_position $switch_net]]
set tap_count 0
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set next_items {}
  set index 0
  foreach item $items {
    lassign $item group taps position input
    set name clk_trunk_${stage}_$index
    if {$stage == $trunk_stages} {
      set output_name clk_tap_$index
    } else {
      set output_name ${name}_out
    }
    set inst [clock::add_cell clkinv_16 $name $input $output_name {*}$position]
    clock::place_held $inst {*}$position
    set output [clock::output_net $inst]
    incr index

    # Each register keeps its tap, so that the tree step hangs it there
    if {$stage == $trunk_stages} {
      foreach entry $group {
        set sink_inst [[lindex $entry 3] getInst]
        if {![[$sink_inst getMaster] isBlock]} {
          odb::dbIntProperty_create $sink_inst clock_tap $tap_count
        }
      }
      incr tap_count
      continue
    }

    if {$stage == 1} {
      lappend next_items [list $west_north $west_taps [clock::mean $west_north] $output] \
                         [list $west_south $west_taps [clock::mean $west_south] $output] \
                         [list $east $east_taps $east_position $output]
      continue
    }
    set levels [expr {$trunk_stages - $stage}]
    set splits [clock::levels $taps $fanout]
    if {$splits > $levels} {
      utl::error FLW 994 "clock trunk: $taps taps below $name, $levels stages left"
    }
    if {$splits == $levels} {
      foreach part [clock::split $group $fanout] {
        lappend next_items [list $part [expr {$taps / $fanout}] [clock::mean $part] $output]
      }
    } else {
      lassign [clock::mean $group] centre_x centre_y
      lassign $position x y
      set steps [expr {$levels - $splits}]
      lappend next_items [list $group $taps [list [expr {$x + ($centre_x - $x) / $steps}] \
                                                  [expr {$y + ($centre_y - $y) / $steps}]] $output]
    }
  }
  set items $next_items
}

utl::info FLW 973 [format "clock trunk: %d stages of clkinv_16, fanout %d below the first, to %d tap drivers, held; east branch of %d sinks beyond x = %.0f um, its first cell at (%.0f, %.0f)" \
  $trunk_stages $fanout $tap_count [llength $east] $east_edge {*}$east_position]
