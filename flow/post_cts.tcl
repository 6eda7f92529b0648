# After the tree: port budgets follow the built tree, so the constraints are
# read again with propagated clocks before setup and hold repair.
source $::env(FLOW_ROOT)/flow/clock_common.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Trim of the SRAM pin paths and the ungated clusters, by the arrivals at the
# slow corner with placement estimates. Each takes the sizes of its leaf, and
# its first cell where that is a clock buffer, that bring its sinks nearest
# the median of all register arrivals. The first buffer of an ungated cluster,
# and the leaf at an SRAM pin, may become a clock delay buffer: the east branch
# reaches its ungated reorder registers and pins 0.5 ns early (run 43's
# trials), more than smaller sizes can take up. A delay buffer never drives a
# long wire: as the first cell of an SRAM pin path it took 1.27 ns.
# The register clusters keep their leaves at size 16 here: the estimates read
# their gates' loads unevenly, and the trim after routing (flow/clock_trim.tcl)
# has then the whole range of sizes left. Leaves smaller than 16 stand only
# where their edges stay under 0.22 ns at the slow corner, about 0.13 ns at
# the typical one.
proc path_cells {first} {
  set leaves {}
  set sinks {}
  foreach iterm [[clock_output $first] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lappend leaves $inst
    foreach load [[clock_output $inst] getITerms] {
      if {![$load isOutputSignal] && [[[$load getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
        lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return [list $leaves [lmap name $sinks {string map {\\ ""} $name}]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc path_figures {sinks} {
  set total 0.0
  set worst_slew 0.0
  foreach name $sinks {
    set pin [get_pins $name]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {$total / [llength $sinks]}] $worst_slew]
}

proc set_master {insts size family} {
  foreach inst $insts {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_$size]
    $inst setDoNotTouch 1
  }
}

proc set_cell {insts master} {
  foreach inst $insts {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    $inst setDoNotTouch 1
  }
}

proc trim_tree {slew_limit} {
  set block [ord::get_db_block]
  set firsts {}
  foreach tap [clock::taps] {
    foreach iterm [[clock_output $tap] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend firsts [$iterm getInst]
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set changed 0
  set delayed 0
  foreach first $firsts {
    lassign [path_cells $first] leaves sinks
    if {[llength $leaves] == 0 || [llength $sinks] == 0} {
      continue
    }
    set buffer_first [string match *clkbuf* [[$first getMaster] getName]]
    if {[string match *macro* [$first getName]]} {
      set first_masters [expr {$buffer_first ? {clkbuf_4 clkbuf_8 clkbuf_16} : {{}}}]
      set leaf_masters {clkbuf_16 clkbuf_8 clkbuf_4 clkdlybuf4s25_2 clkdlybuf4s50_2}
    } elseif {$buffer_first && [regexp {^clk_core_\d+_cell$} [$first getName]]} {
      set first_masters {clkbuf_4 clkdlybuf4s25_2 clkdlybuf4s50_2}
      set leaf_masters {clkbuf_16}
    } else {
      continue
    }
    set best {}
    foreach first_master $first_masters {
      if {$first_master ne ""} {
        set_cell [list $first] $first_master
      }
      foreach leaf_master $leaf_masters {
        set_cell $leaves $leaf_master
        lassign [path_figures $sinks] mean slew
        if {$slew > $slew_limit && $leaf_master ne "clkbuf_16"} {
          continue
        }
        set miss [expr {abs($mean - $target)}]
        if {$best eq "" || $miss < [lindex $best 0] - 0.005} {
          set best [list $miss $first_master $leaf_master $mean]
        }
      }
    }
    lassign $best miss first_master leaf_master mean
    if {$first_master ne ""} {
      set_cell [list $first] $first_master
    }
    set_cell $leaves $leaf_master
    if {[string match clkdlybuf* $first_master] || [string match clkdlybuf* $leaf_master]} {
      incr delayed
    }
    if {$leaf_master ne "clkbuf_16" || ($first_master ne "" && $first_master ne "clkbuf_4")} {
      incr changed
    }
  }
  utl::info FLW 979 [format "clock tree: %d SRAM pin and ungated paths trimmed to the median register arrival %.3f ns, %d of them with a clock delay buffer" \
    $changed $target $delayed]
}

trim_tree 0.22

# The SRAM clock leaves kept room for size 16 in the keep-outs. With their
# sizes chosen, the rest of that room is closed again: left open, the repair
# after routing put 29 buffers there, which the ECO stage's keep-out closure
# then moved up to 940 um off their wires (run 43's first build).
source $::env(FLOW_ROOT)/flow/keepouts.tcl

repair_timing_helper

# The forwarded clocks' port drivers are chosen by the pulses they give at the
# pin. Buffer stages stretch one phase against the other: on run 27 the low
# phase of clk_core_out came to 4.38 ns against 4.45 at the switch output,
# and the specification asks for 4.4.
proc forwarded_pulse {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  set period [get_property [get_clocks $port] period]
  set widths {}
  foreach side {max min} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    lappend widths [expr {$fall - $rise}] [expr {$period + $rise - $fall}]
  }
  return [tcl::mathfunc::min {*}$widths]
}

proc tune_forwarded_driver {port} {
  set driver [[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput]
  set inst [$driver getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best [list [forwarded_pulse $port] [[$inst getMaster] getName]]
  set first [lindex $best 0]
  foreach name {clkbuf_4 clkbuf_8 clkbuf_16 buf_4 buf_6 buf_8 buf_12 buf_16} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    estimate_parasitics -placement
    set pulse [forwarded_pulse $port]
    if {$pulse > [lindex $best 0]} {
      set best [list $pulse sky130_fd_sc_hd__$name]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  $inst setDoNotTouch $kept
  estimate_parasitics -placement
  utl::info FLW 971 [format "clock tree: %s driven by %s, shortest pulse %.3f ns (%.3f before)" \
    $port [lindex $best 1] [lindex $best 0] $first]
}

foreach port {clk_core_out clk_smp_out} {
  tune_forwarded_driver $port
}
detailed_placement

# The tree's cells stay where they are. The repair after detailed routing
# legalizes its new buffers with moves of up to 250 um, and one such move of
# a slice branch buffer added 0.1 ns to the latest registers.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr firm
      break
    }
  }
}
utl::info FLW 966 "clock tree: $firm cells held in place"
check_placement -verbose
