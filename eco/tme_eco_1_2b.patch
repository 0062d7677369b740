diff --git a/rtl/tme.sv b/rtl/tme.sv
index 576c87f..0a2b666 100644
--- a/rtl/tme.sv
+++ b/rtl/tme.sv
@@ -115,6 +115,9 @@ module tme
   logic                        post_p0_late;
   logic                        post_probe_pull;
   logic                        post_probe_pull_way;
+  logic                        post_probe_insert;
+  logic [BUCKET_BITS-1:0]      post_probe_insert_bucket;
+  logic [PT_WAYS-1:0]          post_probe_insert_free;
   logic [PT_WAYS-1:0]          post_p0_freed;
   logic [BUCKET_BITS-1:0] post_query_bucket;
   logic                   post_query_probe;
@@ -253,6 +256,9 @@ module tme
     .post_p0_late      (post_p0_late),
     .post_probe_pull   (post_probe_pull),
     .post_probe_pull_way (post_probe_pull_way),
+    .post_probe_insert (post_probe_insert),
+    .post_probe_insert_bucket (post_probe_insert_bucket),
+    .post_probe_insert_free (post_probe_insert_free),
     .post_p0_freed     (post_p0_freed),
     .post_query_bucket (post_query_bucket),
     .post_query_probe  (post_query_probe),
@@ -296,6 +302,9 @@ module tme
     .post_p0_late      (post_p0_late),
     .post_probe_pull   (post_probe_pull),
     .post_probe_pull_way (post_probe_pull_way),
+    .post_probe_insert (post_probe_insert),
+    .post_probe_insert_bucket (post_probe_insert_bucket),
+    .post_probe_insert_free (post_probe_insert_free),
     .post_p0_freed     (post_p0_freed),
     .post_query_bucket (post_query_bucket),
     .post_query_probe  (post_query_probe),
diff --git a/rtl/tme_match.sv b/rtl/tme_match.sv
index 73df1e8..ace9e06 100644
--- a/rtl/tme_match.sv
+++ b/rtl/tme_match.sv
@@ -33,6 +33,9 @@ module tme_match
   input  logic                   post_p0_late,
   output logic                   post_probe_pull,
   output logic                   post_probe_pull_way,
+  output logic                   post_probe_insert,
+  output logic [BUCKET_BITS-1:0] post_probe_insert_bucket,
+  output logic [PT_WAYS-1:0]     post_probe_insert_free,
   input  logic [PT_WAYS-1:0]          post_p0_freed,
   output logic [BUCKET_BITS-1:0] post_query_bucket,
   output logic                   post_query_probe,
@@ -1000,9 +1003,14 @@ module tme_match
   // acceptance order that receive still waited when the new one came, so the
   // new receive joined it and counts. Each stage from the skid buffer to P3
   // keeps the unexpected ways of its bucket that a later header stored, and
