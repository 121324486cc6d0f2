Each reset synchronizer takes the assertion of its reset at a clock edge as well as the release, so that every register of the domain takes the reset at one timed edge; the assertions hold off while the reset is unknown, as it is for the first two edges after power-up
--- a/rtl/prach_cap_switch.sv
+++ b/rtl/prach_cap_switch.sv
@@ -116,7 +116,7 @@
   assign engine_rdata = macro_rdata[engine_buffer][engine_pair_read];
 
   // The capture and the engine never share a buffer
-  assert property (@(posedge clk) disable iff (reset)
+  assert property (@(posedge clk) disable iff (reset !== 1'b0)
     !(engine_ce && filling[processing_buffer]));
 
 endmodule
--- a/rtl/prach_capture.sv
+++ b/rtl/prach_capture.sv
@@ -159,6 +159,6 @@
 
   // Check that each read-modify-write ends before the next sample
   // Channel outputs come at least 56 cycles apart.
-  a_one_at_a_time : assert property (@(posedge clk) disable iff (reset) !(take && step != IDLE));
+  a_one_at_a_time : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && step != IDLE));
 
 endmodule
--- a/rtl/prach_combiner.sv
+++ b/rtl/prach_combiner.sv
@@ -214,7 +214,7 @@
   assign det_rd_data = profile_rdata[~profile];
 
   // A profile word is read again only after its write-back
-  assert property (@(posedge clk) disable iff (reset)
+  assert property (@(posedge clk) disable iff (reset !== 1'b0)
     (port_ce && !port_we) |->
       !(($past(port_ce && !port_we, 1) && $past(port_address, 1) == port_address) ||
         ($past(port_ce && !port_we, 2) && $past(port_address, 2) == port_address) ||
--- a/rtl/prach_engine.sv
+++ b/rtl/prach_engine.sv
@@ -618,7 +618,7 @@
   assign row_data = assembly[3:0];
 
   // The schedule keeps reads and writes of one port in different cycles
-  assert property (@(posedge clk) disable iff (reset) !(capture_read && capture_write));
-  assert property (@(posedge clk) disable iff (reset) !(product_read && product_write));
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(capture_read && capture_write));
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(product_read && product_write));
 
 endmodule
--- a/rtl/prach_fir_queue.sv
+++ b/rtl/prach_fir_queue.sv
@@ -75,8 +75,8 @@
   end
 
   // Check the depth, which the scheduler's worst case never exceeds
-  a_no_overflow : assert property (@(posedge clk) disable iff (reset) !(push && !pop && fill == (POINTER_BITS+1)'(DEPTH)));
-  a_no_underflow : assert property (@(posedge clk) disable iff (reset) !(pop && fill == '0));
+  a_no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && fill == (POINTER_BITS+1)'(DEPTH)));
+  a_no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && fill == '0));
 
   function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
     return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
--- a/rtl/prach_reset_sync.sv
+++ b/rtl/prach_reset_sync.sv
@@ -9,13 +9,11 @@
 
   logic [1:0] stages;
 
-  // Assert at once, release on the second clock edge
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      stages <= 2'b00;
-    end else begin
-      stages <= {stages[0], 1'b1};
-    end
+  // Take the assertion and the release alike at a clock edge: the first stage samples the pin and the second
+  // resolves it, so every register behind the output takes the reset at one timed edge. The output rises after
+  // the second edge at which the pin is seen low and falls after the second edge at which it is seen high.
+  always_ff @(posedge clk) begin
+    stages <= {stages[0], reset_n};
   end
 
   // Let the tester assert the reset directly in test mode
