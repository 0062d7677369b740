--- a/tb/tme_tb.sv
+++ b/tb/tme_tb.sv
@@ -593,6 +593,7 @@
   task automatic check_counters(string when);
     int values[COUNTERS];
     read_counters(values);
+    $display("POSTS_QUEUED %s: read %0d, expected %0d", when, values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
     for (int i = 0; i < COUNTERS; i++)
       if (values[i] != ref_model.cnt[i])
         fail($sformatf("counter %s %s: read %0d, expected %0d", counter_name(i), when, values[i], ref_model.cnt[i]));
@@ -767,6 +768,12 @@
   `include "tme_tb_tests.svh"
   `include "tme_tb_vectors.svh"
 
+  initial if ($test$plusargs("vcd")) begin
+    $dumpfile("trace.vcd");
+    $dumpvars(1, tme_tb.dut.u_match);
+    $dumpvars(1, tme_tb.dut.u_post_in);
+  end
+
   // MAIN
   initial begin
     int mode;
@@ -864,6 +871,7 @@
       "resets": test_resets();
       "random": test_random();
       "vectors": test_vectors();
+      "join": test_join();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/tme_tb_tests.svh
+++ b/tb/tme_tb_tests.svh
@@ -2593,3 +2593,57 @@
     if (rewrite_seed) set_seed(8'h5A);
     check_counters("after a core reset");
   endtask
+
+  // One case of TC-MT-14 to TC-MT-20 and TC-OV-11 to TC-OV-14 a run, by number (+case=N), with the bench's
+  // parameters; +case=-1 prints the count
+  task automatic test_join();
+    int wanted;
+    int n;
+    set_seed(8'hA7);
+    stim.fresh_bucket = 3;
+    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
+    n = 0;
+    for (int misses = 6; misses <= 8; misses++)
+      for (int d = 1; d <= 3; d++)
+        if (n++ == wanted)
+          receive_joining_waiting($sformatf("TC-MT-14 misses=%0d d=%0d", misses, d), JOIN_RESTART, ORDER_PLAIN, misses, d);
+    for (int late = 30; late <= 70; late += 20)
+      if (n++ == wanted)
+        receive_joining_waiting($sformatf("TC-MT-14 misses=6 d=1 late=%0d", late), JOIN_RESTART, ORDER_PLAIN, 6, 1, late);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_joining_waiting($sformatf("TC-MT-15 d=%0d", d), JOIN_PULL_WAIT, ORDER_PLAIN, 0, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_joining_waiting($sformatf("TC-MT-16 duplicates=10 d=%0d", d), JOIN_ACK, ORDER_PLAIN, 10, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_joining_waiting($sformatf("TC-MT-17 d=%0d", d), JOIN_PULL_AGAIN, ORDER_PLAIN, 1, d);
+    for (int misses = 6; misses <= 8; misses++)
+      for (int d = 1; d <= 3; d++) begin
+        if (n++ == wanted)
+          receive_joining_waiting($sformatf("TC-MT-18 misses=%0d d=%0d", misses, d), JOIN_RESTART, ORDER_AFTER, misses, d);
+        if (n++ == wanted)
+          receive_joining_waiting($sformatf("TC-MT-18 misses=%0d d=%0d first packet after the receive", misses, d),
+                                  JOIN_RESTART, ORDER_AFTER_RECEIVE, misses, d);
+      end
+    for (int misses = 6; misses <= 8; misses++)
+      if (n++ == wanted)
+        receive_joining_waiting($sformatf("TC-MT-19 misses=%0d d=1", misses), JOIN_RESTART, ORDER_LATER, misses, 1);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted)
+        receive_behind_held_header($sformatf("TC-MT-20 misses=9 d=%0d", d), BEHIND_HIT, 9, 100, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_joining_waiting($sformatf("TC-OV-11 both d=%0d", d), JOIN_RESTART, ORDER_TWO_BOTH, 6, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_joining_waiting($sformatf("TC-OV-11 one d=%0d", d), JOIN_RESTART, ORDER_TWO_ONE, 6, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_joining_waiting($sformatf("TC-OV-12 d=%0d", d), JOIN_RESTART, ORDER_QUEUE_FULL, 6, d);
+    for (int d = 1; d <= 2; d++) begin
+      if (n++ == wanted) hold_before_pull_wait($sformatf("TC-OV-13 itself d=%0d", d), 0, d);
+      if (n++ == wanted) hold_before_pull_wait($sformatf("TC-OV-13 behind d=%0d", d), 1, d);
+    end
+    for (int pulls = 6; pulls <= 8; pulls += 2)
+      for (int d = 1; d <= 2; d++)
+        if (n++ == wanted) hold_for_blocked_recheck($sformatf("TC-OV-14 pulls=%0d d=%0d", pulls, d), pulls, d);
+    if (n++ == wanted) receives_beside_waiting("TC-OV-15 receives=2", 2);
+    if (n++ == wanted) receives_beside_waiting("TC-OV-15 receives=4", 4);
+    if (wanted < 0) $display("CASES %0d", n);
+  endtask
