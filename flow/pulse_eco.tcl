# The release's RTL change, by an ECO on release 1.6's routed layout without fill
# (flow/pulse_eco_start.tcl). A one-cycle pulse that a closed clock gate leaves high
# counts once (eco/pulse_edges.patch): the loop engine takes each slice's dump_valid
# against its value of the cycle before, and the run control stretches the loop
# engine's lock and block events from their rising edges.
# Every new register is a scan flop under the name that the release's synthesis gives
# it, so that equivalence pairs it. It takes the clock, reset and scan enable of a
# register of its own unit nearby and joins a chain that passes by.
# Every new cell takes a free site, and no cell of the start moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_15_pulse_eco_start.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/clock_common.tcl
set block [ord::get_db_block]
namespace eval pulse_eco {}
proc pulse_eco::master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 1710 "pulse ECO: no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

proc pulse_eco::find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1711 "pulse ECO: no instance $name"
  }
  return $inst
}

proc pulse_eco::is_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_\d+$} \
    [[$inst getMaster] getName]]
}

# The pins that a net reaches through buffers and inverters: scan inputs and
# logic inputs apart
proc pulse_eco::reach {net} {
  set scan {}
  set logic {}
  foreach iterm [clock::sinks $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan $iterm
    } elseif {[pulse_eco::is_buffer $inst]} {
      # The router's antenna loads are buffers that drive nothing
      set output [[clock::output_iterm $inst] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [pulse_eco::reach $output] more_scan more_logic
      lappend scan {*}$more_scan
      lappend logic {*}$more_logic
    } else {
      lappend logic $iterm
    }
  }
  return [list $scan $logic]
}

# Chains, traced from the scan inputs: each scan flop's chain and each chain's length
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [lindex [pulse_eco::reach $net] 0]
    if {[llength $next] != 1} {
      utl::info FLW 1717 "pulse ECO: chain $chain ends after $length flops at [$net getName], [llength $next] scan inputs: [lmap i $next {[$i getInst] getName}]"
      break
    }
    set flop [[lindex $next 0] getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  dict set chain_length $chain $length
}
utl::info FLW 1702 "pulse ECO: chains of [lsort -integer [dict values $chain_length]] flops"

