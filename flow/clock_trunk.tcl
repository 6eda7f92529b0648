# Clock trunk placement before the tree builder runs. The switch moves next
# to the clock pins on the west edge and each unit clock gate to the middle
# of its registers, so that the tree from the switch output to the gates is
# short and the tree builder can balance the gated branches against the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder prices its upper levels by the layers that routing will
# give them, the same as in flow/pre_global_route.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc trunk_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "clock trunk: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 961 "clock trunk: [$inst getName] drives nothing"
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc centre_of {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A clock buffer at (x, y) that takes over the loads of a net from the given sinks
proc add_buffer {name master_name input_net sinks x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  # The net's name differs from the instance's: in the netlist that the
  # layout writes, a net and a cell of one name stop every reader of it
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $sinks {
    # The clock cells are kept from repair, which also bars rewiring them
    set sink [$iterm getInst]
    set kept [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $sink setDoNotTouch $kept
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  move_to $inst $x $y
  $inst setDoNotTouch 1
  return $output
}

# Switch at the clock pins
set pin_box [[lindex [[$block findBTerm clk_hr] getBPins] 0] getBBox]
set switch_x [expr {$core_x0 + 12.0}]
set switch_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set step 0.0
foreach name {u_clocks.u_gate_hr.u_cell u_clocks.u_gate_lr.u_cell u_clocks.u_gate_scan.u_cell
              u_clocks.u_inv_hr.u_cell u_clocks.u_inv_lr.u_cell u_clocks.u_inv_scan.u_cell
              u_clocks.u_combine.u_cell} {
  set inst [trunk_inst $name]
  move_to $inst [expr {$switch_x + $step}] $switch_y
  $inst setDoNotTouch 1
  set step [expr {$step + 8.0}]
}
set switch_net [output_net [trunk_inst u_clocks.u_combine.u_cell]]

# The registers of the pin clocks, the switch's own synchronizers, sit beside it
foreach port {clk_hr clk_lr} {
  foreach iterm [sink_iterms [[$block findBTerm $port] getNet]] {
    move_to [$iterm getInst] [expr {$switch_x + 8.0}] [expr {$switch_y + 8.0}]
  }
}

# Pin buffers for the switch's own synchronizer registers, whose nets are kept
# from the tree builder. The switch's gates stay on the pins. Without the skip
# the builder gave the pin a tree of six levels (1.25 ns) in front of the
# switch, to balance the synchronizers against the core. It still delays the
# pin buffer itself to the core's latency, which the synchronizers allow.
set skipped_nets {}
foreach port {clk_hr clk_lr} {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [sink_iterms $net] {
    if {![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0 + 4.0)}]
  set y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0 + 4.0)}]
  set buffered [add_buffer clk_pin_$port sky130_fd_sc_hd__clkbuf_4 $net $registers $x $y]
  lappend skipped_nets [$buffered getName]
}
set_cts_config -skip_nets $skipped_nets

