Testbench of the occasion-end report's antenna mask: end reports expected with the mask written for their occasion, and two bench runs, end_mask (masks back to back, rpt_ready stalls, a zero-work occasion on two antennas followed at once by an empty one) and end_mask_reset (a zero-work occasion on four antennas followed at once by a short one, whose end report waits in the queue at a core reset), with the sidelobe, masked_antenna and root_values cases in one run to keep twelve
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,11 +84,11 @@
       "+test=report_once +seed=5",
       "+test=reset_core +seed=6",
       "+test=reset_sweep +seed=7",
-      "+test=sidelobe +seed=8",
-      "+test=masked_antenna +seed=9",
-      "+test=root_values +seed=10",
+      "+test=sidelobe,masked_antenna,root_values +seed=8",
       "+test=boundary,boundary_five +ready=high +seed=11",
-      "+test=boundary_b,sidelobe_near +ready=toggle +seed=12"
+      "+test=boundary_b,sidelobe_near +ready=toggle +seed=12",
+      "+test=end_mask +seed=13",
+      "+test=end_mask_reset +seed=14"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -45,6 +45,16 @@
   // capture and is ignored, so the next occasion waits this long.
   localparam int CAPTURE_SETTLE = 1000;
 
+  // The capture ends at most this long after its last needed sample.
+  localparam int CAPTURE_END = 320;
+
+  // Earliest strobe that the block accepts after a zero-work capture on
+  // antennas 0 and 2, and on all four, counted from the last needed sample
+  // in round order. The specification bounds it only by CAPTURE_END, so
+  // these were found at the ports with single strobes on release 1.4.
+  localparam int ZERO_WORK_ACCEPT_TWO = 143;
+  localparam int ZERO_WORK_ACCEPT_FOUR = 255;
+
   // A commit is armed within 20 ring cycles of its seventh byte.
   localparam int ARM_RING_CYCLES = 21;
 
@@ -320,6 +330,7 @@
   int          sample_count [0:3];
   longint      last_needed_cycle = 0;
   longint      next_strobe_cycle = 0;
+  longint      strobe_cycle = 0;
 
   function automatic logic [31:0] xorshift(logic [31:0] state);
     state = state ^ (state << 13);
@@ -492,11 +503,14 @@
       drive_idle();
       strobe_main <= 1'b1;
       last_needed_cycle = core_cycle + 1;
+      strobe_cycle = core_cycle + 1;
     end
     while (!done) begin
       @(negedge core_clk);
       strobe = (cycle_index == 0) || (repeat_strobe && cycle_index == 1)
                || (cycle_index == early_cycle);
+      if (cycle_index == 0)
+        strobe_cycle = core_cycle + 1;
       stream = -1;
 
       // Choose the stream of this cycle
@@ -601,6 +615,8 @@
   int          count_lost = 0;
   int          received_count = 0;
   longint      end_report_cycle = 0;
+  longint      end_report_cycles [0:63];
+  longint      strobe_cycles [0:63];
   bit          print_reports = 1'b1;
 
   function automatic void expect_report(logic [63:0] report);
@@ -613,11 +629,22 @@
     end
   endfunction
 
+  // The end report carries the mask written for the occasion. The cases
+  // made before release 1.4 have 0 there, so put the mask in; a case that
+  // already holds a mask must hold the same one.
   function automatic void expect_occasion(int occasion);
     logic [63:0] report;
+    logic [3:0]  mask;
+    mask = 4'(case_field(occasion, 5));
     for (int i = 0; i < occasion_report_count[occasion]; i++) begin
       report = expected_words[occasion_first_report[occasion] + i];
       report[57:52] = 6'(occasion_number);
