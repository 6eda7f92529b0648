# ECO on the routed database, ahead of the finish stage

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Routed shapes of a net, each {kind layers box}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      lappend shapes [list via [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box]
    } else {
      lappend shapes [list wire [list [[$shape getTechLayer] getName]] $box]
    }
  }
  return $shapes
}

# Side-area ratio of a macro pin on its own layer, as {layer ratio}. It counts
# the wire on that layer which reaches the pin through that layer and those
# below, over the pin's own gate area, with no diode. Shapes are summed where
# they overlap, so the figure reads a little above a checker that merges them
# (500 against 424.4 on run 33's net13249).
proc pin_ratio {iterm} {
  set tech [ord::get_db_tech]
  set mterm [$iterm getMTerm]
  if {![$mterm hasDefaultAntennaModel]} {
    return {}
  }
  set gate_area [lindex [[$mterm getDefaultAntennaModel] getGateArea] 0 0]
  set shapes [wire_shapes [$iterm getNet]]
  if {$gate_area eq "" || $gate_area <= 0 || [llength $shapes] == 0} {
    return {}
  }

  # Pin boxes on the layout, and the pin's layer
  set transform [[$iterm getInst] getTransform]
  set pin_boxes {}
  set pin_level 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend pin_boxes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      if {[$layer getRoutingLevel] > $pin_level} {
        set pin_level [$layer getRoutingLevel]
        set pin_layer $layer
      }
    }
  }
  if {$pin_level == 0} {
    return {}
  }

  # Shapes on the pin's layer and below, joined from the pin outwards
  set count [llength $shapes]
  set usable {}
  foreach entry $shapes {
    set below 1
    foreach name [lindex $entry 1] {
      if {[[$tech findLayer $name] getRoutingLevel] > $pin_level} {
        set below 0
      }
    }
    lappend usable $below
  }
  set reached [lrepeat $count 0]
  set queue {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $shapes $index] kind layers box
    if {![lindex $usable $index]} {
      continue
    }
    foreach pin_box $pin_boxes {
      lassign $pin_box layer_name rect
      if {$layer_name in $layers && [overlaps $box $rect]} {
        lset reached $index 1
        lappend queue $index
        break
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue index]
    lassign [lindex $shapes $index] kind layers box
    for {set other 0} {$other < $count} {incr other} {
      if {[lindex $reached $other] || ![lindex $usable $other]} {
        continue
      }
      lassign [lindex $shapes $other] other_kind other_layers other_box
      if {$kind eq "via" && $other_kind eq "via"} {
        continue
      }
      set shared 0
      foreach name $layers {
        if {$name in $other_layers} {
          set shared 1
        }
      }
      if {$shared && [overlaps $box $other_box]} {
        lset reached $other 1
        lappend queue $other
      }
    }
  }

  set thickness [expr {[lindex [$pin_layer getThickness] 1] / 1000.0}]
  set side_area 0.0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $shapes $index] kind layers box
    if {![lindex $reached $index] || $kind ne "wire" || [lindex $layers 0] ne [$pin_layer getName]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set side_area [expr {$side_area + 2.0 * ($x1 - $x0 + $y1 - $y0) / 1000.0 * $thickness}]
  }
  return [list [$pin_layer getName] [expr {$side_area / $gate_area}]]
}

# Point just outside the macro edge nearest to a pin, in microns
proc macro_pin_front {iterm gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [list [expr {$x - [$macro xMin]}] west] \
    [list [expr {[$macro xMax] - $x}] east] \
    [list [expr {$y - [$macro yMin]}] south] \
    [list [expr {[$macro yMax] - $y}] north]]
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  switch [lindex [lsort -integer -index 0 $sides] 0 1] {
    west  { set x [expr {[$macro xMin] / double($dbu) - $gap}] }
    east  { set x [expr {[$macro xMax] / double($dbu) + $gap}] }
    south { set y [expr {[$macro yMin] / double($dbu) - $gap}] }
    north { set y [expr {[$macro yMax] / double($dbu) + $gap}] }
  }
  return [list $x $y]
}