-  // a flag set when a waiting receive pulls from one of them. A new receive
-  // with the flag counts when it is inserted or pulls at once, as the queue
-  // would let it.
+  // a flag set when a waiting receive pulls from one of them. The flag is
+  // also set when a waiting receive is inserted while every free way of the
+  // bucket was freed by a later header, since that receive too still waited
+  // in acceptance order. A free way that no later header freed was free when
+  // the new receive came, so the waiting receive had left by then. A new
+  // receive with the flag counts when it is inserted or pulls at once, as the
+  // queue would let it. The insert is registered and sets the flag one cycle
+  // later, from registers only, to keep P4's insert decision off the flags.
   function automatic logic [UX_WAYS-1:0] stored_later(input logic [BUCKET_BITS-1:0] bucket,
                                                       input logic [SEQ_BITS-1:0] hseq,
                                                       input logic store,
@@ -1020,6 +1028,14 @@ module tme_match
     return pull & (pull_bucket == bucket) & stored[pull_way];
   endfunction
 
+  function automatic logic inserted_later(input logic [BUCKET_BITS-1:0] bucket,
+                                          input logic [PT_WAYS-1:0] freed,
+                                          input logic insert,
+                                          input logic [BUCKET_BITS-1:0] insert_bucket,
+                                          input logic [PT_WAYS-1:0] insert_free);
+    return insert & (insert_bucket == bucket) & ~(|(insert_free & ~freed));
+  endfunction
+
   logic [UX_WAYS-1:0] p1_stored_q;
   logic [UX_WAYS-1:0] p2_stored_q;
   logic [UX_WAYS-1:0] p3_stored_q;
@@ -1035,10 +1051,32 @@ module tme_match
   logic               p1_late_now;
   logic               p2_late_now;
   logic               p3_late_now;
+  logic               insert_probe_q;       // a waiting receive was inserted
+  logic [PT_WAYS-1:0] insert_free_q;        // free ways of the P4 bucket
 
   assign post_probe_pull     = pull_go & p4_op_q.probe;
   assign post_probe_pull_way = p4_way_q;
 
+  // LATE FLAG BY INSERT
+  // The freed ways of an entry one cycle after the insert hold those freed
+  // in the insert's own cycle. An entry written in that cycle has none, so
+  // a receive accepted with the insert never takes the flag.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      insert_probe_q <= 1'b0;
+    end else begin
+      insert_probe_q <= insert_go & p4_op_q.probe;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    insert_free_q <= ~p4_pt_valid;
+  end
+
+  assign post_probe_insert        = insert_probe_q;
+  assign post_probe_insert_bucket = fi_bucket_q;
+  assign post_probe_insert_free   = insert_free_q;
+
   always_comb begin
     for (int i = 0; i < 2; i++) begin
       post_skid_stored[i] = stored_later(post_skid_bucket[i], post_skid_hseq[i], c4_store, c4_op_q.bucket,
@@ -1054,12 +1092,21 @@ module tme_match
                                       c4_op_q.seq, c4_ux_way_q);
   assign p3_stored_now = stored_later(p3_op_q.bucket, p3_op_q.hseq, c4_store, c4_op_q.bucket,
                                       c4_op_q.seq, c4_ux_way_q);
-  assign p0_late_now   = pulled_later(post_p0_op.bucket, post_p0_stored, post_probe_pull, p4_op_q.bucket, p4_way_q);
-  assign p1_late_now   = pulled_later(p1_op_q.bucket, p1_stored_q, post_probe_pull, p4_op_q.bucket, p4_way_q);
-  assign p2_late_now   = pulled_later(p2_op_q.bucket, p2_stored_q, post_probe_pull, p4_op_q.bucket, p4_way_q);
-  assign p3_late_now   = pulled_later(p3_op_q.bucket, p3_stored_q, post_probe_pull, p4_op_q.bucket, p4_way_q);
-
-  // P4 keeps the flag alone, since no waiting receive pulls while a new receive stands there
+  assign p0_late_now   = pulled_later(post_p0_op.bucket, post_p0_stored, post_probe_pull, p4_op_q.bucket, p4_way_q)
+                       | inserted_later(post_p0_op.bucket, post_p0_freed, post_probe_insert,
+                                        post_probe_insert_bucket, post_probe_insert_free);
+  assign p1_late_now   = pulled_later(p1_op_q.bucket, p1_stored_q, post_probe_pull, p4_op_q.bucket, p4_way_q)
+                       | inserted_later(p1_op_q.bucket, p1_freed_q, post_probe_insert,
+                                        post_probe_insert_bucket, post_probe_insert_free);
+  assign p2_late_now   = pulled_later(p2_op_q.bucket, p2_stored_q, post_probe_pull, p4_op_q.bucket, p4_way_q)
+                       | inserted_later(p2_op_q.bucket, p2_freed_q, post_probe_insert,
+                                        post_probe_insert_bucket, post_probe_insert_free);
+  assign p3_late_now   = pulled_later(p3_op_q.bucket, p3_stored_q, post_probe_pull, p4_op_q.bucket, p4_way_q)
+                       | inserted_later(p3_op_q.bucket, p3_freed_q, post_probe_insert,
+                                        post_probe_insert_bucket, post_probe_insert_free);
+
+  // P4 keeps the flag alone: no waiting receive pulls while a new receive
+  // stands there, and P4 is empty in the cycle after an insert
   always_ff @(posedge clk) begin
     if (post_p0_take) begin
       p1_stored_q <= post_p0_stored | p0_stored_now;
diff --git a/rtl/tme_post_in.sv b/rtl/tme_post_in.sv
index a890805..5258ccd 100644
--- a/rtl/tme_post_in.sv
+++ b/rtl/tme_post_in.sv
@@ -35,6 +35,9 @@ module tme_post_in
   output logic                        post_p0_late,
   input  logic                        post_probe_pull,
   input  logic                        post_probe_pull_way,
+  input  logic                        post_probe_insert,
+  input  logic [BUCKET_BITS-1:0]      post_probe_insert_bucket,
+  input  logic [PT_WAYS-1:0]          post_probe_insert_free,
   output logic [PT_WAYS-1:0]          post_p0_freed,
 
   // WAITING RECEIVES OF THE BUCKET IN P4
@@ -164,7 +167,7 @@ module tme_post_in
   post_op_t   skid_q [SKID_DEPTH];
   logic [PT_WAYS-1:0] skid_freed_q [SKID_DEPTH];   // ways of its bucket freed by later headers
   logic [UX_WAYS-1:0] skid_stored_q [SKID_DEPTH];  // unexpected ways of its bucket stored by later headers
-  logic               skid_late_q [SKID_DEPTH];    // a waiting receive pulled from one of them
+  logic               skid_late_q [SKID_DEPTH];    // a waiting receive pulled from one of them or took a freed way
   logic [1:0] skid_count_q;
   logic       skid_wr_q;
   logic       skid_rd_q;
@@ -239,7 +242,9 @@ module tme_post_in
         skid_freed_q[i]  <= skid_freed_q[i] | post_skid_freed[i];
         skid_stored_q[i] <= skid_stored_q[i] | post_skid_stored[i];
         skid_late_q[i]   <= skid_late_q[i] | (post_probe_pull & (post_query_bucket == skid_q[i].bucket)
-                                              & skid_stored_q[i][post_probe_pull_way]);
+                                              & skid_stored_q[i][post_probe_pull_way])
+                                           | (post_probe_insert & (post_probe_insert_bucket == skid_q[i].bucket)
+                                              & ~(|(post_probe_insert_free & ~skid_freed_q[i])));
       end
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index 7af0109..e4793c8 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -204,6 +204,26 @@ bucket would be full without the ways that waiting receives freed in the last
 matches a PULL seen at the port with the next PULL in order before it looks
 for a floating PULL of the same message, which has the same word.
 
