# Clock skew on sign-off's extraction, by an ECO on release 1.3's routed layout
# without fill (flow/skew_start.tcl). Sign-off's extraction reads more
# capacitance than the flow's on the long met4 runs of some clock nets, so the
# east SRAM leaves come out late and a few gated leaves early (runs/clock_tree.rst,
# section "Skew on sign-off's extraction"). The edits below were chosen by timing
# release 1.3's layout on sign-off's SPEF of each corner with each candidate
# applied. No spare cell is used or moved; every new cell takes a free site.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_skew_start.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/clock_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

namespace eval skew {}
proc skew::master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 1411 "skew ECO: no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

proc skew::inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1412 "skew ECO: no cell $name"
  }
  return $inst
}

# Resized in place, each to a cell of the same or a smaller width, so that no
# neighbour moves. Arrivals at ss on sign-off's extraction of release 1.3.
set resizes {
  clk_leaf_clk_core_macro1   clkdlybuf4s25_2 clkdlybuf4s18_2
  clk_leaf_clk_core_macro10  clkdlybuf4s25_2 clkdlybuf4s18_2
  clk_core_42_cell           clkdlybuf4s25_2 clkdlybuf4s25_1
  clk_core_35_cell           clkdlybuf4s25_2 clkdlybuf4s25_1
  clk_core_port17_cell       clkbuf_4        clkbuf_2
}
# clk_leaf_clk_core_macro1 and _macro10: the leaves of u_reorder.g_ram[7] clk1
#   (4.235 ns, the latest pin) and u_reorder.g_ram[3] clk0 (4.198 ns), each
#   behind a clkbuf_4 that drives 0.6 and 0.9 mm of mostly met4.
# clk_core_42_cell and clk_core_35_cell: the first cells of four leaves whose
#   registers arrive at 3.640 to 3.668 ns.
# clk_core_port17_cell: the forwarded clk_smp_out's first cell. Its low pulse
#   at ss read 4.396 ns on sign-off's extraction; a weaker cell delays the
#   rising edge at the pin more than the falling one.

# Delay cells after the clock gates whose leaves arrive earliest, 3.551 to
# 3.637 ns at ss on sign-off's extraction. Each gate drives only its leaves,
# so the delay moves those registers alone.
set delays {
  clk_gated_rotator_22_gate  clkbuf_1
  clk_gated_code_6_gate      clkbuf_1
  clk_gated_cfg_15_gate      clkbuf_4
  clk_gated_cfg_14_gate      clkbuf_4
  clk_gated_interp_37_gate   clkbuf_1
  clk_gated_interp_7_gate    clkbuf_4
  clk_gated_interp_10_gate   clkbuf_4
  clk_gated_interp_27_gate   clkbuf_4
}

# A buffer of release 1.1's antenna repair that stands 8 um above
# u_code.g_ram[1], inside its keep-out, moves above the keep-out.
set moves {
  eco_antenna46208 749.34 612.0
}

set touched {}
foreach {name from to} $resizes {
  set inst [skew::inst $name]
  set current [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
  if {$current ne $from} {
    utl::error FLW 1413 "skew ECO: $name is $current, not $from"
  }
  set master [skew::master $to]
  if {[$master getWidth] > [[$inst getMaster] getWidth]} {
    utl::error FLW 1414 "skew ECO: $to is wider than $from"
  }
  lassign [$inst getLocation] x y
  # The tree's cells are kept from the flow's repairs; they stay so after the swap
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  $inst setLocation $x $y
  lappend touched $inst
}
utl::info FLW 1402 "skew ECO: [expr {[llength $resizes] / 3}] cells resized in place"

set added {}
foreach {gate type} $delays {
  set driver [skew::inst $gate]
  set output [clock::output_iterm $driver]
  set net [$output getNet]
  set name skew_delay_[string map {clk_gated_ "" _gate ""} $gate]
  set inst [odb::dbInst_create $block [skew::master $type] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1415 "skew ECO: cell $name exists already"
  }
  set input_net [odb::dbNet_create $block ${name}_in]
  if {$input_net eq "NULL"} {
    utl::error FLW 1416 "skew ECO: net ${name}_in exists already"
  }
  $input_net setSigType CLOCK
  clock::reconnect $output $input_net
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      clock::reconnect $iterm $net
    }
  }
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
utl::info FLW 1403 "skew ECO: [llength $added] delay cells added"

set moved {}
foreach {name x y} $moves {
  set inst [skew::inst $name]
  $inst setLocation [clock::dbu $x] [clock::dbu $y]
  lappend moved $inst
}

# Legalizing: every other cell is locked, and the keep-outs are closed by hard
# blockages, until the routing below is done
set halo [lmap value $::env(MACRO_PLACE_HALO) {clock::dbu $value}]
set closures {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closures [odb::dbBlockage_create $block \
      [expr {[$box xMin] - [lindex $halo 0]}] [expr {[$box yMin] - [lindex $halo 1]}] \
      [expr {[$box xMax] + [lindex $halo 0]}] [expr {[$box yMax] + [lindex $halo 1]}]]
  }
}
set free [concat $added $moved]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $free {
  lassign [$inst getLocation] x y
  utl::info FLW 1404 [format "skew ECO: %s (%s) at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

# Nets whose pins changed or moved, routed again
global_route -start_incremental
foreach inst [concat $touched $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_10_skew_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {[check_antennas] > 0} {incr round} {
  if {$round > 3} {
    utl::error FLW 1417 "skew ECO: antenna violations after three repairs"
  }
  utl::info FLW 1405 "skew ECO: antenna repair, round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
set stream [open $::env(REPORTS_DIR)/5_10_skew_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1418 "skew ECO: $violations router violations, see 5_10_skew_eco_drc.rpt"
}

# The router's antenna diodes are placed with the other cells still locked and
# the keep-outs still closed; both end here, ahead of fill
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $closures {
  odb::dbBlockage_destroy $blockage
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
utl::info FLW 1406 "skew ECO: [llength [$block getInsts]] cells with fill"
write_db $::env(RESULTS_DIR)/5_10_skew_eco.odb
