# Trim of the clock tree on the routed database, from the extracted arrivals
# at the slow corner. The tree step trims by placement estimates, which read
# the trunk's stages 0.1 to 0.2 ns light and the gates' loads unevenly, so the
# taps of run 34 arrived over 1 ns once routed. Here each tap driver, and then
# each cluster's leaves and each SRAM pin path's leaf, take the smallest size
# (16, 8 or 4) that keeps their latest sink no later than the latest clock pin
# of all, which lifts the early sinks towards the late ones. Only smaller sizes
# are taken, so no cell grows over its neighbours. The caller reroutes the
# nets of the cells that changed.
source $::env(FLOW_ROOT)/flow/clock_common.tcl

namespace eval clock_trim {
  variable changed {}
}

proc clock_trim::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_trim::pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and macro clock pins below a clock cell, through buffers and gates
proc clock_trim::sinks_below {inst} {
  set result {}
  set net [clock_trim::output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
      lappend result [clock_trim::pin_name $iterm]
    } elseif {[clock_trim::output_net $load] ne "NULL"} {
      lappend result {*}[clock_trim::sinks_below $load]
    }
  }
  return $result
}

proc clock_trim::arrivals {pins} {
  return [lmap name $pins {get_property [get_pins $name] arrival_max_rise}]
}

proc clock_trim::clock_pins {} {
  return [all_registers -clock [get_clocks {clk_core clk_cfg}] -clock_pins]
}

proc clock_trim::worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
  }
  return $worst
}

proc clock_trim::size_of {inst} {
  regexp {_(\d+)$} [[$inst getMaster] getName] match size
  return $size
}

proc clock_trim::set_size {insts size} {
  foreach inst $insts {
    regexp {^(.*)_\d+$} [[$inst getMaster] getName] match family
    set master [[ord::get_db] findMaster ${family}_$size]
    if {$master eq "NULL"} {
      utl::error FLW 1090 "clock trim: no cell ${family}_$size"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
  }
}

# The smallest size of the given cells that keeps their latest sink at most
# at the ceiling, with their edges at most slew_limit at the slow corner
proc clock_trim::trim {cells sinks ceiling slew_limit {own_edge {}} {sizes {8 4}}} {
  variable changed
  set start [clock_trim::size_of [lindex $cells 0]]
  set chosen $start
  foreach size $sizes {
    if {$size >= $start} {
      continue
    }
    clock_trim::set_size $cells $size
    if {[tcl::mathfunc::max {*}[clock_trim::arrivals $sinks]] > $ceiling
        || [clock_trim::worst_slew $sinks] > $slew_limit} {
      break
    }
    if {[clock_trim::worst_setup] < $::clock_trim::setup_floor} {
      break
    }
    if {$own_edge ne ""} {
      set pin [get_pins [lindex $own_edge 0]]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > [lindex $own_edge 1]} {
        break
      }
    }
    set chosen $size
  }
  clock_trim::set_size $cells $chosen
  if {$chosen != $start} {
    lappend changed {*}$cells
  }
  return [expr {$chosen != $start}]
}

