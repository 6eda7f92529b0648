# Scan shift: clk_core runs from clk_scan at 25 MHz

set sdc_mode shift
set core_source clk_scan
set core_period 40.0

# Port budgets (ns): 40% of the scan period on every port
set sample_budget [expr {0.4 * $core_period}]
set symbol_budget $sample_budget
set config_budget $sample_budget
set scan_budget $sample_budget

source constraints/clocks.sdc

# Shift held on
# scan_en high: every flop takes its scan input and every unit gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode high: the scan gate is open, the other two are closed and the internal resets follow rst_n
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/crossings.sdc
