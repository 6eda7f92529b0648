Testbench: the resets run stops the receiver at each cycle after a block end and starts it with a new DUMP_SHIFT, and every SLICE_ENERGY must keep the shift of the run that dumped its block

--- a/tb/crewel_dsr_tb.sv
+++ b/tb/crewel_dsr_tb.sv
@@ -68,6 +68,7 @@
     chip_t fifo [$];
     longint sums [MAX_SLICES][6];
     int unsigned energy [MAX_SLICES];
+    longint dumped_prompt [MAX_SLICES][2];
     int unsigned track_early;
     int unsigned track_prompt;
     int unsigned track_late;
@@ -241,6 +242,7 @@
       for (int s = 0; s < slices; s++) begin
         longint v [6];
         if (!slice_enable[s]) continue;
+        dumped_prompt[s] = '{sums[s][2], sums[s][3]};
         for (int a = 0; a < 6; a++) begin
           v[a] = saturate(sums[s][a] >>> shift, 16);
           sums[s][a] = 0;
@@ -270,6 +272,13 @@
       symbol(value);
     endfunction
 
+    // Prompt energy of slice s's last dump at another DUMP_SHIFT
+    function int unsigned energy_at(int s, int shift);
+      longint i = saturate(dumped_prompt[s][0] >>> shift, 16);
+      longint q = saturate(dumped_prompt[s][1] >>> shift, 16);
+      return 32'(i * i + q * q);
+    endfunction
+
     function void symbol(int value);
       int size = rows * cols;
       bit dropped = 0;
@@ -1106,6 +1115,9 @@
   localparam int STOP_TRIGGER = 262;
   localparam int STOP_SWEEP = 8;
 
+  // Stops at each of this many cycles after a block end, with a new DUMP_SHIFT before the next start
+  localparam int SHIFT_SWEEP = 40;
+
   // clk_core cycle of the last release of rst_n
   longint release_cycle;
 
@@ -2254,6 +2266,7 @@
 
       stop_at_block_end();
       status_across_reset();
+      block_end_at_start();
     endtask
 
     // A stop that lands while a block's last chip is on the chip bus. The units freeze
@@ -2349,6 +2362,117 @@
       switch_rate(0, "clock source after the STATUS reads");
     endtask
 