# A new scan flop beside a register of its unit, its host, whose clock, reset and scan
# enable it takes. The host is the register nearest to the flop's logic whose clock and
# scan enable nets have no new flop yet and whose reset net has fewer than three, so that
# no clock leaf gains more than one sink: ten new sinks on one loop engine leaf had made
# it 85 ps later at ss, and a leaf of their own beside it made its parent 190 ps later.
# In the chains, of the 40 registers nearest to the host that have a scan successor, it
# follows the one on the shortest chain, and the nearest of those, so the new flops
# spread over the few chains that pass by.
set used {}
set taken [dict create]
proc pulse_eco::scan_flop {name master unit x y d_net q_net} {
  upvar #0 chain_of chain_of chain_length chain_length used used block block taken taken
  set registers {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first $unit. $inst_name] != 0 || ![dict exists $chain_of $inst_name]
        || ![regexp {__sdfrtp_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    lappend registers $inst
  }
  set by_distance {}
  foreach inst $registers {
    lassign [clock::centre $inst] inst_x inst_y
    lappend by_distance [list [expr {hypot($inst_x - $x, $inst_y - $y)}] $inst]
  }
  set host {}
  foreach candidate [lsort -real -index 0 $by_distance] {
    lassign $candidate host_distance inst
    set free 1
    foreach {pin limit} {CLK 1 SCE 1 RESET_B 3} {
      set net [[$inst findITerm $pin] getNet]
      if {[dict exists $taken $net] && [dict get $taken $net] >= $limit} {
        set free 0
      }
    }
    if {$free} {
      set host $inst
      break
    }
  }
  if {$host eq {}} {
    utl::error FLW 1712 "pulse ECO: no register of $unit free to host $name"
  }
  lassign [clock::centre $host] x y

  set candidates {}
  foreach inst $registers {
    if {[lsearch -exact $used [$inst getName]] >= 0} {
      continue
    }
    lassign [clock::centre $inst] inst_x inst_y
    lappend candidates [list [expr {hypot($inst_x - $x, $inst_y - $y)}] $inst]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
    lassign $candidate distance inst
    set successor [lindex [pulse_eco::reach [[$inst findITerm Q] getNet]] 0]
    if {[llength $successor] != 1} {
      continue
    }
    set length [dict get $chain_length [dict get $chain_of [$inst getName]]]
    if {$best eq {} || $length < [lindex $best 0]} {
      set best [list $length $distance $inst [lindex $successor 0]]
    }
  }
  if {$best eq {}} {
    utl::error FLW 1722 "pulse ECO: no register of $unit with a scan successor near $name"
  }
  lassign $best length distance neighbour successor
  lappend used [$neighbour getName]
  set chain [dict get $chain_of [$neighbour getName]]
  dict incr chain_length $chain

  set flop [odb::dbInst_create $block [pulse_eco::master $master] $name]
  foreach pin {CLK RESET_B SCE} {
    set net [[$host findITerm $pin] getNet]
    clock::reconnect [$flop findITerm $pin] $net
    dict incr taken $net
  }
  [$flop findITerm D] connect $d_net
  [$flop findITerm Q] connect $q_net
  [$flop findITerm SCD] connect [$successor getNet]
  clock::reconnect $successor $q_net
  $flop setLocation [clock::dbu $x] [clock::dbu $y]
  $flop setPlacementStatus PLACED
  clock::join_region $flop
  utl::info FLW 1703 [format "pulse ECO: %s beside %s (%.1f um from its logic), after %s in chain %d, %.1f um away" \
    $name [$host getName] $host_distance [$neighbour getName] $chain $distance]
  return $flop
}

proc pulse_eco::gate {master name x y} {
  upvar #0 block block
  set inst [odb::dbInst_create $block [pulse_eco::master $master] $name]
  $inst setLocation [clock::dbu $x] [clock::dbu $y]
  $inst setPlacementStatus PLACED
  clock::join_region $inst
  return $inst
}

set added {}
set touched_nets {}

# Loop engine: each slice's dump counts where dump_valid rises
for {set slice 0} {$slice < 14} {incr slice} {
  set source [pulse_eco::find "g_slice\\\[$slice\\\].u_slice.u_energy.dump_valid\$_DFF_PN0_"]
  lassign [pulse_eco::reach [[$source findITerm Q] getNet]] scan logic
  if {[llength $logic] != 1} {
    utl::error FLW 1713 "pulse ECO: dump_valid of slice $slice reaches [llength $logic] logic pins, not one"
  }
  set load [lindex $logic 0]
  if {[string first u_loop. [[$load getInst] getName]] != 0} {
    utl::error FLW 1714 "pulse ECO: dump_valid of slice $slice reaches [[$load getInst] getName]"
  }
  set valid_net [$load getNet]
  lassign [clock::centre [$load getInst]] x y

  set last_net [odb::dbNet_create $block u_loop.eco_dump_last_${slice}_out]
  set rise_net [odb::dbNet_create $block u_loop.eco_dump_rise_${slice}_out]
  set rise [pulse_eco::gate and2b_1 u_loop.eco_dump_rise_$slice $x $y]
  [$rise findITerm A_N] connect $last_net
  [$rise findITerm B] connect $valid_net
  [$rise findITerm X] connect $rise_net
  clock::reconnect $load $rise_net

  # The host can stand a few hundred microns away, so dump_valid reaches it through a
  # buffer at the select, and the register is an sdfrtp_2: with an sdfrtp_1 and a branch
  # of dump_valid, sign-off read 123 fF on the longest Q net (at most 115 fF) and
  # 119 fF on slice 13's dump_valid
  set copy_net [odb::dbNet_create $block u_loop.eco_dump_copy_${slice}_out]
  set copy [pulse_eco::gate buf_2 u_loop.eco_dump_copy_$slice $x $y]
  [$copy findITerm A] connect $valid_net
  [$copy findITerm X] connect $copy_net
  set last [pulse_eco::scan_flop "u_loop.dump_last\\\[$slice\\\]\$_DFF_PP0_" sdfrtp_2 u_loop $x $y $copy_net $last_net]
  lappend added $rise $copy $last
  lappend touched_nets $valid_net
  utl::info FLW 1704 [format "pulse ECO: slice %d at %s, %.1f %.1f" $slice [[$load getInst] getName] $x $y]
}

# Run control: the loop engine's lock and block events held from their rising edges
foreach event {lock block} {
  set first [pulse_eco::find "u_run.${event}_event_first\$_DFF_PP0_"]
  set held [pulse_eco::find "u_run.${event}_event_held\$_DFF_PP0_"]
  set first_net [[$first findITerm Q] getNet]
  set event_net [[$first findITerm D] getNet]
  set stretch [[[[$held findITerm D] getNet] getFirstOutput] getInst]
  if {![regexp {__or2_\d+$} [[$stretch getMaster] getName]]} {
    utl::error FLW 1715 "pulse ECO: the $event event's stretch is [[$stretch getMaster] getName], not an OR"
  }
  set first_pin {}
  set event_pin {}
  foreach pin {A B} {
    set iterm [$stretch findITerm $pin]
    if {[$iterm getNet] eq $first_net} {
      set first_pin $iterm
    } elseif {[$iterm getNet] eq $event_net} {
      set event_pin $iterm
    }
  }
  if {$first_pin eq {} || $event_pin eq {}} {
    utl::error FLW 1716 "pulse ECO: the $event event's OR does not take the event and its first copy"
  }
  lassign [clock::centre $stretch] x y

  set rise_net [odb::dbNet_create $block u_run.eco_${event}_event_rise_out]
  set rose_net [odb::dbNet_create $block u_run.eco_${event}_event_rose_out]
  set rise [pulse_eco::gate and2b_1 u_run.eco_${event}_event_rise $x $y]
  [$rise findITerm A_N] connect $first_net
  [$rise findITerm B] connect $event_net
  [$rise findITerm X] connect $rise_net
  set rose [pulse_eco::scan_flop "u_run.${event}_event_rose\$_DFF_PP0_" sdfrtp_1 u_run $x $y $rise_net $rose_net]
  clock::reconnect $first_pin $rose_net
  clock::reconnect $event_pin $rise_net
  lappend added $rise $rose
  lappend touched_nets $first_net $event_net
  utl::info FLW 1705 [format "pulse ECO: %s event at %s, %.1f %.1f" $event [$stretch getName] $x $y]
}
utl::info FLW 1706 "pulse ECO: [llength $added] cells added, chains of [lsort -integer [dict values $chain_length]] flops"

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
  utl::info FLW 1707 [format "pulse ECO: %s at %.3f %.3f" [$inst getName] \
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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_16_pulse_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {[check_antennas] > 0} {incr round} {
  if {$round > 3} {
    utl::error FLW 1718 "pulse ECO: antenna violations after three repairs"
  }
  utl::info FLW 1708 "pulse ECO: antenna repair, round $round"
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
set stream [open $::env(REPORTS_DIR)/5_16_pulse_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1719 "pulse ECO: $violations router violations, see 5_16_pulse_eco_drc.rpt"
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
utl::info FLW 1709 "pulse ECO: [llength [$block getInsts]] cells with fill"
write_db $::env(RESULTS_DIR)/5_16_pulse_eco.odb
