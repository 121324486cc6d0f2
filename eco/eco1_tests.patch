Testbench runs of the detector's boundary rule: rpt_ready modes and lists of cases for case runs, and two bench runs that hold the boundary cases
diff --git a/design.json b/design.json
index 66b53d5..7fecfa1 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,9 @@
       "+test=reset_sweep +seed=7",
       "+test=sidelobe +seed=8",
       "+test=masked_antenna +seed=9",
-      "+test=root_values +seed=10"
+      "+test=root_values +seed=10",
+      "+test=boundary,boundary_five +ready=high +seed=11",
+      "+test=boundary_b,sidelobe_near +ready=toggle +seed=12"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
index b4f1815..e8aec7c 100644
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
@@ -1568,13 +1571,33 @@ module prach_tb;
     check_counters();
   endtask
 
-  // Any case of tests/cases by its name, every occasion in turn
-  task automatic test_case(string name);
+  // Any case of tests/cases by its name, every occasion in turn, with
+  // rpt_ready high, toggling or random as +ready= selects. Names joined by
+  // commas run one case after the other without a reset, so that one run
+  // can hold several short cases.
+  task automatic test_case(string names);
+    int first;
     watchdog_cycles = 3000000;
-    start_run(name, 8);
+    start_run("", 8);
     read_capability(1'b0);
-    ready_mode = READY_RANDOM;
-    run_case(ORDER_ROUND);
+    case (ready_name)
+      "high":   ready_mode = READY_HIGH;
+      "toggle": ready_mode = READY_TOGGLE;
+      "random": ready_mode = READY_RANDOM;
+      default:  fatal({"unknown rpt_ready mode ", ready_name});
+    endcase
+    note({"rpt_ready ", ready_name});
+
+    // Run each case in turn
+    first = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        if (i == first)
+          fatal({"empty case name in ", names});
+        load_case(names.substr(first, i - 1));
+        run_case(ORDER_ROUND);
+        first = i + 1;
+      end
     check_counters();
   endtask
 
