# The placed design as DEF and Verilog, for the tools that read no database
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
