source $::env(FLOW_ROOT)/flow/keepouts.tcl

# Setup repair with ideal clocks, ahead of the tree: long wires, such as
# those from the chain ends to the scan pins, get their buffers here, so that
# the placed slack shows what the logic and the floorplan allow
# The detailed placement step reads the platform's layer values after the
# design's; the design's again, so that the estimates use the kit's vias
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Nets over 800 um get buffers by length. Sign-off reads the far-end slew of
# such nets about a quarter above the flow (1.77 against 1.41 ns on a loop
# correction into the interpolator), so the slew repair alone left them over
# the limit.
repair_design -max_wire_length 800 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# The placed design as DEF and Verilog, for the tools that read no database
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
