# Clock figures of one mode at one corner, printed as CLOCK lines for scripts/clock_report.py

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

proc figure {args} {
  puts "CLOCK [join $args { }]"
}

# Late and early arrival of one edge at a pin, in ns
proc arrival {pin edge side} {
  set value [get_property $pin arrival_${side}_${edge}]
  if {$value eq "" || ![string is double $value]} {
    error "no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

set mode $::env(CLOCK_MODE)
figure session $mode $::env(CLOCK_CORNER)
if {[info exists ::env(CLOCK_EXTRACTION)] && $::env(CLOCK_EXTRACTION) ne ""} {
  figure extraction $::env(CLOCK_EXTRACTION)
}
set before_tree [expr {[info exists ::env(CLOCK_BEFORE_TREE)] && $::env(CLOCK_BEFORE_TREE)}]

# Views and layout
foreach lef [env_list CLOCK_LEFS] {
  read_lef $lef
}
foreach lib [env_list CLOCK_LIBS] {
  read_liberty $lib
}
if {[file extension $::env(CLOCK_DEF)] eq ".odb"} {
  read_db $::env(CLOCK_DEF)
} else {
  read_def $::env(CLOCK_DEF)
}

# Constraints of the mode, with the clocks propagated
set clock_tree_built [expr {!$before_tree}]
read_sdc $::env(CLOCK_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  figure parasitics extracted
} else {
  source $::env(CLOCK_RC_SCRIPT)
  estimate_parasitics -placement
  figure parasitics placement
}

# Clock switch output
# A fall arrival includes the time of the falling edge. Both edges take their late arrivals (and
# then both their early ones), so the derate on the path that the two edges share cancels as it
# would with reconvergence pessimism removed.
set switch_output [get_pins u_clocks.u_combine.u_cell/Y]
set high_width {}
set low_width {}
foreach side {max min} {
  set rise [arrival $switch_output rise $side]
  set fall [arrival $switch_output fall $side]
  set period [get_property [get_clocks clk_core] period]
  if {!($period > 0)} {
    error "clk_core has no period at the switch output"
  }
  lappend high_width [expr {$fall - $rise}]
  lappend low_width [expr {$period + $rise - $fall}]
}
figure switch_arrival [arrival $switch_output rise max]
figure pulse high [tcl::mathfunc::min {*}$high_width]
figure pulse low [tcl::mathfunc::min {*}$low_width]

if {$before_tree} {
  figure tree none
  exit
}
figure tree built

# Register and macro clock pins of clk_core and clk_cfg
set sinks {}
foreach clock_name {clk_core clk_cfg} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin $clock_name]
  }
}
if {[dict size $sinks] == 0} {
  error "no register clock pins on clk_core or clk_cfg"
}

set sinks_by_instance {}
dict for {name entry} $sinks {
  dict lappend sinks_by_instance [get_full_name [[lindex $entry 0] instance]] $name
}

set latest {}
set earliest {}
set midway {}
dict for {name entry} $sinks {
  set pin [lindex $entry 0]
  set late [arrival $pin rise max]
  dict set midway $name [expr {($late + [arrival $pin rise min]) / 2.0}]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  if {$earliest eq "" || $late < [lindex $earliest 0]} {
    set earliest [list $late $name]
  }
}
figure sinks [dict size $sinks]
figure latest {*}$latest
figure earliest {*}$earliest

