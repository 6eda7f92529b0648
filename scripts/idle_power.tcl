# Power of one simulated run, printed as POWER lines for scripts/idle_power.py

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

puts "POWER run $::env(POWER_RUN)"

# Views and design
foreach lef [env_list POWER_LEFS] {
  read_lef $lef
}
foreach lib [env_list POWER_LIBS] {
  read_liberty $lib
}
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design crewel_dsr
}

# Parasitics. Placement estimates are made before the constraints are read, because the
# estimate leaves out every net of a defined clock, and before the tree the gated clock nets
# carry much of the difference between the two runs.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics extracted"
} elseif {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  source $::env(POWER_RC_SCRIPT)
  estimate_parasitics -placement
  puts "POWER parasitics placement"
} else {
  puts "POWER parasitics none"
}

# The high-rate constraints give the drivers, loads and case analysis of the workload.
set clock_tree_built [expr {[info exists ::env(POWER_TREE)] && $::env(POWER_TREE)}]
read_sdc $::env(CHECK_CONSTRAINTS)/hr.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Activity of the run's window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {vcd\s+(\d+)} $annotation match annotated] ||
    ![regexp {unannotated\s+(\d+)} $annotation match unannotated]} {
  error "no activity annotation counts in: $annotation"
}
puts "POWER annotated $annotated $unannotated"

# Groups: internal, switching, leakage and total, in watts
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  error "unexpected power result: $groups"
}
foreach name {total sequential combinational clock macro pad} {
  puts "POWER group $name [lrange $groups 0 3]"
  set groups [lrange $groups 4 end]
}
