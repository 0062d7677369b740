// Match pipeline: header lane against the posted table, post lane against the unexpected store, inserts and forwarding.
module tme_match
  import tme_pkg::*;
#(
  parameter int PT_WAYS = 3
) (
  // CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst,

  // HEADER LANE FROM INGRESS
  input  logic                   hdr_c0_valid,
  input  logic [SEQ_BITS-1:0]    hdr_c0_seq,
  input  logic                   hdr_c1_valid,
  input  hdr_op_t                hdr_c1_op,
  output logic                   hdr_c1_take,

  // POST LANE FROM INGRESS
  input  logic [SEQ_BITS-1:0]    hdr_seq,
  input  logic                   post_p0_valid,
  input  post_op_t               post_p0_op,
  output logic                   post_p0_take,
  input  logic [1:0]             post_skid_valid,
  input  logic [1:0][BUCKET_BITS-1:0] post_skid_bucket,
  input  logic [1:0][SEQ_BITS-1:0]    post_skid_hseq,
  output logic [1:0]             post_skid_cleared,
  output logic [1:0]             post_skid_older,
  output logic                   post_lane_busy,
  output logic                   post_lane_hazard,
  output logic [1:0]             post_skid_ahead,
  output logic [1:0][UX_WAYS-1:0] post_skid_stored,
  input  logic [UX_WAYS-1:0]     post_p0_stored,
  input  logic [LATER_BITS-1:0]  post_p0_later,
  output logic [2:0]             post_p0_free,
  output logic                   post_leave_valid,
  output logic [BUCKET_BITS-1:0] post_leave_bucket,
  output logic                   post_leave_pull,
  output logic                   post_leave_way,
  output logic [SEQ_BITS-1:0]    post_leave_seq,
  output logic [BUCKET_BITS-1:0] post_query_bucket,
  output logic                   post_query_probe,
  output logic [QUEUE_BITS-1:0]  post_query_slot,
  output logic                   post_query_leave,
  input  logic                   post_query_waiting,
  input  logic [QUEUE_BITS:0]    post_query_count,
  output logic                   post_res_valid,
  output logic [1:0]             post_res_kind,
  output post_op_t               post_res_op,
  output logic                   post_res_queued,
  output logic                   post_res_free,
  output logic                   post_trig_valid,
  output logic [BUCKET_BITS-1:0] post_trig_bucket,
  output logic                   post_res_hit,
  input  logic                   post_query_dead,
  output logic [79:0]            store_c2_key,
  output logic [79:0]            store_c3_key,
  input  logic                   store_c3_waiting,
  input  logic                   store_c4_hit,
  input  logic [ADDR_BITS-1:0]   store_c4_addr,
  output logic                   store_take,
  output logic [79:0]            post_query_key,
  output logic                   post_query_append,
  output logic                   post_next_adv,
  output post_op_t               post_next_op,
  input  logic                   post_next_key_older,

  // RESUME STATE
  output logic                   rs_rd_en,
  output logic [MSG_BITS-1:0]    rs_rd_msg,
  output logic                   lane_adv,
  output logic                   lane_c2_valid,
  output logic [MSG_BITS-1:0]    lane_c2_msg,
  output logic                   lane_c3_valid,
  output hdr_op_t                lane_c3_op,
  output logic                   lane_post_wait,
  input  rs_view_t               rs_view,
  output logic [1:0]             match_outcome,
  output logic [ADDR_BITS-1:0]   match_addr,
  output logic                   pull_upd_valid,
  output logic [MSG_BITS-1:0]    pull_upd_msg,
  output logic [3:0]             pull_upd_gen,
  output logic [ADDR_BITS-1:0]   pull_upd_addr,
  input  logic [ENTRY_BITS:0]    rs_inflight_count,

  // DECISION TO THE PARSER AND STAGING
  output logic                   hdr_dec_valid,
  output logic                   hdr_dec_drop,
  output logic                   dec_valid,
  output logic                   dec_drop,
  output logic [63:0]            dec_addr,
  output logic [12:0]            dec_len,
  output logic [ENTRY_BITS-1:0]  dec_id,

  // REPEATED ACK
  output logic                   ackd_valid,
  input  logic                   ackd_ready,
  output logic [15:0]            ackd_src,
  output logic [MSG_BITS-1:0]    ackd_msg,
  output logic [3:0]             ackd_gen,
  output logic [7:0]             ackd_psn,
  output logic [COUNT_BITS-1:0]  ackd_count,

  // RESTART
  output logic                   rst_valid,
  input  logic                   rst_ready,
  output logic                   rst_retry,
  output logic [15:0]            rst_src,
  output logic [MSG_BITS-1:0]    rst_msg,
  output logic [3:0]             rst_gen,

  // PULL
  output logic                   pull_valid,
  input  logic                   pull_ready,
  output logic [15:0]            pull_src,
  output logic [MSG_BITS-1:0]    pull_msg,
  output logic [3:0]             pull_gen,
  output logic [COUNT_BITS-1:0]  pull_mlen,
  output logic [63:0]            pull_tag,

  // EVENTS
  output logic                   ev_hdr_forwarded,
  output logic                   ev_hdr_dropped,
  output logic                   ev_duplicates,
  output logic                   ev_outside_window,
  output logic                   ev_late_originals,
  output logic                   ev_out_of_state,
  output logic                   ev_protocol_errors,
  output logic                   ev_ux_stored,
  output logic                   ev_retry_refused,
  output logic                   ev_pulls
);

  localparam int KEY_BITS     = 80;
  localparam int IN_FLIGHT_MAX = ENTRIES;
  localparam int WB_DEPTH     = 2;

  // ---------------------------------------------------------------------------
  // TABLES
  // ---------------------------------------------------------------------------
  logic                                pt_rd_en;
  logic [BUCKET_BITS-1:0]              pt_rd_bucket;
  logic [PT_WAYS-1:0][WORD_BITS-1:0]   pt_rd_data;
  logic                                pt_ins_valid;
  logic [BUCKET_BITS-1:0]              pt_ins_bucket;
  logic [PT_WAYS-1:0]                  pt_ins_way;
  logic [WORD_BITS-1:0]                pt_ins_data;
  logic                                pt_clr_valid;
  logic [PT_WAYS-1:0]                  pt_hdr_valid;
  logic [PT_WAYS-1:0][PT_WAYS-1:0]     pt_hdr_older;
  logic [PT_WAYS-1:0]                  pt_post_valid;
  logic [PT_WAYS-1:0]                  pt_p0_valid;

  logic                                ux_rd_en;
  logic [UX_WAYS-1:0][WORD_BITS-1:0]   ux_rd_data;
  logic                                ux_store_valid;
  ux_rec_t                             ux_store_rec;
  logic                                ux_clr_valid;
  logic [UX_WAYS-1:0]                  ux_post_valid;
  logic                                ux_post_way1_older;
  logic [UX_WAYS-1:0]                  ux_hdr_valid;
  logic [1:0]                          ux_buf_count;
  logic [1:0]                          ux_buf_valid;
  logic [1:0][BUCKET_BITS-1:0]         ux_buf_bucket;
  logic [1:0]                          ux_buf_way;
  ux_rec_t [1:0]                       ux_buf_rec;
  logic                                ux_drain_valid;
  logic [BUCKET_BITS-1:0]              ux_drain_bucket;
  logic                                ux_drain_way;
  ux_rec_t                             ux_drain_rec;

  // ---------------------------------------------------------------------------
  // HEADER LANE REGISTERS
  // ---------------------------------------------------------------------------
  logic                                c2_valid_q;
  hdr_op_t                             c2_op_q;
  logic                                c3_valid_q;
  hdr_op_t                             c3_op_q;
  logic [PT_WAYS-1:0][WORD_BITS-1:0]   c3_way_data_q;
  logic [PT_WAYS-1:0]                  c3_ovl_way_q;    // last insert when C3 was entered
  logic [WORD_BITS-1:0]                c3_ovl_data_q;

  logic                                c4_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  hdr_op_t                             c4_op_q;         // class is spent in C3
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                          c4_rule_q;
  logic [1:0]                          c4_outcome_q;
  logic [PT_WAYS-1:0]                  c4_pt_way_q;     // posted way that hit
  logic                                c4_took_post_q;  // hit the receive waiting in P4
  logic                                c4_ux_way_q;
  logic [ADDR_BITS-1:0]                c4_hit_addr_q;   // receive that hit
  logic [ADDR_BITS-1:0]                c4_buf_addr_q;   // buffer of a placing message
  logic                                c4_use_hit_q;
  logic [ENTRY_BITS-1:0]               c4_entry_q;
  logic                                c4_drop_q;

  logic                                c4_pt_clear;
  logic                                c4_store_out;    // stored in acceptance order
  logic                                c4_spull_q;      // a waiting receive had its key in C3
  logic                                c4_spull;        // the oldest such receive pulls it at its store
  logic                                c4_store;        // written to the unexpected store
  logic                                c4_store_view;   // the same from registers, for the lookups of P2 and P3
  logic                                c4_first_hit;

  assign c4_pt_clear  = c4_valid_q & (|c4_pt_way_q);
  assign c4_store_out = c4_valid_q & (c4_rule_q == RULE_MATCH) & (c4_outcome_q == OUT_STORE);
  assign c4_spull     = c4_store_out & c4_spull_q & store_c4_hit;
  assign c4_store     = c4_store_out & ~c4_spull;
  assign c4_store_view = c4_store_out & ~c4_spull_q;
  assign c4_first_hit = c4_valid_q & (c4_rule_q == RULE_MATCH) & (c4_outcome_q == OUT_HIT);

  // ---------------------------------------------------------------------------
  // POST LANE REGISTERS
  // ---------------------------------------------------------------------------
  logic                                p1_valid_q;
  post_op_t                            p1_op_q;
  logic                                p2_valid_q;
  post_op_t                            p2_op_q;
  logic                                p2_held_q;
  ux_rec_t [UX_WAYS-1:0]               p2_data_q;
  logic                                p3_valid_q;
  post_op_t                            p3_op_q;
  ux_rec_t [UX_WAYS-1:0]               p3_data_q;
  logic                                p4_valid_q;
  logic                                p4_dead;         // a recheck whose receive pulled at a store
  logic                                p4_live;
  post_op_t                            p4_op_q;
  logic                                p4_hit_q;
  logic                                p4_way_q;
  ux_rec_t [UX_WAYS-1:0]               p4_recs_q;       // both ways, selected by p4_way_q
  ux_rec_t                             p4_rec_q;
  logic [SEQ_BITS-1:0]                 p4_cause_q;      // order of its PULL's cause

  // last insert, always equal to the macro word it wrote; written to the
  // table in the cycle after P4 decided it
  logic                                fi_valid_q;
  logic                                fi_write_q;
  logic [BUCKET_BITS-1:0]              fi_bucket_q;
  logic [PT_WAYS-1:0]                  fi_way_q;
  logic [WORD_BITS-1:0]                fi_data_q;

  // ---------------------------------------------------------------------------
  // HEADER LANE CONTROL
  // ---------------------------------------------------------------------------
  logic                                adv;
  logic                                c3_go;
  logic                                pull_again_valid_q;   // PULL repeated by a late first packet
  logic                                again_go;             // that PULL leaves now
  logic                                in_flight_hold;
  logic                                insert_go;
  logic                                reread_q;             // C2 header reads its bucket again
  logic [ENTRY_BITS+1:0]               in_flight_sum;
  logic                                ux_wait;              // a refusal waits for an older receive's pull
  logic                                lane_wait;            // the C3 header waits for a pull

  // The C3 header moves only when every resource of its C4 has room. It also
  // stands for one cycle behind a store that a waiting receive pulls, so that
  // it reads that pull through its state registers and the repeated-PULL
  // register is free for the pull.
  assign c3_go = ~rs_view.hold
               & ~ux_wait
               & ~c4_spull_q
               & (~ackd_valid | ackd_ready)
               & (~rst_valid | rst_ready)
               & (~pull_again_valid_q | again_go)
               & ((ux_buf_count + 2'(c4_store_out)) < 2'(WB_DEPTH));
  assign lane_wait = rs_view.pull_wait | ux_wait;
  assign adv   = ~c3_valid_q | c3_go;

  assign in_flight_sum  = (ENTRY_BITS + 2)'(rs_inflight_count) + (ENTRY_BITS + 2)'(c2_valid_q)
                        + (ENTRY_BITS + 2)'(c3_valid_q) + (ENTRY_BITS + 2)'(c4_valid_q);
  assign in_flight_hold = in_flight_sum >= (ENTRY_BITS + 2)'(IN_FLIGHT_MAX);

  assign hdr_c1_take  = hdr_c1_valid & adv & ~in_flight_hold & ~fi_write_q & ~reread_q;
  assign pt_rd_en     = hdr_c1_take | reread_q;
  assign pt_rd_bucket = reread_q ? c2_op_q.bucket : hdr_c1_op.bucket;
  assign rs_rd_en     = hdr_c1_take;
  assign rs_rd_msg    = hdr_c1_op.msg;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid_q <= 1'b0;
      c3_valid_q <= 1'b0;
    end else if (adv) begin
      c2_valid_q <= hdr_c1_take;
      c3_valid_q <= c2_valid_q;
    end
  end

  // An insert written into the bucket of a header standing in C3 also
  // replaces the header's copy of that way, because a header waiting for a
  // refusal is matched after inserts that the overlay cannot all hold.
  always_ff @(posedge clk) begin
    if (adv) begin
      c2_op_q       <= hdr_c1_op;
      c3_op_q       <= c2_op_q;
      c3_way_data_q <= pt_rd_data;
      c3_ovl_way_q  <= (fi_valid_q & (fi_bucket_q == c2_op_q.bucket)) ? fi_way_q : '0;
      c3_ovl_data_q <= fi_data_q;
    end else if (fi_write_q & (fi_bucket_q == c3_op_q.bucket)) begin
      for (int w = 0; w < PT_WAYS; w++) begin
        if (fi_way_q[w]) begin
          c3_way_data_q[w] <= fi_data_q;
          c3_ovl_way_q[w]  <= 1'b0;
        end
      end
    end
  end

  assign lane_adv      = adv;
  assign lane_c2_valid = c2_valid_q;
  assign lane_c2_msg   = c2_op_q.msg;
  assign lane_c3_valid = c3_valid_q;
  assign lane_c3_op    = c3_op_q;

  // ---------------------------------------------------------------------------
  // P4 PENDING INSERT AS SEEN BY THE HEADER LANE
  // ---------------------------------------------------------------------------
  logic [KEY_BITS-1:0]                 p4_key;
  logic                                p4_meet;         // a header with its key is stored now
  logic                                p4_convert;
  logic                                p4_taken;        // a header took it at the last edge
  logic                                p4_behind;       // a recheck with an older receive waiting
  logic                                p4_yield;
  logic                                p4_queue;
  logic                                p4_inserting;
  logic [PT_WAYS-1:0]                  p4_pt_valid;
  logic                                p4_pt_full;

  // A recheck of a receive that pulled a header at its store resolves without effect.
  assign p4_dead     = p4_valid_q & p4_op_q.probe & post_query_dead;
  assign p4_live     = p4_valid_q & ~p4_dead;

  assign p4_key      = {p4_op_q.src, p4_op_q.tag};
  assign p4_meet     = p4_live & ~p4_hit_q & c4_store_out & ({c4_op_q.src, c4_op_q.tag} == p4_key);
  assign p4_taken    = p4_live & ~p4_hit_q & c4_valid_q & c4_took_post_q;
  assign p4_pt_valid = pt_post_valid
                     & ~((c4_pt_clear & (c4_op_q.bucket == p4_op_q.bucket)) ? c4_pt_way_q : '0);
  assign p4_pt_full  = &p4_pt_valid;
  assign p4_queue    = post_query_waiting | p4_pt_full;
  assign p4_inserting = p4_live & ~p4_hit_q & ~p4_meet & ~p4_taken & ~p4_queue;

  // A header stored in a recheck's bucket from the recheck's P0 cycle on
  // belongs to the older receives of the bucket, whose restart from the
  // oldest is still to come. A recheck behind an older waiting receive
  // neither pulls nor converts such a header and goes back to the queue.
  logic [UX_WAYS-1:0] p4_fresh_q;       // unexpected ways stored since P0

  assign p4_behind  = p4_op_q.probe & post_query_waiting;
  assign p4_convert = p4_meet & ~p4_behind & ~c4_spull_q;
  assign p4_yield   = p4_live & p4_hit_q & p4_behind & p4_fresh_q[p4_way_q];

  // ---------------------------------------------------------------------------
  // C3: POSTED-TABLE COMPARE AND OLDEST HIT
  // ---------------------------------------------------------------------------
  logic [KEY_BITS-1:0]                 c3_key;
  logic [PT_WAYS-1:0][WORD_BITS-1:0]   c3_way_data;
  logic [PT_WAYS-1:0]                  c3_way_valid;
  logic [PT_WAYS-1:0]                  c3_way_hit;
  logic [PT_WAYS-1:0]                  c3_way_sel;
  logic                                c3_post_hit;
  logic                                c3_hit;
  logic [ADDR_BITS-1:0]                c3_hit_addr;
  logic [UX_WAYS-1:0]                  c3_ux_taken;
  logic                                c3_ux_free;
  logic                                c3_ux_way;
  logic [1:0]                          c3_outcome;
  logic                                c3_matching;
  logic                                c3_forward;

  assign c3_key      = {c3_op_q.src, c3_op_q.tag};
  assign c3_matching = rs_view.rule == RULE_MATCH;

  // Inserts written after a header's read replace that way's word, after the
  // compare. At most two fall between the read and C3: the one the
  // last-insert register held when the header entered C3, kept in the C3
  // overlay, and the one it holds now.
  logic [PT_WAYS-1:0] c3_way_from_insert;
  logic [PT_WAYS-1:0] c3_way_from_overlay;
  logic               c3_insert_key_eq;
  logic               c3_overlay_key_eq;

  assign c3_insert_key_eq  = fi_data_q[KEY_BITS-1:0] == c3_key;
  assign c3_overlay_key_eq = c3_ovl_data_q[KEY_BITS-1:0] == c3_key;

  always_comb begin
    for (int w = 0; w < PT_WAYS; w++) begin
      c3_way_from_insert[w]  = fi_valid_q & (fi_bucket_q == c3_op_q.bucket) & fi_way_q[w];
      c3_way_from_overlay[w] = c3_ovl_way_q[w] & ~c3_way_from_insert[w];
      c3_way_data[w]         = c3_way_from_insert[w] ? fi_data_q
                             : (c3_way_from_overlay[w] ? c3_ovl_data_q : c3_way_data_q[w]);
    end
  end

  assign c3_way_valid = pt_hdr_valid
                      & ~((c4_pt_clear & (c4_op_q.bucket == c3_op_q.bucket)) ? c4_pt_way_q : '0);

  always_comb begin
    for (int w = 0; w < PT_WAYS; w++) begin
      c3_way_hit[w] = c3_way_valid[w] & (c3_way_from_insert[w] ? c3_insert_key_eq
                                         : (c3_way_from_overlay[w] ? c3_overlay_key_eq
                                            : (c3_way_data_q[w][KEY_BITS-1:0] == c3_key)));
    end
    for (int w = 0; w < PT_WAYS; w++) begin
      c3_way_sel[w] = c3_way_hit[w];
      for (int v = 0; v < PT_WAYS; v++) begin
        if ((v != w) & c3_way_hit[v] & ~pt_hdr_older[w][v]) begin
          c3_way_sel[w] = 1'b0;
        end
      end
    end
  end

  // a receive that missed the unexpected store and is older than this
  // header is the youngest candidate
  assign c3_post_hit = p4_inserting & ~(|c3_way_hit) & (p4_key == c3_key)
                     & post_older(p4_op_q.hseq, c3_op_q.seq);
  assign c3_hit      = (|c3_way_hit) | c3_post_hit;

  always_comb begin
    c3_hit_addr = c3_post_hit ? p4_op_q.addr : '0;
    for (int w = 0; w < PT_WAYS; w++) begin
      if (c3_way_sel[w]) begin
        c3_hit_addr = c3_hit_addr | c3_way_data[w][POST_ADDR_LSB +: ADDR_BITS];
      end
    end
  end

  // UNEXPECTED WAYS OF THE C3 BUCKET
  // Valid bits of the bucket, read in C2 and kept up to date in C3, to keep
  // the table's read mux off the lane's advance.
  logic [UX_WAYS-1:0] c2_uxv_next;
  logic [UX_WAYS-1:0] c3_uxv_q;
  logic [UX_WAYS-1:0] c3_uxv_next;
  logic               c3_ux_full_now;   // both ways taken before any pull of this cycle

  function automatic logic [UX_WAYS-1:0] ux_next(input logic [UX_WAYS-1:0] valid,
                                                 input logic [BUCKET_BITS-1:0] bucket,
                                                 input logic store,
                                                 input logic [BUCKET_BITS-1:0] store_bucket,
                                                 input logic store_way,
                                                 input logic clear,
                                                 input logic [BUCKET_BITS-1:0] clear_bucket,
                                                 input logic clear_way);
    logic [UX_WAYS-1:0] next;
    next = valid;
    if (clear & (clear_bucket == bucket)) begin
      next[clear_way] = 1'b0;
    end
    if (store & (store_bucket == bucket)) begin
      next[store_way] = 1'b1;
    end
    return next;
  endfunction

  assign c2_uxv_next = ux_next(ux_hdr_valid, c2_op_q.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q,
                               ux_clr_valid, p4_op_q.bucket, p4_way_q);
  assign c3_uxv_next = ux_next(c3_uxv_q, c3_op_q.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q,
                               ux_clr_valid, p4_op_q.bucket, p4_way_q);

  always_ff @(posedge clk) begin
    c3_uxv_q <= adv ? c2_uxv_next : c3_uxv_next;
  end

  // the older header stored in C4 takes its way, a pull acting now frees one
  always_comb begin
    c3_ux_taken = c3_uxv_q;
    if (c4_store_out & ~c4_spull_q & (c4_op_q.bucket == c3_op_q.bucket)) begin
      c3_ux_taken[c4_ux_way_q] = 1'b1;
    end
    c3_ux_full_now = &c3_ux_taken;
    if (ux_clr_valid & (p4_op_q.bucket == c3_op_q.bucket)) begin
      c3_ux_taken[p4_way_q] = 1'b0;
    end
  end

  assign c3_ux_free = ~(&c3_ux_taken);
  assign c3_ux_way  = c3_ux_taken[0];

  // A first packet that a full bucket would refuse waits while a receive of
  // its bucket accepted no later than it may still pull, since in acceptance
  // order that pull frees a way first (REQ-MT-01, REQ-MT-04).
  assign ux_wait = c3_valid_q & post_wait_q & (c3_op_q.cls == CLS_FIRST) & c3_matching & c3_ux_full_now;

  always_comb begin
    if (~c3_matching) begin
      c3_outcome = OUT_NONE;
    end else if (c3_hit) begin
      c3_outcome = OUT_HIT;
    end else if (c3_ux_free) begin
      c3_outcome = OUT_STORE;
    end else begin
      c3_outcome = OUT_REFUSE;
    end
  end

  assign c3_forward    = (c3_matching & c3_hit) | (rs_view.rule == RULE_FORWARD);
  assign match_outcome = c3_outcome;
  assign match_addr    = c3_hit_addr;

  // ---------------------------------------------------------------------------
  // C4: DECISION REGISTER
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid_q <= 1'b0;
      c4_drop_q  <= 1'b0;
      c4_spull_q <= 1'b0;
    end else begin
      c4_valid_q <= adv & c3_valid_q;
      c4_spull_q <= adv & c3_valid_q & c3_matching & (c3_outcome == OUT_STORE) & store_c3_waiting;
      if (adv) begin
        c4_drop_q <= ~c3_forward;
      end
    end
  end

  // WAITING RECEIVES OF THE STORED KEY
  // u_post_in compares the keys of the headers in C2 and C3 with the waiting
  // receives; the oldest one with the key of the header stored in C4 pulls it
  // there, as the store's recheck would in acceptance order (REQ-MT-06).
  assign store_c2_key = {c2_op_q.src, c2_op_q.tag};
  assign store_c3_key = c3_key;
  assign store_take   = c4_spull;

  always_ff @(posedge clk) begin
    if (adv) begin
      c4_op_q        <= c3_op_q;
      c4_rule_q      <= rs_view.rule;
      c4_outcome_q   <= c3_outcome;
      c4_pt_way_q    <= (c3_valid_q & c3_matching) ? c3_way_sel : '0;
      c4_took_post_q <= c3_valid_q & c3_matching & c3_post_hit;
      c4_ux_way_q    <= c3_ux_way;
      c4_hit_addr_q  <= c3_hit_addr;
      c4_buf_addr_q  <= rs_view.addr;
      c4_use_hit_q   <= c3_matching;
      c4_entry_q     <= rs_view.entry;
    end
  end

  assign hdr_dec_valid = c4_valid_q;
  assign hdr_dec_drop  = c4_drop_q;
  assign dec_valid     = c4_valid_q;
  assign dec_drop      = c4_drop_q;
  assign dec_len       = c4_op_q.len;
  assign dec_id        = c4_entry_q;
  assign dec_addr      = 64'(c4_use_hit_q ? c4_hit_addr_q : c4_buf_addr_q)
                       + {44'd0, c4_op_q.psn, {PAGE_BITS{1'b0}}};

  // table updates of C4
  assign pt_clr_valid   = c4_pt_clear;
  assign ux_store_valid = c4_store;

  always_comb begin
    ux_store_rec      = '0;
    ux_store_rec.tag  = c4_op_q.tag;
    ux_store_rec.src  = c4_op_q.src;
    ux_store_rec.msg  = c4_op_q.msg;
    ux_store_rec.gen  = c4_op_q.gen;
    ux_store_rec.mlen = c4_op_q.mlen;
  end

  // waiting receives of the bucket recheck; a recheck taken on its way into
  // a free way leaves that way free
  assign post_trig_valid  = c4_pt_clear | c4_store | (p4_taken & p4_op_q.probe);
  assign post_trig_bucket = c4_op_q.bucket;

  // ---------------------------------------------------------------------------
  // RESPONSES OF C4
  // ---------------------------------------------------------------------------
  logic ackd_load;
  logic rst_load;

  assign ackd_load = adv & c3_valid_q & (rs_view.rule == RULE_DUPLICATE);
  assign rst_load  = adv & c3_valid_q & ((c3_matching & ~c3_hit)
                                        | (rs_view.again == AGAIN_WAIT)
                                        | (rs_view.again == AGAIN_RETRY));

  always_ff @(posedge clk) begin
    if (rst) begin
      ackd_valid <= 1'b0;
      rst_valid  <= 1'b0;
    end else begin
      ackd_valid <= ackd_load | (ackd_valid & ~ackd_ready);
      rst_valid  <= rst_load | (rst_valid & ~rst_ready);
    end
  end

  // data registers load whenever their request is free; only valid waits
  // for the packet rule
  logic ackd_take;
  logic rst_take;

  assign ackd_take = adv & c3_valid_q & (~ackd_valid | ackd_ready);
  assign rst_take  = adv & c3_valid_q & (~rst_valid | rst_ready);

  always_ff @(posedge clk) begin
    if (ackd_take) begin
      ackd_src   <= c3_op_q.src;
      ackd_msg   <= c3_op_q.msg;
      ackd_gen   <= c3_op_q.gen;
      ackd_psn   <= c3_op_q.psn;
      ackd_count <= rs_view.count;
    end
    if (rst_take) begin
      rst_retry <= c3_matching ? ~c3_ux_free : (rs_view.again == AGAIN_RETRY);
      rst_src   <= c3_op_q.src;
      rst_msg   <= c3_op_q.msg;
      rst_gen   <= c3_op_q.gen;
    end
  end

  // PULL REPEATED BY A LATE FIRST PACKET OF A PULLING MESSAGE
  logic                  pull_again_load;
  logic                  pull_again_take;
  logic [15:0]           pull_again_src;
  logic [MSG_BITS-1:0]   pull_again_msg;
  logic [3:0]            pull_again_gen;
  logic [COUNT_BITS-1:0] pull_again_mlen;
  logic [63:0]           pull_again_tag;
  logic [SEQ_BITS-1:0]   pull_again_seq;       // header of its cause

  assign pull_again_load = adv & c3_valid_q & (rs_view.again == AGAIN_PULL);
  assign pull_again_take = adv & c3_valid_q & (~pull_again_valid_q | again_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_again_valid_q <= 1'b0;
    end else begin
      pull_again_valid_q <= pull_again_load | c4_spull | (pull_again_valid_q & ~again_go);
    end
  end

  // a store pulled by a waiting receive sends the same word from C4, while
  // the lane stands
  always_ff @(posedge clk) begin
    if (c4_spull) begin
      pull_again_src  <= c4_op_q.src;
      pull_again_msg  <= c4_op_q.msg;
      pull_again_gen  <= c4_op_q.gen;
      pull_again_mlen <= c4_op_q.mlen;
      pull_again_tag  <= c4_op_q.tag;
      pull_again_seq  <= c4_op_q.seq;
    end else if (pull_again_take) begin
      pull_again_src  <= c3_op_q.src;
      pull_again_msg  <= c3_op_q.msg;
      pull_again_gen  <= c3_op_q.gen;
      pull_again_mlen <= c3_op_q.mlen;
      pull_again_tag  <= c3_op_q.tag;
      pull_again_seq  <= c3_op_q.seq;
    end
  end

  // ---------------------------------------------------------------------------
  // POST LANE CONTROL
  // ---------------------------------------------------------------------------
  logic p_adv;
  logic p4_free;
  logic p4_resolve;
  logic pull_go;
  logic p4_first;         // P4's PULL has the earlier cause
  logic again_first;      // the header lane's PULL goes first
  logic drain_block;

  // a full write buffer takes the read slot of P1
  assign drain_block  = (ux_buf_count == 2'(WB_DEPTH)) & p1_valid_q;
  // P3 moves on only behind an empty P4 or a pull; an insert, a queued or a
  // taken receive leaves a bubble, which keeps the decision off the lane's
  // enables (inserts come at most every second cycle anyway)
  assign p4_free      = ~p4_valid_q | pull_go;
  assign p_adv        = p4_free & ~drain_block;
  assign post_p0_take = post_p0_valid & (p_adv | ~p1_valid_q);
  assign ux_rd_en     = p1_valid_q & p_adv;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
    end else begin
      if (p_adv | ~p1_valid_q) begin
        p1_valid_q <= post_p0_take;
      end
      if (p_adv) begin
        p2_valid_q <= p1_valid_q;
        p3_valid_q <= p2_valid_q;
      end
    end
  end

  // A held receive keeps its order against headers accepted long after it,
  // as in the skid buffer.
  always_ff @(posedge clk) begin
    if (post_p0_take) begin
      p1_op_q <= post_p0_op;
    end else begin
      p1_op_q.hseq <= clamp_seq(p1_op_q.hseq, hdr_seq);
    end
    if (p_adv) begin
      p2_op_q <= p1_op_q;
      p3_op_q <= p2_op_q;
    end else begin
      p2_op_q.hseq <= clamp_seq(p2_op_q.hseq, hdr_seq);
      p3_op_q.hseq <= clamp_seq(p3_op_q.hseq, hdr_seq);
    end
  end

  // ---------------------------------------------------------------------------
  // P2 AND P3: UNEXPECTED-STORE VIEW
  // ---------------------------------------------------------------------------
  // newest first: the header stored now, the write buffer, the last drain,
  // then what the macro returned
  function automatic ux_rec_t ux_newest(input logic [BUCKET_BITS-1:0] bucket,
                                        input logic way,
                                        input ux_rec_t older,
                                        input logic store_now,
                                        input logic [BUCKET_BITS-1:0] store_bucket,
                                        input logic store_way,
                                        input ux_rec_t store_rec,
                                        input logic [1:0] buf_valid,
                                        input logic [1:0][BUCKET_BITS-1:0] buf_bucket,
                                        input logic [1:0] buf_way,
                                        input ux_rec_t [1:0] buf_rec);
    ux_rec_t rec;
    rec = older;
    for (int e = 0; e < 2; e++) begin
      if (buf_valid[e] & (buf_bucket[e] == bucket) & (buf_way[e] == way)) begin
        rec = buf_rec[e];
      end
    end
    if (store_now & (store_bucket == bucket) & (store_way == way)) begin
      rec = store_rec;
    end
    return rec;
  endfunction

  ux_rec_t [UX_WAYS-1:0] p2_view;
  ux_rec_t [UX_WAYS-1:0] p3_view;

  always_comb begin
    for (int w = 0; w < UX_WAYS; w++) begin
      p2_view[w] = p2_held_q ? p2_data_q[w] : ux_rd_data[w][$bits(ux_rec_t)-1:0];
      if (ux_drain_valid & (ux_drain_bucket == p2_op_q.bucket) & (ux_drain_way == 1'(w))) begin
        p2_view[w] = ux_drain_rec;
      end
      p2_view[w] = ux_newest(p2_op_q.bucket, 1'(w), p2_view[w], c4_store_view, c4_op_q.bucket,
                             c4_ux_way_q, ux_store_rec, ux_buf_valid, ux_buf_bucket,
                             ux_buf_way, ux_buf_rec);
      p3_view[w] = ux_newest(p3_op_q.bucket, 1'(w), p3_data_q[w], c4_store_view, c4_op_q.bucket,
                             c4_ux_way_q, ux_store_rec, ux_buf_valid, ux_buf_bucket,
                             ux_buf_way, ux_buf_rec);
    end
  end

  // a held stage keeps its view, so that a drain during the hold is not lost
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_held_q <= 1'b0;
    end else begin
      p2_held_q <= ~p_adv & p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (~p_adv) begin
      p2_data_q <= p2_view;
      p3_data_q <= p3_view;
    end else begin
      p3_data_q <= p2_view;
    end
  end

  // P3 COMPARE
  logic [KEY_BITS-1:0] p3_key;
  logic [UX_WAYS-1:0]  p3_valid;
  logic [UX_WAYS-1:0]  p3_hit;
  logic                p3_way1_older;
  logic                p3_sel_way;
  logic                p3_any_hit;

  assign p3_key = {p3_op_q.src, p3_op_q.tag};

  always_comb begin
    p3_valid      = ux_post_valid;
    p3_way1_older = ux_post_way1_older;
    if (c4_store_view & (c4_op_q.bucket == p3_op_q.bucket)) begin
      p3_valid[c4_ux_way_q] = 1'b1;
      p3_way1_older         = ~c4_ux_way_q;
    end
    // the stored header that P4 pulls is gone for younger receives
    if (p4_live & p4_hit_q & (p4_op_q.bucket == p3_op_q.bucket)) begin
      p3_valid[p4_way_q] = 1'b0;
    end
    for (int w = 0; w < UX_WAYS; w++) begin
      p3_hit[w] = p3_valid[w] & ({p3_view[w].src, p3_view[w].tag} == p3_key);
    end
  end

  assign p3_any_hit = |p3_hit;
  assign p3_sel_way = (p3_hit == 2'b11) ? p3_way1_older : p3_hit[1];

  // ---------------------------------------------------------------------------
  // P4: PULL, INSERT OR WAIT
  // ---------------------------------------------------------------------------
  logic [PT_WAYS-1:0] p4_free_way;
  logic               p4_older_same_key;
  logic               p4_c3_same_key;
  logic               p4_slot_ok;
  logic               c1_first_key;
  logic               c2_first_key;
  logic               c3_first_key;
  logic               p4_append;
  logic               p4_join;
  logic               p4_pull;

  assign c1_first_key   = hdr_c1_valid & (hdr_c1_op.cls == CLS_FIRST)
                        & ({hdr_c1_op.src, hdr_c1_op.tag} == p4_key);
  assign c2_first_key   = c2_valid_q & (c2_op_q.cls == CLS_FIRST)
                        & ({c2_op_q.src, c2_op_q.tag} == p4_key);
  assign c3_first_key   = c3_valid_q & (c3_op_q.cls == CLS_FIRST) & (c3_key == p4_key);

  // an older first packet with this key must find the table without it
  assign p4_older_same_key = (c1_first_key & ~post_older(p4_op_q.hseq, hdr_c1_op.seq))
                           | (c2_first_key & ~post_older(p4_op_q.hseq, c2_op_q.seq))
                           | (c3_first_key & ~post_older(p4_op_q.hseq, c3_op_q.seq));
  // a first packet with this key in C3 may take the receive itself
  assign p4_c3_same_key    = c3_first_key;

  // an insert goes behind every older header waiting in the skid buffer
  assign p4_slot_ok = ~(hdr_c0_valid & ~post_older(p4_op_q.hseq, hdr_c0_seq));

  always_comb begin
    p4_free_way = '0;
    for (int w = PT_WAYS - 1; w >= 0; w--) begin
      if (~p4_pt_valid[w]) begin
        p4_free_way = '0;
        p4_free_way[w] = 1'b1;
      end
    end
  end

  // An insert goes while the lane moves, or while the header in C3 waits
  // for a pull, since the receive that pulls may be behind it. Never in two
  // cycles running, and at most once after the read of the header in C2
  // while the lane stands, so that a header between its read and C3 meets at
  // most two inserts. C3 needs no such limit: pulled data waiting for a pull
  // is never matched, and a first packet waiting before a refusal takes
  // every insert into its copy of the bucket.
  logic insert_used_q;    // an insert since the header in C2 was read
  logic insert_full;
  logic insert_order;

  // The order checks are skipped while the header in C3 waits for a pull, so
  // that no insert holds the pulling receive. The waiting header and every
  // header behind it are younger than a new receive ahead of that receive,
  // and were accepted after the header that freed the way a rechecking
  // receive takes, so they may hit the new entry.
  assign insert_full  = insert_used_q & c2_valid_q & ~reread_q;
  assign insert_order = ~p4_older_same_key & ~p4_c3_same_key & p4_slot_ok;
  assign insert_go    = p4_inserting & ~fi_write_q
                      & ((adv & insert_order) | (lane_wait & ~insert_full));

  // When the limit holds an insert during a pull wait, the header in C2
  // reads its bucket again in the next cycle, which has no read or write of
  // its own, and the count starts over from that read.
  always_ff @(posedge clk) begin
    if (rst) begin
      reread_q <= 1'b0;
    end else begin
      reread_q <= lane_wait & insert_full & p4_inserting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_used_q <= 1'b0;
    end else if (adv | reread_q) begin
      insert_used_q <= insert_go;
    end else begin
      insert_used_q <= insert_used_q | insert_go;
    end
  end

  // A new receive whose bucket has receives waiting joins them. One that
  // hits, or meets a header stored now, pulls at once as acceptance order
  // gives, unless an older waiting receive has its key and so owns the header.
  logic queue_hold;
  logic enter_wait;
  assign p4_join   = p4_live & ~p4_op_q.probe & post_query_waiting & ~p4_taken
                   & (post_next_key_older | ~(p4_hit_q | p4_meet));

  // A new receive that missed enters the queue one cycle later when a first
  // packet of its key goes from C3 to C4 now. The queue's key vectors of that
  // header would not hold it, so it meets the header in C4 instead.
  assign enter_wait = ~p4_op_q.probe & ~p4_hit_q & c3_first_key & adv;
  assign post_query_key    = p4_key;
  assign post_query_append = p4_append;
  assign post_next_adv     = p_adv;
  assign post_next_op      = p3_op_q;
  assign pull_go   = p4_pull & ~again_first & pull_ready;
  assign p4_append = (p4_join & ~enter_wait) | p4_yield
                   | (p4_live & ~p4_hit_q & ~p4_convert & ~p4_taken & p4_queue & ~queue_hold & ~enter_wait);
  assign p4_resolve = p4_taken | p4_append | insert_go | pull_go | p4_dead;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid_q <= 1'b0;
    end else if (p_adv) begin
      p4_valid_q <= p3_valid_q;
    end else if (p4_resolve) begin
      p4_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p_adv) begin
      p4_op_q  <= p3_op_q;
      p4_hit_q <= p3_any_hit;
      p4_way_q  <= p3_sel_way;
      p4_recs_q <= p3_view;
    end else begin
      p4_op_q.hseq <= clamp_seq(p4_op_q.hseq, hdr_seq);
      if (p4_convert) begin
        p4_hit_q  <= 1'b1;
        p4_way_q  <= c4_ux_way_q;
        p4_recs_q <= {ux_store_rec, ux_store_rec};
      end
    end
  end

  // A PULL's cause is the receive's lookup, or the store of the header that it
  // met. Kept as an order against header counts, like hseq.
  always_ff @(posedge clk) begin
    if (p_adv) begin
      p4_cause_q <= p3_op_q.hseq;
    end else if (p4_convert) begin
      p4_cause_q <= c4_op_q.seq;
    end else begin
      p4_cause_q <= clamp_seq(p4_cause_q, hdr_seq);
    end
  end

  assign p4_rec_q = p4_recs_q[p4_way_q];

  // insert into the posted table
  assign pt_ins_valid  = fi_write_q;
  assign pt_ins_bucket = fi_bucket_q;
  assign pt_ins_way    = fi_way_q;
  assign pt_ins_data   = fi_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fi_valid_q <= 1'b0;
      fi_write_q <= 1'b0;
    end else begin
      fi_valid_q <= fi_valid_q | insert_go;
      fi_write_q <= insert_go;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_go) begin
      fi_bucket_q <= p4_op_q.bucket;
      fi_way_q    <= p4_free_way;
      fi_data_q   <= {p4_op_q.addr, p4_op_q.src, p4_op_q.tag};
    end
  end

  // A new receive pulls only once every older header of its bucket has
  // passed C3, since those headers read the message state later. The flag
  // is registered for the receive that will be in P4 next cycle and counts
  // any older header in the skid buffer, to keep it off the lane's advance.
  // Rechecking receives are not held.
  logic pull_hold_q;      // an older header of the P4 bucket before C4

  function automatic logic older_header(input post_op_t op,
                                        input logic c0_valid,
                                        input logic [SEQ_BITS-1:0] c0_seq,
                                        input logic c1_valid,
                                        input hdr_op_t c1_op,
                                        input logic c2_valid,
                                        input hdr_op_t c2_op,
                                        input logic c3_valid,
                                        input hdr_op_t c3_op);
    return (c0_valid & ~post_older(op.hseq, c0_seq))
         | (c1_valid & (c1_op.bucket == op.bucket) & ~post_older(op.hseq, c1_op.seq))
         | (c2_valid & (c2_op.bucket == op.bucket) & ~post_older(op.hseq, c2_op.seq))
         | (c3_valid & (c3_op.bucket == op.bucket) & ~post_older(op.hseq, c3_op.seq));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_hold_q <= 1'b0;
    end else if (p_adv) begin
      pull_hold_q <= older_header(p3_op_q, hdr_c0_valid, hdr_c0_seq, hdr_c1_valid, hdr_c1_op,
                                  c2_valid_q, c2_op_q, c3_valid_q, c3_op_q);
    end else begin
      pull_hold_q <= older_header(p4_op_q, hdr_c0_valid, hdr_c0_seq, hdr_c1_valid, hdr_c1_op,
                                  c2_valid_q, c2_op_q, c3_valid_q, c3_op_q);
    end
  end

  // A new receive of a full bucket goes to the queue only once every older
  // header of its bucket has passed C3, because such a header may still free
  // a way, and in acceptance order the receive then finds room.
  assign queue_hold = pull_hold_q & ~p4_op_q.probe;

  assign post_lane_busy = hdr_c0_valid | hdr_c1_valid | c2_valid_q | c3_valid_q;

  // a new receive ahead, from the skid buffer to P4, with a header of its bucket before C4
  function automatic logic bucket_header(input logic [BUCKET_BITS-1:0] bucket);
    return hdr_c0_valid
         | (hdr_c1_valid & (hdr_c1_op.bucket == bucket))
         | (c2_valid_q & (c2_op_q.bucket == bucket))
         | (c3_valid_q & (c3_op_q.bucket == bucket));
  endfunction

  assign post_lane_hazard = (post_skid_valid[0] & bucket_header(post_skid_bucket[0]))
                          | (post_skid_valid[1] & bucket_header(post_skid_bucket[1]))
                          | (p1_valid_q & ~p1_op_q.probe & bucket_header(p1_op_q.bucket))
                          | (p2_valid_q & ~p2_op_q.probe & bucket_header(p2_op_q.bucket))
                          | (p3_valid_q & ~p3_op_q.probe & bucket_header(p3_op_q.bucket))
                          | (p4_valid_q & ~p4_op_q.probe & bucket_header(p4_op_q.bucket));

  // Older headers of each skid entry's bucket, and new receives of that
  // bucket ahead in the post lane, which may yet wait, for the skid buffer's
  // hold of a receive that would join waiting receives.
  always_comb begin
    post_op_t skid_op;
    for (int i = 0; i < 2; i++) begin
      post_skid_ahead[i] = (p1_valid_q & ~p1_op_q.probe & (p1_op_q.bucket == post_skid_bucket[i]))
                         | (p2_valid_q & ~p2_op_q.probe & (p2_op_q.bucket == post_skid_bucket[i]))
                         | (p3_valid_q & ~p3_op_q.probe & (p3_op_q.bucket == post_skid_bucket[i]))
                         | (p4_valid_q & ~p4_op_q.probe & (p4_op_q.bucket == post_skid_bucket[i]));
      skid_op            = '0;
      skid_op.bucket     = post_skid_bucket[i];
      skid_op.hseq       = post_skid_hseq[i];
      post_skid_older[i] = older_header(skid_op, hdr_c0_valid, hdr_c0_seq, hdr_c1_valid, hdr_c1_op,
                                        c2_valid_q, c2_op_q, c3_valid_q, c3_op_q);
    end
  end

  // pull: the buffer-address write of a receive waits for a first-packet
  // hit's write
  assign p4_pull        = p4_live & p4_hit_q & ~p4_join & ~p4_yield & ~c4_first_hit & ~c4_spull_q
                        & ~(pull_hold_q & ~p4_op_q.probe);

  // The two PULL producers leave in the order of their causes. A receive in
  // P4 with a hit whose cause is no later than the header lane's PULL keeps
  // that register waiting while it cannot pull yet, but not while an older
  // header holds it (REQ-PI-01): that header may stand in C3 waiting for the
  // register, and the receive's cause is then the end of its hold anyway.
  // Its other waits (a first-packet write or a store pull in C4) last one
  // cycle, and a receive that joins or yields leaves P4 at once.
  assign p4_first    = p4_valid_q & p4_hit_q & ~(pull_hold_q & ~p4_op_q.probe)
                     & post_older(p4_cause_q, pull_again_seq);
  assign again_first = pull_again_valid_q & ~p4_first;
  assign again_go    = again_first & pull_ready;

  assign pull_valid     = again_first | p4_pull;
  assign pull_src       = again_first ? pull_again_src  : p4_rec_q.src;
  assign pull_msg       = again_first ? pull_again_msg  : p4_rec_q.msg;
  assign pull_gen       = again_first ? pull_again_gen  : p4_rec_q.gen;
  assign pull_mlen      = again_first ? pull_again_mlen : p4_rec_q.mlen;
  assign pull_tag       = again_first ? pull_again_tag  : p4_rec_q.tag;
  assign pull_upd_valid = pull_go | c4_spull;
  assign pull_upd_msg   = c4_spull ? c4_op_q.msg : p4_rec_q.msg;
  assign pull_upd_gen   = c4_spull ? c4_op_q.gen : p4_rec_q.gen;
  assign pull_upd_addr  = c4_spull ? store_c4_addr : p4_op_q.addr;
  assign ux_clr_valid   = pull_go;

  // resolution towards the overflow queue
  assign post_query_bucket = p4_op_q.bucket;
  assign post_query_probe  = p4_op_q.probe;
  assign post_query_slot   = p4_op_q.slot;
  // a waiting receive that leaves its slot from P4 now
  assign post_query_leave  = p4_live & p4_op_q.probe & p4_resolve & ~p4_append;
  // The resolution reaches the queue one cycle later, to keep P4's decision
  // off the queue's enables; P4 is empty in that cycle unless it pulled, and
  // the queue hides a slot whose removal is on its way.
  always_ff @(posedge clk) begin
    if (rst) begin
      post_res_valid <= 1'b0;
    end else begin
      post_res_valid <= p4_resolve;
    end
  end

  // A new receive joins to look up again after a hit, when a trigger of its
  // bucket comes in the cycle of the decision, or when its bucket has a free
  // way, whose trigger came before it joined.
  always_ff @(posedge clk) begin
    post_res_kind <= ~p4_append ? RES_DONE
                   : (p4_op_q.probe ? RES_STAY
                      : ((p4_hit_q | ~p4_pt_full | (post_trig_valid & (post_trig_bucket == p4_op_q.bucket)))
                         ? RES_RECHECK : RES_APPEND));
    post_res_op   <= p4_op_q;
    post_res_hit  <= p4_hit_q;
  end

  // A waiting receive that pulls leaves free the way that its trigger was for,
  // so the other waiting receives of its bucket look up again.
  always_ff @(posedge clk) begin
    if (rst) begin
      post_res_free <= 1'b0;
    end else begin
      post_res_free <= pull_go & p4_op_q.probe & ~p4_pt_full;
    end
  end

  // FREE WAYS OF THE RECEIVE OFFERED TO P0
  // A way cleared now counts as free, as in P4; u_post_in counts it back
  // when a later header cleared it.
  logic [PT_WAYS-1:0] p0_pt_valid;

  assign p0_pt_valid = pt_p0_valid
                     & ~((c4_pt_clear & (c4_op_q.bucket == post_p0_op.bucket)) ? c4_pt_way_q : '0);

  always_comb begin
    post_p0_free = '0;
    for (int w = 0; w < PT_WAYS; w++) begin
      post_p0_free = post_p0_free + {2'b00, ~p0_pt_valid[w]};
    end
  end

  // ---------------------------------------------------------------------------
  // OCCUPANCY IN ACCEPTANCE ORDER
  // ---------------------------------------------------------------------------
  // A new receive counts when, in acceptance order, its bucket held PT_WAYS
  // entries and waiting receives together at its acceptance and it missed,
  // or more than PT_WAYS, so that receives waited. The holds let every
  // header accepted before the receive decide first, and every recheck that
  // those headers start pass it at P0, so in P4 the table and the queue show
  // acceptance order plus what later headers have done since. Each later
  // header lowers the bucket's occupancy by at most one: it frees a way, or
  // a lookup in P4 pulls it, or it takes an insert in P4. Each stage from the
  // skid buffer to P4 counts those events of its bucket, and P4 adds the
  // count back to the ways taken and the receives waiting. A waiting receive
  // that takes a freed way changes neither sum, so it needs no event.
  function automatic logic cleared_later(input logic [BUCKET_BITS-1:0] bucket,
                                         input logic [SEQ_BITS-1:0] hseq,
                                         input logic clear,
                                         input logic [BUCKET_BITS-1:0] clear_bucket,
                                         input logic [SEQ_BITS-1:0] clear_seq);
    return clear & (clear_bucket == bucket) & post_older(hseq, clear_seq);
  endfunction

  function automatic logic [UX_WAYS-1:0] stored_later(input logic [BUCKET_BITS-1:0] bucket,
                                                      input logic [SEQ_BITS-1:0] hseq,
                                                      input logic store,
                                                      input logic [BUCKET_BITS-1:0] store_bucket,
                                                      input logic [SEQ_BITS-1:0] store_seq,
                                                      input logic store_way);
    return (store & (store_bucket == bucket) & post_older(hseq, store_seq)) ? (UX_WAYS'(1) << store_way) : '0;
  endfunction

  // P4 PULLS AND TAKES
  // Registered, to keep P4's decision off the stages' counts. The op behind
  // a pull reaches P4 in the next cycle and reads the event there.
  logic                   leave_q;        // a pull or a take in P4
  logic [BUCKET_BITS-1:0] leave_bucket_q;
  logic                   leave_pull_q;
  logic                   leave_way_q;    // unexpected way pulled
  logic [SEQ_BITS-1:0]    leave_seq_q;    // order of the taking header

  always_ff @(posedge clk) begin
    if (rst) begin
      leave_q <= 1'b0;
    end else begin
      leave_q <= pull_go | p4_taken | c4_spull;
    end
  end

  always_ff @(posedge clk) begin
    leave_bucket_q <= c4_spull ? c4_op_q.bucket : p4_op_q.bucket;
    leave_pull_q   <= pull_go;
    leave_way_q    <= p4_way_q;
    leave_seq_q    <= c4_op_q.seq;
  end

  assign post_leave_valid  = leave_q;
  assign post_leave_bucket = leave_bucket_q;
  assign post_leave_pull   = leave_pull_q;
  assign post_leave_way    = leave_way_q;
  assign post_leave_seq    = leave_seq_q;

  // A pull is later when a later header stored the way it pulled. A way
  // stored by a later header is only ever stored again by later ones.
  function automatic logic leave_later(input logic [BUCKET_BITS-1:0] bucket,
                                       input logic [SEQ_BITS-1:0] hseq,
                                       input logic [UX_WAYS-1:0] stored,
                                       input logic leave,
                                       input logic [BUCKET_BITS-1:0] leave_bucket,
                                       input logic leave_pull,
                                       input logic leave_way,
                                       input logic [SEQ_BITS-1:0] leave_seq);
    return leave & (leave_bucket == bucket)
         & (leave_pull ? stored[leave_way] : post_older(hseq, leave_seq));
  endfunction

  // STAGE COUNTS
  logic [UX_WAYS-1:0]    p1_stored_q;
  logic [UX_WAYS-1:0]    p2_stored_q;
  logic [UX_WAYS-1:0]    p3_stored_q;
  logic [UX_WAYS-1:0]    p4_stored_q;
  logic [UX_WAYS-1:0]    p0_stored;
  logic [UX_WAYS-1:0]    p1_stored;
  logic [UX_WAYS-1:0]    p2_stored;
  logic [UX_WAYS-1:0]    p3_stored;
  logic [UX_WAYS-1:0]    p4_stored;
  logic [LATER_BITS-1:0] p1_later_q;
  logic [LATER_BITS-1:0] p2_later_q;
  logic [LATER_BITS-1:0] p3_later_q;
  logic [LATER_BITS-1:0] p4_later_q;
  logic [LATER_BITS-1:0] p0_later;
  logic [LATER_BITS-1:0] p1_later;
  logic [LATER_BITS-1:0] p2_later;
  logic [LATER_BITS-1:0] p3_later;
  logic [LATER_BITS-1:0] p4_later;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      post_skid_stored[i]  = stored_later(post_skid_bucket[i], post_skid_hseq[i], c4_store, c4_op_q.bucket,
                                          c4_op_q.seq, c4_ux_way_q);
      post_skid_cleared[i] = cleared_later(post_skid_bucket[i], post_skid_hseq[i], c4_pt_clear, c4_op_q.bucket,
                                           c4_op_q.seq);
    end
  end

  assign p0_stored = post_p0_stored | stored_later(post_p0_op.bucket, post_p0_op.hseq, c4_store, c4_op_q.bucket,
                                                   c4_op_q.seq, c4_ux_way_q);
  assign p1_stored = p1_stored_q | stored_later(p1_op_q.bucket, p1_op_q.hseq, c4_store, c4_op_q.bucket,
                                                c4_op_q.seq, c4_ux_way_q);
  assign p2_stored = p2_stored_q | stored_later(p2_op_q.bucket, p2_op_q.hseq, c4_store, c4_op_q.bucket,
                                                c4_op_q.seq, c4_ux_way_q);
  assign p3_stored = p3_stored_q | stored_later(p3_op_q.bucket, p3_op_q.hseq, c4_store, c4_op_q.bucket,
                                                c4_op_q.seq, c4_ux_way_q);
  assign p4_stored = p4_stored_q | stored_later(p4_op_q.bucket, p4_op_q.hseq, c4_store, c4_op_q.bucket,
                                                c4_op_q.seq, c4_ux_way_q);

  assign p0_later = later_add(post_p0_later,
                              cleared_later(post_p0_op.bucket, post_p0_op.hseq, c4_pt_clear, c4_op_q.bucket,
                                            c4_op_q.seq),
                              leave_later(post_p0_op.bucket, post_p0_op.hseq, post_p0_stored, leave_q,
                                          leave_bucket_q, leave_pull_q, leave_way_q, leave_seq_q));
  assign p1_later = later_add(p1_later_q,
                              cleared_later(p1_op_q.bucket, p1_op_q.hseq, c4_pt_clear, c4_op_q.bucket,
                                            c4_op_q.seq),
                              leave_later(p1_op_q.bucket, p1_op_q.hseq, p1_stored_q, leave_q,
                                          leave_bucket_q, leave_pull_q, leave_way_q, leave_seq_q));
  assign p2_later = later_add(p2_later_q,
                              cleared_later(p2_op_q.bucket, p2_op_q.hseq, c4_pt_clear, c4_op_q.bucket,
                                            c4_op_q.seq),
                              leave_later(p2_op_q.bucket, p2_op_q.hseq, p2_stored_q, leave_q,
                                          leave_bucket_q, leave_pull_q, leave_way_q, leave_seq_q));
  assign p3_later = later_add(p3_later_q,
                              cleared_later(p3_op_q.bucket, p3_op_q.hseq, c4_pt_clear, c4_op_q.bucket,
                                            c4_op_q.seq),
                              leave_later(p3_op_q.bucket, p3_op_q.hseq, p3_stored_q, leave_q,
                                          leave_bucket_q, leave_pull_q, leave_way_q, leave_seq_q));
  assign p4_later = later_add(p4_later_q,
                              cleared_later(p4_op_q.bucket, p4_op_q.hseq, c4_pt_clear, c4_op_q.bucket,
                                            c4_op_q.seq),
                              leave_later(p4_op_q.bucket, p4_op_q.hseq, p4_stored_q, leave_q,
                                          leave_bucket_q, leave_pull_q, leave_way_q, leave_seq_q));

  always_ff @(posedge clk) begin
    if (post_p0_take) begin
      p1_stored_q <= p0_stored;
      p1_later_q  <= p0_later;
    end else begin
      p1_stored_q <= p1_stored;
      p1_later_q  <= p1_later;
    end
    if (p_adv) begin
      p2_stored_q <= p1_stored;
      p3_stored_q <= p2_stored;
      p4_stored_q <= p3_stored;
      p2_later_q  <= p1_later;
      p3_later_q  <= p2_later;
      p4_later_q  <= p3_later;
    end else begin
      p2_stored_q <= p2_stored;
      p3_stored_q <= p3_stored;
      p4_stored_q <= p4_stored;
      p2_later_q  <= p2_later;
      p3_later_q  <= p3_later;
      p4_later_q  <= p4_later;
    end
  end

  // P4 OCCUPANCY
  // p4_pt_valid leaves out a way cleared now, which p4_later counts back
  // when a later header cleared it.
  localparam int OCC_BITS = QUEUE_BITS + 2;

  logic [OCC_BITS-1:0] p4_occupancy;
  logic                p4_full_then;     // full at its acceptance
  logic                p4_waited_then;   // receives waited at its acceptance

  always_comb begin
    p4_occupancy = OCC_BITS'(post_query_count) + OCC_BITS'(p4_later);
    for (int w = 0; w < PT_WAYS; w++) begin
      p4_occupancy = p4_occupancy + OCC_BITS'(p4_pt_valid[w]);
    end
  end

  assign p4_full_then   = p4_occupancy >= OCC_BITS'(PT_WAYS);
  assign p4_waited_then = p4_occupancy > OCC_BITS'(PT_WAYS);

  // UNEXPECTED WAYS STORED SINCE P0
  // Kept for rechecks only, by bucket, counting the store in the P0 cycle,
  // because the trigger of that store cancels only the next choice.
  function automatic logic [UX_WAYS-1:0] stored_now(input logic [BUCKET_BITS-1:0] bucket,
                                                    input logic store,
                                                    input logic [BUCKET_BITS-1:0] store_bucket,
                                                    input logic store_way);
    return (store & (store_bucket == bucket)) ? (UX_WAYS'(1) << store_way) : '0;
  endfunction

  logic [UX_WAYS-1:0] p1_fresh_q;
  logic [UX_WAYS-1:0] p2_fresh_q;
  logic [UX_WAYS-1:0] p3_fresh_q;
  logic [UX_WAYS-1:0] p1_fresh;
  logic [UX_WAYS-1:0] p2_fresh;
  logic [UX_WAYS-1:0] p3_fresh;
  logic [UX_WAYS-1:0] p4_fresh;

  assign p1_fresh = p1_fresh_q | stored_now(p1_op_q.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q);
  assign p2_fresh = p2_fresh_q | stored_now(p2_op_q.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q);
  assign p3_fresh = p3_fresh_q | stored_now(p3_op_q.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q);
  assign p4_fresh = p4_fresh_q | stored_now(p4_op_q.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q);

  always_ff @(posedge clk) begin
    if (post_p0_take) begin
      p1_fresh_q <= stored_now(post_p0_op.bucket, c4_store, c4_op_q.bucket, c4_ux_way_q);
    end else begin
      p1_fresh_q <= p1_fresh;
    end
    if (p_adv) begin
      p2_fresh_q <= p1_fresh;
      p3_fresh_q <= p2_fresh;
      p4_fresh_q <= p3_fresh;
    end else begin
      p2_fresh_q <= p2_fresh;
      p3_fresh_q <= p3_fresh;
      p4_fresh_q <= p4_fresh;
    end
  end

  // counted with the resolution, one cycle after P4
  always_ff @(posedge clk) begin
    if (rst) begin
      post_res_queued <= 1'b0;
    end else begin
      post_res_queued <= ~p4_op_q.probe & (((insert_go | p4_taken) & p4_full_then) | (pull_go & p4_waited_then));
    end
  end

  // ---------------------------------------------------------------------------
  // RECEIVES AHEAD OF THE HEADER IN C3
  // ---------------------------------------------------------------------------
  // The post lane looks a receive up one stage after the header lane decides
  // a header of the same acceptance cycle. A header therefore learns here of
  // any receive of its bucket, accepted no later than it, that has not
  // pulled yet, from the skid buffer to P4, and of a recheck of its bucket in
  // P4 that will pull. u_resume holds it in C3 when a pull would change its
  // rule, and so does a refusal (ux_wait). The flag is registered for the
  // header in C3 next cycle. Every term comes from registers, and the header
  // in C3 has its own copy of bucket and order, to keep this off the lane's
  // advance.
  localparam int POST_STAGES = 7;

  logic                                    p4_pull_ahead;
  logic [POST_STAGES-1:0]                  ahead_valid;
  logic [POST_STAGES-1:0][BUCKET_BITS-1:0] ahead_bucket;
  logic [POST_STAGES-1:0][SEQ_BITS-1:0]    ahead_hseq;
  logic [BUCKET_BITS-1:0]                  wait_bucket_q;
  logic [SEQ_BITS-1:0]                     wait_seq_q;
  logic                                    post_ahead_c2;
  logic                                    post_ahead_c3;
  logic                                    post_wait_q;

  // A receive that met a header stored now pulls it in the next cycle, and
  // one that waits to meet the header going to C4 now may pull after that. A
  // recheck in P4 that will pull is counted whatever its order, since a
  // recheck counts its order only from its entry into P0, and nothing ahead
  // of P4 can hold it.
  assign p4_pull_ahead = p4_live & (p4_hit_q | p4_convert | enter_wait) & ~p4_resolve;

  assign ahead_valid  = {post_skid_valid,
                         p4_pull_ahead & ~p4_op_q.probe, p3_valid_q, p2_valid_q, p1_valid_q, post_p0_valid};
  assign ahead_bucket = {post_skid_bucket,
                         p4_op_q.bucket, p3_op_q.bucket, p2_op_q.bucket, p1_op_q.bucket,
                         post_p0_op.bucket};
  assign ahead_hseq   = {post_skid_hseq,
                         p4_op_q.hseq, p3_op_q.hseq, p2_op_q.hseq, p1_op_q.hseq,
                         post_p0_op.hseq};

  always_comb begin
    post_ahead_c2 = 1'b0;
    post_ahead_c3 = 1'b0;
    for (int s = 0; s < POST_STAGES; s++) begin
      if (ahead_valid[s] & (ahead_bucket[s] == c2_op_q.bucket)
          & post_older(ahead_hseq[s], c2_op_q.seq)) begin
        post_ahead_c2 = 1'b1;
      end
      if (ahead_valid[s] & (ahead_bucket[s] == wait_bucket_q)
          & post_older(ahead_hseq[s], wait_seq_q)) begin
        post_ahead_c3 = 1'b1;
      end
    end
    if (p4_pull_ahead & p4_op_q.probe) begin
      post_ahead_c2 = post_ahead_c2 | (p4_op_q.bucket == c2_op_q.bucket);
      post_ahead_c3 = post_ahead_c3 | (p4_op_q.bucket == wait_bucket_q);
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      wait_bucket_q <= c2_op_q.bucket;
      wait_seq_q    <= c2_op_q.seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      post_wait_q <= 1'b0;
    end else if (adv) begin
      post_wait_q <= c2_valid_q & post_ahead_c2;
    end else begin
      post_wait_q <= c3_valid_q & post_ahead_c3;
    end
  end

  assign lane_post_wait = post_wait_q;

  // ---------------------------------------------------------------------------
  // TABLE INSTANCES
  // ---------------------------------------------------------------------------
  tme_ptab #(
    .PT_WAYS(PT_WAYS)
  ) u_ptab (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (pt_rd_en),
    .rd_bucket  (pt_rd_bucket),
    .rd_data    (pt_rd_data),
    .ins_valid  (pt_ins_valid),
    .ins_bucket (pt_ins_bucket),
    .ins_way    (pt_ins_way),
    .ins_data   (pt_ins_data),
    .clr_valid  (pt_clr_valid),
    .clr_bucket (c4_op_q.bucket),
    .clr_way    (c4_pt_way_q),
    .hdr_bucket (c3_op_q.bucket),
    .hdr_valid  (pt_hdr_valid),
    .hdr_older  (pt_hdr_older),
    .post_bucket(p4_op_q.bucket),
    .post_valid (pt_post_valid),
    .p0_bucket  (post_p0_op.bucket),
    .p0_valid   (pt_p0_valid)
  );

  tme_uxs u_uxs (
    .clk            (clk),
    .rst            (rst),
    .rd_en          (ux_rd_en),
    .rd_bucket      (p1_op_q.bucket),
    .rd_data        (ux_rd_data),
    .store_valid    (ux_store_valid),
    .store_bucket   (c4_op_q.bucket),
    .store_way      (c4_ux_way_q),
    .store_rec      (ux_store_rec),
    .clr_valid      (ux_clr_valid),
    .clr_bucket     (p4_op_q.bucket),
    .clr_way        (p4_way_q),
    .post_bucket    (p3_op_q.bucket),
    .post_valid     (ux_post_valid),
    .post_way1_older(ux_post_way1_older),
    .hdr_bucket     (c2_op_q.bucket),
    .hdr_valid      (ux_hdr_valid),
    .buf_count      (ux_buf_count),
    .buf_valid      (ux_buf_valid),
    .buf_bucket     (ux_buf_bucket),
    .buf_way        (ux_buf_way),
    .buf_rec        (ux_buf_rec),
    .drain_valid    (ux_drain_valid),
    .drain_bucket   (ux_drain_bucket),
    .drain_way      (ux_drain_way),
    .drain_rec      (ux_drain_rec)
  );

  // ---------------------------------------------------------------------------
  // EVENTS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_pulls <= 1'b0;
    end else begin
      ev_pulls <= pull_go | c4_spull;
    end
  end

  assign ev_hdr_forwarded   = c4_valid_q & ~c4_drop_q;
  assign ev_hdr_dropped     = c4_valid_q & c4_drop_q;
  assign ev_duplicates      = c4_valid_q & (c4_rule_q == RULE_DUPLICATE);
  assign ev_outside_window  = c4_valid_q & (c4_rule_q == RULE_OUTSIDE);
  assign ev_late_originals  = c4_valid_q & (c4_rule_q == RULE_LATE);
  assign ev_out_of_state    = c4_valid_q & (c4_rule_q == RULE_OUT_STATE);
  assign ev_protocol_errors = c4_valid_q & (c4_rule_q == RULE_PROTOCOL);
  assign ev_ux_stored       = c4_store_out;
  assign ev_retry_refused   = c4_valid_q & (c4_rule_q == RULE_MATCH) & (c4_outcome_q == OUT_REFUSE);

endmodule
