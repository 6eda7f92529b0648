# Procedures shared by the clock trunk (after the first global placement) and
# the clock tree step

namespace eval clock {}

proc clock::block {} {
  return [ord::get_db_block]
}

proc clock::microns {dbu_value} {
  return [expr {$dbu_value / double([[clock::block] getDbUnitsPerMicron])}]
}

proc clock::dbu {microns} {
  return [expr {round($microns * [[clock::block] getDbUnitsPerMicron])}]
}

proc clock::find_inst {name} {
  set inst [[clock::block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "clock: no instance $name"
  }
  return $inst
}

proc clock::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 961 "clock: [$inst getName] drives nothing"
}

proc clock::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 969 "clock: [$inst getName] has no output"
}

proc clock::sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc clock::centre {inst} {
  set box [$inst getBBox]
  return [list [clock::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [clock::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock::iterm_centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [clock::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [clock::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [clock::centre [$iterm getInst]]
}

proc clock::port_centre {name} {
  set box [[lindex [[[clock::block] findBTerm $name] getBPins] 0] getBBox]
  return [list [clock::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [clock::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Moves a pin of a held cell to another net, which may be held too
proc clock::reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  $net setDoNotTouch $net_kept
}

proc clock::new_net {name} {
  set net [odb::dbNet_create [clock::block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "clock: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# A clock cell between input_net and a new net of its own, left where it
# stands for the legalizer
proc clock::add_cell {master_name name input_net output_name x y} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name]
  set inst [odb::dbInst_create [clock::block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "clock: cell $name exists already"
  }
  set output [clock::new_net $output_name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "A" || $pin eq "CLK"} {
      clock::reconnect $iterm $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  # Held nets keep repair from buffering the tree
  $output setDoNotTouch 1
  $inst setLocation [clock::dbu $x] [clock::dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# Splits {x y weight item} entries into count groups of about equal weight,
# halving along the longer side of each group's spread
proc clock::split {entries count} {
  if {$count <= 1 || [llength $entries] <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set entries [lsort -real -index $axis $entries]
  set first_count [expr {$count / 2}]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 2]}]
  }
  set goal [expr {$total * $first_count / double($count)}]
  set sum 0.0
  set cut 0
  foreach entry $entries {
    if {$sum + [lindex $entry 2] / 2.0 > $goal && $cut > 0} {
      break
    }
    set sum [expr {$sum + [lindex $entry 2]}]
    incr cut
  }
  set cut [expr {min($cut, [llength $entries] - 1)}]
  return [concat [clock::split [lrange $entries 0 [expr {$cut - 1}]] $first_count] \
                 [clock::split [lrange $entries $cut end] [expr {$count - $first_count}]]]
}

# Weighted mean position of {x y weight item} entries
proc clock::mean {entries} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach entry $entries {
    lassign $entry x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    set total [expr {$total + $weight}]
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Largest side of the box round {x y weight item} entries, in microns
proc clock::span {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Halves groups until each holds at most count entries within a box of
# max_span microns
proc clock::clusters {entries count max_span} {
  if {[llength $entries] <= 1 || ([llength $entries] <= $count && [clock::span $entries] <= $max_span)} {
    return [list $entries]
  }
  set parts [expr {max(2, int(ceil([llength $entries] / double($count))))}]
  if {[llength $entries] <= $count} {
    set parts 2
  }
  set result {}
  foreach part [clock::split $entries $parts] {
    lappend result {*}[clock::clusters $part $count $max_span]
  }
  return $result
}

# A new cell joins the placement group of the region it is put in, since the
# legalizer moves cells that are not in a region's group out of it: leaves
# of slice registers ended up to 700 um from them. The code window's strip,
# 23 um wide, has no room for them, and its cells stand beside it.
proc clock::join_region {inst} {
  lassign [clock::centre $inst] x y
  set point_x [clock::dbu $x]
  set point_y [clock::dbu $y]
  foreach group [[clock::block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {min([$box dx], [$box dy]) < [clock::dbu 60.0]} {
        continue
      }
      if {$point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# Tap drivers of the trunk, in the order of their nets' numbers
proc clock::taps {} {
  set taps {}
  foreach net [[clock::block] getNets] {
    if {[regexp {^clk_tap_(\d+)$} [$net getName] - index]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend taps [list $index [$iterm getInst]]
        }
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $taps] {lindex $entry 1}]
}
