The occasion-end report carries the occasion's ANTENNA_MASK in bits 51:48: the sequencer hands the mask of the buffer in process to the detector, which writes it at the end report
--- a/rtl/prach.sv
+++ b/rtl/prach.sv
@@ -253,6 +253,7 @@
   logic         det_saturated;
   logic         det_last;
   logic         det_end_only;
+  logic [3:0]   det_antenna_mask;
   logic         det_busy;
   logic         det_rd_ce;
   logic [7:0]   det_rd_addr;
@@ -287,6 +288,7 @@
     .det_saturated     (det_saturated),
     .det_last          (det_last),
     .det_end_only      (det_end_only),
+    .det_antenna_mask  (det_antenna_mask),
     .det_busy          (det_busy),
     .det_rd_ce         (det_rd_ce),
     .det_rd_addr       (det_rd_addr),
@@ -309,6 +311,7 @@
     .det_saturated    (det_saturated),
     .det_last         (det_last),
     .det_end_only     (det_end_only),
+    .det_antenna_mask (det_antenna_mask),
     .det_busy         (det_busy),
     .det_rd_ce        (det_rd_ce),
     .det_rd_addr      (det_rd_addr),
--- a/rtl/prach_detector.sv
+++ b/rtl/prach_detector.sv
@@ -13,6 +13,7 @@
   input  logic         det_saturated,
   input  logic         det_last,
   input  logic         det_end_only,
+  input  logic [3:0]   det_antenna_mask,
   output logic         det_busy,
   output logic         det_rd_ce,
   output logic [7:0]   det_rd_addr,
@@ -639,7 +640,7 @@
       report_valid <= 1'b0;
       if (state == FINISH) begin
         report_valid    <= 1'b1;
-        report_data     <= {prach_pkg::REPORT_OCCASION_END, 3'b000, saturated, occasion, 4'h0,
+        report_data     <= {prach_pkg::REPORT_OCCASION_END, 3'b000, saturated, occasion, det_antenna_mask,
                             detection_count, 32'h0000_0000};
         detection_count <= '0;
       end else if (detection_valid) begin
--- a/rtl/prach_processor.sv
+++ b/rtl/prach_processor.sv
@@ -31,6 +31,7 @@
   output logic         det_saturated,
   output logic         det_last,
   output logic         det_end_only,
+  output logic [3:0]   det_antenna_mask,
   input  logic         det_busy,
   input  logic         det_rd_ce,
   input  logic [7:0]   det_rd_addr,
@@ -96,6 +97,7 @@
     .det_saturated        (det_saturated),
     .det_last             (det_last),
     .det_end_only         (det_end_only),
+    .det_antenna_mask     (det_antenna_mask),
     .det_busy             (det_busy)
   );
 
--- a/rtl/prach_sequencer.sv
+++ b/rtl/prach_sequencer.sv
@@ -50,6 +50,7 @@
   output logic        det_saturated,
   output logic        det_last,
   output logic        det_end_only,
+  output logic [3:0]  det_antenna_mask,
   input  logic        det_busy
 );
 
@@ -351,4 +352,8 @@
   assign det_last         = end_only || root_slot == last_root;
   assign det_end_only     = end_only;
 
+  // The stored mask of the occasion in process, for its end report
+  // The buffer stays owned, and processing_buffer stays put, until the detector is idle after the end report.
+  assign det_antenna_mask = settings.antenna_mask;
+
 endmodule
