# Synthesis of crewel_dsr with gatesyn (run from the project root by tools/tools.mk)

set top $env(DESIGN_NAME)
set out_dir $env(SYNTH_DIR)

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

# Libraries: standard cells first, since the first file sets the units
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [env_list SYNTH_DONT_USE]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count $env(SYNTH_THREADS)

# Sources from the file list
set sources {}
set list_file [open $env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file

set parameters {}
foreach assignment [env_list SYNTH_PARAMETERS] {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $sources

# Units are built apart with the ports of the RTL, so that every cell carries
# its unit in its name (regions, timing by unit, cell counts) and each unit
# can be proved alone against its RTL. The clock unit is flattened, because
# the constraints name its cells through the flat path. Only modules present
# in the sources are named, since an unknown name stops the run.
set declared {}
foreach source $sources {
  set handle [open $source]
  foreach {match name} [regexp -all -inline {(?:^|\n)\s*module\s+(\w+)} [read $handle]] {
    lappend declared $name
  }
  close $handle
}
set kept {}
foreach unit [env_list SYNTH_UNITS] {
  if {$unit in $declared} {
    lappend kept $unit
  }
}
if {[llength $kept] > 0} {
  set_keep_hierarchy -ports $kept
}

# Registers keep their names and polarity for the RTL checks and the
# equivalence proof, also those that are constant or equal to others.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir [file dirname $env(SYNTH_SDC)] -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock cells stay as written. A unit gate that is always
# enabled would otherwise be folded away.
set clock_cells [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp* || ref_name =~ sky130_fd_sc_hd__clkinv* || ref_name =~ sky130_fd_sc_hd__clkbuf* || ref_name =~ sky130_fd_sc_hd__nand3*}]
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}

# Aim at 83% of the period. The first placement lost about 1.5 ns on the
# rotator's adders against the synthesis estimate: scan flops add about
# 0.4 ns of clock-to-output and setup, and placement adds the wires.
set_layout_estimate -figures {aim 0.83}
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.tsv

write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/$top.hier.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_design_area > $out_dir/area.rpt
