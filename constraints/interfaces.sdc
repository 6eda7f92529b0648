# Ports by interface; the mode file sets the budgets

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {sym_data* sym_valid sym_last}]

# Slew limit
# The SRAM macros' Liberty asks for 0.04 ns on their address and mask pins, which no cell meets. The
# timer takes no limit on inner pins, so the design limit is set to the cells' own 1.5 ns and those
# pins are held to it. Their setup and hold tables are flat in slew.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# Sample port (converter, west)
set core_outside [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Symbol port (decoder, east)
set_input_delay {*}$core_outside -max $symbol_budget [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_data* sym_valid sym_last}]
set_output_delay {*}$core_outside -max $symbol_budget $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# AXI4-Lite port (south)
set config_outside [at_mean_arrival clk_cfg]
set config_inputs [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$config_outside -max $config_budget $config_inputs
set_input_delay {*}$config_outside -min 0.0 $config_inputs
set config_outputs [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$config_outside -max $config_budget $config_outputs
set_output_delay {*}$config_outside -min 0.0 $config_outputs

# Scan port (south)
# The chains run on clk_core, so the scan pins are timed against it in every mode, with the scan
# share of the period. Functional modes also hold scan_en and test_mode by case analysis.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
