# After the tree: port budgets follow the built tree, so the constraints are
# read again with propagated clocks before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Leaf clock nets with a slow edge at their registers are split in two. The
# tree builder aims at 182 ps at the slow corner, but slice leaves whose
# registers spread over 250 to 350 um reached 220 ps there, and sign-off read
# 153 ps at the typical corner against its 150 ps. Each such leaf gets a copy
# of its driver, and each of the two drives the registers on its side of the
# cluster, so the tree keeps its depth. A limit of 190 ps at the slow corner
# keeps the typical edges under 140 ps by the placement estimate.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set nets {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      set iterm [$block findITerm [get_full_name $pin]]
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst isDoNotTouch] || ![regexp {__(clk)?(buf|inv)_\d+$} [$master getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {[llength $sinks] < 4} {
      continue
    }

    # Halves along the longer side of the cluster
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    set copy [odb::dbInst_create $block $master "[$inst getName]_split"]
    set output [odb::dbNet_create $block "${name}_split"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 2]
      set sink_inst [$iterm getInst]
      set kept [$sink_inst isDoNotTouch]
      $sink_inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $sink_inst setDoNotTouch $kept
    }

    # Each driver at the middle of its half
    foreach cell [list $inst $copy] group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set x [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 0}] +]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 1}] +]]] / [llength $group])}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr count
  }
  utl::info FLW 964 "clock tree: $count leaf nets over [format %.0f [expr {$limit * 1000}]] ps split in two, worst slew at a clock pin [format %.0f [expr {$worst * 1000}]] ps"
}

# Leaf drivers of size 1 or 2 become size 4. The tree builder takes them to
# spend delay, but later repairs move registers, and at one such leaf (buf_1,
# six registers) the typical edge went from 118 ps after the tree to 197 ps
# at sign-off.
proc strengthen_weak_leaves {} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.*__(clk)?(buf|inv))_[12]$} $name match family]} {
      continue
    }
    set stronger [[ord::get_db] findMaster ${family}_4]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      incr count
    }
  }
  utl::info FLW 965 "clock tree: $count leaf drivers of size 1 or 2 raised to size 4"
}

split_slow_leaves 0.190
strengthen_weak_leaves
estimate_parasitics -placement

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
