# A timer's SDC of hr that still reads sign-off's helper and the flow's settings
current_design crewel_dsr
create_clock -name clk_hr -period 8.889000 [get_ports {clk_hr}]
create_generated_clock -name clk_core -source [get_ports {clk_hr}] -divide_by 1 [get_pins {u_clocks.u_combine.u_cell/Y}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
source /opt/signoff/sdc.tcl
proc input_delays {budget} { list $budget 0.0 }
set core_outside [at_mean_arrival clk_core]
set_input_delay 3.600000 {*}$core_outside -max [get_ports {smp_valid}]
if {![info exists ::env(FLOW_SCAN_FREE)]} { set_case_analysis 0 [get_ports {scan_en}] }
set_max_delay -ignore_clock_latency -from [get_ports {cfg_aresetn}] [expr {[mean_clock_arrival clk_cfg] + 17.289}]
