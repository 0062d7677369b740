diff --git a/rtl/tme.sv b/rtl/tme.sv
index f1f8545..beaffc4 100644
--- a/rtl/tme.sv
+++ b/rtl/tme.sv
@@ -106,6 +106,7 @@ module tme
   logic [1:0][BUCKET_BITS-1:0] post_skid_bucket;
   logic [1:0][SEQ_BITS-1:0]    post_skid_hseq;
   logic [1:0][PT_WAYS-1:0]     post_skid_freed;
+  logic [1:0]                  post_skid_older;
   logic [PT_WAYS-1:0]          post_p0_freed;
   logic [BUCKET_BITS-1:0] post_query_bucket;
   logic                   post_query_probe;
@@ -235,6 +236,7 @@ module tme
     .post_skid_bucket  (post_skid_bucket),
     .post_skid_hseq    (post_skid_hseq),
     .post_skid_freed   (post_skid_freed),
+    .post_skid_older   (post_skid_older),
     .post_p0_freed     (post_p0_freed),
     .post_query_bucket (post_query_bucket),
     .post_query_probe  (post_query_probe),
@@ -269,6 +271,7 @@ module tme
     .post_skid_bucket  (post_skid_bucket),
     .post_skid_hseq    (post_skid_hseq),
     .post_skid_freed   (post_skid_freed),
+    .post_skid_older   (post_skid_older),
     .post_p0_freed     (post_p0_freed),
     .post_query_bucket (post_query_bucket),
     .post_query_probe  (post_query_probe),
diff --git a/rtl/tme_match.sv b/rtl/tme_match.sv
index 67b0fa4..fbeed5a 100644
--- a/rtl/tme_match.sv
+++ b/rtl/tme_match.sv
@@ -24,6 +24,7 @@ module tme_match
   input  logic [1:0][BUCKET_BITS-1:0] post_skid_bucket,
   input  logic [1:0][SEQ_BITS-1:0]    post_skid_hseq,
   output logic [1:0][PT_WAYS-1:0]     post_skid_freed,
+  output logic [1:0]             post_skid_older,
   input  logic [PT_WAYS-1:0]          post_p0_freed,
   output logic [BUCKET_BITS-1:0] post_query_bucket,
   output logic                   post_query_probe,
@@ -838,6 +839,19 @@ module tme_match
   // a way, and in acceptance order the receive then finds room.
   assign queue_hold = pull_hold_q & ~p4_op_q.probe;
 
+  // Older headers of each skid entry's bucket, for the skid buffer's hold of
+  // a receive that would join waiting receives.
+  always_comb begin
+    post_op_t skid_op;
+    for (int i = 0; i < 2; i++) begin
+      skid_op            = '0;
+      skid_op.bucket     = post_skid_bucket[i];
+      skid_op.hseq       = post_skid_hseq[i];
+      post_skid_older[i] = older_header(skid_op, hdr_c0_valid, hdr_c0_seq, hdr_c1_valid, hdr_c1_op,
+                                        c2_valid_q, c2_op_q, c3_valid_q, c3_op_q);
+    end
+  end
+
   // pull: a repeated PULL goes first; the buffer-address write of a receive
   // waits for a first-packet hit's write
   assign p4_pull        = p4_valid_q & p4_hit_q & ~p4_join & ~c4_first_hit
diff --git a/rtl/tme_post_in.sv b/rtl/tme_post_in.sv
index 3dbd33a..e37d572 100644
--- a/rtl/tme_post_in.sv
+++ b/rtl/tme_post_in.sv
@@ -26,6 +26,7 @@ module tme_post_in
   output logic [1:0][BUCKET_BITS-1:0] post_skid_bucket,
   output logic [1:0][SEQ_BITS-1:0]    post_skid_hseq,
   input  logic [1:0][PT_WAYS-1:0]     post_skid_freed,
+  input  logic [1:0]                  post_skid_older,
   output logic [PT_WAYS-1:0]          post_p0_freed,
 
   // WAITING RECEIVES OF THE BUCKET IN P4
@@ -162,6 +163,7 @@ module tme_post_in
   logic       new_resolved;
   logic       probe_take;
   logic       skid_pop;
+  logic [SKID_DEPTH-1:0] skid_hold_q;   // entry held for older headers
 
   assign admit        = (queue_count + lane_new_q) < LANE_BITS'(QUEUE_DEPTH);
   assign probe_take   = post_p0_take & probe_any;
@@ -179,7 +181,8 @@ module tme_post_in
       post_p0_op.probe = 1'b1;
       post_p0_op.slot  = probe_slot;
     end else if (admit & (skid_count_q != 2'd0)) begin
-      post_p0_valid    = 1'b1;
+      // a held entry is offered but not valid, to keep the hold off the operation's select
+      post_p0_valid    = ~skid_hold_q[skid_rd_q];
       post_p0_op       = skid_q[skid_rd_q];
     end
   end
@@ -306,6 +309,49 @@ module tme_post_in
     end
   end
 
+  // HOLD FOR OLDER HEADERS
+  // A new receive whose bucket has receives waiting stays in the skid buffer
+  // until every header accepted before it, of its bucket or still in the
+  // header skid buffer, has decided, and until every recheck due in its
+  // bucket has entered the post lane. Such a header may let a waiting receive
+  // leave, and the recheck then goes ahead of the new receive, which finds
+  // the queue as acceptance order leaves it. The hold is registered for each
+  // entry. An entry written now is held for one cycle while any receive
+  // waits, because its bucket is known only once it is stored.
+  logic [SKID_DEPTH-1:0] skid_hold_next;
+  logic                  queue_busy;
+
+  assign queue_busy = (|slot_valid_q) | append;
+
+  always_comb begin
+    for (int i = 0; i < SKID_DEPTH; i++) begin
+      logic waiting;
+      logic recheck_due;
+      waiting     = append & (post_res_op.bucket == skid_q[i].bucket);
+      recheck_due = (post_trig_valid & (post_trig_bucket == skid_q[i].bucket))
+                  | (append & (post_res_kind == RES_RECHECK) & (post_res_op.bucket == skid_q[i].bucket));
+      for (int j = 0; j < QUEUE_DEPTH; j++) begin
+        if (slot_valid_q[j] & (slot_op_q[j].bucket == skid_q[i].bucket)) begin
+          waiting     = 1'b1;
+          recheck_due = recheck_due | slot_trig_q[j];
+        end
+      end
+      if ((skid_count_q != 2'(SKID_DEPTH)) & (skid_wr_q == 1'(i))) begin
+        skid_hold_next[i] = queue_busy;
+      end else begin
+        skid_hold_next[i] = waiting & (post_skid_older[i] | recheck_due);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      skid_hold_q <= '0;
+    end else begin
+      skid_hold_q <= skid_hold_next;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ev_posts_queued <= 1'b0;
