# A mode's plain SDC view timed against the mode's own constraints on the final layout,
# both in one session and with every corner loaded as the view was written

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
set read {}
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}
read_def $::env(VIEWS_DEF)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -name $corner $::env(VIEWS_SPEF_$corner)
}

# Two modes: the project's constraints at every corner, as the view's writer
# reads them, and the plain view at the corners that are compared. Every scene
# is made before any constraint is read, because a scene added after the first
# timing update leaves all of them without cell delays in this OpenROAD. Its
# set_scene fails too, so the command scene, whose mode the constraints go to,
# is set directly. The first set_mode renames the default mode. The plain mode
# has no clocks yet while the project's constraints are read, so their
# reference pins are picked over the project's scenes alone.
set_mode project
set_mode plain
foreach corner $::env(VIEWS_CORNERS) {
  define_scene $corner -mode project -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
}
set compared $::env(VIEWS_CHECK_CORNERS)
foreach corner $compared {
  define_scene plain_$corner -mode plain -liberty $::env(VIEWS_LIBS_$corner) -spef $corner
}
set mode [file rootname [file tail $::env(VIEWS_SDC)]]

unset -nocomplain ::env(FLOW_SCAN_FREE)
set clock_tree_built 1
sta::set_cmd_scene [lindex $::env(VIEWS_CORNERS) 0]
read_sdc $::env(VIEWS_SDC)
sta::set_cmd_scene plain_[lindex $compared 0]
read_sdc $::env(VIEWS_PLAIN)

# Reference pins of the view's port delays, by clock
set reference_pins {}
set view [open $::env(VIEWS_PLAIN)]
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $view]] {
  dict set reference_pins $clock $pin 1
}
close $view

# Latency (ns) of a clock's rising edge at a register clock pin at each scene, midway between
# the earliest and the latest arrival, as sign-off measures it
proc rising_latency {pin clock} {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach delay {min max} {
    set paths [$vertex path_iterator rise $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index scene edge name sense
      if {$name ne $clock || $sense ne "^"} continue
      dict lappend found $scene [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  dict map {scene times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 - $rise}
  }
}

# Each reference pin's distance from its clock's mean at every scene of the mode. The
# registers are those of the tree, without the macros, clock gates and dividers. The
# latencies are the ones the pick saw, generated clocks' merged source latency included
# (see scripts/views_sdc.tcl), not those of a session with one corner.
sta::worst_slack_cmd max
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
dict for {clock pins} $reference_pins {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance ref_name] in $macros} continue
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {[llength [concat {*}[lmap out $outputs {get_property $out clocks}]]]} continue
    dict for {scene time} [rising_latency $pin $clock] {
      dict lappend latencies $scene $time
    }
  }
  foreach pin [dict keys $pins] {
    puts "REFERENCE $mode $clock pin $pin"
    set latency [rising_latency [get_pins $pin] $clock]
    foreach scene $::env(VIEWS_CORNERS) {
      set times [dict get $latencies $scene]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set off [expr {[dict get $latency $scene] - $mean}]
      set nearest [tcl::mathfunc::min {*}[lmap time $times {expr {abs($time - $mean)}}]]
      puts [format "REFERENCE %s %s %s: latency %.4f ns, mean of %d registers %.4f ns, off by %+.4f ns (nearest register %.4f ns)" \
        $mode $clock $scene [dict get $latency $scene] [llength $times] $mean $off $nearest]
    }
  }
}

# Worst slack (ns) of one scene and the worst slack at each of its constrained endpoints
proc scene_figures {scene delay} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  set ends {}
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  list $worst $ends
}

# Both modes must agree within 1 ps on the worst slack and at every endpoint
set failed 0
puts [format "%-6s %-14s %-5s %12s %12s %10s %10s %10s" mode corner check "mode (ns)" "view (ns)" "mode ends" "view ends" "apart (ns)"]
foreach corner $compared {
  foreach {check delay} {setup max hold min} {
    lassign [scene_figures $corner $delay] mode_worst mode_ends
    lassign [scene_figures plain_$corner $delay] view_worst view_ends
    set apart 0.0
    set differing 0
    dict for {pin slack} $mode_ends {
      if {![dict exists $view_ends $pin]} {
        incr differing
        continue
      }
      set gap [expr {abs($slack - [dict get $view_ends $pin])}]
      set apart [expr {max($apart, $gap)}]
      if {$gap > 0.001} {
        incr differing
      }
    }
    puts [format "%-6s %-14s %-5s %12.6f %12.6f %10d %10d %10.6f" $mode $corner $check \
      $mode_worst $view_worst [dict size $mode_ends] [dict size $view_ends] $apart]
    if {abs($mode_worst - $view_worst) > 0.001 || [dict size $mode_ends] != [dict size $view_ends] || $differing} {
      puts "FAIL  $mode $corner $check: the view gives [format %.4f $view_worst] ns over [dict size $view_ends] endpoints,\
        the mode [format %.4f $mode_worst] ns over [dict size $mode_ends], and $differing endpoints differ by more than 1 ps"
      set failed 1
    }
  }
}

if {$failed} {
  exit 1
}
puts "PASS  $mode: the view times as the mode's constraints at $compared within 1 ps"
