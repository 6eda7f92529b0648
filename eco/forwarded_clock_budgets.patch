Constraints: the ports of the converter, the decoder and the AXI master are timed again against the forwarded clock at its pin, so that each has its whole budget from its own edge

--- a/constraints/interfaces.sdc
+++ b/constraints/interfaces.sdc
@@ -35,6 +35,25 @@
 set_output_delay {*}$config_outside -max $config_budget $config_outputs
 set_output_delay {*}$config_outside -min 0.0 $config_outputs
 
+# Forwarded clocks
+# The converter, the decoder and the AXI master run on clk_smp_out, clk_core_out and
+# clk_cfg_out, whose pin edges stand up to a few hundred picoseconds off the mean arrival
+# that the budgets above count from. Their ports are timed again against the forwarded
+# clock at its pin, so that each neighbour has its whole budget from its own edge at every
+# corner, and the tighter check of the two holds. In shift the tester drives the ports.
+if {$sdc_mode ne "shift"} {
+    set_input_delay -clock clk_smp_out -add_delay -max $sample_budget $sample_inputs
+    set_input_delay -clock clk_smp_out -add_delay -min 0.0 $sample_inputs
+    set_input_delay -clock clk_core_out -add_delay -max $symbol_budget [get_ports sym_ready]
+    set_input_delay -clock clk_core_out -add_delay -min 0.0 [get_ports sym_ready]
+    set_output_delay -clock clk_core_out -add_delay -max $symbol_budget $symbol_outputs
+    set_output_delay -clock clk_core_out -add_delay -min 0.0 $symbol_outputs
+    set_input_delay -clock clk_cfg_out -add_delay -max $config_budget $config_inputs
+    set_input_delay -clock clk_cfg_out -add_delay -min 0.0 $config_inputs
+    set_output_delay -clock clk_cfg_out -add_delay -max $config_budget $config_outputs
+    set_output_delay -clock clk_cfg_out -add_delay -min 0.0 $config_outputs
+}
+
 # Scan port (south)
 # The chains run on clk_core, so the scan pins are timed against it in every mode, with the scan
 # share of the period. Functional modes also hold scan_en and test_mode by case analysis.
