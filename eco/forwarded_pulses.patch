Testbench: every high and low pulse of clk_smp_out is measured and judged as those of the other forwarded clocks

--- a/tb/crewel_dsr_tb.sv
+++ b/tb/crewel_dsr_tb.sv
@@ -590,6 +590,8 @@
   realtime core_fall = -1;
   realtime cfg_rise = -1;
   realtime cfg_fall = -1;
+  realtime smp_rise = -1;
+  realtime smp_fall = -1;
   real core_period_seen;
   real cfg_period_seen;
   real cfg_high_seen;
@@ -597,6 +599,8 @@
   real core_min_low = 1.0e9;
   real cfg_min_high = 1.0e9;
   real cfg_min_low = 1.0e9;
+  real smp_min_high = 1.0e9;
+  real smp_min_low = 1.0e9;
   bit pulse_check;
 
   function automatic void pulse(string clock, bit high, real width, inout real minimum);
@@ -2019,8 +2023,9 @@
       drain("rate switches");
       $display("%0d switches to clk_lr and %0d back, %0d symbol words checked",
                switches[1], switches[0], words_received);
-      $display("shortest pulses: clk_core_out high %0.3f low %0.3f ns, clk_cfg_out high %0.3f low %0.3f ns",
-               core_min_high, core_min_low, cfg_min_high, cfg_min_low);
+      $display("shortest pulses: clk_core_out high %0.3f low %0.3f ns, clk_cfg_out high %0.3f low %0.3f ns, %s",
+               core_min_high, core_min_low, cfg_min_high, cfg_min_low,
+               $sformatf("clk_smp_out high %0.3f low %0.3f ns", smp_min_high, smp_min_low));
       $display("FIGURE min_core_pulse_ns %0.3f", (core_min_high < core_min_low) ? core_min_high : core_min_low);
       check(switches[0] == 20 && switches[1] == 20, "twenty switches each way");
     endtask
@@ -2869,4 +2874,17 @@
     finish_bench();
   end
 
+  // Pulses of clk_smp_out. These processes stay after every other one, because each
+  // process takes its random seed in the order of declaration, and one declared earlier
+  // would change the stimulus of every run.
+  always @(posedge clk_smp_out) begin
+    if (smp_fall >= 0) pulse("clk_smp_out", 0, $realtime - smp_fall, smp_min_low);
+    smp_rise = $realtime;
+  end
+
+  always @(negedge clk_smp_out) begin
+    if (smp_rise >= 0) pulse("clk_smp_out", 1, $realtime - smp_rise, smp_min_high);
+    smp_fall = $realtime;
+  end
+
 endmodule
