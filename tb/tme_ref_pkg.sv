// Reference of the specification's match, message, staging and response rules for the testbench scoreboard.
package tme_ref_pkg;
  import tme_tb_pkg::*;

  // RECORDS
  typedef struct {
    logic [15:0] src;
    logic [63:0] tag;
    logic [47:0] addr;
    int bucket;
    int uid;
    int t_acc;
    int visible_kind;   // 0 final, 1 own insert, 2 admitted by a freed way
    int t_ref;          // acceptance of the receive, or of the header that freed the way
    int t_ref_hi;       // latest cycle in which a held receive may end its hold
    bit held;           // in the skid buffer for room in the overflow queue
    bit own_lookup;     // queued by its own lookup, with no receive of its bucket waiting
    bit met;            // met a header on its way into the overflow queue, and pulls it at once
  } post_t;

  localparam int HOLD_OPEN = 32'h3FFF_FFFF;
  localparam int ROOM_EARLY = 4;      // REQ-PI-01: a receive held for room leaves 4 to 8 cycles after the decision
  localparam int ROOM_LATE = 8;
  localparam int ROOM_BEHIND = 3;     // a receive behind a held one leaves this soon after it
  localparam int LANE_SETTLE = 8;     // a receive held in the post lane ends its lookup this soon after the hold
  localparam int DECISION_CYCLES = 4; // REQ-HI-03: acceptance to decision with the header lane moving

  localparam int VISIBLE_FINAL = 0;
  localparam int VISIBLE_INSERT = 1;
  localparam int VISIBLE_ADMITTED = 2;

  typedef struct {
    logic [15:0] src;
    logic [63:0] tag;
    int msg;
    int gen;
    int mlen;           // field value
  } stored_t;

  typedef struct {
    int state;
    int gen;
    int base;
    logic [31:0] bitmap;
    int bytes;
    int mlen;           // bytes, of the matching header
    logic [255:0] inflight;
    logic [63:0] addr;
  } message_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    bit last;
    logic [63:0] user;
    int pkt;
    int beat;
  } dma_t;

  typedef struct {
    logic [127:0] word;
    bit floating;       // its order against the fixed ones is free
  } response_t;

  // Cause of an ACK (REQ-RP-01): a payload end at T + 1, or a decision at the header's acceptance + 4
  typedef struct {
    bit from_end;
    int cause;
    int msg;
    int t_end;          // T of REQ-RS-13, for an end
    int t_acc;          // its header's acceptance and decision
    int t_dec;
  } ack_cause_t;

  typedef struct {
    int order;          // place among the ACKs seen at the port
    ack_cause_t why;
    logic [127:0] word;
  } ack_seen_t;

  // Source of a PULL's cause (REQ-RP-01)
  localparam int PULL_LOOKUP = 0;     // the receive's lookup, acceptance + 3
  localparam int PULL_STORE = 1;      // the store of the header it pulls, acceptance + 4
  localparam int PULL_AGAIN = 2;      // a first packet sent again, acceptance + 4 (REQ-RS-04)
  localparam int PULL_FREE = 3;       // joined waiting receives after its own hit, free against every PULL (REQ-MT-06)

  localparam int PULL_ROOM = 5;       // REQ-RP-02: pull queue and output register
  localparam int RECHECK_CYCLES = 32; // REQ-MT-06: the queue looks up 8 receives at 4 cycles each

  typedef struct {
    int source;
    int lo;             // earliest cause cycle
    int hi;             // latest cause cycle, HOLD_OPEN when a hold may have delayed the lookup
    int uid;            // the receive that pulls, or -1 for a PULL of the header lane
    bit at_once;        // the receive pulls at once in the post lane, so in posting order
  } pull_cause_t;

  typedef struct {
    int order;          // place among the PULLs seen at the port
    pull_cause_t why;
    logic [127:0] word;
  } pull_seen_t;

  // An ACK sent again whose place among the message's ACKs, and its count, are free (REQ-RS-13)
  typedef struct {
    logic [127:0] word;  // count field ignored
    int counts[$];
    bit optional;
    int absent_counter;
    int header;
    ack_cause_t why;
  } ack_float_t;

  // Rule outcome of one header against its message
  localparam int ACT_DROP = 0;
  localparam int ACT_FORWARD = 1;
  localparam int ACT_MATCH = 2;

  typedef struct {
    int action;
    int counter;
    bit ack;
    int count;
    int resp;           // response queued again: 0, KIND_WAIT, KIND_RETRY or KIND_PULL
    string rule;
  } outcome_t;

  class packet_c;
    int id;
    int t_acc;
    int t_dec;
    bit decided;
    bit drop_seen;
    header_t h;
    bit processed;
    bit forward;
    logic [63:0] dma_base;
    string rule;
    logic [255:0] data[$];
    logic [31:0] keep[$];
    bit ended;
    int t_last;
    bit err;
    int bytes;
    bit completion_made;

    function new(int id);
      this.id = id;
    endfunction

    function bit good();
      return ended && !err && bytes == h.len;
    endfunction

    function string text();
      return $sformatf("header #%0d (msg %0d gen %0d cls %0d psn %0d len %0d mlen %0d src %h tag %h, accepted cycle %0d)", id,
                       h.msg, h.gen, h.cls, h.psn, h.len, h.mlen, h.src, h.tag, t_acc);
    endfunction
  endclass

  class completion_c;
    packet_c pkt;
    int t_end;          // REQ-RS-13: later of the last beat and the decision
  endclass

  class op_c;
    bit is_post;
    post_t post;
    packet_c pkt;
  endclass

  class tme_ref;
    // SETTINGS
    int end_window = 8;         // REQ-RS-13: a payload end and a header this close may pass each other
    int meet_window = 7;        // REQ-MT-06, REQ-MT-08: an insert seen or met within this
    logic [7:0] seed;
    bit seed_known = 1;
    int now;
    bit trace;

    // TABLES AND MESSAGES
    post_t ptab[BUCKETS][$];
    stored_t ux[BUCKETS][$];
    post_t waiting[$];
    message_t msgs[MESSAGES];
    int ux_pulled_at[BUCKETS];  // a posted receive pulled a stored header
    int ux_claimed[BUCKETS];    // stored headers taken by a held receive, still in their ways

    // HOLDS OF THE POST LANE
    int held_uid[$];            // receives held for room, oldest first, and the receives behind them
    int held_bucket[$];
    bit held_needy[$];          // it may need a place in the overflow queue
    post_t deferred[$];         // held receives whose key hits a stored header, pulled when the hold ends
    stored_t deferred_entry[$];
    int lane_hold_hi[int];      // receives that a long hold of the post lane may have kept, by uid
    int hold_from[$];           // full pull queues: first cycle, and the first PULL that left after it
    int hold_freed[$];
    int admitted_hi[int];       // admitted receives whose window starts at a PULL still to come, by uid
    int admitted_last[BUCKETS]; // receive last admitted by a freed way in each bucket, or -1
    int admitted_prev[int];     // receive of its bucket admitted before it, while that one was not yet seen
    int admitted_ref_hi[int];   // its own latest admitting cycle
    int recent_uid[$];
    int recent_at[$];
    bit lane_hold_now;

    // OPERATIONS IN FLIGHT
    op_c ops[$];
    packet_c undecided[$];
    packet_c payload_wait[$];
    packet_c dma_wait[$];
    completion_c pend[MESSAGES][$];
    completion_c comps[$];
    int dma_quiet;

    // EXPECTATIONS
    dma_t dma_exp[$];
    dma_t dma_obs[$];
    response_t ack_exp[MESSAGES][$];
    ack_cause_t ack_exp_why[MESSAGES][$];
    response_t ack_obs[MESSAGES][$];
    int ack_obs_order[MESSAGES][$];
    ack_float_t ack_float[MESSAGES][$];
    ack_seen_t acks_placed[$];  // ACKs seen and explained, for the order across messages
    int acks_seen;
    response_t restart_exp[$];
    response_t restart_obs[$];
    response_t pull_exp[$];
    pull_cause_t pull_exp_why[$];
    response_t pull_obs[$];
    int pull_obs_order[$];
    pull_seen_t pulls_placed[$]; // PULLs seen and explained, for their order
    int pulls_seen;
    bit lookup_late[int];       // receives whose lookup a hold of the post lane may have delayed, by uid
    int recheck_at[$];          // cycles in which lookups of waiting receives started
    post_t joined_hit[$];       // receives that joined waiting receives after their own hit, until their PULL

    int cnt[COUNTERS];
    int post_uid;
    int pkt_id;
    int hits[string];

    function new();
      seed = 8'h00;
      post_uid = 0;
      pkt_id = 0;
      trace = 0;
      reset_all();
    endfunction

    bit failed;

    // The simulation ends at the end of the time step, so every loop stops once failed is set
    function void fail(string text);
      if (!failed) $display("BENCH FAIL: cycle %0d: %s", now, text);
      failed = 1;
      $finish;
    endfunction

    function void race(string text);
      fail({"bench stimulus race (the outcome is free and the bench cannot tell which was taken): ", text});
    endfunction

    function void hit(string rule);
      if (hits.exists(rule)) hits[rule]++;
      else hits[rule] = 1;
    endfunction

    // Core reset: every state, queue and counter of the core is cleared, the hash seed returns to 0
    function void reset_all();
      for (int b = 0; b < BUCKETS; b++) begin
        ptab[b].delete();
        ux[b].delete();
        ux_pulled_at[b] = -1000;
        ux_claimed[b] = 0;
        admitted_last[b] = -1;
      end
      for (int m = 0; m < MESSAGES; m++) begin
        msgs[m] = '{state: ST_IDLE, gen: 0, base: 0, bitmap: '0, bytes: 0, mlen: 0, inflight: '0, addr: '0};
        pend[m].delete();
        ack_exp[m].delete();
        ack_exp_why[m].delete();
        ack_obs[m].delete();
        ack_obs_order[m].delete();
        ack_float[m].delete();
      end
      acks_placed.delete();
      acks_seen = 0;
      waiting.delete();
      held_uid.delete();
      held_bucket.delete();
      held_needy.delete();
      admitted_prev.delete();
      admitted_ref_hi.delete();
      deferred.delete();
      deferred_entry.delete();
      lane_hold_hi.delete();
      hold_from.delete();
      hold_freed.delete();
      admitted_hi.delete();
      recent_uid.delete();
      recent_at.delete();
      lane_hold_now = 0;
      ops.delete();
      undecided.delete();
      payload_wait.delete();
      dma_wait.delete();
      comps.delete();
      dma_exp.delete();
      dma_obs.delete();
      restart_exp.delete();
      restart_obs.delete();
      pull_exp.delete();
      pull_exp_why.delete();
      pull_obs.delete();
      pull_obs_order.delete();
      pulls_placed.delete();
      pulls_seen = 0;
      lookup_late.delete();
      recheck_at.delete();
      joined_hit.delete();
      for (int i = 0; i < COUNTERS; i++) cnt[i] = 0;
      dma_quiet = 0;
      seed = 8'h00;
      seed_known = 1;
    endfunction

    // PORT EVENTS

    function void post_accepted(int t, logic [127:0] word);
      op_c op;
      post_t p;
      p.tag = word[63:0];
      p.src = word[79:64];
      p.addr = word[127:80];
      p.bucket = int'(bucket_of(p.src, p.tag, seed));
      p.uid = post_uid++;
      p.t_acc = t;
      p.visible_kind = VISIBLE_INSERT;
      p.t_ref = t;
      p.t_ref_hi = t;
      p.held = 0;
      p.own_lookup = 0;
      p.met = 0;
      cnt[CNT_POSTS_ACCEPTED]++;
      recent_uid.push_back(p.uid);
      recent_at.push_back(t);
      if (lane_hold_now) lane_hold_hi[p.uid] = HOLD_OPEN;
      op = new();
      op.is_post = 1;
      op.post = p;
      ops.push_back(op);
    endfunction

    function packet_c header_accepted(int t, logic [255:0] word);
      op_c op;
      packet_c k;
      k = new(pkt_id++);
      k.t_acc = t;
      k.h = header_unpack(word);
      cnt[CNT_HDR_ACCEPTED]++;
      op = new();
      op.pkt = k;
      ops.push_back(op);
      undecided.push_back(k);
      payload_wait.push_back(k);
      dma_wait.push_back(k);
      return k;
    endfunction

    function void payload_beat(int t, logic [255:0] data, logic [31:0] keep, bit last, bit err);
      packet_c k;
      if (payload_wait.size() == 0) fail("payload beat accepted with no header waiting for its payload");
      k = payload_wait[0];
      k.data.push_back(data);
      k.keep.push_back(keep);
      if (last) begin
        k.ended = 1;
        k.t_last = t;
        k.err = err;
        k.bytes = 0;
        foreach (k.keep[i]) k.bytes += $countones(k.keep[i]);
        void'(payload_wait.pop_front());
        make_completion(k);
        make_dma();
      end
    endfunction

    function packet_c decision(int t, bit drop);
      packet_c k;
      if (undecided.size() == 0) fail("DR-12: hdr_dec_valid with no accepted header waiting for its decision");
      k = undecided.pop_front();
      k.decided = 1;
      k.t_dec = t;
      k.drop_seen = drop;
      return k;
    endfunction

    function void dma_beat(logic [255:0] data, logic [31:0] keep, bit last, logic [63:0] user);
      dma_t d;
      d.data = data;
      d.keep = keep;
      d.last = last;
      d.user = user;
      cnt[CNT_DMA_BEATS]++;
      dma_obs.push_back(d);
      compare_dma();
    endfunction

    function void response(logic [127:0] word);
      response_t r;
      r.word = word;
      r.floating = 0;
      if (trace) $display("TRACE %0d: response %s", now, response_text(word));
      case (int'(word[3:0]))
        KIND_ACK: begin
          cnt[CNT_ACKS_SENT]++;
          ack_obs[word[14:8]].push_back(r);
          ack_obs_order[word[14:8]].push_back(acks_seen++);
          compare_ack(int'(word[14:8]));
        end
        KIND_WAIT, KIND_RETRY: begin
          restart_obs.push_back(r);
          compare_restart();
        end
        KIND_PULL: begin
          pull_obs.push_back(r);
          pull_obs_order.push_back(pulls_seen++);
          compare_pull();
        end
        default: fail({"response of unknown kind: ", response_text(word)});
      endcase
    endfunction

    // A long hold of the post lane (a full pull queue behind held responses, REQ-PI-01) may keep any receive
    // accepted shortly before or during it; such receives end their lookups soon after the hold
    function void lane_hold(int t, bit hold);
      while (recent_at.size() > 0 && recent_at[0] < t - 16) begin
        void'(recent_at.pop_front());
        void'(recent_uid.pop_front());
      end
      if (hold && !lane_hold_now) foreach (recent_uid[i]) lane_hold_hi[recent_uid[i]] = HOLD_OPEN;
      // a full pull queue (4 PULLs owed), not held ACKs or restarts alone, holds the post lane for REQ-MT-06
      if (pull_exp.size() >= 4 && (hold_freed.size() == 0 || hold_freed[$] != HOLD_OPEN)) begin
        hold_from.push_back(t);
        hold_freed.push_back(HOLD_OPEN);
      end
      if (!hold && lane_hold_now)
        foreach (lane_hold_hi[uid]) if (lane_hold_hi[uid] == HOLD_OPEN) lane_hold_hi[uid] = t + LANE_SETTLE;
      lane_hold_now = hold;
      note_late_lookups(t);
    endfunction

    // A receive of the last 3 cycles has not yet ended its lookup. It may end it late when a PULL ahead of it cannot
    // leave the post lane for a full pull queue (REQ-RP-02), or when a header waits in the header lane past its
    // decision cycle and so holds inserts and pulls of the post lane (REQ-PI-01, REQ-MT-09).
    function void note_late_lookups(int t);
      bit other;
      bit stalled;
      int room;
      int owed;
      int uid;
      other = responses_due() || comps.size() > 0;
      for (int m = 0; m < MESSAGES && !other; m++) if (ack_float[m].size() > 0) other = 1;
      foreach (ops[i]) if (!ops[i].is_post) other = 1;
      // an ACK or a restart may hold the output register
      room = other ? PULL_ROOM - 1 : PULL_ROOM;
      stalled = 0;
      foreach (undecided[i]) if (undecided[i].t_acc + DECISION_CYCLES < t) stalled = 1;
      for (int i = recent_uid.size() - 1; i >= 0; i--) begin
        if (recent_at[i] < t - 3) break;
        uid = recent_uid[i];
        if (lookup_late.exists(uid)) continue;
        owed = -pull_obs.size();
        foreach (pull_exp_why[j]) if (pull_exp_why[j].uid < uid) owed++;
        foreach (ops[j]) begin
          if (ops[j].is_post && ops[j].post.uid < uid) owed++;
          if (!ops[j].is_post && ops[j].pkt.h.cls == CLS_FIRST && ops[j].pkt.decided) owed++;
        end
        if (stalled || owed > room) begin
          lookup_late[uid] = 1;
          if (trace) $display("TRACE %0d: post %0d may end its lookup late (%0d PULLs ahead%s)", now, uid, owed,
                              stalled ? ", header lane held" : "");
        end
      end
    endfunction

    // A PULL left the response port in cycle t, which frees a full pull queue (REQ-PI-01)
    function void pull_left(int t);
      if (hold_freed.size() > 0 && hold_freed[$] == HOLD_OPEN && hold_from[$] <= t) begin
        hold_freed[$] = t;
        foreach (admitted_hi[uid]) if (admitted_hi[uid] == HOLD_OPEN) admitted_hi[uid] = t;
      end
      while (hold_from.size() > 1 && hold_freed[0] != HOLD_OPEN && hold_freed[0] < t - 256) begin
        void'(hold_from.pop_front());
        void'(hold_freed.pop_front());
      end
    endfunction

    // REQ-MT-06: the cycle from which a receive admitted by the header of acceptance t and decision t_dec is
    // counted. A held header lane delays it to the fourth cycle before the decision, and a full pull queue that
    // holds the post lane at the decision delays it to the cycle in which a PULL frees the queue.
    function int admit_cycle(int t, int t_dec);
      int hi;
      hi = t;
      if (t_dec - DECISION_CYCLES > hi) hi = t_dec - DECISION_CYCLES;
      foreach (hold_from[i])
        if (hold_from[i] <= t_dec && t_dec < hold_freed[i] && hold_freed[i] > hi) hi = hold_freed[i];
      return hi;
    endfunction

    // Latest cycle from which a receive's lookup may count
    function int visible_hi(post_t p);
      int hi;
      hi = p.t_ref_hi;
      if (lane_hold_hi.exists(p.uid) && lane_hold_hi[p.uid] > hi) hi = lane_hold_hi[p.uid];
      if (admitted_hi.exists(p.uid) && admitted_hi[p.uid] > hi) hi = admitted_hi[p.uid];
      if (admitted_prev.exists(p.uid) && admitted_hi_of(admitted_prev[p.uid]) + meet_window + 1 > hi)
        hi = admitted_hi_of(admitted_prev[p.uid]) + meet_window + 1;
      return hi;
    endfunction

    // REQ-MT-06: the queue admits the receives of one bucket one at a time, so a receive admitted while the one
    // admitted before it is not yet seen counts from the cycle in which that one is seen
    function int admitted_hi_of(int uid);
      int hi;
      hi = admitted_ref_hi[uid];
      if (lane_hold_hi.exists(uid) && lane_hold_hi[uid] > hi) hi = lane_hold_hi[uid];
      if (admitted_hi.exists(uid) && admitted_hi[uid] > hi) hi = admitted_hi[uid];
      if (admitted_prev.exists(uid) && admitted_hi_of(admitted_prev[uid]) + meet_window + 1 > hi)
        hi = admitted_hi_of(admitted_prev[uid]) + meet_window + 1;
      return hi;
    endfunction

    // Once a cycle, after the port events
    function void tick(int t, bit dma_valid);
      int limit;
      now = t;
      dma_quiet = dma_valid ? 0 : dma_quiet + 1;
      process_ops();
      limit = t;
      foreach (ops[i]) if (!ops[i].is_post) begin
        if (ops[i].pkt.t_acc < limit) limit = ops[i].pkt.t_acc;
        break;
      end
      apply_deferred(limit);
      while (comps.size() > 0 && comps[0].t_end + end_window < limit && !failed) apply_completion(comps[0]);
    endfunction

    // OPERATIONS IN ACCEPTANCE ORDER

    // A header is judged once every payload end that may pass it is known
    function void process_ops();
      while (ops.size() > 0 && !failed) begin
        if (ops[0].is_post) begin
          do_post(ops[0].post);
          void'(ops.pop_front());
        end
        else if (ops[0].pkt.decided && now > ops[0].pkt.t_dec + end_window) begin
          do_header(ops[0].pkt);
          void'(ops.pop_front());
        end
        else break;
      end
    endfunction

    function int find_posted(int b, logic [15:0] src, logic [63:0] tag);
      for (int i = 0; i < ptab[b].size(); i++) if (ptab[b][i].src == src && ptab[b][i].tag == tag) return i;
      return -1;
    endfunction

    function int find_stored(int b, logic [15:0] src, logic [63:0] tag);
      for (int i = 0; i < ux[b].size(); i++) if (ux[b][i].src == src && ux[b][i].tag == tag) return i;
      return -1;
    endfunction

    function bit has_waiting(int b);
      foreach (waiting[i]) if (waiting[i].bucket == b) return 1;
      return 0;
    endfunction

    function void do_post(post_t p);
      int b;
      int s;
      b = p.bucket;
      if (!seed_known) fail("bench: posted receive while the hash seed of the core is not known");
      // REQ-PI-01: a receive that may need a place in the full overflow queue waits in the skid buffer, and every
      // later receive waits behind it
      if (held_uid.size() > 0 || (waiting.size() >= OVERFLOW_DEPTH && (has_waiting(b) || ptab[b].size() >= PT_WAYS))) begin
        p.held = 1;
        p.t_ref = HOLD_OPEN;
        p.t_ref_hi = HOLD_OPEN;
        held_needy.push_back(has_waiting(b) || ptab[b].size() >= PT_WAYS);
        held_uid.push_back(p.uid);
        held_bucket.push_back(b);
        hit(held_needy[$] ? "PI-01 receive held for room in the overflow queue" : "PI-01 receive held behind a held receive");
        if (trace) $display("TRACE %0d: post %0d held in the skid buffer %s", now, p.uid,
                            held_needy[$] ? "for room in the overflow queue" : "behind a receive held for room");
      end
      s = find_stored(b, p.src, p.tag);
      if (p.held && s >= 0) begin
        // REQ-PI-01, REQ-MT-08: the lookup of a held receive comes when its hold ends; the header stays in its way
        // until then, so no later receive takes it
        hit("PI-01 held receive pulls when its hold ends");
        deferred.push_back(p);
        deferred_entry.push_back(ux[b][s]);
        ux[b].delete(s);
        ux_claimed[b]++;
        return;
      end
      if (has_waiting(b)) begin
        // REQ-MT-06: joins the waiting receives of its bucket and is looked up from there
        cnt[CNT_POSTS_QUEUED]++;
        if (ptab[b].size() < PT_WAYS) recheck_at.push_back(p.t_acc);
        s = find_stored(b, p.src, p.tag);
        if (trace) $display("TRACE %0d: post %0d key %h/%h bucket %0d joins waiting receives%s", now, p.uid, p.src, p.tag, b,
                            s >= 0 ? " and pulls" : "");
        if (s >= 0) begin
          hit("MT-06 post behind waiting receives pulls");
          ux_pulled_at[b] = p.t_acc;
          pull(p, s, lookup_cause(p, p.t_acc + 3));
        end
        else begin
          hit("MT-06 post behind waiting receives");
          waiting.push_back(p);
        end
        return;
      end
      s = find_stored(b, p.src, p.tag);
      if (trace) $display("TRACE %0d: post %0d key %h/%h bucket %0d addr %h accepted %0d: %s", now, p.uid, p.src, p.tag, b, p.addr,
                          p.t_acc, s >= 0 ? "hits stored" : (ptab[b].size() >= PT_WAYS) ? "waits" : "inserted");
      if (s >= 0) begin
        hit("MT-05 post hits stored header");
        ux_pulled_at[b] = p.t_acc;
        pull(p, s, lookup_cause(p, p.t_acc + 3));
      end
      else if (ptab[b].size() >= PT_WAYS) begin
        hit("MT-06 post to full bucket");
        p.own_lookup = 1;
        waiting.push_back(p);
        cnt[CNT_POSTS_QUEUED]++;
      end
      else begin
        hit("MT-05 post inserted");
        p.visible_kind = VISIBLE_INSERT;
        ptab[b].push_back(p);
      end
    endfunction

    function void pull(post_t p, int s, pull_cause_t why);
      stored_t e;
      e = ux[p.bucket][s];
      ux[p.bucket].delete(s);
      start_pull(e, p.addr, why);
    endfunction

    function void start_pull(stored_t e, logic [47:0] addr, pull_cause_t why);
      response_t r;
      msgs[e.msg] = '{state: ST_PULLING, gen: e.gen, base: 0, bitmap: '0, bytes: 0, mlen: mlen_bytes(e.mlen), inflight: '0,
                      addr: {16'h0, addr}};
      cnt[CNT_PULLS]++;
      r.word = response_pack(KIND_PULL, e.gen, e.msg, e.src, 0, mlen_bytes(e.mlen), e.tag);
      expect_pull(r.word, why);
    endfunction

    function void expect_pull(logic [127:0] word, pull_cause_t why);
      response_t r;
      r.word = word;
      r.floating = why.source == PULL_FREE;
      if (trace) $display("TRACE %0d: PULL of msg %0d expected, %s", now, int'(word[14:8]), pull_cause_text(why));
      pull_exp.push_back(r);
      pull_exp_why.push_back(why);
      compare_pull();
    endfunction

    // REQ-MT-06: an older receive of the key in the queue takes the header, so this one joins after its own hit
    function bit key_owned(post_t p);
      foreach (waiting[i])
        if (waiting[i].bucket == p.bucket && waiting[i].uid < p.uid && waiting[i].src == p.src && waiting[i].tag == p.tag)
          return 1;
      foreach (joined_hit[i])
        if (joined_hit[i].bucket == p.bucket && joined_hit[i].uid < p.uid && joined_hit[i].src == p.src &&
            joined_hit[i].tag == p.tag)
          return 1;
      return 0;
    endfunction

    // Cause of the PULL of a receive's own lookup, lo its earliest cycle. A lookup that a hold of the post lane, a
    // hold for room or lookups of waiting receives may have delayed has no latest cycle.
    function pull_cause_t lookup_cause(post_t p, int lo);
      pull_cause_t why;
      why = '{source: PULL_LOOKUP, lo: lo, hi: lo, uid: p.uid, at_once: 1};
      if (key_owned(p)) begin
        hit("MT-06 receive joins after its own hit, its PULL free in order");
        why.source = PULL_FREE;
        why.at_once = 0;
        joined_hit.push_back(p);
        return why;
      end
      if (lookup_late.exists(p.uid) || lo != p.t_acc + 3) why.hi = HOLD_OPEN;
      foreach (recheck_at[i]) if (recheck_at[i] <= p.t_acc + 3 && p.t_acc <= recheck_at[i] + RECHECK_CYCLES + LANE_SETTLE)
        why.hi = HOLD_OPEN;
      if (why.hi == HOLD_OPEN) hit("RP-01 lookup that a hold may have delayed, no latest cause");
      return why;
    endfunction

    // The header of acceptance t and decision t_dec stores or sends again the message that is pulled
    function pull_cause_t header_cause(int source, int t, int t_dec);
      pull_cause_t why;
      why = '{source: source, lo: t + DECISION_CYCLES, hi: t + DECISION_CYCLES, uid: -1, at_once: 0};
      if (t_dec > why.hi) why.hi = t_dec;
      return why;
    endfunction

    // Held receives whose older waiting receives now leave them room (REQ-PI-01); t_dec is the decision that
    // made the room. A receive behind the one that leaves follows it within ROOM_BEHIND cycles.
    function void release_held(int t_dec);
      int late;
      late = t_dec + ROOM_LATE;
      while (held_uid.size() > 0) begin
        int older;
        older = 0;
        foreach (waiting[i]) if (waiting[i].uid < held_uid[0]) older++;
        if (held_needy[0] && older >= OVERFLOW_DEPTH) break;
        set_hold_end(held_bucket[0], held_uid[0], t_dec + ROOM_EARLY, late);
        if (trace) $display("TRACE %0d: post %0d leaves the skid buffer %0d to %0d", now, held_uid[0], t_dec + ROOM_EARLY,
                            late);
        late += ROOM_BEHIND;
        void'(held_uid.pop_front());
        void'(held_bucket.pop_front());
        void'(held_needy.pop_front());
      end
    endfunction

    function void set_hold_end(int b, int uid, int lo, int hi);
      foreach (ptab[b][i]) if (ptab[b][i].uid == uid) begin
        ptab[b][i].t_ref = lo;
        ptab[b][i].t_ref_hi = hi;
        ptab[b][i].held = 0;
      end
      foreach (waiting[i]) if (waiting[i].uid == uid) begin
        waiting[i].t_ref = lo;
        waiting[i].t_ref_hi = hi;
        waiting[i].held = 0;
      end
      foreach (deferred[i]) if (deferred[i].uid == uid) begin
        deferred[i].t_ref = lo;
        deferred[i].t_ref_hi = hi;
        deferred[i].held = 0;
      end
    endfunction

    // Held receives whose hold surely ended before cycle t pull the header they hit, in posting order
    function void apply_deferred(int t);
      while (deferred.size() > 0 && !deferred[0].held && visible_hi(deferred[0]) < t) begin
        post_t p;
        stored_t e;
        p = deferred.pop_front();
        e = deferred_entry.pop_front();
        ux_claimed[p.bucket]--;
        if (has_waiting(p.bucket)) begin
          hit("MT-06 held receive behind waiting receives pulls");
          cnt[CNT_POSTS_QUEUED]++;
        end
        else hit("MT-05 held receive pulls");
        if (trace) $display("TRACE %0d: held post %0d pulls msg %0d", now, p.uid, e.msg);
        // the receive leaves the skid buffer at t_ref at the earliest
        start_pull(e, p.addr, lookup_cause(p, p.t_ref + 2));
      end
    endfunction

    // A header between the end of a hold and the latest cycle of that receive's lookup (REQ-PI-01, REQ-MT-08): one of
    // the pulled message, or a first packet refused or stored by the bucket that the pull frees
    function void deferred_race(packet_c k, int b);
      foreach (deferred[i]) begin
        if (deferred[i].held || k.t_acc < deferred[i].t_ref) continue;
        if (b < 0 && deferred_entry[i].msg == k.h.msg)
          race($sformatf("%s of the message that held receive %0d pulls when its hold ends", k.text(), deferred[i].uid));
        if (deferred[i].bucket == b && ux[b].size() + ux_claimed[b] >= UX_WAYS)
          race($sformatf("%s stored or refused in bucket %0d as held receive %0d pulls from it", k.text(), b,
                         deferred[i].uid));
      end
    endfunction

    // Waiting receives of bucket b repeat their lookup in posting order; t is the trigger header's acceptance,
    // t_dec its decision, and stored the message it stored, else -1
    function void reenter(int b, int t, int t_dec, int stored);
      int i;
      int s;
      pull_cause_t why;
      i = 0;
      recheck_at.push_back(t_dec);
      while (recheck_at.size() > 0 && recheck_at[0] < t_dec - 512) void'(recheck_at.pop_front());
      while (i < waiting.size()) begin
        if (waiting[i].bucket == b) begin
          s = find_stored(b, waiting[i].src, waiting[i].tag);
          if (s >= 0) begin
            hit("MT-06 waiting receive pulls on re-entry");
            why = header_cause(PULL_STORE, t, t_dec);
            why.uid = waiting[i].uid;
            why.at_once = waiting[i].met;
            if (ux[b][s].msg != stored) begin
              hit("MT-06 waiting receive pulls a header stored before the trigger");
              why.source = PULL_FREE;
            end
            pull(waiting[i], s, why);
            waiting.delete(i);
            continue;
          end
        end
        i++;
      end
      foreach (waiting[j]) begin
        if (waiting[j].bucket == b) begin
          if (ptab[b].size() < PT_WAYS) begin
            int admitted;
            hit("MT-06 waiting receive admitted");
            admitted = admit_cycle(t, t_dec);
            if (admitted > t) hit("MT-06 admitted later than the freeing header's acceptance");
            if (trace) $display("TRACE %0d: post %0d admitted by the header of cycle %0d, decided %0d, seen from %s", now,
                                waiting[j].uid, t, t_dec, admitted == HOLD_OPEN ? "a PULL still to come" : $sformatf("%0d", admitted));
            waiting[j].visible_kind = VISIBLE_ADMITTED;
            waiting[j].t_ref = t;
            if (admitted == HOLD_OPEN) begin
              admitted_hi[waiting[j].uid] = HOLD_OPEN;
              admitted = t;
            end
            if (waiting[j].t_ref_hi < admitted) waiting[j].t_ref_hi = admitted;
            admitted_ref_hi[waiting[j].uid] = waiting[j].t_ref_hi;
            if (admitted_last[b] >= 0 && admitted_hi_of(admitted_last[b]) + meet_window + 1 > waiting[j].t_ref_hi) begin
              admitted_prev[waiting[j].uid] = admitted_last[b];
              hit("MT-06 admitted while the receive admitted before it is not yet seen");
            end
            admitted_last[b] = waiting[j].uid;
            ptab[b].push_back(waiting[j]);
            waiting.delete(j);
          end
          break;
        end
      end
      release_held(t_dec);
    endfunction

    // Generation g newer than G: 1 to 7 steps ahead
    function bit newer(int g, int big_g);
      int d;
      d = (g - big_g) & 15;
      return d >= 1 && d <= 7;
    endfunction

    // Message rules REQ-RS-01 to REQ-RS-07 and REQ-RS-14 for one header against a message state
    function outcome_t rule(message_t s, header_t h);
      outcome_t o;
      bit same;
      bit window;
      int p;
      o.action = ACT_DROP;
      o.counter = -1;
      o.ack = 0;
      o.count = 0;
      o.resp = 0;
      o.rule = "";
      same = (h.gen == s.gen);
      window = 0;
      case (s.state)
        ST_IDLE: begin
          if (h.cls == CLS_FIRST) begin
            o.action = ACT_MATCH;
            o.rule = "RS-01 first packet of idle message";
          end
          else begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-02 idle and not first";
          end
        end
        ST_DONE, ST_RETRY: begin
          if (same && s.state == ST_DONE) begin
            o.counter = CNT_DUPLICATES;
            o.ack = 1;
            o.count = s.bytes;
            o.rule = "RS-05 done, duplicate acknowledged";
          end
          else if (same) begin
            o.counter = CNT_LATE_ORIGINALS;
            o.rule = "RS-06 late original of a refused attempt";
            if (h.cls == CLS_FIRST) begin
              o.resp = KIND_RETRY;
              o.rule = "RS-06 refused first packet again, RESTART-RETRY again";
            end
          end
          else if (!newer(h.gen, s.gen)) begin
            o.counter = CNT_LATE_ORIGINALS;
            o.rule = "RS-14 older generation after done or retry";
          end
          else if (h.cls == CLS_FIRST) begin
            o.action = ACT_MATCH;
            o.rule = "RS-01 first packet of a newer generation";
          end
          else begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-07 done or retry, newer gen, not first";
          end
        end
        ST_PLACING: begin
          if (!same) begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-07 placing, other gen";
          end
          else if (h.cls == CLS_PULLED) begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-07 placing, pulled data";
          end
          else window = 1;
        end
        ST_PULLING: begin
          if (!same) begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-07 pulling, other gen";
          end
          else if (h.cls == CLS_PULLED) window = 1;
          else begin
            o.counter = CNT_LATE_ORIGINALS;
            o.rule = "RS-04 pulling, late eager packet";
            if (h.cls == CLS_FIRST) begin
              o.resp = KIND_PULL;
              o.rule = "RS-04 pulling, first packet again, PULL again";
            end
          end
        end
        default: begin
          if (!same) begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-07 restarted, other gen";
          end
          else if (h.cls == CLS_PULLED) begin
            o.counter = CNT_OUT_OF_STATE;
            o.rule = "RS-07 restarted, pulled data";
          end
          else begin
            o.counter = CNT_LATE_ORIGINALS;
            o.rule = "RS-04 restarted, late eager packet";
            if (h.cls == CLS_FIRST) begin
              o.resp = KIND_WAIT;
              o.rule = "RS-04 restarted, first packet again, RESTART-WAIT again";
            end
          end
        end
      endcase
      if (window) begin
        p = h.psn;
        if (p < s.base || (p < s.base + WINDOW && s.bitmap[p - s.base])) begin
          o.counter = CNT_DUPLICATES;
          o.ack = 1;
          o.count = s.bytes;
          o.rule = (p < s.base) ? "RS-03 duplicate below the window" : "RS-03 duplicate, bit set";
        end
        else if (p >= s.base + WINDOW) begin
          o.counter = CNT_OUTSIDE_WINDOW;
          o.rule = "RS-03 outside the window";
        end
        else if (s.inflight[p]) o.rule = "RS-03 in flight, no ACK";
        else begin
          o.action = ACT_FORWARD;
          o.rule = "RS-03 inside the window";
        end
      end
      return o;
    endfunction

    function bit same_outcome(outcome_t a, outcome_t b);
      return a.action == b.action && a.counter == b.counter && a.ack == b.ack && (!a.ack || a.count == b.count) &&
             a.resp == b.resp;
    endfunction

    // Effect of a payload end on its message record; returns the bytes placed after it, or -1 for a bad end
    function int end_effect(ref message_t s, packet_c k);
      int offset;
      s.inflight[k.h.psn] = 1'b0;
      if (!k.good()) return -1;
      offset = k.h.psn - s.base;
      if (offset >= 0 && offset < WINDOW) s.bitmap[offset] = 1'b1;
      s.bytes += k.h.len;
      while (s.bitmap[0]) begin
        s.bitmap = s.bitmap >> 1;
        s.base++;
      end
      if ((s.state == ST_PLACING || s.state == ST_PULLING) && s.bytes >= mlen_bytes(k.h.mlen)) s.state = ST_DONE;
      return s.bytes;
    endfunction

    function void do_header(packet_c k);
      header_t h;
      int m;
      outcome_t o;
      outcome_t branch[$];
      completion_c unsure[$];
      message_t s;
      int chosen[$];
      bit expect_drop;
      string list;
      h = k.h;
      m = h.msg;
      k.processed = 1;
      apply_deferred(k.t_acc);
      deferred_race(k, -1);
      if (h.cls == CLS_RESERVED || h.len == 0 || h.len > PACKET_BYTES || h.psn * PACKET_BYTES >= mlen_bytes(h.mlen)) begin
        o = '{action: ACT_DROP, counter: CNT_PROTOCOL_ERRORS, ack: 0, count: 0, resp: 0, rule: "HI-04 protocol error"};
        branch.push_back(o);
        chosen.push_back(0);
      end
      else begin
        // payload ends of this message: seen for certain, or free to pass this header (REQ-RS-13)
        while (pend[m].size() > 0 && pend[m][0].t_end + end_window < k.t_acc) apply_completion(pend[m][0]);
        for (int i = 0; i < pend[m].size(); i++)
          if (pend[m][i].t_end - end_window <= k.t_acc || pend[m][i].t_end <= k.t_dec) unsure.push_back(pend[m][i]);
        s = msgs[m];
        branch.push_back(rule(s, h));
        foreach (unsure[i]) begin
          void'(end_effect(s, unsure[i].pkt));
          branch.push_back(rule(s, h));
        end
        list = "";
        foreach (branch[j]) list = {list, $sformatf(" [%0d ends applied: %s]", j, branch[j].rule)};
        foreach (branch[j]) if ((branch[j].action == ACT_MATCH) != (branch[0].action == ACT_MATCH))
          race({k.text(), ": matched or not depending on a payload end;", list});
        if (branch[0].action == ACT_MATCH) chosen.push_back(0);
        else foreach (branch[j]) if ((branch[j].action == ACT_FORWARD) == !k.drop_seen) chosen.push_back(j);
        if (chosen.size() == 0)
          fail($sformatf("%s: expected %s (%s;%s), saw %s at cycle %0d", k.text(), k.drop_seen ? "forward" : "drop",
                         state_name(msgs[m].state), list, k.drop_seen ? "drop" : "forward", k.t_dec));
        // ends that must have been seen before this header
        for (int j = 0; j < chosen[0]; j++) apply_completion(unsure[j]);
        if (chosen[0] > 0) hit("RS-13 header sees a racing payload end");
        for (int j = 0; j < chosen[0]; j++) void'(unsure.pop_front());
      end
      o = branch[chosen[0]];
      k.rule = o.rule;
      hit(o.rule);
      case (o.action)
        ACT_FORWARD: forward(k, msgs[m].addr);
        ACT_MATCH: match(k);
        default: begin
          cnt[CNT_HDR_DROPPED]++;
          drop_effects(k, branch, chosen);
          if (o.resp == KIND_WAIT || o.resp == KIND_RETRY) emit_restart(o.resp, h);
          if (o.resp == KIND_PULL)
            expect_pull(response_pack(KIND_PULL, h.gen, m, h.src, 0, mlen_bytes(h.mlen), h.tag),
                        header_cause(PULL_AGAIN, k.t_acc, k.t_dec));
        end
      endcase
      expect_drop = !k.forward;
      if (expect_drop != k.drop_seen)
        fail($sformatf("%s: expected %s (%s, message %s gen %0d base %0d bitmap %h bytes %0d), saw %s at cycle %0d", k.text(),
                       expect_drop ? "drop" : "forward", k.rule, state_name(msgs[m].state), msgs[m].gen, msgs[m].base,
                       msgs[m].bitmap, msgs[m].bytes, k.drop_seen ? "drop" : "forward", k.t_dec));
      if (trace) $display("TRACE %0d: %s -> %s (%s)", now, k.text(), k.drop_seen ? "drop" : "forward", k.rule);
      make_completion(k);
      make_dma();
    endfunction

    // Counter and ACK of a dropped header; branch j saw the first j racing payload ends of its message
    function void drop_effects(packet_c k, outcome_t branch[$], int chosen[$]);
      ack_float_t f;
      int m;
      int absent;
      bit any_ack;
      bit differ;
      bit good_left;
      m = k.h.msg;
      absent = -2;
      any_ack = 0;
      differ = 0;
      good_left = 0;
      f.word = response_pack(KIND_ACK, k.h.gen, m, k.h.src, k.h.psn, 0, '0);
      f.optional = 0;
      f.header = k.id;
      f.why = '{from_end: 0, cause: k.t_acc + DECISION_CYCLES, msg: m, t_end: 0, t_acc: k.t_acc, t_dec: k.t_dec};
      foreach (chosen[j]) begin
        outcome_t o;
        bit known;
        o = branch[chosen[j]];
        if (o.resp != branch[chosen[0]].resp) race({k.text(), ": a response is queued again or not depending on a payload end"});
        if (!same_outcome(o, branch[chosen[0]])) differ = 1;
        if (o.ack) begin
          any_ack = 1;
          known = 0;
          foreach (f.counts[c]) if (f.counts[c] == o.count) known = 1;
          if (!known) f.counts.push_back(o.count);
        end
        else begin
          if (absent != -2 && absent != o.counter) race({k.text(), ": its counter depends on a payload end"});
          absent = o.counter;
          f.optional = 1;
        end
      end
      f.absent_counter = absent;
      if (!any_ack) begin
        if (branch[chosen[0]].counter >= 0) cnt[branch[chosen[0]].counter]++;
        return;
      end
      for (int i = 0; i < pend[m].size(); i++)
        if ((pend[m][i].t_end - end_window <= k.t_acc || pend[m][i].t_end <= k.t_dec) && pend[m][i].pkt.good()) good_left = 1;
      if (!differ && !good_left) begin
        cnt[CNT_DUPLICATES]++;
        emit_ack(m, k.h.gen, k.h.src, k.h.psn, f.counts[0], f.why);
        return;
      end
      if (!f.optional) cnt[CNT_DUPLICATES]++;
      if (trace) begin
        string list;
        list = "";
        foreach (f.counts[c]) list = {list, $sformatf(" %0d", f.counts[c])};
        $display("TRACE %0d: ACK again of header #%0d free in place, counts%s%s", now, k.id, list, f.optional ? " or none" : "");
      end
      hit(f.optional ? "RS-13 ACK again or not, racing a payload end" : "RS-13 ACK again racing a payload end");
      ack_float[m].push_back(f);
      compare_ack(m);
    endfunction

    function void forward(packet_c k, logic [63:0] addr);
      k.forward = 1;
      k.dma_base = addr + 64'(k.h.psn) * PACKET_BYTES;
      msgs[k.h.msg].inflight[k.h.psn] = 1'b1;
      cnt[CNT_HDR_FORWARDED]++;
    endfunction

    // First packet against the posted table, else the unexpected store
    function void match(packet_c k);
      header_t h;
      int b;
      int e;
      int m;
      int distance;
      bit meet;
      post_t entry;
      h = k.h;
      m = h.msg;
      if (!seed_known) fail("bench: first packet while the hash seed of the core is not known");
      b = int'(bucket_of(h.src, h.tag, seed));
      e = find_posted(b, h.src, h.tag);
      meet = 0;
      if (e >= 0) begin
        // REQ-MT-08, REQ-MT-06: an insert on its way, or a receive still held, may meet the header instead
        entry = ptab[b][e];
        distance = k.t_acc - visible_hi(entry);
        if (entry.visible_kind == VISIBLE_INSERT && k.t_acc <= entry.t_ref) begin
          meet = 1;
          if (!k.drop_seen)
            fail($sformatf("REQ-MT-08: %s accepted %s receive %0d must meet it, not hit it", k.text(),
                           entry.t_ref == HOLD_OPEN || entry.t_ref > entry.t_acc ? "while a hold kept" : "in the cycle of",
                           entry.uid));
          if (entry.t_ref != entry.t_acc) hit("MT-08 header meets a held receive");
        end
        else if (entry.visible_kind != VISIBLE_FINAL && distance <= meet_window && k.drop_seen) meet = 1;
      end
      if (e >= 0 && !meet) begin
        hit(entry.visible_kind == VISIBLE_FINAL || distance > meet_window ? "MT-02 hit" : "MT-08 hit of an insert on its way");
        msgs[m] = '{state: ST_PLACING, gen: h.gen, base: 0, bitmap: '0, bytes: 0, mlen: mlen_bytes(h.mlen), inflight: '0,
                    addr: {16'h0, ptab[b][e].addr}};
        ptab[b].delete(e);
        k.rule = "MT-02 hit";
        forward(k, msgs[m].addr);
        if (has_waiting(b)) reenter(b, k.t_acc, k.t_dec, -1);
        return;
      end
      cnt[CNT_HDR_DROPPED]++;
      deferred_race(k, b);
      if (ux[b].size() + ux_claimed[b] < UX_WAYS) begin
        if (k.t_acc == ux_pulled_at[b] && ux[b].size() + ux_claimed[b] == UX_WAYS - 1)
          race($sformatf("%s stored or refused in bucket %0d, pulled by a receive of the same cycle (REQ-MT-04)", k.text(), b));
        cnt[CNT_UX_STORED]++;
        emit_restart(KIND_WAIT, h);
        queue_meeting(k, b);
        if (meet) begin
          hit("MT-08 header met by an insert on its way");
          k.rule = "MT-08 stored and pulled by an insert on its way";
          ptab[b].delete(e);
          start_pull('{src: h.src, tag: h.tag, msg: m, gen: h.gen, mlen: h.mlen}, entry.addr, meet_cause(k, entry));
          if (has_waiting(b)) reenter(b, k.t_acc, k.t_dec, -1);
        end
        else begin
          hit("MT-03 miss, stored");
          k.rule = "MT-03 miss, stored";
          ux[b].push_back('{src: h.src, tag: h.tag, msg: m, gen: h.gen, mlen: h.mlen});
          msgs[m] = '{state: ST_RESTARTED, gen: h.gen, base: 0, bitmap: '0, bytes: 0, mlen: mlen_bytes(h.mlen), inflight: '0,
                      addr: '0};
          if (has_waiting(b)) reenter(b, k.t_acc, k.t_dec, m);
        end
      end
      else begin
        msgs[m].state = ST_RETRY;
        msgs[m].gen = h.gen;
        cnt[CNT_RETRY_REFUSED]++;
        k.rule = "MT-04 miss, unexpected bucket full";
        hit(k.rule);
        emit_restart(KIND_RETRY, h);
      end
    endfunction

    // REQ-MT-08, REQ-RG-06: a receive on its way into the overflow queue that meets the header being stored never
    // enters the queue; it pulls the header from the recheck that follows either way
    function void queue_meeting(packet_c k, int b);
      foreach (waiting[i]) begin
        if (waiting[i].bucket != b) continue;
        if (waiting[i].own_lookup && waiting[i].src == k.h.src && waiting[i].tag == k.h.tag) begin
          if (k.t_acc <= waiting[i].t_ref) begin
            hit("MT-08 receive on its way into the overflow queue meets a header");
            cnt[CNT_POSTS_QUEUED]--;
            waiting[i].own_lookup = 0;
            waiting[i].met = 1;
          end
          else if (k.t_acc - visible_hi(waiting[i]) <= meet_window)
            race($sformatf("%s stored %0d cycles after receive %0d headed for the overflow queue (REQ-MT-08, REQ-RG-06)",
                           k.text(), k.t_acc - waiting[i].t_ref, waiting[i].uid));
        end
        return;
      end
    endfunction

    // REQ-MT-08: a receive met by the header pulls it at the store, or by its own lookup when it was on its way or held
    function pull_cause_t meet_cause(packet_c k, post_t entry);
      pull_cause_t why;
      why = header_cause(PULL_STORE, k.t_acc, k.t_dec);
      why.uid = entry.uid;
      if (entry.visible_kind == VISIBLE_ADMITTED) return why;
      why.at_once = 1;
      if (entry.t_acc + 3 < why.lo) why.lo = entry.t_acc + 3;
      if (entry.t_ref != entry.t_acc || lookup_late.exists(entry.uid) || lane_hold_hi.exists(entry.uid)) why.hi = HOLD_OPEN;
      return why;
    endfunction

    function void emit_restart(int kind, header_t h);
      response_t r;
      r.word = response_pack(kind, h.gen, h.msg, h.src, 0, 0, '0);
      r.floating = 0;
      restart_exp.push_back(r);
      compare_restart();
    endfunction

    // PAYLOAD ENDS

    function void make_completion(packet_c k);
      completion_c c;
      if (!k.processed || !k.forward || !k.ended || k.completion_made) return;
      k.completion_made = 1;
      c = new();
      c.pkt = k;
      c.t_end = (k.t_last > k.t_dec) ? k.t_last : k.t_dec;
      pend[k.h.msg].push_back(c);
      comps.push_back(c);
    endfunction

    function void apply_completion(completion_c c);
      packet_c k;
      int m;
      int count;
      k = c.pkt;
      m = k.h.msg;
      foreach (comps[i]) if (comps[i] == c) begin
        comps.delete(i);
        break;
      end
      for (int i = 0; i < pend[m].size(); i++) if (pend[m][i] == c) begin
        pend[m].delete(i);
        break;
      end
      count = end_effect(msgs[m], k);
      if (trace) $display("TRACE %0d: end of header #%0d (msg %0d psn %0d) %s, last beat cycle %0d, T %0d", now, k.id, m, k.h.psn,
                          count < 0 ? "bad" : "good", k.t_last, c.t_end);
      if (count < 0) begin
        cnt[CNT_BAD_ENDS]++;
        hit("RS-08 bad end");
      end
      else begin
        emit_ack(m, k.h.gen, k.h.src, k.h.psn, count,
                 '{from_end: 1, cause: c.t_end + 1, msg: m, t_end: c.t_end, t_acc: k.t_acc, t_dec: k.t_dec});
        if (msgs[m].state == ST_DONE) hit("RS-10 done");
      end
    endfunction

    // DMA STREAM

    function void make_dma();
      packet_c k;
      dma_t d;
      int n;
      int committed;
      bit good;
      while (dma_wait.size() > 0) begin
        k = dma_wait[0];
        if (!k.processed) break;
        if (k.forward && !k.ended) break;
        if (k.forward) begin
          n = k.data.size();
          good = k.good();
          committed = good ? n : CHUNK_BEATS * ((n - 1) / CHUNK_BEATS);
          if (!good) hit(committed > 0 ? "ST-04 bad end after committed chunks" : "ST-04 bad end, nothing committed");
          for (int i = 0; i < committed; i++) begin
            d.data = k.data[i];
            d.keep = k.keep[i];
            d.last = (i % CHUNK_BEATS == CHUNK_BEATS - 1) || (good && i == n - 1);
            d.user = k.dma_base + 64'(32 * i);
            d.pkt = k.id;
            d.beat = i;
            dma_exp.push_back(d);
          end
        end
        k.data.delete();
        k.keep.delete();
        void'(dma_wait.pop_front());
      end
      compare_dma();
    endfunction

    function void compare_dma();
      dma_t e;
      dma_t o;
      logic [255:0] mask;
      while (dma_exp.size() > 0 && dma_obs.size() > 0 && !failed) begin
        e = dma_exp.pop_front();
        o = dma_obs.pop_front();
        mask = keep_mask(e.keep);
        if (o.keep !== e.keep || o.last !== e.last || o.user !== e.user || ((o.data ^ e.data) & mask) != '0)
          fail($sformatf("DMA beat %0d of header #%0d: expected keep %h last %0d addr %h data %h, saw keep %h last %0d addr %h data %h",
                         e.beat, e.pkt, e.keep, e.last, e.user, e.data, o.keep, o.last, o.user, o.data));
      end
    endfunction

    // RESPONSES

    function void emit_ack(int m, int gen, logic [15:0] src, int psn, int count, ack_cause_t why);
      response_t r;
      r.word = response_pack(KIND_ACK, gen, m, src, psn, count, '0);
      r.floating = 0;
      ack_exp[m].push_back(r);
      ack_exp_why[m].push_back(why);
      compare_ack(m);
    endfunction

    // REQ-RP-01: a payload end's ACK against a decision's, free within 8 cycles; an ACK sent again against the
    // ACK of an end of its own message that its header raced (REQ-RS-13)
    function bit ack_order_free(ack_cause_t a, ack_cause_t b);
      ack_cause_t e;
      ack_cause_t d;
      if (a.from_end == b.from_end) return 0;
      if (a.cause - b.cause <= 8 && b.cause - a.cause <= 8) return 1;
      e = a.from_end ? a : b;
      d = a.from_end ? b : a;
      if (e.msg != d.msg) return 0;
      return (d.t_acc - e.t_end <= 8 && e.t_end - d.t_acc <= 8) || (d.t_acc < e.t_end && d.t_dec > e.t_end);
    endfunction

    function string ack_cause_text(ack_cause_t why);
      return $sformatf("%s, cause cycle %0d", why.from_end ? "payload end" : "decision", why.cause);
    endfunction

    // ACKs leave in the order of their causes across messages; each ACK is placed once it is explained, against
    // every one placed before it, seen earlier or later at the port
    function void place_ack(int order, ack_cause_t why, logic [127:0] word);
      ack_seen_t first;
      ack_seen_t second;
      ack_seen_t now_seen;
      now_seen = '{order: order, why: why, word: word};
      foreach (acks_placed[i]) begin
        if (acks_placed[i].order < order) begin
          first = acks_placed[i];
          second = now_seen;
        end
        else begin
          first = now_seen;
          second = acks_placed[i];
        end
        if (first.why.cause <= second.why.cause) continue;
        if (ack_order_free(first.why, second.why)) continue;
        fail($sformatf("REQ-RP-01: ACK %s (%s) left before ACK %s (%s)", response_text(first.word),
                       ack_cause_text(first.why), response_text(second.word), ack_cause_text(second.why)));
        return;
      end
      foreach (acks_placed[i])
        if (acks_placed[i].why.msg != why.msg && acks_placed[i].why.from_end != why.from_end &&
            (acks_placed[i].why.cause - why.cause > 8 || why.cause - acks_placed[i].why.cause > 8)) begin
          hit("RP-01 ACKs of an end and a decision more than 8 cycles apart, in order");
          break;
        end
      acks_placed.push_back(now_seen);
      if (acks_placed.size() > 256) void'(acks_placed.pop_front());
    endfunction

    function bit float_matches(ack_float_t f, logic [127:0] word);
      logic [127:0] masked;
      masked = word;
      masked[60:40] = '0;
      if (masked !== f.word) return 0;
      foreach (f.counts[i]) if (f.counts[i] == int'(word[60:40])) return 1;
      return 0;
    endfunction

    function void compare_ack(int m);
      int found;
      while (ack_obs[m].size() > 0 && !failed) begin
        if (ack_exp[m].size() > 0 && ack_obs[m][0].word === ack_exp[m][0].word) begin
          place_ack(ack_obs_order[m][0], ack_exp_why[m][0], ack_obs[m][0].word);
          void'(ack_obs[m].pop_front());
          void'(ack_obs_order[m].pop_front());
          void'(ack_exp[m].pop_front());
          void'(ack_exp_why[m].pop_front());
          continue;
        end
        // the ACK of an end not yet applied may look like an ACK sent again: wait for the end
        for (int i = 0; i < pend[m].size(); i++) if (pend[m][i].pkt.good() && pend[m][i].pkt.h.psn == int'(ack_obs[m][0].word[39:32])) return;
        // an ACK sent again by a header not yet judged
        foreach (ops[i]) if (!ops[i].is_post && ops[i].pkt.h.msg == m && ops[i].pkt.h.psn == int'(ack_obs[m][0].word[39:32])) return;
        found = -1;
        for (int i = 0; i < ack_float[m].size(); i++) if (float_matches(ack_float[m][i], ack_obs[m][0].word)) begin
          found = i;
          break;
        end
        if (found >= 0) begin
          if (ack_float[m][found].optional) begin
            cnt[CNT_DUPLICATES]++;
            hit("RS-13 racing duplicate acknowledged");
          end
          place_ack(ack_obs_order[m][0], ack_float[m][found].why, ack_obs[m][0].word);
          ack_float[m].delete(found);
          void'(ack_obs[m].pop_front());
          void'(ack_obs_order[m].pop_front());
          continue;
        end
        if (ack_exp[m].size() == 0) return;
        fail($sformatf("ACK of message %0d: expected %s%s, saw %s", m, response_text(ack_exp[m][0].word),
                       ack_float[m].size() > 0 ? " or an ACK again of a racing duplicate" : "", response_text(ack_obs[m][0].word)));
        return;
      end
    endfunction

    function void compare_restart();
      while (restart_obs.size() > 0 && restart_exp.size() > 0 && !failed) begin
        if (restart_obs[0].word !== restart_exp[0].word)
          fail($sformatf("restart response: expected %s, saw %s", response_text(restart_exp[0].word),
                         response_text(restart_obs[0].word)));
        void'(restart_obs.pop_front());
        void'(restart_exp.pop_front());
      end
    endfunction

    function string pull_cause_text(pull_cause_t why);
      string name;
      case (why.source)
        PULL_LOOKUP: name = "lookup";
        PULL_STORE: name = "store";
        PULL_AGAIN: name = "sent again";
        default: name = "joined after its hit, free";
      endcase
      if (why.hi == why.lo) return $sformatf("%s, cause cycle %0d", name, why.lo);
      if (why.hi == HOLD_OPEN) return $sformatf("%s, cause cycle %0d or later", name, why.lo);
      return $sformatf("%s, cause cycle %0d to %0d", name, why.lo, why.hi);
    endfunction

    // REQ-RP-01: the PULL that left first may have the later cause only if the two are of different sources and
    // 8 cycles or less apart. A PULL of a receive that joined after its own hit is free (REQ-MT-06). PULLs of
    // receives that pull at once leave in posting order, whatever their causes.
    function bit pull_order_free(pull_cause_t first, pull_cause_t second);
      if (first.source == PULL_FREE || second.source == PULL_FREE) return 1;
      if (first.at_once && second.at_once) return first.uid < second.uid;
      if (first.lo <= second.hi) return 1;
      return first.source != second.source && first.lo - second.hi <= 8;
    endfunction

    // PULLs leave in the order of their causes; each PULL is placed once it is explained, against every one placed
    // before it, seen earlier or later at the port
    function void place_pull(int order, pull_cause_t why, logic [127:0] word);
      pull_seen_t first;
      pull_seen_t second;
      pull_seen_t now_seen;
      now_seen = '{order: order, why: why, word: word};
      foreach (pulls_placed[i]) begin
        if (pulls_placed[i].order < order) begin
          first = pulls_placed[i];
          second = now_seen;
        end
        else begin
          first = now_seen;
          second = pulls_placed[i];
        end
        if (pull_order_free(first.why, second.why)) begin
          if (first.why.at_once && second.why.at_once) begin
            if (first.why.lo > second.why.hi) hit("RP-01 PULLs of receives that pull at once, in posting order against their causes");
          end
          else if (first.why.source != PULL_FREE && second.why.source != PULL_FREE && first.why.source != second.why.source &&
                   first.why.lo > second.why.hi)
            hit("RP-01 PULLs of different sources within 8 cycles, out of cause order");
          continue;
        end
        if (first.why.at_once && second.why.at_once)
          fail($sformatf("REQ-RP-01: PULL %s (%s, receive %0d) left before PULL %s (%s, receive %0d), out of posting order",
                         response_text(first.word), pull_cause_text(first.why), first.why.uid, response_text(second.word),
                         pull_cause_text(second.why), second.why.uid));
        else
          fail($sformatf("REQ-RP-01: PULL %s (%s) left before PULL %s (%s)", response_text(first.word),
                         pull_cause_text(first.why), response_text(second.word), pull_cause_text(second.why)));
        return;
      end
      foreach (pulls_placed[i])
        if (pulls_placed[i].why.source != why.source && pulls_placed[i].why.source != PULL_FREE && why.source != PULL_FREE &&
            (pulls_placed[i].why.lo - why.hi > 8 || why.lo - pulls_placed[i].why.hi > 8)) begin
          hit("RP-01 PULLs of different sources more than 8 cycles apart, in order");
          break;
        end
      if (why.source == PULL_FREE)
        foreach (joined_hit[i]) if (joined_hit[i].uid == why.uid) begin
          joined_hit.delete(i);
          break;
        end
      pulls_placed.push_back(now_seen);
      if (pulls_placed.size() > 256) void'(pulls_placed.pop_front());
    endfunction

    function void compare_pull();
      int found;
      int first;
      int m;
      while (pull_obs.size() > 0 && !failed) begin
        // of the PULLs with the word seen, the one of the earliest cause, since a PULL sent again equals the first
        found = -1;
        foreach (pull_exp[i])
          if (pull_exp[i].word === pull_obs[0].word && (found < 0 || pull_exp_why[i].lo < pull_exp_why[found].lo)) found = i;
        if (found < 0) begin
          m = int'(pull_obs[0].word[14:8]);
          // a PULL by a header not yet judged, which meets a receive on its way (REQ-MT-06, REQ-MT-08), by a held
          // receive whose hold has not surely ended, or by a receive behind a header not yet judged
          foreach (ops[i]) if (ops[i].is_post || ops[i].pkt.h.msg == m) return;
          foreach (deferred_entry[i]) if (deferred_entry[i].msg == m) return;
          first = -1;
          foreach (pull_exp[i]) if (pull_exp_why[i].source == PULL_LOOKUP) begin
            first = i;
            break;
          end
          if (first < 0) return;
          fail($sformatf("PULL response: expected %s, saw %s", response_text(pull_exp[first].word),
                         response_text(pull_obs[0].word)));
          return;
        end
        place_pull(pull_obs_order[0], pull_exp_why[found], pull_obs[0].word);
        pull_exp.delete(found);
        pull_exp_why.delete(found);
        void'(pull_obs.pop_front());
        void'(pull_obs_order.pop_front());
      end
    endfunction

    // Responses the engine owes: fixed ACK and restart expectations not yet seen (a receive may wait in the skid buffer)
    function bit responses_due();
      if (restart_exp.size() > 0) return 1;
      for (int m = 0; m < MESSAGES; m++) if (ack_exp[m].size() > 0) return 1;
      return 0;
    endfunction

    // END OF RUN

    function bit idle();
      if (ops.size() > 0 || undecided.size() > 0 || payload_wait.size() > 0 || dma_wait.size() > 0) return 0;
      if (comps.size() > 0 || dma_exp.size() > 0 || dma_obs.size() > 0) return 0;
      if (restart_exp.size() > 0 || restart_obs.size() > 0 || pull_exp.size() > 0 || pull_obs.size() > 0) return 0;
      for (int m = 0; m < MESSAGES; m++) begin
        if (ack_obs[m].size() > 0 || ack_exp[m].size() > 0) return 0;
        for (int i = 0; i < ack_float[m].size(); i++) if (!ack_float[m][i].optional) return 0;
      end
      return 1;
    endfunction

    // What is still expected or unexplained, for the final report
    function string leftovers();
      string text;
      text = "";
      if (ops.size() > 0) text = {text, $sformatf(" %0d operations unprocessed;", ops.size())};
      if (undecided.size() > 0) text = {text, $sformatf(" %0d headers without decision (oldest %s);", undecided.size(),
                                                        undecided[0].text())};
      if (payload_wait.size() > 0) text = {text, $sformatf(" %0d payloads not ended;", payload_wait.size())};
      if (comps.size() > 0) text = {text, $sformatf(" %0d payload ends unapplied;", comps.size())};
      if (dma_exp.size() > 0) text = {text, $sformatf(" %0d DMA beats expected, first of header #%0d beat %0d;", dma_exp.size(),
                                                      dma_exp[0].pkt, dma_exp[0].beat)};
      if (dma_obs.size() > 0) text = {text, $sformatf(" %0d DMA beats unexplained (addr %h);", dma_obs.size(), dma_obs[0].user)};
      if (restart_exp.size() > 0) text = {text, " restart expected: ", response_text(restart_exp[0].word), ";"};
      if (restart_obs.size() > 0) text = {text, " restart unexplained: ", response_text(restart_obs[0].word), ";"};
      if (pull_exp.size() > 0) text = {text, " PULL expected: ", response_text(pull_exp[0].word), ";"};
      if (pull_obs.size() > 0) text = {text, " PULL unexplained: ", response_text(pull_obs[0].word), ";"};
      for (int m = 0; m < MESSAGES; m++) begin
        if (ack_exp[m].size() > 0) text = {text, " ACK expected: ", response_text(ack_exp[m][0].word), ";"};
        for (int i = 0; i < ack_float[m].size(); i++) if (!ack_float[m][i].optional) begin
          text = {text, $sformatf(" ACK again of header #%0d expected;", ack_float[m][i].header)};
          break;
        end
        if (ack_obs[m].size() > 0) text = {text, " ACK unexplained: ", response_text(ack_obs[m][0].word), ";"};
      end
      return text;
    endfunction

    // Racing duplicates that were not acknowledged take their other counter
    function void settle_optional();
      for (int m = 0; m < MESSAGES; m++) begin
        for (int i = 0; i < ack_float[m].size(); i++) begin
          if (!ack_float[m][i].optional) fail($sformatf("ACK again of header #%0d never seen", ack_float[m][i].header));
          hit("RS-13 racing duplicate not acknowledged");
          if (ack_float[m][i].absent_counter >= 0) cnt[ack_float[m][i].absent_counter]++;
        end
        ack_float[m].delete();
      end
    endfunction

    function void print_hits();
      foreach (hits[rule]) $display("RULE %s: %0d", rule, hits[rule]);
    endfunction
  endclass

endpackage