# Forwarded clocks against the mean arrival at their port registers
# Port registers are found from the timing paths of the port group; input paths end at a
# register's data pin, and output paths start at a register's clock pin.
proc port_registers {sinks clock_name inputs outputs} {
  set found {}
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
        set instance [get_full_name [[$path_end pin] instance]]
        if {[dict exists $::sinks_by_instance $instance]} {
          foreach name [dict get $::sinks_by_instance $instance] {
            if {[lindex [dict get $sinks $name] 1] eq $clock_name} {
              dict set found $name 1
            }
          }
        }
      } else {
        foreach pin [[$path_end path] pins] {
          set name [get_full_name $pin]
          if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 1] eq $clock_name} {
            dict set found $name 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

foreach {port clock_name inputs outputs} {
  clk_smp_out clk_core {smp_data* smp_valid} {}
  clk_core_out clk_core {sym_ready} {sym_data* sym_valid sym_last}
  clk_cfg_out clk_cfg {cfg_aw* cfg_w* cfg_bready cfg_ar* cfg_rready} {cfg_*}
} {
  set registers [port_registers $sinks $clock_name $inputs $outputs]
  if {[llength $registers] == 0} {
    error "no port registers found for $port"
  }
  set total 0.0
  foreach name $registers {
    set total [expr {$total + [dict get $midway $name]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set port_pin [sta::get_port_pin [get_ports $port]]
  set at_port [expr {([arrival $port_pin rise max] + [arrival $port_pin rise min]) / 2.0}]
  figure forwarded $port $at_port $mean [llength $registers]
}

# Pulse widths at the forwarded clock pins, whose stages from the switch can shift one edge against
# the other
foreach port {clk_smp_out clk_core_out clk_cfg_out} {
  set port_pin [sta::get_port_pin [get_ports $port]]
  set period [get_property [get_clocks $port] period]
  set high_width {}
  set low_width {}
  foreach side {max min} {
    set rise [arrival $port_pin rise $side]
    set fall [arrival $port_pin fall $side]
    lappend high_width [expr {$fall - $rise}]
    lappend low_width [expr {$period + $rise - $fall}]
  }
  figure port_pulse $port [tcl::mathfunc::min {*}$high_width] [tcl::mathfunc::min {*}$low_width]
}

# Paths by stage
# Every sink must hang below the switch output on the inverters of the trunk, one a stage, a first
# cell (a unit gate, a copy of it, or a buffer in its place) and a leaf buffer. Cells are told apart
# by their type and their place on the path, so the names of the cells do not matter. The number of
# stages comes from the trunk's cells, clk_trunk_STAGE_INDEX.
set trunk_stages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_trunk_(\d+)_\d+$} [$inst getName] - stage]} {
    set trunk_stages [expr {max($trunk_stages, $stage)}]
  }
}
if {$trunk_stages == 0} {
  error "no clk_trunk_* cells in the layout"
}
figure trunk_stages $trunk_stages

proc cell_role {master} {
  if {[string match *dlclkp* $master]} {
    return gate
  } elseif {[regexp {__(clk)?inv(lp)?_\d+$} $master]} {
    return inverter
  } elseif {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
    return buffer
  }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The database keeps the escapes of bus indices, the timer's names drop them
proc timer_name {name} {
  return [string map {\\ ""} $name]
}

# Each cell on the way is kept as {name master role input output output_net}
proc walk_paths {net chain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [[$iterm getMTerm] getName]
    set name [timer_name "[$inst getName]/$input"]
    if {[dict exists $::sinks $name]} {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      dict set ::sink_chains $name [list $kind $chain]
      continue
    }
    set master [[$inst getMaster] getName]
    set role [cell_role $master]
    if {$role eq "other" || ($role eq "gate" && $input ne "CLK")} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [dict exists $::walked_nets [[$output getNet] getName]]} {
      continue
    }
    dict set ::walked_nets [[$output getNet] getName] 1
    set cell [list [timer_name [$inst getName]] [regsub {^.*__} $master ""] $role $input \
                [[$output getMTerm] getName] [timer_name [[$output getNet] getName]]]
    walk_paths [$output getNet] [linsert $chain end $cell]
  }
}

proc pin_arrival {name edge} {
  if {![dict exists $::pin_arrivals $name,$edge]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no single pin $name on the clock paths"
    }
    dict set ::pin_arrivals $name,$edge [arrival $pin $edge max]
  }
  return [dict get $::pin_arrivals $name,$edge]
}

set walked_nets {}
set sink_chains {}
set pin_arrivals {}
set switch_net [[[[ord::get_db_block] findInst u_clocks.u_combine.u_cell] findITerm Y] getNet]
dict set walked_nets [$switch_net getName] 1
walk_paths $switch_net {}