# Buffers and inverters, by their library cell
proc is_repeater {master} {
  global repeater_masters
  set name [$master getName]
  if {![info exists repeater_masters($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater_masters($name) [expr {$lib_cell ne ""
      && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  return $repeater_masters($name)
}

# Signal ports whose net meets a cell other than a buffer, an inverter or a
# diode. Clock ports are left out, and so are inputs that no cell reads.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set logic {}
    set cells 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      incr cells
      if {![is_repeater $master]} {
        lappend logic $iterm
      }
    }
    if {$cells > 0 && [llength $logic] > 0} {
      lappend found [list $bterm $logic]
    }
  }
  return $found
}

# Pins over their slew or load limit, in each mode
proc limit_violations {} {
  set counts {}
  foreach mode {hr lr} {
    set_mode $mode
    lappend counts "$mode slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count]"
  }
  set_mode hr
  return [join $counts ", "]
}

# Setup and hold in each scene of both modes
proc worst_slacks {} {
  set slacks {}
  foreach {mode scenes} [list hr $::env(CORNERS) lr [lmap corner $::env(CORNERS) {string cat lr_ $corner}]] {
    set_mode $mode
    foreach scene $scenes {
      lappend slacks [format "%s setup %.3f hold %.3f" $scene \
        [expr {[sta::worst_slack_scene [get_scene $scene] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [get_scene $scene] min] * 1e9}]]
    }
  }
  set_mode hr
  return [join $slacks ", "]
}

# Master and pin nets of every instance
proc connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $result
}

# Extraction, which the timer takes from SPEF
proc read_extraction {} {
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Both modes' constraints, read again on the extracted wires. The port delays
# and the cfg_aresetn bound count from the mean clock arrival that the
# constraints measure while they are read. flow/modes.tcl reads them before
# any parasitics and lr before it has scenes of its own, which put the mean
# of clk_cfg at 2.03 ns against 4.24 ns on the wires and read lr's worst
# setup 2.6 ns below sign-off on run 42.
proc read_mode_constraints {} {
  foreach mode {hr lr} {
    read_sdc -mode $mode $::env(FLOW_ROOT)/constraints/$mode.sdc
  }
  set_mode hr
}

# Legalizing with every other cell locked
proc legalize {movable} {
  set moving [dict create]
  foreach name $movable {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Macro inputs over the ratio limit, each {iterm net layer ratio}
proc long_macro_runs {limit} {
  set found {}
  set measured 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set reading [pin_ratio $iterm]
      if {[llength $reading] == 0} {
        continue
      }
      incr measured
      lassign $reading layer ratio
      if {$ratio > $limit} {
        lappend found [list $iterm [$net getName] $layer $ratio]
      }
    }
  }
  if {$measured == 0} {
    utl::error FLW 1000 "no routed net into a macro input to measure"
  }
  utl::info FLW 1001 "[llength $found] of $measured macro inputs over a side-area ratio of $limit on their own gate area"
  return $found
}

# Routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/modes.tcl
set block [ord::get_db_block]
remove_fillers

# The route stage took the keep-outs' hard blockages away ahead of fill: close
# the keep-outs again, so that new logic is legalized outside them
source $::env(FLOW_ROOT)/flow/keepouts.tcl
read_extraction
set violations_before [limit_violations]

# Clock pins over the trim's slew limit at the slow corner (CLOCK_TRIM_SLEW).
# Two kinds are left after the trim: register leaves of about 0.13 pF, which
# the tree step gave 30 registers over up to 240 um, and SRAM clock pins whose
# leaf the tree step's legalizing put up to 1 mm away, outside the keep-out.
proc clock_pin_slew {iterm} {
  set pin [get_pins [pin_name $iterm]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc slow_clock_pins {limit macro_limit} {
  set leaves {}
  set macro_pins {}
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set slew [clock_pin_slew $iterm]
      set worst [expr {max($worst, $slew)}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {$slew > $macro_limit} {
          lappend macro_pins $iterm
        }
      } elseif {$slew > $limit && [lsearch -exact $leaves $inst] < 0} {
        lappend leaves $inst
      }
    }
  }
  return [list $leaves $macro_pins $worst]
}

# An SRAM clock pin's edge is mostly its long wire's, which the typical
# corner slows less than a cell: run 41's SRAM pins read up to 0.73 of the
# flow's slow figure at typical, against 0.64 for registers, so their limit
# is that much lower.
set clock_slew_limit $::env(CLOCK_TRIM_SLEW)
set macro_clock_slew_limit [expr {$clock_slew_limit * 0.64 / 0.73}]
lassign [slow_clock_pins $clock_slew_limit $macro_clock_slew_limit] slow_leaves slow_macro_pins clock_slew_before
utl::info FLW 1023 [format "clock pins over %.3f ns (registers) and %.3f ns (SRAMs) at the slow corner: %d register leaves, %d SRAM pins, worst %.3f ns" \
  $clock_slew_limit $macro_clock_slew_limit [llength $slow_leaves] [llength $slow_macro_pins] $clock_slew_before]
set slack_before [worst_slacks]
set ports_before [unbuffered_ports]

# Macro inputs with a long run on the pin's layer. Sign-off counted the met4
# of run 33's net13249 against din0[25] of reorder macro 5 alone and with no
# diode, where the router had dropped the via3 onto the pin, while the flow's
# check shares such a run among all pins and diodes of the net. A buffer in
# front of every macro input whose run breaks the rule on the pin's own gate
# area ends the long run on a cell gate, so the pin keeps only its stub.
set macro_pin_gap 6.0
set macro_buffer_master sky130_fd_sc_hd__buf_2
# The kit's side-area ratio on met3 and met4 without a diode
set pin_ratio_limit 400

# The router also moves neighbouring nets, so each round measures every
# macro input again. On run 33 the first round took the met5 jumper off a
# net into another reorder macro's wmask0[0], which sign-off then read at
# 2,938.8.
set eco_rounds 4
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set macro_buffers {}
set round 0
while {1} {
  incr round
  set long_runs [long_macro_runs $pin_ratio_limit]
  set new_runs [lmap entry $long_runs {expr {[lsearch -exact -index 0 $macro_buffers [lindex $entry 0]] >= 0 ? [continue] : $entry}}]
  if {$round > 1 && [llength $new_runs] == 0} {
    break
  }
  if {$round > $eco_rounds} {
    utl::error FLW 1012 "[llength $new_runs] macro inputs still over a ratio of $pin_ratio_limit after [incr round -1] rounds"
  }
  set before [connections]
  global_route -start_incremental

  if {$round == 1} {
    # Slew and load limits. The repair keeps a tenth of each slew limit in
    # hand, as the route stage's repair does with ROUTE_MAX_SLEW (1.35 ns
    # against the constraints' 1.5 ns). With the flow's margins of 20% it
    # added about a hundred buffers on run 33 to nets that meet both limits.
    repair_design -slew_margin 10
    set repaired [connections]
    foreach name [dict keys $repaired] {
      lassign [dict get $repaired $name] master pins
      if {![dict exists $before $name]} {
        utl::info FLW 1002 "repair_design added $name ($master) on [join [dict values $pins] {, }]"
      } elseif {[lindex [dict get $before $name] 0] ne $master} {
        utl::info FLW 1003 "repair_design resized $name from [lindex [dict get $before $name] 0] to $master"
      }
    }
    foreach name [dict keys $before] {
      if {![dict exists $repaired $name]} {
        utl::info FLW 1004 "repair_design removed $name ([lindex [dict get $before $name] 0])"
      }
    }

    # Register leaves over the limit, split in two across the longer side of
    # their registers, each leaf at the centre of its half
    set clock_leaves {}
    foreach leaf $slow_leaves {
      set input [[$leaf findITerm A] getNet]
      set output [[$leaf findITerm X] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $x $y $iterm]
        }
      }
      set xs [lmap entry $loads {lindex $entry 0}]
      set ys [lmap entry $loads {lindex $entry 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set name [$leaf getName]_split
      set split [odb::dbInst_create $block [$leaf getMaster] $name]
      set split_net [odb::dbNet_create $block ${name}_out]
      $split_net setSigType CLOCK
      set kept [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$split findITerm A] connect $input
      $input setDoNotTouch $kept
      [$split findITerm X] connect $split_net
      set output_kept [$output isDoNotTouch]
      $output setDoNotTouch 0
      foreach entry [lrange $loads $half end] {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $split_net
      }
      $output setDoNotTouch $output_kept
      $split_net setDoNotTouch $output_kept
      $split setDoNotTouch [$leaf isDoNotTouch]
      foreach inst [list $leaf $split] part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap entry $part {lindex $entry 0}]]] / [llength $part])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]]] / [llength $part])}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
      }
      if {[$leaf getGroup] ne "NULL"} {
        [$leaf getGroup] addInst $split
      }
      lappend clock_leaves [$leaf getName] $name
      utl::info FLW 1024 "[$leaf getName]: [llength $loads] clock pins split with $name"
    }

    # Port buffers at the pins, inside the core
    set port_buffer_master sky130_fd_sc_hd__buf_4
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $ports_before {
      lassign $entry bterm logic
      set port [$bterm getName]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + 2.0 * $dbu), [$core xMax] - 2.0 * $dbu) / $dbu}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + 2.0 * $dbu), [$core yMax] - 2.0 * $dbu) / $dbu}]
      if {[$bterm getIoType] eq "INPUT"} {
        set failed [catch {insert_buffer -buffer_cell $port_buffer_master -net [[$bterm getNet] getName] \
          -location [list $x $y] -buffer_name eco_port_in -net_name eco_port_in} buffer]
      } else {
        set failed [catch {insert_buffer -buffer_cell $port_buffer_master -load_pins [get_ports $port] \
          -location [list $x $y] -buffer_name eco_port_out -net_name eco_port_out} buffer]
      }
      if {$failed || $buffer eq ""} {
        utl::error FLW 1006 "no buffer at port $port: $buffer"
      }
    }

    # New and resized logic, legalized while the keep-outs' hard blockages
    # stand. Only these cells move.
    set new_logic {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend new_logic $name
      }
    }
    lappend new_logic {*}$clock_leaves
    legalize [lsort -unique $new_logic]
    foreach name $clock_leaves {
      [$block findInst $name] setPlacementStatus FIRM
    }
    set keepouts {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach name $new_logic {
      set box [[$block findInst $name] getBBox]
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          utl::error FLW 1017 "$name went into a macro keep-out"
        }
      }
    }

    # The buffers at the macro pins go into the keep-outs, once the fill
    # stage's hook has taken the hard blockages away
    source_step_tcl PRE FILLCELL
  }

  # Buffers in front of the macro pins
  set round_buffers {}

  # SRAM clock pins over the limit get a clock buffer at the pin, which ends
  # the long net from their leaf on a cell input. The buffer delays the pin by
  # 0.23 to 0.30 ns (run 42's first trial), so a pin that would then arrive
  # after the latest register keeps its slow edge rather than add to the
  # insertion delay.
  if {$round == 1} {
    set latest_register 0.0
    foreach pin [all_registers -clock [get_clocks {clk_core clk_cfg}] -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
      }
    }
    set pin_buffer_delay 0.30
    foreach iterm $slow_macro_pins {
      set pin [get_pins [pin_name $iterm]]
      set slew [clock_pin_slew $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival + $pin_buffer_delay > $latest_register} {
        utl::warn FLW 1028 [format "%s left at %.3f ns: its clock at %.3f ns would pass the latest register's %.3f ns" \
          [pin_name $iterm] $slew $arrival $latest_register]
        continue
      }
      set pin_net [$iterm getNet]
      set kept [$pin_net isDoNotTouch]
      $pin_net setDoNotTouch 0
      if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pin \
                    -location [macro_pin_front $iterm $macro_pin_gap] \
                    -buffer_name eco_clock_pin -net_name eco_clock_pin} buffer] || $buffer eq ""} {
        utl::error FLW 1025 "no clock buffer in front of [pin_name $iterm]: $buffer"
      }
      $pin_net setDoNotTouch $kept
      set buffer_name [get_full_name $buffer]
      lappend round_buffers $buffer_name
      utl::info FLW 1026 [format "%s: %s in front of the pin, %.3f ns before" \
        [pin_name $iterm] $buffer_name $slew]
    }
  }
  foreach entry $long_runs {
    lassign $entry iterm net_name layer ratio
    if {[lsearch -exact -index 0 $macro_buffers $iterm] >= 0} {
      # The stub behind a pin's buffer can grow again where a later round
      # reroutes round it; sign-off's antenna check judges what is left
      utl::warn FLW 1019 "[pin_name $iterm] is over the limit again behind its buffer ([format %.1f $ratio])"
      continue
    }
    set pin [get_pins -quiet [pin_name $iterm]]
    if {[catch {insert_buffer -buffer_cell $macro_buffer_master -load_pins $pin \
                  -location [macro_pin_front $iterm $macro_pin_gap] \
                  -buffer_name eco_macro_in -net_name eco_macro_in} buffer] || $buffer eq ""} {
      utl::error FLW 1005 "no buffer in front of [pin_name $iterm] on $net_name: $buffer"
    }
    lappend macro_buffers [list $iterm $net_name $layer $ratio $round]
    lappend round_buffers [get_full_name $buffer]
  }
  legalize $round_buffers
  check_placement -verbose

  # Wires of every net whose pins changed, moved or went away
  set after [connections]
  set touched {}
  dict for {name entry} $after {
    lassign $entry master pins
    if {![dict exists $before $name]} {
      foreach {pin net} $pins {
        lappend touched $net
      }
      continue
    }
    lassign [dict get $before $name] old_master old_pins
    if {$old_master ne $master} {
      foreach {pin net} [concat $pins $old_pins] {
        lappend touched $net
      }
      continue
    }
    foreach {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        lappend touched $net
        if {[dict exists $old_pins $pin]} {
          lappend touched [dict get $old_pins $pin]
        }
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $entry 1] {
        lappend touched $net
      }
    }
  }
  if {$round == 1} {
    foreach entry $ports_before {
      lappend touched [[lindex $entry 0] getName]
    }
  }
  set touched [lsort -unique $touched]
  set rewired 0
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  utl::info FLW 1007 "round $round: [llength $round_buffers] macro pin buffers, [llength $touched] nets touched, $rewired wires taken up"

  global_route -end_incremental
  detailed_route {*}$route_args

  # Touched nets with wires again
  set unrouted {}
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $net_name
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 1018 "[llength $unrouted] touched nets left without wire, first [lindex $unrouted 0]"
  }

  # Antennas by the flow's own check, as after detailed routing in the route
  # stage. A net that the diodes can't mend, such as a 1.5 mm run from a
  # repair buffer to one register in the code window's crowded strip (run
  # 40), is split by a buffer halfway along it, and routed again.
  set repairs 0
  set splits 0
  while {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antenna.rpt] > 0} {
    if {$repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr repairs
      continue
    }
    if {$splits >= 2} {
      utl::error FLW 1008 "antenna violations left after $repairs repairs and $splits splits"
    }
    set stream [open $::env(REPORTS_DIR)/5_4_eco_antenna.rpt]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $stream]]
    close $stream
    set dbu [$block getDbUnitsPerMicron]
    global_route -start_incremental
    set split_logic {}
    set split_nets {}
    foreach {match net_name} $nets {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 1020 "antenna net $net_name has no driver to split from"
      }
      set driver_box [[$driver getInst] getBBox]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set far [lindex $loads 0]
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
      }
      set x [expr {([$driver_box xMin] + $sum_x / [llength $loads]) / 2.0 / $dbu}]
      set y [expr {([$driver_box yMin] + $sum_y / [llength $loads]) / 2.0 / $dbu}]
      set buffer [insert_buffer -buffer_cell $macro_buffer_master \
        -load_pins [lmap iterm $loads {get_pins [pin_name $iterm]}] -location [list $x $y] \
        -buffer_name eco_antenna -net_name eco_antenna]
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      lappend split_logic $buffer_name
      lappend split_nets $net_name
      utl::info FLW 1021 [format "%s split at (%.1f, %.1f) by %s" $net_name $x $y $buffer_name]
    }
    legalize $split_logic
    foreach name $split_logic {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    incr splits
  }

  # Router violations
  set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$drc_count > 0} {
    utl::error FLW 1009 "$drc_count router violations, see 5_4_eco_drc.rpt"
  }
}

