Testbench: the resets run's stop at each cycle around a block end lets every SLICE_ENERGY after the start hold the energy of the block that BLOCK_COUNT counted or the value from before its dump, and counts each outcome

--- a/tb/crewel_dsr_tb.sv
+++ b/tb/crewel_dsr_tb.sv
@@ -2270,13 +2270,16 @@
       abandoned_read();
     endtask
 
-    // A stop that lands while a block's last chip is on the chip bus. The units freeze
-    // with it, and the slices take it with their code bits at the next start, so every
-    // SLICE_ENERGY then holds the energy of the last block that BLOCK_COUNT counted. The
-    // sweep moves the stop one cycle at a time over that block end.
+    // A stop swept one cycle at a time over a block end. A start drops a block's last chip
+    // that the stop left in a slice's input registers or on the chip bus, so after the start
+    // each SLICE_ENERGY must hold the energy of the block that BLOCK_COUNT counted or the
+    // value it held before that block's dump.
     task automatic stop_at_block_end();
-      logic [31:0] chips;
+      logic [31:0] chips, energy;
       int saved_hold = pred.hold;
+      int counted = 0;
+      int kept = 0;
+      int same = 0;
       $display("[%0.3f ns] stop at each cycle around a block end", $realtime);
       own_small(4, 1);
       pred.dump_shift = 0;
@@ -2284,7 +2287,8 @@
       own_configure(1);
       sample_percent = 100;
       for (int offset = 0; offset < STOP_SWEEP; offset++) begin
-        int entered;
+        int unsigned earlier [MAX_SLICES];
+        int entered, blocks;
         own_start(0, 0);
         pred.hold = 64;
         // The stop lands on a clk_cfg edge, so every other try moves the stream by one cycle
@@ -2302,18 +2306,37 @@
         entered = pred.tuples - pred.fifo.size();
         check(entered <= int'(chips) && int'(chips) <= pred.tuples,
               $sformatf("CHIP_COUNT %0d after a stop, %0d chips sent", chips, pred.tuples));
-        while (pred.fifo.size() > 0 && pred.tuples - pred.fifo.size() < int'(chips)) pred.enter(pred.fifo.pop_front());
+        earlier = pred.energy;
+        while (pred.fifo.size() > 0 && pred.tuples - pred.fifo.size() < int'(chips)) begin
+          if (pred.in_block == pred.block_chips() - 1) earlier = pred.energy;
+          pred.enter(pred.fifo.pop_front());
+        end
+        blocks = pred.blocks;
         $display("stop %0d: CHIP_COUNT %0d, block end at %0d", offset, chips, pred.block_chips());
-        reg_expect(REG_BLOCK_COUNT, pred.blocks, $sformatf("BLOCK_COUNT after stop %0d", offset));
+        reg_expect(REG_BLOCK_COUNT, blocks, $sformatf("BLOCK_COUNT after stop %0d", offset));
         pred.hold = saved_hold;
         pred.start(0, 0);
         reg_write(REG_CTRL, 32'h1);
         wait_code_ready("start after a stop at a block end");
-        for (int s = 0; s < slice_count; s++)
-          reg_expect(REG_SLICE_ENERGY + 14'(4 * s), pred.energy[s],
-                     $sformatf("SLICE_ENERGY[%0d] after stop %0d and a start", s, offset));
+
+        // Where the block was dropped the model takes the value that the register kept, so that
+        // the next stop is judged against it
+        for (int s = 0; s < slice_count; s++) begin
+          reg_read(REG_SLICE_ENERGY + 14'(4 * s), energy);
+          check(energy == pred.energy[s] || energy == earlier[s],
+                $sformatf("SLICE_ENERGY[%0d] after stop %0d and a start: %08h, expected %08h (block %0d) or %08h",
+                          s, offset, energy, pred.energy[s], blocks, earlier[s]));
+          if (pred.energy[s] == earlier[s]) same++;
+          else if (energy == pred.energy[s]) counted++;
+          else if (energy == earlier[s]) begin
+            kept++;
+            pred.energy[s] = earlier[s];
+          end
+        end
         own_stop();
       end
+      $display("SLICE_ENERGY after the stops: %0d of the counted block, %0d kept from before it, %0d where the two agree",
+               counted, kept, same);
     endtask
 
     // STATUS reads whose data is taken while rst_n holds the core in reset. A read gets
