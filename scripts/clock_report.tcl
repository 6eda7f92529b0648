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
read_sdc constraints/$mode.sdc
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

# Segments of the tree: from the switch output through the trunk to each unit gate, the gate, and
# the local tree below it. Sinks that the switch reaches through buffers alone form one group.
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Buffers, inverters and clock cells on the way are part of the tree, and clock gates start a
# segment of their own
proc walk_tree {net gate} {
  if {[dict exists $::walked [$net getName]]} {
    return
  }
  dict set ::walked [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # The database keeps the escapes of bus indices, the timer's names drop them
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $::sinks $name]} {
      dict lappend ::gate_sinks $gate $name
      continue
    }
    set output [tree_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      dict set ::gate_pins [$inst getName] [list $name [string map {\\ ""} [$inst getName]]/GCLK]
      walk_tree $output [$inst getName]
    } elseif {[regexp {__(clk\w*|buf\w*|inv\w*|dly\w*)_\d+$} $master]} {
      walk_tree $output $gate
    }
  }
}

set walked {}
set gate_pins {}
set gate_sinks {}
walk_tree [[[[ord::get_db_block] findInst u_clocks.u_combine.u_cell] findITerm Y] getNet] ungated
if {[dict size $gate_sinks] == 0} {
  error "no register clock pins found below the switch output"
}
dict for {gate names} $gate_sinks {
  set late {}
  foreach name $names {
    lappend late [arrival [lindex [dict get $::sinks $name] 0] rise max]
  }
  if {$gate eq "ungated"} {
    set gate_in nan
    set gate_out nan
  } else {
    lassign [dict get $gate_pins $gate] in_pin out_pin
    set gate_in [arrival [get_pins $in_pin] rise max]
    set gate_out [arrival [get_pins $out_pin] rise max]
  }
  figure segment $gate $gate_in $gate_out [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] [llength $names]
}
