Correlator slices: a start drops a block end that a stop left in the input registers or on the bus, so no energy of an old block is dumped with the new DUMP_SHIFT

--- a/rtl/dsr_slice.sv
+++ b/rtl/dsr_slice.sv
@@ -2,11 +2,13 @@
 // arms (early, prompt and late), which share one energy unit. The bus and the code bits
 // are registered at the input and the arms accumulate in the next cycle. A block end
 // hands the six sums to the energy unit, whose dump_valid comes six cycles later, and the
-// energies and prompt values then hold until the next dump.
+// energies and prompt values then hold until the next dump. A start drops a block end that
+// a stop left in the input registers or on the bus.
 
 module dsr_slice (
     input  logic          clk,
     input  logic          rst_n,
+    input  logic          start,
     input  logic [1:0]    chip_count,
     input  logic [1:0]    chip_use,
     input  logic [2:0]    chip_dump,
@@ -37,7 +39,7 @@
         end else begin
             use_q <= chip_use;
             dump_q <= chip_dump;
-            clear_q <= chip_clear;
+            clear_q <= chip_clear | start;
         end
     end
 
@@ -47,6 +49,10 @@
     end
 
     // Block end
+    // The gate keeps the input registers through a stop, and the bus holds its last chip. A
+    // block end held in the input registers is dumped in the start cycle, where the energy unit
+    // drops it, and one on the bus meets clear_q, which the start sets ahead of the bus's own
+    // clear. The start only reaches register inputs, so the arms' paths are as before.
     logic dump_any;
     logic dump_slot0;
 
@@ -80,6 +86,7 @@
     dsr_slice_energy u_energy (
         .clk        (clk),
         .rst_n      (rst_n),
+        .start      (start),
         .dump       (dump_any),
         .dump_shift (dump_shift),
         .sum_e_i    (sum_i[0]),
--- a/rtl/dsr_slice_energy.sv
+++ b/rtl/dsr_slice_energy.sv
@@ -2,11 +2,13 @@
 // At a block end the six sums enter a chain of dump registers that moves one arm per
 // cycle into the shifter, so one shifter and one complex squarer serve all three arms.
 // Each arm takes three stages (dump value, byte products, energy), and dump_valid pulses
-// when the prompt energy, the last of the three, is in place.
+// when the prompt energy, the last of the three, is in place. A dump in a start cycle moves
+// no energy.
 
 module dsr_slice_energy (
     input  logic                clk,
     input  logic                rst_n,
+    input  logic                start,
     input  logic                dump,
     input  logic [3:0]          dump_shift,
     input  logic signed [27:0]  sum_e_i,
@@ -32,7 +34,7 @@
             stage_valid <= '0;
             dump_valid <= 1'b0;
         end else begin
-            stage_valid <= {stage_valid[3:0], dump};
+            stage_valid <= {stage_valid[3:0], dump & ~start};
             dump_valid <= stage_valid[4];
         end
     end
--- a/rtl/crewel_dsr.sv
+++ b/rtl/crewel_dsr.sv
@@ -367,6 +367,7 @@
     dsr_slice u_slice (
       .clk        (clk_slice),
       .rst_n      (slice_reset_n),
+      .start      (start),
       .chip_count (chip_count),
       .chip_use   (chip_use),
       .chip_dump  (chip_dump),
