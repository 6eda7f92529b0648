# Low-rate mode: clk_core runs from clk_lr at 75 MHz

set sdc_mode lr
set core_source clk_lr
set core_period 13.333

# Port budgets (ns)
set sample_budget 5.4
set symbol_budget 6.6
set config_budget 12.0
set scan_budget [expr {0.4 * $core_period}]

source constraints/clocks.sdc

# Scan held off
# scan_en low: unit gates follow their enables, flops take their D inputs
set_case_analysis 0 [get_ports scan_en]
# test_mode low: the scan gate is closed and the internal resets come from their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/crossings.sdc
