Testbench: the resets run's sweeps over a block end show that each try moves the stop by one cycle and the block end to the other clk_cfg phase, and after cfg_aresetn a SLICE_ENERGY must hold the value before the block or the block at its own DUMP_SHIFT, not one dumped at the reset DUMP_SHIFT 0

--- a/tb/crewel_dsr_tb.sv
+++ b/tb/crewel_dsr_tb.sv
@@ -2392,6 +2392,8 @@
     // as it was dumped at DUMP_SHIFT 4. The receiver is stopped by a write of CTRL, and then
     // by cfg_aresetn at the same moments.
     task automatic block_end_at_start();
+      int chips [SHIFT_SWEEP];
+      bit on_edge [SHIFT_SWEEP];
       $display("[%0.3f ns] DUMP_SHIFT changed across a stop at each cycle after a block end", $realtime);
       own_small(64, 1);
       pred.code_length = 1022;
@@ -2401,22 +2403,50 @@
       own_configure(1);
       ready_mode = READY_HIGH;
       sample_percent = 100;
-      for (int offset = 0; offset < SHIFT_SWEEP; offset++) stop_after_block_end(offset, 0);
+      for (int offset = 0; offset < SHIFT_SWEEP; offset++) stop_after_block_end(offset, 0, chips[offset], on_edge[offset]);
+      sweep_coverage("a stop", chips, on_edge);
 
       $display("[%0.3f ns] DUMP_SHIFT changed across cfg_aresetn at each cycle after a block end", $realtime);
-      for (int offset = 0; offset < SHIFT_SWEEP; offset++) stop_after_block_end(offset, 1);
+      for (int offset = 0; offset < SHIFT_SWEEP; offset++) stop_after_block_end(offset, 1, chips[offset], on_edge[offset]);
+      sweep_coverage("cfg_aresetn", chips, on_edge);
+    endtask
+
+    // Consecutive tries must end with CHIP_COUNT two chips (one clk_core cycle) apart and start
+    // their streams on opposite clk_cfg phases, from before the block's last chip to eight cycles
+    // past it, when its dump is done. The block end then meets each phase, and since a
+    // configuration reset takes effect on a clk_cfg edge, one try's reset takes effect on the
+    // edge at which the block's last chip stands on the chip bus.
+    task automatic sweep_coverage(input string cause, input int chips [SHIFT_SWEEP], input bit on_edge [SHIFT_SWEEP]);
+      int block_end = 2 * pred.block_chips();
+      int last = chips[SHIFT_SWEEP - 1];
+      int starts_on_edge = 0;
+      int irregular = 0;
+      foreach (chips[offset]) begin
+        if (on_edge[offset]) starts_on_edge++;
+        if (offset > 0 && (chips[offset] != chips[offset - 1] + 2 || on_edge[offset] == on_edge[offset - 1]))
+          irregular++;
+      end
+      $display("%s over a block end: CHIP_COUNT %0d to %0d, block end at %0d, %0d streams started on a clk_cfg edge and %0d between two",
+               cause, chips[0], last, block_end, starts_on_edge, SHIFT_SWEEP - starts_on_edge);
+      check(irregular == 0, $sformatf("%s over a block end: %0d tries not one cycle on from the one before, or on its clk_cfg phase",
+                                      cause, irregular));
+      check(chips[0] < block_end && last > block_end + 16,
+            $sformatf("%s over a block end: CHIP_COUNT %0d to %0d misses the block end at %0d or its dump",
+                      cause, chips[0], last, block_end));
     endtask
 
     // One try: two blocks and the given number of cycles from the accepted cycle after the
     // second block's last late point, then the stop. The model holds every chip until
     // CHIP_COUNT tells how many entered the slices.
-    task automatic stop_after_block_end(input int offset, input bit by_reset);
+    task automatic stop_after_block_end(input int offset, input bit by_reset, output int chips_seen,
+                                        output bit start_on_edge);
       string cause = by_reset ? "cfg_aresetn" : "a stop";
       int unsigned earlier [MAX_SLICES];
       logic [31:0] chips, energy;
       int saved_hold = pred.hold;
       int target = pred.block_chips() + 1 + offset;
       int new_shift;
