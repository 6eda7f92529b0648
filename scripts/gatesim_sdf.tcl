# Delays of the routed layout at one corner, written as SDF for scripts/gatesim_sdf.py

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

# Views and layout
foreach lef [env_list SDF_LEFS] {
  read_lef $lef
}
foreach lib [env_list SDF_LIBS] {
  read_liberty $lib
}
read_def $::env(SDF_DEF)

# Constraints of the mode, for the drivers and loads at the ports
set clock_tree_built 1
read_sdc $::env(CHECK_CONSTRAINTS)/$::env(SDF_MODE).sdc
set_propagated_clock [all_clocks]

# Parasitics
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

# The switch output and the forwarded clock port as the timer sees them, for comparison with the
# pulses that the simulation measures
puts [format "SDF period %.4f" [get_property [get_clocks clk_core] period]]
foreach pin [list [get_pins u_clocks.u_combine.u_cell/Y] [get_ports clk_core_out]] {
  foreach edge {rise fall} {
    puts [format "SDF arrival %s %s %.4f" [get_full_name $pin] $edge [get_property $pin arrival_max_$edge]]
  }
}

write_sdf -digits 4 {*}[env_list SDF_OPTIONS] $::env(SDF_FILE)
puts "SDF written $::env(SDF_FILE)"
