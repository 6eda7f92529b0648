# Clock tree below the held trunk. Each unit gate is copied at every cluster
# of at most 120 of its registers within 240 um, and each copy drives
# clkbuf_16 leaves of at most 30 registers within 120 um, four for a full
# cluster. Ungated registers get a clkbuf_4 in the gate's place, whose delay
# at that load is close to the gate's. Every SRAM clock pin and every
# forwarded clock gets a path of its own from its tap: a gate copy (or a clock
# buffer) beside the tap driver and a leaf at the pin. The tree builder only
# propagates the clocks afterwards, and flow/post_cts.tcl trims the cell sizes
# of each path to the registers' arrival.
source $::env(FLOW_ROOT)/flow/clock_common.tcl

set block [ord::get_db_block]
set_routing_layers -signal met1-met5 -clock met3-met5

set ::clock::cluster_registers 120
set ::clock::cluster_span 160.0
set leaf_registers 30
set ::clock::macro_pin_weight 60

# Tap drivers
set taps {}
foreach inst [clock::taps] {
  lappend taps [list $inst [clock::output_net $inst] {*}[clock::centre $inst]]
}
if {[llength $taps] < 32} {
  utl::error FLW 974 "clock tree: [llength $taps] tap drivers found, at least 32 expected"
}
set ::clock::taps $taps

# Registers of the pin clocks, the switch's own synchronizers, sit beside it
# on a pin buffer of their own
lassign [clock::centre [clock::find_inst u_clocks.u_combine.u_cell]] switch_x switch_y
foreach port {clk_hr clk_lr} {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [clock::sinks $net] {
    if {![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
      set inst [$iterm getInst]
      $inst setLocation [clock::dbu [expr {$switch_x + 8.0}]] [clock::dbu [expr {$switch_y + 8.0}]]
    }
  }
  set buffer [clock::add_cell clkbuf_4 clk_pin_$port $net clk_pin_${port}_out \
                [expr {$switch_x - 4.0}] [expr {$switch_y + 4.0}]]
  foreach iterm $registers {
    clock::reconnect $iterm [clock::output_net $buffer]
  }
}

# Paths to build. Each entry: kind, unit, the unit's gate (or NULL), weight,
# position, and what it serves (register pins, a macro pin, or a port)
set switch_net [clock::output_net [clock::find_inst u_clocks.u_combine.u_cell]]
set paths {}
set diodes {}
set ungated {}
set unit_gates {}

proc clock::unit_of {gate} {
  set name [$gate getName]
  if {[regexp {^g_slice\\?\[(\d+)\\?\]\.} $name match index]} {
    return slice_$index
  } elseif {[regexp {^u_clocks\.u_gate_(\w+)\.} $name match unit]} {
    return $unit
  } elseif {[regexp {^u_gate_(\w+)\.} $name match unit]} {
    return $unit
  }
  utl::error FLW 962 "clock tree: unknown clock gate $name"
}

# Buffers from a clock net to a forwarded clock port, or nothing
proc clock::port_chain {inst} {
  if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
    return {}
  }
  set net [clock::output_net $inst]
  if {[llength [$net getBTerms]] > 0} {
    return [list $inst]
  }
  set loads [clock::sinks $net]
  if {[llength $loads] != 1} {
    return {}
  }
  set rest [clock::port_chain [[lindex $loads 0] getInst]]
  if {$rest eq ""} {
    return {}
  }
  return [concat [list $inst] $rest]
}

# A cluster of a few registers, left over where a unit's registers are
# sparse, joins the nearest cluster of its unit that has room: alone, its
# light gate and leaf made it up to 0.5 ns early
proc clock::merge_small {clusters} {
  set small 30
  set changed 1
  while {$changed} {
    set changed 0
    set order [lsort -integer -indices [lmap cluster $clusters {llength $cluster}]]
    foreach index $order {
      set cluster [lindex $clusters $index]
      if {[llength $cluster] >= $small || [llength $clusters] < 2} {
        break
      }
      lassign [clock::mean $cluster] x y
      set best {}
      set other_index 0
      foreach other $clusters {
        if {$other_index != $index && [llength $other] + [llength $cluster] <= $::clock::cluster_registers + $small} {
          lassign [clock::mean $other] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other_index]
          }
        }
        incr other_index
      }
      if {$best eq "" || [lindex $best 0] > $::clock::cluster_span
          || [clock::span [concat [lindex $clusters [lindex $best 1]] $cluster]] > 1.5 * $::clock::cluster_span} {
        continue
      }
      set target [lindex $best 1]
      lset clusters $target [concat [lindex $clusters $target] $cluster]
      set clusters [lreplace $clusters $index $index]
      set changed 1
      break
    }
  }
  return $clusters
}

