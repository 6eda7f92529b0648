# ECO on the frozen layout, from its start (flow/eco_start.tcl)
#
# Every cell of the start keeps its place. New cells take free sites only,
# and a cell is resized only where its new width fits where it stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/modes.tcl
source $::env(FLOW_ROOT)/flow/clock_common.tcl
set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_frozen_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

namespace eval eco {}

proc eco::master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    utl::error FLW 1202 "frozen ECO: no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

proc eco::short_name {master} {
  return [string map {sky130_fd_sc_hd__ ""} [$master getName]]
}

# Extraction of the slow corner's rules, which the timer takes from SPEF
proc eco::read_extraction {} {
  set spef $::env(OBJECTS_DIR)/5_6_eco_frozen.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Both modes' constraints, read again on the extracted wires, since the port
# delays count from the clock arrivals that the constraints measure
proc eco::read_mode_constraints {} {
  foreach mode {hr lr} {
    read_sdc -mode $mode $::env(FLOW_ROOT)/constraints/$mode.sdc
  }
  set_mode hr
}

proc eco::worst_slacks {} {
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

proc eco::setup_slack {} {
  set worst 1e9
  foreach {mode scene} {hr slow lr lr_slow} {
    set_mode $mode
    set worst [expr {min($worst, [sta::worst_slack_scene [get_scene $scene] max] * 1e9)}]
  }
  set_mode hr
  return $worst
}

proc eco::hold_slack {} {
  set worst 1e9
  foreach {mode scene} {hr fast lr lr_fast} {
    set_mode $mode
    set worst [expr {min($worst, [sta::worst_slack_scene [get_scene $scene] min] * 1e9)}]
  }
  set_mode hr
  return $worst
}

# A cell between a driver and its loads: the driver's output moves to a new
# net into the cell, whose output takes the old net with its loads and port
proc eco::insert_after {driver master_name name x y {type CLOCK}} {
  set output [clock::output_iterm $driver]
  set net [$output getNet]
  set inst [odb::dbInst_create [ord::get_db_block] [eco::master $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1203 "frozen ECO: cell $name exists already"
  }
  set input_net [odb::dbNet_create [ord::get_db_block] ${name}_in]
  if {$input_net eq "NULL"} {
    utl::error FLW 1219 "frozen ECO: net ${name}_in exists already"
  }
  $input_net setSigType $type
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
  $inst setLocation [clock::dbu $x] [clock::dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Takes a cell of insert_after out again
proc eco::remove_after {driver inst} {
  set output [clock::output_iterm $driver]
  set input_net [$output getNet]
  set net [[clock::output_iterm $inst] getNet]
  [clock::output_iterm $inst] disconnect
  clock::reconnect $output $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input_net
}

# A new size in place. The database keeps a cell's origin, which for a
# mirrored or rotated cell is not its lower left corner, so the lower left
# corner is set back: every cell then grows to the right.
proc eco::swap {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

# Cells of each row, by their left edge, for resizing in place
proc eco::row_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    # conb_1 keeps a site free on either side (npc.2)
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? 460 : 0}]
    dict lappend index [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
  }
  return $index
}

# The sites that a wider master takes to the right of a cell must be free,
# inside the row and outside every hard blockage
proc eco::fits {index inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  foreach entry [dict get $index [$box yMin]] {
    lassign $entry left right name
    if {$name ne [$inst getName] && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  if {$x1 > [$core xMax]} {
    return 0
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] < $x1 && [$area xMax] > $x0
        && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Masters of the same function with more drive, smallest first
proc eco::larger_masters {inst} {
  set name [eco::short_name [$inst getMaster]]
  if {![regexp {^(.+)_(\d+)$} $name - base size]} {
    return {}
  }
  set found {}
  foreach candidate [get_lib_cells -quiet */sky130_fd_sc_hd__${base}_*] {
    set candidate_name [get_property $candidate name]
    if {[regexp "^sky130_fd_sc_hd__${base}_(\\d+)\$" $candidate_name - candidate_size]
        && $candidate_size > $size} {
      lappend found [list $candidate_size $candidate_name]
    }
  }
  return [lmap entry [lsort -unique -integer -index 0 $found] {lindex $entry 1}]
}

# Nets whose pins moved or changed, routed again
proc eco::route_again {insts} {
  global route_args
  global_route -start_incremental
  foreach inst [lsort -unique $insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  set stream [open $::env(REPORTS_DIR)/5_6_eco_frozen_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$count > 0} {
    utl::error FLW 1204 "frozen ECO: $count router violations, see 5_6_eco_frozen_drc.rpt"
  }
}

# Edges of a forwarded port's own clock in one scene of hr, as
# {rise_early rise_late fall_early fall_late}. The timer's pin properties
# take the worst of every scene of both modes, so the figures come from its
# arrival report of the scene.
proc eco::port_edges {port scene} {
  set_mode hr
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 5 [sta::get_port_pin [get_ports $port]]
  set text [sta::redirect_string_end]
  set pattern "\\($port \\^\\) r (\\S+):(\\S+) .*\\($port v\\) r \\S+ f (\\S+):(\\S+)"
  if {![regexp $pattern $text - rise_early rise_late fall_early fall_late]} {
    utl::error FLW 1214 "frozen ECO: no arrivals of $port's own clock in $scene: $text"
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

# High and low pulse as the clock script takes them, the shorter of the
# early and the late edges'
proc eco::port_pulses {port scene} {
  lassign [eco::port_edges $port $scene] rise_early rise_late fall_early fall_late
  set period [get_property [get_clocks $port] period]
  set high [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
  set low [expr {min($period + $rise_late - $fall_late, $period + $rise_early - $fall_early)}]
  return [list $high $low [expr {($rise_early + $rise_late) / 2.0}]]
}

proc eco::report_ports {label} {
  foreach port {clk_smp_out clk_core_out clk_cfg_out} {
    lassign [eco::port_pulses $port slow] slow_high slow_low slow_rise
    lassign [eco::port_pulses $port fast] fast_high fast_low fast_rise
    utl::info FLW 1205 [format "%s: %s high %.3f low %.3f rising at %.3f ns at ss, high %.3f low %.3f rising at %.3f ns at ff" \
      $label $port $slow_high $slow_low $slow_rise $fast_high $fast_low $fast_rise]
  }
}

# The free site nearest to a point where a cell of the given width fits,
# outside the keep-outs, as {x y orientation} in database units
proc eco::free_site {index x y width} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set x [clock::dbu $x]
  set y [clock::dbu $y]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > [clock::dbu 80]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set spans {}
    if {[dict exists $index $row_y]} {
      set spans [lsort -integer -index 0 [dict get $index $row_y]]
    }
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$row_y < $y1 && [$row_box yMax] > $y0} {
        lappend spans [list $x0 $x1 keepout]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set cursor [$row_box xMin]
    lappend spans [list [$row_box xMax] [$row_box xMax] end]
    foreach span $spans {
      lassign $span left right
      set start [expr {[$row_box xMin] + int(ceil(($cursor - [$row_box xMin]) / double($site_width))) * $site_width}]
      if {$left - $start >= $width} {
        set wanted [expr {[$row_box xMin] + int(round(($x - [$row_box xMin]) / double($site_width))) * $site_width}]
        set place [expr {min(max($wanted, $start), $left - $width)}]
        set place [expr {[$row_box xMin] + int(floor(($place - [$row_box xMin]) / double($site_width))) * $site_width}]
        if {$place >= $start} {
          set distance [expr {abs($place - $x) + abs($row_y - $y)}]
          if {[llength $best] == 0 || $distance < [lindex $best 0]} {
            set best [list $distance $place $row_y [$row getOrient]]
          }
        }
      }
      set cursor [expr {max($cursor, $right)}]
    }
  }
  if {[llength $best] == 0} {
    utl::error FLW 1215 "frozen ECO: no free site near ([clock::microns $x], [clock::microns $y])"
  }
  return [lrange $best 1 end]
}

# Clock pins of the registers on a forwarded clock's ports: those that
# capture its inputs and those that launch its outputs
proc eco::port_register_pins {inputs outputs} {
  set_mode hr
  set pins {}
  foreach {ports direction} [list $inputs input $outputs output] {
    if {$ports eq ""} {
      continue
    }
    set port_objects [get_ports $ports -filter "direction == $direction"]
    if {[llength $port_objects] == 0} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $side $port_objects -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
      if {$direction eq "input"} {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential]} {
          lappend pins [get_full_name [$pin instance]]/CLK
        }
      } else {
        set start [lindex [[$path_end path] pins] 0]
        if {![$start is_top_level_port]} {
          lappend pins [get_full_name $start]
        }
      }
    }
  }
  return [lmap name [lsort -unique $pins] {get_pins $name}]
}

# Early and late rising arrival of one clock at a pin in one scene of hr
proc eco::clock_rise {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 5 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text - early late]} {
    return {}
  }
  return [list $early $late]
}

proc eco::register_mean {pins clock scene} {
  set_mode hr
  set total 0.0
  set count 0
  foreach pin $pins {
    set rise [eco::clock_rise $pin $clock $scene]
    if {[llength $rise] == 2} {
      set total [expr {$total + ([lindex $rise 0] + [lindex $rise 1]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1216 "frozen ECO: no $clock arrival at the port registers"
  }
  return [list [expr {$total / $count}] $count]
}

# A forwarded port's worst pulse margin over 4.4 ns at both corners, less a
# penalty where its offset from its registers passes the aim
proc eco::port_score {port means offset_aim} {
  set score 1e9
  set offsets {}
  foreach scene {slow fast} mean $means {
    lassign [eco::port_pulses $port $scene] high low rise
    set score [expr {min($score, $high - 4.4, $low - 4.4)}]
    set offset [expr {$rise - $mean}]
    lappend offsets $offset
    if {abs($offset) > $offset_aim} {
      set score [expr {$score - 10.0 * (abs($offset) - $offset_aim)}]
    }
  }
  return [list $score {*}$offsets]
}

# Sizes of a port's stages by the pulses they give at the pin: each stage
# in turn takes the candidate of the best score, over a few passes
proc eco::tune_port {port means offset_aim stages index} {
  set changed {}
  lassign [eco::port_score $port $means $offset_aim] best
  for {set pass 1} {$pass <= 3} {incr pass} {
    set improved 0
    foreach stage $stages {
      lassign $stage name candidates reserved
      set inst [clock::find_inst $name]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set start [[$inst getMaster] getName]
      set choice $start
      foreach candidate $candidates {
        set master [eco::master $candidate]
        if {[$master getName] eq $start || (!$reserved && ![eco::fits $index $inst $master])} {
          continue
        }
        eco::swap $inst $master
        lassign [eco::port_score $port $means $offset_aim] score
        if {$score > $best + 0.001} {
          set best $score
          set choice [$master getName]
        }
        eco::swap $inst [[ord::get_db] findMaster $start]
      }
      if {$choice ne $start} {
        eco::swap $inst [[ord::get_db] findMaster $choice]
        lappend changed $inst
        set improved 1
      }
      $inst setDoNotTouch $kept
    }
    if {!$improved} {
      break
    }
  }
  return $changed
}

eco::read_extraction
eco::read_mode_constraints
set setup_start [eco::setup_slack]
set hold_start [eco::hold_slack]
utl::info FLW 1206 "frozen ECO start: [eco::worst_slacks]"
eco::report_ports "start"

# Forwarded clock stages
# clk_cfg_out's gate copy stands beside its tap and drove 328 um to the pin
# buffer, which the keep-out of the south reorder macro holds 436 um from the
# pin. Both long runs rose slower than they fell (0.363 against 0.196 ns, and
# 0.259 against 0.183 ns at ss), which took 0.15 ns from the high pulse. A
# wide buffer beside the gate copy now drives the first run, and an inverter
# pair the second, with its small inverter at the pin; of the four ways
# tried this one gave the widest high pulse at both corners for the least
# delay. clk_core_out takes two inverter pairs beside its tap's first cell
# for delay, and clk_smp_out a small buffer on its run to the pin. No cell
# whose input is a tap net changes: resizing one reroutes the tap net, which
# moved the latest clock pins by 7 ps. Every stage is then sized by the
# pulses that it gives at the pin, at both corners.
set forwarded_ports {
  {clk_smp_out clk_core {smp_data* smp_valid} {} 0.45}
  {clk_core_out clk_core {sym_ready} {sym_data* sym_valid sym_last} 0.25}
  {clk_cfg_out clk_cfg {cfg_aw* cfg_w* cfg_bready cfg_ar* cfg_rready} {cfg_*} 0.45}
}
set inverters {clkinv_1 clkinv_2 clkinv_4 clkinv_8}
set buffers {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
set forwarded_stages [list \
  [list clk_cfg_out clk_gated_cfg_port5_gate clkbuf_16 clk_cfg_out_stage_1 1236.0 163.0 $buffers] \
  [list clk_cfg_out output604 clkinv_8 clk_cfg_out_stage_2 1388.0 325.0 $inverters] \
  [list clk_cfg_out clk_cfg_out_stage_2 clkinv_2 clk_cfg_out_stage_3 1390.0 14.0 {clkinv_2 clkinv_4 clkinv_8 clkinv_16}] \
  [list clk_core_out clk_core_port18_cell clkinv_1 clk_core_out_delay_1 2745.0 1069.0 $inverters] \
  [list clk_core_out clk_core_out_delay_1 clkinv_1 clk_core_out_delay_2 2745.0 1069.0 $inverters] \
  [list clk_core_out clk_core_out_delay_2 clkinv_1 clk_core_out_delay_3 2745.0 1069.0 $inverters] \
  [list clk_core_out clk_core_out_delay_3 clkinv_4 clk_core_out_delay_4 2745.0 1069.0 $inverters] \
  [list clk_smp_out clk_core_port17_cell clkbuf_2 clk_smp_out_stage_1 115.0 1088.0 $buffers] \
]
set forwarded_sizes {
  {clk_smp_out u_clocks.u_buf_smp_out.u_cell {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}}
  {clk_core_out u_clocks.u_buf_core_out.u_cell {clkbuf_4 clkbuf_8 clkbuf_16}}
  {clk_cfg_out output604 {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}}
}

set port_means [dict create]
foreach entry $forwarded_ports {
  lassign $entry port clock inputs outputs
  set pins [eco::port_register_pins $inputs $outputs]
  set means {}
  foreach scene {slow fast} {
    lassign [eco::register_mean $pins $clock $scene] mean count
    lappend means $mean
  }
  dict set port_means $port $means
  utl::info FLW 1217 [format "%s: %d registers, mean %s arrival %.3f ns at ss and %.3f ns at ff" \
    $port $count $clock {*}$means]
}

set index [eco::row_index]
set added {}
set tuned [dict create]
foreach entry $forwarded_stages {
  lassign $entry port after master name x y candidates
  set width [tcl::mathfunc::max {*}[lmap candidate $candidates {[eco::master $candidate] getWidth}]]
  lassign [eco::free_site $index $x $y $width] site_x site_y orientation
  set inst [eco::insert_after [clock::find_inst $after] $master $name 0 0]
  $inst setOrient $orientation
  $inst setLocation $site_x $site_y
  dict lappend index $site_y [list $site_x [expr {$site_x + $width}] $name]
  lappend added $inst
  dict lappend tuned $port [list $name $candidates 1]
  utl::info FLW 1207 [format "stage %s (%s) at (%.1f, %.1f) after %s" $name $master \
    [clock::microns $site_x] [clock::microns $site_y] $after]
}
foreach entry $forwarded_sizes {
  lassign $entry port name candidates
  dict lappend tuned $port [list $name $candidates 0]
}
check_placement
eco::route_again $added
eco::read_extraction
eco::read_mode_constraints
eco::report_ports "stages"

set index [eco::row_index]
set sized {}
foreach entry $forwarded_ports {
  set port [lindex $entry 0]
  set offset_aim [lindex $entry 4]
  lassign [eco::port_score $port [dict get $port_means $port] $offset_aim] before
  lappend sized {*}[eco::tune_port $port [dict get $port_means $port] $offset_aim [dict get $tuned $port] $index]
  lassign [eco::port_score $port [dict get $port_means $port] $offset_aim] after slow_offset fast_offset
  utl::info FLW 1218 [format "%s: pulse margin %.3f ns before sizing, %.3f after, offset %+.3f ns at ss and %+.3f at ff" \
    $port $before $after $slow_offset $fast_offset]
}
foreach inst [lsort -unique $sized] {
  utl::info FLW 1209 "pin path [$inst getName] sized to [eco::short_name [$inst getMaster]]"
}
if {[llength $sized] > 0} {
  check_placement
  eco::route_again $sized
  eco::read_extraction
  eco::read_mode_constraints
}
eco::report_ports "sized"

# Setup by sizing in place
# Each round takes the worst endpoints under the aim in either mode at the
# slow corner and tries the cells of their worst paths at larger sizes, the
# slowest edge first, keeping a size that raises the endpoint's slack and
# holds the worst setup and hold. A cell that no larger size fits where it
# stands takes a buffer in a free site beside it instead.
set setup_aim 0.15
set ::eco::buffers 0
set resized {}
set index [eco::row_index]
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach mode {hr lr} {
    set_mode $mode
    set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
      -slack_max $setup_aim -sort_by_slack]
    foreach path_end $ends {
      set stages {}
      set previous ""
      foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
          set inst NULL
        }
        if {$inst ne "NULL" && [sta::pin_direction $pin] eq "output" && $previous ne ""
            && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
          set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
          lappend stages [list $slew $inst [get_full_name $pin]]
        }
        set previous $pin
      }
      set endpoint [get_full_name [get_property $path_end endpoint]]
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        set inst [lindex $stage 1]
        set start_master [[$inst getMaster] getName]
        set slack_before [get_property [get_pins $endpoint] slack_max]
        set worst_before [eco::setup_slack]
        set best {}
        foreach candidate [eco::larger_masters $inst] {
          set master [[ord::get_db] findMaster $candidate]
          if {![eco::fits $index $inst $master]} {
            continue
          }
          eco::swap $inst $master
          set_mode $mode
          set slack_after [get_property [get_pins $endpoint] slack_max]
          if {$slack_after > $slack_before + 0.005 && [eco::setup_slack] >= min($worst_before, $setup_aim)
              && [eco::hold_slack] >= min($hold_start, 0.042)} {
            set best $candidate
            set slack_before $slack_after
          }
          eco::swap $inst [[ord::get_db] findMaster $start_master]
        }
        # A stage that no larger size fits and that drives a slow edge
        # takes a buffer beside it in a free site
        if {$best eq "" && [lindex $stage 0] > 0.45} {
          set buffer_name eco_setup_buffer_[incr ::eco::buffers]
          set buffer_best {}
          foreach candidate {buf_2 buf_4 buf_6} {
            lassign [clock::centre $inst] x y
            lassign [eco::free_site $index $x $y [[eco::master buf_6] getWidth]] site_x site_y orientation
            set buffer [eco::insert_after $inst $candidate $buffer_name 0 0 SIGNAL]
            $buffer setOrient $orientation
            $buffer setLocation $site_x $site_y
            set_mode $mode
            set slack_after [get_property [get_pins $endpoint] slack_max]
            if {$slack_after > $slack_before + 0.005 && [eco::setup_slack] >= min($worst_before, $setup_aim)
                && [eco::hold_slack] >= min($hold_start, 0.042)} {
              set buffer_best [list $candidate $site_x $site_y $orientation]
              set slack_before $slack_after
            }
            eco::remove_after $inst $buffer
          }
          if {[llength $buffer_best] > 0} {
            lassign $buffer_best candidate site_x site_y orientation
            set buffer [eco::insert_after $inst $candidate $buffer_name 0 0 SIGNAL]
            $buffer setOrient $orientation
            $buffer setLocation $site_x $site_y
            dict lappend index $site_y [list $site_x [expr {$site_x + [[eco::master buf_6] getWidth]}] $buffer_name]
            lappend resized $buffer
            incr changed
            set_mode $mode
            utl::info FLW 1220 [format "setup: %s (%s) after %s for %s, %.3f ns" $buffer_name $candidate \
              [$inst getName] $endpoint $slack_before]
            break
          }
        }
        if {$best ne ""} {
          eco::swap $inst [[ord::get_db] findMaster $best]
          set index [eco::row_index]
          lappend resized $inst
          incr changed
          set_mode $mode
          utl::info FLW 1210 [format "setup: %s from %s to %s for %s, %.3f ns" [$inst getName] \
            [string map {sky130_fd_sc_hd__ ""} $start_master] [string map {sky130_fd_sc_hd__ ""} $best] \
            $endpoint $slack_before]
          break
        }
      }
    }
  }
  set_mode hr
  if {$changed == 0} {
    break
  }
}
if {[llength $resized] > 0} {
  check_placement
  eco::route_again $resized
  eco::read_extraction
  eco::read_mode_constraints
}
set_mode hr
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
utl::info FLW 1211 "setup: [llength [lsort -unique $resized]] cells resized, worst setup [format %.3f $setup_start] ns before, [format %.3f [eco::setup_slack]] after"

# Antennas of the new wires
if {[check_antennas] > 0} {
  utl::error FLW 1212 "frozen ECO: antenna violations on the new wires"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

utl::info FLW 1213 "frozen ECO end: [eco::worst_slacks]"
eco::report_ports "end"
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 1201 "frozen ECO: [llength [$block getInsts]] cells with fill"
write_db $::env(RESULTS_DIR)/5_6_eco_frozen.odb