+TC-OV-16 starts from a full bucket with one receive waiting and a stored
+first packet of another key of the bucket. Ten receives of other buckets pull
+stored headers while responses are held, which fills the pull queue and the
+post lane, and a receive of the stored key is accepted as the second entry of
+the skid buffer. A first packet that hits the bucket's oldest receive is
+accepted 1 to 3 cycles after it and frees a way while the lane stands, so the
+waiting receive's recheck enters the lane ahead of the receive and is
+inserted into that way. The receive then pulls the stored header with no
+receive waiting, and it is counted in ``POSTS_QUEUED`` because in acceptance
+order it joined the waiting receive. In three more cases a first packet that
+hits the bucket's last receive is accepted one cycle before the receive, so
+the waiting receive is admitted ahead of the receive in acceptance order and
+the receive is not counted, although the recheck still takes the lower way,
+the one freed later. A case is reached when ``post_ready``
+stays low from the cycle after the receive until the twelfth cycle after the
+first packet, the first packet is decided in that time, and the PULL of the
+stored header leaves after the hold of the responses. Each run prints a
+``REACHED`` line and fails on a count below 6. The cases check the counters,
+then take the bucket's receives with first packets in posting order.
+
 Runs
 ----
 
@@ -225,7 +245,7 @@ sign-off bench build), and the vector run takes 0.13 s.
      - REQ-MT-01 to REQ-MT-05, REQ-MT-08, REQ-MT-09, REQ-PI-01, REQ-RG-06,
        DR-01, DR-03
    * - ``+test=overflow``