+      if (report[63:62] == 2'b10) begin
+        if (report[51:48] != 4'h0 && report[51:48] != mask)
+          report_error($sformatf("occasion %0d: end report %h of the case, mask %h written", occasion,
+                                 report, mask));
+        report[51:48] = mask;
+      end
       expect_report(report);
     end
     occasion_number++;
@@ -683,8 +710,10 @@
         else
           report_error($sformatf("report %h carries flag %0d with no event", report, 59 + f));
       end
-    if (report[63:62] == 2'b10)
+    if (report[63:62] == 2'b10) begin
       end_report_cycle = core_cycle + 1;
+      end_report_cycles[report[57:52]] = core_cycle + 1;
+    end
     if (expected_head == expected_tail) begin
       report_error($sformatf("unexpected report %h", report));
       return;
@@ -1080,12 +1109,15 @@
 
   // Run an occasion of the case from its strobe
   task automatic run_occasion(int occasion, int order, int early_cycle, bit repeat_strobe);
+    int number;
     wait_until_cycle(next_strobe_cycle);
     note($sformatf("occasion %0d of the case starts, number %0d, mask %h, %0d samples a stream",
                    occasion, occasion_number, case_field(occasion, 5) & 32'hf,
                    case_field(occasion, 30)));
+    number = occasion_number % 64;
     expect_occasion(occasion);
     drive_occasion(occasion, order, -1, early_cycle, repeat_strobe);
+    strobe_cycles[number] = strobe_cycle;
     next_strobe_cycle = last_needed_cycle + CAPTURE_SETTLE;
     note($sformatf("occasion %0d of the case sent, last needed sample at cycle %0d", occasion,
                    last_needed_cycle));
@@ -1601,6 +1633,225 @@
     check_counters();
   endtask
 
+  // Check that an occasion's end report left after the given cycle
+  function automatic void expect_end_after(int number, longint cycle, string event_name);
+    note($sformatf("end report of occasion %0d at cycle %0d, %s at cycle %0d", number,
+                   end_report_cycles[number], event_name, cycle));
+    if (end_report_cycles[number] <= cycle)
+      report_error($sformatf("end report of occasion %0d left at cycle %0d, before %s at cycle %0d",
+                             number, end_report_cycles[number], event_name, cycle));
+  endfunction
+
+  // Strobe an occasion in the given cycle after the last needed sample of
+  // the one before. A guard strobe in the cycle before is ignored, or taken
+  // if the capture ended a cycle sooner, and then the planned one is ignored.
+  task automatic run_occasion_at(int occasion, int offset);
+    longint target;
+    int     number;
+    target = last_needed_cycle + offset;
+    wait_until_cycle(target - 2);
+    if (core_cycle != target - 2)
+      report_error($sformatf("occasion %0d: cycle %0d passed before its strobe", occasion, target));
+    note($sformatf("occasion %0d of the case strobed %0d cycles after the last needed sample, number %0d, mask %h",
+                   occasion, offset, occasion_number, case_field(occasion, 5) & 32'hf));
+    strobe_extra <= 1'b1;
+    count_ignored++;
+    note_event(FLAG_IGNORED);
+    number = occasion_number % 64;
+    expect_occasion(occasion);
+    fork
+      drive_occasion(occasion, ORDER_ROUND, -1, -1, 1'b0);
+      begin
+        @(negedge core_clk);
+        strobe_extra <= 1'b0;
+      end
+    join
+    if (strobe_cycle != target)
+      report_error($sformatf("occasion %0d strobed at cycle %0d, not %0d", occasion, strobe_cycle, target));
+    strobe_cycles[number] = strobe_cycle;
+    next_strobe_cycle = last_needed_cycle + CAPTURE_SETTLE;
+  endtask
+
+  // Check that an end report is presented now and carries the given mask
+  function automatic void expect_waiting_end(logic [3:0] mask);
+    if (rpt_valid !== 1'b1 || rpt_data[63:62] !== 2'b10 || rpt_data[51:48] !== mask)
+      report_error($sformatf("no end report with mask %h waits: rpt_valid %b, rpt_data %h", mask, rpt_valid,
+                             rpt_data));
+    else
+      note($sformatf("end report %h waits with rpt_ready low", rpt_data));
+  endfunction
+
+  // Occasions back to back with masks 0x1, 0x2, 0x8, 0 and 0x4, the last
+  // with ROOT_COUNT 0. Each end report leaves after a later set was armed,
+  // so that only the mask stored with its occasion gives the right field.
+  // Then a zero-work occasion on antennas 0 and 2, followed at once by an
+  // empty one. Each occasion with work has one antenna, to keep the run short
+  // at gate level; the four-antenna zero-work occasion and the core reset
+  // are in end_mask_reset.
+  task automatic test_end_mask();
+    longint armed_cycle;
+    longint processing_end;
+    watchdog_cycles = 2000000;
+    start_run("end_mask", 8);
+    if (case_occasions != 6)
+      fatal("end_mask needs six occasions");
+    read_capability(1'b0);
+    ready_mode = READY_HIGH;
+    configure(0);
+    wait_armed();
+
+    // Stage set 1 during occasion 0's capture and commit it during its processing
+    fork
+      run_occasion(0, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        write_configuration(1, 0);
+        check_registers();
+      end
+    join
+    wait_until_cycle(last_needed_cycle + CAPTURE_END + 80);
+    note("set 1 committed while occasion 0 is processed");
+    commit();
+    wait_armed();
+    armed_cycle = core_cycle;
+
+    // Strobe occasion 1 while occasion 0 is processed, and arm set 2 during its capture
+    fork
+      run_occasion(1, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        configure(2);
+        wait_armed();
+      end
+    join
+    expect_end_after(0, strobe_cycles[1], "the strobe of occasion 1");
+    expect_end_after(0, armed_cycle, "the commit of set 1");
+
+    // Occasion 2 on antenna 3 with set 3 (no antenna) armed during its capture
+    fork
+      run_occasion(2, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        configure(3);
+        wait_armed();
+      end
+    join
+    expect_end_after(1, strobe_cycles[2], "the strobe of occasion 2");
+    note("rpt_ready held low");
+    ready_mode = READY_LOW;
+    processing_end = last_needed_cycle + processing_budget(2);
+
+    // Strobe occasion 3 while occasion 2 is processed, then arm set 4 while both reports wait;
+    // occasion 2's end report heads the queue
+    run_occasion(3, ORDER_ROUND, -1, 1'b0);
+    configure(4);
+    wait_armed();
+    wait_until_cycle(processing_end);
+    expect_waiting_end(4'h8);
+
+    // Occasion 4 with ROOT_COUNT 0; release rpt_ready during its capture
+    fork
+      run_occasion(4, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        note("rpt_ready toggles; a set with mask 0xB armed and never strobed");
+        ready_mode = READY_TOGGLE;
+        ring_write(ADDR_ANTENNA_MASK, 32'hb);
+        commit();
+        wait_armed();
+        armed_cycle = core_cycle;
+      end
+    join
+    wait_reports(OCCASION_BUDGET + 20000);
+    expect_end_after(4, armed_cycle, "the commit of mask 0xB");
+    expect_end_after(2, strobe_cycles[3], "the strobe of occasion 3");
+    expect_end_after(2, strobe_cycles[4], "the strobe of occasion 4");
+    expect_end_after(3, strobe_cycles[4], "the strobe of occasion 4");
+    check_counters();
+
+    // Zero-work occasion on antennas 0 and 2, then an empty one, whose buffer is full at once
+    note("zero-work occasion with mask 0x5, then an empty occasion at once");
+    ready_mode = READY_HIGH;
+    configure(5);
+    wait_armed();
+    next_strobe_cycle = core_cycle;
+    fork
+      run_occasion(5, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        configure(3);
+        wait_armed();
+      end
+    join
+    run_occasion_at(3, ZERO_WORK_ACCEPT_TWO);
+    wait_reports(20000);
+    expect_end_after(5, strobe_cycles[6], "the strobe of occasion 6");
+    check_counters();
+  endtask
+
+  // A zero-work occasion on four antennas, then one on antenna 3 at the first
+  // cycle that the block takes. The second one's end report is held in the
+  // queue, and the core is reset; the first set after the reset has mask 0x9
+  // and a detection, and an empty occasion follows.
+  task automatic test_end_mask_reset();
+    watchdog_cycles = 2000000;
+    start_run("end_mask/reset", 8);
+    if (case_occasions != 2)
+      fatal("end_mask/reset needs two occasions");
+    read_capability(1'b0);
+    ready_mode = READY_HIGH;
+    configure(0);
+    wait_armed();
+
+    // Zero-work occasion on four antennas, then one on antenna 3 at the first cycle it is taken
+    note("zero-work occasion with mask 0xF, then ROOT_COUNT 0 with mask 0x8 at once");
+    next_strobe_cycle = core_cycle;
+    fork
+      run_occasion(0, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        configure(1);
+        wait_armed();
+      end
+    join
+    fork
+      run_occasion_at(1, ZERO_WORK_ACCEPT_FOUR);
+      begin
+        wait_core(2000);
+        note("rpt_ready held low");
+        ready_mode = READY_LOW;
+      end
+    join
+    expect_end_after(0, strobe_cycles[1], "the strobe of occasion 1");
+
+    // Hold the end report with mask 0x8 in the queue and commit the first set after the reset
+    note("end report held in the queue, then a core reset");
+    wait_until_cycle(last_needed_cycle + CAPTURE_SETTLE);
+    load_case("end_mask/after_reset");
+    if (case_occasions != 2)
+      fatal("end_mask/after_reset needs two occasions");
+    configure(0);
+    wait_armed();
+    expect_waiting_end(4'h8);
+    pulse_core_reset(4);
+    ready_mode = READY_RANDOM;
+    wait_ring(RESET_FETCH_RING_CYCLES);
+
+    // The fetched set with mask 0x9, then an empty occasion
+    next_strobe_cycle = core_cycle;
+    fork
+      run_occasion(0, ORDER_ROUND, -1, 1'b0);
+      begin
+        wait_core(2000);
+        configure(1);
+        wait_armed();
+      end
+    join
+    run_occasion(1, ORDER_ROUND, -1, 1'b0);
+    wait_reports(OCCASION_BUDGET + 20000);
+    check_counters();
+  endtask
+
   // Stimulus builder on a made-up case, against values worked out by hand
   task automatic test_stimulus();
     logic [31:0] word;
@@ -1682,6 +1933,8 @@
       "reset_core":   test_reset_core();
       "reset_sweep":  test_reset_sweep();
       "stimulus":     test_stimulus();
+      "end_mask":     test_end_mask();
+      "end_mask_reset": test_end_mask_reset();
       default:        test_case(test_name);
     endcase
     wait_core(2000);
