Each reset synchronizer takes the assertion of its reset at a clock edge as well as the release, so that every register of the domain takes the reset at one timed edge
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