+    // DUMP_SHIFT 4 in the runs that are stopped, and another in the runs started after them.
+    // Every start lets no sample in, so until the new run dumps a block each SLICE_ENERGY
+    // must hold the energy of the last block that CHIP_COUNT counted, or of the one before,
+    // as it was dumped at DUMP_SHIFT 4. The receiver is stopped by a write of CTRL, and then
+    // by cfg_aresetn at the same moments.
+    task automatic block_end_at_start();
+      $display("[%0.3f ns] DUMP_SHIFT changed across a stop at each cycle after a block end", $realtime);
+      own_small(64, 1);
+      pred.code_length = 1022;
+      pred.track_slice = 0;
+      pred.dump_shift = 4;
+      pred.lock_threshold = own_threshold();
+      own_configure(1);
+      ready_mode = READY_HIGH;
+      sample_percent = 100;
+      for (int offset = 0; offset < SHIFT_SWEEP; offset++) stop_after_block_end(offset, 0);
+
+      $display("[%0.3f ns] DUMP_SHIFT changed across cfg_aresetn at each cycle after a block end", $realtime);
+      for (int offset = 0; offset < SHIFT_SWEEP; offset++) stop_after_block_end(offset, 1);
+    endtask
+
+    // One try: two blocks and the given number of cycles from the accepted cycle after the
+    // second block's last late point, then the stop. The model holds every chip until
+    // CHIP_COUNT tells how many entered the slices.
+    task automatic stop_after_block_end(input int offset, input bit by_reset);
+      string cause = by_reset ? "cfg_aresetn" : "a stop";
+      int unsigned earlier [MAX_SLICES];
+      logic [31:0] chips, energy;
+      int saved_hold = pred.hold;
+      int target = pred.block_chips() + 1 + offset;
+      int new_shift;
+      longint first;
+      int entered, blocks, resp;
+      bit aw_done, w_done, allowed;
+
+      own_start(1, 0);
+      pred.hold = 1 << 20;
+      bus_reserved = 1;
+      axi_take();
+
+      // The stop is issued just after a clk_cfg edge, so the stream starts on whichever
+      // clk_core edge puts the target cycle on one
+      @(posedge clk_cfg_out);
+      #2;
+      repeat ((target + 1) % 2) @(posedge clk_core_out);
+      #2;
+      first = pattern_sent;
+      pattern_limit = longint'(1) << 40;
+      wait (pattern_sent == first + target + 1);
+      if (by_reset) begin
+        cfg_aresetn = 0;
+        repeat (16) @(posedge clk_cfg_out);
+        #1 cfg_aresetn = 1;
+        shadow_defaults();
+      end else begin
+        fork
+          send_aw(REG_CTRL, 0, aw_done);
+          send_w(32'h0, 4'hF, 0, w_done);
+        join
+        take_b(0, resp);
+        check(resp == OKAY, $sformatf("stop %0d cycles after a block end: %s", offset, resp_name(resp)));
+      end
+      axi_busy = 0;
+      bus_reserved = 0;
+      core_edges(20);
+      pattern_limit = pattern_sent;
+      sample_mode = SAMPLES_OFF;
+
+      // chips that entered, and the energies before the last dump among them
+      reg_read(REG_CHIP_COUNT, chips);
+      entered = pred.tuples - pred.fifo.size();
+      check(entered <= int'(chips) && int'(chips) <= pred.tuples,
+            $sformatf("CHIP_COUNT %0d after %s, %0d chips sent", chips, cause, pred.tuples));
+      earlier = pred.energy;
+      while (pred.fifo.size() > 0 && pred.tuples - pred.fifo.size() < int'(chips)) begin
+        if (pred.in_block == pred.block_chips() - 1) earlier = pred.energy;
+        pred.enter(pred.fifo.pop_front());
+      end
+      pred.stop();
+      pred.hold = saved_hold;
+      blocks = pred.blocks;
+      if (offset == 0 || offset == SHIFT_SWEEP - 1)
+        $display("%s %0d cycles after a block end: CHIP_COUNT %0d, block end at %0d", cause, offset, chips,
+                 2 * pred.block_chips());
+      reg_expect(REG_BLOCK_COUNT, blocks, $sformatf("BLOCK_COUNT after %s %0d cycles after a block end", cause, offset));
+
+      // cfg_aresetn puts DUMP_SHIFT at 0 before the stop reaches the core, and a block can
+      // still be dumped in between, so the new run takes 2 there to tell the two apart
+      new_shift = by_reset ? 2 : 0;
+      pred.dump_shift = new_shift;
+      if (by_reset) own_configure(0);
+      else reg_write(REG_SHIFTS, 32'h0);
+      pred.start(1, 0);
+      reg_write(REG_CTRL, 32'h5);
+      wait_code_ready($sformatf("start at DUMP_SHIFT %0d", new_shift));
+      reg_expect(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after a start with no samples");
+      for (int s = 0; s < slice_count; s++) begin
+        reg_read(REG_SLICE_ENERGY + 14'(4 * s), energy);
+        allowed = energy == pred.energy[s] || energy == earlier[s] || (by_reset && energy == pred.energy_at(s, 0));
+        check(allowed, $sformatf("SLICE_ENERGY[%0d] after %s %0d cycles after a block end and a start at DUMP_SHIFT %0d: %s",
+                                 s, cause, offset, new_shift,
+                                 $sformatf("%08h, expected %08h (block %0d at DUMP_SHIFT 4)%s or %08h", energy,
+                                           pred.energy[s], blocks,
+                                           by_reset ? $sformatf(", %08h (at DUMP_SHIFT 0)", pred.energy_at(s, 0)) : "",
+                                           earlier[s])));
+      end
+      own_stop();
+      pred.dump_shift = 4;
+      reg_write(REG_SHIFTS, 32'h4);
+    endtask
+
     task automatic test_axi();
       logic [31:0] data, value, merged;
       logic [13:0] address;
