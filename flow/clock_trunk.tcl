# Clock trunk, placed after the first global placement and held before the
# second. The switch stands at the west clock pins. A tree of six clkinv_16
# stages runs from it to 32 tap drivers, one for each group of the tap grid:
# the clock sinks are halved five times by weight along the longer side of
# each group, and every stage stands at the centre of the sinks it serves.
# Every register is marked with its tap.
source $::env(FLOW_ROOT)/flow/clock_common.tcl

set block [ord::get_db_block]
set trunk_stages 6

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

# The trunk, stage by stage: each group is halved for the next stage
set groups [list $entries]
set drivers [list $switch_net]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set next_groups {}
  set next_drivers {}
  set index 0
  foreach group $groups input $drivers {
    set name clk_trunk_${stage}_$index
    if {$stage == 1} {
      set position [list [expr {$switch_x + 60.0}] $switch_y]
    } else {
      set position [clock::mean $group]
    }
    if {$stage == $trunk_stages} {
      set output_name clk_tap_$index
    } else {
      set output_name ${name}_out
    }
    set inst [clock::add_cell clkinv_16 $name $input $output_name {*}$position]
    clock::place_held $inst {*}$position

    # Each register keeps its tap, so that the tree step hangs it there
    if {$stage == $trunk_stages} {
      foreach entry $group {
        set sink_inst [[lindex $entry 3] getInst]
        if {![[$sink_inst getMaster] isBlock]} {
          odb::dbIntProperty_create $sink_inst clock_tap $index
        }
      }
    }
    if {$stage < $trunk_stages} {
      lappend next_groups {*}[clock::split $group 2]
      set output [clock::output_net $inst]
      lappend next_drivers $output $output
    }
    incr index
  }
  set groups $next_groups
  set drivers $next_drivers
}

utl::info FLW 973 "clock trunk: $trunk_stages stages of clkinv_16 to [expr {1 << ($trunk_stages - 1)}] tap drivers, held"
