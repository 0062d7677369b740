--- a/tb/tme_tb.sv
+++ b/tb/tme_tb.sv
@@ -765,6 +765,11 @@
   `include "tme_tb_tests.svh"
   `include "tme_tb_vectors.svh"
 
+  initial if ($test$plusargs("vcd")) begin
+    $dumpfile("trace.vcd");
+    $dumpvars(1, tme_tb.dut.u_match);
+  end
+
   // MAIN
   initial begin
     int mode;
@@ -862,6 +867,7 @@
       "resets": test_resets();
       "random": test_random();
       "vectors": test_vectors();
+      "behind": test_behind();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/tme_tb_tests.svh
+++ b/tb/tme_tb_tests.svh
@@ -2079,3 +2079,36 @@
     if (rewrite_seed) set_seed(8'h5A);
     check_counters("after a core reset");
   endtask
+
+  // One case of TC-MT-11 to TC-MT-13, TC-OV-09 and TC-OV-10 a run, by number (+case=N), with the bench's
+  // parameters; +case=-1 prints the count
+  task automatic test_behind();
+    int wanted;
+    int n;
+    set_seed(8'hA7);
+    stim.fresh_bucket = 3;
+    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
+    n = 0;
+    for (int misses = 4; misses <= 8; misses++)
+      for (int d = 1; d <= 3; d++) begin
+        if (n++ == wanted)
+          receive_behind_held_header($sformatf("TC-MT-11 misses=%0d hold=100 d=%0d", misses, d), BEHIND_HIT, misses, 100, d);
+        if (n++ == wanted)
+          receive_behind_held_header($sformatf("TC-MT-11 misses=%0d hold=%0d d=%0d", misses, misses + 2 + d, d), BEHIND_HIT,
+                                     misses, misses + 2 + d, d);
+      end
+    for (int late = 8; late <= 10; late++)
+      if (n++ == wanted)
+        receive_behind_held_header($sformatf("TC-MT-11 misses=6 hold=100 d=1 late=%0d", late), BEHIND_HIT, 6, 100, 1, late);
+    for (int misses = 0; misses <= 5; misses += 5)
+      for (int d = 1; d <= 4; d++)
+        if (n++ == wanted)
+          receive_behind_held_header($sformatf("TC-MT-12 misses=%0d hold=100 d=%0d", misses, d), BEHIND_PULL_WAIT, misses, 100, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_behind_held_header($sformatf("TC-MT-13 misses=5 hold=100 d=%0d", d), BEHIND_LATER, 5, 100, d);
+    for (int d = 1; d <= 3; d++)
+      if (n++ == wanted) receive_behind_held_header($sformatf("TC-OV-09 misses=6 hold=60 d=%0d", d), BEHIND_SKID, 6, 60, d);
+    for (int d = 1; d <= 2; d++)
+      if (n++ == wanted) receive_behind_held_header($sformatf("TC-OV-10 misses=5 hold=100 d=%0d", d), BEHIND_ROOM, 5, 100, d);
+    if (wanted < 0) $display("CASES %0d", n);
+  endtask
