# Timer side of scripts/check_views.py: one mode at one corner, and the reports
# that the query file asks for, each after a line "CHECK_VIEWS <query>"

foreach lib $::env(CHECK_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_VIEWS_ODB)
read_spef $::env(CHECK_VIEWS_SPEF)

# Each generated clock's master, to relate every clock to its pin
rename create_generated_clock check_views_generated_clock
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
  if {[catch {get_full_name [lindex $source 0]} source_name]} {
    set source_name $source
  }
  lappend ::check_views_masters $name $source_name
  uplevel 1 [list check_views_generated_clock {*}$args]
}

# The mode's constraints after the tree, as the models were written
set ::clock_tree_built 1
source $::env(CHECK_VIEWS_SDC)
set_operating_conditions -analysis_type on_chip_variation

foreach clock [all_clocks] {
  set sources [lmap object [get_property $clock sources] {get_full_name $object}]
  puts "CHECK_VIEWS_CLOCK [get_name $clock] generated [get_property $clock is_generated] sources $sources"
}
foreach {name source} $::check_views_masters {
  puts "CHECK_VIEWS_MASTER $name $source"
}

set report_options {-format full -digits 5 -group_path_count 20}
set queries [open $::env(CHECK_VIEWS_QUERIES)]
while {[gets $queries line] >= 0} {
  puts "CHECK_VIEWS $line"
  lassign $line kind name
  switch $kind {
    setup -
    hold {
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      foreach edge {rise fall} {
        report_checks -${edge}_from [get_ports $name] -path_delay $delay -endpoint_path_count 1 {*}$report_options
      }
    }

    output {
      foreach delay {max min} {
        foreach edge {rise fall} {
          report_checks -${edge}_to [get_ports $name] -path_delay $delay -endpoint_path_count 20 {*}$report_options
        }
      }
    }

    pulse {
      report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 5 > $::env(CHECK_VIEWS_PULSE)
    }

    latency {
      report_clock_latency -digits 5
    }

    arrival {
      report_arrival -digits 5 [get_ports $name]
    }

    asynchronous {
      # The models time these pins against the clocks that capture them,
      # without the constraints' own bounds, so those are taken back here.
      # Each pin clock launches them in turn, towards every clock.
      unset_path_exceptions -setup -from [get_ports $name]
      set launches [lmap clock [all_clocks] {
        if {[get_property $clock is_generated]} continue
        set clock
      }]
      foreach launch $launches {
        set_input_delay 0 -clock $launch -add_delay [get_ports $name]
      }
      foreach launch $launches {
        foreach capture [all_clocks] {
          foreach edge {rise fall} {
            report_checks -from $launch -${edge}_through [get_ports $name] -to $capture -path_delay max \
              -endpoint_path_count 1 {*}$report_options
          }
        }
      }
    }

    delays {
      # Arcs, clock tree delays and forwarded clocks are written without the
      # derates and at the ports' own load, the first point of their tables.
      # The parasitics are read again, since a load set after them is not
      # timed until then.
      unset_timing_derate
      set_load 0 [all_outputs]
      read_spef $::env(CHECK_VIEWS_SPEF)
    }

    default {
      error "unknown query $line"
    }
  }
}
close $queries
puts "CHECK_VIEWS_END"
