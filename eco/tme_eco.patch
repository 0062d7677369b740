diff --git a/rtl/tme_match.sv b/rtl/tme_match.sv
index f7706a8..67b0fa4 100644
--- a/rtl/tme_match.sv
+++ b/rtl/tme_match.sv
@@ -741,9 +741,10 @@ module tme_match
   end
 
   // a new receive whose bucket has receives waiting joins them, even on a hit
+  logic queue_hold;
   assign p4_join   = p4_valid_q & ~p4_op_q.probe & post_query_waiting & ~p4_taken;
   assign pull_go   = p4_pull & ~pull_again_valid_q & pull_ready;
-  assign p4_append = p4_join | (p4_valid_q & ~p4_hit_q & ~p4_convert & ~p4_taken & p4_queue);
+  assign p4_append = p4_join | (p4_valid_q & ~p4_hit_q & ~p4_convert & ~p4_taken & p4_queue & ~queue_hold);
   assign p4_resolve = p4_taken | p4_append | insert_go | pull_go;
 
   always_ff @(posedge clk) begin
@@ -832,6 +833,11 @@ module tme_match
     end
   end
 
+  // A new receive of a full bucket goes to the queue only once every older
+  // header of its bucket has passed C3, because such a header may still free
+  // a way, and in acceptance order the receive then finds room.
+  assign queue_hold = pull_hold_q & ~p4_op_q.probe;
+
   // pull: a repeated PULL goes first; the buffer-address write of a receive
   // waits for a first-packet hit's write
   assign p4_pull        = p4_valid_q & p4_hit_q & ~p4_join & ~c4_first_hit
diff --git a/tb/README.rst b/tb/README.rst
index b3a29bd..d1cc292 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -144,6 +144,22 @@ payload end taken after its vector cycle is printed. In the committed
 vectors that is only the header offered as the directed set's core reset
 ends, which is taken 3 cycles later (REQ-CK-04), and its payload.
 
+Receives behind a held header
+-----------------------------
+
+TC-MT-11 to TC-MT-13, TC-OV-09 and TC-OV-10 share one task. A case is
+reached when its receive is accepted while the header ahead of it, of the
+same bucket and accepted earlier, is still undecided, as the bench sees it
+at the ports: the header is in the reference's list of accepted headers
+without a decision in the receive's cycle. Each case prints a ``CASE`` line
+with both cycles and the header's decision cycle, and a case that is not
+reached fails the run. Each run prints a ``REACHED`` line with the count
+(44 in ``+test=tables``, 5 in ``+test=overflow``) and fails on a smaller
+one. The cases then check ``POSTS_QUEUED`` and every other counter, the
+receive's acceptance in its cycle (``post_ready``), and the decisions of
+the headers that take the bucket's entries afterwards, all against the
+reference.
+
 Runs
 ----
 
@@ -161,10 +177,10 @@ sign-off bench build), and the vector run takes 0.13 s.
      - TC-WL-01 to TC-WL-04
      - REQ-DM-02, REQ-MT-10, REQ-HI-03, DR-04, DR-12
    * - ``+test=tables``
-     - TC-MT-01 to TC-MT-10
-     - REQ-MT-01 to REQ-MT-05, REQ-MT-08, REQ-RG-06, DR-01, DR-03
+     - TC-MT-01 to TC-MT-13
+     - REQ-MT-01 to REQ-MT-05, REQ-MT-08, REQ-MT-09, REQ-RG-06, DR-01, DR-03
    * - ``+test=overflow``
-     - TC-OV-01 to TC-OV-08
+     - TC-OV-01 to TC-OV-10
      - REQ-MT-04, REQ-MT-06 to REQ-MT-08, REQ-PI-01, REQ-RS-06, DR-05
    * - ``+test=messages``
      - TC-RS-01 to TC-RS-17
@@ -258,6 +274,23 @@ Tests
        receive in the post lane, and a header behind it: the pulled data
        waits in C3 for the pull while the insert goes ahead, 4 to 10 cycles
        after an earlier insert