# A cell of another family and the same width, kept where its latest sink
# stays at most at the ceiling and the worst setup slack above the floor
proc clock_trim::swap {inst master_name sinks ceiling} {
  variable changed
  set before [[$inst getMaster] getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  if {[tcl::mathfunc::max {*}[clock_trim::arrivals $sinks]] > $ceiling
      || [clock_trim::worst_setup] < $::clock_trim::setup_floor} {
    $inst swapMaster [[ord::get_db] findMaster $before]
    $inst setDoNotTouch $kept
    return 0
  }
  $inst setDoNotTouch $kept
  lappend changed $inst
  return 1
}

# Worst setup slack of the mode in force
proc clock_trim::worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc clock_trim::run {slew_limit margin} {
  variable changed
  variable setup_floor
  set changed {}
  set block [ord::get_db_block]

  # No size is taken that brings the worst setup slack below zero, or below
  # where it stood: on run 39 the trim moved a code window path from about
  # 0 to -0.34 ns, which the repair after it could not win back
  set setup_before [clock_trim::worst_setup]
  set setup_floor [expr {min(0.0, $setup_before)}]

  set arrivals [lsort -real [lmap pin [clock_trim::clock_pins] {get_property $pin arrival_max_rise}]]
  set ceiling [expr {[lindex $arrivals end] - $margin}]
  set before [format "%.3f to %.3f ns" [lindex $arrivals 0] [lindex $arrivals end]]

  # The trunk from the top, so that a whole early branch is lifted at once,
  # then the leaves and pin paths below each tap. A trunk inverter's edge may
  # slow to 0.6 ns at the slow corner.
  set taps 0
  for {set stage 2} {[$block findInst clk_trunk_${stage}_0] ne "NULL"} {incr stage} {
    for {set index 0} {[$block findInst clk_trunk_${stage}_$index] ne "NULL"} {incr index} {
      set cell [$block findInst clk_trunk_${stage}_$index]
      set sinks [clock_trim::sinks_below $cell]
      if {[llength $sinks] > 0} {
        incr taps [clock_trim::trim [list $cell] $sinks $ceiling 10.0 [list [$cell getName]/Y 0.6]]
      }
    }
  }
  set paths 0
  foreach tap [clock::taps] {
    set tap_net [clock_trim::output_net $tap]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set first [$iterm getInst]
      set leaves {}
      foreach load [[clock_trim::output_net $first] getITerms] {
        if {![$load isOutputSignal] && [string match *clkbuf* [[[$load getInst] getMaster] getName]]} {
          lappend leaves [$load getInst]
        }
      }
      set sinks [clock_trim::sinks_below $first]
      if {[llength $leaves] > 0 && [llength $sinks] > 0} {
        incr paths [clock_trim::trim $leaves $sinks $ceiling $slew_limit]
      }

      # The first buffer of an ungated cluster may slow down too, within its
      # own footprint: a clkbuf_4 to size 2 or 1, a clkdlybuf4s25_2 to a
      # clkdlybuf4s50_1 of the same width. The tree step chose them on
      # placement estimates, by which the east branch's taps read late.
      if {[regexp {^clk_core_\d+_cell$} [$first getName]] && [llength $sinks] > 0} {
        set master [[$first getMaster] getName]
        if {[string match *__clkbuf_4 $master]} {
          incr paths [clock_trim::trim [list $first] $sinks $ceiling $slew_limit \
                        [list [$first getName]/X 0.6] {2 1}]
        } elseif {[string match *__clkdlybuf4s25_2 $master]} {
          incr paths [clock_trim::swap $first sky130_fd_sc_hd__clkdlybuf4s50_1 $sinks $ceiling]
        }
      }
    }
  }

  set arrivals [lsort -real [lmap pin [clock_trim::clock_pins] {get_property $pin arrival_max_rise}]]
  utl::info FLW 1091 [format "clock trim: %d trunk inverters and %d paths made smaller; clock pins from %s before, %.3f to %.3f ns after; worst setup slack %.3f ns before, %.3f after" \
    $taps $paths $before [lindex $arrivals 0] [lindex $arrivals end] $setup_before [clock_trim::worst_setup]]
  return [lsort -unique $changed]
}

# Rounds of extraction, trim and routing of the nets that changed, on a
# routed database. A second round lifts what the first round's routing left
# early.
proc clock_trim::trim_routed {rounds slew_limit margin spef drc_report} {
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set trimmed [clock_trim::run $slew_limit $margin]
    if {[llength $trimmed] == 0} {
      break
    }
    global_route -start_incremental
    set rerouted {}
    foreach inst $trimmed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend rerouted [$net getName]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0
    utl::info FLW 1092 "clock trim: round $round, [llength [lsort -unique $rerouted]] nets of the trimmed cells routed again"
  }
}
