diff --git a/rtl/tme_hdr_in.sv b/rtl/tme_hdr_in.sv
--- a/rtl/tme_hdr_in.sv
+++ b/rtl/tme_hdr_in.sv
@@ -40,7 +40,7 @@
   logic                  accept;
   logic                  ready_q;
   logic [SEQ_BITS-1:0]   seq_q;
-  logic                  held_q;            // a valid header was held in the last cycle
+  logic                  held_q;            // staging hold of the last cycle
 
   assign port_mlen = hdr_data[HDR_MLEN_LSB +: COUNT_BITS];
   assign accept    = hdr_valid & hdr_ready;
@@ -90,7 +90,7 @@
       ready_q         <= cfg_enable & ~held_q & (skid_count_next < 2'(SKID_DEPTH));
       seq_q           <= seq_q + SEQ_BITS'(accept);
       c1_valid_q      <= c1_load | (c1_valid_q & ~hdr_c1_take);
-      held_q          <= hdr_valid & hdr_hold;
+      held_q          <= hdr_hold;
       ev_hdr_accepted <= accept;
     end
   end