# A path whose trunk also holds buffers, such as those of a repair, is still given by stage, with
# each buffer counted in the trunk stage that follows it, and it is reported as off the expected
# path as well.
set labelled 0
set path_errors 0
set taps {}
dict for {name entry} $sinks {
  lassign $entry pin clock_name
  if {![dict exists $sink_chains $name]} {
    figure path_error $name not reached from the switch output through inverters, buffers and clock gates
    incr path_errors
    continue
  }
  lassign [dict get $sink_chains $name] kind chain
  set roles [lmap cell $chain {lindex $cell 2}]
  set inverters [lsearch -all -exact $roles inverter]
  set last_inverter [expr {[llength $inverters] ? [lindex $inverters end] : -1}]
  set extra {}
  set extra_roles {}
  foreach cell [lrange $chain 0 $last_inverter] {
    if {[lindex $cell 2] ne "inverter"} {
      lappend extra $cell
      lappend extra_roles [lindex $cell 2]
    }
  }
  set tail_roles [lrange $roles [expr {$last_inverter + 1}] end]

  # An SRAM clock pin may have a buffer of the ECO stage in front of it, which
  # counts in the leaf stage
  set pin_buffer [expr {$kind eq "macro" && [llength $tail_roles] == 3 && [lindex $tail_roles 2] eq "buffer"}]
  if {$pin_buffer} {
    set tail_roles [lrange $tail_roles 0 1]
  }
  # A register leaf may have a delay cell of the skew ECO between its gate and
  # itself, which counts in the gate stage
  set delay_cell [expr {!$pin_buffer && [llength $tail_roles] == 3 && [lindex $tail_roles 1] eq "buffer"
                        && [string match skew_delay_* [lindex $chain end-1 0]]}]
  if {$delay_cell} {
    set tail_roles [lreplace $tail_roles 1 1]
  }
  if {[llength $inverters] != $trunk_stages || [llength $tail_roles] != 2
      || [lindex $tail_roles 0] ni {gate buffer} || [lindex $tail_roles 1] ne "buffer"
      || [llength [lsearch -all -exact $extra_roles buffer]] != [llength $extra_roles]} {
    set found [lmap cell $chain {format "%s (%s)" [lindex $cell 0] [lindex $cell 1]}]
    figure path_error $name found [join [concat switch $found sink] " > "]
    incr path_errors
    continue
  }
  if {[llength $extra] > 0} {
    figure path_error $name extra cells in the trunk: \
      [join [lmap cell $extra {format "%s (%s)" [lindex $cell 0] [lindex $cell 1]}] ", "]
    incr path_errors
  }

  # Arrivals of the edge that becomes the rising edge at the sink: each inverter below a pin flips it
  set trunk_cells [lmap index $inverters {lindex $chain $index}]
  set inverters_below $trunk_stages
  set switch_edge [expr {$inverters_below % 2 ? "fall" : "rise"}]
  set stage_arrivals [list [pin_arrival u_clocks.u_combine.u_cell/Y $switch_edge]]
  foreach cell $trunk_cells {
    incr inverters_below -1
    set edge [expr {$inverters_below % 2 ? "fall" : "rise"}]
    lappend stage_arrivals [pin_arrival [lindex $cell 0]/[lindex $cell 4] $edge]
  }
  set leaf_index [expr {[llength $chain] - ($pin_buffer ? 2 : 1)}]
  lassign [lindex $chain [expr {$leaf_index - 1 - $delay_cell}]] first_name - - first_input first_output
  set gate_output $first_name/$first_output
  if {$delay_cell} {
    lassign [lindex $chain [expr {$leaf_index - 1}]] delay_name - - - delay_output
    set gate_output $delay_name/$delay_output
  }
  lassign [lindex $chain $leaf_index] leaf_name - - - leaf_output
  lappend stage_arrivals [pin_arrival $first_name/$first_input rise] \
    [pin_arrival $gate_output rise] [pin_arrival $leaf_name/$leaf_output rise] \
    [arrival $pin rise max]

  set tap_net [lindex $trunk_cells end 5]
  if {![dict exists $taps $tap_net]} {
    dict set taps $tap_net [lmap cell $trunk_cells {lindex $cell 0}]
  }
  figure path $name $clock_name $kind $tap_net $first_name $leaf_name \
    {*}[lmap value $stage_arrivals {format %.4f $value}]
  incr labelled
}
dict for {tap_net cells} $taps {
  figure tap $tap_net {*}$cells
}
figure paths $labelled $path_errors
if {$path_errors > 0} {
  error "$path_errors of [dict size $sinks] clock sinks are off the path of trunk, first cell and leaf"
}
