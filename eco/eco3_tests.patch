Testbench of the reset that each domain takes at a clock edge: rpt_valid checked 0 from just after the second edge that sees core_rst_n low and the ring output from the third, reports handed over at the first two edges of a core reset and a ring response cut by a reset checked byte by byte, and the strobe inside a core reset moved to the third edge; the four-state reset test checks the outputs from the same edges
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -64,6 +64,10 @@
   localparam int CORE_FIRST_EDGE = 3;
   localparam int RING_FIRST_EDGE = 4;
 
+  // Each domain runs on through the first two edges at which it sees its
+  // reset pin low and takes the reset from the third
+  localparam int RESET_LATE_EDGES = 2;
+
   // Wait for the core's fetch of the pending set after a reset
   localparam int RESET_FETCH_RING_CYCLES = 30;
 
@@ -696,7 +700,7 @@
   // Report monitor
   int          ready_mode = READY_HIGH;
   bit          core_judge = 1'b0;
-  logic [1:0]  core_reset_history = 2'b00;
+  logic [2:0]  core_pin_edges = 3'b111;
   bit          report_held = 1'b0;
   logic [63:0] report_held_data;
 
@@ -726,9 +730,11 @@
       note($sformatf("report %h", report));
   endfunction
 
-  always @(negedge core_clk) begin
-    core_reset_history <= {core_reset_history[0], core_rst_n};
+  // Keep the core reset pin as the last three edges saw it
+  always @(posedge core_clk)
+    core_pin_edges <= {core_pin_edges[1:0], core_rst_n};
 
+  always @(negedge core_clk) begin
     // Drive rpt_ready for the coming edge
     ready_state = xorshift(ready_state);
     case (ready_mode)
