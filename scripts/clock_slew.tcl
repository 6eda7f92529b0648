# Transition at every register and macro clock pin of clk_core and clk_cfg, as SLEW lines for
# scripts/clock_slew.py

proc env_list {name} {
  return [regexp -all -inline {\S+} $::env($name)]
}

foreach lib [env_list SLEW_LIBS] {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)

set clock_tree_built 1
read_sdc $::env(CHECK_CONSTRAINTS)/$::env(SLEW_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Drivers without parasitics
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line match name]} {
    dict set unannotated $name 1
  }
}
puts "SLEW unannotated_drivers [dict size $unannotated]"

set count 0
foreach clock_name {clk_core clk_cfg} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set kind register
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set kind macro
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    foreach driver $drivers {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        puts "SLEW unannotated [get_full_name $pin] [get_full_name $driver]"
      }
    }
    puts "SLEW pin $kind [get_full_name $pin] $rise $fall"
    incr count
  }
}
puts "SLEW pins $count"
