Testbench: the resets run pulls both resets low while a read is under way, at each rate, and the read must end without a response and with no assertion failing

--- a/tb/crewel_dsr_tb.sv
+++ b/tb/crewel_dsr_tb.sv
@@ -2267,6 +2267,7 @@
       stop_at_block_end();
       status_across_reset();
       block_end_at_start();
+      abandoned_read();
     endtask
 
     // A stop that lands while a block's last chip is on the chip bus. The units freeze
@@ -2473,6 +2474,59 @@
       reg_write(REG_SHIFTS, 32'h4);
     endtask
 
+    // Both resets together while a read of CHIP_STEP is under way, from 0 to 3 clk_core
+    // cycles after its AR handshake, at each rate. The read is abandoned, no response may
+    // follow, and the port then serves the power-on configuration.
+    task automatic abandoned_read();
+      for (int rate = 0; rate < 2; rate++) begin
+        string name = rate ? "low" : "high";
+        if (rate_sel != rate) switch_rate(rate, "clock source for reads cut by both resets");
+        for (int offset = 0; offset < 4; offset++) begin
+          string where = $sformatf("both resets %0d cycles after a read's address at %s rate", offset, name);
+          logic [31:0] data;
+          int resp;
+          bit done;
+          $display("[%0.3f ns] %s", $realtime, where);
+          bus_reserved = 1;
+          axi_take();
+          cfg_edges(1);
+          fork
+            begin
+              send_ar(REG_CHIP_STEP, 0, done);
+              take_r(0, data, resp);
+            end
+            begin
+              do @(posedge clk_cfg_out); while (!(cfg_arvalid && cfg_arready));
+              repeat (offset) @(posedge clk_core_out);
+              #1;
+              rst_n = 0;
+              cfg_aresetn = 0;
+              #(16.0 * lr_period);
+              rst_n = 1;
+              cfg_aresetn = 1;
+              shadow_defaults();
+              pred.core_reset();
+            end
+          join
+          check(resp == ABANDONED, $sformatf("%s: the read ended with %s", where, resp_name(resp)));
+
+          // rready stays high, so that a late response would be taken and counted
+          cfg_rready = 1;
+          repeat (8) begin
+            @(posedge clk_cfg_out);
+            check(cfg_rvalid !== 1'b1, {where, ": a read response after the resets"});
+          end
+          #1 cfg_rready = 0;
+          axi_busy = 0;
+          bus_reserved = 0;
+          reg_expect(REG_ID, id_value(), {"ID after ", where});
+          status_expect(CLK_LR, rate, {"clock source after ", where});
+          check_configuration({"after ", where});
+        end
+      end
+      switch_rate(0, "clock source after the reads cut by both resets");
+    endtask
+
     task automatic test_axi();
       logic [31:0] data, value, merged;
       logic [13:0] address;
