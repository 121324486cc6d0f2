Detector boundary rule of release 1.1: of two facing edge peaks across a window boundary only the stronger is judged.

--- a/rtl/prach_detector.sv
+++ b/rtl/prach_detector.sv
@@ -339,6 +339,8 @@
   logic        near_clear;
   logic        far_clear;
   logic        side_clear;
+  logic        prev_not_less;
+  logic        next_greater;
   logic        in_window0;
   logic [10:0] next_reach;
   logic        reaches;
@@ -367,6 +369,10 @@
                    && ({4'b0000, neighbourhood[8]} <= far_bound);
   assign side_clear = near_clear && far_clear;
 
+  // Compare the centre with the bins on either side for the boundary rule
+  assign prev_not_less = neighbourhood[5] >= center_power;
+  assign next_greater  = neighbourhood[3] > center_power;
+
   // Window v opens at bin 1024 - R(v * N), tested as bin + R(v * N) >= 1024
   assign in_window0 = {1'b0, center_bin} < window0_end;
   assign next_reach = next_scaled[20:10];
@@ -398,6 +404,8 @@
   logic [31:0] bin_power;
   logic [9:0]  bin_index;
   logic        bin_side_clear;
+  logic        bin_prev_not_less;
+  logic        bin_next_greater;
   logic        bin_in_window;
   logic        bin_first;
   logic [5:0]  bin_window;
@@ -409,6 +417,8 @@
       bin_power      <= '0;
       bin_index      <= '0;
       bin_side_clear <= 1'b0;
+      bin_prev_not_less <= 1'b0;
+      bin_next_greater  <= 1'b0;
       bin_in_window  <= 1'b0;
       bin_first      <= 1'b0;
       bin_window     <= '0;
@@ -418,6 +428,8 @@
       bin_power      <= center_power;
       bin_index      <= center_bin;
       bin_side_clear <= side_clear;
+      bin_prev_not_less <= prev_not_less;
+      bin_next_greater  <= next_greater;
       bin_in_window  <= in_window0 || opens || tiled;
       bin_first      <= (in_window0 && (center_bin == 10'd0)) || opens;
       bin_window     <= in_window0 ? 6'd0 : (opens ? next_window : current_window);
@@ -434,10 +446,33 @@
   logic        peak_side_clear;
   logic [5:0]  peak_window;
   logic [9:0]  peak_start;
+  logic        peak_latest;
+  logic        peak_first;
+  logic        peak_next_greater;
+  logic        peak_faced;
+  logic        multi_window;
+  logic        last_faces;
+  logic        first_faces;
+  logic        edge_clear;
+  logic [63:0] edge_first;
+  logic        wrap_last;
 
   assign peak_emit = peak_active && (!bin_valid || !bin_in_window || bin_first);
   assign peak_take = bin_valid && bin_in_window && (bin_first || (bin_power > peak_power));
 
+  // Boundary rule between facing edge peaks of neighbouring windows
+  // A peak taken in the previous cycle lies in the last bin of its window when the window closes now.
+  // The first sweep records which windows peak in their first bin, and whether window 1 peaks in bin 1023,
+  // because the second sweep meets a window's upper neighbour only after the window's report has left.
+  // Windows of four bins or fewer (CYCLIC_SHIFT 1 to 4) keep the sidelobe rule alone, since a kept peak there can
+  // fail that rule on a bin outside its window and take the preamble with it.
+  assign multi_window = first_window != 6'd0;
+  assign last_faces   = (peak_active && peak_latest)
+                     || ((bin_index == 10'd0) && multi_window && wrap_last);
+  assign first_faces  = (bin_valid && bin_first && edge_first[bin_window])
+                     || (!bin_valid && multi_window && edge_first[0]);
+  assign edge_clear   = (cyclic_shift < 10'd5) || (!peak_faced && !(peak_latest && peak_next_greater && first_faces));
+
   always_ff @(posedge clk) begin
     if (reset) begin
       peak_active     <= 1'b0;
@@ -446,12 +481,20 @@
       peak_side_clear <= 1'b0;
       peak_window     <= '0;
       peak_start      <= '0;
+      peak_latest     <= 1'b0;
+      peak_first      <= 1'b0;
+      peak_next_greater <= 1'b0;
+      peak_faced      <= 1'b0;
     end else begin
       peak_active <= bin_valid && bin_in_window;
+      peak_latest <= peak_take;
       if (peak_take) begin
         peak_power      <= bin_power;
         peak_bin        <= bin_index;
         peak_side_clear <= bin_side_clear;
+        peak_first      <= bin_first;
+        peak_next_greater <= bin_next_greater;
+        peak_faced      <= bin_first && bin_prev_not_less && last_faces;
       end
       if (bin_valid && bin_first) begin
         peak_window <= bin_window;
@@ -460,6 +503,20 @@
     end
   end
 
+  // Record each window's first-bin peak in the first sweep
+  // These registers take enables rather than a clock gate, so that they join the free-running clock tree.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      edge_first <= '0;
+      wrap_last  <= 1'b0;
+    end else if ((state == FIRST_SWEEP) && peak_emit) begin
+      edge_first[peak_window] <= peak_first;
+      if (!bin_valid) begin
+        wrap_last <= peak_latest;
+      end
+    end
+  end
+
   logic        candidate_valid;
   logic [31:0] candidate_power;
   logic [9:0]  candidate_delay;
@@ -479,7 +536,7 @@
         candidate_power      <= peak_power;
         candidate_delay      <= peak_bin - peak_start;
         candidate_window     <= peak_window;
-        candidate_side_clear <= peak_side_clear;
+        candidate_side_clear <= peak_side_clear && edge_clear;
       end
     end
   end
