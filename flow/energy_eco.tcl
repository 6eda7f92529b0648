# The release's RTL change, by an ECO on release 1.5's routed layout without fill
# (flow/energy_eco_start.tcl). In every slice a start empties the energy unit
# (eco/slice_start_empty.patch): each stage valid reaches its loads, the next stage
# and dump_valid through an AND with start. Each register keeps its scan successor:
# a first version moved the buffers that carried 28 of the chain links to the AND,
# which left 10 of the 16 chains open.
# Every new cell takes a free site, and no cell of the start moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_13_energy_eco_start.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/clock_common.tcl
set block [ord::get_db_block]
namespace eval energy_eco {}
proc energy_eco::master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 1610 "energy ECO: no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

# The scan successor of a register: the one SCD pin that its output reaches through
# buffers and inverters, with the cells on the way and their count of inversions
proc energy_eco::scan_path {net cells inversions} {
  set found {}
  foreach iterm [clock::sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $cells $inversions]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master]} {
      set next [clock::output_net $inst]
      lappend found {*}[energy_eco::scan_path $next [concat $cells [list $inst]] \
        [expr {$inversions + [regexp {inv_} $master]}]]
    }
  }
  return $found
}

# Slices and their start
set slices {}
foreach inst [$block getInsts] {
  # The database keeps the netlist's escaped brackets in its names
  if {[regexp {^(g_slice\\?\[(\d+)\\?\]\.u_slice)\.eco_start$} [$inst getName] - prefix index]} {
    lappend slices [list $index $inst $prefix]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 14} {
  utl::error FLW 1611 "energy ECO: [llength $slices] slice start buffers, not 14"
}

# Start reaches the energy units through buffers of their own, one for each group of
# release 1.5's start tree, fed from the group buffer's input and placed at the group's
# stage valids. Taken from the slices' own start buffers, whose two loads sit at clear_q,
# start came 1 ns later and the stage valids' loads met the clock by 73 ps at ss in hr,
# since each of those buffers then drove seven pins over 150 um. Stages 2 to 4 drive the
# enables of 32 to 64 registers each and take the stronger AND.
set groups {}
foreach slice $slices {
  lassign $slice index start_buffer prefix
  set group_net [[$start_buffer findITerm A] getNet]
  set registers {}
  for {set stage 0} {$stage < 5} {incr stage} {
    set name "$prefix.u_energy.stage_valid\\\[$stage\\\]\$_DFF_PN0_"
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      utl::error FLW 1612 "energy ECO: no register $name"
    }
    lappend registers $register
  }
  dict lappend groups [$group_net getName] [list $index $prefix $registers]
}

