# Post-route repair on extracted wires, as a step of the route stage: setup,
# hold and limits in every functional mode, each round routed and extracted
# again with the rules that sign-off uses, and rounds that lose undone
source $::env(FLOW_ROOT)/flow/modes.tcl

# Tighter transition limit for the repair only (ROUTE_MAX_SLEW in
# flow/config.mk). The written constraints keep 1.5 ns.
foreach mode {hr lr} {
  set_mode $mode
  set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
}
set_mode hr

# Clock trim on the extracted wires (flow/clock_trim.tcl), ahead of the
# repair, which then sees the trimmed tree. The cells that change take a
# smaller size on the same site, and their nets are routed again.
source $::env(FLOW_ROOT)/flow/clock_trim.tcl
clock_trim::trim_routed 2 $::env(CLOCK_TRIM_SLEW) 0.05 $::env(RESULTS_DIR)/5_2_clock_trim.spef \
  $::env(REPORTS_DIR)/5_2_clock_trim_drc.rpt

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