-     - TC-OV-01 to TC-OV-15
+     - TC-OV-01 to TC-OV-16
      - REQ-MT-04, REQ-MT-06 to REQ-MT-08, REQ-PI-01, REQ-RS-06, DR-05
    * - ``+test=messages``
      - TC-RS-01 to TC-RS-17
@@ -440,6 +460,14 @@ Tests
      - REQ-PI-01: two and four receives of other buckets that pull stored
        headers, offered back to back while a receive waits in the overflow
        queue, each taken in its planned cycle
+   * - TC-OV-16
+     - REQ-RG-06, REQ-MT-06: a full bucket with one receive waiting; a
+       receive of a stored header's key waits in the skid buffer behind ten
+       pulls and a full pull queue, and a first packet accepted 1 to 3 cycles
+       after it frees the way that the waiting receive's recheck takes. The
+       receive pulls the stored header and is counted as queued. With a first
+       packet that frees the bucket's last way one cycle before the receive,
+       the waiting receive is admitted first and the receive is not counted
    * - TC-RS-01
      - unexpected header, late originals (eager and first) while restarted
        and pulling, PULL, pulled data, done, duplicates after done
diff --git a/tb/tme_tb_tests.svh b/tb/tme_tb_tests.svh
index e957e34..e539b25 100644
--- a/tb/tme_tb_tests.svh
+++ b/tb/tme_tb_tests.svh
@@ -973,6 +973,98 @@
     for (int i = 0; i < pulls; i++) finish_message(pulled[i]);
   endtask
 