set added {}
set touched_nets {}
set group_index 0
dict for {group_name members} $groups {
  set group_buffer [[[$block findNet $group_name] getFirstOutput] getInst]
  set half_net [[$group_buffer findITerm A] getNet]
  set points {}
  foreach member $members {
    foreach register [lrange [lindex $member 2] 2 4] {
      lassign [clock::centre $register] x y
      lappend points [list $x $y 1.0 {}]
    }
  }
  lassign [clock::mean $points] x y
  set buffer [odb::dbInst_create $block [energy_eco::master buf_8] eco_start_energy_$group_index]
  set start_here [odb::dbNet_create $block eco_start_energy_${group_index}_out]
  [$buffer findITerm A] connect $half_net
  [$buffer findITerm X] connect $start_here
  $buffer setLocation [clock::dbu $x] [clock::dbu $y]
  $buffer setPlacementStatus PLACED
  clock::join_region $buffer
  lappend added $buffer
  lappend touched_nets $half_net
  utl::info FLW 1607 [format "energy ECO: start buffer %d beside %s at %.1f %.1f, slices %s" $group_index \
    [$group_buffer getName] $x $y [join [lmap member $members {lindex $member 0}] ,]]
  incr group_index

  foreach member $members {
    lassign $member index prefix registers
    for {set stage 0} {$stage < 5} {incr stage} {
      set register [lindex $registers $stage]
      set name [$register getName]
      set valid_net [[$register findITerm Q] getNet]
      set scan [energy_eco::scan_path $valid_net {} 0]
      if {[llength $scan] != 1} {
        utl::error FLW 1614 "energy ECO: $name reaches [llength $scan] scan inputs, not one"
      }
      lassign [lindex $scan 0] scan_iterm scan_cells scan_inversions

      # A buffer that only carries the scan connection stays, and a scan input behind
      # buffers that also drive logic takes a cell of its own from the register
      set scan_head {}
      set scan_only 1
      foreach cell $scan_cells {
        if {[llength [clock::sinks [clock::output_net $cell]]] != 1} {
          set scan_only 0
        }
      }
      if {[llength $scan_cells] > 0 && $scan_only} {
        set scan_head [lindex $scan_cells 0]
      }
      set moved [lmap iterm [clock::sinks $valid_net] {
        if {[[$iterm getMTerm] getName] eq "SCD" || [$iterm getInst] eq $scan_head} continue
        set iterm
      }]
      if {[llength $moved] == 0} {
        utl::error FLW 1613 "energy ECO: $name drives no logic"
      }

      # stage_valid & ~start in place of stage_valid for every load but the scan chain
      lassign [clock::centre $register] x y
      set live [odb::dbInst_create $block [energy_eco::master [expr {$stage < 2 ? "and2b_2" : "and2b_4"}]] \
        $prefix.eco_live_$stage]
      set live_net [odb::dbNet_create $block $prefix.eco_live_${stage}_out]
      [$live findITerm A_N] connect $start_here
      [$live findITerm B] connect $valid_net
      [$live findITerm X] connect $live_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $live_net
      }
      $live setLocation [clock::dbu $x] [clock::dbu $y]
      $live setPlacementStatus PLACED
      clock::join_region $live
      lappend added $live
      lappend touched_nets $valid_net
      if {[llength $scan_cells] > 0 && !$scan_only} {
        set scan_net [$scan_iterm getNet]
        lassign [clock::centre [$scan_iterm getInst]] scan_x scan_y
        set scan_cell [odb::dbInst_create $block \
          [energy_eco::master [expr {$scan_inversions % 2 ? "inv_1" : "buf_1"}]] $prefix.eco_scan_$stage]
        set scan_out [odb::dbNet_create $block $prefix.eco_scan_${stage}_out]
        [$scan_cell findITerm A] connect $valid_net
        [clock::output_iterm $scan_cell] connect $scan_out
        $scan_iterm disconnect
        $scan_iterm connect $scan_out
        $scan_cell setLocation [clock::dbu $scan_x] [clock::dbu $scan_y]
        $scan_cell setPlacementStatus PLACED
        clock::join_region $scan_cell
        lappend added $scan_cell
        lappend touched_nets $scan_net
        utl::info FLW 1608 [format "energy ECO: slice %d stage %d scan input %s through a cell of its own" \
          $index $stage [[$scan_iterm getInst] getName]]
      }
      utl::info FLW 1602 [format "energy ECO: slice %d stage %d at %.1f %.1f, %d loads moved" \
        $index $stage $x $y [llength $moved]]
    }
  }
}
utl::info FLW 1603 "energy ECO: [llength $added] cells added"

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
  utl::info FLW 1604 [format "energy ECO: %s at %.3f %.3f" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_14_energy_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {[check_antennas] > 0} {incr round} {
  if {$round > 3} {
    utl::error FLW 1618 "energy ECO: antenna violations after three repairs"
  }
  utl::info FLW 1605 "energy ECO: antenna repair, round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
set stream [open $::env(REPORTS_DIR)/5_14_energy_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1619 "energy ECO: $violations router violations, see 5_14_energy_eco_drc.rpt"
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
utl::info FLW 1606 "energy ECO: [llength [$block getInsts]] cells with fill"
write_db $::env(RESULTS_DIR)/5_14_energy_eco.odb
