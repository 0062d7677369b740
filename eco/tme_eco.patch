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