# Sorts the loads of one clock net into register clusters, macro pins and
# forwarded ports
proc clock::collect {net unit gate} {
  upvar paths paths diodes diodes
  set registers {}
  foreach iterm [clock::sinks $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clk_trunk_* [$inst getName]] || [string match *dlclkp* [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      lappend paths [list pin $unit $gate $::clock::macro_pin_weight [clock::iterm_centre $iterm] $iterm]
    } elseif {[string match macro_diode_* [$inst getName]]} {
      lappend diodes $iterm
    } elseif {[$master isSequential]} {
      lappend registers [list {*}[clock::centre $inst] 1 $iterm]
    } elseif {[clock::port_chain $inst] ne ""} {
      set chain [clock::port_chain $inst]
      set port [[lindex [[clock::output_net [lindex $chain end]] getBTerms] 0] getName]
      lappend paths [list port $unit $gate $::clock::macro_pin_weight [clock::port_centre $port] $iterm]
    } else {
      utl::error FLW 975 "clock tree: unexpected clock load [$inst getName] on [$net getName]"
    }
  }
  # Clusters within the registers of each tap, so that every tap keeps the
  # load that the trunk was drawn for
  set by_tap [dict create]
  foreach entry $registers {
    dict lappend by_tap [clock::tap_of [[lindex $entry 3] getInst] [lindex $entry 0] [lindex $entry 1]] $entry
  }
  set clusters {}
  dict for {tap group} $by_tap {
    lappend clusters {*}[clock::clusters $group $::clock::cluster_registers $::clock::cluster_span]
  }
  foreach cluster [clock::merge_small $clusters] {
    set votes [dict create]
    foreach entry $cluster {
      dict incr votes [clock::tap_of [[lindex $entry 3] getInst] [lindex $entry 0] [lindex $entry 1]]
    }
    set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend paths [list cluster $unit $gate [llength $cluster] [clock::mean $cluster] $cluster $tap]
  }
}

# The tap of a register: the one it was marked with when the trunk was drawn,
# or the nearest for a register that placement repair made or that the second
# global placement moved far from its tap. Marks alone hung a cluster at the
# west pins on a tap at the spine's south end, 1.9 mm away.
set ::clock::tap_reach 400.0
proc clock::tap_of {inst x y} {
  if {$inst ne "NULL"} {
    set property [odb::dbIntProperty_find $inst clock_tap]
    if {$property ne "NULL" && $property ne ""} {
      set index [$property getValue]
      lassign [lindex $::clock::taps $index] tap_inst net tap_x tap_y
      if {abs($x - $tap_x) + abs($y - $tap_y) <= $::clock::tap_reach} {
        return $index
      }
    }
  }
  set best {}
  set index 0
  foreach tap $::clock::taps {
    lassign $tap tap_inst net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  return [lindex $best 1]
}

foreach iterm [clock::sinks $switch_net] {
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend unit_gates $inst
  }
}
foreach gate $unit_gates {
  # Every unit gate and copy is the strongest gate cell, held from repair
  $gate setDoNotTouch 0
  $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  $gate setDoNotTouch 1
  set unit [clock::unit_of $gate]
  set gated [clock::output_net $gate]
  $gated rename clk_gated_$unit
  clock::collect $gated $unit $gate
}
clock::collect $switch_net core NULL

# Clusters go to their registers' tap, and each pin or port path to the
# nearest tap
set assigned [dict create]
set load [lrepeat [llength $taps] 0.0]
set index 0
foreach path $paths {
  if {[lindex $path 0] eq "cluster"} {
    set tap_index [lindex $path 6]
  } else {
    lassign [lindex $path 4] x y
    set tap_index [clock::tap_of NULL $x $y]
  }
  dict set assigned $index $tap_index
  lset load $tap_index [expr {[lindex $load $tap_index] + [lindex $path 3]}]
  incr index
}

# Copy of a unit gate with the clock from the given net
proc clock::gate_copy {gate name input_net output_name x y} {
  set copy [clock::add_cell sdlclkp_4 $name $input_net $output_name $x $y]
  $copy setDoNotTouch 0
  foreach input [$gate getITerms] {
    set pin [[$input getMTerm] getName]
    if {$pin ne "CLK" && [$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$input getNet]
    }
  }
  $copy setDoNotTouch 1
  return $copy
}

