# Spare cells on release 1.2's routed layout without fill (flow/spares_start.tcl),
# placed and tied as scripts/spare_plan.py planned them. No cell of the start
# moves, and only the tie nets are new.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_spares_start.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Cells and tie nets of the plan
set stream [open $::env(SPARE_PLAN)]
set spares {}
set tie_nets {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign [lrange $words 1 end] name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 1311 "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1312 "spares: cell $name exists already"
      }
      $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      if {[$box xMin] != $x || [$box yMin] != $y} {
        utl::error FLW 1313 "spares: $name lies at ([$box xMin], [$box yMin]), not ($x, $y)"
      }
      lappend spares $inst
    }
    tie {
      lassign [lrange $words 1 end] name pin net_name
      set net [odb::dbNet_create $block $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 1314 "spares: net $net_name exists already"
      }
      [[$block findInst $name] findITerm $pin] connect $net
      lappend tie_nets $net
    }
    pin {
      lassign [lrange $words 1 end] net_name name pin
      [[$block findInst $name] findITerm $pin] connect [$block findNet $net_name]
    }
    default {
      utl::error FLW 1315 "spares: unread plan line: $line"
    }
  }
}
close $stream

# Every input of a spare is tied
set loose 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 1316 "spares: $loose spare inputs are not tied"
}
global_connect
check_placement
utl::info FLW 1302 "spares: [llength $spares] cells and [llength $tie_nets] tie nets"

# Tie nets routed
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_spares_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set stream [open $::env(REPORTS_DIR)/5_8_spares_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1317 "spares: $violations router violations, see 5_8_spares_drc.rpt"
}
if {[check_antennas] > 0} {
  utl::error FLW 1318 "spares: antenna violations on the tie nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
utl::info FLW 1303 "spares: [llength [$block getInsts]] cells with fill"
write_db $::env(RESULTS_DIR)/5_8_spares.odb
