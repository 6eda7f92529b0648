Testbench: the resets run stops the receiver, and stops the tracking slice by SLICE_ENABLE while running, at each cycle around a tracking slice's dump at both clk_cfg phases; a write of 7 while stopped must clear IRQ_STATUS and cfg_irq where the stop froze the block or lock event, and a stopped tracking slice whose dump_valid was frozen high must give no loop update, soft symbol or tracking interrupt while BLOCK_COUNT counts on

--- a/tb/crewel_dsr_tb.sv
+++ b/tb/crewel_dsr_tb.sv
@@ -706,6 +706,7 @@
   localparam int COMPARE_NONE = 0;
   localparam int COMPARE_PREDICTED = 1;
   localparam int COMPARE_CASE = 2;
+  localparam int COMPARE_COUNT = 3;
 
   localparam int READY_LOW = 0;
   localparam int READY_HIGH = 1;
@@ -765,6 +766,7 @@
           case_word++;
         end
       end
+      COMPARE_COUNT: ;
       default: fail($sformatf("symbol word %09h arrived while no symbols may appear", word));
     endcase
   endfunction
@@ -846,6 +848,9 @@
 
   // Interrupt line
   bit irq_must_stay_low;
+  int irq_high_edges;
+
+  always @(posedge clk_cfg_out) if (cfg_irq !== 1'b0) irq_high_edges++;
 
   always @(posedge clk_cfg_out) begin
     if (irq_must_stay_low && power_done) begin
@@ -1078,6 +1083,13 @@
 
   bit check_lock_state = 1;
 
+  // Every gain field between 1 and 8, so that both loop filters act on any block taken
+  function automatic logic [31:0] random_gains();
+    logic [31:0] gains = '0;
+    for (int k = 0; k < 4; k++) gains[8 * k +: 5] = 5'($urandom_range(1, 8));
+    return gains;
+  endfunction
+
   // AXI traffic behind the resets: reads of both sides and writes to two
   // registers that the checks of that run leave alone
   bit background_on;
@@ -1118,6 +1130,13 @@
   // Stops at each of this many cycles after a block end, with a new DUMP_SHIFT before the next start
   localparam int SHIFT_SWEEP = 40;
 
+  // Stops at each cycle around the tracking slice's fourth dump, and SLICE_ENABLE writes around
+  // its third: the stream cycle after which the first try writes, and the number of tries
+  localparam int FREEZE_TRIGGER = 519;
+  localparam int FREEZE_SWEEP = 19;
+  localparam int DISABLE_TRIGGER = 392;
+  localparam int DISABLE_SWEEP = 16;
+
   // clk_core cycle of the last release of rst_n
   longint release_cycle;
 
@@ -2268,6 +2287,7 @@
       status_across_reset();
       block_end_at_start();
       abandoned_read();
+      frozen_pulses();
     endtask
 
     // A stop swept one cycle at a time over a block end. A start drops a block's last chip
@@ -2591,6 +2611,335 @@
       switch_rate(0, "clock source after the reads cut by both resets");
     endtask
 
+    // A slice's dump_valid and the loop engine's block and lock events are one-cycle registers
+    // behind unit clock gates, so a gate that closes on the edge at which one rises leaves it
+    // high. Each sweep moves the closing one clk_core cycle a try across such a pulse, with the
+    // block end on either clk_cfg phase, and a pulse left high must count at most once.
+    task automatic frozen_pulses();
+      int saved_hold = pred.hold;
+      allow(2.0e6);
+      ready_mode = READY_HIGH;
+      sample_percent = 100;
+
+      // The model only shapes and counts the samples here, so it holds every chip
+      pred.hold = 1 << 20;
+
+      switch_rate(1, "clock source for the frozen pulses at low rate");
+      own_frozen(9);
+      stop_sweep("low");
+      own_frozen(6);
+      disable_sweep();
+
+      switch_rate(0, "clock source for the frozen pulses at high rate");
+      own_frozen(9);
+      stop_sweep("high");
+
+      pred.hold = saved_hold;
+      pred.quadrature = 0;
+      compare_mode = COMPARE_NONE;
+    endtask
+
+    // 256-chip blocks at two chips a cycle, every slice running, lock after four blocks and
+    // frames of eight symbols, so that the blocks of a try complete no frame. The prompt is
+    // turned onto Q, which gives the carrier discriminator a large error.
+    task automatic own_frozen(input int track);
+      pred.rows = 8;
+      pred.cols = 1;
+      pred.code_length = 1022;
+      pred.code_phase = 0;
+      pred.block_length = 255;
+      pred.dump_shift = 4;
+      pred.sym_shift = 0;
+      pred.track_slice = track;
+      pred.lock_threshold = 0;
+      pred.carrier_freq = 0;
+      pred.quadrature = 1;
+      for (int s = 0; s < MAX_SLICES; s++) begin
+        pred.slice_enable[s] = 1;
+        pred.slice_offset[s] = (4 * s) % 64;
+      end
+      own_configure(1);
+      reg_write(REG_IRQ_ENABLE, 32'h7);
+    endtask
+
+    // Starts the own stream just after a clk_cfg edge, or one clk_core edge later, and tells
+    // whether its first cycle began on a clk_cfg edge. The caller holds the bus.
+    task automatic frozen_stream(input bit later, output longint first, output longint first_cycle,
+                                 output bit start_on_edge);
+      realtime start_edge;
+      @(posedge clk_cfg_out);
+      #2;
+      if (later) begin
+        @(posedge clk_core_out);
+        #2;
+      end
+      first = pattern_sent;
+      pattern_limit = longint'(1) << 40;
+      wait (pattern_sent == first + 1);
+      first_cycle = core_cycle;
+      start_edge = core_rise;
+      #(selected_period() / 2.0);
+      start_on_edge = cfg_rise > start_edge - selected_period() / 2.0;
+    endtask
+
+    // Symbol words that a failing try left in the reorder buffer are taken and counted here,
+    // so that they are charged to that try alone
+    task automatic frozen_drain();
+      int quiet = 0;
+      for (int waited = 0; waited < 4000 && quiet < 16; waited++) begin
+        @(posedge clk_core_out);
+        quiet = (sym_valid === 1'b1) ? 0 : quiet + 1;
+      end
+    endtask
+
+    // A run whose tracking slice is stopped: no tracking value, correction, interrupt or symbol
+    // word since the given snapshot, while BLOCK_COUNT counts on. Pauses the stream.
+    task automatic stopped_tracking_checks(input string where, input logic [3:0][31:0] track, input int raised,
+                                           input int words, input int least_blocks);
+      logic [3:0][31:0] seen;
+      logic [31:0] irq, code_corr, carrier_corr, chips, blocks;
+      reg_read(REG_IRQ_STATUS, irq);
+      check(irq[2:0] == 3'b000, $sformatf("IRQ_STATUS %03b %s, expected 000: no tracking interrupt or lock change",
+                                          irq[2:0], where));
+      check(irq_high_edges == raised, $sformatf("cfg_irq high at %0d clk_cfg edges %s, expected low",
+                                                irq_high_edges - raised, where));
+      for (int k = 0; k < 4; k++) reg_read(REG_TRACK_EARLY + 14'(4 * k), seen[k]);
+      check(seen == track, $sformatf("TRACK_EARLY to TRACK_IQ %08h %08h %08h %08h %s, expected %08h %08h %08h %08h",
+                                     seen[0], seen[1], seen[2], seen[3], where, track[0], track[1], track[2], track[3]));
+      reg_read(REG_CODE_CORR, code_corr);
+      reg_read(REG_CARRIER_CORR, carrier_corr);
+      check(code_corr == 0 && carrier_corr == 0,
+            $sformatf("CODE_CORR %08h and CARRIER_CORR %08h %s, expected 0 and 0: no loop update",
+                      code_corr, carrier_corr, where));
+      check(words_received == words, $sformatf("%0d symbol words %s, expected none", words_received - words, where));
+
+      pattern_limit = pattern_sent;
+      core_edges(80);
+      reg_read(REG_CHIP_COUNT, chips);
+      reg_read(REG_BLOCK_COUNT, blocks);
+      check(int'(blocks) == int'(chips) / pred.block_chips() && int'(blocks) >= least_blocks,
+            $sformatf("BLOCK_COUNT %0d with CHIP_COUNT %0d %s, expected %0d and at least %0d", blocks, chips, where,
+                      int'(chips) / pred.block_chips(), least_blocks));
+    endtask
+
+    // Stops at each cycle around the tracking slice's fourth dump
+    task automatic stop_sweep(input string rate);
+      int chips [FREEZE_SWEEP];
+      bit on_edge [FREEZE_SWEEP];
+      bit dump_only [FREEZE_SWEEP];
+      bit locked [FREEZE_SWEEP];
+      $display("[%0.3f ns] stop at each cycle around the fourth dump of tracking slice %0d at %s rate", $realtime,
+               pred.tracking(), rate);
+      for (int offset = 0; offset < FREEZE_SWEEP; offset++)
+        stop_at_dump(offset, rate, chips[offset], on_edge[offset], dump_only[offset], locked[offset]);
+      stop_sweep_coverage(rate, chips, on_edge, dump_only, locked);
+    endtask
+
+    // One stop. While stopped, a write of 7 must clear IRQ_STATUS and let cfg_irq fall, also
+    // where the stop left the block or lock event high. The receiver then starts with the
+    // tracking slice stopped, which keeps any dump_valid that the stop froze.
+    task automatic stop_at_dump(input int offset, input string rate, output int chips_seen, output bit start_on_edge,
+                                output bit dump_only, output bit locked);
+      string where = $sformatf("after stop %0d around the fourth dump at %s rate", offset, rate);
+      logic [31:0] enables = (32'h1 << slice_count) - 1;
+      logic [31:0] chips, energy, prompt, status, irq;
+      int track = pred.tracking();
+      int target = FREEZE_TRIGGER + offset;
+      longint first, first_cycle;
+      int words, raised, resp;
+      bit aw_done, w_done;
+
+      own_start(1, 0);
+      compare_mode = COMPARE_COUNT;
+      words = words_received;
+      bus_reserved = 1;
+      axi_take();
+      frozen_stream((target + 1) % 2, first, first_cycle, start_on_edge);
+      wait (pattern_sent == first + target + 1);
+      fork
+        send_aw(REG_CTRL, 0, aw_done);
+        send_w(32'h0, 4'hF, 0, w_done);
+      join
+      take_b(0, resp);
+      check(resp == OKAY, $sformatf("stop %0d around the fourth dump: %s", offset, resp_name(resp)));
+      shadow_write(REG_CTRL, 32'h0, 4'hF);
+      axi_busy = 0;
+      bus_reserved = 0;
+      core_edges(20);
+      pattern_limit = pattern_sent;
+      sample_mode = SAMPLES_OFF;
+      pred.stop();
+
+      // where the stop fell: the tracking slice's new energy before the loop took it, and the lock
+      reg_read(REG_CHIP_COUNT, chips);
+      reg_read(REG_SLICE_ENERGY + 14'(4 * track), energy);
+      reg_read(REG_TRACK_PROMPT, prompt);
+      reg_read(REG_STATUS, status);
+      chips_seen = int'(chips);
+      dump_only = energy != prompt;
+      locked = status[LOCK];
+      $display("stop %0d at %s rate: CHIP_COUNT %0d, block end at %0d, stream started %s, SLICE_ENERGY[%0d] %08h, TRACK_PROMPT %08h, LOCK %0d",
+               offset, rate, chips, 4 * pred.block_chips(), start_on_edge ? "on a clk_cfg edge" : "between clk_cfg edges",
+               track, energy, prompt, locked);
+
+      // interrupts cleared while stopped
+      reg_write(REG_IRQ_STATUS, 32'h7);
+      reg_read(REG_IRQ_STATUS, irq);
+      check(irq[2:0] == 3'b000, $sformatf("IRQ_STATUS %03b after a write of 7 with the receiver stopped, %s, expected 000",
+                                          irq[2:0], where));
+      check(cfg_irq === 1'b0, $sformatf("cfg_irq %b after IRQ_STATUS was cleared with the receiver stopped, %s, expected 0",
+                                        cfg_irq, where));
+
+      // start with the tracking slice stopped and both loops closed
+      reg_write(REG_SLICE_ENABLE, enables & ~(32'h1 << track));
+      reg_write(REG_LOOP_GAINS, random_gains());
+      pred.start(1, 0);
+      reg_write(REG_CTRL, 32'h5);
+      wait_code_ready({"start with the tracking slice stopped ", where});
+      reg_write(REG_IRQ_STATUS, 32'h7);
+      cfg_edges(2);
+      raised = irq_high_edges;
+      sample_mode = SAMPLES_PATTERN;
+      stream_cycles(3 * pred.block_chips() / 2 + 16);
+      stopped_tracking_checks({"with tracking slice stopped since the start ", where}, '0, raised, words, 3);
+
+      own_stop();
+      reg_write(REG_SLICE_ENABLE, enables);
+      reg_write(REG_LOOP_GAINS, 32'h0);
+      frozen_drain();
+    endtask
+
+    // Consecutive stops must end with CHIP_COUNT two chips (one clk_core cycle) apart and start
+    // their streams on opposite clk_cfg phases. Read while stopped, the tracking slice's
+    // SLICE_ENERGY differs from TRACK_PROMPT from the stop on the edge at which its dump_valid
+    // rises until the one on which the loop engine loads the tracking values and raises its
+    // block event, and LOCK is first set by the stop on the edge of the lock event. The sweep
+    // must hold all three. The own stream gives the third and fourth blocks different prompt
+    // levels, so their energies differ.
+    task automatic stop_sweep_coverage(input string rate, input int chips [FREEZE_SWEEP], input bit on_edge [FREEZE_SWEEP],
+                                       input bit dump_only [FREEZE_SWEEP], input bit locked [FREEZE_SWEEP]);
+      int dump_stop = -1;
+      int event_stop = -1;
+      int lock_stop = -1;
+      int starts_on_edge = 0;
+      int irregular = 0;
+      foreach (chips[offset]) begin
+        if (on_edge[offset]) starts_on_edge++;
+        if (offset == 0) continue;
+        if (chips[offset] != chips[offset - 1] + 2 || on_edge[offset] == on_edge[offset - 1]) irregular++;
+        if (dump_stop < 0 && dump_only[offset] && !dump_only[offset - 1]) dump_stop = offset;
+        if (dump_stop >= 0 && event_stop < 0 && !dump_only[offset] && dump_only[offset - 1]) event_stop = offset;
+        if (lock_stop < 0 && locked[offset] && !locked[offset - 1]) lock_stop = offset;
+      end
+      $display("stops over the fourth dump at %s rate: CHIP_COUNT %0d to %0d, block end at %0d, %0d streams started on a clk_cfg edge and %0d between two; dump_valid frozen by stop %0d, block event by stop %0d, lock event by stop %0d",
+               rate, chips[0], chips[FREEZE_SWEEP - 1], 4 * pred.block_chips(), starts_on_edge,
+               FREEZE_SWEEP - starts_on_edge, dump_stop, event_stop, lock_stop);
+      check(irregular == 0, $sformatf("stops over the fourth dump at %s rate: %0d tries not one cycle on from the one before, or on its clk_cfg phase",
+                                      rate, irregular));
+      check(dump_stop > 0 && event_stop > dump_stop && lock_stop > 0,
+            $sformatf("stops over the fourth dump at %s rate missed the rise of dump_valid, the block event or the lock event",
+                      rate));
+    endtask
+
+    // SLICE_ENABLE writes that stop tracking slice 6 at each cycle around its third dump
+    task automatic disable_sweep();
+      int written [DISABLE_SWEEP];
+      bit on_edge [DISABLE_SWEEP];
+      bit stored [DISABLE_SWEEP];
+      $display("[%0.3f ns] tracking slice %0d stopped by SLICE_ENABLE at each cycle around its third dump",
+               $realtime, pred.tracking());
+      for (int offset = 0; offset < DISABLE_SWEEP; offset++)
+        disable_at_dump(offset, written[offset], on_edge[offset], stored[offset]);
+      disable_sweep_coverage(written, on_edge, stored);
+    endtask
+
+    // One SLICE_ENABLE write while running. The loop gains go nonzero once the write has
+    // settled, so that a block taken after it would move the corrections.
+    task automatic disable_at_dump(input int offset, output int written, output bit start_on_edge, output bit stored);
+      string where = $sformatf("after SLICE_ENABLE write %0d around the third dump", offset);
+      logic [31:0] enables = (32'h1 << slice_count) - 1;
+      logic [31:0] previous, energy, blocks;
+      logic [3:0][31:0] track_values;
+      int track = pred.tracking();
+      int target = DISABLE_TRIGGER + offset;
+      longint first, first_cycle;
+      int words, raised, resp;
+      bit aw_done, w_done, done;
+
+      own_start(1, 0);
+      compare_mode = COMPARE_COUNT;
+      words = words_received;
+      bus_reserved = 1;
+      axi_take();
+      frozen_stream((target + 1) % 2, first, first_cycle, start_on_edge);
+
+      // the second block's energy, read inside the third
+      wait (pattern_sent == first + 5 * pred.block_chips() / 4);
+      send_ar(REG_SLICE_ENERGY + 14'(4 * track), 0, done);
+      take_r(0, previous, resp);
+      check(resp == OKAY, $sformatf("SLICE_ENERGY[%0d] in the third block: %s", track, resp_name(resp)));
+
+      wait (pattern_sent == first + target + 1);
+      fork
+        send_aw(REG_SLICE_ENABLE, 0, aw_done);
+        send_w(enables & ~(32'h1 << track), 4'hF, 0, w_done);
+      join
+      written = int'(core_cycle - first_cycle);
+      take_b(0, resp);
+      check(resp == OKAY, $sformatf("SLICE_ENABLE write %0d around the third dump: %s", offset, resp_name(resp)));
+      shadow_write(REG_SLICE_ENABLE, enables & ~(32'h1 << track), 4'hF);
+      axi_busy = 0;
+      bus_reserved = 0;
+
+      // snapshot once any block taken at the write has left the loop engine
+      core_edges(30);
+      reg_write(REG_LOOP_GAINS, random_gains());
+      reg_write(REG_IRQ_STATUS, 32'h7);
+      cfg_edges(2);
+      raised = irq_high_edges;
+      for (int k = 0; k < 4; k++) reg_read(REG_TRACK_EARLY + 14'(4 * k), track_values[k]);
+      reg_read(REG_BLOCK_COUNT, blocks);
+      core_edges(3 * pred.block_chips() / 2);
+      stopped_tracking_checks({"with tracking slice stopped ", where}, track_values, raised, words, int'(blocks) + 2);
+
+      reg_read(REG_SLICE_ENERGY + 14'(4 * track), energy);
+      stored = energy != previous;
+      $display("SLICE_ENABLE write %0d: W handshake in stream cycle %0d, stream started %s, SLICE_ENERGY[%0d] %08h, %08h before the third block",
+               offset, written, start_on_edge ? "on a clk_cfg edge" : "between clk_cfg edges", track, energy, previous);
+
+      own_stop();
+      reg_write(REG_SLICE_ENABLE, enables);
+      reg_write(REG_LOOP_GAINS, 32'h0);
+      frozen_drain();
+    endtask
+
+    // Consecutive writes must land one clk_core cycle apart with their streams started on
+    // opposite clk_cfg phases. The first write whose try keeps the third block's energy in
+    // SLICE_ENERGY closed the gate on the edge at which that block's dump_valid rose, because
+    // both are loaded on that edge, and every later try must keep it too. The own stream gives
+    // the second and third blocks different prompt levels, so their energies differ.
+    task automatic disable_sweep_coverage(input int written [DISABLE_SWEEP], input bit on_edge [DISABLE_SWEEP],
+                                          input bit stored [DISABLE_SWEEP]);
+      int closing = -1;
+      int starts_on_edge = 0;
+      int irregular = 0;
+      int unordered = 0;
+      foreach (written[offset]) begin
+        if (on_edge[offset]) starts_on_edge++;
+        if (offset == 0) continue;
+        if (written[offset] != written[offset - 1] + 1 || on_edge[offset] == on_edge[offset - 1]) irregular++;
+        if (closing < 0 && stored[offset] && !stored[offset - 1]) closing = offset;
+        else if (closing >= 0 && !stored[offset]) unordered++;
+      end
+      $display("SLICE_ENABLE writes over the third dump: W handshakes in stream cycles %0d to %0d, %0d streams started on a clk_cfg edge and %0d between two; gate closed on the rise of dump_valid by write %0d",
+               written[0], written[DISABLE_SWEEP - 1], starts_on_edge, DISABLE_SWEEP - starts_on_edge, closing);
+      check(irregular == 0, $sformatf("SLICE_ENABLE writes over the third dump: %0d tries not one cycle on from the one before, or on its clk_cfg phase",
+                                      irregular));
+      check(closing > 0 && unordered == 0,
+            $sformatf("SLICE_ENABLE writes over the third dump missed the rise of dump_valid (write %0d, %0d later tries without the third block)",
+                      closing, unordered));
+    endtask
+
     task automatic test_axi();
       logic [31:0] data, value, merged;
       logic [13:0] address;
