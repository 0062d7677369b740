// Tagged-send match engine of one 200 Gb/s port: top level.
module tme
  import tme_pkg::*;
#(
  parameter int PT_WAYS = 3       // posted-table ways, 3 to 6
) (
  // HEADER INTERFACE (west)
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  output logic         hdr_dec_valid,
  output logic         hdr_dec_drop,
  // PAYLOAD INTERFACE (west)
  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [255:0] pl_data,
  input  logic [31:0]  pl_keep,
  input  logic         pl_last,
  input  logic         pl_err,
  // DMA INTERFACE (east)
  output logic         dma_tvalid,
  input  logic         dma_tready,
  output logic [255:0] dma_tdata,
  output logic [31:0]  dma_tkeep,
  output logic         dma_tlast,
  output logic [63:0]  dma_tuser,
  // RESPONSE INTERFACE (east)
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  // POSTED RECEIVE INTERFACE (north)
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_data,
  // AHB-LITE SLAVE (south)
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  // CLOCKS AND RESETS (south)
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  // SCAN (south)
  input  logic         scan_en,
  input  logic [23:0]  scan_in,      // chains are stitched after placement
  output logic [23:0]  scan_out
);

  localparam int EVENTS = 16;

  // RESETS
  logic core_rst;
  logic fab_rst;
  logic core_rst_fab;
  logic fab_rst_core;

  tme_reset_sync u_sync_core_rst (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .rst        (core_rst)
  );

  tme_reset_sync u_sync_fab_rst (
    .clk        (fab_clk),
    .rst_n_async(fab_rst_n),
    .rst        (fab_rst)
  );

  tme_reset_sync u_sync_core_rst_fab (
    .clk        (fab_clk),
    .rst_n_async(core_rst_n),
    .rst        (core_rst_fab)
  );

  tme_reset_sync u_sync_fab_rst_core (
    .clk        (core_clk),
    .rst_n_async(fab_rst_n),
    .rst        (fab_rst_core)
  );

  // SCAN
  assign scan_out = '0;

  // NETS OF THE MATCH COMPLEX
  logic                   cfg_enable;
  logic [7:0]             cfg_hash_seed;
  logic                   hdr_hold;
  logic [SEQ_BITS-1:0]    hdr_seq;
  logic                   hdr_c0_valid;
  logic [SEQ_BITS-1:0]    hdr_c0_seq;
  logic                   hdr_c1_valid;
  hdr_op_t                hdr_c1_op;
  logic                   hdr_c1_take;
  logic                   post_p0_valid;
  post_op_t               post_p0_op;
  logic                   post_p0_take;
  logic [1:0]             post_skid_valid;
  logic [1:0][BUCKET_BITS-1:0] post_skid_bucket;
  logic [1:0][SEQ_BITS-1:0]    post_skid_hseq;
  logic [1:0]                  post_skid_cleared;
  logic [1:0]                  post_skid_older;
  logic                        post_lane_busy;
  logic                        post_lane_hazard;
  logic [1:0]                  post_skid_ahead;
  logic [1:0][UX_WAYS-1:0]     post_skid_stored;
  logic [2:0]                  post_p0_free;
  logic [UX_WAYS-1:0]          post_p0_stored;
  logic [LATER_BITS-1:0]       post_p0_later;
  logic                        post_leave_valid;
  logic [BUCKET_BITS-1:0]      post_leave_bucket;
  logic                        post_leave_pull;
  logic                        post_leave_way;
  logic [SEQ_BITS-1:0]         post_leave_seq;
  logic [BUCKET_BITS-1:0] post_query_bucket;
  logic                   post_query_probe;
  logic [QUEUE_BITS-1:0]  post_query_slot;
  logic                   post_query_leave;
  logic                   post_query_waiting;
  logic [QUEUE_BITS:0]    post_query_count;
  logic [79:0]            post_query_key;
  logic                   post_query_append;
  logic                   post_next_adv;
  post_op_t               post_next_op;
  logic                   post_next_key_older;
  logic                   post_res_valid;
  logic [1:0]             post_res_kind;
  post_op_t               post_res_op;
  logic                   post_res_queued;
  logic                   post_res_free;
  logic                   post_trig_valid;
  logic [BUCKET_BITS-1:0] post_trig_bucket;
  logic                   post_res_hit;
  logic                   post_query_dead;
  logic [79:0]            store_c2_key;
  logic [79:0]            store_c3_key;
  logic                   store_c3_waiting;
  logic                   store_c4_hit;
  logic [ADDR_BITS-1:0]   store_c4_addr;
  logic                   store_take;
  logic                   rs_rd_en;
  logic [MSG_BITS-1:0]    rs_rd_msg;
  logic                   lane_adv;
  logic                   lane_c2_valid;
  logic [MSG_BITS-1:0]    lane_c2_msg;
  logic                   lane_c3_valid;
  hdr_op_t                lane_c3_op;
  logic                   lane_post_wait;
  rs_view_t               rs_view;
  logic [1:0]             match_outcome;
  logic [ADDR_BITS-1:0]   match_addr;
  logic                   pull_upd_valid;
  logic [MSG_BITS-1:0]    pull_upd_msg;
  logic [3:0]             pull_upd_gen;
  logic [ADDR_BITS-1:0]   pull_upd_addr;
  logic [4:0]             rs_inflight_count;

  // DECISIONS
  logic                   dec_valid;
  logic                   dec_drop;
  logic [63:0]            dec_addr;
  logic [12:0]            dec_len;
  logic [3:0]             dec_id;
  logic                   end_valid;
  logic [3:0]             end_id;
  logic                   end_good;

  // RESPONSE REQUESTS
  logic                   ackc_valid;
  logic                   ackc_ready;
  logic [15:0]            ackc_src;
  logic [6:0]             ackc_msg;
  logic [3:0]             ackc_gen;
  logic [7:0]             ackc_psn;
  logic [20:0]            ackc_count;
  logic                   ackd_valid;
  logic                   ackd_ready;
  logic [15:0]            ackd_src;
  logic [6:0]             ackd_msg;
  logic [3:0]             ackd_gen;
  logic [7:0]             ackd_psn;
  logic [20:0]            ackd_count;
  logic                   rst_valid;
  logic                   rst_ready;
  logic                   rst_retry;
  logic [15:0]            rst_src;
  logic [6:0]             rst_msg;
  logic [3:0]             rst_gen;
  logic                   pull_valid;
  logic                   pull_ready;
  logic [15:0]            pull_src;
  logic [6:0]             pull_msg;
  logic [3:0]             pull_gen;
  logic [20:0]            pull_mlen;
  logic [63:0]            pull_tag;

  // EVENTS
  logic                   ev_hdr_accepted;
  logic                   ev_hdr_forwarded;
  logic                   ev_hdr_dropped;
  logic                   ev_duplicates;
  logic                   ev_outside_window;
  logic                   ev_late_originals;
  logic                   ev_out_of_state;
  logic                   ev_protocol_errors;
  logic                   ev_ux_stored;
  logic                   ev_retry_refused;
  logic                   ev_posts_accepted;
  logic                   ev_posts_queued;
  logic                   ev_pulls;
  logic                   ev_bad_ends;
  logic                   ev_acks_sent;
  logic                   ev_dma_beats;
  logic [EVENTS-1:0]      events;

  assign events = {ev_dma_beats, ev_acks_sent, ev_bad_ends, ev_pulls,
                   ev_posts_queued, ev_posts_accepted, ev_retry_refused, ev_ux_stored,
                   ev_protocol_errors, ev_out_of_state, ev_late_originals, ev_outside_window,
                   ev_duplicates, ev_hdr_dropped, ev_hdr_forwarded, ev_hdr_accepted};

  // HEADER INGRESS
  tme_hdr_in u_hdr_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .cfg_enable     (cfg_enable),
    .cfg_hash_seed  (cfg_hash_seed),
    .hdr_hold       (hdr_hold),
    .hdr_seq        (hdr_seq),
    .hdr_c0_valid   (hdr_c0_valid),
    .hdr_c0_seq     (hdr_c0_seq),
    .hdr_c1_valid   (hdr_c1_valid),
    .hdr_c1_op      (hdr_c1_op),
    .hdr_c1_take    (hdr_c1_take),
    .ev_hdr_accepted(ev_hdr_accepted)
  );

  // POSTED INGRESS
  tme_post_in u_post_in (
    .clk               (core_clk),
    .rst               (core_rst),
    .post_valid        (post_valid),
    .post_ready        (post_ready),
    .post_data         (post_data),
    .cfg_enable        (cfg_enable),
    .cfg_hash_seed     (cfg_hash_seed),
    .hdr_seq           (hdr_seq),
    .post_p0_valid     (post_p0_valid),
    .post_p0_op        (post_p0_op),
    .post_p0_take      (post_p0_take),
    .post_skid_valid   (post_skid_valid),
    .post_skid_bucket  (post_skid_bucket),
    .post_skid_hseq    (post_skid_hseq),
    .post_skid_cleared (post_skid_cleared),
    .post_skid_older   (post_skid_older),
    .post_lane_busy    (post_lane_busy),
    .post_lane_hazard  (post_lane_hazard),
    .post_skid_ahead   (post_skid_ahead),
    .post_skid_stored  (post_skid_stored),
    .post_p0_stored    (post_p0_stored),
    .post_p0_later     (post_p0_later),
    .post_p0_free      (post_p0_free),
    .post_leave_valid  (post_leave_valid),
    .post_leave_bucket (post_leave_bucket),
    .post_leave_pull   (post_leave_pull),
    .post_leave_way    (post_leave_way),
    .post_leave_seq    (post_leave_seq),
    .post_query_bucket (post_query_bucket),
    .post_query_probe  (post_query_probe),
    .post_query_slot   (post_query_slot),
    .post_query_leave  (post_query_leave),
    .post_query_waiting(post_query_waiting),
    .post_query_count  (post_query_count),
    .post_query_key    (post_query_key),
    .post_query_append (post_query_append),
    .post_next_adv     (post_next_adv),
    .post_next_op      (post_next_op),
    .post_next_key_older(post_next_key_older),
    .post_res_valid    (post_res_valid),
    .post_res_kind     (post_res_kind),
    .post_res_op       (post_res_op),
    .post_res_queued   (post_res_queued),
    .post_res_free     (post_res_free),
    .post_trig_valid   (post_trig_valid),
    .post_trig_bucket  (post_trig_bucket),
    .post_res_hit      (post_res_hit),
    .post_query_dead   (post_query_dead),
    .lane_adv          (lane_adv),
    .store_c2_key      (store_c2_key),
    .store_c3_key      (store_c3_key),
    .store_c3_waiting  (store_c3_waiting),
    .store_c4_hit      (store_c4_hit),
    .store_c4_addr     (store_c4_addr),
    .store_take        (store_take),
    .ev_posts_accepted (ev_posts_accepted),
    .ev_posts_queued   (ev_posts_queued)
  );

  // MATCH PIPELINE
  tme_match #(
    .PT_WAYS(PT_WAYS)
  ) u_match (
    .clk               (core_clk),
    .rst               (core_rst),
    .hdr_c0_valid      (hdr_c0_valid),
    .hdr_c0_seq        (hdr_c0_seq),
    .hdr_c1_valid      (hdr_c1_valid),
    .hdr_c1_op         (hdr_c1_op),
    .hdr_c1_take       (hdr_c1_take),
    .hdr_seq           (hdr_seq),
    .post_p0_valid     (post_p0_valid),
    .post_p0_op        (post_p0_op),
    .post_p0_take      (post_p0_take),
    .post_skid_valid   (post_skid_valid),
    .post_skid_bucket  (post_skid_bucket),
    .post_skid_hseq    (post_skid_hseq),
    .post_skid_cleared (post_skid_cleared),
    .post_skid_older   (post_skid_older),
    .post_lane_busy    (post_lane_busy),
    .post_lane_hazard  (post_lane_hazard),
    .post_skid_ahead   (post_skid_ahead),
    .post_skid_stored  (post_skid_stored),
    .post_p0_stored    (post_p0_stored),
    .post_p0_later     (post_p0_later),
    .post_p0_free      (post_p0_free),
    .post_leave_valid  (post_leave_valid),
    .post_leave_bucket (post_leave_bucket),
    .post_leave_pull   (post_leave_pull),
    .post_leave_way    (post_leave_way),
    .post_leave_seq    (post_leave_seq),
    .post_query_bucket (post_query_bucket),
    .post_query_probe  (post_query_probe),
    .post_query_slot   (post_query_slot),
    .post_query_leave  (post_query_leave),
    .post_query_waiting(post_query_waiting),
    .post_query_count  (post_query_count),
    .post_query_key    (post_query_key),
    .post_query_append (post_query_append),
    .post_next_adv     (post_next_adv),
    .post_next_op      (post_next_op),
    .post_next_key_older(post_next_key_older),
    .post_res_valid    (post_res_valid),
    .post_res_kind     (post_res_kind),
    .post_res_op       (post_res_op),
    .post_res_queued   (post_res_queued),
    .post_res_free     (post_res_free),
    .post_trig_valid   (post_trig_valid),
    .post_trig_bucket  (post_trig_bucket),
    .post_res_hit      (post_res_hit),
    .post_query_dead   (post_query_dead),
    .store_c2_key      (store_c2_key),
    .store_c3_key      (store_c3_key),
    .store_c3_waiting  (store_c3_waiting),
    .store_c4_hit      (store_c4_hit),
    .store_c4_addr     (store_c4_addr),
    .store_take        (store_take),
    .rs_rd_en          (rs_rd_en),
    .rs_rd_msg         (rs_rd_msg),
    .lane_adv          (lane_adv),
    .lane_c2_valid     (lane_c2_valid),
    .lane_c2_msg       (lane_c2_msg),
    .lane_c3_valid     (lane_c3_valid),
    .lane_c3_op        (lane_c3_op),
    .lane_post_wait    (lane_post_wait),
    .rs_view           (rs_view),
    .match_outcome     (match_outcome),
    .match_addr        (match_addr),
    .pull_upd_valid    (pull_upd_valid),
    .pull_upd_msg      (pull_upd_msg),
    .pull_upd_gen      (pull_upd_gen),
    .pull_upd_addr     (pull_upd_addr),
    .rs_inflight_count (rs_inflight_count),
    .hdr_dec_valid     (hdr_dec_valid),
    .hdr_dec_drop      (hdr_dec_drop),
    .dec_valid         (dec_valid),
    .dec_drop          (dec_drop),
    .dec_addr          (dec_addr),
    .dec_len           (dec_len),
    .dec_id            (dec_id),
    .ackd_valid        (ackd_valid),
    .ackd_ready        (ackd_ready),
    .ackd_src          (ackd_src),
    .ackd_msg          (ackd_msg),
    .ackd_gen          (ackd_gen),
    .ackd_psn          (ackd_psn),
    .ackd_count        (ackd_count),
    .rst_valid         (rst_valid),
    .rst_ready         (rst_ready),
    .rst_retry         (rst_retry),
    .rst_src           (rst_src),
    .rst_msg           (rst_msg),
    .rst_gen           (rst_gen),
    .pull_valid        (pull_valid),
    .pull_ready        (pull_ready),
    .pull_src          (pull_src),
    .pull_msg          (pull_msg),
    .pull_gen          (pull_gen),
    .pull_mlen         (pull_mlen),
    .pull_tag          (pull_tag),
    .ev_hdr_forwarded  (ev_hdr_forwarded),
    .ev_hdr_dropped    (ev_hdr_dropped),
    .ev_duplicates     (ev_duplicates),
    .ev_outside_window (ev_outside_window),
    .ev_late_originals (ev_late_originals),
    .ev_out_of_state   (ev_out_of_state),
    .ev_protocol_errors(ev_protocol_errors),
    .ev_ux_stored      (ev_ux_stored),
    .ev_retry_refused  (ev_retry_refused),
    .ev_pulls          (ev_pulls)
  );

  // RESUME STATE
  tme_resume u_resume (
    .clk              (core_clk),
    .rst              (core_rst),
    .hdr_seq          (hdr_seq),
    .rs_rd_en         (rs_rd_en),
    .rs_rd_msg        (rs_rd_msg),
    .lane_adv         (lane_adv),
    .lane_c2_valid    (lane_c2_valid),
    .lane_c2_msg      (lane_c2_msg),
    .lane_c3_valid    (lane_c3_valid),
    .lane_c3_op       (lane_c3_op),
    .lane_post_wait   (lane_post_wait),
    .rs_view          (rs_view),
    .match_outcome    (match_outcome),
    .match_addr       (match_addr),
    .pull_upd_valid   (pull_upd_valid),
    .pull_upd_msg     (pull_upd_msg),
    .pull_upd_gen     (pull_upd_gen),
    .pull_upd_addr    (pull_upd_addr),
    .rs_inflight_count(rs_inflight_count),
    .end_valid        (end_valid),
    .end_id           (end_id),
    .end_good         (end_good),
    .ackc_valid       (ackc_valid),
    .ackc_ready       (ackc_ready),
    .ackc_src         (ackc_src),
    .ackc_msg         (ackc_msg),
    .ackc_gen         (ackc_gen),
    .ackc_psn         (ackc_psn),
    .ackc_count       (ackc_count)
  );

  // PAYLOAD STAGING
  logic         cmd_valid;
  logic [7:0]   cmd_start;
  logic [3:0]   cmd_beats;
  logic [5:0]   cmd_bytes;
  logic [63:0]  cmd_addr;
  logic         cmd_room;
  logic         cmd_idle;
  logic [7:0]   read_ptr;
  logic         ring_rd_en;
  logic [6:0]   ring_rd_addr;
  logic [255:0] ring_rd_data;

  tme_stage u_stage (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pl_valid     (pl_valid),
    .pl_ready     (pl_ready),
    .pl_data      (pl_data),
    .pl_keep      (pl_keep),
    .pl_last      (pl_last),
    .pl_err       (pl_err),
    .dec_valid    (dec_valid),
    .dec_drop     (dec_drop),
    .dec_addr     (dec_addr),
    .dec_len      (dec_len),
    .dec_id       (dec_id),
    .hdr_hold     (hdr_hold),
    .end_valid    (end_valid),
    .end_id       (end_id),
    .end_good     (end_good),
    .cmd_valid    (cmd_valid),
    .cmd_start    (cmd_start),
    .cmd_beats    (cmd_beats),
    .cmd_bytes    (cmd_bytes),
    .cmd_addr     (cmd_addr),
    .cmd_room     (cmd_room),
    .cmd_idle     (cmd_idle),
    .read_ptr     (read_ptr),
    .rd_en        (ring_rd_en),
    .rd_addr      (ring_rd_addr),
    .rd_data      (ring_rd_data),
    .bad_end_event(ev_bad_ends)
  );

  // DMA OUT
  tme_dma_out u_dma_out (
    .clk       (core_clk),
    .rst       (core_rst),
    .cmd_valid (cmd_valid),
    .cmd_start (cmd_start),
    .cmd_beats (cmd_beats),
    .cmd_bytes (cmd_bytes),
    .cmd_addr  (cmd_addr),
    .cmd_room  (cmd_room),
    .cmd_idle  (cmd_idle),
    .read_ptr  (read_ptr),
    .rd_en     (ring_rd_en),
    .rd_addr   (ring_rd_addr),
    .rd_data   (ring_rd_data),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .dma_tdata (dma_tdata),
    .dma_tkeep (dma_tkeep),
    .dma_tlast (dma_tlast),
    .dma_tuser (dma_tuser),
    .beat_event(ev_dma_beats)
  );

  // RESPONSE GENERATOR
  tme_rsp u_rsp (
    .clk           (core_clk),
    .rst           (core_rst),
    .ackc_valid    (ackc_valid),
    .ackc_ready    (ackc_ready),
    .ackc_src      (ackc_src),
    .ackc_msg      (ackc_msg),
    .ackc_gen      (ackc_gen),
    .ackc_psn      (ackc_psn),
    .ackc_count    (ackc_count),
    .ackd_valid    (ackd_valid),
    .ackd_ready    (ackd_ready),
    .ackd_src      (ackd_src),
    .ackd_msg      (ackd_msg),
    .ackd_gen      (ackd_gen),
    .ackd_psn      (ackd_psn),
    .ackd_count    (ackd_count),
    .rst_valid     (rst_valid),
    .rst_ready     (rst_ready),
    .rst_retry     (rst_retry),
    .rst_src       (rst_src),
    .rst_msg       (rst_msg),
    .rst_gen       (rst_gen),
    .pull_valid    (pull_valid),
    .pull_ready    (pull_ready),
    .pull_src      (pull_src),
    .pull_msg      (pull_msg),
    .pull_gen      (pull_gen),
    .pull_mlen     (pull_mlen),
    .pull_tag      (pull_tag),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .ack_sent_event(ev_acks_sent)
  );

  // REGISTERS AND COUNTERS
  tme_regs u_regs (
    .fab_clk      (fab_clk),
    .fab_rst      (fab_rst),
    .core_rst_fab (core_rst_fab),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .fab_rst_core (fab_rst_core),
    .scan_en      (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .cfg_enable   (cfg_enable),
    .cfg_hash_seed(cfg_hash_seed),
    .events       (events)
  );

endmodule