+      realtime start_edge;
       longint first;
       int entered, blocks, resp;
       bit aw_done, w_done, allowed;
@@ -2426,14 +2456,22 @@
       bus_reserved = 1;
       axi_take();
 
-      // The stop is issued just after a clk_cfg edge, so the stream starts on whichever
-      // clk_core edge puts the target cycle on one
+      // The stop goes out just after a clk_cfg edge, and every other try starts its stream one
+      // clk_core edge later. Each try so moves the stop one cycle against the chips, and the
+      // block end falls on the other clk_cfg phase than in the try before.
       @(posedge clk_cfg_out);
       #2;
       repeat ((target + 1) % 2) @(posedge clk_core_out);
       #2;
       first = pattern_sent;
       pattern_limit = longint'(1) << 40;
+
+      // phase of the stream's first cycle, read half a cycle on, after any clk_cfg edge in it
+      wait (pattern_sent == first + 1);
+      start_edge = core_rise;
+      #(selected_period() / 2.0);
+      start_on_edge = cfg_rise > start_edge - selected_period() / 2.0;
+
       wait (pattern_sent == first + target + 1);
       if (by_reset) begin
         cfg_aresetn = 0;
@@ -2467,13 +2505,13 @@
       pred.stop();
       pred.hold = saved_hold;
       blocks = pred.blocks;
-      if (offset == 0 || offset == SHIFT_SWEEP - 1)
-        $display("%s %0d cycles after a block end: CHIP_COUNT %0d, block end at %0d", cause, offset, chips,
-                 2 * pred.block_chips());
+      chips_seen = int'(chips);
+      $display("%s %0d cycles after a block end: CHIP_COUNT %0d, block end at %0d, stream started %s", cause, offset,
+               chips, 2 * pred.block_chips(), start_on_edge ? "on a clk_cfg edge" : "between clk_cfg edges");
       reg_expect(REG_BLOCK_COUNT, blocks, $sformatf("BLOCK_COUNT after %s %0d cycles after a block end", cause, offset));
 
-      // cfg_aresetn puts DUMP_SHIFT at 0 before the stop reaches the core, and a block can
-      // still be dumped in between, so the new run takes 2 there to tell the two apart
+      // After cfg_aresetn the new run takes DUMP_SHIFT 2 rather than the reset value 0, so that a
+      // failure names a block dumped at either
       new_shift = by_reset ? 2 : 0;
       pred.dump_shift = new_shift;
       if (by_reset) own_configure(0);
@@ -2483,14 +2521,17 @@
       wait_code_ready($sformatf("start at DUMP_SHIFT %0d", new_shift));
       reg_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after a start with no samples");
       for (int s = 0; s < slice_count; s++) begin
+        string seen = "";
         reg_read(REG_SLICE_ENERGY + 14'(4 * s), energy);
-        allowed = energy == pred.energy[s] || energy == earlier[s] || (by_reset && energy == pred.energy_at(s, 0));
+        allowed = energy == pred.energy[s] || energy == earlier[s];
+        if (!allowed && energy == pred.energy_at(s, 0))
+          seen = $sformatf(", block %0d at DUMP_SHIFT 0", blocks);
+        else if (!allowed && energy == pred.energy_at(s, new_shift))
+          seen = $sformatf(", block %0d at DUMP_SHIFT %0d", blocks, new_shift);
         check(allowed, $sformatf("SLICE_ENERGY[%0d] after %s %0d cycles after a block end and a start at DUMP_SHIFT %0d: %s",
                                  s, cause, offset, new_shift,
-                                 $sformatf("%08h, expected %08h (block %0d at DUMP_SHIFT 4)%s or %08h", energy,
-                                           pred.energy[s], blocks,
-                                           by_reset ? $sformatf(", %08h (at DUMP_SHIFT 0)", pred.energy_at(s, 0)) : "",
-                                           earlier[s])));
+                                 $sformatf("%08h%s, expected %08h (block %0d at DUMP_SHIFT 4) or %08h", energy, seen,
+                                           pred.energy[s], blocks, earlier[s])));
       end
       own_stop();
       pred.dump_shift = 4;