+   * - TC-MT-11
+     - REQ-RG-06, REQ-MT-06: a first packet that hits the oldest receive of
+       a full bucket stands in the header lane behind 4 to 8 first packets
+       that miss while responses are held, so that the full restart queue
+       holds the lane with the header in C3, C2 or C1, for one cycle or for
+       about 90; a receive of another key of the bucket accepted 1 to 3
+       cycles after the header is inserted and not counted as queued. In
+       three more cases a first packet of the receive's key accepted 8 to 10
+       cycles after the receive, while the header still stands, hits the
+       receive's entry
+   * - TC-MT-12
+     - REQ-RG-06, REQ-MT-09: the same header behind pulled data that waits
+       in C3 for the pull of a receive accepted with it, with and without
+       misses ahead, the receive 1 to 4 cycles after the header
+   * - TC-MT-13
+     - REQ-RG-06: the header ahead is a later packet of a placing message of
+       the bucket, which frees no way, so the receive is queued and counted
    * - TC-OV-01
      - DR-05: bucket 17 full, one more receive waits, a receive of another
        bucket pulls a stored header past it; freed ways admit the waiting one
@@ -290,6 +323,13 @@ Tests
        receive whose key hits a stored header is held; pulled data of that
        message accepted during the hold is dropped as out of state, and the
        receive pulls the header once a freed way makes room
+   * - TC-OV-09
+     - REQ-RG-06, REQ-PI-01: as TC-MT-11, with the receive in the skid buffer
+       behind six pulls that fill the pull queue while responses are held
+   * - TC-OV-10
+     - REQ-RG-06, REQ-MT-08: as TC-MT-11, with the receive held for room
+       behind eight waiting receives of another bucket, which a header behind
+       the held one admits
    * - TC-RS-01
      - unexpected header, late originals (eager and first) while restarted
        and pulling, PULL, pulled data, done, duplicates after done
diff --git a/tb/tme_tb_tests.svh b/tb/tme_tb_tests.svh
index 66bb154..4d5fd94 100644
--- a/tb/tme_tb_tests.svh
+++ b/tb/tme_tb_tests.svh
@@ -279,6 +279,149 @@
     wait_cycles(ref_model.race_cycles);
   endtask
 
