// Posted ingress: skid buffer, decode and hash of posted receives, and the posted overflow queue.
module tme_post_in
  import tme_pkg::*;
(
  // CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst,

  // POSTED RECEIVE PORT
  input  logic                   post_valid,
  output logic                   post_ready,
  input  logic [127:0]           post_data,

  // CONFIGURATION AND HEADER COUNT
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_hash_seed,
  input  logic [SEQ_BITS-1:0]    hdr_seq,

  // POST LANE ENTRY
  output logic                   post_p0_valid,
  output post_op_t               post_p0_op,
  input  logic                   post_p0_take,
  output logic [1:0]             post_skid_valid,
  output logic [1:0][BUCKET_BITS-1:0] post_skid_bucket,
  output logic [1:0][SEQ_BITS-1:0]    post_skid_hseq,
  input  logic [1:0]                  post_skid_cleared,
  input  logic [1:0]                  post_skid_older,
  input  logic                        post_lane_busy,
  input  logic                        post_lane_hazard,
  input  logic [1:0]                  post_skid_ahead,
  input  logic [1:0][UX_WAYS-1:0]     post_skid_stored,
  output logic [UX_WAYS-1:0]          post_p0_stored,
  output logic [LATER_BITS-1:0]       post_p0_later,
  input  logic [2:0]                  post_p0_free,
  input  logic                        post_leave_valid,
  input  logic [BUCKET_BITS-1:0]      post_leave_bucket,
  input  logic                        post_leave_pull,
  input  logic                        post_leave_way,
  input  logic [SEQ_BITS-1:0]         post_leave_seq,

  // WAITING RECEIVES OF THE BUCKET IN P4
  input  logic [BUCKET_BITS-1:0] post_query_bucket,
  input  logic                   post_query_probe,
  input  logic [QUEUE_BITS-1:0]  post_query_slot,
  input  logic                   post_query_leave,
  output logic                   post_query_waiting,
  output logic [QUEUE_BITS:0]    post_query_count,
  input  logic [79:0]            post_query_key,
  input  logic                   post_query_append,
  input  logic                   post_next_adv,
  input  post_op_t               post_next_op,
  output logic                   post_next_key_older,

  // RESOLUTION IN P4 AND RECHECK TRIGGER
  input  logic                   post_res_valid,
  input  logic [1:0]             post_res_kind,
  input  post_op_t               post_res_op,
  input  logic                   post_res_queued,
  input  logic                   post_res_free,
  input  logic                   post_trig_valid,
  input  logic [BUCKET_BITS-1:0] post_trig_bucket,
  input  logic                   post_res_hit,
  output logic                   post_query_dead,

  // WAITING RECEIVES OF THE HEADERS IN C2 TO C4
  input  logic                   lane_adv,
  input  logic [79:0]            store_c2_key,
  input  logic [79:0]            store_c3_key,
  output logic                   store_c3_waiting,
  output logic                   store_c4_hit,
  output logic [ADDR_BITS-1:0]   store_c4_addr,
  input  logic                   store_take,

  // EVENTS
  output logic                   ev_posts_accepted,
  output logic                   ev_posts_queued
);

  localparam int SKID_DEPTH = 2;
  localparam int LANE_BITS  = QUEUE_BITS + 1;

  // PORT DECODE
  post_op_t port_op;
  logic     accept;
  logic     ready_q;

  assign accept     = post_valid & post_ready;
  assign post_ready = ready_q;

  always_comb begin
    port_op        = '0;
    port_op.tag    = post_data[POST_TAG_LSB +: 64];
    port_op.src    = post_data[POST_SRC_LSB +: 16];
    port_op.addr   = post_data[POST_ADDR_LSB +: ADDR_BITS];
    port_op.bucket = bucket_hash(port_op.src, port_op.tag, cfg_hash_seed);
    port_op.hseq   = hdr_seq;
  end

  // OVERFLOW QUEUE STATE
  logic [QUEUE_DEPTH-1:0]   slot_valid_q;
  logic [QUEUE_DEPTH-1:0]   slot_trig_q;
  logic [QUEUE_DEPTH-1:0]   slot_busy_q;      // rechecking in the post lane
  logic [QUEUE_DEPTH-1:0]   slot_dead_q;      // pulled at a store, recheck still in the lane
  post_op_t [QUEUE_DEPTH-1:0]                 slot_op_q;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]   slot_older_q;   // [i][j]: i older than j
  logic [LANE_BITS-1:0]     lane_new_q;       // new receives between P0 and their resolution
  logic [QUEUE_DEPTH-1:0]   lane_need_q;      // of those, the ones that may need a queue place, oldest first
  logic [LANE_BITS-1:0]     lane_need_count_q;
  logic [LANE_BITS-1:0]     lane_new_next;
  logic [QUEUE_DEPTH-1:0]   lane_need_next;
  logic [LANE_BITS-1:0]     queue_count;

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + LANE_BITS'(slot_valid_q[i]);
    end
  end

  // OLDEST RECHECK
  // The oldest waiting receive to look up is chosen one cycle ahead. The
  // receives of one bucket look up one at a time, so the choice leaves out
  // the buckets with a lookup on its way and the receive leaving now; a
  // trigger of the chosen bucket makes the choice again from the oldest.
  logic [QUEUE_DEPTH-1:0] choice_ready;
  logic [QUEUE_DEPTH-1:0] choice_oldest;
  logic                   choice_any;
  logic [QUEUE_BITS-1:0]  choice_slot;
  logic [QUEUE_DEPTH-1:0] busy_now;
  logic [QUEUE_DEPTH-1:0] bucket_busy;
  logic                   probe_valid_q;
  logic [QUEUE_BITS-1:0]  probe_slot_q;
  logic                   probe_any;
  logic [QUEUE_BITS-1:0]  probe_slot;

  always_comb begin
    busy_now = slot_busy_q;
    busy_now[probe_slot] = slot_busy_q[probe_slot] | probe_any;   // taken now or held
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      bucket_busy[i] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (slot_valid_q[j] & busy_now[j] & (slot_op_q[j].bucket == slot_op_q[i].bucket)) begin
          bucket_busy[i] = 1'b1;
        end
      end
    end
  end

  assign choice_ready = slot_valid_q & slot_trig_q & ~busy_now & ~bucket_busy;
  assign choice_any   = |choice_ready;

  always_comb begin
    choice_slot = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      choice_oldest[i] = choice_ready[i];
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (choice_ready[j] & slot_older_q[j][i]) begin
          choice_oldest[i] = 1'b0;
        end
      end
    end
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (choice_oldest[i]) begin
        choice_slot = QUEUE_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= choice_any
                     & ~(post_trig_valid & (post_trig_bucket == slot_op_q[choice_slot].bucket));
    end
  end

  always_ff @(posedge clk) begin
    probe_slot_q <= choice_slot;
  end

  assign probe_slot = probe_slot_q;
  assign probe_any  = probe_valid_q & slot_valid_q[probe_slot_q] & slot_trig_q[probe_slot_q]
                    & ~slot_busy_q[probe_slot_q];

  // SKID BUFFER
  // Every receive passes the skid buffer, so that the port reaches only its
  // write enables; a waiting receive keeps its order count.
  post_op_t   skid_q [SKID_DEPTH];
  logic [UX_WAYS-1:0]    skid_stored_q [SKID_DEPTH];  // unexpected ways of its bucket stored by later headers
  logic [LATER_BITS-1:0] skid_later_q [SKID_DEPTH];   // bucket events of later headers
  logic [1:0] skid_count_q;
  logic       skid_wr_q;
  logic       skid_rd_q;
  logic       room_hold_q;    // head entry held for room in the overflow queue
  logic       room_firm_q;    // and no header before it may still make room in its bucket
  logic       need_q;         // head entry may need a queue place
  logic       new_take;
  logic       new_resolved;
  logic       probe_take;
  logic       skid_pop;
  logic [SKID_DEPTH-1:0] skid_hold_q;   // entry held for older headers

  assign probe_take   = post_p0_take & probe_any;
  assign new_take     = post_p0_take & ~probe_any;
  assign skid_pop     = new_take;
  assign new_resolved = post_res_valid & ~post_res_op.probe;

  always_comb begin
    post_p0_valid = 1'b0;
    post_p0_op    = '0;
    if (probe_any) begin
      post_p0_valid    = 1'b1;
      post_p0_op       = slot_op_q[probe_slot];
      post_p0_op.hseq  = hdr_seq;
      post_p0_op.probe = 1'b1;
      post_p0_op.slot  = probe_slot;
    end else begin
      // a held entry is offered but not valid, to keep the holds off the operation's select
      post_p0_valid    = (skid_count_q != 2'd0) & ~skid_hold_q[skid_rd_q] & ~room_hold_q;
      post_p0_op       = skid_q[skid_rd_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q      <= 2'd0;
      skid_wr_q         <= 1'b0;
      skid_rd_q         <= 1'b0;
      ready_q           <= 1'b0;
      lane_new_q        <= '0;
      lane_need_q       <= '0;
      lane_need_count_q <= '0;
      ev_posts_accepted <= 1'b0;
    end else begin
      skid_count_q      <= skid_count_q + {1'b0, accept} - {1'b0, skid_pop};
      skid_wr_q         <= skid_wr_q ^ accept;
      skid_rd_q         <= skid_rd_q ^ skid_pop;
      ready_q           <= cfg_enable & ((skid_count_q + {1'b0, accept} - {1'b0, skid_pop}) < 2'(SKID_DEPTH));
      lane_new_q        <= lane_new_next;
      lane_need_q       <= lane_need_next;
      lane_need_count_q <= lane_need_count_q + LANE_BITS'(new_take & need_q)
                         - LANE_BITS'(new_resolved & lane_need_q[0]);
      ev_posts_accepted <= accept;
    end
  end

  // Entries seen by the header lane's pull wait. A head held for room in the
  // overflow queue, and the entry behind it, are left out, because only a
  // decision can release them. While a header accepted before the head may
  // still free a way of its bucket, the hold may end without one, so both
  // stay in.
  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      post_skid_valid[i]  = ~(room_hold_q & room_firm_q)
                          & ((skid_count_q == 2'(SKID_DEPTH)) | ((skid_count_q != 2'd0) & (skid_rd_q == 1'(i))));
      post_skid_bucket[i] = skid_q[i].bucket;
      post_skid_hseq[i]   = skid_q[i].hseq;
    end
  end

  // PULLS AND TAKES OF LATER HEADERS
  // See tme_match: a pull of a way that a later header stored, or a take by
  // a later header, lowers the bucket's occupancy after the entry's
  // acceptance.
  logic [SKID_DEPTH-1:0] skid_leave_later;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_leave_later[i] = post_leave_valid & (post_leave_bucket == skid_q[i].bucket)
                          & (post_leave_pull ? skid_stored_q[i][post_leave_way]
                                             : post_older(skid_q[i].hseq, post_leave_seq));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      // a free entry takes the port every cycle; accept only moves the pointer
      if ((skid_count_q != 2'(SKID_DEPTH)) & (skid_wr_q == 1'(i))) begin
        skid_q[i]        <= port_op;
        skid_stored_q[i] <= '0;
        skid_later_q[i]  <= '0;
      end else begin
        skid_q[i].hseq   <= clamp_seq(skid_q[i].hseq, hdr_seq);
        skid_stored_q[i] <= skid_stored_q[i] | post_skid_stored[i];
        skid_later_q[i]  <= later_add(skid_later_q[i], post_skid_cleared[i], skid_leave_later[i]);
      end
    end
  end

  assign post_p0_stored = skid_stored_q[skid_rd_q];
  assign post_p0_later  = skid_later_q[skid_rd_q];

  // WAITING QUERY
  logic leaving;          // a waiting receive that pulled or was inserted

  assign leaving = post_res_valid & post_res_op.probe & (post_res_kind == RES_DONE);

  always_comb begin
    post_query_waiting = 1'b0;
    post_query_count   = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (slot_valid_q[j] & ~slot_dead_q[j] & (slot_op_q[j].bucket == post_query_bucket)
          & (~post_query_probe | slot_older_q[j][post_query_slot])
          & ~(leaving & (post_res_op.slot == QUEUE_BITS'(j)))) begin
        post_query_waiting = 1'b1;
        post_query_count   = post_query_count + (QUEUE_BITS + 1)'(1);
      end
    end
  end

  // QUEUE UPDATE
  logic                   append;
  logic                   res_trig;       // a waiting receive pulled beside a free way of its bucket
  logic [QUEUE_DEPTH-1:0] free_first;
  logic [QUEUE_BITS-1:0]  free_slot;

  assign append   = post_res_valid & ((post_res_kind == RES_APPEND) | (post_res_kind == RES_RECHECK));
  assign res_trig = post_res_valid & post_res_free;

  always_comb begin
    free_slot  = '0;
    free_first = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (~slot_valid_q[i]) begin
        free_slot = QUEUE_BITS'(i);
      end
    end
    free_first[free_slot] = append;
  end

  // WAITING RECEIVES WITH THE KEY OF A HEADER IN C3 AND C4
  // Each bit marks a slot whose receive has the key of the header, kept up to
  // date as receives join. The oldest such receive still waiting pulls the
  // header in C4 when it is stored. A receive that joined after its own lookup
  // hit has a header of its own to pull and is left out. A receive that pulls
  // while its recheck is in the post lane stays in its slot, marked dead,
  // until the recheck resolves, so that the recheck finds its slot.
  logic [QUEUE_DEPTH-1:0] c3_key_q;
  logic [QUEUE_DEPTH-1:0] c4_key_q;
  logic [QUEUE_DEPTH-1:0] slot_owe_q;       // joined after a hit
  logic [QUEUE_DEPTH-1:0] c2_key_eq;
  logic [QUEUE_DEPTH-1:0] c3_key_next;
  logic [QUEUE_DEPTH-1:0] slot_ready;
  logic [QUEUE_DEPTH-1:0] take_live;
  logic [QUEUE_DEPTH-1:0] take_now;
  logic [QUEUE_DEPTH-1:0] take_busy;
  logic                   res_c2_eq;
  logic                   res_c3_eq;
  logic [QUEUE_BITS-1:0]  take_slot;

  assign res_c2_eq = {post_res_op.src, post_res_op.tag} == store_c2_key;
  assign res_c3_eq = {post_res_op.src, post_res_op.tag} == store_c3_key;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      c2_key_eq[i]   = {slot_op_q[i].src, slot_op_q[i].tag} == store_c2_key;
      c3_key_next[i] = free_first[i] ? res_c3_eq : c3_key_q[i];
      slot_ready[i]  = slot_valid_q[i] & ~slot_dead_q[i] & ~slot_owe_q[i];
      take_live[i]   = c4_key_q[i] & slot_ready[i] & ~(leaving & (post_res_op.slot == QUEUE_BITS'(i)));
      take_busy[i]   = (slot_busy_q[i] & ~(post_res_valid & post_res_op.probe & (post_res_op.slot == QUEUE_BITS'(i))))
                     | (probe_take & (probe_slot == QUEUE_BITS'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (lane_adv) begin
        c3_key_q[i] <= free_first[i] ? res_c2_eq : c2_key_eq[i];
        c4_key_q[i] <= c3_key_next[i];
      end else begin
        c3_key_q[i] <= c3_key_next[i];
      end
      if (free_first[i]) begin
        slot_owe_q[i] <= post_res_hit & ~post_res_op.probe;
      end
    end
  end

  // A receive entering the queue now has no key bit for the header in C3 yet.
  // One that leaves now, or in the header's C4 cycle by its resolution from
  // P4, no longer waits when the header is stored.
  logic [QUEUE_DEPTH-1:0] slot_leave;       // leaves at this edge
  logic [QUEUE_DEPTH-1:0] c3_leave;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_leave[i] = take_now[i] | (leaving & (post_res_op.slot == QUEUE_BITS'(i)));
      c3_leave[i]   = slot_leave[i] | (post_query_leave & (post_query_slot == QUEUE_BITS'(i)));
    end
  end

  assign store_c3_waiting = (|(c3_key_q & slot_ready & ~c3_leave)) | (append & res_c3_eq & ~post_res_hit);

  always_comb begin
    take_slot = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      logic oldest;
      oldest = take_live[i];
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (take_live[j] & slot_older_q[j][i]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        take_slot = QUEUE_BITS'(i);
      end
    end
  end

  // WAITING RECEIVES WITH THE KEY OF THE NEW RECEIVE IN P3
  // Compared against the waiting receives, the receive being appended and
  // the one appending from P4, which are all older than it, and kept for P4
  // as a slot vector. Only P4 appends, so no receive joins while it stands
  // there, but older ones may leave by a pull at a store or a recheck; their
  // bits are cleared as they leave, so that the flag holds only receives
  // still waiting.
  logic [79:0]            next_key;
  logic [QUEUE_DEPTH-1:0] key_older_q;      // slots of older waiting receives with the key
  logic                   key_older_res_q;  // the older receive appending from P4, in a slot one cycle later
  logic [QUEUE_DEPTH-1:0] key_older_next;
  logic                   key_older_res_next;

  assign next_key = {post_next_op.src, post_next_op.tag};

  always_comb begin
    if (post_next_adv) begin
      key_older_res_next = post_query_append & (post_query_bucket == post_next_op.bucket)
                         & (post_query_key == next_key);
      key_older_next     = (append & (post_res_op.bucket == post_next_op.bucket)
                            & ({post_res_op.src, post_res_op.tag} == next_key)) ? free_first : '0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (slot_valid_q[j] & ~slot_dead_q[j] & ~slot_leave[j] & (slot_op_q[j].bucket == post_next_op.bucket)
            & ({slot_op_q[j].src, slot_op_q[j].tag} == next_key)) begin
          key_older_next[j] = 1'b1;
        end
      end
    end else begin
      key_older_res_next = 1'b0;
      key_older_next     = (key_older_q & ~slot_leave) | (key_older_res_q ? free_first : '0);
    end
  end

  always_ff @(posedge clk) begin
    key_older_q         <= key_older_next;
    key_older_res_q     <= key_older_res_next;
    post_next_key_older <= (|key_older_next) | key_older_res_next;
  end

  assign store_c4_hit  = |take_live;
  assign store_c4_addr = slot_op_q[take_slot].addr;

  always_comb begin
    take_now = '0;
    take_now[take_slot] = store_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_dead_q <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (post_res_valid & post_res_op.probe & (post_res_op.slot == QUEUE_BITS'(i))) begin
          slot_dead_q[i] <= 1'b0;
        end
        if (take_now[i] & take_busy[i]) begin
          slot_dead_q[i] <= 1'b1;
        end
      end
    end
  end

  assign post_query_dead = slot_dead_q[post_query_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_trig_q  <= '0;
      slot_busy_q  <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (probe_take & (probe_slot == QUEUE_BITS'(i))) begin
          slot_busy_q[i] <= 1'b1;
          slot_trig_q[i] <= 1'b0;
        end
        if (post_res_valid & post_res_op.probe & (post_res_op.slot == QUEUE_BITS'(i))) begin
          slot_busy_q[i] <= 1'b0;
          if (post_res_kind == RES_DONE) begin
            slot_valid_q[i] <= 1'b0;
          end
        end
        if ((take_now[i] & ~take_busy[i])
            | (post_res_valid & post_res_op.probe & (post_res_op.slot == QUEUE_BITS'(i)) & slot_dead_q[i])) begin
          slot_valid_q[i] <= 1'b0;
        end
        if (free_first[i]) begin
          slot_valid_q[i] <= 1'b1;
          slot_busy_q[i]  <= 1'b0;
          slot_trig_q[i]  <= (post_res_kind == RES_RECHECK)
                           | (post_trig_valid & (post_trig_bucket == post_res_op.bucket));
        end
        if (post_trig_valid & slot_valid_q[i] & (slot_op_q[i].bucket == post_trig_bucket)) begin
          slot_trig_q[i] <= 1'b1;
        end
        if (res_trig & slot_valid_q[i] & (slot_op_q[i].bucket == post_res_op.bucket)) begin
          slot_trig_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (free_first[i]) begin
        slot_op_q[i]       <= post_res_op;
        slot_op_q[i].probe <= 1'b0;
        slot_op_q[i].slot  <= QUEUE_BITS'(i);
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          slot_older_q[j][i] <= slot_valid_q[j];
          slot_older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  // HOLD FOR OLDER HEADERS
  // A new receive whose bucket has receives waiting, or new receives ahead of
  // it that may yet wait, stays in the skid buffer until every header
  // accepted before it, of its bucket or still in the header skid buffer, has
  // decided, and until every recheck due in its bucket has entered the post
  // lane. Such a header may let a waiting receive leave, and the recheck
  // then goes ahead of the new receive, which finds the queue as acceptance
  // order leaves it. The hold is registered for each entry. The bucket of an
  // entry is known only once it is stored, so an entry written now is held
  // for one cycle while any receive waits and a header stands before C4 or a
  // recheck is due, and while a new receive ahead of it has a header of its
  // bucket before C4.
  logic [SKID_DEPTH-1:0] skid_hold_next;
  logic [SKID_DEPTH-1:0] skid_waiting;   // receives of its bucket wait, or new ones ahead may
  logic                  queue_busy;
  logic                  fresh_hold;

  assign queue_busy = (|slot_valid_q) | append;
  assign fresh_hold = (queue_busy & (post_lane_busy | post_trig_valid | res_trig | (|(slot_valid_q & slot_trig_q))
                                     | (append & (post_res_kind == RES_RECHECK))))
                    | post_lane_hazard;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      logic recheck_due;
      skid_waiting[i] = (append & (post_res_op.bucket == skid_q[i].bucket)) | post_skid_ahead[i]
                      | ((skid_count_q == 2'(SKID_DEPTH)) & (skid_rd_q != 1'(i))
                         & (skid_q[skid_rd_q].bucket == skid_q[i].bucket));
      recheck_due = (post_trig_valid & (post_trig_bucket == skid_q[i].bucket))
                  | (res_trig & (post_res_op.bucket == skid_q[i].bucket))
                  | (append & (post_res_kind == RES_RECHECK) & (post_res_op.bucket == skid_q[i].bucket));
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (slot_valid_q[j] & (slot_op_q[j].bucket == skid_q[i].bucket)) begin
          skid_waiting[i] = 1'b1;
          recheck_due     = recheck_due | slot_trig_q[j];
        end
      end
      if ((skid_count_q != 2'(SKID_DEPTH)) & (skid_wr_q == 1'(i))) begin
        skid_hold_next[i] = fresh_hold;
      end else begin
        skid_hold_next[i] = skid_waiting[i] & (post_skid_older[i] | recheck_due);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_hold_q <= '0;
    end else begin
      skid_hold_q <= skid_hold_next;
    end
  end

  // HOLD FOR ROOM IN THE OVERFLOW QUEUE
  // Only a receive that may need a queue place waits for room: one whose
  // bucket has receives waiting or new receives ahead of it, or whose bucket
  // had every posted way taken at its acceptance (the later events counted
  // back). Such a receive reserves a place from P0 to its resolution, and the
  // head waits while the queue and the reserved places leave none for it.
  // The flag is registered for the head of the next cycle. The bucket of a new
  // head is read only once it is the head, so it counts as needing a place
  // for one cycle, and so does every head while a recheck holds P0.
  logic [LANE_BITS-1:0]   reserved_next;
  logic [LATER_BITS-1:0]  head_later;
  logic                   head_fresh;
  logic                   need_now;
  logic                   need_next;

  always_comb begin
    lane_new_next  = lane_new_q - LANE_BITS'(new_resolved);
    lane_need_next = new_resolved ? (lane_need_q >> 1) : lane_need_q;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (new_take & (lane_new_next == LANE_BITS'(k))) begin
        lane_need_next[k] = need_q;
      end
    end
    lane_new_next = lane_new_next + LANE_BITS'(new_take);
  end

  assign reserved_next = queue_count + LANE_BITS'(append) - LANE_BITS'(leaving)
                       + lane_need_count_q + LANE_BITS'(new_take & need_q)
                       - LANE_BITS'(new_resolved & lane_need_q[0]);
  assign head_later    = later_add(skid_later_q[skid_rd_q], post_skid_cleared[skid_rd_q], skid_leave_later[skid_rd_q]);
  assign need_now      = probe_any | skid_waiting[skid_rd_q] | (head_later >= post_p0_free);
  assign head_fresh    = skid_pop | (skid_count_q == 2'd0);
  assign need_next     = head_fresh | need_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      need_q      <= 1'b1;
      room_hold_q <= 1'b0;
      room_firm_q <= 1'b0;
    end else begin
      need_q      <= need_next;
      room_hold_q <= need_next & (reserved_next >= LANE_BITS'(QUEUE_DEPTH));
      room_firm_q <= ~head_fresh & ~post_skid_older[skid_rd_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_posts_queued <= 1'b0;
    end else begin
      ev_posts_queued <= append | post_res_queued;
    end
  end

endmodule