# Nearest point to (x, y) inside the core and outside the macro halos. The
# clk_cfg_out pin lies under a reorder macro's halo, where legalizing moved
# its driver 330 um away.
proc clear_of_halos {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  for {set round 0} {$round < 4} {incr round} {
    set inside {}
    foreach blockage [[ord::get_db_block] getBlockages] {
      set box [$blockage getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside [list $x0 $y0 $x1 $y1]
        break
      }
    }
    if {$inside eq ""} {
      break
    }
    lassign $inside x0 y0 x1 y1
    set best {}
    foreach {cx cy} [list [expr {$x0 - 8.0}] $y [expr {$x1 + 2.0}] $y $x [expr {$y0 - 4.0}] $x [expr {$y1 + 4.0}]] {
      if {$cx < $core_x0 + 2.0 || $cx > $core_x1 - 8.0 || $cy < $core_y0 + 2.0 || $cy > $core_y1 - 4.0} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

# Forwarded clocks: the port's driver and the clock buffer before it stand at
# the pin, so that the wire to the pin is short and the tree ends there.
# Placement repair removes the clock buffer and leaves the port buffer (buf_1)
# on the switch or clk_cfg gate output. The walk therefore stops at the clock
# unit's other cells, which it once carried to the east edge, and the port
# buffer takes the removed buffer's size.
foreach port {clk_smp_out clk_core_out clk_cfg_out} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0 + 4.0), $core_x1 - 8.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0 + 4.0), $core_y1 - 4.0)}]
  lassign [clear_of_halos $x $y] x y
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match u_clocks.* $name] && ![string match u_clocks.u_buf_* $name]} {
      break
    }
    if {![string match u_clocks.u_buf_* $name] && [$driver getNet] eq [[$block findBTerm $port] getNet]
        && [string match *__buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    }
    move_to $inst $x $y
    set input [$inst findITerm A]
    if {[string match u_clocks.u_buf_* $name] || $input eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
}

# Halves along the longer side of a group's spread, until no group holds
# more than limit registers
set ::cluster_registers [expr {[info exists ::env(CLOCK_CLUSTER_REGISTERS)] ? $::env(CLOCK_CLUSTER_REGISTERS) : 180}]
proc split_clusters {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set placed {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $sink]
  }
  set xs [lmap entry $placed {lindex $entry 0}]
  set ys [lmap entry $placed {lindex $entry 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set placed [lsort -integer -index $axis $placed]
  set half [expr {[llength $placed] / 2}]
  set first [lmap entry [lrange $placed 0 [expr {$half - 1}]] {lindex $entry 2}]
  set second [lmap entry [lrange $placed $half end] {lindex $entry 2}]
  return [concat [split_clusters $first $limit] [split_clusters $second $limit]]
}

# Unit gates at the middle of their registers, their nets named for CTS_ARGS
set gate_names {}
foreach iterm [sink_iterms $switch_net] {
  set inst [$iterm getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [output_net $inst]
  set name [$inst getName]

  # Every unit gate and copy is the strongest gate cell, held from repair.
  # Placement's power recovery had left some at size 1, and a copy that
  # inherited sdlclkp_1 took 0.76 ns with a 0.64 ns edge (run 26).
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  $inst setDoNotTouch 1
  if {[regexp {^g_slice\\?\[(\d+)\\?\]\.} $name match index]} {
    set unit slice_$index
  } elseif {[regexp {^u_clocks\.u_gate_(\w+)\.} $name match unit]} {
  } elseif {[regexp {^u_gate_(\w+)\.} $name match unit]} {
  } else {
    utl::error FLW 962 "clock trunk: unknown clock gate $name"
  }
  $gated rename clk_gated_$unit
  lappend gate_names clk_gated_$unit

  # A macro clock pin gets a copy of its gate beside it. The configuration
  # gate clocks the u_cfg registers at the south centre and the four code
  # macros in the west corners: with one gate for all, its local tree spanned
  # 1.4 x 2.2 mm and took 2.7 ns, which every other branch was padded to.
  set registers {}
  set macro_pins {}
  set diodes {}
  foreach sink [sink_iterms $gated] {
    set sink_inst [$sink getInst]
    if {[[$sink_inst getMaster] isBlock]} {
      lappend macro_pins $sink
    } elseif {[string match macro_diode_* [$sink_inst getName]]} {
      lappend diodes $sink
    } else {
      lappend registers $sink
    }
  }
  if {[llength $registers] > 0} {
    set copy_index 0
    foreach pin $macro_pins {
      set copy_name clk_gated_${unit}_macro$copy_index
      set copy [odb::dbInst_create $block [$inst getMaster] ${copy_name}_gate]
      set copy_net [odb::dbNet_create $block $copy_name]
      $copy_net setSigType CLOCK
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
      }
      [$copy findITerm GCLK] connect $copy_net
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set macro [$pin getInst]
      set kept [$macro isDoNotTouch]
      $macro setDoNotTouch 0
      $pin disconnect
      $pin connect $copy_net
      $macro setDoNotTouch $kept
      # The pin's antenna diode stands within a few microns of it
      foreach diode $diodes {
        set diode_box [[$diode getInst] getBBox]
        set distance [expr {abs([$diode_box xMin] / double($dbu) - $pin_x) + abs([$diode_box yMin] / double($dbu) - $pin_y)}]
        if {$distance < 20.0 && [$diode getNet] eq $gated} {
          set diode_inst [$diode getInst]
          $diode_inst setDoNotTouch 0
          $diode disconnect
          $diode connect $copy_net
          $diode_inst setDoNotTouch 1
        }
      }
      lassign [clear_of_halos $pin_x $pin_y] x y
      move_to $copy $x $y
      $copy setDoNotTouch 1
      lappend gate_names $copy_name
      incr copy_index
    }
    if {$copy_index > 0} {
      utl::info FLW 967 "clock trunk: $copy_index macro clock pins of $name on copies of their gate"
    }
  }

  # Copies of the gate at its register clusters. One sky130 gate cell drives
  # at most a few hundred registers through its own local tree, and on run
  # 24 the slices' gates (685 registers each) took 0.5 to 0.7 ns and their
  # local trees of four levels 0.8 to 1.25 ns, which every other branch was
  # padded to. Each copy has the same clock and enable pins, so the function
  # is that of the one gate.
  # Buffers on the gate's net, such as the forwarded clock's port driver,
  # stay with the gate that the constraints name
  set clustered {}
  foreach sink $registers {
    if {![regexp {__(clk)?(buf|inv)\w*_\d+$} [[[$sink getInst] getMaster] getName]]} {
      lappend clustered $sink
    }
  }
  set groups [split_clusters $clustered $::cluster_registers]
  set part 1
  foreach group [lrange $groups 1 end] {
    set copy_name clk_gated_${unit}_part$part
    set copy [odb::dbInst_create $block [$inst getMaster] ${copy_name}_gate]
    set copy_net [odb::dbNet_create $block $copy_name]
    $copy_net setSigType CLOCK
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set sink_inst [$sink getInst]
      set kept [$sink_inst isDoNotTouch]
      $sink_inst setDoNotTouch 0
      $sink disconnect
      $sink connect $copy_net
      $sink_inst setDoNotTouch $kept
    }
    lassign [centre_of $group] x y
    lassign [clear_of_halos $x $y] x y
    move_to $copy $x $y
    $copy setDoNotTouch 1
    lappend gate_names $copy_name
    incr part
  }
  if {$part > 1} {
    utl::info FLW 968 "clock trunk: the registers of $name split over $part copies of their gate"
  }

  lassign [centre_of [sink_iterms $gated]] x y
  lassign [clear_of_halos $x $y] x y
  move_to $inst $x $y
}
utl::info FLW 963 "clock trunk: [llength $gate_names] unit gates and copies placed at their loads"

global_connect
detailed_placement