+  // RECEIVES BEHIND A HELD HEADER
+  localparam int BEHIND_HIT = 0;        // a first packet that hits the bucket's oldest receive
+  localparam int BEHIND_PULL_WAIT = 1;  // the same, behind pulled data that waits in C3 for a pull
+  localparam int BEHIND_LATER = 2;      // a later packet of a placing message of the bucket
+  localparam int BEHIND_SKID = 3;       // as BEHIND_HIT, the receive behind a full pull queue in the skid buffer
+  localparam int BEHIND_ROOM = 4;       // as BEHIND_HIT, the receive held for room behind eight waiting receives
+
+  int behind_reached;
+
+  // A bucket is filled, then responses are held from t0 to t0 + hold_cycles while misses fill the restart queue, so
+  // that the header lane stands with the bucket's header behind them; a receive of another key of the bucket is
+  // accepted d cycles after that header, and a first packet of the receive's key late cycles after the receive.
+  // The case is reached when the receive is accepted while the header is undecided.
+  task automatic receive_behind_held_header(string name, int kind, int misses, int hold_cycles, int d, int late = 0);
+    key_t keys[PT_WAYS];
+    key_t waiting_keys[PT_WAYS];
+    key_t key;
+    key_t placing_key;
+    key_t pulled_key;
+    key_t waiting_key;
+    int pulled[6];
+    int placing;
+    int stored;
+    int freeing;
+    int meeting;
+    int miss;
+    int bucket;
+    int waiting_bucket;
+    int t0;
+    int t_header;
+    int t_receive;
+    packet_c held;
+    bucket = stim.next_bucket();
+    if (kind == BEHIND_LATER) begin
+      placing = stim.alloc_msg();
+      placing_key = stim.key_in_bucket(bucket);
+      stim.key_of[placing] = placing_key;
+      stim.post(placing_key, stim.random_addr());
+      drain();
+      stim.send(stim.make_header(placing, CLS_FIRST, 0, 32, 1 << 20, placing_key));
+      drain();
+    end
+    for (int i = 0; i < PT_WAYS; i++) begin
+      keys[i] = stim.key_in_bucket(bucket);
+      stim.post(keys[i], stim.random_addr());
+    end
+    if (kind == BEHIND_PULL_WAIT) begin
+      stored = stim.alloc_msg();
+      pulled_key = stim.key_in_bucket(stim.next_bucket());
+      stim.key_of[stored] = pulled_key;
+      stim.send(stim.make_header(stored, CLS_FIRST, 0, 32, 32, pulled_key));
+    end
+    if (kind == BEHIND_SKID) foreach (pulled[i]) begin
+      pulled[i] = stim.alloc_msg();
+      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
+      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
+    end
+    if (kind == BEHIND_ROOM) begin
+      waiting_bucket = stim.next_bucket();
+      for (int i = 0; i < PT_WAYS; i++) begin
+        waiting_keys[i] = stim.key_in_bucket(waiting_bucket);
+        stim.post(waiting_keys[i], stim.random_addr());
+      end
+      waiting_key = stim.key_in_bucket(waiting_bucket);
+      for (int i = 0; i < OVERFLOW_DEPTH; i++) stim.post(waiting_key, stim.random_addr());
+    end
+    drain();
+    if (kind == BEHIND_ROOM && ref_model.waiting.size() != OVERFLOW_DEPTH) fail("bench: overflow queue not full");
+
+    // HELD HEADER LANE
+    t0 = cyc + 8;
+    rsp_hold_until = t0 + hold_cycles;
+    for (int i = 0; i < misses; i++) begin
+      miss = stim.alloc_msg();
+      stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
+      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t0 + i, 1);
+    end
+    if (kind == BEHIND_SKID) foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i, 1);
+    t_header = t0 + misses;
+    if (kind == BEHIND_PULL_WAIT) begin
+      stim.post(pulled_key, stim.random_addr(), t_header, 1);
+      stim.send(stim.make_header(stored, CLS_PULLED, 0, 32, 32, pulled_key), t_header, 1);
+      t_header++;
+    end
+    if (kind == BEHIND_LATER) begin
+      freeing = placing;
+      stim.send(stim.make_header(placing, CLS_CONT, 1, 32, 1 << 20, placing_key), t_header, 1);
+    end
+    else begin
+      freeing = stim.alloc_msg();
+      stim.key_of[freeing] = keys[0];
+      stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t_header, 1);
+    end
+    t_receive = t_header + d;
+    key = stim.key_in_bucket(bucket);
+    stim.post(key, stim.random_addr(), t_receive, 1);
+    if (late > 0) begin
+      meeting = stim.alloc_msg();
+      stim.key_of[meeting] = key;
+      stim.send(stim.make_header(meeting, CLS_FIRST, 0, 32, 32, key), t_receive + late);
+    end
+    if (kind == BEHIND_ROOM) begin
+      miss = stim.alloc_msg();
+      stim.key_of[miss] = waiting_keys[0];
+      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, waiting_keys[0]), t_receive + 1);
+    end
+
+    // CASE REACHED
+    while (cyc < t_receive) @(negedge core_clk);
+    held = null;
+    foreach (ref_model.undecided[i])
+      if (ref_model.undecided[i].h.msg == freeing && ref_model.undecided[i].t_acc < t_receive) held = ref_model.undecided[i];
+    if (held == null)
+      fail($sformatf("bench: %s: the receive of cycle %0d found no undecided header of bucket %0d ahead of it", name,
+                     t_receive, bucket));
+    behind_reached++;
+    drain();
+    $display("CASE %s: receive accepted at cycle %0d into bucket %0d behind %s, decided at cycle %0d", name, t_receive,
+             bucket, held.text(), held.t_dec);
+    check_counters({name, " after a receive behind a held header"});
+
+    // CLEAN-UP
+    if (kind == BEHIND_ROOM)
+      while (ref_model.waiting.size() > 0 || ref_model.ptab[waiting_bucket].size() > 0) begin
+        miss = stim.alloc_msg();
+        stim.key_of[miss].src = ref_model.ptab[waiting_bucket][0].src;
+        stim.key_of[miss].tag = ref_model.ptab[waiting_bucket][0].tag;
+        stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]));
+        drain();
+        wait_cycles(ref_model.race_cycles + 8);
+      end
+    while (ref_model.waiting.size() > 0 || ref_model.ptab[bucket].size() > 0) begin
+      miss = stim.alloc_msg();
+      stim.key_of[miss].src = ref_model.ptab[bucket][0].src;
+      stim.key_of[miss].tag = ref_model.ptab[bucket][0].tag;
+      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]));
+      drain();
+      wait_cycles(ref_model.race_cycles + 8);
+    end
+    for (int m = 0; m < MESSAGES; m++)
+      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
+  endtask
+
   // Take the receives that earlier cases left in the posted table, one a bucket and round, before TC-MT-08 fills
   // every bucket. A leftover sends one of its receives to the overflow queue, and that receive's pull on re-entry
   // frees an unexpected way in a cycle the specification leaves open, which the stores that follow would race.
