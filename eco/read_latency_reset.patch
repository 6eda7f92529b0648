AXI slave: the read latency assertion looks back only over cycles sampled out of reset

--- a/rtl/dsr_axi_slave.sv
+++ b/rtl/dsr_axi_slave.sv
@@ -170,10 +170,14 @@
 
   // Read latency
   // RVALID rises exactly three cycles after a read is taken from its buffer. Valids are unknown
-  // before the first reset in a four-state simulator, so an unknown result passes.
+  // before the first reset in a four-state simulator, so an unknown result passes. While both
+  // resets are low the clock stops, so the history can hold a read that the reset abandoned;
+  // the check waits until the reset has been seen high in each of the three sampled cycles.
   /* verilator lint_off SYNCASYNCNET */
+  let out_of_reset_3 = $past(rst_n, 1) === 1'b1 && $past(rst_n, 2) === 1'b1 && $past(rst_n, 3) === 1'b1;
+
   read_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    ($rose(rvalid) == $past(read_request, 3)) !== 1'b0);
+    (!out_of_reset_3 || $rose(rvalid) == $past(read_request, 3)) !== 1'b0);
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