# Clock balance on the routed wires. The splits above slow the gate or buffer
# in front of a split leaf, and on run 43's first build the latest clock pins
# (4.142 ns) sat behind a delay buffer that the trim had slowed before its
# leaf was split, and the earliest (3.496 ns) behind a lightly loaded gate
# copy. A first cell whose clock pins set the latest or the earliest arrival
# takes another cell of its kind no wider than itself (a gate copy size 4, 2
# or 1; an ungated cluster's buffer a clock buffer or delay buffer), where
# that narrows the spread of all clock pins at the slow corner and keeps the
# pins' edges, its own edge, setup at ss and hold at ff.
read_extraction
set clock_pins [all_registers -clock [get_clocks {clk_core clk_cfg}] -clock_pins]
proc clock_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc first_cell_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [[$load getMaster] isSequential]} {
      lappend sinks [pin_name $iterm]
      continue
    }
    foreach leaf_iterm [[[$load findITerm X] getNet] getITerms] {
      if {[$leaf_iterm isInputSignal] && ![string match *diode* [[[$leaf_iterm getInst] getMaster] getName]]} {
        lappend sinks [pin_name $leaf_iterm]
      }
    }
  }
  return $sinks
}
set first_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_gated_\w+_gate$} $name] || [regexp {^clk_core_\d+_cell$} $name]} {
    lappend first_cells $inst
  }
}
set gate_masters {sdlclkp_4 sdlclkp_2 sdlclkp_1}
set buffer_masters {clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1}
set setup_floor [expr {min(0.0, [sta::worst_slack_scene [get_scene slow] max] * 1e9)}]
set hold_floor [expr {min(0.0, [sta::worst_slack_scene [get_scene fast] min] * 1e9)}]
lassign [clock_spread $clock_pins] earliest latest
set spread_before [expr {$latest - $earliest}]
set balanced {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed_in_pass 0
  foreach inst $first_cells {
    set sinks [first_cell_sinks $inst]
    if {[llength $sinks] == 0} {
      continue
    }
    set arrivals [lmap pin $sinks {get_property [get_pins $pin] arrival_max_rise}]
    if {[tcl::mathfunc::max {*}$arrivals] < $latest - 0.005 && [tcl::mathfunc::min {*}$arrivals] > $earliest + 0.005} {
      continue
    }
    set start [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    set gate [string match *dlclkp* $start]
    set output_pin [expr {$gate ? "GCLK" : "X"}]
    set best [list [expr {$latest - $earliest}] $start]
    foreach candidate [expr {$gate ? $gate_masters : $buffer_masters}] {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate]
      if {"sky130_fd_sc_hd__$candidate" eq $start || [$master getWidth] > $width} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster $master
      lassign [clock_spread $clock_pins] low high
      set own [get_pins [$inst getName]/$output_pin]
      set worst_sink_slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property [get_pins $pin] slew_max_rise}]]
      if {$high - $low < [lindex $best 0] - 0.002
          && max([get_property $own slew_max_rise], [get_property $own slew_max_fall]) <= 0.6
          && $worst_sink_slew <= $clock_slew_limit
          && [sta::worst_slack_scene [get_scene slow] max] * 1e9 >= $setup_floor
          && [sta::worst_slack_scene [get_scene fast] min] * 1e9 >= $hold_floor} {
        set best [list [expr {$high - $low}] [$master getName]]
      }
      $inst swapMaster [[ord::get_db] findMaster $start]
    }
    if {[lindex $best 1] ne $start} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      utl::info FLW 1030 [format "clock balance: %s from %s to %s, spread %.3f to %.3f ns" \
        [$inst getName] $start [lindex $best 1] [expr {$latest - $earliest}] [lindex $best 0]]
      lappend balanced $inst
      lassign [clock_spread $clock_pins] earliest latest
      incr changed_in_pass
    }
    $inst setDoNotTouch 1
  }
  if {$changed_in_pass == 0} {
    break
  }
}
if {[llength $balanced] > 0} {
  check_placement -verbose
  global_route -start_incremental
  foreach inst [lsort -unique $balanced] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$drc_count > 0} {
    utl::error FLW 1031 "$drc_count router violations after the clock balance, see 5_4_eco_drc.rpt"
  }
}
utl::info FLW 1032 [format "clock balance: %d first cells changed, clock pins spread %.3f ns before, %.3f ns by the estimate after" \
  [llength [lsort -unique $balanced]] $spread_before [expr {$latest - $earliest}]]