+  // A full bucket has a receive waiting and a stored first packet of another key. Ten receives of other buckets pull
+  // while responses are held, which fills the pull queue and the lane, and a receive of the stored key is accepted
+  // as the second entry of the skid buffer. A header accepted d cycles after it frees a way while the lane stands.
+  // The waiting receive's recheck enters the lane first and is inserted into that way, so the receive finds no
+  // receive waiting when it pulls the stored header. In acceptance order it joined the waiting receive. With
+  // earlier set, a first packet that hits the bucket's last receive is accepted one cycle before the receive and
+  // admits the waiting receive in acceptance order, so the receive does not join, although the recheck is still
+  // inserted into the lower way, the one freed later.
+  int late_way_reached;
+
+  task automatic late_way_recheck(string name, int d, bit earlier = 0);
+    key_t keys[PT_WAYS];
+    key_t key;
+    int pulled[10];
+    int stored;
+    int freeing;
+    int admitting;
+    int bucket;
+    int t0;
+    int t_receive;
+    int t_header;
+    int t_ready;
+    packet_c header;
+
+    // FULL BUCKET, WAITING RECEIVE, STORED HEADER
+    bucket = empty_bucket();
+    for (int i = 0; i < PT_WAYS; i++) begin
+      keys[i] = stim.key_in_bucket(bucket);
+      stim.post(keys[i], stim.random_addr());
+    end
+    drain();
+    stim.post(keys[0], stim.random_addr());
+    stored = stim.alloc_msg();
+    key = stim.key_in_bucket(bucket);
+    stim.key_of[stored] = key;
+    stim.send(stim.make_header(stored, CLS_FIRST, 0, 32, 32, key));
+    foreach (pulled[i]) begin
+      pulled[i] = stim.alloc_msg();
+      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
+      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
+    end
+    drain();
+    if (!ref_model.has_waiting(bucket) || ref_model.ux[bucket].size() != 1)
+      fail($sformatf("bench: %s: bucket %0d has no waiting receive and stored header", name, bucket));
+    pull_sent_at[stored] = -1;
+
+    // POST LANE BEHIND A FULL PULL QUEUE
+    t0 = cyc + 8;
+    rsp_hold_until = t0 + 60;
+    foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
+    t_receive = t0 + $size(pulled);
+    stim.post(key, stim.random_addr(), t_receive, 1);
+    if (earlier) begin
+      admitting = stim.alloc_msg();
+      stim.key_of[admitting] = keys[PT_WAYS-1];
+      stim.send(stim.make_header(admitting, CLS_FIRST, 0, 32, 32, keys[PT_WAYS-1]), t_receive - 1, 1);
+    end
+    freeing = stim.alloc_msg();
+    stim.key_of[freeing] = keys[0];
+    t_header = t_receive + d;
+    stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t_header, 1);
+
+    // CASE REACHED
+    // post_ready stays low while the receive is the second entry of the skid buffer
+    header = null;
+    t_ready = -1;
+    while (cyc <= t_header + 12) begin
+      @(negedge core_clk);
+      if (cyc == t_header + 1)
+        foreach (ref_model.undecided[i]) if (ref_model.undecided[i].h.msg == freeing) header = ref_model.undecided[i];
+      if (cyc > t_receive && post_ready && t_ready < 0) t_ready = cyc;
+    end
+    drain();
+    if (header == null || !header.decided || header.t_dec > t_header + 12 || t_ready >= 0)
+      fail($sformatf("bench: %s: the header was not decided while the receive of cycle %0d stood in the skid buffer (post_ready in cycle %0d)",
+                     name, t_receive, t_ready));
+    if (pull_sent_at[stored] < rsp_hold_until)
+      fail($sformatf("bench: %s: no PULL of message %0d after the post lane moved", name, stored));
+    if (ref_model.has_waiting(bucket) || ref_model.find_posted(bucket, keys[0].src, keys[0].tag) < 0)
+      fail($sformatf("bench: %s: the waiting receive did not take the freed way", name));
+    late_way_reached++;
+    $display("CASE %s: receive accepted at cycle %0d into bucket %0d, %s decided at cycle %0d, PULL at cycle %0d", name,
+             t_receive, bucket, header.text(), header.t_dec, pull_sent_at[stored]);
+    check_counters({name, " after a waiting receive took a later freed way"});
+
+    // LATER MATCH ORDER
+    wait_cycles(ref_model.race_cycles);
+    clear_bucket(bucket);
+    finish_message(stored);
+    foreach (pulled[i]) finish_message(pulled[i]);
+  endtask
+
   // Take the receives that earlier cases left in the posted table, one a bucket and round, before TC-MT-08 fills
   // every bucket. A leftover sends one of its receives to the overflow queue, and that receive's pull on re-entry
   // frees an unexpected way in a cycle the specification leaves open, which the stores that follow would race.
@@ -1558,6 +1650,14 @@
     // TC-OV-15 (REQ-PI-01): two and four receives of other buckets back to back while a receive waits
     receives_beside_waiting("TC-OV-15 receives=2", 2);
     receives_beside_waiting("TC-OV-15 receives=4", 4);
+
+    // TC-OV-16 (REQ-RG-06, REQ-MT-06): a header accepted 1 to 3 cycles after a joining receive frees the way that
+    // the waiting receive's recheck takes before that receive pulls a stored header of its key
+    late_way_reached = 0;
+    for (int d = 1; d <= 3; d++) late_way_recheck($sformatf("TC-OV-16 d=%0d", d), d);
+    for (int d = 1; d <= 3; d++) late_way_recheck($sformatf("TC-OV-16 earlier d=%0d", d), d, 1);
+    $display("REACHED TC-OV-16: %0d receives that pull after a later header let the waiting receive in", late_way_reached);
+    if (late_way_reached != 6) fail("bench: TC-OV-16 did not reach all 6 cases");
   endtask
 
   task automatic held_receives();
