Loop engine and run control: a one-cycle pulse that a closed clock gate leaves high counts once, from its rising edge: each slice's dump_valid into the loop engine, and the loop engine's lock and block events into their stretchers

--- a/rtl/dsr_loop.sv
+++ b/rtl/dsr_loop.sv
@@ -77,11 +77,30 @@
         end
     end
 
+    // Dump edges
+    // Each slice's dump_valid is a register behind the slice's own clock gate, high for one
+    // cycle a block, and a gate that closes on the edge at which it rises leaves it high. So a
+    // dump counts where dump_valid rises: every slice's dump_valid of the cycle before is kept
+    // here, and a level held by a stopped slice is taken at most once, whichever slice
+    // TRACK_SLICE selects later.
+    logic [NUM_SLICES-1:0] dump_last;
+    logic [NUM_SLICES-1:0] dump_rise;
+
+    always_ff @(posedge clk or negedge unit_reset_n) begin
+        if (!unit_reset_n) begin
+            dump_last <= '0;
+        end else begin
+            dump_last <= dump_valid;
+        end
+    end
+
+    assign dump_rise = dump_valid & ~dump_last;
+
     // Tracking slice select
     logic [4:0]  select;
     logic [31:0] valid_padded;
 
-    assign valid_padded = 32'(dump_valid);
+    assign valid_padded = 32'(dump_rise);
     assign select = (32'(track_slice) >= NUM_SLICES) ? 5'(LAST_SLICE) : track_slice;
     assign accept = valid_padded[select] & ~start & (hold_count == 4'd0);
 
--- a/rtl/dsr_run_control.sv
+++ b/rtl/dsr_run_control.sv
@@ -24,7 +24,7 @@
   output logic                  code_restart_next,
   output logic                  sym_sync,
 
-  // Events, one cycle in, two cycles out
+  // Events, counted from their rising edge, two cycles out
   input  logic                  lock_event,
   input  logic                  block_event,
   input  logic                  overflow_event,
@@ -97,15 +97,28 @@
 
   // Event stretching
   // clk_cfg samples on every other clk_core edge, so two cycles are seen exactly once.
+  // The lock and block events are registers behind the loop engine's clock gate, high for
+  // one cycle, and a stop on the edge at which one rises leaves it high. So each is held for
+  // two cycles from its rising edge, and counts once however long it stays high. The
+  // overflow event is a register on this clock, one cycle long.
   logic lock_event_first;
   logic block_event_first;
   logic overflow_event_first;
+  logic lock_event_rise;
+  logic block_event_rise;
+  logic lock_event_rose;
+  logic block_event_rose;
+
+  assign lock_event_rise = lock_event && !lock_event_first;
+  assign block_event_rise = block_event && !block_event_first;
 
   always_ff @(posedge clk or negedge unit_reset_n) begin
     if (!unit_reset_n) begin
       lock_event_first <= 1'b0;
       block_event_first <= 1'b0;
       overflow_event_first <= 1'b0;
+      lock_event_rose <= 1'b0;
+      block_event_rose <= 1'b0;
       lock_event_held <= 1'b0;
       block_event_held <= 1'b0;
       overflow_event_held <= 1'b0;
@@ -113,8 +126,10 @@
       lock_event_first <= lock_event;
       block_event_first <= block_event;
       overflow_event_first <= overflow_event;
-      lock_event_held <= lock_event || lock_event_first;
-      block_event_held <= block_event || block_event_first;
+      lock_event_rose <= lock_event_rise;
+      block_event_rose <= block_event_rise;
+      lock_event_held <= lock_event_rise || lock_event_rose;
+      block_event_held <= block_event_rise || block_event_rose;
       overflow_event_held <= overflow_event || overflow_event_first;
     end
   end