@@ -742,9 +748,12 @@
     if (core_judge) begin
       if (scan_out !== 16'h0000)
         report_error($sformatf("scan_out %h in function mode", scan_out));
-      if (core_rst_n !== 1'b1 || core_reset_history != 2'b11) begin
+      // rpt_valid falls after the second edge that sees the pin low and is 0
+      // up to the third edge that sees it high again. At the first two edges
+      // a report is still handed over.
+      if (core_pin_edges[2:1] != 2'b11) begin
         if (rpt_valid !== 1'b0)
-          report_error("rpt_valid not 0 in or just after a core reset");
+          report_error($sformatf("rpt_valid %b after the second edge of a core reset", rpt_valid));
         report_held = 1'b0;
       end else begin
         if ($isunknown(rpt_valid))
@@ -779,7 +788,7 @@
   int          response_count = 0;
   longint      commit_ring_cycle = 0;
   bit          ring_judge = 1'b0;
-  logic [1:0]  ring_reset_history = 2'b00;
+  logic [2:0]  ring_pin_edges = 3'b111;
   logic [7:0]  frame_bytes [0:15];
   int          frame_length = 0;
   longint      frame_start = 0;
@@ -848,15 +857,56 @@
     frame_length = 0;
   endfunction
 
+  // Check the start of a frame that a ring reset cut off
+  function automatic void cut_ring_frame();
+    int          index;
+    int          length;
+    logic [63:0] bytes;
+    logic [63:0] care;
+    index = response_count % 256;
+    if (response_count >= request_count) begin
+      report_error($sformatf("%0d ring bytes with no request before a ring reset", frame_length));
+    end else begin
+      length = frame_length < response_length[index] ? frame_length : response_length[index];
+      bytes = '0;
+      care = '0;
+      for (int i = 0; i < length && i < 8; i++) begin
+        bytes[8 * i +: 8] = frame_bytes[i];
+        care[8 * i +: 8] = 8'hff;
+      end
+      care &= response_care[index];
+      if (frame_length > response_length[index])
+        report_error($sformatf("ring frame of %0d bytes before a ring reset for %0d sent", frame_length,
+                               response_length[index]));
+      else if (frame_start - request_start[index] != 2)
+        report_error($sformatf("ring response %0d cycles after its request, cut by a ring reset",
+                               frame_start - request_start[index]));
+      else if ((bytes & care) !== (response_expected[index] & care))
+        report_error($sformatf("ring response cut by a reset after %0d bytes: %h, expected %h", frame_length,
+                               bytes & care, response_expected[index] & care));
+      else
+        note($sformatf("ring response cut by a reset after %0d bytes", frame_length));
+      response_count++;
+    end
+    frame_length = 0;
+  endfunction
+
+  // Keep the ring reset pin as the last three edges saw it
+  always @(posedge ring_clk)
+    ring_pin_edges <= {ring_pin_edges[1:0], ring_rst_n};
+
   always @(negedge ring_clk) begin
-    ring_reset_history <= {ring_reset_history[0], ring_rst_n};
     if (ring_judge) begin
-      if (ring_rst_n !== 1'b1 || ring_reset_history != 2'b11) begin
 
-        // The output register clears at the first edge inside the reset
-        if (ring_out_frame !== 1'b0 && ring_reset_history[0] == 1'b0)
-          report_error("ring_out_frame not 0 in or just after a ring reset");
-        frame_length = 0;
+      // The output registers run on through the second edge that sees the pin
+      // low and hold their reset values from the third, until the third edge
+      // that sees it high again
+      if (ring_pin_edges[2] == 1'b0) begin
+        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
+          report_error($sformatf("ring_out_frame %b, ring_out_data %h from the third edge of a ring reset",
+                                 ring_out_frame, ring_out_data));
+        if (frame_length > 0)
+          cut_ring_frame();
       end else if ($isunknown(ring_out_frame)) begin
         report_error("ring_out_frame unknown");
       end else if (ring_out_frame) begin
@@ -1007,8 +1057,12 @@
     @(posedge core_clk);
     #(reset_phase * core_period_ns);
     core_rst_n = 1'b0;
+
+    // Forget the core's state after the second edge, up to which reports are
+    // still handed over
+    repeat (RESET_LATE_EDGES) @(posedge core_clk);
     forget_core_state();
-    repeat (cycles) @(posedge core_clk);
+    repeat (cycles - RESET_LATE_EDGES) @(posedge core_clk);
     #(reset_phase * core_period_ns);
     core_rst_n = 1'b1;
     core_release_cycle = core_cycle + 1;
@@ -1080,8 +1134,7 @@
         core_judge = 1'b1;
       end
       begin
-        @(posedge ring_clk);
-        @(posedge ring_clk);
+        repeat (RESET_LATE_EDGES + 1) @(posedge ring_clk);
         ring_judge = 1'b1;
       end
     join
@@ -1408,7 +1461,7 @@
           pulse_core_reset(4);
           begin
             wait (core_rst_n == 1'b0);
-            wait_core(2);
+            wait_core(RESET_LATE_EDGES + 1);
             strobe_extra <= 1'b1;
             @(negedge core_clk);
             strobe_extra <= 1'b0;
@@ -1465,6 +1518,29 @@
     expect_empty_occasion();
     wait_reports(5000);
     check_counters();
+
+    // Queue three end reports and reset the core with rpt_ready high from the
+    // fall of the pin: the first two edges hand over two reports, the third is lost
+    note("core reset with three reports queued, rpt_ready high from its fall");
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 3; i++) begin
+      strobe_alone();
+      expect_empty_occasion();
+      wait_core(200);
+    end
+    first_report = received_count;
+    fork
+      pulse_core_reset(4);
+      begin
+        wait (core_rst_n == 1'b0);
+        ready_mode = READY_HIGH;
+      end
+    join
+    if (received_count - first_report != RESET_LATE_EDGES)
+      report_error($sformatf("%0d reports handed over at the first edges of a core reset, expected %0d",
+                             received_count - first_report, RESET_LATE_EDGES));
+    wait_ring(RESET_FETCH_RING_CYCLES);
+    check_counters();
   endtask
 
   // Strobe an armed set: the empty set gives its report at once, a set with
@@ -1501,12 +1577,12 @@
       pulse_ring_reset(4);
       begin
         wait (core_rst_n == 1'b0);
-        @(posedge core_clk);
+        repeat (RESET_LATE_EDGES) @(posedge core_clk);
         core_judge = 1'b1;
       end
       begin
         wait (ring_rst_n == 1'b0);
-        @(posedge ring_clk);
+        repeat (RESET_LATE_EDGES + 1) @(posedge ring_clk);
         ring_judge = 1'b1;
       end
     join
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -100,6 +100,8 @@
   bit  checking = 1'b0;
   int  core_cycles_after_reset = -1;
   int  ring_cycles_after_reset = -1;
+  int  core_edges_in_reset = 0;
+  int  ring_edges_in_reset = 0;
   int  core_checks = 0;
   int  ring_checks = 0;
 
@@ -107,17 +109,23 @@
     core_started <= 1'b1;
     if (core_rst_n === 1'b1)
       core_cycles_after_reset <= core_cycles_after_reset + 1;
+    else
+      core_edges_in_reset <= core_edges_in_reset + 1;
   end
 
   always @(posedge ring_clk) begin
     ring_started <= 1'b1;
     if (ring_rst_n === 1'b1)
       ring_cycles_after_reset <= ring_cycles_after_reset + 1;
+    else
+      ring_edges_in_reset <= ring_edges_in_reset + 1;
   end
 
   // Check the core outputs in the middle of each core cycle
+  // The synchronizer takes the pin at clock edges, so the domain runs on from its unknown start up to the
+  // second edge that sees the pin low, and rpt_valid must be 0 only after that edge.
   always @(negedge core_clk) begin
-    if (core_started) begin
+    if (core_started && core_edges_in_reset >= 2) begin
       if (core_rst_n !== 1'b1 || core_cycles_after_reset < 2) begin
         if (rpt_valid !== 1'b0)
           fail(RPT_VALID, $sformatf("is %b in or just after the core reset", rpt_valid));
@@ -136,8 +144,9 @@
   end
 
   // Check the ring outputs in the middle of each ring cycle
+  // The ring output takes its reset at the third edge that sees the pin low.
   always @(negedge ring_clk) begin
-    if (ring_started) begin
+    if (ring_started && ring_edges_in_reset >= 3) begin
       if (ring_rst_n !== 1'b1) begin
         if (ring_out_frame !== 1'b0)
           fail(RING_OUT_FRAME, $sformatf("is %b in the ring reset", ring_out_frame));
