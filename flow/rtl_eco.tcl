# The release's RTL change, by an ECO on release 1.4's routed layout without fill
# (flow/rtl_eco_start.tcl). In every slice a start drops a block end held across a
# stop (eco/slice_start_clear.patch): clear_q takes chip_clear | start, and the energy
# unit's first stage valid takes dump & ~start. Both are register inputs, so the
# arms' paths keep their timing. Run control's start reaches the slices through a
# new buffer tree. Every new cell takes a free site, and no cell of the start moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_11_rtl_eco_start.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/clock_common.tcl
set block [ord::get_db_block]

namespace eval rtl_eco {}
proc rtl_eco::master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 1511 "RTL ECO: no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

proc rtl_eco::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1512 "RTL ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc rtl_eco::net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 1513 "RTL ECO: net $name exists already"
  }
  return $net
}

# A new cell at x y (um) with its inputs on the given nets and its output on a new net
proc rtl_eco::cell {type name inputs output_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [rtl_eco::master $type] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1514 "RTL ECO: cell $name exists already"
  }
  foreach {pin net} $inputs {
    [rtl_eco::iterm $inst $pin] connect $net
  }
  set output [rtl_eco::net $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation [clock::dbu $x] [clock::dbu $y]
  $inst setPlacementStatus PLACED
  clock::join_region $inst
  return $inst
}

proc rtl_eco::find {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 1515 "RTL ECO: [llength $found] cells match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Slices and run control's start
set slices {}
foreach inst [$block getInsts] {
  # The database keeps the netlist's escaped brackets in its names
  if {[regexp {^(g_slice\\?\[(\d+)\\?\]\.u_slice)\.clear_q\$} [$inst getName] - prefix index]} {
    lappend slices [list $index $inst $prefix]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 14} {
  utl::error FLW 1516 "RTL ECO: [llength $slices] clear_q registers, not 14"
}
set start_register [rtl_eco::find {^u_run\.start\$}]
set start_net [[rtl_eco::iterm $start_register Q] getNet]
lassign [clock::centre $start_register] start_x start_y
utl::info FLW 1502 [format "RTL ECO: start at %.1f %.1f drives %d pins" $start_x $start_y \
  [llength [clock::sinks $start_net]]]

set added {}
set touched_nets [list $start_net]

# Start tree: a root beside the register, a buffer at the middle of the north and the
# south slices, and one at the middle of each group of slices. The slices lie 0.5 to
# 1.8 mm from the register, and a single buffer over that span gave a 2.8 ns edge. A
# half that lies more than 0.8 mm from the root gets a repeater half way, since the
# north half's input edge came to 1.61 ns without one.
set entries [lmap slice $slices {
  lassign [clock::centre [lindex $slice 1]] x y
  list $x $y 1.0 [lindex $slice 0]
}]
set root [rtl_eco::cell buf_8 eco_start_root [list A $start_net] eco_start_root_out $start_x $start_y]
lappend added $root
set root_net [[rtl_eco::iterm $root X] getNet]
set group_nets {}
set group_index 0
set half_index 0
foreach half [clock::split $entries 2] {
  lassign [clock::mean $half] x y
  set half_input $root_net
  if {abs($x - $start_x) + abs($y - $start_y) > 800.0} {
    set repeater [rtl_eco::cell buf_8 eco_start_repeat_$half_index [list A $root_net] \
      eco_start_repeat_${half_index}_out [expr {($x + $start_x) / 2}] [expr {($y + $start_y) / 2}]]
    lappend added $repeater
    set half_input [[rtl_eco::iterm $repeater X] getNet]
  }
  set middle [rtl_eco::cell buf_8 eco_start_half_$half_index [list A $half_input] \
    eco_start_half_${half_index}_out $x $y]
  lappend added $middle
  set half_net [[rtl_eco::iterm $middle X] getNet]
  foreach group [clock::split $half 2] {
    lassign [clock::mean $group] x y
    set buffer [rtl_eco::cell buf_4 eco_start_group_$group_index [list A $half_net] \
      eco_start_group_${group_index}_out $x $y]
    lappend added $buffer
    set group_net [[rtl_eco::iterm $buffer X] getNet]
    foreach entry $group {
      dict set group_nets [lindex $entry 3] $group_net
    }
    utl::info FLW 1503 [format "RTL ECO: group %d of half %d at %.1f %.1f, slices %s" $group_index \
      $half_index $x $y [join [lmap entry $group {lindex $entry 3}] ,]]
    incr group_index
  }
  incr half_index
}

# In each slice
foreach slice $slices {
  lassign $slice index register prefix
  lassign [clock::centre $register] x y
  set slice_start [rtl_eco::cell buf_2 $prefix.eco_start [list A [dict get $group_nets $index]] \
    $prefix.eco_start_out $x $y]
  set start_here [[rtl_eco::iterm $slice_start X] getNet]

  # chip_clear | start into clear_q
  set d_iterm [rtl_eco::iterm $register D]
  set d_net [$d_iterm getNet]
  set clear_next [rtl_eco::cell or2_2 $prefix.eco_clear_next [list A $d_net B $start_here] \
    $prefix.eco_clear_next_out $x $y]
  $d_iterm disconnect
  $d_iterm connect [[rtl_eco::iterm $clear_next X] getNet]

  # dump & ~start into the energy unit's first stage valid
  set valid [rtl_eco::find "^[regsub -all {[][\\.$]} $prefix {\\&}]\\.u_energy\\.stage_valid\\\\?\\\[0\\\\?\\\]\\$"]
  set valid_iterm [rtl_eco::iterm $valid D]
  set dump_net [$valid_iterm getNet]
  lassign [clock::centre $valid] valid_x valid_y
  set dump_kept [rtl_eco::cell and2b_2 $prefix.eco_dump_kept [list A_N $start_here B $dump_net] \
    $prefix.eco_dump_kept_out $valid_x $valid_y]
  $valid_iterm disconnect
  $valid_iterm connect [[rtl_eco::iterm $dump_kept X] getNet]

  lappend added $slice_start $clear_next $dump_kept
  lappend touched_nets $d_net $dump_net
  utl::info FLW 1504 [format "RTL ECO: slice %d, clear_q at %.1f %.1f, stage valid at %.1f %.1f" \
    $index $x $y $valid_x $valid_y]
}
utl::info FLW 1505 "RTL ECO: [llength $added] cells added"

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
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 1506 [format "RTL ECO: %s (%s) at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

# Nets whose pins changed, routed again
global_route -start_incremental
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_12_rtl_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {[check_antennas] > 0} {incr round} {
  if {$round > 3} {
    utl::error FLW 1518 "RTL ECO: antenna violations after three repairs"
  }
  utl::info FLW 1507 "RTL ECO: antenna repair, round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
set stream [open $::env(REPORTS_DIR)/5_12_rtl_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1519 "RTL ECO: $violations router violations, see 5_12_rtl_eco_drc.rpt"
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
utl::info FLW 1508 "RTL ECO: [llength [$block getInsts]] cells with fill"
write_db $::env(RESULTS_DIR)/5_12_rtl_eco.odb