@@ -532,6 +675,31 @@
     // TC-MT-10: an insert while pulled data waits in C3 for the pull of a receive accepted with it
     for (int early = 4; early <= 10; early += 2) insert_during_pull_wait(early);
 
+    // TC-MT-11 (REQ-RG-06, REQ-MT-06): a first packet that frees a way of a full bucket stands in the header lane
+    // behind misses that fill the restart queue; a receive of the bucket accepted 1 to 3 cycles later is inserted
+    // and not counted, with the header held in C3, C2 or C1, for one cycle or for many
+    for (int misses = 4; misses <= 8; misses++)
+      for (int d = 1; d <= 3; d++) begin
+        receive_behind_held_header("TC-MT-11", BEHIND_HIT, misses, 100, d);
+        receive_behind_held_header("TC-MT-11", BEHIND_HIT, misses, misses + 2 + d, d);
+      end
+
+    // TC-MT-11: a first packet of the receive's key accepted 8 to 10 cycles after it, while the header that frees
+    // the way still stands, hits the receive's entry
+    for (int late = 8; late <= 10; late++) receive_behind_held_header("TC-MT-11", BEHIND_HIT, 6, 100, 1, late);
+
+    // TC-MT-12 (REQ-MT-09): the header that frees the way waits behind pulled data that waits in C3 for the pull
+    // of a receive accepted with it
+    for (int misses = 0; misses <= 5; misses += 5)
+      for (int d = 1; d <= 4; d++) receive_behind_held_header("TC-MT-12", BEHIND_PULL_WAIT, misses, 100, d);
+
+    // TC-MT-13: the header ahead is a later packet of a placing message of the bucket, which frees no way; the
+    // receive is queued and counted
+    for (int d = 1; d <= 3; d++) receive_behind_held_header("TC-MT-13", BEHIND_LATER, 5, 100, d);
+    $display("REACHED TC-MT-11 to TC-MT-13: %0d receives accepted behind an undecided header of their bucket",
+             behind_reached);
+    if (behind_reached != 44) fail("bench: TC-MT-11 to TC-MT-13 did not reach all 44 cases");
+
     // TC-MT-06: a header every cycle across many buckets, hits and misses mixed
     for (int i = 0; i < 40; i++) stim.post_key(stim.random_key());
     drain();
@@ -735,6 +903,17 @@
     // seen by headers; one of its key accepted while it is held, or 4 cycles after the decision that makes room,
     // meets it, and one 40 cycles after that decision hits its entry
     held_receives();
+
+    // TC-OV-09 (REQ-RG-06, REQ-PI-01): the receive behind a header that frees a way waits in the skid buffer while
+    // six pulls fill the pull queue behind held responses
+    for (int d = 1; d <= 3; d++) receive_behind_held_header("TC-OV-09", BEHIND_SKID, 6, 60, d);
+
+    // TC-OV-10 (REQ-RG-06, REQ-MT-08): the receive is held for room behind eight waiting receives of another
+    // bucket, which a header behind the held one admits
+    for (int d = 1; d <= 2; d++) receive_behind_held_header("TC-OV-10", BEHIND_ROOM, 5, 100, d);
+    $display("REACHED TC-OV-09 and TC-OV-10: %0d receives accepted behind an undecided header of their bucket",
+             behind_reached);
+    if (behind_reached != 5) fail("bench: TC-OV-09 and TC-OV-10 did not reach all 5 cases");
   endtask
 
   task automatic held_receives();
