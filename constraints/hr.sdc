# High-rate mode: clk_core runs from clk_hr at 112.5 MHz

set sdc_mode hr
set core_source clk_hr
set core_period 8.889

# Port budgets (ns)
set sample_budget 3.6
set symbol_budget 4.4
set config_budget 8.0
set scan_budget [expr {0.4 * $core_period}]

source constraints/clocks.sdc

# Scan held off
# Functional timing holds scan_en low. The flow sets FLOW_SCAN_FREE to leave it free, so that its
# repair also sees the shift paths, which then run at this mode's clk_core period.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
    # scan_en low: unit gates follow their enables, flops take their D inputs
    set_case_analysis 0 [get_ports scan_en]
}
# test_mode low: the scan gate is closed and the internal resets come from their synchronizers.
# test_mode is static in every mode, so the flow holds it too; left free, its port delay would time
# the reset tree from the pin and make the repair size it for a path that never switches.
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/crossings.sdc