# One line per item: net, before, after
foreach entry $macro_buffers {
  lassign $entry iterm net_name layer ratio round
  set reading [pin_ratio $iterm]
  if {[llength $reading] == 0} {
    utl::error FLW 1010 "[pin_name $iterm] has no wire after the ECO"
  }
  utl::info FLW 1011 [format "antenna %s into %s on %s: ratio %.1f before, %.1f after on %s (round %d)" \
    $net_name [pin_name $iterm] $layer $ratio [lindex $reading 1] [[$iterm getNet] getName] $round]
}

set ports_after [unbuffered_ports]
foreach entry $ports_before {
  lassign $entry bterm logic
  set loads {}
  foreach iterm $logic {
    lappend loads "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
  }
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend cells "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
  }
  utl::info FLW 1013 "port [$bterm getName]: met [join $loads {, }] before, [join $cells {, }] after"
}
if {[llength $ports_after] > 0} {
  utl::error FLW 1014 "ports still without a buffer: [lmap entry $ports_after {[lindex $entry 0] getName}]"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Limits and slack on the new wires
read_extraction
utl::info FLW 1015 "pins over limits: $violations_before before, [limit_violations] after"
utl::info FLW 1016 "worst slack in ns as the edits saw it: $slack_before before, [worst_slacks] after"

# Slack as sign-off reads it. Only the report takes the constraints read on
# the wires: given them from the start, repair_design sized the cfg_aresetn
# buffers differently on run 42 and changed the layout.
read_mode_constraints
utl::info FLW 1029 "worst slack in ns with the constraints read on the final wires: [worst_slacks]"
lassign [slow_clock_pins $clock_slew_limit $macro_clock_slew_limit] slow_leaves_after slow_macro_pins_after clock_slew_after
utl::info FLW 1027 [format "clock pins over their limits at the slow corner: %d register leaves and %d SRAM pins after, worst %.3f ns before, %.3f after" \
  [llength $slow_leaves_after] [llength $slow_macro_pins_after] $clock_slew_before $clock_slew_after]
report_check_types -max_slew -max_capacitance -violators
foreach entry $ports_before {
  report_checks -through [get_ports [[lindex $entry 0] getName]] -path_delay min_max -format end
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
