Correlator slices: a start empties the energy unit, so no block frozen there by a stop, or dumped with the reset DUMP_SHIFT in the edge after a configuration reset, reaches SLICE_ENERGY or the loop after it

--- a/rtl/dsr_slice.sv
+++ b/rtl/dsr_slice.sv
@@ -2,8 +2,8 @@
 // arms (early, prompt and late), which share one energy unit. The bus and the code bits
 // are registered at the input and the arms accumulate in the next cycle. A block end
 // hands the six sums to the energy unit, whose dump_valid comes six cycles later, and the
-// energies and prompt values then hold until the next dump. A start drops a block end that
-// a stop left in the input registers or on the bus.
+// energies and prompt values then hold until the next dump. A start drops every block end
+// that a stop left in the slice, in the input registers, on the bus or in the energy unit.
 
 module dsr_slice (
     input  logic          clk,
--- a/rtl/dsr_slice_energy.sv
+++ b/rtl/dsr_slice_energy.sv
@@ -2,8 +2,8 @@
 // At a block end the six sums enter a chain of dump registers that moves one arm per
 // cycle into the shifter, so one shifter and one complex squarer serve all three arms.
 // Each arm takes three stages (dump value, byte products, energy), and dump_valid pulses
-// when the prompt energy, the last of the three, is in place. A dump in a start cycle moves
-// no energy.
+// when the prompt energy, the last of the three, is in place. A start empties the chain,
+// and a dump in the start cycle moves no energy.
 
 module dsr_slice_energy (
     input  logic                clk,
@@ -26,16 +26,21 @@
 );
 
     // Sequence
-    // Bit k is set k+1 cycles after the block end.
+    // Bit k is set k+1 cycles after the block end. A stop can freeze a block in the chain,
+    // and a configuration reset can have dumped it with the reset DUMP_SHIFT, so the start
+    // cycle reads the sequence as empty and no block of an earlier run is finished.
     logic [4:0] stage_valid;
+    logic [4:0] stage_live;
+
+    assign stage_live = start ? '0 : stage_valid;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             stage_valid <= '0;
             dump_valid <= 1'b0;
         end else begin
-            stage_valid <= {stage_valid[3:0], dump & ~start};
-            dump_valid <= stage_valid[4];
+            stage_valid <= {stage_live[3:0], dump & ~start};
+            dump_valid <= stage_live[4];
         end
     end
 
@@ -116,10 +121,10 @@
     assign energy = {high_sum, 16'd0} + (32'(cross_sum) << 9) + 32'(low_sum);
 
     always_ff @(posedge clk) begin
-        if (stage_valid[2]) begin
+        if (stage_live[2]) begin
             energy_e <= energy;
         end
-        if (stage_valid[3]) begin
+        if (stage_live[3]) begin
             energy_l <= energy;
         end
     end
@@ -128,7 +133,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             energy_p <= '0;
-        end else if (stage_valid[4]) begin
+        end else if (stage_live[4]) begin
             energy_p <= energy;
         end
     end
@@ -137,7 +142,7 @@
     // The prompt values get their own register, because the next block can reach the
     // value stage before this one's dump_valid when block ends are three cycles apart.
     always_ff @(posedge clk) begin
-        if (stage_valid[3]) begin
+        if (stage_live[3]) begin
             prompt_i <= value_i;
             prompt_q <= value_q;
         end
@@ -149,7 +154,7 @@
     // reset in a four-state simulator.
     /* verilator lint_off SYNCASYNCNET */
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-        (!(dump && (stage_valid[0] || stage_valid[1]))) !== 1'b0);
+        (!(dump && (stage_live[0] || stage_live[1]))) !== 1'b0);
     /* verilator lint_on SYNCASYNCNET */
 
 endmodule
