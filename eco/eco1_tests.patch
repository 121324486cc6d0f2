Testbench runs of the detector's boundary rule: +ready= for case runs, and the boundary and boundary_b runs in the bench list
diff --git a/design.json b/design.json
index 66b53d5..c42912e 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,9 @@
       "+test=reset_sweep +seed=7",
       "+test=sidelobe +seed=8",
       "+test=masked_antenna +seed=9",
-      "+test=root_values +seed=10"
+      "+test=root_values +seed=10",
+      "+test=boundary +ready=high +seed=11",
+      "+test=boundary_b +ready=toggle +seed=12"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
index b4f1815..d451cbd 100644
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -124,6 +124,7 @@ module prach_tb;
 
   // Run settings
   string       test_name;
+  string       ready_name;
   int unsigned seed;
   longint      watchdog_cycles = 3000000;
   longint      core_cycle = 0;
@@ -176,6 +177,8 @@ module prach_tb;
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("ready=%s", ready_name))
+      ready_name = "random";
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 0.8138;
     random_state = {32'h9e37_79b9 ^ seed, 32'h7f4a_7c15 + seed};
@@ -1568,12 +1571,19 @@ module prach_tb;
     check_counters();
   endtask
 
-  // Any case of tests/cases by its name, every occasion in turn
+  // Any case of tests/cases by its name, every occasion in turn, with
+  // rpt_ready high, toggling or random as +ready= selects
   task automatic test_case(string name);
     watchdog_cycles = 3000000;
     start_run(name, 8);
     read_capability(1'b0);
-    ready_mode = READY_RANDOM;
+    case (ready_name)
+      "high":   ready_mode = READY_HIGH;
+      "toggle": ready_mode = READY_TOGGLE;
+      "random": ready_mode = READY_RANDOM;
+      default:  fatal({"unknown rpt_ready mode ", ready_name});
+    endcase
+    note({"rpt_ready ", ready_name});
     run_case(ORDER_ROUND);
     check_counters();
   endtask
