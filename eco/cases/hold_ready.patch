diff --git a/rtl/tme_hdr_in.sv b/rtl/tme_hdr_in.sv
--- a/rtl/tme_hdr_in.sv
+++ b/rtl/tme_hdr_in.sv
@@ -40,6 +40,7 @@
   logic                  accept;
   logic                  ready_q;
   logic [SEQ_BITS-1:0]   seq_q;
+  logic                  held_q;            // a valid header was held in the last cycle
 
   assign port_mlen = hdr_data[HDR_MLEN_LSB +: COUNT_BITS];
   assign accept    = hdr_valid & hdr_ready;
@@ -82,12 +83,14 @@
       ready_q      <= 1'b0;
       seq_q        <= '0;
       c1_valid_q   <= 1'b0;
+      held_q       <= 1'b0;
       ev_hdr_accepted <= 1'b0;
     end else begin
       skid_count_q    <= skid_count_next;
-      ready_q         <= cfg_enable & (skid_count_next < 2'(SKID_DEPTH));
+      ready_q         <= cfg_enable & ~held_q & (skid_count_next < 2'(SKID_DEPTH));
       seq_q           <= seq_q + SEQ_BITS'(accept);
       c1_valid_q      <= c1_load | (c1_valid_q & ~hdr_c1_take);
+      held_q          <= hdr_valid & hdr_hold;
       ev_hdr_accepted <= accept;
     end
   end
