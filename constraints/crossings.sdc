# Asynchronous inputs and crossings between the pin clocks

# Crossing bound: one clk_hr period, the fastest clock of the block
set crossing_bound 8.889

# Asynchronous inputs
# rate_sel may change at any time and reaches only the switch's synchronizer first stages.
set_max_delay -ignore_clock_latency -from [get_ports rate_sel] $crossing_bound
set_false_path -hold -from [get_ports rate_sel]

# rst_n reaches the core reset synchronizer and the power-on clear. In shift it also drives every
# register's reset through the test bypass and changes only between shifts, so the bound there is
# one clk_scan period.
set reset_bound [expr {$sdc_mode eq "shift" ? $core_period : $crossing_bound}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_false_path -hold -from [get_ports rst_n]

# cfg_aresetn comes from the AXI master and keeps the AXI budget against clk_cfg like the other
# cfg_* pins. It is still asynchronous to the synchronizers and the power-on clear that it reaches,
# so its bound is that budget plus one clk_hr period, and it has no hold check. The port delay
# counts from the mean clk_cfg arrival once the tree is built, so the bound takes that arrival too.
# A session with several corners (the flow loads two) takes the latest of their means.
if {[catch {mean_clock_arrival clk_cfg} config_arrival]} {
    if {![regexp {name one of the corners (.*), or use} $config_arrival match corners]} {
        error $config_arrival
    }
    set config_arrival [tcl::mathfunc::max {*}[lmap corner $corners {mean_clock_arrival clk_cfg $corner}]]
}
set config_reset_bound [expr {$config_arrival + $config_budget + $crossing_bound}]
set_max_delay -ignore_clock_latency -from [get_ports cfg_aresetn] $config_reset_bound
set_false_path -hold -from [get_ports cfg_aresetn]

# Switch handshake
# Each source gate's state is read on the other pin clock through a two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk_hr] -to [get_clocks clk_lr] $crossing_bound
set_false_path -hold -from [get_clocks clk_hr] -to [get_clocks clk_lr]
# The same handshake in the other direction
set_max_delay -ignore_clock_latency -from [get_clocks clk_lr] -to [get_clocks clk_hr] $crossing_bound
set_false_path -hold -from [get_clocks clk_lr] -to [get_clocks clk_hr]

# Rate status
# STATUS.CLK_LR comes from the clk_lr gate's state through a synchronizer on clk_core. In lr both
# ends run from clk_lr and the path is timed as it stands.
if {$sdc_mode ne "lr"} {
    # Asynchronous to clk_core in hr and shift, bounded into the synchronizer
    set_max_delay -ignore_clock_latency -from [get_clocks clk_lr] -to [get_clocks clk_core] $crossing_bound
    set_false_path -hold -from [get_clocks clk_lr] -to [get_clocks clk_core]
}