# The first cell of a path: the unit's gate, a copy of it, or the clkbuf_4
# of the ungated registers
set used_gates {}
set counters [dict create]
proc clock::first_cell {unit gate tap_net name_tag x y} {
  upvar used_gates used_gates counters counters
  dict incr counters $unit
  set number [dict get $counters $unit]
  if {$gate eq "NULL"} {
    set inst [clock::add_cell clkbuf_4 clk_${unit}_${name_tag}${number}_cell $tap_net \
                clk_${unit}_${name_tag}${number} $x $y]
  } elseif {$name_tag eq "" && $gate ni $used_gates} {
    lappend used_gates $gate
    set inst $gate
    clock::reconnect [$gate findITerm CLK] $tap_net
    $gate setLocation [clock::dbu $x] [clock::dbu $y]
    $gate setPlacementStatus PLACED
  } else {
    set inst [clock::gate_copy $gate clk_gated_${unit}_${name_tag}${number}_gate $tap_net \
                clk_gated_${unit}_${name_tag}${number} $x $y]
  }
  return $inst
}

# The leaf of an SRAM clock pin is held on the free site nearest the pin, in
# the macro's keep-out. Left to the legalizer, the leaves went 560 to 940 um
# away (run 42), and the long net to the pin broke the clock-pin slew.
set ::clock::taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        dict lappend ::clock::taken [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  } else {
    dict lappend ::clock::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc clock::place_at_pin {inst iterm} {
  set block [clock::block]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  # Room for the largest leaf that the trim after the tree may choose
  set width [[[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] getWidth]

  # Just outside the macro edge nearest the pin
  set gap [clock::dbu 2.0]
  set sides [list [list [expr {$x - [$macro xMin]}] west] [list [expr {[$macro xMax] - $x}] east] \
                  [list [expr {$y - [$macro yMin]}] south] [list [expr {[$macro yMax] - $y}] north]]
  switch [lindex [lsort -integer -index 0 $sides] 0 1] {
    west  { set x [expr {[$macro xMin] - $gap - $width}] }
    east  { set x [expr {[$macro xMax] + $gap}] }
    south { set y [expr {[$macro yMin] - $gap}] }
    north { set y [expr {[$macro yMax] + $gap}] }
  }

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > [clock::dbu 60.0] || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set spans {}
    if {[dict exists $::clock::taken [$box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $::clock::taken [$box yMin]]]
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set edge [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      set x0 [expr {min($x0, [$box xMax])}]
      set first [expr {$origin + (($edge - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$origin + (($x0 - $width - $origin) / $site_width) * $site_width}]
      if {$last >= $first} {
        set candidate [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set candidate [expr {min(max($candidate, $first), $last)}]
        set distance [expr {abs($candidate - $x) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $candidate]
        }
      }
      set edge [expr {max($edge, $x1)}]
    }
  }
  if {$best eq "" || [lindex $best 0] > [clock::dbu 60.0]} {
    utl::error FLW 995 "clock tree: no free site within 60 um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best distance row candidate
  set row_y0 [[$row getBBox] yMin]
  set row_y1 [[$row getBBox] yMax]
  $inst setOrient [$row getOrient]
  $inst setLocation $candidate $row_y0
  $inst setPlacementStatus FIRM
  dict lappend ::clock::taken $row_y0 [list $candidate [expr {$candidate + $width}]]

  # The keep-out's hard blockage gives up the leaf's sites
  set leaf_x1 [expr {$candidate + $width}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMin] >= $row_y1 || [$box yMax] <= $row_y0
        || [$box xMin] >= $leaf_x1 || [$box xMax] <= $candidate} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    if {$x0 < $candidate} {
      odb::dbBlockage_create $block $x0 $y0 $candidate $y1
    }
    if {$x1 > $leaf_x1} {
      odb::dbBlockage_create $block $leaf_x1 $y0 $x1 $y1
    }
  }
}

set leaf_count 0
set index 0
foreach path $paths {
  lassign $path kind unit gate weight position served
  if {![dict exists $assigned $index]} {
    utl::error FLW 976 "clock tree: no tap for a $kind path of $unit"
  }
  lassign [lindex $taps [dict get $assigned $index]] tap_inst tap_net tap_x tap_y
  incr index
  if {$kind eq "cluster"} {
    set first [clock::first_cell $unit $gate $tap_net "" {*}$position]
    if {[$first getGroup] eq "NULL"} {
      clock::join_region $first
    }
    set first_net [clock::output_net $first]
    set part 0
    set leaves [expr {int(ceil([llength $served] / double($leaf_registers)))}]
    foreach group [clock::split $served $leaves] {
      set leaf_name clk_leaf_[$first_net getName]_$part
      set leaf [clock::add_cell clkbuf_16 $leaf_name $first_net ${leaf_name}_out {*}[clock::mean $group]]
      clock::join_region $leaf
      foreach entry $group {
        clock::reconnect [lindex $entry 3] [clock::output_net $leaf]
      }
      incr part
      incr leaf_count
    }
    continue
  }

  # Macro pins and forwarded ports: the first cell beside the tap driver,
  # the leaf at the pin
  set tag [expr {$kind eq "pin" ? "macro" : "port"}]
  if {$kind eq "pin"} {
    # Half way to the pin, so that the tap driver takes half of the long wire
    # and the weaker first cell the rest: beside the tap, a code macro's gate
    # copy drove 850 um alone and took 0.78 ns
    lassign $position pin_x pin_y
    set first_x [expr {($tap_x + $pin_x) / 2.0}]
    set first_y [expr {($tap_y + $pin_y) / 2.0}]
  } else {
    set first_x [expr {$tap_x + 6.0}]
    set first_y [expr {$tap_y + 3.0}]
  }
  set first [clock::first_cell $unit $gate $tap_net $tag $first_x $first_y]
  clock::join_region $first
  set first_net [clock::output_net $first]
  if {$kind eq "pin"} {
    set leaf [clock::add_cell clkbuf_4 clk_leaf_[$first_net getName] $first_net \
                clk_leaf_[$first_net getName]_out {*}$position]
    clock::place_at_pin $leaf $served
    set pin_net [clock::output_net $leaf]
    lassign $position pin_x pin_y
    clock::reconnect $served $pin_net
    foreach diode $diodes {
      lassign [clock::centre [$diode getInst]] diode_x diode_y
      if {abs($diode_x - $pin_x) + abs($diode_y - $pin_y) < 20.0} {
        clock::reconnect $diode $pin_net
      }
    }
  } else {
    # The first buffer towards the port becomes the leaf and drives the port
    # itself. The port buffer behind it, a buf_1, would add a stage that
    # stretches one phase of the forwarded clock against the other.
    set leaf [$served getInst]
    set chain [clock::port_chain $leaf]
    set port_net [clock::output_net [lindex $chain end]]
    clock::reconnect $served $first_net
    foreach extra [lrange $chain 1 end] {
      set extra_input [[$extra findITerm A] getNet]
      $extra setDoNotTouch 0
      odb::dbInst_destroy $extra
      if {[llength [$extra_input getITerms]] == 1} {
        clock::reconnect [clock::output_iterm $leaf] $port_net
        odb::dbNet_destroy $extra_input
      }
    }
    $leaf setDoNotTouch 0
    $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    $leaf setLocation [clock::dbu [lindex $position 0]] [clock::dbu [lindex $position 1]]
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
  }
  incr leaf_count
}

# Enable buffers. A unit's enable reaches every copy of its gate, and the gate
# checks it against its own clock pin, which the tap reaches about 1 ns
# before the registers. Left to repair, the interpolator's enable to its 47
# copies became a chain of twelve buffers and missed by 0.85 ns (run 38).
# Each tap's copies of a unit with more than eight copies get one buffer of
# their own, at their centre.
set enable_buffers 0
foreach gate $unit_gates {
  set enable_net [[$gate findITerm GATE] getNet]
  set copies {}
  foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "GATE" && [string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend copies $iterm
    }
  }
  if {[llength $copies] <= 8} {
    continue
  }
  set by_tap [dict create]
  foreach iterm $copies {
    set tap_net [[[$iterm getInst] findITerm CLK] getNet]
    dict lappend by_tap [$tap_net getName] $iterm
  }
  dict for {tap_name group} $by_tap {
    set entries [lmap iterm $group {list {*}[clock::centre [$iterm getInst]] 1 $iterm}]
    lassign [clock::mean $entries] x y
    set name enable_[clock::unit_of $gate]_$tap_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      clock::reconnect $iterm $output
    }
    $buffer setLocation [clock::dbu $x] [clock::dbu $y]
    $buffer setPlacementStatus PLACED
    clock::join_region $buffer
    incr enable_buffers
  }
}
utl::info FLW 986 "clock tree: $enable_buffers enable buffers at the taps' gate copies"

# Nothing may be left on the switch or on a unit gate's first net but the
# new cells
foreach iterm [clock::sinks $switch_net] {
  if {![string match clk_trunk_1_* [[$iterm getInst] getName]]} {
    utl::error FLW 977 "clock tree: [[$iterm getInst] getName] still on the switch output"
  }
}
foreach gate $unit_gates {
  [clock::output_net $gate] setDoNotTouch 1
}
set tap_text [lmap value $load {format %.0f $value}]
utl::info FLW 978 "clock tree: [llength $paths] paths on [llength $taps] taps, [llength $used_gates] unit gates, $leaf_count leaves; tap loads in registers $tap_text"

global_connect
detailed_placement
