# Checks of the routed and finished layout for CI, judged by scripts/check_route.py

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/6_route_check.rpt w]
puts $out "# $::env(DESIGN_NAME) routed layout, 6_final.odb"

# One line per check: key, then the figure or "unmeasured", then the detail,
# two spaces apart. The line goes out at once, so that a session that stops
# part way leaves the checks it made.
proc report_line {key value detail} {
  puts $::out [string trimright "$key  $value  $detail"]
  flush $::out
}

proc name_list {names} {
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return [join $shown " "]
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics at every corner
set spef_read 1
foreach corner $::env(CORNERS) {
  if {[catch {read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef} message]} {
    set spef_read 0
    set spef_error $message
  }
}

# The project's own constraints, with the tree's latencies, in place of the
# flow's written copy, read on the extracted wires: the port budgets and the
# cfg_aresetn bound count from the clock arrivals at the moment they are
# read, and read before the wires the bound came out 2.2 ns short (run 43,
# -0.743 ns where sign-off reads +0.987 ns). Names that match nothing on the
# final netlist are counted.
set ::clock_tree_built 1
if {[catch {tee -variable text [list read_sdc $::env(FLOW_SDC_FILE)]}]} {
  report_line flow:constraints:unmatched unmeasured "read_sdc stopped: [string trim $text]"
} else {
  set unmatched [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\] .* not found\.$} $text]
  set objects {}
  foreach warning $unmatched {
    regexp {\] (.*) not found} $warning match object
    lappend objects $object
  }
  report_line flow:constraints:unmatched [llength $unmatched] [name_list $objects]
}

# Spare flops have their clock pin tied low by a tie cell of their own cluster
# (flow/spares.tcl), so that no clock reaches them on purpose
proc tied_spare_clock {pin_name} {
  if {![regexp {^(spare_\S+)/CLK$} $pin_name match inst_name]} {
    return 0
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"
                    && [[$iterm getMTerm] getName] eq "LO"}]
    }
  }
  return 0
}

# Constraint gaps
set setup_checks {
  -unconstrained_endpoints unconstrained
  -no_clock unclocked
  -no_input_delay input_delay
  -no_output_delay output_delay
  -multiple_clock multiple_clock
  -generated_clocks generated_clocks
  -loops loops
  -clock_gating clock_gating
}
foreach {option name} $setup_checks {
  set key flow:constraints:$name
  if {[catch {tee -variable text [list check_setup -verbose $option]}]} {
    report_line $key unmeasured "check_setup $option stopped: [string trim $text]"
    continue
  }
  set count 0
  set names {}
  set parsed 1
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line match number]} {
      incr count $number
    } elseif {[regexp {^\s+(\S.*)$} $line match object]} {
      lappend names $object
    } elseif {[string trim $line] ne ""} {
      set parsed 0
      set unparsed $line
      break
    }
  }
  if {!$parsed} {
    report_line $key unmeasured "check_setup $option printed an unknown line: $unparsed"
    continue
  }
  set detail {}
  if {$name eq "unclocked"} {
    set tied 0
    set kept {}
    foreach object $names {
      if {[tied_spare_clock $object]} {
        incr tied
      } else {
        lappend kept $object
      }
    }
    set names $kept
    set count [expr {$count - $tied}]
    set detail " ($tied spare flop clock pins tied low left out)"
  }
  report_line $key $count "[name_list $names]$detail"
}

# Placement of the standard cells. check_placement warns with a count for
# each kind of fault and then stops with an error.
set placement_file $::env(REPORTS_DIR)/6_route_check_placement.rpt
file delete $placement_file
if {![catch {tee -variable text [list check_placement -verbose -report_file_name $placement_file]}]} {
  report_line flow:placement 0 "no fault"
} else {
  set faults 0
  set kinds {}
  foreach {match kind number} [regexp -all -inline -line {^\[WARNING DPL-\d+\] (.*) check failed \((\d+)\)} $text] {
    incr faults $number
    lappend kinds "$kind $number"
  }
  if {$faults == 0} {
    report_line flow:placement unmeasured "check_placement stopped: [string trim $text]"
  } else {
    report_line flow:placement $faults [join $kinds ", "]
  }
}

# Macros: placed, on the manufacturing grid, in an allowed orientation,
# inside the core and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "$name [$inst getPlacementStatus]"
  } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "$name off the [expr {double($grid) / $dbu}] um grid"
  } elseif {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend illegal "$name turned [$inst getOrient]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 x1 y1 x2 y2
    lassign $second name2 u1 v1 u2 v2
    if {[string compare $name1 $name2] < 0 && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      lappend illegal "$name1 overlaps $name2"
    }
  }
}
if {[llength $macros] == 0} {
  report_line flow:macros unmeasured "no macro in the design"
} else {
  report_line flow:macros [llength $illegal] "of [llength $macros] macros [name_list $illegal]"
}

# Supply pins of every instance
set supplies {POWER VDD GROUND VSS}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $type]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supplies $type]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_line flow:supply:pins [llength $open_pins] [name_list $open_pins]

# Supply grid. check_power_grid warns once for each fault, then stops with
# an error.
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    report_line flow:supply:$net_name unmeasured "no net $net_name"
  } elseif {![catch {tee -variable text [list check_power_grid -net $net_name]}]} {
    report_line flow:supply:$net_name 0 "all shapes connected"
  } else {
    set faults [regexp -all -inline -line {^\[WARNING PSM-\d+\] .*$} $text]
    if {[llength $faults] == 0} {
      report_line flow:supply:$net_name unmeasured "check_power_grid stopped: [string trim $text]"
    } else {
      report_line flow:supply:$net_name [llength $faults] [lindex $faults 0]
    }
  }
}

# Nets with pins but no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
report_line flow:unrouted [llength $unrouted] [name_list $unrouted]

# Antennas
if {[catch {check_antennas -report_file $::env(REPORTS_DIR)/6_route_check_antenna.rpt} count]} {
  report_line flow:antenna unmeasured "check_antennas stopped: $count"
} elseif {![string is integer -strict $count]} {
  report_line flow:antenna unmeasured "check_antennas returned '$count'"
} else {
  report_line flow:antenna $count "nets, see 6_route_check_antenna.rpt"
}

# Router DRC from the last report of detailed routing. The router leaves the
# file empty when it ends clean, so only a missing file is unmeasured.
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_file]} {
  report_line flow:drc unmeasured "no [file tail $drc_file]"
} else {
  set stream [open $drc_file]
  set violations 0
  set unparsed ""
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
      set unparsed $line
      break
    }
  }
  close $stream
  if {$unparsed ne ""} {
    report_line flow:drc unmeasured "unknown line in [file tail $drc_file]: $unparsed"
  } else {
    report_line flow:drc $violations "violations in [file tail $drc_file]"
  }
}

# Setup and hold at each corner, in ns. A slack beyond a millisecond means
# that no path was timed.
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set key flow:$check:$corner
    if {!$spef_read} {
      report_line $key unmeasured "read_spef failed: $spef_error"
      continue
    }
    if {[catch {
      set scene [get_scene $corner]
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
    } message]} {
      report_line $key unmeasured "timing stopped: $message"
    } elseif {abs($worst) > 1e-3} {
      report_line $key unmeasured "no timed path"
    } else {
      report_line $key [format %.3f [expr {$worst * 1e9}]] \
        [format "ns worst, TNS %.3f ns" [expr {$total * 1e9}]]
    }
  }
}

close $out
