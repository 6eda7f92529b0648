# Setup endpoints under a slack bound with ideal clocks, as CENSUS lines for scripts/timing_census.py

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

proc census {args} {
  puts "CENSUS [join $args { }]"
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

set mode $::env(CENSUS_MODE)
set stage $::env(CENSUS_STAGE)
set bound $::env(CENSUS_BOUND)
if {![string is double -strict $bound] || $bound < 1.0} {
  error "the slack bound must be at least 1.0 ns, not $bound"
}
census session $mode $stage $::env(CENSUS_ODB)

# Views and layout
foreach lib [env_list CENSUS_LIBS] {
  read_liberty $lib
  census liberty $lib
}
read_db $::env(CENSUS_ODB)

# Constraints with ideal clocks
# clocks.sdc propagates every clock when clock_tree_built is set. It must stay unset here, so that
# the census sees the paths as a balanced tree would leave them.
if {[info exists ::clock_tree_built]} {
  error "clock_tree_built is set before the constraints are read"
}
read_sdc constraints/$mode.sdc
set clock_names {}
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    error "clock [get_name $clock] is propagated"
  }
  lappend clock_names [get_name $clock]
}
census clocks ideal {*}[lsort $clock_names]

# Placement estimates as the flow makes them
source $::env(CENSUS_RC_SCRIPT)
estimate_parasitics -placement
census parasitics placement

# Setup and recovery endpoints under the bound, one path each
# A group that fills its path count would hide endpoints, so the count is set far above the
# number of registers and checked below.
set path_cap 1000000
set path_ends [find_timing_paths -path_delay max -slack_max $bound -sort_by_slack \
                 -group_path_count $path_cap -endpoint_path_count 1]
census bound [format %.3f $bound]

set group_counts {}
foreach path_end $path_ends {
  dict incr group_counts [$path_end path_group_name]
}
dict for {group count} $group_counts {
  if {$count >= $path_cap} {
    error "path group $group reached the path count of $path_cap"
  }
}

foreach path_end $path_ends {
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [$path_end pin]

  set start_clock [$path_end source_clk]
  set start_clock_name [expr {$start_clock eq "NULL" || $start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [$path_end target_clk]
  set end_clock_name [expr {$end_clock eq "NULL" || $end_clock eq "" ? "-" : [get_name $end_clock]}]
  set check [string map {" " _} [$path_end check_role]]

  # Cells between start and end: the output pins after the first point
  set cells 0
  set buffers 0
  set lines {}
  foreach point $points {
    set pin [$point pin]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set cell port
    } else {
      set cell [get_property [get_property $pin instance] ref_name]
    }
    if {$point ne [lindex $points 0] && [get_property $pin direction] eq "output"} {
      incr cells
      if {[regexp {__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $cell]} {
        incr buffers
      }
    }
    lappend lines [list $name $cell [$point edge] [ns [$point arrival]]]
  }

  census endpoint [ns [$path_end slack]] $check [get_full_name $start_pin] $start_clock_name \
    [get_full_name $end_pin] $end_clock_name $cells $buffers [llength $points]
  foreach line $lines {
    census point {*}$line
  }
}

# Cross-checks for the reader
census worst [ns [sta::worst_slack_cmd max]]
census endpoints [llength $path_ends]
census end
