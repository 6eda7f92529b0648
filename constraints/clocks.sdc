# Clocks of every mode; the mode file sets sdc_mode, core_source and core_period

# Clock unit leaf pins
set switch_output [get_pins u_clocks.u_combine.u_cell/Y]
set config_gate_output [get_pins u_clocks.u_gate_cfg.u_cell/GCLK]
# Copies of the configuration gate drive clk_cfg too: those that the clock tree step places at the
# configuration's register clusters, at the code macros' clock pins and at clk_cfg_out. Before the
# tree there are none, and clk_cfg_out follows the gate itself.
set config_gate_copies [get_pins -quiet {clk_gated_cfg_*_gate/GCLK}]
set config_out_source [get_pins -quiet {clk_gated_cfg_port*_gate/GCLK}]
if {[llength $config_out_source] == 0} {
    set config_out_source $config_gate_output
}

# Pin clocks
# clk_hr and clk_lr are defined in every mode because the switch's own synchronizers run on them,
# also in shift, where they are asynchronous to clk_scan.
create_clock -name clk_hr -period 8.889 [get_ports clk_hr]
create_clock -name clk_lr -period 13.333 [get_ports clk_lr]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# Clock switch output
# The selected gate's clock is the master. The generated clock stops the other pin clocks at this
# pin, so the core registers see clk_core alone.
create_generated_clock -name clk_core -source [get_ports $core_source] -divide_by 1 $switch_output

# Configuration clock
# The gate passes the high phase of every other clk_core cycle, so clk_cfg takes master edges 1, 2
# and 5. In shift, scan_en holds the gate open and clk_cfg follows clk_core.
if {$sdc_mode eq "shift"} {
    create_generated_clock -name clk_cfg -source $switch_output -divide_by 1 \
        [concat $config_gate_output $config_gate_copies]
} else {
    create_generated_clock -name clk_cfg -source $switch_output -edges {1 2 5} \
        [concat $config_gate_output $config_gate_copies]
}

# Forwarded clocks
create_generated_clock -name clk_core_out -source $switch_output -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name clk_smp_out -source $switch_output -divide_by 1 [get_ports clk_smp_out]
create_generated_clock -name clk_cfg_out -source $config_out_source -divide_by 1 [get_ports clk_cfg_out]

# The spare flops (spare_*) have their clock pins tied low by tie cells, so no
# clock reaches them and none is created for them. The timer lists them as
# unclocked registers. They hold a constant and drive nothing, so a case
# analysis would change no path.

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
