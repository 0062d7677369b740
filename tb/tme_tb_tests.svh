// Runs of the testbench, included in module tme_tb (identifiers in tb/README.rst).

  // WORKLOAD: sustained traffic, throughput figures (TC-WL-01 to TC-WL-04)
  task automatic test_workload();
    int msgs[24];
    int next_psn[24];
    int m;
    int t0;
    int h0;
    int d0;
    int base;
    int slots;
    real gbps;
    real rate_full;
    real rate_pull;
    key_t key;
    header_t h;
    key_t life_key[$];
    int life_msg[$];
    int life_gen[$];
    int pool;

    set_seed(8'h3C);

    // TC-WL-01: receives posted ahead, multi-beat packets offered every cycle
    for (int i = 0; i < 24; i++) begin
      msgs[i] = stim.alloc_msg();
      key = stim.key_in_bucket(10 * i + 3);
      stim.key_of[msgs[i]] = key;
      stim.post(key, stim.random_addr());
    end
    drain();
    for (int i = 0; i < 24; i++) stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, stim.mixed_len(), 1 << 20, stim.key_of[msgs[i]]));
    for (int round = 1; round <= 4; round++)
      for (int i = 0; i < 24; i++) stim.send(stim.make_header(msgs[i], CLS_CONT, round, stim.mixed_len(), 1 << 20, stim.key_of[msgs[i]]));
    drain();
    check_counters("after the mixed phase");

    // TC-WL-02: steady window, one-beat packets, a header every cycle, no insert
    for (int i = 0; i < 24; i++) next_psn[i] = 5;
    for (int j = 0; j < 4300; j++) begin
      m = j % 24;
      stim.send(stim.make_header(msgs[m], CLS_CONT, next_psn[m], stim.rand_range(1, 32), 1 << 20, stim.key_of[msgs[m]]));
      next_psn[m]++;
    end
    h0 = headers_taken;
    while (headers_taken < h0 + 100) @(negedge core_clk);
    t0 = cyc;
    h0 = headers_taken;
    d0 = dma_taken;
    while (cyc < t0 + 4000) @(negedge core_clk);
    rate_full = real'(headers_taken - h0) / 4000.0;
    gbps = real'(dma_taken - d0) * 256.0 / (4000.0 * period_ns);
    $display("WINDOW full rate: cycles %0d..%0d headers %0d DMA beats %0d", t0, cyc, headers_taken - h0, dma_taken - d0);
    drain();

    // TC-WL-03 (DR-04): a header every cycle, a post hitting a stored header every fourth cycle
    slots = 1060;
    pool = MESSAGES - 1 - 32;
    for (int j = 0; j < slots; j++) begin
      m = 32 + j % pool;
      stim.gen_of[m] = (stim.gen_of[m] + 1) % 16;
      life_msg.push_back(m);
      life_gen.push_back(stim.gen_of[m]);
      life_key.push_back(stim.key_in_bucket((37 * j) % BUCKETS));
    end
    base = cyc + 10;
    for (int i = 0; i < slots; i++) begin
      stim.gen_of[life_msg[i]] = life_gen[i];
      stim.send(stim.make_header(life_msg[i], CLS_FIRST, 0, 32, 32, life_key[i]), base + 4 * i);
      if (i >= 16) begin
        stim.gen_of[life_msg[i - 16]] = life_gen[i - 16];
        stim.send(stim.make_header(life_msg[i - 16], CLS_PULLED, 0, 32, 32, life_key[i - 16]), base + 4 * i + 1);
      end
      else stim.send(stim.filler_header(), base + 4 * i + 1);
      if (i >= 2) begin
        stim.gen_of[life_msg[i - 2]] = life_gen[i - 2];
        stim.send(stim.make_header(life_msg[i - 2], CLS_CONT, 0, 32, 32, life_key[i - 2]), base + 4 * i + 2);
      end
      else stim.send(stim.filler_header(), base + 4 * i + 2);
      if (i >= 5) begin
        stim.gen_of[life_msg[i - 5]] = life_gen[i - 5];
        stim.send(stim.make_header(life_msg[i - 5], CLS_PULLED, 0, 32, 32, life_key[i - 5]), base + 4 * i + 3);
      end
      else stim.send(stim.filler_header(), base + 4 * i + 3);
      if (i >= 8) stim.post(life_key[i - 8], stim.random_addr(), base + 4 * i + 1);
    end
    while (cyc < base + 80) @(negedge core_clk);
    t0 = cyc;
    h0 = headers_taken;
    while (cyc < t0 + 4000) @(negedge core_clk);
    rate_pull = real'(headers_taken - h0) / 4000.0;
    $display("WINDOW pull phase: cycles %0d..%0d headers %0d", t0, cyc, headers_taken - h0);
    drain();
    for (int i = slots - 16; i < slots; i++) begin
      stim.gen_of[life_msg[i]] = life_gen[i];
      stim.key_of[life_msg[i]] = life_key[i];
      finish_message(life_msg[i]);
    end

    // TC-WL-04: figures of the run
    $display("FIGURE payload_gbps %0.2f", gbps);
    $display("FIGURE headers_per_cycle %0.4f", (rate_pull < rate_full) ? rate_pull : rate_full);
    $display("WINDOWS headers_per_cycle full rate %0.4f, pull phase %0.4f", rate_full, rate_pull);
  endtask

  // TABLES: pairs of table updates in one bucket (TC-MT-01 to TC-MT-06)
  localparam int PAIR_POST_HDR = 0;
  localparam int PAIR_HDR_POST = 1;
  localparam int PAIR_POST_POST = 2;
  localparam int PAIR_MISS_MISS = 3;
  localparam int PAIR_HIT_HIT = 4;

  task automatic pair_case(int pair, bit same_key, int distance);
    key_t k1;
    key_t k2;
    int m1;
    int m2;
    int m3;
    int t0;
    int len;
    k1 = stim.key_in_bucket(stim.next_bucket());
    k2 = same_key ? k1 : stim.other_key(k1);
    len = stim.rand_range(1, 64);
    m1 = stim.alloc_msg();
    m2 = stim.alloc_msg();
    stim.key_of[m1] = k1;
    stim.key_of[m2] = k2;
    case (pair)
      PAIR_POST_HDR: begin
        t0 = cyc + 6;
        stim.post(k1, stim.random_addr(), t0, 1);
        stim.send(stim.make_header(m2, CLS_FIRST, 0, len, len, k2), t0 + distance, 1);
        drain();
      end
      PAIR_HDR_POST: begin
        t0 = cyc + 6;
        stim.send(stim.make_header(m1, CLS_FIRST, 0, len, len, k1), t0, 1);
        stim.post(k2, stim.random_addr(), t0 + distance, 1);
        drain();
      end
      PAIR_POST_POST: begin
        t0 = cyc + 6;
        stim.post(k1, stim.random_addr(), t0, 1);
        stim.post(k2, stim.random_addr(), t0 + distance, 1);
        drain();
        stim.send(stim.make_header(m1, CLS_FIRST, 0, len, len, k1));
        stim.send(stim.make_header(m2, CLS_FIRST, 0, len, len, k2));
        drain();
      end
      PAIR_MISS_MISS: begin
        t0 = cyc + 6;
        stim.send(stim.make_header(m1, CLS_FIRST, 0, len, len, k1), t0, 1);
        stim.send(stim.make_header(m2, CLS_FIRST, 0, len, len, k2), t0 + distance, 1);
        drain();
        // a third miss in the bucket finds both unexpected ways taken
        m3 = stim.alloc_msg();
        stim.key_of[m3] = stim.other_key(k1);
        stim.send(stim.make_header(m3, CLS_FIRST, 0, len, len, stim.key_of[m3]));
        drain();
        stim.post(k1, stim.random_addr());
        stim.post(k2, stim.random_addr());
        drain();
      end
      default: begin
        stim.post(k1, stim.random_addr());
        stim.post(k2, stim.random_addr());
        drain();
        t0 = cyc + 6;
        stim.send(stim.make_header(m1, CLS_FIRST, 0, len, len, k1), t0, 1);
        stim.send(stim.make_header(m2, CLS_FIRST, 0, len, len, k2), t0 + distance, 1);
        drain();
      end
    endcase
    finish_message(m1);
    finish_message(m2);
  endtask

  // A miss followed by a post some operations later (DR-03)
  task automatic miss_then_post(int distance, int kind);
    key_t k1;
    key_t kx;
    int m1;
    int mx;
    int t0;
    int b;
    b = stim.next_bucket();
    k1 = stim.key_in_bucket(b);
    if (kind == 2) begin
      // a header stored earlier in another bucket
      mx = stim.alloc_msg();
      kx = stim.key_in_bucket(stim.next_bucket());
      stim.key_of[mx] = kx;
      stim.send(stim.make_header(mx, CLS_FIRST, 0, 20, 20, kx));
      drain();
    end
    else kx = (kind == 0) ? stim.other_key(k1) : k1;
    m1 = stim.alloc_msg();
    stim.key_of[m1] = k1;
    t0 = cyc + 6;
    stim.send(stim.make_header(m1, CLS_FIRST, 0, 40, 40, k1), t0, 1);
    for (int i = 1; i < distance; i++) stim.send(stim.filler_header(), t0 + i, 1);
    stim.post(kx, stim.random_addr(), t0 + distance, 1);
    drain();
    finish_message(m1);
    if (kind == 2) finish_message(mx);
    if (kind == 0) begin
      // the inserted receive is found by a later first packet
      mx = stim.alloc_msg();
      stim.key_of[mx] = kx;
      stim.send(stim.make_header(mx, CLS_FIRST, 0, 33, 33, kx));
      drain();
    end
  endtask

  // First packets of one-packet messages
  function automatic int sweep_first(key_t key);
    int m;
    m = stim.alloc_msg();
    stim.key_of[m] = key;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, key));
    return m;
  endfunction

  function automatic void sweep_hits(key_t key, int count);
    for (int i = 0; i < count; i++) void'(sweep_first(key));
  endfunction

  // A receive and a first packet of its key, distance cycles apart, in a full bucket or in one with a free way
  task automatic meeting_counts(bit full, int distance, int queued, int pulls);
    key_t keys[PT_WAYS];
    key_t key;
    int earlier[COUNTERS];
    int m;
    int t0;
    int b;
    b = stim.next_bucket();
    for (int i = 0; i < (full ? PT_WAYS : PT_WAYS - 1); i++) begin
      keys[i] = stim.key_in_bucket(b);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    foreach (earlier[i]) earlier[i] = ref_model.cnt[i];
    key = stim.key_in_bucket(b);
    m = stim.alloc_msg();
    stim.key_of[m] = key;
    t0 = cyc + 8;
    stim.post(key, stim.random_addr(), t0, 1);
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, key), t0 + distance, 1);
    drain();
    if (ref_model.cnt[CNT_POSTS_QUEUED] - earlier[CNT_POSTS_QUEUED] != queued ||
        ref_model.cnt[CNT_PULLS] - earlier[CNT_PULLS] != pulls || ref_model.cnt[CNT_UX_STORED] - earlier[CNT_UX_STORED] != 1)
      fail("bench: reference counts of a meeting receive differ from REQ-RG-06");
    check_counters($sformatf("after a receive met a header %0d cycles later", distance));
    finish_message(m);
    for (int i = 0; i < (full ? PT_WAYS : PT_WAYS - 1); i++) void'(sweep_first(keys[i]));
    drain();
  endtask

  // Pulled data accepted with its receive, which follows an inserting receive in the post lane: the pulled data
  // waits in C3 for the pull while that insert goes ahead, with a header behind it in C2. An insert some cycles
  // earlier, with the lane moving since, must not count against the one allowed while it waits.
  task automatic insert_during_pull_wait(int early);
    key_t stored_key;
    int ms;
    int t0;
    ms = stim.alloc_msg();
    stored_key = stim.random_key();
    stim.key_of[ms] = stored_key;
    stim.send(stim.make_header(ms, CLS_FIRST, 0, 32, 32, stored_key));
    drain();
    t0 = cyc + 16;
    stim.post_key(stim.key_in_bucket(stim.next_bucket()), t0 - early, 1);
    stim.post_key(stim.key_in_bucket(stim.next_bucket()), t0, 1);
    stim.post(stored_key, stim.random_addr(), t0 + 1, 1);
    stim.send(stim.make_header(ms, CLS_PULLED, 0, 32, 32, stored_key), t0 + 1, 1);
    stim.send(stim.filler_header(), t0 + 2, 1);
    drain();
  endtask

  // RECEIVES BEHIND A HELD HEADER
  localparam int BEHIND_HIT = 0;        // a first packet that hits the bucket's oldest receive
  localparam int BEHIND_PULL_WAIT = 1;  // the same, behind pulled data that waits in C3 for a pull
  localparam int BEHIND_LATER = 2;      // a later packet of a placing message of the bucket
  localparam int BEHIND_SKID = 3;       // as BEHIND_HIT, the receive behind a full pull queue in the skid buffer
  localparam int BEHIND_ROOM = 4;       // as BEHIND_HIT, the receive held for room behind eight waiting receives

  int behind_reached;

  // A bucket is filled, then responses are held from t0 to t0 + hold_cycles while misses fill the restart queue, so
  // that the header lane stands with the bucket's header behind them; a receive of another key of the bucket is
  // accepted d cycles after that header, and a first packet of the receive's key late cycles after the receive.
  // The case is reached when the receive is accepted while the header is undecided.
  task automatic receive_behind_held_header(string name, int kind, int misses, int hold_cycles, int d, int late = 0);
    key_t keys[PT_WAYS];
    key_t waiting_keys[PT_WAYS];
    key_t key;
    key_t placing_key;
    key_t pulled_key;
    key_t waiting_key;
    int pulled[6];
    int placing;
    int stored;
    int freeing;
    int meeting;
    int miss;
    int bucket;
    int waiting_bucket;
    int t0;
    int t_header;
    int t_receive;
    packet_c held;
    bucket = stim.next_bucket();
    if (kind == BEHIND_LATER) begin
      placing = stim.alloc_msg();
      placing_key = stim.key_in_bucket(bucket);
      stim.key_of[placing] = placing_key;
      stim.post(placing_key, stim.random_addr());
      drain();
      stim.send(stim.make_header(placing, CLS_FIRST, 0, 32, 1 << 20, placing_key));
      drain();
    end
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    if (kind == BEHIND_PULL_WAIT) begin
      stored = stim.alloc_msg();
      pulled_key = stim.key_in_bucket(stim.next_bucket());
      stim.key_of[stored] = pulled_key;
      stim.send(stim.make_header(stored, CLS_FIRST, 0, 32, 32, pulled_key));
    end
    if (kind == BEHIND_SKID) foreach (pulled[i]) begin
      pulled[i] = stim.alloc_msg();
      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    if (kind == BEHIND_ROOM) begin
      waiting_bucket = stim.next_bucket();
      for (int i = 0; i < PT_WAYS; i++) begin
        waiting_keys[i] = stim.key_in_bucket(waiting_bucket);
        stim.post(waiting_keys[i], stim.random_addr());
      end
      waiting_key = stim.key_in_bucket(waiting_bucket);
      for (int i = 0; i < OVERFLOW_DEPTH; i++) stim.post(waiting_key, stim.random_addr());
    end
    drain();
    if (kind == BEHIND_ROOM && ref_model.waiting.size() != OVERFLOW_DEPTH) fail("bench: overflow queue not full");

    // HELD HEADER LANE
    t0 = cyc + 8;
    rsp_hold_until = t0 + hold_cycles;
    for (int i = 0; i < misses; i++) begin
      miss = stim.alloc_msg();
      stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t0 + i, 1);
    end
    if (kind == BEHIND_SKID) foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i, 1);
    t_header = t0 + misses;
    if (kind == BEHIND_PULL_WAIT) begin
      stim.post(pulled_key, stim.random_addr(), t_header, 1);
      stim.send(stim.make_header(stored, CLS_PULLED, 0, 32, 32, pulled_key), t_header, 1);
      t_header++;
    end
    if (kind == BEHIND_LATER) begin
      freeing = placing;
      stim.send(stim.make_header(placing, CLS_CONT, 1, 32, 1 << 20, placing_key), t_header, 1);
    end
    else begin
      freeing = stim.alloc_msg();
      stim.key_of[freeing] = keys[0];
      stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t_header, misses < 9);
    end
    // With nine misses or more the header goes to the header skid buffer, which takes it one cycle late
    if (misses >= 9) t_header++;
    t_receive = t_header + d;
    key = stim.key_in_bucket(bucket);
    stim.post(key, stim.random_addr(), t_receive, 1);
    if (late > 0) begin
      meeting = stim.alloc_msg();
      stim.key_of[meeting] = key;
      stim.send(stim.make_header(meeting, CLS_FIRST, 0, 32, 32, key), t_receive + late);
    end
    if (kind == BEHIND_ROOM) begin
      miss = stim.alloc_msg();
      stim.key_of[miss] = waiting_keys[0];
      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, waiting_keys[0]), t_receive + 1);
    end

    // CASE REACHED
    while (cyc < t_receive) @(negedge core_clk);
    held = null;
    foreach (ref_model.undecided[i])
      if (ref_model.undecided[i].h.msg == freeing && ref_model.undecided[i].t_acc < t_receive) held = ref_model.undecided[i];
    if (held == null)
      fail($sformatf("bench: %s: the receive of cycle %0d found no undecided header of bucket %0d ahead of it", name,
                     t_receive, bucket));
    if (held.t_acc != t_header)
      fail($sformatf("bench: %s: the header was accepted in cycle %0d, not %0d", name, held.t_acc, t_header));
    behind_reached++;
    drain();
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d behind %s, decided at cycle %0d", name, t_receive,
             bucket, held.text(), held.t_dec);
    check_counters({name, " after a receive behind a held header"});

    // CLEAN-UP
    if (kind == BEHIND_ROOM)
      while (ref_model.waiting.size() > 0 || ref_model.ptab[waiting_bucket].size() > 0) begin
        miss = stim.alloc_msg();
        stim.key_of[miss].src = ref_model.ptab[waiting_bucket][0].src;
        stim.key_of[miss].tag = ref_model.ptab[waiting_bucket][0].tag;
        stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]));
        drain();
      end
    while (ref_model.waiting.size() > 0 || ref_model.ptab[bucket].size() > 0) begin
      miss = stim.alloc_msg();
      stim.key_of[miss].src = ref_model.ptab[bucket][0].src;
      stim.key_of[miss].tag = ref_model.ptab[bucket][0].tag;
      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]));
      drain();
    end
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // RECEIVES THAT JOIN WAITING RECEIVES
  localparam int JOIN_RESTART = 0;      // misses fill the restart queue while responses are held
  localparam int JOIN_PULL_WAIT = 1;    // pulled data waits in C3 for its receive, which stands behind a full pull queue
  localparam int JOIN_ACK = 2;          // duplicates fill the ACK queue while responses are held
  localparam int JOIN_PULL_AGAIN = 3;   // a PULL repeated by a first packet waits for room in a full pull queue

  localparam int ORDER_PLAIN = 0;       // first packet of the waiting key, then a header that frees a way
  localparam int ORDER_AFTER = 1;       // the freeing header, then the first packet
  localparam int ORDER_LATER = 2;       // the header after the first packet is a later packet, which frees no way
  localparam int ORDER_TWO_BOTH = 3;    // two receives wait, and a first packet of each key is ahead of the header
  localparam int ORDER_TWO_ONE = 4;     // two receives wait, and only the older one's key has a first packet ahead
  localparam int ORDER_QUEUE_FULL = 5;  // seven receives of another bucket wait as well, so the queue is full
  localparam int ORDER_AFTER_RECEIVE = 6;  // the freeing header, the receive, then the first packet

  int join_reached;

  // The next bucket with nothing posted, stored or waiting, since earlier cases may leave entries in a bucket
  function automatic int empty_bucket();
    int b;
    for (int tries = 0; tries < BUCKETS; tries++) begin
      b = stim.next_bucket();
      if (ref_model.ptab[b].size() == 0 && ref_model.ux[b].size() == 0 && !ref_model.has_waiting(b)) return b;
    end
    fail("bench: no empty bucket");
    return 0;
  endfunction

  // A full bucket has one or two receives waiting in the overflow queue. The header lane is held, and behind the
  // hold stand a first packet of a waiting receive's key and a header that frees a way of the bucket (in the
  // order given). A receive of another key of the bucket is accepted d cycles after the last header ahead of it,
  // and a first packet of its key late cycles after it. The case is reached when the first packet is still undecided four
  // cycles after the receive and the waiting receive's PULL of it follows its decision.
  task automatic receive_joining_waiting(string name, int hold, int order, int depth, int d, int late = 0);
    key_t keys[PT_WAYS];
    key_t waiting_keys[2];
    key_t full_keys[PT_WAYS];
    key_t full_key;
    key_t key;
    key_t placing_key;
    key_t pulled_key;
    key_t done_key;
    int pulled[6];
    int firsts[2];
    int first_count;
    int waiting_count;
    int placing;
    int stored;
    int done;
    int freeing;
    int meeting;
    int miss;
    int bucket;
    int full_bucket;
    int hold_cycles;
    int t0;
    int t;
    int t_last;
    int t_receive;
    int held;
    int slip;
    packet_c first;
    packet_c last;
    bucket = empty_bucket();
    waiting_count = (order == ORDER_TWO_BOTH || order == ORDER_TWO_ONE) ? 2 : 1;
    first_count = (order == ORDER_TWO_BOTH) ? 2 : 1;

    // FULL BUCKET WITH WAITING RECEIVES
    if (order == ORDER_LATER) begin
      placing = stim.alloc_msg();
      placing_key = stim.key_in_bucket(bucket);
      stim.key_of[placing] = placing_key;
      stim.post(placing_key, stim.random_addr());
      drain();
      stim.send(stim.make_header(placing, CLS_FIRST, 0, 32, 1 << 20, placing_key));
      drain();
    end
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    if (order == ORDER_QUEUE_FULL) begin
      full_bucket = empty_bucket();
      for (int i = 0; i < PT_WAYS; i++) begin
        full_keys[i] = stim.key_in_bucket(full_bucket);
        stim.post(full_keys[i], stim.random_addr());
      end
      full_key = stim.key_in_bucket(full_bucket);
      for (int i = 0; i < OVERFLOW_DEPTH - 1; i++) stim.post(full_key, stim.random_addr());
    end
    drain();
    for (int i = 0; i < waiting_count; i++) begin
      waiting_keys[i] = stim.key_in_bucket(bucket);
      stim.post(waiting_keys[i], stim.random_addr());
    end
    drain();
    if (ref_model.waiting.size() != waiting_count + (order == ORDER_QUEUE_FULL ? OVERFLOW_DEPTH - 1 : 0))
      fail($sformatf("bench: %s: %0d receives wait, not %0d", name, ref_model.waiting.size(), waiting_count));
    for (int i = 0; i < first_count; i++) begin
      firsts[i] = stim.alloc_msg();
      stim.key_of[firsts[i]] = waiting_keys[i];
      pull_sent_at[firsts[i]] = -1;
    end

    // STORED HEADERS AND DONE MESSAGES FOR THE HOLD
    if (hold == JOIN_PULL_WAIT) begin
      stored = stim.alloc_msg();
      pulled_key = stim.key_in_bucket(stim.next_bucket());
      stim.key_of[stored] = pulled_key;
      stim.send(stim.make_header(stored, CLS_FIRST, 0, 32, 32, pulled_key));
    end
    if (hold == JOIN_PULL_WAIT || hold == JOIN_PULL_AGAIN)
      for (int i = 0; i < 6; i++) begin
        pulled[i] = stim.alloc_msg();
        stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
      end
    if (hold == JOIN_ACK) begin
      done = stim.alloc_msg();
      done_key = stim.key_in_bucket(stim.next_bucket());
      stim.key_of[done] = done_key;
      stim.post(done_key, stim.random_addr());
      drain();
      stim.send(stim.make_header(done, CLS_FIRST, 0, 32, 32, done_key));
    end
    drain();
    if (hold == JOIN_ACK && ref_model.msgs[done].state != ST_DONE) fail("bench: the duplicated message is not done");

    // HELD HEADER LANE
    t0 = cyc + 8;
    t = t0;
    held = 0;
    hold_cycles = (hold == JOIN_PULL_WAIT || hold == JOIN_PULL_AGAIN) ? 60 : 100;
    rsp_hold_until = t0 + hold_cycles;
    case (hold)
      JOIN_RESTART:
        for (int i = 0; i < depth; i++) begin
          miss = stim.alloc_msg();
          stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
          stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t++, 1);
          held++;
        end
      JOIN_PULL_WAIT: begin
        for (int i = 0; i < 6; i++) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
        t = t0 + 6;
        stim.post(pulled_key, stim.random_addr(), t, 1);
        stim.send(stim.make_header(stored, CLS_PULLED, 0, 32, 32, pulled_key), t++, 1);
      end
      JOIN_ACK:
        for (int i = 0; i < depth; i++) begin
          stim.send(stim.make_header(done, CLS_FIRST, 0, 32, 32, done_key), t++, 1);
          held++;
        end
      JOIN_PULL_AGAIN: begin
        for (int i = 0; i < 6; i++) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
        t = t0 + 12;
        for (int i = 0; i < depth; i++)
          stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]), t++, 1);
      end
      default: fail("bench: unknown hold");
    endcase
    // The tenth header behind a full restart queue goes to the header skid buffer, which takes it one cycle late
    if (order != ORDER_AFTER && order != ORDER_AFTER_RECEIVE)
      for (int i = 0; i < first_count; i++) begin
        stim.send(stim.make_header(firsts[i], CLS_FIRST, 0, 32, 32, waiting_keys[i]), t++, 1);
        held++;
      end
    slip = (hold == JOIN_RESTART && held >= 9) ? 1 : 0;
    if (order == ORDER_LATER) begin
      freeing = placing;
      stim.send(stim.make_header(placing, CLS_CONT, 1, 32, 1 << 20, placing_key), t++, !slip);
    end
    else begin
      freeing = stim.alloc_msg();
      stim.key_of[freeing] = keys[0];
      stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t++, !slip);
    end
    held++;
    if (order == ORDER_AFTER) begin
      slip = (hold == JOIN_RESTART && held >= 9) ? 1 : 0;
      held++;
      stim.send(stim.make_header(firsts[0], CLS_FIRST, 0, 32, 32, waiting_keys[0]), t++, !slip);
    end
    t_last = t - 1 + slip;
    t_receive = t_last + d;
    key = stim.key_in_bucket(bucket);
    stim.post(key, stim.random_addr(), t_receive, 1);
    if (order == ORDER_AFTER_RECEIVE)
      stim.send(stim.make_header(firsts[0], CLS_FIRST, 0, 32, 32, waiting_keys[0]), t_receive + 1, hold != JOIN_RESTART || held < 9);
    if (late > 0) begin
      meeting = stim.alloc_msg();
      stim.key_of[meeting] = key;
      stim.send(stim.make_header(meeting, CLS_FIRST, 0, 32, 32, key), t_receive + late);
    end

    // CASE REACHED
    while (cyc < t_receive + 4) @(negedge core_clk);
    first = null;
    last = null;
    foreach (ref_model.undecided[i]) begin
      if (ref_model.undecided[i].h.msg == firsts[0]) first = ref_model.undecided[i];
      if (ref_model.undecided[i].t_acc < t_receive) last = ref_model.undecided[i];
    end
    if (first == null)
      fail($sformatf("bench: %s: the first packet of the waiting key was decided within 4 cycles of the receive of cycle %0d",
                     name, t_receive));
    if (last == null || last.t_acc != t_last)
      fail($sformatf("bench: %s: the last header ahead of the receive was accepted in cycle %0d, not %0d", name,
                     last == null ? -1 : last.t_acc, t_last));
    drain();
    if (order != ORDER_AFTER_RECEIVE && pull_sent_at[firsts[0]] <= first.t_dec)
      fail($sformatf("bench: %s: no PULL of message %0d after its decision in cycle %0d", name, firsts[0], first.t_dec));
    join_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d, %s decided at cycle %0d, PULL at cycle %0d", name,
             t_receive, bucket, first.text(), first.t_dec, pull_sent_at[firsts[0]]);
    check_counters({name, " after a receive that joins waiting receives"});

    // LATER MATCH OF THE RECEIVE
    meeting = stim.alloc_msg();
    stim.key_of[meeting] = key;
    stim.send(stim.make_header(meeting, CLS_FIRST, 0, 32, 32, key));
    drain();

    // CLEAN-UP
    if (order == ORDER_QUEUE_FULL) clear_bucket(full_bucket);
    clear_bucket(bucket);
    for (int i = 0; i < first_count; i++) finish_message(firsts[i]);
    if (hold == JOIN_PULL_WAIT) finish_message(stored);
    if (hold == JOIN_PULL_WAIT || hold == JOIN_PULL_AGAIN) for (int i = 0; i < 6; i++) finish_message(pulled[i]);
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // First packets take the bucket's receives in posting order, and the waiting ones as ways free
  task automatic clear_bucket(int bucket);
    int m;
    while (ref_model.has_waiting(bucket) || ref_model.ptab[bucket].size() > 0) begin
      if (ref_model.ptab[bucket].size() == 0) fail($sformatf("bench: receives wait with bucket %0d empty", bucket));
      m = stim.alloc_msg();
      stim.key_of[m].src = ref_model.ptab[bucket][0].src;
      stim.key_of[m].tag = ref_model.ptab[bucket][0].tag;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, stim.key_of[m]));
      drain();
    end
  endtask

  // Receives of other buckets back to back while a receive waits in the overflow queue: each hits a stored header
  // and pulls, the pull queue has room, and every receive must be accepted in its planned cycle (REQ-PI-01)
  task automatic receives_beside_waiting(string name, int count);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    int pulled[8];
    int bucket;
    int t0;
    bucket = empty_bucket();
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    for (int i = 0; i < count; i++) begin
      pulled[i] = stim.alloc_msg();
      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    drain();
    if (!ref_model.has_waiting(bucket)) fail($sformatf("bench: %s: no receive waits in bucket %0d", name, bucket));
    t0 = cyc + 8;
    for (int i = 0; i < count; i++) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i, 1);
    drain();
    $display("CASE %s: %0d receives accepted in cycles %0d to %0d beside a waiting receive of bucket %0d", name, count, t0,
             t0 + count - 1, bucket);
    check_counters({name, " after receives beside a waiting receive"});
    for (int i = 0; i < count; i++) finish_message(pulled[i]);
    clear_bucket(bucket);
  endtask

  // A receive joins a waiting receive of its bucket. Responses are held, so the header lane stands behind misses
  // that fill the restart queue, with a first packet of the bucket accepted before the receive in C3, a miss in C2
  // and a first packet of the bucket accepted after the receive in C1. One response then lets the older packet
  // decide, the lane moves one stage, and the younger packet waits in C2. Receives of two other buckets follow and
  // must be taken in their planned cycles (REQ-PI-01), so the joining receive must not wait for the younger packet.
  // Filler headers first set bit 4 of the younger packet's count to upper, because the design orders by counts
  // modulo 256, and a spare receive sets the parity of the receive count, which picks the receive's skid buffer
  // entry.
  task automatic join_before_younger_header(string name, bit upper, bit entry, int d);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t key;
    key_t other_keys[2];
    int other_buckets[2];
    int bucket;
    int older;
    int middle;
    int younger;
    int miss;
    int count;
    int posts;
    int spare;
    int t0;
    int t;
    int t_receive;
    int t_release;
    int t_others[2];
    bit pending;
    bucket = empty_bucket();

    // FULL BUCKET WITH A WAITING RECEIVE
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (!ref_model.has_waiting(bucket)) fail($sformatf("bench: %s: no receive waits in bucket %0d", name, bucket));
    for (int i = 0; i < 2; i++) begin
      other_buckets[i] = empty_bucket();
      other_keys[i] = stim.key_in_bucket(other_buckets[i]);
    end
    if (other_buckets[0] == other_buckets[1]) fail($sformatf("bench: %s: one bucket for both other receives", name));

    // RECEIVE AND HEADER COUNTS
    spare = -1;
    posts = ref_model.cnt[CNT_POSTS_ACCEPTED];
    if (posts[0] != entry) begin
      spare = empty_bucket();
      stim.post(stim.key_in_bucket(spare), stim.random_addr());
      posts++;
    end
    count = ref_model.cnt[CNT_HDR_ACCEPTED] + 8;
    while (count[4] != upper) begin
      stim.send(stim.filler_header());
      count++;
    end
    drain();

    // HELD HEADER LANE
    t0 = cyc + 8;
    t = t0;
    rsp_hold_until = t0 + 200;
    for (int i = 0; i < 6; i++) begin
      miss = stim.alloc_msg();
      stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t++, 1);
    end
    older = stim.alloc_msg();
    stim.key_of[older] = stim.key_in_bucket(bucket);
    stim.send(stim.make_header(older, CLS_FIRST, 0, 32, 32, stim.key_of[older]), t++, 1);
    t_receive = t - 1 + d;
    key = stim.key_in_bucket(bucket);
    stim.post(key, stim.random_addr(), t_receive, 1);
    middle = stim.alloc_msg();
    stim.key_of[middle] = stim.key_in_bucket(stim.next_bucket());
    stim.send(stim.make_header(middle, CLS_FIRST, 0, 32, 32, stim.key_of[middle]), t_receive + 1, 1);
    younger = stim.alloc_msg();
    stim.key_of[younger] = keys[0];
    stim.send(stim.make_header(younger, CLS_FIRST, 0, 32, 32, keys[0]), t_receive + 2, 1);

    // ONE RESPONSE
    // The ready is driven a cycle ahead, so the hold is renewed right after the rising edge before the released
    // cycle, and one response goes.
    t_release = t_receive + 30;
    for (int i = 0; i < 2; i++) begin
      t_others[i] = t_release + 12 + 4 * i;
      stim.post(other_keys[i], stim.random_addr(), t_others[i], 1);
    end
    while (cyc < t_release - 4) @(negedge core_clk);
    rsp_hold_until = t_release;
    wait (cyc == t_release - 1);
    rsp_hold_until = t0 + 200;

    // CASE REACHED
    while (cyc <= t_others[1]) @(negedge core_clk);
    pending = 0;
    foreach (ref_model.undecided[i]) begin
      if (ref_model.undecided[i].h.msg == older)
        fail($sformatf("bench: %s: the first packet ahead of the receive is undecided after one response", name));
      if (ref_model.undecided[i].h.msg == middle) pending = 1;
    end
    if (!pending) fail($sformatf("bench: %s: the miss behind the receive was decided with one response", name));
    drain();
    join_reached++;
    $display("CASE %s: receive %0d accepted at cycle %0d into bucket %0d, header of count %0d in C2 from cycle %0d, others at cycles %0d and %0d",
             name, posts, t_receive, bucket, count % 256, t_release + 1, t_others[0], t_others[1]);
    check_counters({name, " after a receive that joins beside a younger header"});

    // CLEAN-UP
    clear_bucket(bucket);
    foreach (other_buckets[i]) clear_bucket(other_buckets[i]);
    if (spare >= 0) clear_bucket(spare);
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // A joining receive held for older headers, with pulled data behind those headers accepted with a receive of
  // its message: the held receive itself, or the next receive behind it. The pulled data waits in C3 for that
  // receive's pull, so the hold must not wait for the pulled data.
  task automatic hold_before_pull_wait(string name, bit behind, int d);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t stored_key;
    key_t key;
    int stored;
    int first_msg;
    int freeing;
    int miss;
    int bucket;
    int t0;
    int t_header;
    int t_receive;
    int t_pull;
    packet_c first;
    packet_c data;
    bucket = empty_bucket();
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    stored = stim.alloc_msg();
    stored_key = stim.key_in_bucket(bucket);
    stim.key_of[stored] = stored_key;
    stim.send(stim.make_header(stored, CLS_FIRST, 0, 32, 32, stored_key));
    drain();
    if (ref_model.ux[bucket].size() != 1 || !ref_model.has_waiting(bucket))
      fail($sformatf("bench: %s: bucket %0d does not hold one stored header with a receive waiting", name, bucket));
    first_msg = stim.alloc_msg();
    stim.key_of[first_msg] = waiting_key;
    pull_sent_at[first_msg] = -1;

    // HELD HEADER LANE
    t0 = cyc + 8;
    rsp_hold_until = t0 + 100;
    for (int i = 0; i < 6; i++) begin
      miss = stim.alloc_msg();
      stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t0 + i, 1);
    end
    stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), t0 + 6, 1);
    freeing = stim.alloc_msg();
    stim.key_of[freeing] = keys[0];
    t_header = t0 + 7;
    stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t_header, 1);
    t_receive = t_header + d;
    if (behind) begin
      key = stim.key_in_bucket(bucket);
      stim.post(key, stim.random_addr(), t_receive, 1);
      t_pull = t_receive + 1;
    end
    else t_pull = t_receive;
    stim.post(stored_key, stim.random_addr(), t_pull, 1);
    stim.send(stim.make_header(stored, CLS_PULLED, 0, 32, 32, stored_key), t_pull, 1);

    // CASE REACHED
    while (cyc < t_pull + 4) @(negedge core_clk);
    first = null;
    data = null;
    foreach (ref_model.undecided[i]) begin
      if (ref_model.undecided[i].h.msg == first_msg) first = ref_model.undecided[i];
      if (ref_model.undecided[i].h.msg == stored) data = ref_model.undecided[i];
    end
    if (first == null || data == null)
      fail($sformatf("bench: %s: the first packet or the pulled data was decided within 4 cycles of the receive of cycle %0d",
                     name, t_pull));
    drain();
    join_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d, %s decided at cycle %0d, %s decided at cycle %0d",
             name, t_receive, bucket, first.text(), first.t_dec, data.text(), data.t_dec);
    check_counters({name, " after a hold before pulled data"});
    clear_bucket(bucket);
    finish_message(first_msg);
    finish_message(stored);
  endtask

  // A joining receive held while a recheck of its bucket is due, with the post lane behind a full pull queue, so
  // that the recheck enters the lane only after the responses go
  task automatic hold_for_blocked_recheck(string name, int pulls, int d);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t key;
    int pulled[8];
    int first_msg;
    int freeing;
    int bucket;
    int t0;
    int t_header;
    int t_receive;
    packet_c first;
    bucket = empty_bucket();
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    for (int i = 0; i < pulls; i++) begin
      pulled[i] = stim.alloc_msg();
      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    drain();
    first_msg = stim.alloc_msg();
    stim.key_of[first_msg] = waiting_key;
    pull_sent_at[first_msg] = -1;

    // POST LANE BEHIND A FULL PULL QUEUE
    t0 = cyc + 8;
    rsp_hold_until = t0 + 60;
    for (int i = 0; i < pulls; i++) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
    stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), t0 + pulls, 1);
    freeing = stim.alloc_msg();
    stim.key_of[freeing] = keys[0];
    t_header = t0 + pulls + 1;
    stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t_header, 1);
    t_receive = t_header + d;
    key = stim.key_in_bucket(bucket);
    stim.post(key, stim.random_addr(), t_receive, 1);

    // CASE REACHED
    while (cyc <= t0 + pulls) @(negedge core_clk);
    first = null;
    foreach (ref_model.undecided[i]) if (ref_model.undecided[i].h.msg == first_msg) first = ref_model.undecided[i];
    drain();
    if (first == null || first.t_dec >= rsp_hold_until - 8 || pull_sent_at[first_msg] < rsp_hold_until)
      fail($sformatf("bench: %s: the first packet was not decided while the post lane stood", name));
    join_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d, %s decided at cycle %0d, PULL at cycle %0d", name,
             t_receive, bucket, first.text(), first.t_dec, pull_sent_at[first_msg]);
    check_counters({name, " after a hold for a blocked recheck"});
    clear_bucket(bucket);
    finish_message(first_msg);
    for (int i = 0; i < pulls; i++) finish_message(pulled[i]);
  endtask

  // A full bucket has a receive waiting and a stored first packet of another key. Ten receives of other buckets pull
  // while responses are held, which fills the pull queue and the lane, and a receive of the stored key is accepted
  // as the second entry of the skid buffer. A header accepted d cycles after it frees a way while the lane stands.
  // The waiting receive's recheck enters the lane first and is inserted into that way, so the receive finds no
  // receive waiting when it pulls the stored header. In acceptance order it joined the waiting receive. With
  // earlier set, a first packet that hits the bucket's last receive is accepted one cycle before the receive and
  // admits the waiting receive in acceptance order, so the receive does not join, although the recheck is still
  // inserted into the lower way, the one freed later.
  int late_way_reached;

  task automatic late_way_recheck(string name, int d, bit earlier = 0);
    key_t keys[PT_WAYS];
    key_t key;
    int pulled[10];
    int stored;
    int freeing;
    int admitting;
    int bucket;
    int t0;
    int t_receive;
    int t_header;
    int t_ready;
    packet_c header;

    // FULL BUCKET, WAITING RECEIVE, STORED HEADER
    bucket = empty_bucket();
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    stim.post(keys[0], stim.random_addr());
    stored = stim.alloc_msg();
    key = stim.key_in_bucket(bucket);
    stim.key_of[stored] = key;
    stim.send(stim.make_header(stored, CLS_FIRST, 0, 32, 32, key));
    foreach (pulled[i]) begin
      pulled[i] = stim.alloc_msg();
      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    drain();
    if (!ref_model.has_waiting(bucket) || ref_model.ux[bucket].size() != 1)
      fail($sformatf("bench: %s: bucket %0d has no waiting receive and stored header", name, bucket));
    pull_sent_at[stored] = -1;

    // POST LANE BEHIND A FULL PULL QUEUE
    t0 = cyc + 8;
    rsp_hold_until = t0 + 60;
    foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
    t_receive = t0 + $size(pulled);
    stim.post(key, stim.random_addr(), t_receive, 1);
    if (earlier) begin
      admitting = stim.alloc_msg();
      stim.key_of[admitting] = keys[PT_WAYS-1];
      stim.send(stim.make_header(admitting, CLS_FIRST, 0, 32, 32, keys[PT_WAYS-1]), t_receive - 1, 1);
    end
    freeing = stim.alloc_msg();
    stim.key_of[freeing] = keys[0];
    t_header = t_receive + d;
    stim.send(stim.make_header(freeing, CLS_FIRST, 0, 32, 32, keys[0]), t_header, 1);

    // CASE REACHED
    // post_ready stays low while the receive is the second entry of the skid buffer
    header = null;
    t_ready = -1;
    while (cyc <= t_header + 12) begin
      @(negedge core_clk);
      if (cyc == t_header + 1)
        foreach (ref_model.undecided[i]) if (ref_model.undecided[i].h.msg == freeing) header = ref_model.undecided[i];
      if (cyc > t_receive && post_ready && t_ready < 0) t_ready = cyc;
    end
    drain();
    if (header == null || !header.decided || header.t_dec > t_header + 12 || t_ready >= 0)
      fail($sformatf("bench: %s: the header was not decided while the receive of cycle %0d stood in the skid buffer (post_ready in cycle %0d)",
                     name, t_receive, t_ready));
    if (pull_sent_at[stored] < rsp_hold_until)
      fail($sformatf("bench: %s: no PULL of message %0d after the post lane moved", name, stored));
    if (ref_model.has_waiting(bucket) || ref_model.find_posted(bucket, keys[0].src, keys[0].tag) < 0)
      fail($sformatf("bench: %s: the waiting receive did not take the freed way", name));
    late_way_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d, %s decided at cycle %0d, PULL at cycle %0d", name,
             t_receive, bucket, header.text(), header.t_dec, pull_sent_at[stored]);
    check_counters({name, " after a waiting receive took a later freed way"});

    // LATER MATCH ORDER
    clear_bucket(bucket);
    finish_message(stored);
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // WAITING RECEIVE LEAVING BESIDE A NEW RECEIVE
  localparam int LEAVE_PULL = 0;     // the waiting receive's recheck pulls a first packet of its key
  localparam int LEAVE_INSERT = 1;   // its recheck takes a way that a first packet freed
  localparam int LEAVE_JOIN = 2;     // a receive that joined it after a hit leaves by the recheck of its join
  localparam int LEAVE_MEET = 3;     // a first packet of its key takes it in P4 on its way into a freed way
  localparam int LEAVE_WAYS = 4;     // first packets free the bucket's lowest and highest ways

  int queue_reached;
  packet_c leave_freeing;       // the first event header of the last queue_leave case
  packet_c leave_taking;        // and the first packet of the waiting key that follows it
  bit leave_from_pull;          // that first packet follows the first PULL after the hold, not the hold's end

  function automatic string leave_text(int leave);
    case (leave)
      LEAVE_PULL: return "recheck pulls";
      LEAVE_INSERT: return "recheck inserts";
      LEAVE_JOIN: return "join";
      LEAVE_MEET: return "taken in P4";
      default: return "recheck inserts, three ways";
    endcase
  endfunction

  // A full bucket has one receive waiting, and a new receive of the bucket hits a stored header of its key or
  // misses. The headers by which the waiting receive leaves the queue are accepted before the new receive, behind
  // misses that fill the restart queue while responses are held, or d cycles after it, while the post lane stands
  // behind pulls that fill the pull queue with the new receive in the skid buffer (after: bit 0 for the header that
  // frees the lowest way or for the only event, bit 1 for the header that frees the highest way; a mixed case holds
  // the header lane). For a receive taken in P4, a first packet of the waiting key follows the freeing header's
  // decision, or the end of the pull hold, by meet cycles, so that it stands in C3 while the recheck waits in P4 to
  // be inserted. The case is reached when every such header is still undecided four cycles after the new receive's
  // acceptance.
  task automatic queue_leave(string name, int leave, int after, bit hits, int d, int meet = 0);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t hit_key;
    key_t joined_key;
    key_t key;
    int pulled[$];
    int hit_msg;
    int joined_msg;
    int first_msg;
    int events[$];
    int event_after[$];
    bit post_hold;
    int miss;
    int bucket;
    int t0;
    int t;
    int t_receive;
    int held;
    int values[COUNTERS];
    packet_c watched[$];
    packet_c freeing;
    string seen;
    bucket = empty_bucket();
    post_hold = leave == LEAVE_WAYS ? after == 3 : after != 0;

    // STORED HEADERS AND A FULL BUCKET WITH ONE RECEIVE WAITING
    hit_msg = -1;
    joined_msg = -1;
    if (hits) begin
      hit_msg = stim.alloc_msg();
      hit_key = stim.key_in_bucket(bucket);
      stim.key_of[hit_msg] = hit_key;
      stim.send(stim.make_header(hit_msg, CLS_FIRST, 0, 32, 32, hit_key));
    end
    if (leave == LEAVE_JOIN) begin
      joined_msg = stim.alloc_msg();
      joined_key = stim.key_in_bucket(bucket);
      stim.key_of[joined_msg] = joined_key;
      stim.send(stim.make_header(joined_msg, CLS_FIRST, 0, 32, 32, joined_key));
    end
    // the new receive is the second entry of the skid buffer, behind the joining receive if there is one
    if (post_hold)
      for (int i = 0; i < (leave == LEAVE_JOIN ? 9 : 10); i++) begin
        pulled.push_back(stim.alloc_msg());
        stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
      end
    drain();
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (!ref_model.has_waiting(bucket) || ref_model.waiting.size() != 1)
      fail($sformatf("bench: %s: %0d receives wait, not one of bucket %0d", name, ref_model.waiting.size(), bucket));
    first_msg = stim.alloc_msg();
    stim.key_of[first_msg] = waiting_key;

    // HEADERS THAT LET THE WAITING RECEIVE LEAVE
    case (leave)
      LEAVE_PULL: begin
        events.push_back(first_msg);
        event_after.push_back(after & 1);
      end
      LEAVE_WAYS: begin
        events.push_back(stim.alloc_msg());
        stim.key_of[events[0]] = keys[0];
        event_after.push_back(after & 1);
        events.push_back(stim.alloc_msg());
        stim.key_of[events[1]] = keys[PT_WAYS-1];
        event_after.push_back((after >> 1) & 1);
      end
      default: begin
        events.push_back(stim.alloc_msg());
        stim.key_of[events[0]] = keys[0];
        event_after.push_back(after & 1);
      end
    endcase

    // HELD HEADER LANE OR HELD POST LANE
    t0 = cyc + 8;
    t = t0;
    held = 0;
    if (post_hold) begin
      rsp_hold_until = t0 + 60;
      foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
      t = t0 + pulled.size();
      if (leave == LEAVE_JOIN) stim.post(joined_key, stim.random_addr(), t++);
    end
    else begin
      rsp_hold_until = t0 + 100;
      for (int i = 0; i < 6; i++) begin
        miss = stim.alloc_msg();
        stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t++, 1);
        held++;
      end
      if (leave == LEAVE_JOIN) stim.post(joined_key, stim.random_addr(), t++, 1);
      foreach (events[i]) if (!event_after[i]) begin
        stim.send(stim.make_header(events[i], CLS_FIRST, 0, 32, 32, stim.key_of[events[i]]), t++, 1);
        held++;
      end
    end
    t_receive = t - 1 + d;
    key = hits ? hit_key : stim.key_in_bucket(bucket);
    stim.post(key, stim.random_addr(), t_receive, 1);
    t = t_receive + d;
    // the tenth header of a held header lane goes to the header skid buffer, which takes it one cycle late
    foreach (events[i]) if (event_after[i]) begin
      stim.send(stim.make_header(events[i], CLS_FIRST, 0, 32, 32, stim.key_of[events[i]]), t++, held < 9);
      held++;
    end
    if (leave == LEAVE_MEET && post_hold && !leave_from_pull)
      stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), rsp_hold_until + meet);

    // CASE REACHED
    while (cyc < t_receive + 4) @(negedge core_clk);
    foreach (events[i]) begin
      packet_c found;
      found = null;
      foreach (ref_model.undecided[j]) if (ref_model.undecided[j].h.msg == events[i]) found = ref_model.undecided[j];
      if (found == null)
        fail($sformatf("bench: %s: message %0d was decided within 4 cycles of the receive of cycle %0d", name, events[i],
                       t_receive));
      watched.push_back(found);
    end
    freeing = watched[0];
    leave_freeing = freeing;
    leave_taking = null;
    if (leave == LEAVE_MEET && !post_hold) begin
      while (!freeing.decided) @(negedge core_clk);
      stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), freeing.t_dec + meet);
    end
    if (leave == LEAVE_MEET && post_hold && leave_from_pull) begin
      while (pull_free_at < rsp_hold_until) @(negedge core_clk);
      stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), pull_free_at + meet);
    end
    if (leave == LEAVE_MEET) watch_header(first_msg, 200, leave_taking);
    drain();
    if (ref_model.has_waiting(bucket))
      fail($sformatf("bench: %s: a receive still waits in bucket %0d", name, bucket));
    queue_reached++;
    seen = "";
    foreach (watched[i]) seen = {seen, $sformatf(", msg %0d accepted %0d decided %0d", watched[i].h.msg, watched[i].t_acc,
                                                watched[i].t_dec)};
    $display("CASE %s: leave %s, receive accepted at cycle %0d into bucket %0d%s", name, leave_text(leave), t_receive,
             bucket, seen);
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a waiting receive leaves the queue"});

  // CLEAN-UP
    clear_bucket(bucket);
    finish_message(first_msg);
    if (hit_msg >= 0) finish_message(hit_msg);
    if (joined_msg >= 0) finish_message(joined_msg);
    foreach (events[i]) if (events[i] != first_msg) finish_message(events[i]);
    if (post_hold) foreach (pulled[i]) finish_message(pulled[i]);
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  function automatic string side_text(int after);
    if (after != 0) return "after";
    return "before";
  endfunction

  function automatic string hit_text(bit hits);
    if (hits) return "hit";
    return "miss";
  endfunction

  function automatic string later_text(int after);
    case (after)
      0: return "none";
      1: return "lowest";
      2: return "highest";
      default: return "both";
    endcase
  endfunction

  function automatic bit queue_pick(int wanted, int n);
    return wanted == -1 || wanted == n;
  endfunction

  // Cases of TC-OV-17 to TC-OV-21: every one (wanted -1), one by number, or none (-2); returns their number
  task automatic queue_cases(int wanted, output int n);
    n = 0;
    // TC-OV-17: the recheck pulls a first packet of the waiting key
    for (int after = 0; after <= 1; after++)
      for (int d = 1; d <= 2; d++)
        if (queue_pick(wanted, n++))
          queue_leave($sformatf("TC-OV-17 %s d=%0d", side_text(after), d), LEAVE_PULL, after, 1, d);
    // TC-OV-18: the recheck takes the way freed by a first packet
    for (int after = 0; after <= 1; after++)
      for (int d = 1; d <= 2; d++)
        if (queue_pick(wanted, n++))
          queue_leave($sformatf("TC-OV-18 %s d=%0d", side_text(after), d), LEAVE_INSERT, after, 1, d);
    // TC-OV-19: the lowest and highest ways freed by first packets before and after the receive
    for (int after = 0; after <= 3; after++)
      for (int hits = 0; hits <= 1; hits++)
        if (queue_pick(wanted, n++))
          queue_leave($sformatf("TC-OV-19 later=%s %s", later_text(after), hit_text(hits)), LEAVE_WAYS, after,
                      hits, 1);
    // TC-OV-20: a receive that joined after a hit leaves by its recheck
    for (int after = 0; after <= 1; after++)
      if (queue_pick(wanted, n++)) queue_leave($sformatf("TC-OV-20 %s", side_text(after)), LEAVE_JOIN, after, 1, 1);
    // TC-OV-21: a first packet of the waiting key takes the recheck in P4 on its way into the freed way
    for (int after = 0; after <= 1; after++)
      for (int hits = 0; hits <= 1; hits++)
        if (queue_pick(wanted, n++))
          queue_leave($sformatf("TC-OV-21 %s %s", side_text(after), hit_text(hits)), LEAVE_MEET, after, hits, 1,
                      after ? 4 : 3);
  endtask

  // One case of TC-OV-17 to TC-OV-21 a run (+case=N); +case=-1 prints the count
  task automatic test_queue();
    int wanted;
    int count;
    set_seed(8'h11);
    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
    queue_cases(-2, count);
    if (wanted < 0) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (wanted >= count) fail($sformatf("bench: no queue case %0d", wanted));
    queue_reached = 0;
    queue_cases(wanted, count);
    if (queue_reached != 1) fail($sformatf("bench: queue case %0d was not reached", wanted));
  endtask

  // OPEN CASES OF THE PIPELINE MODEL
  int open_reached;

  // The header of message m once it is accepted, before it decides
  task automatic watch_header(int m, int limit, output packet_c found);
    int start;
    start = cyc;
    found = null;
    while (found == null) begin
      foreach (ref_model.undecided[i]) if (ref_model.undecided[i].h.msg == m) found = ref_model.undecided[i];
      if (found != null) break;
      if (cyc - start > limit) fail($sformatf("bench: message %0d was not accepted within %0d cycles", m, limit));
      @(negedge core_clk);
    end
  endtask

  // A full bucket has R1 waiting. A receive R3 of another key is accepted early cycles before a first packet H
  // that hits the bucket's oldest receive, so R3 joins R1 in acceptance order, and H admits R1 into the freed way.
  // A first packet S of R1's key follows H's decision by meet cycles and takes R1 on its way into the way, which
  // frees it again, so R3 is admitted (REQ-MT-06). A receive R4 that hits a stored header of the bucket (outcome 0),
  // or a first packet of R3's key (outcome 1), then finds no receive waiting. The case is reached when R3 joined
  // R1, S was accepted 1 to 7 cycles after H and hit R1, so that it may have met R1 on its way into the way, and
  // the reference admitted R3.
  task automatic taken_frees_way(string name, int early, int meet, int outcome);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t joined_key;
    key_t stored_key;
    int stored_msg;
    int freeing_msg;
    int taking_msg;
    int joined_msg;
    int bucket;
    int t0;
    int queued_before;
    int values[COUNTERS];
    packet_c freeing;
    packet_c taking;
    packet_c joined;
    bucket = empty_bucket();

    // STORED HEADER, FULL BUCKET, R1 WAITING
    stored_msg = stim.alloc_msg();
    stored_key = stim.key_in_bucket(bucket);
    stim.key_of[stored_msg] = stored_key;
    stim.send(stim.make_header(stored_msg, CLS_FIRST, 0, 32, 32, stored_key));
    drain();
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (!ref_model.has_waiting(bucket) || ref_model.waiting.size() != 1 || ref_model.ux[bucket].size() != 1)
      fail($sformatf("bench: %s: bucket %0d has no waiting receive and stored header", name, bucket));

    // R3 AND H
    queued_before = ref_model.cnt[CNT_POSTS_QUEUED];
    t0 = cyc + 8;
    joined_key = stim.key_in_bucket(bucket);
    stim.post(joined_key, stim.random_addr(), t0 - early, 1);
    freeing_msg = stim.alloc_msg();
    stim.key_of[freeing_msg] = keys[0];
    stim.send(stim.make_header(freeing_msg, CLS_FIRST, 0, 32, 32, keys[0]), t0, 1);
    watch_header(freeing_msg, 40, freeing);
    while (!freeing.decided) @(negedge core_clk);

    // S TAKES R1
    taking_msg = stim.alloc_msg();
    stim.key_of[taking_msg] = waiting_key;
    stim.send(stim.make_header(taking_msg, CLS_FIRST, 0, 32, 32, waiting_key), freeing.t_dec + meet, 1);
    watch_header(taking_msg, 40, taking);
    drain();

    // CASE REACHED
    if (ref_model.cnt[CNT_POSTS_QUEUED] != queued_before + 1)
      fail($sformatf("bench: %s: the receive of cycle %0d did not join the waiting receive", name, t0 - early));
    if (taking.t_acc - freeing.t_acc < 1 || taking.t_acc - freeing.t_acc > ref_model.meet_window ||
        taking.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s did not hit the admitted receive 1 to 7 cycles after message %0d (%s)", name,
                     taking.text(), freeing_msg, taking.rule));
    if (ref_model.has_waiting(bucket) || ref_model.find_posted(bucket, joined_key.src, joined_key.tag) < 0)
      fail($sformatf("bench: %s: the reference did not admit the joined receive", name));
    if (ref_model.failed) return;
    open_reached++;
    $display("CASE %s: leave taken in P4, receive accepted at cycle %0d into bucket %0d, msg %0d accepted %0d decided %0d, msg %0d accepted %0d decided %0d",
             name, t0 - early, bucket, freeing.h.msg, freeing.t_acc, freeing.t_dec, taking.h.msg, taking.t_acc,
             taking.t_dec);

    // R4 OR A FIRST PACKET OF R3'S KEY
    joined_msg = -1;
    if (outcome == 0) begin
      stim.post(stored_key, stim.random_addr());
      drain();
    end
    else begin
      joined_msg = stim.alloc_msg();
      stim.key_of[joined_msg] = joined_key;
      stim.send(stim.make_header(joined_msg, CLS_FIRST, 0, 32, 32, joined_key));
      watch_header(joined_msg, 40, joined);
      drain();
      if (joined.rule != "MT-02 hit")
        fail($sformatf("bench: %s: %s did not hit the joined receive in the reference (%s)", name, joined.text(),
                       joined.rule));
    end
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a waiting receive leaves the queue"});

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(stored_msg);
    finish_message(taking_msg);
    if (joined_msg >= 0) finish_message(joined_msg);
  endtask

  // A full bucket has R1 and R2 of one key waiting. A first packet X of another key is stored in the bucket, and
  // the waiting receives look up again from the oldest (REQ-MT-06). A first packet S of their key is accepted d
  // cycles after X's decision and stored, so the lookups start again from R1, which pulls S. The pulled data must
  // reach R1's buffer. The case is reached when X and S were stored while R1 and R2 both waited.
  task automatic meet_oldest_first(string name, int d);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t other_key;
    int other_msg;
    int first_msg;
    int bucket;
    int values[COUNTERS];
    int waited;
    int t_younger;
    packet_c other;
    packet_c first;
    bucket = empty_bucket();

    // FULL BUCKET, R1 AND R2 WAITING
    for (int i = 0; i < PT_WAYS; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != 2 || ref_model.waiting[0].bucket != bucket || ref_model.waiting[1].bucket != bucket)
      fail($sformatf("bench: %s: %0d receives wait, not two of bucket %0d", name, ref_model.waiting.size(), bucket));
    t_younger = ref_model.waiting[1].t_acc;

    // X, THEN S
    other_msg = stim.alloc_msg();
    other_key = stim.key_in_bucket(bucket);
    stim.key_of[other_msg] = other_key;
    stim.send(stim.make_header(other_msg, CLS_FIRST, 0, 32, 32, other_key), cyc + 8, 1);
    watch_header(other_msg, 40, other);
    while (!other.decided) @(negedge core_clk);
    first_msg = stim.alloc_msg();
    stim.key_of[first_msg] = waiting_key;
    stim.send(stim.make_header(first_msg, CLS_FIRST, 0, 32, 32, waiting_key), other.t_dec + d, 1);
    watch_header(first_msg, 40, first);
    // both receives of the key wait while the reference judges S
    waited = 0;
    while (!ref_model.failed && first.rule == "") begin
      waited = ref_model.waiting.size();
      @(negedge core_clk);
    end
    drain();

    // CASE REACHED
    if (other.rule != "MT-03 miss, stored" || first.rule != "MT-03 miss, stored" || waited != 2)
      fail($sformatf("bench: %s: %s (%s) and %s (%s) were not both stored with two receives waiting", name,
                     other.text(), other.rule, first.text(), first.rule));
    if (ref_model.failed) return;
    open_reached++;
    $display("CASE %s: leave recheck pulls, receive accepted at cycle %0d into bucket %0d, msg %0d accepted %0d decided %0d, msg %0d accepted %0d decided %0d",
             name, t_younger, bucket, other.h.msg, other.t_acc,
             other.t_dec, first.h.msg, first.t_acc, first.t_dec);
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a waiting receive leaves the queue"});

    // PULLED DATA INTO R1'S BUFFER
    finish_message(first_msg);

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(other_msg);
  endtask

  // Cases of TC-OV-22 and TC-OV-23, numbered as queue_cases numbers its own
  task automatic open_cases(int wanted, output int n);
    string outcome_text[2] = '{"count", "placement"};
    n = 0;
    // TC-OV-22: a first packet takes a waiting receive in P4 beside a receive that joined it
    for (int outcome = 0; outcome <= 1; outcome++)
      for (int early = 0; early <= 2; early++)
        if (queue_pick(wanted, n++))
          taken_frees_way($sformatf("TC-OV-22 %s early=%0d", outcome_text[outcome], early), early, 3, outcome);
    // TC-OV-23: a first packet of two waiting receives' key stored while they look up again
    for (int d = 2; d <= 11; d++)
      if (queue_pick(wanted, n++)) meet_oldest_first($sformatf("TC-OV-23 d=%0d", d), d);
  endtask

  // One case of TC-OV-22 and TC-OV-23 a run (+case=N); +case=-1 prints the count
  task automatic test_queue_open();
    int wanted;
    int count;
    set_seed(8'h11);
    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
    open_cases(-2, count);
    if (wanted < 0) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (wanted >= count) fail($sformatf("bench: no open queue case %0d", wanted));
    open_reached = 0;
    open_cases(wanted, count);
    if (open_reached != 1) fail($sformatf("bench: open queue case %0d was not reached", wanted));
  endtask

  // Receives that pull stored headers of other buckets, offered back to back beside filler headers, with one
  // receive waiting or none; prints the cycles from the first acceptance to the last
  task automatic post_rate(bit waiting, int count);
    key_t keys[PT_WAYS];
    int msgs[$];
    int bucket;
    int first;
    int start;
    string state;
    bucket = empty_bucket();
    if (waiting) begin
      for (int i = 0; i < PT_WAYS; i++) begin
        keys[i] = stim.key_in_bucket(bucket);
        stim.post(keys[i], stim.random_addr());
      end
      drain();
      stim.post(stim.key_in_bucket(bucket), stim.random_addr());
      drain();
      if (!ref_model.has_waiting(bucket)) fail("bench: post rate: no receive waits");
    end
    for (int i = 0; i < count; i++) begin
      msgs.push_back(stim.alloc_msg());
      stim.key_of[msgs[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, 32, 32, stim.key_of[msgs[i]]));
    end
    drain();
    for (int i = 0; i < count + 16; i++) stim.send(stim.filler_header());
    wait_cycles(4);
    foreach (msgs[i]) stim.post(stim.key_of[msgs[i]], stim.random_addr());
    start = posts_taken;
    first = -1;
    while (posts_taken < start + count) begin
      @(negedge core_clk);
      if (first < 0 && posts_taken > start) first = cyc;
    end
    state = "queue empty";
    if (waiting) state = "one receive waiting";
    $display("RATE %s: %0d receives accepted in %0d cycles (%0.3f a cycle)", state, count, cyc - first + 1,
             real'(count) / real'(cyc - first + 1));
    drain();
  endtask

  // Post rate with the queue empty and with a receive waiting (+case=0, 1)
  task automatic test_post_rate();
    int wanted;
    set_seed(8'h11);
    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
    post_rate(wanted != 0, 32);
  endtask

  // Take the receives that earlier cases left in the posted table, one a bucket and round, before TC-MT-08 fills
  // every bucket. A leftover sends one of its receives to the overflow queue, and that receive's pull on re-entry
  // frees an unexpected way in a cycle the specification leaves open, which the stores that follow would race.
  task automatic empty_posted_table();
    bit found;
    do begin
      found = 0;
      for (int b = 0; b < BUCKETS; b++) if (ref_model.ptab[b].size() > 0) begin
        key_t key;
        key.src = ref_model.ptab[b][0].src;
        key.tag = ref_model.ptab[b][0].tag;
        void'(sweep_first(key));
        found = 1;
      end
      drain();
    end while (found);
    if (ref_model.waiting.size() > 0) fail("bench: receives still wait in the overflow queue with the posted table empty");
    for (int b = 0; b < BUCKETS; b++)
      if (ref_model.ux[b].size() > 0) fail($sformatf("bench: bucket %0d holds a stored header before TC-MT-08", b));
  endtask

  task automatic test_tables();
    key_t key;
    key_t keys[PT_WAYS];
    int msgs[PT_WAYS + 2];
    int t0;
    int b;
    set_seed(8'hA7);
    stim.fresh_bucket = 3;

    // TC-MT-01: same-bucket back-to-back hits, one key and one key a way, then a header that misses
    key = stim.key_in_bucket(stim.next_bucket());
    for (int i = 0; i < PT_WAYS; i++) stim.post(key, stim.random_addr());
    drain();
    t0 = cyc + 6;
    for (int i = 0; i <= PT_WAYS; i++) begin
      msgs[i] = stim.alloc_msg();
      stim.key_of[msgs[i]] = key;
      stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, 32, 32, key), t0 + i, 1);
    end
    drain();
    finish_message(msgs[PT_WAYS]);
    keys[0] = stim.key_in_bucket(stim.next_bucket());
    for (int i = 1; i < PT_WAYS; i++) keys[i] = stim.other_key(keys[0]);
    for (int i = 0; i < PT_WAYS; i++) stim.post(keys[i], stim.random_addr());
    drain();
    t0 = cyc + 6;
    for (int i = 0; i < PT_WAYS; i++) begin
      msgs[i] = stim.alloc_msg();
      stim.key_of[msgs[i]] = keys[PT_WAYS - 1 - i];
      stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, 64, 64, keys[PT_WAYS - 1 - i]), t0 + i, 1);
    end
    msgs[PT_WAYS] = stim.alloc_msg();
    stim.key_of[msgs[PT_WAYS]] = keys[1];
    stim.send(stim.make_header(msgs[PT_WAYS], CLS_FIRST, 0, 64, 64, keys[1]), t0 + PT_WAYS, 1);
    drain();
    finish_message(msgs[PT_WAYS]);

    // TC-MT-02 (DR-01): every pair of table updates, one key and one bucket, distances 0 to 3
    for (int pair = PAIR_POST_HDR; pair <= PAIR_HIT_HIT; pair++)
      for (int same = 0; same < 2; same++)
        for (int distance = (pair == PAIR_POST_HDR) ? 0 : 1; distance <= 3; distance++) pair_case(pair, same, distance);

    // TC-MT-03 (DR-03): a miss followed by a post 0 to 3 operations later
    for (int kind = 0; kind < 3; kind++)
      for (int distance = 0; distance <= 3; distance++) miss_then_post(distance, kind);

    // TC-MT-04: post then post into a bucket with one free way
    key = stim.key_in_bucket(stim.next_bucket());
    for (int i = 0; i < PT_WAYS - 1; i++) stim.post(key, stim.random_addr());
    drain();
    t0 = cyc + 6;
    stim.post(key, stim.random_addr(), t0, 1);
    stim.post(key, stim.random_addr(), t0 + 1, 1);
    drain();
    for (int i = 0; i <= PT_WAYS; i++) begin
      msgs[i] = stim.alloc_msg();
      stim.key_of[msgs[i]] = key;
      stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, 32, 32, key));
      drain();
    end

    // TC-MT-07: a hit frees a way of a full bucket; a post 1 to 3 cycles later is inserted, not queued
    for (int d = 1; d <= 3; d++) begin
      b = stim.next_bucket();
      for (int i = 0; i < PT_WAYS; i++) begin
        keys[i] = stim.key_in_bucket(b);
        stim.post(keys[i], stim.random_addr());
      end
      drain();
      msgs[0] = stim.alloc_msg();
      stim.key_of[msgs[0]] = keys[0];
      key = stim.key_in_bucket(b);
      t0 = cyc + 6;
      stim.send(stim.make_header(msgs[0], CLS_FIRST, 0, 32, 32, keys[0]), t0, 1);
      stim.post(key, stim.random_addr(), t0 + d, 1);
      drain();
      keys[0] = key;
      for (int i = 0; i < PT_WAYS; i++) begin
        msgs[i] = stim.alloc_msg();
        stim.key_of[msgs[i]] = keys[i];
        stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, 32, 32, keys[i]));
      end
      drain();
    end

    // TC-MT-07: a hit and a post of another key in one bucket with a free way, both orders, distances 0 to 6
    for (int d = -6; d <= 6; d++) begin
      b = stim.next_bucket();
      keys[0] = stim.key_in_bucket(b);
      keys[1] = stim.key_in_bucket(b);
      stim.post(keys[0], stim.random_addr());
      drain();
      msgs[0] = stim.alloc_msg();
      stim.key_of[msgs[0]] = keys[0];
      t0 = cyc + 8;
      stim.send(stim.make_header(msgs[0], CLS_FIRST, 0, 32, 32, keys[0]), t0, 1);
      stim.post(keys[1], stim.random_addr(), t0 + d, 1);
      drain();
      msgs[1] = stim.alloc_msg();
      stim.key_of[msgs[1]] = keys[1];
      stim.send(stim.make_header(msgs[1], CLS_FIRST, 0, 32, 32, keys[1]));
      drain();
    end

    // TC-MT-05 (REQ-MT-08): stores racing lookups while posts stream every cycle
    t0 = cyc + 8;
    for (int i = 0; i < 14; i++) stim.post_key(stim.random_key(), t0 + i);
    for (int i = 0; i < 3; i++) begin
      msgs[i] = stim.alloc_msg();
      keys[i] = stim.key_in_bucket(stim.next_bucket());
      stim.key_of[msgs[i]] = keys[i];
      stim.send(stim.make_header(msgs[i], CLS_FIRST, 0, 48, 48, keys[i]), t0 + 2 + i);
    end
    stim.post(keys[2], stim.random_addr(), t0 + 14);
    stim.post(keys[0], stim.random_addr(), t0 + 15);
    stim.post(keys[1], stim.random_addr(), t0 + 16);
    drain();
    for (int i = 0; i < 3; i++) finish_message(msgs[i]);
    for (int d = 1; d <= 3; d++) begin
      // the post follows its header's store at distance d while other posts insert
      t0 = cyc + 8;
      for (int i = 0; i < 6; i++) stim.post_key(stim.random_key(), t0 + i);
      msgs[0] = stim.alloc_msg();
      keys[0] = stim.key_in_bucket(stim.next_bucket());
      stim.key_of[msgs[0]] = keys[0];
      stim.send(stim.make_header(msgs[0], CLS_FIRST, 0, 48, 48, keys[0]), t0 + 1);
      stim.post(keys[0], stim.random_addr(), t0 + 6 + d);
      drain();
      finish_message(msgs[0]);
    end

    empty_posted_table();

    // TC-MT-08: every bucket in turn: valid bits, posting order over reused ways, a clear and an insert in one
    // cycle in one bucket and in two, stores, a refusal, pulls; every bucket is filled to all its ways
    for (int batch = 0; batch < BUCKETS / 8; batch++) begin
      key_t kk[8];
      key_t kq[8];
      key_t kx[8];
      key_t ky[8];
      key_t kz[8];
      int mx[8];
      int my[8];
      int extra;
      for (int j = 0; j < 8; j++) begin
        kk[j] = stim.key_in_bucket(8 * batch + j);
        for (int i = 0; i < PT_WAYS; i++) stim.post(kk[j], stim.random_addr());
      end
      drain();
      for (int j = 0; j < 8; j++) sweep_hits(kk[j], 2);
      drain();
      // a receive of another key whose insert meets the clear of a hit in its bucket
      t0 = cyc + 8;
      for (int n = 0; n < 8; n++) begin
        int j;
        int m;
        j = (n + 1) % 8;
        kq[j] = stim.other_key(kk[j]);
        stim.post_key(kq[j], t0 + 10 * n, 1);
        m = stim.alloc_msg();
        stim.key_of[m] = kk[j];
        stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, kk[j]), t0 + 10 * n + 2, 1);
        stim.post(kk[j], stim.random_addr(), t0 + 10 * n + 4, 1);
      end
      drain();
      for (int j = 0; j < 8; j++) begin
        sweep_hits(kk[j], PT_WAYS - 2);
        sweep_hits(kq[j], 1);
      end
      for (int j = 0; j < 8; j++) begin
        kx[j] = stim.other_key(kk[j]);
        ky[j] = kx[j];
        kz[j] = stim.other_key(kk[j]);
        mx[j] = sweep_first(kx[j]);
        my[j] = sweep_first(ky[j]);
        void'(sweep_first(kz[j]));
      end
      drain();
      // the older stored header of the key is pulled first, after stores in the next buckets and one into way 0
      // of a bucket of the next batch, which must leave the arrival order of these buckets alone
      extra = sweep_first(stim.key_in_bucket((8 * batch + 8) % BUCKETS));
      drain();
      for (int j = 0; j < 8; j++) begin
        stim.post_key(kx[j]);
        stim.post_key(kx[j]);
      end
      stim.advance_message(extra);
      drain();
      for (int j = 0; j < 8; j++) begin
        stim.advance_message(mx[j]);
        stim.advance_message(my[j]);
      end
      stim.advance_message(extra);
      drain();
      // an insert into one bucket in the cycle of a clear in another: buckets 0-3 take inserts first, 4-7 then
      begin
        key_t ka[8][PT_WAYS + 1];
        for (int j = 0; j < 8; j++) for (int w = 0; w <= PT_WAYS; w++) ka[j][w] = stim.key_in_bucket(8 * batch + j);
        for (int j = 0; j < 8; j++) for (int w = 0; w < (j < 4 ? PT_WAYS - 1 : PT_WAYS); w++) stim.post_key(ka[j][w]);
        drain();
        for (int round = 0; round < 2; round++) begin
          t0 = cyc + 8;
          for (int n = 0; n < 4; n++) begin
            int insert_bucket;
            int clear_bucket;
            int m;
            insert_bucket = round == 0 ? n : n + 4;
            clear_bucket = round == 0 ? n + 4 : n;
            stim.post_key(ka[insert_bucket][round == 0 ? PT_WAYS - 1 : PT_WAYS], t0 + 10 * n, 1);
            m = sweep_first(ka[clear_bucket][round == 0 ? 1 : 2]);
            stim.hdr_q[stim.hdr_q.size() - 1].at = t0 + 10 * n + 2;
            stim.hdr_q[stim.hdr_q.size() - 1].exact = 1;
          end
          drain();
        end
        for (int j = 0; j < 8; j++) for (int w = 0; w <= PT_WAYS; w++)
          if (ref_model.find_posted(8 * batch + j, ka[j][w].src, ka[j][w].tag) >= 0) void'(sweep_first(ka[j][w]));
        drain();
      end
    end

    // TC-MT-09 (REQ-MT-08, REQ-RG-06): receives on their way into the overflow queue and to a free way meet a
    // header with their key accepted in their cycle; each counts as a pull and not as queued
    meeting_counts(1, 0, 0, 1);
    meeting_counts(1, 12, 1, 1);
    meeting_counts(0, 0, 0, 1);

    // TC-MT-10: an insert while pulled data waits in C3 for the pull of a receive accepted with it
    for (int early = 4; early <= 10; early += 2) insert_during_pull_wait(early);

    // TC-MT-11 (REQ-RG-06, REQ-MT-06): a first packet that frees a way of a full bucket stands in the header lane
    // behind misses that fill the restart queue; a receive of the bucket accepted 1 to 3 cycles later is inserted
    // and not counted, with the header held in C3, C2 or C1, for one cycle or for many
    for (int misses = 4; misses <= 8; misses++)
      for (int d = 1; d <= 3; d++) begin
        receive_behind_held_header("TC-MT-11", BEHIND_HIT, misses, 100, d);
        receive_behind_held_header("TC-MT-11", BEHIND_HIT, misses, misses + 2 + d, d);
      end

    // TC-MT-11: a first packet of the receive's key accepted 8 to 10 cycles after it, while the header that frees
    // the way still stands, hits the receive's entry
    for (int late = 8; late <= 10; late++) receive_behind_held_header("TC-MT-11", BEHIND_HIT, 6, 100, 1, late);

    // TC-MT-12 (REQ-MT-09): the header that frees the way waits behind pulled data that waits in C3 for the pull
    // of a receive accepted with it
    for (int misses = 0; misses <= 5; misses += 5)
      for (int d = 1; d <= 4; d++) receive_behind_held_header("TC-MT-12", BEHIND_PULL_WAIT, misses, 100, d);

    // TC-MT-13: the header ahead is a later packet of a placing message of the bucket, which frees no way; the
    // receive is queued and counted
    for (int d = 1; d <= 3; d++) receive_behind_held_header("TC-MT-13", BEHIND_LATER, 5, 100, d);
    $display("REACHED TC-MT-11 to TC-MT-13: %0d receives accepted behind an undecided header of their bucket",
             behind_reached);
    if (behind_reached != 44) fail("bench: TC-MT-11 to TC-MT-13 did not reach all 44 cases");

    // TC-MT-14 (REQ-RG-06, REQ-MT-06): a receive waits for room; a first packet of its key and then a header that
    // frees a way stand behind misses that fill the restart queue, and a receive of another key accepted 1 to 3
    // cycles after the header finds nothing waiting and room in acceptance order, so it is inserted and not counted
    join_reached = 0;
    for (int misses = 6; misses <= 8; misses++)
      for (int d = 1; d <= 3; d++)
        receive_joining_waiting($sformatf("TC-MT-14 misses=%0d d=%0d", misses, d), JOIN_RESTART, ORDER_PLAIN, misses, d);

    // TC-MT-14: a first packet of the receive's key 30 to 70 cycles after it, while the two headers still stand, hits
    // the receive's entry or meets it. It comes later than the stimulus race of the waiting receive's pull.
    for (int late = 30; late <= 70; late += 20)
      receive_joining_waiting($sformatf("TC-MT-14 misses=6 d=1 late=%0d", late), JOIN_RESTART, ORDER_PLAIN, 6, 1, late);

    // TC-MT-15 (REQ-MT-09): the two headers behind pulled data that waits in C3 for its receive, which stands
    // behind a full pull queue
    for (int d = 1; d <= 3; d++)
      receive_joining_waiting($sformatf("TC-MT-15 d=%0d", d), JOIN_PULL_WAIT, ORDER_PLAIN, 0, d);

    // TC-MT-16: the two headers behind duplicates that fill the ACK queue
    for (int d = 1; d <= 3; d++)
      receive_joining_waiting($sformatf("TC-MT-16 duplicates=10 d=%0d", d), JOIN_ACK, ORDER_PLAIN, 10, d);

    // TC-MT-17 (REQ-RS-04): the two headers behind a first packet of a pulling message whose repeated PULL waits for
    // room in a full pull queue
    for (int d = 1; d <= 3; d++)
      receive_joining_waiting($sformatf("TC-MT-17 d=%0d", d), JOIN_PULL_AGAIN, ORDER_PLAIN, 1, d);

    // TC-MT-18: the header that frees the way is ahead of the first packet, so the waiting receive takes the way.
    // With the first packet ahead of the receive it takes that receive's entry, and the receive is inserted and not
    // counted; with the first packet behind the receive, the receive is queued and counted
    for (int misses = 6; misses <= 8; misses++)
      for (int d = 1; d <= 3; d++) begin
        receive_joining_waiting($sformatf("TC-MT-18 misses=%0d d=%0d", misses, d), JOIN_RESTART, ORDER_AFTER, misses, d);
        receive_joining_waiting($sformatf("TC-MT-18 misses=%0d d=%0d first packet after the receive", misses, d),
                                JOIN_RESTART, ORDER_AFTER_RECEIVE, misses, d);
      end

    // TC-MT-19: the header behind the first packet is a later packet of a placing message of the bucket, which frees
    // no way, so the receive is queued and counted
    for (int misses = 6; misses <= 8; misses++)
      receive_joining_waiting($sformatf("TC-MT-19 misses=%0d d=1", misses), JOIN_RESTART, ORDER_LATER, misses, 1);
    $display("REACHED TC-MT-14 to TC-MT-19: %0d receives behind an undecided first packet of a waiting key", join_reached);
    if (join_reached != 42) fail("bench: TC-MT-14 to TC-MT-19 did not reach all 42 cases");

    // TC-MT-20 (REQ-RG-06): as TC-MT-11 with nine misses, so that the header that frees the way is in the header
    // skid buffer when the receive decides
    behind_reached = 0;
    for (int d = 1; d <= 3; d++) receive_behind_held_header($sformatf("TC-MT-20 misses=9 d=%0d", d), BEHIND_HIT, 9, 100, d);
    $display("REACHED TC-MT-20: %0d receives accepted behind an undecided header of their bucket", behind_reached);
    if (behind_reached != 3) fail("bench: TC-MT-20 did not reach all 3 cases");

    // TC-MT-21 (REQ-PI-01, REQ-RG-06): a receive joins a waiting receive while a younger header of its bucket stands
    // in C2, from both skid buffer entries and at both values of bit 4 of that header's count; receives of other
    // buckets behind it keep their cycles
    join_reached = 0;
    for (int entry = 0; entry <= 1; entry++)
      for (int upper = 0; upper <= 1; upper++)
        join_before_younger_header($sformatf("TC-MT-21 entry=%0d bit4=%0d", entry, upper), upper, entry, 1);
    $display("REACHED TC-MT-21: %0d receives joining beside a younger header of their bucket", join_reached);
    if (join_reached != 4) fail("bench: TC-MT-21 did not reach all 4 cases");

    // TC-MT-06: a header every cycle across many buckets, hits and misses mixed
    for (int i = 0; i < 40; i++) stim.post_key(stim.random_key());
    drain();
    for (int i = 0; i < 20; i++) begin
      msgs[0] = stim.alloc_msg();
      stim.key_of[msgs[0]] = stim.random_key();
      stim.send(stim.make_header(msgs[0], CLS_FIRST, 0, 16, 16, stim.key_of[msgs[0]]));
    end
    drain();
    for (int m = 0; m < MESSAGES; m++) if (m != stim.filler_msg) finish_message(m);
  endtask

  // TC-OV-42: both unexpected ways of a bucket hold stored first packets of K0 (way 0) and K1, and responses are
  // held while five receives of first packets stored elsewhere fill the pull queue. A receive R of K0 at t waits in
  // P4, the first packet of a pulling message P sent again at t + 2 puts its PULL in the header lane's register,
  // and a first packet N of a new key of the bucket at t + 4 stands in C3. When responses go, R pulls K0 first and
  // N decides only after the register's PULL has left, some cycles after that pull, so it must find way 0 free and
  // be stored with RESTART-WAIT.
  task automatic store_behind_waiting_pull(string name);
    key_t stored_keys[2];
    key_t again_key;
    int stored_msgs[2];
    int fillers[5];
    int buckets[3];
    int again_msg;
    int new_msg;
    int bucket;
    int t;
    int start;
    packet_c again;
    packet_c late;

    // FULL UNEXPECTED BUCKET, FIVE STORED FIRST PACKETS, P PULLING
    bucket = empty_bucket();
    foreach (stored_keys[i]) begin
      stored_keys[i] = stim.key_in_bucket(bucket);
      send_first(stored_keys[i], 0, stored_msgs[i]);
      drain();
    end
    foreach (buckets[i]) buckets[i] = empty_bucket();
    foreach (fillers[i]) send_first(stim.key_in_bucket(buckets[i % 3]), 0, fillers[i]);
    drain();
    again_key = stim.key_in_bucket(empty_bucket());
    send_first(again_key, 0, again_msg);
    drain();
    stim.post(again_key, stim.random_addr());
    drain();
    if (ref_model.ux[bucket].size() != UX_WAYS)
      fail($sformatf("bench: %s: unexpected bucket %0d is not full", name, bucket));
    if (ref_model.msgs[again_msg].state != ST_PULLING) fail($sformatf("bench: %s: P is not pulling", name));

    // HELD RESPONSES, FIVE RECEIVES, R, P AGAIN, N
    t = cyc + 16;
    rsp_hold_until = t + 100000;
    foreach (fillers[i]) stim.post(stim.key_of[fillers[i]], stim.random_addr(), t - 5 + i, 1);
    stim.post(stored_keys[0], stim.random_addr(), t, 1);
    stim.send(stim.make_header(again_msg, CLS_FIRST, 0, 32, 32, again_key), t + 2, 1);
    send_first(stim.key_in_bucket(bucket), t + 4, new_msg);
    restart_sent_at[new_msg] = -1;
    watch_header(again_msg, 40, again);
    watch_header(new_msg, 40, late);
    while (cyc < t + 30) @(negedge core_clk);
    if (late.decided || !again.decided)
      fail($sformatf("bench: %s: %s did not decide, or %s decided, while the responses were held", name,
                     again.text(), late.text()));
    rsp_hold_until = cyc + 1;
    start = cyc;
    while (restart_sent_at[new_msg] < 0 && cyc - start < 200) @(negedge core_clk);
    if (restart_sent_at[new_msg] < 0) fail($sformatf("%s: no restart response for %s", name, late.text()));
    if (restart_sent_kind[new_msg] != KIND_WAIT)
      fail($sformatf("%s: %s was refused at cycle %0d, though the receive of cycle %0d had pulled way 0 before it decided",
                     name, late.text(), restart_sent_at[new_msg], t));
    drain();

    // CASE REACHED
    if (again.t_acc != t + 2 || again.rule != "RS-04 pulling, first packet again, PULL again")
      fail($sformatf("bench: %s: %s did not come at cycle %0d, or did not send its PULL again (%s)", name,
                     again.text(), t + 2, again.rule));
    if (late.t_acc != t + 4 || late.t_dec <= t + 30 || late.rule != "MT-03 miss, stored")
      fail($sformatf("bench: %s: %s did not come at cycle %0d and decide after the hold, or was not stored (%s)",
                     name, late.text(), t + 4, late.rule));
    if (ref_model.msgs[stored_msgs[0]].state != ST_PULLING)
      fail($sformatf("bench: %s: the receive did not pull message %0d", name, stored_msgs[0]));
    if (ref_model.failed) return;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d%s%s", name, t, bucket, decided_text(again),
             decided_text(late));
    check_counters({name, " after a store behind a waiting PULL"});

    // CLEAN-UP
    clear_bucket(bucket);
    foreach (fillers[i]) finish_message(fillers[i]);
    foreach (stored_msgs[i]) finish_message(stored_msgs[i]);
    finish_message(again_msg);
    finish_message(new_msg);
  endtask

  // TC-OV-46: way 0 of a bucket holds a stored first packet of K0 and way 1 is free. Responses are held while five
  // receives of first packets stored elsewhere fill the pull queue, so a receive R of K0 at t waits in P4 for room.
  // A first packet H1 of a new key of the bucket at t + 2 is stored, and a first packet H2 of another new key
  // follows H1 by gap cycles and stands in C3 for R's pull, since the bucket is full. Responses are released resume
  // cycles after H1, so R's pull frees way 0 about the cycle in which H1 is stored, and H2 must then find way 0
  // free and be stored. The case is reached when R pulled K0 and both first packets were stored.
  task automatic store_beside_pull(string name, int resume, int gap);
    key_t stored_key;
    int stored_msg;
    int first_msgs[2];
    int fillers[5];
    int buckets[3];
    int bucket;
    int t;
    packet_c firsts[2];

    // WAY 0 STORED, FIVE STORED FIRST PACKETS ELSEWHERE
    bucket = empty_bucket();
    stored_key = stim.key_in_bucket(bucket);
    send_first(stored_key, 0, stored_msg);
    foreach (buckets[i]) buckets[i] = empty_bucket();
    foreach (fillers[i]) send_first(stim.key_in_bucket(buckets[i % 3]), 0, fillers[i]);
    drain();

    // HELD RESPONSES, FIVE RECEIVES, R, H1, H2
    t = cyc + 16;
    rsp_hold_until = t + 2 + resume;
    foreach (fillers[i]) stim.post(stim.key_of[fillers[i]], stim.random_addr(), t - 5 + i, 1);
    stim.post(stored_key, stim.random_addr(), t, 1);
    send_first(stim.key_in_bucket(bucket), t + 2, first_msgs[0]);
    send_first(stim.key_in_bucket(bucket), t + 2 + gap, first_msgs[1]);
    watch_header(first_msgs[0], 40, firsts[0]);
    watch_header(first_msgs[1], 40, firsts[1]);
    drain();

    // CASE REACHED
    if (firsts[0].t_acc != t + 2 || firsts[1].t_acc != t + 2 + gap)
      fail($sformatf("bench: %s: %s or %s did not come at cycles %0d and %0d", name, firsts[0].text(),
                     firsts[1].text(), t + 2, t + 2 + gap));
    foreach (firsts[i])
      if (firsts[i].rule != "MT-03 miss, stored")
        fail($sformatf("%s: %s was not stored (%s) beside the receive of cycle %0d that pulled way 0", name,
                       firsts[i].text(), firsts[i].rule, t));
    if (ref_model.msgs[stored_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: the receive did not pull message %0d", name, stored_msg));
    if (ref_model.failed) return;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d, responses from cycle %0d%s%s", name, t, bucket,
             t + 2 + resume, decided_text(firsts[0]), decided_text(firsts[1]));
    check_counters({name, " after a store beside a held pull"});

    // CLEAN-UP
    foreach (fillers[i]) finish_message(fillers[i]);
    finish_message(stored_msg);
    foreach (first_msgs[i]) finish_message(first_msgs[i]);
  endtask

  // TC-OV-47: a full bucket has a waiting receive in every place of the overflow queue, each of its own key. For
  // each place in turn, a first packet of that receive's key is stored, so the receive pulls it at its store
  // (REQ-MT-06), and the message's pulled data follows it by one cycle and must be placed. The case is reached when
  // the queue was full, every first packet was stored and every pulled data packet was judged inside the window.
  task automatic store_pull_every_place(string name);
    key_t keys[PT_WAYS];
    key_t waiting_keys[OVERFLOW_DEPTH];
    int first_msgs[OVERFLOW_DEPTH];
    int late_msg;
    int bucket;
    int t;
    packet_c first;
    packet_c late;

    // FULL BUCKET, FULL QUEUE
    bucket = empty_bucket();
    if (ref_model.waiting.size() != 0) fail($sformatf("bench: %s: receives wait before the case", name));
    fill_bucket(bucket, PT_WAYS, keys);
    foreach (waiting_keys[i]) begin
      waiting_keys[i] = stim.key_in_bucket(bucket);
      stim.post(waiting_keys[i], stim.random_addr());
    end
    drain();
    if (ref_model.waiting.size() != OVERFLOW_DEPTH)
      fail($sformatf("bench: %s: %0d receives wait, not %0d", name, ref_model.waiting.size(), OVERFLOW_DEPTH));

    // A STORE PULL FROM EACH PLACE
    foreach (waiting_keys[i]) begin
      t = cyc + 8;
      send_first(waiting_keys[i], t, first_msgs[i]);
      send_late(LATE_PULLED, first_msgs[i], waiting_keys[i], bucket, t + 1, late_msg);
      watch_header(first_msgs[i], 40, first);
      watch_later(first_msgs[i], first, 40, late);
      drain();
      if (first.t_acc != t || late.t_acc != t + 1)
        fail($sformatf("bench: %s: %s or %s did not come at cycles %0d and %0d", name, first.text(), late.text(), t,
                       t + 1));
      if (first.rule != "MT-03 miss, stored")
        fail($sformatf("%s: %s was not stored for waiting receive %0d to pull (%s)", name, first.text(), i,
                       first.rule));
      if (late.rule != late_rule(LATE_PULLED))
        fail($sformatf("%s: %s, pulled data of the store that waiting receive %0d pulls, was judged %s", name,
                       late.text(), i, late.rule));
      if (ref_model.failed) return;
    end
    if (ref_model.waiting.size() != 0)
      fail($sformatf("bench: %s: %0d receives still wait", name, ref_model.waiting.size()));
    $display("CASE %s: %0d waiting receives of bucket %0d pulled at their stores", name, OVERFLOW_DEPTH, bucket);
    check_counters({name, " after store pulls from every place"});

    // CLEAN-UP
    clear_bucket(bucket);
    foreach (first_msgs[i]) finish_message(first_msgs[i]);
  endtask

  // TC-OV-44: eight receives wait behind their full bucket W, the oldest (W0) with a key of its own, and bucket Y
  // has one free way. Receives A and B of Y come back to back. A takes the last way, so B needs a ninth place and
  // must be held for room, although Y still shows a free way while A is on its way to P4. A first packet of B's key
  // during the hold is stored, and a first packet that frees a way of W, 50 cycles after A, admits W0 and ends the
  // hold. B may pull its stored header only then, and a first packet of W0's key after that must hit W0's entry.
  task automatic room_behind_new_receive(string name);
    key_t full_keys[PT_WAYS];
    key_t side_keys[PT_WAYS];
    key_t oldest_key;
    key_t waiting_key;
    key_t ahead_key;
    key_t held_key;
    int waiting_bucket;
    int side_bucket;
    int held_msg;
    int freeing_msg;
    int oldest_msg;
    int taken;
    int t0;
    packet_c held_first;
    packet_c freeing;
    packet_c oldest_first;

    // FULL QUEUE, ONE FREE WAY IN Y
    if (ref_model.waiting.size() != 0)
      fail($sformatf("bench: %s: %0d receives already wait", name, ref_model.waiting.size()));
    waiting_bucket = empty_bucket();
    fill_bucket(waiting_bucket, PT_WAYS, full_keys);
    oldest_key = stim.key_in_bucket(waiting_bucket);
    waiting_key = stim.key_in_bucket(waiting_bucket);
    stim.post(oldest_key, stim.random_addr());
    for (int i = 1; i < OVERFLOW_DEPTH; i++) stim.post(waiting_key, stim.random_addr());
    side_bucket = empty_bucket();
    fill_bucket(side_bucket, PT_WAYS - 1, side_keys);
    if (ref_model.waiting.size() != OVERFLOW_DEPTH || ref_model.waiting[0].tag != oldest_key.tag ||
        ref_model.ptab[side_bucket].size() != PT_WAYS - 1)
      fail($sformatf("bench: %s: the queue is not full behind W0, or bucket %0d has no single free way", name,
                     side_bucket));

    // A AND B, B'S KEY DURING THE HOLD, THE FREEING HEADER
    t0 = cyc + 8;
    ahead_key = stim.key_in_bucket(side_bucket);
    held_key = stim.key_in_bucket(side_bucket);
    stim.post(ahead_key, stim.random_addr(), t0, 1);
    stim.post(held_key, stim.random_addr(), t0 + 1, 1);
    send_first(held_key, t0 + 30, held_msg);
    send_first(full_keys[0], t0 + 50, freeing_msg);
    pull_sent_at[held_msg] = -1;
    taken = posts_taken;
    while (cyc < t0 + 3) @(negedge core_clk);
    if (posts_taken != taken + 2)
      fail($sformatf("REQ-PI-01: %s: A and B were not both accepted at cycles %0d and %0d", name, t0, t0 + 1));
    if (ref_model.held_uid.size() != 1 || ref_model.find_posted(side_bucket, ahead_key.src, ahead_key.tag) < 0)
      fail($sformatf("bench: %s: A was not inserted, or B was not held for room", name));
    watch_header(held_msg, 40, held_first);
    watch_header(freeing_msg, 40, freeing);
    drain();
    if (held_first.rule != "MT-03 miss, stored" || freeing.rule != "MT-02 hit" || freeing.t_acc != t0 + 50)
      fail($sformatf("bench: %s: %s (%s) was not stored, or %s (%s) did not free a way as planned", name,
                     held_first.text(), held_first.rule, freeing.text(), freeing.rule));
    if (pull_sent_at[held_msg] <= freeing.t_dec)
      fail($sformatf("%s: the PULL of %s left at cycle %0d, before the decision at cycle %0d that made room for B",
                     name, held_first.text(), pull_sent_at[held_msg], freeing.t_dec));

    // W0'S KEY
    send_first(oldest_key, 0, oldest_msg);
    watch_header(oldest_msg, 40, oldest_first);
    drain();

    // CASE REACHED
    if (oldest_first.rule != "MT-02 hit")
      fail($sformatf("%s: %s did not hit the entry of W0 (%s)", name, oldest_first.text(), oldest_first.rule));
    if (ref_model.msgs[held_msg].state != ST_PULLING) fail($sformatf("bench: %s: B did not pull", name));
    if (ref_model.failed) return;
    $display("CASE %s: receives of bucket %0d accepted at cycles %0d and %0d beside %0d waiting receives, PULL at cycle %0d%s%s%s",
             name, side_bucket, t0, t0 + 1, OVERFLOW_DEPTH, pull_sent_at[held_msg], decided_text(held_first),
             decided_text(freeing), decided_text(oldest_first));
    check_counters({name, " after a hold behind a new receive of the bucket"});

    // CLEAN-UP
    finish_message(held_msg);
    finish_message(freeing_msg);
    finish_message(oldest_msg);
    clear_bucket(waiting_bucket);
    clear_bucket(side_bucket);
  endtask

  // TC-OV-45: eight receives of one key wait behind their full bucket, so every place of the overflow queue holds a
  // receive of another bucket than two receives of empty buckets that then come back to back, one into each skid
  // entry. Neither can need a place, so neither may be held for room. Both must be accepted in their planned
  // cycles, and a first packet of each key 20 cycles later must hit its entry.
  task automatic receives_beside_full_queue(string name);
    key_t waiting_key;
    key_t keys[2];
    int buckets[2];
    int msgs[2];
    int waiting_bucket;
    int t0;
    packet_c found[2];

    // FULL QUEUE, RECEIVES OF EMPTY BUCKETS
    fill_overflow(name, waiting_bucket, waiting_key);
    t0 = cyc + 8;
    foreach (keys[i]) begin
      buckets[i] = empty_bucket();
      keys[i] = stim.key_in_bucket(buckets[i]);
      stim.post(keys[i], stim.random_addr(), t0 + i, 1);
      send_first(keys[i], t0 + 20 + i, msgs[i]);
    end
    foreach (msgs[i]) watch_header(msgs[i], 40, found[i]);
    drain();

    // CASE REACHED
    foreach (found[i])
      if (found[i].rule != "MT-02 hit" || found[i].t_acc != t0 + 20 + i)
        fail($sformatf("%s: %s did not hit the receive of bucket %0d accepted at cycle %0d (%s)", name, found[i].text(),
                       buckets[i], t0 + i, found[i].rule));
    if (ref_model.failed) return;
    $display("CASE %s: receives of empty buckets accepted at cycles %0d and %0d beside %0d waiting receives%s%s", name,
             t0, t0 + 1, OVERFLOW_DEPTH, decided_text(found[0]), decided_text(found[1]));
    check_counters({name, " after receives beside a full queue"});

    // CLEAN-UP
    foreach (msgs[i]) finish_message(msgs[i]);
    clear_bucket(waiting_bucket);
  endtask

  // OVERFLOW: full buckets, the posted overflow queue and a full unexpected bucket (TC-OV-01 to TC-OV-05)
  task automatic test_overflow();
    int queue_count;
    int open_count;
    int count_total;
    key_t a[PT_WAYS + 1];
    key_t x;
    key_t k;
    key_t extra[2];
    int mx;
    int m;
    int t0;
    int taken;
    set_seed(8'h11);

    // TC-OV-01 (DR-05): bucket 17 full; a post of another bucket pulls past the waiting one
    for (int i = 0; i <= PT_WAYS; i++) a[i] = stim.key_in_bucket(17);
    for (int i = 0; i < PT_WAYS; i++) stim.post(a[i], stim.random_addr());
    mx = stim.alloc_msg();
    x = stim.key_in_bucket(40);
    stim.key_of[mx] = x;
    stim.send(stim.make_header(mx, CLS_FIRST, 0, 64, 64, x));
    drain();
    stim.post(a[PT_WAYS], stim.random_addr());
    stim.post(x, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != 1) fail("bench: bucket 17 post is not waiting");
    finish_message(mx);
    for (int i = 0; i <= PT_WAYS; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = a[i];
      stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, a[i]));
      drain();
    end

    // TC-OV-02 (DR-05): one post with one key more than the ways, a header, another post; posting order holds
    k = stim.key_in_bucket(90);
    for (int i = 0; i <= PT_WAYS; i++) stim.post(k, stim.random_addr());
    drain();
    m = stim.alloc_msg();
    stim.key_of[m] = k;
    t0 = cyc + 6;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 96, 96, k), t0, 1);
    stim.post(k, stim.random_addr(), t0 + 2, 1);
    drain();
    for (int i = 0; i <= PT_WAYS; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = k;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 96, 96, k));
      drain();
    end

    // TC-OV-03 (REQ-MT-06): a waiting receive pulls a header stored in its bucket; a receive whose own lookup
    // hits a stored header while a receive of its bucket waits joins the queue and pulls from there
    for (int i = 0; i < PT_WAYS; i++) a[i] = stim.key_in_bucket(120);
    for (int i = 0; i < PT_WAYS; i++) stim.post(a[i], stim.random_addr());
    k = stim.key_in_bucket(120);
    stim.post(k, stim.random_addr());
    drain();
    m = stim.alloc_msg();
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 4096 + 100, 4096 + 100, k));
    drain();
    finish_message(m);
    x = stim.key_in_bucket(120);
    stim.post(x, stim.random_addr());
    k = stim.key_in_bucket(120);
    m = stim.alloc_msg();
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, k));
    drain();
    taken = ref_model.cnt[CNT_POSTS_QUEUED];
    stim.post(k, stim.random_addr());
    drain();
    if (ref_model.cnt[CNT_POSTS_QUEUED] != taken + 1 || ref_model.msgs[m].state != ST_PULLING)
      fail("bench: the receive behind a waiting one did not join the queue and pull");
    finish_message(m);
    for (int i = 0; i < PT_WAYS; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = a[i];
      stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, a[i]));
      drain();
    end
    m = stim.alloc_msg();
    stim.key_of[m] = x;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, x));
    drain();

    // TC-OV-04 (REQ-MT-04, REQ-MT-07, REQ-RS-06): a full unexpected bucket refuses; the retry with a new gen matches
    begin
      int ms[3];
      key_t xs[3];
      for (int i = 0; i < 3; i++) begin
        ms[i] = stim.alloc_msg();
        xs[i] = stim.key_in_bucket(200);
        stim.key_of[ms[i]] = xs[i];
        stim.send(stim.make_header(ms[i], CLS_FIRST, 0, 4096, 3 * 4096, xs[i]));
      end
      drain();
      stim.send(stim.make_header(ms[2], CLS_CONT, 1, 4096, 3 * 4096, xs[2]));
      stim.send(stim.make_header(ms[2], CLS_FIRST, 0, 4096, 3 * 4096, xs[2]));
      drain();
      stim.post(xs[2], stim.random_addr());
      drain();
      stim.gen_of[ms[2]] = (stim.gen_of[ms[2]] + 1) % 16;
      for (int p = 0; p < 3; p++) stim.send(stim.make_header(ms[2], p == 0 ? CLS_FIRST : CLS_CONT, p, 4096, 3 * 4096, xs[2]));
      drain();
      stim.post(xs[0], stim.random_addr());
      stim.post(xs[1], stim.random_addr());
      drain();
      finish_message(ms[0]);
      finish_message(ms[1]);
    end

    // TC-OV-06 (REQ-MT-06): waiting receives of four buckets interleaved, admitted per bucket in posting order
    begin
      int obs[4];
      key_t oks[4];
      int order[8] = '{0, 1, 0, 2, 1, 3, 0, 2};
      int frees[12] = '{2, 0, 1, 0, 3, 2, 1, 0, 2, 3, 1, 0};
      for (int i = 0; i < 4; i++) begin
        obs[i] = 100 + 9 * i;
        oks[i] = stim.key_in_bucket(obs[i]);
        for (int j = 0; j < PT_WAYS; j++) stim.post(oks[i], stim.random_addr());
      end
      drain();
      foreach (order[i]) stim.post(oks[order[i]], stim.random_addr());
      drain();
      foreach (frees[i]) begin
        m = stim.alloc_msg();
        stim.key_of[m] = oks[frees[i]];
        stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, oks[frees[i]]));
        drain();
        wait_cycles(ref_model.meet_window + 4);
        // receives posted into slots that admissions freed
        if (i == 5) for (int j = 0; j < 3; j++) stim.post(oks[j], stim.random_addr());
        drain();
      end
      for (int i = 0; i < 4; i++) begin
        while (ref_model.find_posted(obs[i], oks[i].src, oks[i].tag) >= 0) begin
          m = stim.alloc_msg();
          stim.key_of[m] = oks[i];
          stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, oks[i]));
          drain();
          wait_cycles(ref_model.meet_window + 4);
        end
      end
    end

    // TC-OV-05 (REQ-PI-01): eight waiting receives fill the queue; a receive that needs a ninth place is held, the
    // skid buffer takes one more behind it, then post_ready falls
    for (int i = 0; i < PT_WAYS; i++) stim.post_key(stim.key_in_bucket(230));
    k = stim.key_in_bucket(230);
    for (int i = 0; i < 8; i++) stim.post(k, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != OVERFLOW_DEPTH) fail("bench: overflow queue not full");
    mx = stim.alloc_msg();
    x = stim.key_in_bucket(77);
    stim.key_of[mx] = x;
    stim.send(stim.make_header(mx, CLS_FIRST, 0, 32, 32, x));
    drain();
    taken = posts_taken;
    stim.post(k, stim.random_addr());
    stim.post(x, stim.random_addr());
    foreach (extra[i]) begin
      extra[i] = stim.key_in_bucket(empty_bucket());
      stim.post(extra[i], stim.random_addr());
    end
    wait_cycles(60);
    if (posts_taken - taken > 2) fail("REQ-PI-01: more than two receives accepted with the overflow queue full");
    if (post_ready !== 1'b0) fail("REQ-PI-01: post_ready high with the overflow queue and the skid buffer full");
    for (int i = 0; i < PT_WAYS; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m].src = ref_model.ptab[230][0].src;
      stim.key_of[m].tag = ref_model.ptab[230][0].tag;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, stim.key_of[m]));
      drain();
    end
    finish_message(mx);
    for (int i = 0; i < OVERFLOW_DEPTH + 1; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = k;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
      drain();
    end
    foreach (extra[i]) clear_bucket(stim.bucket_of_key(extra[i]));

    // TC-OV-07 (REQ-PI-01, REQ-MT-08): a receive held in the skid buffer behind one that needs a ninth place in the
    // overflow queue is not seen by headers; one of its key accepted while it is held, or 4 cycles after the
    // decision that makes room, meets it, and one 40 cycles after that decision hits its entry
    held_receives();

    // TC-OV-09 (REQ-RG-06, REQ-PI-01): the receive behind a header that frees a way waits in the skid buffer while
    // six pulls fill the pull queue behind held responses
    for (int d = 1; d <= 3; d++) receive_behind_held_header("TC-OV-09", BEHIND_SKID, 6, 60, d);

    // TC-OV-10 (REQ-RG-06, REQ-MT-08): the receive is held for room behind eight waiting receives of another
    // bucket, which a header behind the held one admits
    for (int d = 1; d <= 2; d++) receive_behind_held_header("TC-OV-10", BEHIND_ROOM, 5, 100, d);
    $display("REACHED TC-OV-09 and TC-OV-10: %0d receives accepted behind an undecided header of their bucket",
             behind_reached);
    if (behind_reached != 5) fail("bench: TC-OV-09 and TC-OV-10 did not reach all 5 cases");

    // TC-OV-11 (REQ-RG-06, REQ-MT-06): two receives wait. With a first packet of each key ahead of the header that
    // frees a way, both pull and the receive is inserted and not counted; with one of the older key only, the
    // younger waiting receive takes the way and the receive is queued and counted
    join_reached = 0;
    for (int d = 1; d <= 3; d++)
      receive_joining_waiting($sformatf("TC-OV-11 both d=%0d", d), JOIN_RESTART, ORDER_TWO_BOTH, 6, d);
    for (int d = 1; d <= 3; d++)
      receive_joining_waiting($sformatf("TC-OV-11 one d=%0d", d), JOIN_RESTART, ORDER_TWO_ONE, 6, d);

    // TC-OV-12 (REQ-PI-01): seven receives of another bucket wait as well, so the receive is held for room until the
    // waiting receive pulls
    for (int d = 1; d <= 3; d++)
      receive_joining_waiting($sformatf("TC-OV-12 d=%0d", d), JOIN_RESTART, ORDER_QUEUE_FULL, 6, d);

    // TC-OV-13 (REQ-MT-09): pulled data behind the two headers, accepted with a receive of its message that is the
    // joining receive itself or the next one; the pulled data waits for that pull and is placed
    for (int d = 1; d <= 2; d++) begin
      hold_before_pull_wait($sformatf("TC-OV-13 itself d=%0d", d), 0, d);
      hold_before_pull_wait($sformatf("TC-OV-13 behind d=%0d", d), 1, d);
    end

    // TC-OV-14 (REQ-MT-06, REQ-PI-01): the two headers decide while the post lane stands behind a full pull queue,
    // so the waiting receive's recheck enters the lane only when the responses go, ahead of the receive
    for (int pulls = 6; pulls <= 8; pulls += 2)
      for (int d = 1; d <= 2; d++) hold_for_blocked_recheck($sformatf("TC-OV-14 pulls=%0d d=%0d", pulls, d), pulls, d);
    $display("REACHED TC-OV-11 to TC-OV-14: %0d receives behind an undecided first packet of a waiting key", join_reached);
    if (join_reached != 17) fail("bench: TC-OV-11 to TC-OV-14 did not reach all 17 cases");

    // TC-OV-15 (REQ-PI-01): two and four receives of other buckets back to back while a receive waits
    receives_beside_waiting("TC-OV-15 receives=2", 2);
    receives_beside_waiting("TC-OV-15 receives=4", 4);

    // TC-OV-16 (REQ-RG-06, REQ-MT-06): a header accepted 1 to 3 cycles after a joining receive frees the way that
    // the waiting receive's recheck takes before that receive pulls a stored header of its key
    late_way_reached = 0;
    for (int d = 1; d <= 3; d++) late_way_recheck($sformatf("TC-OV-16 d=%0d", d), d);
    for (int d = 1; d <= 3; d++) late_way_recheck($sformatf("TC-OV-16 earlier d=%0d", d), d, 1);
    $display("REACHED TC-OV-16: %0d receives that pull after a later header let the waiting receive in", late_way_reached);
    if (late_way_reached != 6) fail("bench: TC-OV-16 did not reach all 6 cases");

    // TC-OV-17 to TC-OV-21 (REQ-RG-06, REQ-MT-06): a waiting receive leaves the queue by a header accepted before or
    // after a new receive of its bucket: its recheck pulls or is inserted, with one or two freed ways, a receive
    // that joined after a hit leaves by its recheck, or a first packet takes the recheck in P4
    queue_reached = 0;
    queue_cases(-1, queue_count);
    $display("REACHED TC-OV-17 to TC-OV-21: %0d receives beside a waiting receive that leaves the queue", queue_reached);
    if (queue_reached != queue_count)
      fail($sformatf("bench: TC-OV-17 to TC-OV-21 reached %0d of %0d cases", queue_reached, queue_count));

    // TC-OV-22 and TC-OV-23 (REQ-MT-06, REQ-RG-06): a first packet takes a recheck in P4 beside a receive that
    // joined after the freeing header's trigger, and a first packet of two waiting receives' key is stored while
    // they look up again, which the oldest must pull
    open_reached = 0;
    open_cases(-1, open_count);
    $display("REACHED TC-OV-22 and TC-OV-23: %0d waiting receives beside a take or a store in their bucket",
             open_reached);
    if (open_reached != open_count)
      fail($sformatf("bench: TC-OV-22 and TC-OV-23 reached %0d of %0d cases", open_reached, open_count));

    // TC-OV-24 to TC-OV-28 (REQ-RG-06): a waiting receive leaves beside a new receive of its bucket by taking a
    // freed way, by the later of two freed ways, or before a first packet takes the new receive's insert in P4; a
    // new receive takes a way freed after it and is taken in P4, or waits behind a receive that meets a header
    count_reached = 0;
    count_cases(-1, count_total);
    $display("REACHED TC-OV-24 to TC-OV-28: %0d receives counted in acceptance order beside later headers",
             count_reached);
    if (count_reached != count_total)
      fail($sformatf("bench: TC-OV-24 to TC-OV-28 reached %0d of %0d cases", count_reached, count_total));

    // TC-OV-42: a first packet decided some cycles after a pull freed way 0 of its full bucket
    store_behind_waiting_pull("TC-OV-42");

    // TC-OV-43: a first packet of a waiting receive's key after an older receive of the key pulled at a store
    store_after_leave("TC-OV-43 behind drop=1 lead=3 gap=1 store k=1", 1, 3, 1, LATE_STORE, 1, 1);

    // TC-OV-46: a first packet standing in C3 while a held pull frees way 0 about the store of the header ahead
    for (int resume = 0; resume <= 8; resume++)
      for (int gap = 1; gap <= 2; gap++)
        store_beside_pull($sformatf("TC-OV-46 resume=%0d gap=%0d", resume, gap), resume, gap);

    // TC-OV-47: a store pulled by a waiting receive in each place of the overflow queue
    store_pull_every_place("TC-OV-47");

    // TC-OV-45: receives of empty buckets in both skid entries beside a full overflow queue
    receives_beside_full_queue("TC-OV-45");

    // TC-OV-44: a receive held for room behind a new receive of its bucket that takes the last way
    room_behind_new_receive("TC-OV-44");
  endtask

  task automatic held_receives();
    key_t full[PT_WAYS];
    key_t other[PT_WAYS];
    key_t waiting_key;
    key_t needy_key;
    key_t held;
    int m;
    int mh;
    int t0;
    int f;
    int needy_bucket;
    // a full bucket that no header triggers, so that a receive of it is held for room alone
    do needy_bucket = empty_bucket(); while (needy_bucket >= 240 && needy_bucket <= 244);
    fill_bucket(needy_bucket, PT_WAYS, other);
    needy_key = stim.key_in_bucket(needy_bucket);
    for (int i = 0; i < PT_WAYS; i++) begin
      full[i] = stim.key_in_bucket(240);
      stim.post(full[i], stim.random_addr());
    end
    waiting_key = stim.key_in_bucket(240);
    for (int i = 0; i < OVERFLOW_DEPTH; i++) stim.post(waiting_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != OVERFLOW_DEPTH) fail("bench: overflow queue not full");
    // each round's receive of the full bucket takes the place that the round's freed way makes
    for (int round = 0; round < 3; round++) begin
      held = stim.key_in_bucket(241 + round);
      mh = stim.alloc_msg();
      stim.key_of[mh] = held;
      t0 = cyc + 8;
      stim.post(needy_key, stim.random_addr(), t0 - 1, 1);
      stim.post(held, stim.random_addr(), t0, 1);
      f = t0 + 40;
      m = stim.alloc_msg();
      stim.key_of[m] = full[round];
      if (round == 0) stim.send(stim.make_header(mh, CLS_FIRST, 0, 32, 32, held), t0 + 20, 1);
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, full[round]), f, 1);
      if (round > 0) stim.send(stim.make_header(mh, CLS_FIRST, 0, 32, 32, held), f + (round == 1 ? 4 + ROOM_EARLY : 40), 1);
      drain();
      if (ref_model.msgs[mh].state != (round < 2 ? ST_PULLING : ST_DONE))
        fail("bench: header of a held receive not judged as REQ-MT-08 gives");
      finish_message(mh);
    end

    // TC-OV-08 (REQ-PI-01, REQ-MT-08, REQ-MT-09): a held receive whose key hits a stored header pulls it only when
    // its hold ends; pulled data of that message accepted during the hold finds the message restarted
    held = stim.key_in_bucket(244);
    mh = stim.alloc_msg();
    stim.key_of[mh] = held;
    stim.send(stim.make_header(mh, CLS_FIRST, 0, 32, 32, held));
    drain();
    if (ref_model.msgs[mh].state != ST_RESTARTED) fail("bench: first packet of bucket 244 not stored");
    t0 = cyc + 8;
    stim.post(needy_key, stim.random_addr(), t0 - 1, 1);
    stim.post(held, stim.random_addr(), t0, 1);
    stim.send(stim.make_header(mh, CLS_PULLED, 0, 32, 32, held), t0 + 20, 1);
    f = t0 + 40;
    m = stim.alloc_msg();
    stim.key_of[m].src = ref_model.ptab[240][0].src;
    stim.key_of[m].tag = ref_model.ptab[240][0].tag;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, stim.key_of[m]), f, 1);
    drain();
    if (ref_model.msgs[mh].state != ST_PULLING) fail("bench: held receive did not pull when its hold ended");
    finish_message(mh);

    clear_bucket(needy_bucket);
    while (ref_model.waiting.size() > 0 || ref_model.ptab[240].size() > 0) begin
      m = stim.alloc_msg();
      stim.key_of[m].src = ref_model.ptab[240][0].src;
      stim.key_of[m].tag = ref_model.ptab[240][0].tag;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, stim.key_of[m]));
      drain();
    end
  endtask

  // MESSAGES: states, generations, window, duplicates, protocol errors (TC-RS-01 to TC-RS-07)
  int window_steps[12] = '{31, 32, -1, 1, 2, 2, 0, 30, 31, 33, 3, 0};
  int jumps[7] = '{3, 8, 9, 16, 24, 31, 32};

  int gen_steps[7] = '{15, 13, 8, 7, 8, 7, 0};
  int gen_classes[7] = '{CLS_FIRST, CLS_CONT, CLS_FIRST, CLS_CONT, CLS_CONT, CLS_FIRST, CLS_PULLED};

  task automatic test_messages();
    int long_waits[4] = '{120, 127, 140, 260};
    key_t k;
    int m;
    int m2;
    int mlen;
    int t0;
    header_t h;
    set_seed(8'h5E);

    // TC-RS-01: unexpected header, late originals, pull, pulled data, done, duplicates after done
    m = stim.alloc_msg();
    k = stim.random_key();
    stim.key_of[m] = k;
    mlen = 3 * 4096 + 100;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 4096, mlen, k));
    drain();
    stim.send(stim.make_header(m, CLS_CONT, 1, 4096, mlen, k));
    stim.send(stim.make_header(m, CLS_FIRST, 0, 4096, mlen, k));
    stim.send(stim.make_header(m, CLS_PULLED, 0, 4096, mlen, k));
    drain();
    stim.post(k, stim.random_addr());
    drain();
    stim.send(stim.make_header(m, CLS_CONT, 2, 4096, mlen, k));
    stim.send(stim.make_header(m, CLS_FIRST, 0, 4096, mlen, k));
    for (int p = 0; p < 4; p++) stim.send(stim.make_header(m, CLS_PULLED, p, p == 3 ? 100 : 4096, mlen, k));
    drain();
    stim.send(stim.make_header(m, CLS_PULLED, 1, 4096, mlen, k));
    stim.send(stim.make_header(m, CLS_FIRST, 0, 4096, mlen, k));
    stim.send(stim.make_header(m, CLS_CONT, 3, 100, mlen, k));
    drain();
    stim.gen_of[m] = (stim.gen_of[m] + 1) % 16;
    stim.send(stim.make_header(m, CLS_CONT, 1, 4096, mlen, k));
    stim.send(stim.make_header(m, CLS_PULLED, 0, 4096, mlen, k));
    drain();
    // the pulled slot is used again, eagerly, with the next generation
    k = stim.random_key();
    stim.key_of[m] = k;
    stim.post(k, stim.random_addr());
    drain();
    for (int p = 0; p < 3; p++) stim.send(stim.make_header(m, p == 0 ? CLS_FIRST : CLS_CONT, p, p == 2 ? 77 : 4096, 2 * 4096 + 77, k));
    drain();

    // TC-RS-02: out-of-state packets in every state
    m2 = stim.alloc_msg();
    stim.send(stim.make_header(m2, CLS_CONT, 0, 32, 64, k));
    stim.send(stim.make_header(m2, CLS_PULLED, 0, 32, 64, k));
    drain();
    placing_message(m2);
    stim.send(stim.make_header(m2, CLS_PULLED, 1, 32, 1 << 20, stim.key_of[m2]));
    stim.gen_of[m2] = (stim.gen_of[m2] + 1) % 16;
    stim.send(stim.make_header(m2, CLS_CONT, 1, 32, 1 << 20, stim.key_of[m2]));
    stim.send(stim.make_header(m2, CLS_FIRST, 0, 32, 1 << 20, stim.key_of[m2]));
    stim.gen_of[m2] = (stim.gen_of[m2] + 15) % 16;
    drain();
    m = stim.alloc_msg();
    k = stim.random_key();
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 64, k));
    drain();
    stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 64, k));
    stim.gen_of[m] = (stim.gen_of[m] + 1) % 16;
    stim.send(stim.make_header(m, CLS_CONT, 0, 32, 64, k));
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 64, k));
    stim.gen_of[m] = (stim.gen_of[m] + 15) % 16;
    drain();
    stim.post(k, stim.random_addr());
    drain();
    stim.gen_of[m] = (stim.gen_of[m] + 1) % 16;
    stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 64, k));
    stim.gen_of[m] = (stim.gen_of[m] + 15) % 16;
    stim.send(stim.make_header(m, CLS_PULLED, 1, 32, 64, k));
    stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 64, k));
    drain();

    // TC-RS-03: window edges on a 1 MB message
    h = stim.make_header(m2, CLS_CONT, 0, 32, 1 << 20, stim.key_of[m2]);
    foreach (window_steps[i]) begin
      h.psn = ref_model.msgs[m2].base + window_steps[i];
      if (h.psn < 0) h.psn = 0;
      stim.send(h);
      drain();
    end
    for (int p = ref_model.msgs[m2].base; p < ref_model.msgs[m2].base + WINDOW; p++) begin
      if (ref_model.msgs[m2].bitmap[p - ref_model.msgs[m2].base]) continue;
      h.psn = p;
      h.len = stim.rand_range(1, 64);
      stim.send(h);
    end
    drain();
    h.len = 32;
    h.psn = ref_model.msgs[m2].base + WINDOW - 1;
    stim.send(h);
    drain();
    h.psn = ref_model.msgs[m2].base + WINDOW;
    stim.send(h);
    drain();
    h.psn = ref_model.msgs[m2].base - 1;
    stim.send(h);
    drain();
    // the base jumps over packets that ended ahead of it
    foreach (jumps[i]) begin
      int base;
      base = ref_model.msgs[m2].base;
      if (base + 2 * WINDOW > 255) break;
      for (int p = 1; p < jumps[i]; p++) begin
        h.psn = base + p;
        stim.send(h);
      end
      drain();
      h.psn = base;
      stim.send(h);
      drain();
      h.psn = base + jumps[i] + WINDOW - 1;
      stim.send(h);
      h.psn = base + jumps[i] + WINDOW;
      stim.send(h);
      drain();
      h.psn = base + jumps[i];
      stim.send(h);
      drain();
    end

    // TC-RS-04: duplicates while the original is in flight, and racing its end
    h.psn = ref_model.msgs[m2].base;
    h.len = 4096;
    stim.send(h, 0, 0, 0, 0, 40);
    h.len = 32;
    stim.send(h);
    drain();
    stim.send(h);
    drain();
    for (int offset = 1; offset <= 14; offset++) begin
      h.psn = ref_model.msgs[m2].base;
      h.len = 32;
      t0 = cyc + 6;
      stim.send(h, t0, 1);
      stim.send(h, t0 + offset, 1);
      drain();
    end

    // TC-RS-05: protocol errors, on an idle message and on a placing one
    m = stim.alloc_msg();
    k = stim.random_key();
    h = stim.make_header(m, CLS_RESERVED, 0, 32, 64, k);
    stim.send(h);
    h = stim.make_header(m, CLS_FIRST, 0, 0, 64, k);
    stim.send(h, 0, 0, 1, 0, 0, 1);
    h = stim.make_header(m, CLS_FIRST, 0, 4097, 8192, k);
    stim.send(h);
    h = stim.make_header(m, CLS_FIRST, 2, 100, 5000, k);
    stim.send(h);
    h = stim.make_header(m2, CLS_CONT, 70, 100, 5000, stim.key_of[m2]);
    stim.send(h);
    drain();

    // TC-RS-06: first packet retransmitted while placing; eager continuation of a pulling message
    placing_message(m, 4096);
    h = stim.make_header(m, CLS_FIRST, 0, 4096, 1 << 20, stim.key_of[m]);
    stim.send(h);
    h.cls = CLS_CONT;
    h.psn = 1;
    stim.send(h, 0, 0, 0, 0, 30);
    h.cls = CLS_FIRST;
    h.psn = 0;
    stim.send(h);
    drain();

    // TC-RS-07: one-packet messages that complete and are reused with the next generation
    for (int i = 0; i < 30; i++) begin
      eager_message(stim.rand_range(1, 200), 0, m);
      if (i % 3 == 0) begin
        drain();
        stim.send(stim.make_header(m, CLS_FIRST, 0, 10, 10, stim.key_of[m]));
      end
    end
    drain();

    // TC-RS-08 (REQ-RS-14): generations older and newer than a done or refused message's
    eager_message(40, 0, m);
    drain();
    k = stim.key_of[m];
    foreach (gen_steps[i]) begin
      stim.gen_of[m] = (ref_model.msgs[m].gen + gen_steps[i]) % 16;
      stim.send(stim.make_header(m, gen_classes[i], 0, 40, 40, k));
      drain();
    end
    begin
      int ms[3];
      key_t xs[3];
      for (int i = 0; i < 3; i++) begin
        ms[i] = stim.alloc_msg();
        xs[i] = stim.key_in_bucket(150);
        stim.key_of[ms[i]] = xs[i];
        stim.send(stim.make_header(ms[i], CLS_FIRST, 0, 64, 64, xs[i]));
      end
      drain();
      foreach (gen_steps[i]) begin
        stim.gen_of[ms[2]] = (ref_model.msgs[ms[2]].gen + gen_steps[i]) % 16;
        if (gen_steps[i] != 7 || gen_classes[i] != CLS_FIRST) stim.send(stim.make_header(ms[2], gen_classes[i], 0, 64, 64, xs[2]));
        drain();
      end
      for (int i = 0; i < 2; i++) finish_message(ms[i]);
    end

    // TC-RS-09: one message's one-beat packets back to back, so that each end meets the next headers
    for (int gap = 0; gap < 4; gap++) begin
      placing_message(m);
      h = stim.make_header(m, CLS_CONT, 1, 32, 1 << 20, stim.key_of[m]);
      t0 = cyc + 8;
      for (int p = 1; p < 60; p++) begin
        h.psn = p;
        h.len = stim.rand_range(1, 32);
        stim.send(h, t0 + (gap + 1) * p, 1);
      end
      drain();
      h.psn = ref_model.msgs[m].base + WINDOW - 1;
      stim.send(h);
      drain();
    end

    // TC-RS-10: pulled data offered around its message's pull (REQ-MT-01)
    for (int d = -3; d <= 4; d++) begin
      m = stim.alloc_msg();
      k = stim.random_key();
      stim.key_of[m] = k;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
      drain();
      t0 = cyc + 8;
      stim.post(k, stim.random_addr(), t0, 1);
      stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, k), t0 + d, 1);
      drain();
      finish_message(m);
    end

    // TC-RS-10: the same with two inserting receives ahead of the pulling one in the post lane and a header
    // behind the pulled data, accepted with its receive or 1 to 2 cycles after it
    for (int d = 0; d <= 2; d++) begin
      m = stim.alloc_msg();
      k = stim.random_key();
      stim.key_of[m] = k;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
      drain();
      t0 = cyc + 8;
      stim.post_key(stim.key_in_bucket(stim.next_bucket()), t0, 1);
      stim.post_key(stim.key_in_bucket(stim.next_bucket()), t0 + 1, 1);
      stim.post(k, stim.random_addr(), t0 + 2, 1);
      stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, k), t0 + 2 + d, 1);
      stim.send(stim.filler_header(), t0 + 3 + d, 1);
      drain();
      finish_message(m);
    end

    // TC-RS-10: the same with first packets of the inserting receives' keys behind the pulled data, which must
    // hit the entries inserted while the pulled data waits
    for (int d = 0; d <= 2; d++) begin
      key_t ahead[2];
      m = stim.alloc_msg();
      k = stim.random_key();
      stim.key_of[m] = k;
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
      drain();
      t0 = cyc + 8;
      foreach (ahead[i]) begin
        ahead[i] = stim.key_in_bucket(stim.next_bucket());
        stim.post_key(ahead[i], t0 + i, 1);
      end
      stim.post(k, stim.random_addr(), t0 + 2, 1);
      stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, k), t0 + 2 + d, 1);
      foreach (ahead[i]) stim.send(stim.make_header(stim.alloc_msg(), CLS_FIRST, 0, 64, 64, ahead[i]), t0 + 3 + d + i, 1);
      drain();
      finish_message(m);
    end

    // TC-RS-11: a first packet that hits, and its retransmission 1 to 14 cycles later, so that the record of
    // the new message is first written while the retransmission is read
    for (int d = 1; d <= 14; d++) begin
      m = stim.alloc_msg();
      k = stim.random_key();
      stim.key_of[m] = k;
      stim.post(k, stim.random_addr());
      drain();
      h = stim.make_header(m, CLS_FIRST, 0, 32, 1 << 20, k);
      t0 = cyc + 8;
      stim.send(h, t0, 1);
      stim.send(h, t0 + d, 1);
      drain();
    end

    // TC-RS-12: pulled data behind a receive that follows a rechecking receive, which a freed way admits
    for (int offset = 2; offset <= 7; offset++) begin
      for (int d = 0; d <= 1; d++) pull_behind_recheck(offset, d);
    end

    // TC-RS-13: a first packet sent again behind its receive, with a receive of another key of its bucket
    // inserting ahead of that receive
    for (int d = 0; d <= 2; d++) begin
      key_t neighbour;
      m = stim.alloc_msg();
      k = stim.random_key();
      neighbour = stim.other_key(k);
      stim.key_of[m] = k;
      h = stim.make_header(m, CLS_FIRST, 0, 32, 32, k);
      stim.send(h);
      drain();
      t0 = cyc + 8;
      stim.post_key(neighbour, t0, 1);
      stim.post(k, stim.random_addr(), t0 + 1, 1);
      stim.send(h, t0 + 1 + d, 1);
      stim.send(stim.filler_header(), t0 + 2 + d, 1);
      drain();
      finish_message(m);
      clear_key(neighbour);
    end

    // TC-RS-14: pulled data behind its receive, which waits in the skid buffer while a full pull queue holds
    // the post lane
    for (int inserts = 3; inserts <= 4; inserts++) begin
      for (int d = 0; d <= 1; d++) pull_behind_skid(inserts, d);
    end

    // TC-RS-15: pulled data accepted 120 to 260 headers after its receive, which waits in P4 for room in the
    // pull queue all that time
    foreach (long_waits[i]) pull_after_long_wait(long_waits[i]);

    // TC-RS-16: pulled data accepted 1 to 4 cycles before its receive, held in the header lane behind a full
    // restart queue while the receive pulls
    for (int misses = 5; misses <= 7; misses++)
      for (int early = 1; early <= 4; early++) pull_behind_held_header(misses, early);

    // TC-RS-17: pulled data accepted one cycle before its receive, at eight successive header counts; the receive
    // is younger, so the header lane does not wait for its pull and the decision comes 4 cycles after acceptance
    for (int count = 0; count < 8; count++) pulled_before_receive(count);

    // TC-RS-18 to TC-RS-22: ACK order across messages, the window base past psn 255, PULL order across the two
    // lanes, and a held receive beside the header lane's PULL
    response_order_cases(0);
  endtask

  task automatic pulled_before_receive(int count);
    key_t k;
    int m;
    int t0;
    packet_c pulled;
    m = stim.alloc_msg();
    k = stim.random_key();
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
    drain();
    repeat ((count - ref_model.cnt[CNT_HDR_ACCEPTED] % 8 + 8) % 8) stim.send(stim.filler_header());
    drain();
    t0 = cyc + 8;
    stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, k), t0 - 1, 1);
    stim.post(k, stim.random_addr(), t0, 1);
    while (cyc <= t0) @(negedge core_clk);
    if (ref_model.undecided.size() != 1) fail("bench: pulled data of TC-RS-17 not alone in the header lane");
    pulled = ref_model.undecided[0];
    drain();
    if (pulled.t_dec - pulled.t_acc != 4)
      fail($sformatf("REQ-MT-09, REQ-HI-03: %s waited for a receive accepted after it, decided after %0d cycles",
                     pulled.text(), pulled.t_dec - pulled.t_acc));
    finish_message(m);
  endtask

  // Six receives pull stored headers while responses are held, so that the sixth waits in P4 for room in the
  // pull queue; inserting receives fill the post lane behind it, then a receive pulling message m is accepted
  // into the skid buffer, and its pulled data d cycles later
  task automatic pull_behind_skid(int inserts, int d);
    int pulled[6];
    key_t k;
    int m;
    m = stim.alloc_msg();
    k = stim.random_key();
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
    foreach (pulled[i]) begin
      pulled[i] = stim.alloc_msg();
      stim.key_of[pulled[i]] = stim.random_key();
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    drain();
    rsp_hold_until = cyc + 60;
    foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr());
    for (int i = 0; i < inserts; i++) stim.post_key(stim.key_in_bucket(stim.next_bucket()));
    stim.post(k, stim.random_addr());
    while (stim.post_q.size() > 0) @(negedge core_clk);
    wait_cycles(d);
    stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, k));
    stim.send(stim.filler_header());
    drain();
    finish_message(m);
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // Responses are held while six receives pull stored headers, the last of them message m's, which waits in
  // P4; filler headers pass, then m's pulled data is accepted
  task automatic pull_after_long_wait(int fillers);
    int pulled[6];
    for (int i = 0; i < 6; i++) begin
      pulled[i] = stim.alloc_msg();
      stim.key_of[pulled[i]] = stim.random_key();
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    drain();
    rsp_hold_until = cyc + fillers + 80;
    foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr());
    while (stim.post_q.size() > 0) @(negedge core_clk);
    wait_cycles(8);
    for (int i = 0; i < fillers; i++) stim.send(stim.filler_header());
    stim.send(stim.make_header(pulled[5], CLS_PULLED, 0, 32, 32, stim.key_of[pulled[5]]));
    drain();
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // Responses are held while first packets that miss fill the restart queue, so that the header lane stands
  // with message mq's pulled data behind them; mq's receive is accepted early cycles after that header
  task automatic pull_behind_held_header(int misses, int early);
    int mq;
    int ms;
    int t0;
    key_t kq;
    mq = stim.alloc_msg();
    kq = stim.random_key();
    stim.key_of[mq] = kq;
    stim.send(stim.make_header(mq, CLS_FIRST, 0, 32, 32, kq));
    drain();
    rsp_hold_until = cyc + 160;
    t0 = cyc + 8;
    for (int i = 0; i < misses; i++) begin
      ms = stim.alloc_msg();
      stim.key_of[ms] = stim.random_key();
      stim.send(stim.make_header(ms, CLS_FIRST, 0, 32, 32, stim.key_of[ms]), t0 + i);
    end
    stim.send(stim.make_header(mq, CLS_PULLED, 0, 32, 32, kq), t0 + misses);
    stim.send(stim.filler_header(), t0 + misses + 1);
    stim.post(kq, stim.random_addr(), t0 + misses + early);
    drain();
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // Hit the oldest receive of a key with a one-packet message
  task automatic clear_key(key_t key);
    int m;
    m = stim.alloc_msg();
    stim.key_of[m] = key;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, key));
    drain();
  endtask

  // A full bucket with one more receive waiting; a first packet frees a way at t0, the waiting receive
  // rechecks and inserts, and a receive pulling a stored header of another bucket, with its pulled data and
  // two headers behind, are accepted offset cycles after t0
  task automatic pull_behind_recheck(int offset, int d);
    key_t full[PT_WAYS + 1];
    key_t k;
    int bucket;
    int m;
    int t0;
    bucket = stim.next_bucket();
    for (int i = 0; i <= PT_WAYS; i++) full[i] = stim.key_in_bucket(bucket);
    for (int i = 0; i <= PT_WAYS; i++) stim.post(full[i], stim.random_addr());
    drain();
    m = stim.alloc_msg();
    do k = stim.random_key(); while (stim.bucket_of_key(k) == bucket);
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
    drain();
    t0 = cyc + 8;
    stim.send(stim.make_header(stim.alloc_msg(), CLS_FIRST, 0, 64, 64, full[0]), t0, 1);
    stim.post(k, stim.random_addr(), t0 + offset, 1);
    stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, k), t0 + offset + d, 1);
    stim.send(stim.filler_header(), t0 + offset + d + 1);
    stim.send(stim.filler_header(), t0 + offset + d + 2);
    drain();
    finish_message(m);
    for (int i = 1; i <= PT_WAYS; i++) clear_key(full[i]);
  endtask

  // STAGING: drops between forwards under back-pressure, bad ends (TC-ST-01 to TC-ST-06)
  int stage_msg;
  int stage_psn;

  task automatic stage_forward(int beats, int delay = 0, bit err = 0, int send_beats = 0);
    header_t h;
    if (stage_psn > 200 || ref_model.msgs[stage_msg].state != ST_PLACING) begin
      drain();
      placing_message(stage_msg);
      stage_psn = 1;
    end
    h = stim.make_header(stage_msg, CLS_CONT, stage_psn, 32 * beats, 1 << 20, stim.key_of[stage_msg]);
    stim.send(h, 0, 0, send_beats, err, delay);
    stage_psn++;
  endtask

  task automatic stage_drop(int beats);
    header_t h;
    h = stim.filler_header();
    h.len = 32 * beats;
    stim.send(h);
  endtask

  // Until every queued header is taken and decided
  task automatic drain_headers();
    while (stim.hdr_q.size() > 0 || ref_model.undecided.size() > 0) @(negedge core_clk);
  endtask

  task automatic test_staging();
    int t0;
    int sizes[3];
    header_t h;
    int mf;
    key_t key;
    set_seed(8'h2B);
    sizes[0] = 1;
    sizes[1] = 2;
    sizes[2] = 32;
    stage_msg = stim.alloc_msg();
    stage_psn = 1000;
    stage_forward(1);
    drain();

    // TC-ST-01 (DR-02): dma_tready low for 400 cycles with forward, drop, forward
    foreach (sizes[i]) begin
      dma_hold_until = cyc + 400;
      stage_forward(sizes[i]);
      stage_drop(sizes[i]);
      stage_forward(sizes[i]);
      drain();
    end
    dma_hold_until = cyc + 400;
    stage_forward(8);
    stage_drop(8);
    stage_forward(8);
    stage_forward(9);
    stage_drop(7);
    stage_forward(1);
    drain();

    // TC-ST-02 (DR-02): one-beat packets at full rate, every third dropped
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 2) stage_drop(1);
      else stage_forward(1);
    end
    drain();
    dma_ready_pct = 50;
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 2) stage_drop(1);
      else stage_forward(1);
    end
    drain();
    dma_ready_pct = 100;

    // TC-ST-03 (DR-06): pl_err and an early pl_last at beat 64 of a 4 KB first packet, then the retransmission
    for (int variant = 0; variant < 4; variant++) begin
      mf = stim.alloc_msg();
      key = stim.random_key();
      stim.key_of[mf] = key;
      stim.post(key, stim.random_addr());
      drain();
      if (variant >= 2) dma_hold_until = cyc + 300;
      h = stim.make_header(mf, CLS_FIRST, 0, 4096, 2 * 4096, key);
      stim.send(h, 0, 0, 65 - variant % 2, variant % 2 == 0);
      if (variant >= 2) begin
        // the discard waits for the pending commands, with pl_ready low (REQ-ST-04)
        stage_forward(4);
        while (stim.pl_q.size() > 1) @(negedge core_clk);
        wait_cycles(8);
        while (cyc + 2 < dma_hold_until) begin
          @(negedge core_clk);
          if (pl_ready === 1'b1 && ref_model.dma_exp.size() > 0)
            fail("REQ-ST-04: pl_ready high while a discarded tail waits for pending DMA commands");
        end
      end
      wait_dma_quiet();
      drain();
      stim.send(h);
      drain();
      // TC-ST-04 (DR-06): the same for a continuation packet
      h.cls = CLS_CONT;
      h.psn = 1;
      stim.send(h, 0, 0, 65 - variant % 2, variant % 2 == 1);
      wait_dma_quiet();
      drain();
      stim.send(h);
      drain();
    end

    // TC-ST-05: short bad ends, nothing or part committed
    stage_forward(1, 0, 1);
    wait_dma_quiet();
    stage_forward(20, 0, 0, 17);
    wait_dma_quiet();
    stage_forward(9, 0, 1);
    wait_dma_quiet();
    drain();

    // TC-ST-07: decisions 8 to 16 packets ahead of their payloads
    for (int ahead = 8; ahead <= 16; ahead += 4) begin
      stage_forward(40, 90);
      for (int i = 0; i < ahead; i++) begin
        if (i % 3 == 1) stage_drop(stim.rand_range(1, 3));
        else stage_forward(stim.rand_range(1, 3));
      end
      drain();
    end

    // TC-ST-06: the ring fills while the DMA port is held; payload after its decision
    dma_hold_until = cyc + 600;
    for (int i = 0; i < 3; i++) stage_forward(128);
    wait_cycles(300);
    if (pl_ready === 1'b1) fail("REQ-PL-03: pl_ready high with the ring full");
    drain();
    for (int i = 0; i < 20; i++) begin
      int beats;
      beats = stim.rand_range(1, 20);
      stage_forward(beats, stim.rand_range(0, 12));
    end
    drain();

    // TC-ST-08 (REQ-HI-01): a header offered every cycle, payloads 40 cycles after their headers; hdr_ready
    // follows the count of unresolved decisions exactly, falling at 10
    hold_exact = 1;
    hold_exact_cycles = 0;
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 1) stage_forward(stim.rand_range(1, 2), 40);
      else begin
        header_t h;
        h = stim.filler_header();
        h.len = 32;
        stim.send(h, 0, 0, 0, 0, 40);
      end
    end
    drain();
    hold_exact = 0;
    if (hold_exact_cycles == 0) fail("bench: hdr_ready never fell in TC-ST-08");

    // TC-ST-09 (REQ-ST-05, REQ-PL-03): with the DMA port held behind one committed chunk, 40 dropped packets of 8
    // beats, each decided 2 cycles before its payload, pass without taking ring room, so pl_ready stays high
    placing_message(stage_msg);
    stage_psn = 1;
    dma_hold_until = cyc + 3000;
    stage_forward(8);
    drain_headers();
    t0 = cyc + 8;
    for (int i = 0; i < 40; i++) begin
      header_t h;
      h = stim.filler_header();
      h.len = 256;
      stim.send(h, t0 + 10 * i, 1, 0, 0, 6);
    end
    while (stim.pl_q.size() > 0) begin
      @(negedge core_clk);
      if (pl_ready !== 1'b1 && ref_model.payload_wait.size() > 0)
        fail("REQ-ST-05, REQ-PL-03: pl_ready low while only dropped beats came after one committed chunk");
    end
    if (ref_model.dma_exp.size() != CHUNK_BEATS) fail("bench: the chunk of TC-ST-09 did not wait for the DMA port");
    dma_hold_until = cyc;
    drain();
  endtask

  // RANDOM TRAFFIC: senders and a host that follow the protocol (TC-RD-01)
  task automatic random_traffic(int cycles, bit live_counters = 0);
    int start;
    int next_snapshot;
    start = cyc;
    next_snapshot = cyc + cycles / 3;
    while (cyc < start + cycles) begin
      @(negedge core_clk);
      if (stim.hdr_q.size() < 6 && stim.post_q.size() < 3) stim.random_action();
      if (live_counters && cyc >= next_snapshot) begin
        check_counters_live();
        next_snapshot = cyc + cycles / 3;
      end
    end
  endtask

  // Every message back to idle work: restarted ones pulled, placing and pulling ones completed
  task automatic random_settle();
    drain();
    for (int round = 0; round < 6; round++) begin
      for (int m = 0; m < RANDOM_MSGS; m++) begin
        stim.msg_busy[m] = 0;
        if (ref_model.msgs[m].state == ST_RESTARTED || ref_model.msgs[m].state == ST_PLACING ||
            ref_model.msgs[m].state == ST_PULLING) begin
          for (int i = 0; i < 4; i++) begin
            while (!stim.msg_quiet(m)) @(negedge core_clk);
            if (ref_model.msgs[m].state == ST_RESTARTED || ref_model.msgs[m].state == ST_PLACING ||
                ref_model.msgs[m].state == ST_PULLING) begin
              stim.bucket_busy[stim.bucket_of_key(stim.key_of[m])] = 0;
              stim.advance_message(m);
              drain();
            end
          end
        end
      end
    end
  endtask

  task automatic test_random();
    set_seed(stim.rand32());
    stim.random_setup();
    dma_ready_pct = 85;
    rsp_ready_pct = 85;
    pl_gap_pct = 5;
    random_traffic(40000);
    dma_ready_pct = 100;
    rsp_ready_pct = 100;
    pl_gap_pct = 0;
    random_settle();
  endtask

  // BACK-PRESSURE: every output held, AHB reads during traffic (TC-BP-01 to TC-BP-03)
  task automatic test_backpressure();
    set_seed(8'h6D);
    stim.random_setup();
    // TC-BP-01: random ready on both outputs, gaps in the payload
    dma_ready_pct = 40;
    rsp_ready_pct = 30;
    pl_gap_pct = 20;
    random_traffic(12000, 1);
    // TC-BP-02: responses held for 300 cycles; the header lane stalls and nothing is lost
    rsp_hold_until = cyc + 300;
    dma_ready_pct = 70;
    random_traffic(2000);
    // TC-BP-03: DMA held for 500 cycles while headers and payload keep coming
    dma_hold_until = cyc + 500;
    rsp_ready_pct = 100;
    random_traffic(3000);
    dma_ready_pct = 100;
    pl_gap_pct = 0;
    random_settle();

    // TC-BP-04: the header lane held by a full restart queue while packets of a placing message end
    for (int round = 0; round < 6; round++) begin
      int mp;
      int ms;
      int me;
      header_t h;
      placing_message(mp);
      me = stim.alloc_msg();
      stim.key_of[me] = stim.random_key();
      stim.post(stim.key_of[me], stim.random_addr());
      drain();
      rsp_hold_until = cyc + 150;
      h = stim.make_header(mp, CLS_CONT, 1, 32 * (round + 1), 1 << 20, stim.key_of[mp]);
      stim.send(h);
      for (int i = 0; i < 8; i++) begin
        ms = stim.alloc_msg();
        stim.key_of[ms] = stim.random_key();
        stim.send(stim.make_header(ms, CLS_FIRST, 0, 32, 32, stim.key_of[ms]));
        if (i == round) begin
          for (int p = 2; p < 5; p++) begin
            h.psn = p;
            stim.send(h);
          end
          stim.send(stim.make_header(me, CLS_FIRST, 0, 64, 64, stim.key_of[me]));
        end
      end
      h.psn = 1;
      stim.send(h);
      h.psn = 5;
      stim.send(h);
      drain();
      for (int m = 0; m < MESSAGES; m++) if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
    end

    // TC-BP-06: records of the messages in C2 and C3 written while the header lane is held; the placing
    // message's packet in flight ends around the acceptance of its next header
    for (int misses = 5; misses <= 7; misses++)
      for (int pulled_first = 0; pulled_first < 2; pulled_first++)
        for (int offset = -3; offset <= 0; offset++) lane_hold_writes(misses, pulled_first, misses + offset);

    // TC-BP-05: the post lane held by a full pull queue while other receives insert
    begin
      int ms[8];
      key_t fresh[8];
      for (int i = 0; i < 8; i++) begin
        ms[i] = stim.alloc_msg();
        stim.key_of[ms[i]] = stim.random_key();
        stim.send(stim.make_header(ms[i], CLS_FIRST, 0, 32, 32, stim.key_of[ms[i]]));
      end
      drain();
      rsp_hold_until = cyc + 200;
      for (int i = 0; i < 8; i++) begin
        fresh[i] = stim.random_key();
        stim.post(stim.key_of[ms[i]], stim.random_addr());
        stim.post(fresh[i], stim.random_addr());
      end
      wait_cycles(250);
      drain();
      for (int i = 0; i < 8; i++) begin
        finish_message(ms[i]);
        ms[i] = stim.alloc_msg();
        stim.key_of[ms[i]] = fresh[i];
        stim.send(stim.make_header(ms[i], CLS_FIRST, 0, 32, 32, fresh[i]));
      end
      drain();
    end
  endtask

  // Header lane held by a full restart queue, with the headers of a placing message and of a message being pulled
  // in C2 and C3 while their records are written: the placing one's last packet in flight ends, the other's
  // receive pulls its stored header
  task automatic lane_hold_writes(int misses, bit pulled_first, int end_delay);
    int mp;
    int mq;
    int ms;
    int t0;
    key_t kq;
    header_t h;
    header_t hq;
    placing_message(mp);
    mq = stim.alloc_msg();
    kq = stim.random_key();
    stim.key_of[mq] = kq;
    stim.send(stim.make_header(mq, CLS_FIRST, 0, 32, 32, kq));
    drain();
    rsp_hold_until = cyc + 160;
    t0 = cyc + 8;
    h = stim.make_header(mp, CLS_CONT, 1, 32, 1 << 20, stim.key_of[mp]);
    stim.send(h, t0, 1, 0, 0, end_delay);
    for (int i = 0; i < misses; i++) begin
      ms = stim.alloc_msg();
      stim.key_of[ms] = stim.random_key();
      stim.send(stim.make_header(ms, CLS_FIRST, 0, 32, 32, stim.key_of[ms]), t0 + 1 + i);
    end
    hq = stim.make_header(mq, CLS_PULLED, 0, 32, 32, kq);
    h.psn = 2;
    stim.post(kq, stim.random_addr(), t0 + 1 + misses, 1);
    if (pulled_first) stim.send(hq, t0 + 1 + misses);
    stim.send(h, t0 + 2 + misses);
    h.psn = 3;
    stim.send(h, t0 + 3 + misses);
    if (!pulled_first) stim.send(hq, t0 + 4 + misses);
    drain();
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // RESETS AND REGISTERS (TC-RG-01 to TC-RG-09)
  task automatic test_resets();
    logic [31:0] value;
    bit error;
    bit aborted;
    int values[COUNTERS];
    int taken;
    int m;
    int t0;
    header_t h;
    key_t keys[12];
    int placing;

    // TC-RG-01: identification, narrow and unaligned accesses, unmapped addresses
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    ahb_access(0, REG_ID, 0, 3'd0, value, error, aborted);
    if (!error) fail("REQ-RG: a byte read did not end with ERROR");
    ahb_access(1, REG_CTRL, 32'h1, 3'd1, value, error, aborted);
    if (!error) fail("REQ-RG: a halfword write did not end with ERROR");
    ahb_access(0, 12'h002, 0, 3'd2, value, error, aborted);
    if (!error) fail("REQ-RG: an unaligned read did not end with ERROR");
    reg_read(12'h100, value);
    if (value !== 32'h0) fail($sformatf("unmapped address reads %h", value));
    reg_read(REG_CTRL, value);
    if (value[0] !== 1'b1) fail("CTRL.ENABLE does not reset to 1");
    reg_read(REG_STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS reads %h with the core running and no handshake", value));
    set_seed(8'h5A);

    // traffic state kept across the fabric resets: posts waiting in known buckets
    for (int i = 0; i < 12; i++) begin
      keys[i] = stim.key_in_bucket(50 + i / 3);
      stim.post(keys[i], stim.random_addr());
    end
    placing_message(placing);
    drain();

    // TC-RG-02 (REQ-RG-04): CTRL.ENABLE = 0 holds both request ports
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(4);
    taken = headers_taken + posts_taken;
    for (int i = 0; i < 10; i++) stim.send(stim.filler_header());
    stim.post_key(stim.random_key());
    wait_cycles(200);
    if (headers_taken + posts_taken != taken) fail("REQ-RG-04: a transfer was accepted with CTRL.ENABLE = 0");
    reg_write(REG_CTRL, 32'h1);
    drain();

    // TC-RG-03 (DR-07): fabric reset alone during a configuration write, in mid-traffic
    for (int i = 0; i < 200; i++) stim.mixed_packet(placing, i);
    fork
      begin
        ahb_access(1, REG_CTRL, 32'h1, 3'd2, value, error, aborted);
      end
      begin
        repeat (3) @(posedge fab_clk);
        fab_reset(6);
      end
    join
    // access in the first cycle after the fabric reset ends
    @(posedge fab_clk);
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail("ID read in the first cycle after the fabric reset");
    set_seed(8'h5A);
    drain();
    // the receives stored before the reset are still found under the same hash
    for (int i = 0; i < 6; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = keys[i];
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, keys[i]));
    end
    drain();

    // TC-RG-04 (DR-07): fabric reset alone during a counter snapshot
    for (int i = 0; i < 100; i++) stim.mixed_packet(placing, i);
    fork
      begin
        ahb_access(1, REG_SNAPSHOT, 32'h1, 3'd2, value, error, aborted);
      end
      begin
        repeat (2) @(posedge fab_clk);
        fab_reset(4);
      end
    join
    @(posedge fab_clk);
    ahb_access(1, REG_SNAPSHOT, 32'h1, 3'd2, value, error, aborted);
    if (error || aborted) fail("SNAPSHOT in the first cycle after the fabric reset failed");
    set_seed(8'h5A);
    drain();
    check_counters("after the fabric resets");

    // every counter counts before the core reset clears them
    every_counter();

    // TC-RG-05 (DR-07): AHB accesses while the core is held in reset
    fork
      core_reset(300);
      begin
        wait_cycles(40);
        ahb_access(1, REG_CTRL, 32'h1, 3'd2, value, error, aborted);
        if (!error) fail("REQ-CD-02: CTRL write during core reset did not end with ERROR");
        ahb_access(1, REG_SNAPSHOT, 32'h1, 3'd2, value, error, aborted);
        if (!error) fail("REQ-CD-02: SNAPSHOT during core reset did not end with ERROR");
        reg_read(REG_ID, value);
        if (value !== ID_VALUE) fail("REQ-CD-02: ID not served during core reset");
        reg_read(REG_STATUS, value);
        if (value[0] !== 1'b1) fail($sformatf("STATUS.CORE_RESET reads %b during a core reset", value[0]));
      end
    join
    // access in the first cycle after the core reset ends: a header (DR-08) and a snapshot
    core_first_cycle_checks();

    // TC-RG-06 (DR-08): core reset during placement, then a continuation in the first cycle
    placing_message(placing);
    for (int i = 0; i < 12; i++) begin
      keys[i] = stim.key_in_bucket(60 + i / 3);
      stim.post(keys[i], stim.random_addr());
    end
    h = stim.make_header(placing, CLS_CONT, 1, 4096, 1 << 20, stim.key_of[placing]);
    stim.send(h);
    for (int i = 0; i < 40; i++) stim.mixed_packet(placing, i + 2);
    while (pl_beat_index < 40) @(negedge core_clk);
    after_reset_header = h;
    after_reset_given = 1;
    core_reset(20);
    core_first_cycle_checks();
    // the posted table is empty after the reset: a first packet of a key posted before misses
    m = stim.alloc_msg();
    stim.key_of[m] = keys[0];
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, keys[0]));
    drain();
    finish_message(m);

    // TC-RG-07 (DR-07): core reset alone during a configuration write and during a snapshot
    placing_message(placing);
    for (int i = 0; i < 60; i++) stim.mixed_packet(placing, i + 1);
    fork
      begin
        ahb_access(1, REG_HASH_SEED, 32'h5A, 3'd2, value, error, aborted);
        if (aborted) fail("configuration write aborted without a fabric reset");
      end
      begin
        repeat (2) @(posedge fab_clk);
        core_reset(15);
      end
    join
    core_first_cycle_checks();
    placing_message(placing);
    for (int i = 0; i < 60; i++) stim.mixed_packet(placing, i + 1);
    fork
      begin
        ahb_access(1, REG_SNAPSHOT, 32'h1, 3'd2, value, error, aborted);
        if (aborted) fail("snapshot aborted without a fabric reset");
      end
      begin
        repeat (1) @(posedge fab_clk);
        core_reset(15);
      end
    join
    core_first_cycle_checks();

    // TC-RG-08: both resets together, then traffic
    fork
      core_reset(30);
      fab_reset(12);
    join
    @(posedge fab_clk);
    reg_read(REG_ID, value);
    core_first_cycle_checks();
    placing_message(placing);
    for (int i = 0; i < 100; i++) stim.mixed_packet(placing, i + 1);
    drain();

    // TC-RG-09: after a core reset the hash seed is 0 on both sides; a CTRL write carries ENABLE alone
    core_reset(20);
    core_first_cycle_checks(0);
    for (int i = 0; i < 6; i++) begin
      keys[i] = stim.random_key();
      stim.post(keys[i], stim.random_addr());
    end
    drain();
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_HASH_SEED, value);
    if (value !== 32'h0) fail($sformatf("HASH_SEED reads %h after a core reset", value));
    for (int i = 0; i < 6; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = keys[i];
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, keys[i]));
    end
    drain();

    // TC-RG-10 (REQ-RP-01): the ACK hold of C3 after a core reset, twice. The header count between the two resets
    // is kept off a multiple of 16, so the stamp of the next header to enter C3 is not left from before a reset in
    // both rounds.
    taken = headers_taken;
    ack_hold_after_reset(1);
    if ((headers_taken - taken) % 16 == 0) begin
      stim.send(stim.filler_header());
      drain();
    end
    ack_hold_after_reset(2);
  endtask

  // TC-RG-10: after a core reset, 16 or more headers whose ACKs are all taken write every ACK stamp. With responses
  // held, ten one-beat packets of a placing message follow, one a cycle, so that each packet's stamp counts at most
  // 8 ACKs and eight ACKs fill the response unit while two wait in tme_resume. A first packet D of a done message,
  // accepted 30 cycles after the first of them, must then stand in C3 until those two ACKs are taken, and its ACK
  // again leaves after them (REQ-RP-01). The case is reached when D is decided only after the responses are let go.
  task automatic ack_hold_after_reset(int round);
    int md;
    int mp;
    int c;
    int t_release;
    header_t h;
    packet_c d_pkt;
    core_reset(20);
    core_first_cycle_checks();
    eager_message(32, 0, md);
    drain();
    placing_message(mp);
    for (int i = 0; i < 16; i++) stim.send(stim.filler_header());
    drain();
    rsp_hold_until = cyc + 100000;
    c = cyc + 10;
    h = stim.make_header(mp, CLS_CONT, 1, 32, 1 << 20, stim.key_of[mp]);
    for (int p = 1; p <= 10; p++) begin
      h.psn = p;
      stim.send(h, c + p, 1);
    end
    stim.send(stim.make_header(md, CLS_FIRST, 0, 32, 32, stim.key_of[md]), c + 30, 1);
    watch_header(md, 100, d_pkt);
    wait_cycles(30);
    t_release = cyc;
    rsp_hold_until = cyc + 1;
    drain();
    if (!d_pkt.decided || d_pkt.t_dec <= t_release)
      fail($sformatf("bench: TC-RG-10 round %0d: D decided at cycle %0d, before the responses were let go at %0d", round,
                     d_pkt.t_dec, t_release));
  endtask

  // Traffic that moves every counter
  task automatic every_counter();
    int m;
    int pm;
    key_t k;
    header_t h;
    m = stim.alloc_msg();
    stim.key_of[m] = stim.random_key();
    stim.post(stim.key_of[m], stim.random_addr());
    drain();
    stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, stim.key_of[m]));
    drain();
    stim.send(stim.make_header(m, CLS_FIRST, 0, 64, 64, stim.key_of[m]));
    placing_message(pm);
    h = stim.make_header(pm, CLS_CONT, ref_model.msgs[pm].base + 40, 32, 1 << 20, stim.key_of[pm]);
    stim.send(h);
    h.psn = ref_model.msgs[pm].base;
    stim.send(h, 0, 0, 0, 1);
    stim.send(stim.filler_header());
    h = stim.filler_header();
    h.cls = CLS_RESERVED;
    stim.send(h);
    drain();
    m = stim.alloc_msg();
    k = stim.random_key();
    stim.key_of[m] = k;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, k));
    drain();
    stim.send(stim.make_header(m, CLS_CONT, 0, 32, 32, k));
    stim.post(k, stim.random_addr());
    drain();
    finish_message(m);
    for (int i = 0; i < 3; i++) begin
      m = stim.alloc_msg();
      stim.key_of[m] = stim.key_in_bucket(201);
      stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, stim.key_of[m]));
    end
    for (int i = 0; i <= PT_WAYS; i++) stim.post_key(stim.key_in_bucket(202));
    drain();
    check_counters("before a core reset");
    for (int i = 0; i < COUNTERS; i++) if (ref_model.cnt[i] == 0) fail({"bench: counter ", counter_name(i), " not moved before the reset"});
  endtask

  // After a core reset: the header offered from its end, and a snapshot as soon as the fabric side allows
  task automatic core_first_cycle_checks(bit rewrite_seed = 1);
    logic [31:0] value;
    bit error;
    bit aborted;
    ahb_access(1, REG_SNAPSHOT, 32'h1, 3'd2, value, error, aborted);
    if (error || aborted) fail("SNAPSHOT right after the core reset ended did not complete normally");
    drain();
    if (first_header_at < 0) fail("header offered at the end of the core reset was not accepted");
    if (rewrite_seed) set_seed(8'h5A);
    check_counters("after a core reset");
  endtask

  // COUNT CASES OF THE PIPELINE MODEL
  int count_reached;

  localparam int COUNT_PULL_BESIDE = 0;  // TC-OV-24: R2 pulls beside R1, which was inserted, not queued
  localparam int COUNT_LATER_WAY = 1;    // TC-OV-25: R2 takes the way that was free before it
  localparam int COUNT_TAKEN = 2;        // TC-OV-26: a first packet takes R2's insert in P4
  localparam int COUNT_FREED_TAKEN = 3;  // TC-OV-27: R1 takes a way freed after it and is taken in P4
  localparam int COUNT_MET_BESIDE = 4;   // TC-OV-28: R2 waits between R1 and the header R1 meets

  function automatic string count_text(int kind);
    case (kind)
      COUNT_PULL_BESIDE: return "pull beside an insert";
      COUNT_LATER_WAY: return "later-freed way";
      COUNT_FREED_TAKEN: return "later-freed way, taken insert";
      COUNT_MET_BESIDE: return "meet beside a waiting receive";
      default: return "taken insert";
    endcase
  endfunction

  // Posts keys into an empty bucket and waits for them to settle
  task automatic fill_bucket(int bucket, int count, output key_t keys[PT_WAYS]);
    for (int i = 0; i < count; i++) begin
      keys[i] = stim.key_in_bucket(bucket);
      stim.post(keys[i], stim.random_addr());
    end
    drain();
  endtask

  // A first packet of key, planned for cycle at (0: as soon as possible)
  task automatic send_first(key_t key, int at, output int m);
    m = stim.alloc_msg();
    stim.key_of[m] = key;
    stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, key), at, at != 0);
  endtask

  function automatic string decided_text(packet_c k);
    return $sformatf(", msg %0d accepted %0d decided %0d", k.h.msg, k.t_acc, k.t_dec);
  endfunction

  // The receives R1 and R2 of a full bucket, with R1 accepted first, must both be counted in acceptance order: R1
  // finds the bucket full and waits, and R2 finds R1 waiting (TC-OV-24, TC-OV-26) or finds the way that a header
  // freed between them taken by R1 (TC-OV-25). A first packet H1 of R1's key, accepted after R2, hits the oldest
  // receive of that key and lets R1 in.
  //   TC-OV-24: the bucket holds a stored header of R2's key, so R2 pulls it. H1 follows R2 by d cycles and R2
  //   follows R1 by gap cycles.
  //   TC-OV-25: a header HX frees way 1 gap cycles after R1, R2 follows HX by one cycle, and H1 follows R2 by d
  //   cycles, so R1 may take way 0 and leave way 1 to R2.
  //   TC-OV-26: R1 already waits. Ten receives that pull stored headers of other buckets stand in the post lane
  //   while the responses are held, so R2 stands behind them. H0 frees R0's way gap cycles after R2, so R1
  //   looks up again ahead of R2, and H1 follows H0 by d cycles and is pulled by R1. H2 comes late cycles after the
  //   hold ends and hits R2, so it may take R2's insert.
  // A case is reached when the reference counts both receives and matches the first packets as planned.
  task automatic count_in_order(string name, int kind, int gap, int d, int late = 0);
    key_t keys[PT_WAYS];
    key_t first_key;
    key_t second_key;
    int stored_msg;
    int other_msg;
    int freeing_msg;
    int taking_msg;
    int bucket;
    int t0;
    int t_receive;
    int queued_before;
    int pulled[$];
    int values[COUNTERS];
    packet_c stored;
    packet_c other;
    packet_c freeing;
    packet_c taking;
    string seen;
    bucket = empty_bucket();
    stored_msg = -1;
    other_msg = -1;
    taking_msg = -1;

    // STORED HEADERS OF OTHER BUCKETS
    if (kind == COUNT_TAKEN)
      for (int i = 0; i < 10; i++) begin
        pulled.push_back(stim.alloc_msg());
        stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
      end
    drain();

    // FULL BUCKET
    // way 0 is freed and posted again, so that R0 is the entry of way 0 behind two older ones
    fill_bucket(bucket, PT_WAYS, keys);
    if (kind != COUNT_PULL_BESIDE) begin
      send_first(keys[0], 0, other_msg);
      drain();
      finish_message(other_msg);
      keys[0] = stim.key_in_bucket(bucket);
      stim.post(keys[0], stim.random_addr());
      drain();
      other_msg = -1;
    end
    first_key = keys[0];
    if (kind == COUNT_PULL_BESIDE) begin
      second_key = stim.key_in_bucket(bucket);
      send_first(second_key, 0, stored_msg);
      watch_header(stored_msg, 40, stored);
      drain();
      if (stored.rule != "MT-03 miss, stored")
        fail($sformatf("bench: %s: %s was not stored (%s)", name, stored.text(), stored.rule));
    end
    else second_key = kind == COUNT_TAKEN ? first_key : stim.key_in_bucket(bucket);
    if (kind == COUNT_TAKEN) begin
      stim.post(first_key, stim.random_addr());
      drain();
      if (ref_model.waiting.size() != 1 || ref_model.waiting[0].bucket != bucket)
        fail($sformatf("bench: %s: R1 does not wait in bucket %0d", name, bucket));
    end
    if (ref_model.ptab[bucket].size() != PT_WAYS || ref_model.find_posted(bucket, first_key.src, first_key.tag) < 0)
      fail($sformatf("bench: %s: bucket %0d is not full with R0 in it", name, bucket));

    // R1, R2 AND THE FIRST PACKETS
    queued_before = ref_model.cnt[CNT_POSTS_QUEUED];
    t0 = cyc + 8;
    t_receive = t0;
    case (kind)
      COUNT_PULL_BESIDE: begin
        stim.post(first_key, stim.random_addr(), t0, 1);
        stim.post(second_key, stim.random_addr(), t0 + gap, 1);
        send_first(first_key, t0 + gap + d, freeing_msg);
      end
      COUNT_LATER_WAY: begin
        stim.post(first_key, stim.random_addr(), t0, 1);
        send_first(keys[1], t0 + gap, other_msg);
        stim.post(second_key, stim.random_addr(), t0 + gap + 1, 1);
        send_first(first_key, t0 + gap + 1 + d, freeing_msg);
      end
      default: begin
        rsp_hold_until = t0 + 60;
        foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
        t_receive = t0 + pulled.size();
        stim.post(second_key, stim.random_addr(), t_receive, 1);
        send_first(first_key, t_receive + gap, other_msg);
        send_first(first_key, t_receive + gap + d, freeing_msg);
        taking_msg = stim.alloc_msg();
        stim.key_of[taking_msg] = first_key;
        stim.send(stim.make_header(taking_msg, CLS_FIRST, 0, 32, 32, first_key), rsp_hold_until + late);
      end
    endcase
    if (other_msg >= 0) watch_header(other_msg, 40, other);
    watch_header(freeing_msg, 40, freeing);
    if (taking_msg >= 0) watch_header(taking_msg, 120, taking);
    drain();

    // CASE REACHED
    if (ref_model.cnt[CNT_POSTS_QUEUED] != queued_before + (kind == COUNT_TAKEN ? 1 : 2))
      fail($sformatf("bench: %s: the reference counted R1 and R2 %0d times, not twice", name,
                     ref_model.cnt[CNT_POSTS_QUEUED] - queued_before + (kind == COUNT_TAKEN ? 1 : 0)));
    if (freeing.rule != "MT-02 hit" &&
        !(kind == COUNT_TAKEN && freeing.rule == "MT-08 stored and pulled by an insert on its way"))
      fail($sformatf("bench: %s: %s did not let R1 in (%s)", name, freeing.text(), freeing.rule));
    if (other != null && other.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s did not free a way (%s)", name, other.text(), other.rule));
    if (taking != null && taking.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s did not hit R2 (%s)", name, taking.text(), taking.rule));
    if (kind == COUNT_PULL_BESIDE && ref_model.ux[bucket].size() != 0)
      fail($sformatf("bench: %s: R2 did not pull %s", name, stored.text()));
    if (ref_model.has_waiting(bucket)) fail($sformatf("bench: %s: a receive still waits in bucket %0d", name, bucket));
    if (ref_model.failed) return;
    count_reached++;
    seen = "";
    if (other != null) seen = {seen, decided_text(other)};
    seen = {seen, decided_text(freeing)};
    if (taking != null) seen = {seen, decided_text(taking)};
    $display("CASE %s: leave %s, receive accepted at cycle %0d into bucket %0d%s", name, count_text(kind), t_receive,
             bucket, seen);
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a waiting receive leaves the queue"});

    // CLEAN-UP
    clear_bucket(bucket);
    if (stored_msg >= 0) finish_message(stored_msg);
    if (other_msg >= 0) finish_message(other_msg);
    finish_message(freeing_msg);
    if (taking_msg >= 0) finish_message(taking_msg);
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // Room made after the receive, with no receive of the bucket waiting before it.
  //   TC-OV-27: the bucket is full, R0 is the entry of way 0 behind two older ones, and R1 of another key is the
  //   second entry of the skid buffer behind ten pulls that fill the pull queue while the responses are held. H1
  //   hits R0 gap cycles after R1 and frees way 0 while R1 stands, so R1 is inserted into it when the lane moves.
  //   H2 of R1's key comes late cycles after the hold, so that it may take R1's insert in P4. R1 counts.
  //   TC-OV-28: the bucket has one way free. R1 takes it in acceptance order, and R2 of another key, one cycle
  //   later, finds the bucket full and waits. H1 of R1's key follows R1 by gap cycles. With held set, R1 and R2 are
  //   the two entries of the skid buffer behind nine pulls, so H1 is stored before R1's lookup and R1 meets it;
  //   otherwise the design may meet H1 or let it hit R1's insert. R2 counts and takes the way that R1 leaves.
  // A case is reached on the stimulus and reference side only, so that no hold of the design can change it: H1 of
  // TC-OV-27 is undecided 4 cycles after R1, the cycle in which R1 would decide without a hold, and H1 and H2 hit
  // R0 and R1 in the reference. H1 of TC-OV-28 comes after R2 and within the meet window of R1. The reference
  // counts one receive, and no receive of the bucket waits once traffic has drained.
  task automatic count_later_room(string name, int kind, int gap, int late, bit held);
    key_t keys[PT_WAYS];
    key_t receive_key;
    key_t waiting_key;
    int pulled[$];
    int freed_msg;
    int header_msg;
    int taking_msg;
    int bucket;
    int t0;
    int t_receive;
    int t_waiting;
    int queued_before;
    int values[COUNTERS];
    packet_c header;
    packet_c taking;
    string seen;
    bucket = empty_bucket();
    taking_msg = -1;
    taking = null;

    // STORED HEADERS OF OTHER BUCKETS
    if (held)
      for (int i = 0; i < (kind == COUNT_FREED_TAKEN ? 10 : 9); i++) begin
        pulled.push_back(stim.alloc_msg());
        stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
      end
    drain();

    // FULL BUCKET OR ONE WAY FREE
    if (kind == COUNT_FREED_TAKEN) begin
      fill_bucket(bucket, PT_WAYS, keys);
      send_first(keys[0], 0, freed_msg);
      drain();
      finish_message(freed_msg);
      keys[0] = stim.key_in_bucket(bucket);
      stim.post(keys[0], stim.random_addr());
      drain();
      if (ref_model.ptab[bucket].size() != PT_WAYS || ref_model.find_posted(bucket, keys[0].src, keys[0].tag) < 0)
        fail($sformatf("bench: %s: bucket %0d is not full with R0 in it", name, bucket));
    end
    else begin
      fill_bucket(bucket, PT_WAYS - 1, keys);
      if (ref_model.ptab[bucket].size() != PT_WAYS - 1)
        fail($sformatf("bench: %s: bucket %0d does not have exactly one way free", name, bucket));
    end
    if (ref_model.has_waiting(bucket)) fail($sformatf("bench: %s: a receive waits in bucket %0d", name, bucket));

    // RECEIVES AND FIRST PACKETS
    receive_key = stim.key_in_bucket(bucket);
    queued_before = ref_model.cnt[CNT_POSTS_QUEUED];
    t0 = cyc + 8;
    t_receive = t0;
    if (held) begin
      rsp_hold_until = t0 + 60;
      foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
      t_receive = t0 + pulled.size();
    end
    stim.post(receive_key, stim.random_addr(), t_receive, 1);
    t_waiting = -1;
    if (kind == COUNT_MET_BESIDE) begin
      t_waiting = t_receive + 1;
      waiting_key = stim.key_in_bucket(bucket);
      stim.post(waiting_key, stim.random_addr(), t_waiting, 1);
      send_first(receive_key, t_receive + gap, header_msg);
    end
    else begin
      send_first(keys[0], t_receive + gap, header_msg);
      send_first(receive_key, rsp_hold_until + late, taking_msg);
    end

    // CASE REACHED
    watch_header(header_msg, 40, header);
    while (cyc < t_receive + 4) @(negedge core_clk);
    if (kind == COUNT_FREED_TAKEN && header.decided)
      fail($sformatf("bench: %s: %s was decided within 4 cycles of the receive of cycle %0d", name, header.text(),
                     t_receive));
    if (taking_msg >= 0) watch_header(taking_msg, 120, taking);
    drain();
    if (ref_model.cnt[CNT_POSTS_QUEUED] != queued_before + 1)
      fail($sformatf("bench: %s: the reference counted %0d receives, not one", name,
                     ref_model.cnt[CNT_POSTS_QUEUED] - queued_before));
    if (kind == COUNT_FREED_TAKEN) begin
      if (header.rule != "MT-02 hit") fail($sformatf("bench: %s: %s did not hit R0 (%s)", name, header.text(), header.rule));
      if (taking.rule != "MT-02 hit") fail($sformatf("bench: %s: %s did not hit R1 (%s)", name, taking.text(), taking.rule));
    end
    else begin
      if (header.t_acc < t_waiting || header.t_acc - t_receive < 1 || header.t_acc - t_receive > ref_model.meet_window)
        fail($sformatf("bench: %s: %s is not after R2 and within %0d cycles of R1 (cycle %0d)", name, header.text(),
                       ref_model.meet_window, t_receive));
      if (header.rule != "MT-02 hit" && header.rule != "MT-08 stored and pulled by an insert on its way")
        fail($sformatf("bench: %s: %s neither hit nor met R1 (%s)", name, header.text(), header.rule));
    end
    if (ref_model.has_waiting(bucket)) fail($sformatf("bench: %s: a receive still waits in bucket %0d", name, bucket));
    if (ref_model.failed) return;
    count_reached++;
    seen = decided_text(header);
    if (taking != null) seen = {seen, decided_text(taking)};
    $display("CASE %s: leave %s, receive accepted at cycle %0d into bucket %0d%s", name, count_text(kind), t_receive,
             bucket, seen);
    read_counters(values);
    $display("POSTS_QUEUED %s after a later header made room: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a later header made room"});

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(header_msg);
    if (taking_msg >= 0) finish_message(taking_msg);
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // Cases of TC-OV-24 to TC-OV-28, numbered as queue_cases numbers its own
  task automatic count_cases(int wanted, output int n);
    n = 0;
    // TC-OV-24: R2 pulls a stored header beside R1, which took the freed way without waiting
    for (int gap = 1; gap <= 2; gap++)
      for (int d = 0; d <= 2; d++)
        if (queue_pick(wanted, n++))
          count_in_order($sformatf("TC-OV-24 gap=%0d d=%0d", gap, d), COUNT_PULL_BESIDE, gap, d);
    // TC-OV-25: R1 takes the later-freed way and R2 the way freed before it
    for (int gap = 0; gap <= 1; gap++)
      for (int d = 0; d <= 1; d++)
        if (queue_pick(wanted, n++))
          count_in_order($sformatf("TC-OV-25 gap=%0d d=%0d", gap, d), COUNT_LATER_WAY, gap, d);
    // TC-OV-26: a first packet takes R2's insert after R1 left the queue
    // with H2 earlier than d + 4 cycles after the hold it is stored and met by R2, so those cases are left out
    for (int d = 1; d <= 2; d++)
      for (int late = d + 4; late <= d + 9; late++)
        if (queue_pick(wanted, n++))
          count_in_order($sformatf("TC-OV-26 d=%0d late=%0d", d, late), COUNT_TAKEN, 1, d, late);
    // TC-OV-27: H1 frees R0's way while R1 stands, and H2 takes R1's insert in P4 (late=4) or hits the new entry
    // H1 in R1's own cycle decides 4 cycles after it, and H2 earlier than 4 cycles after the hold is stored and met
    // by R1, so neither is reached and both are left out
    for (int gap = 1; gap <= 3; gap++)
      for (int late = 4; late <= 6; late++)
        if (queue_pick(wanted, n++))
          count_later_room($sformatf("TC-OV-27 gap=%0d late=%0d", gap, late), COUNT_FREED_TAKEN, gap, late, 1);
    // TC-OV-28: R2 waits between R1 and H1, which R1 meets behind the held lane or which hits R1's insert
    for (int gap = 1; gap <= 7; gap++)
      if (queue_pick(wanted, n++))
        count_later_room($sformatf("TC-OV-28 held gap=%0d", gap), COUNT_MET_BESIDE, gap, 0, 1);
    for (int gap = 1; gap <= 3; gap++)
      if (queue_pick(wanted, n++))
        count_later_room($sformatf("TC-OV-28 open gap=%0d", gap), COUNT_MET_BESIDE, gap, 0, 0);
  endtask

  // One case of TC-OV-24 to TC-OV-28 a run (+case=N); +case=-1 prints the count
  task automatic test_count_open();
    int wanted;
    int count;
    set_seed(8'h11);
    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
    count_cases(-2, count);
    if (wanted < 0) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (wanted >= count) fail($sformatf("bench: no count case %0d", wanted));
    count_reached = 0;
    count_cases(wanted, count);
    if (count_reached != 1) fail($sformatf("bench: count case %0d was not reached", wanted));
  endtask

  // LATE ADMISSION, SEVERAL LEAVING RECEIVES, YIELD AND HOLD FREES
  int review_reached;

  // TC-OV-29 and TC-OV-30: R1 waits in a full bucket, and a header H that frees a way admits it while a hold keeps
  // its recheck back. In TC-OV-29 the header lane stands behind six misses and a full restart queue, with H accepted
  // before R2. In TC-OV-30 the post lane stands behind ten pulls and a full pull queue, with H accepted after R2. A
  // first packet S of R1's key follows H's decision (TC-OV-29) or the first PULL after the hold (TC-OV-30) by meet
  // cycles. S comes more than 7 cycles after H's acceptance, so only the admitting cycle of REQ-MT-06 lets R1 meet
  // it. From 8 cycles after that cycle S must hit R1's entry.
  task automatic late_admission(string name, bit post_hold, bit hits, int meet);
    int admitted;
    int distance;
    leave_from_pull = post_hold;
    queue_reached = 0;
    queue_leave(name, LEAVE_MEET, post_hold, hits, 1, meet);
    leave_from_pull = 0;
    if (ref_model.failed) return;

    // CASE REACHED
    if (queue_reached != 1 || leave_taking == null || !leave_taking.decided)
      fail($sformatf("bench: %s: the first packet of the waiting key was not judged", name));
    if (post_hold) begin
      admitted = pull_free_at;
      if (leave_freeing.t_dec >= pull_free_at || leave_taking.t_acc != pull_free_at + meet)
        fail($sformatf("bench: %s: %s did not decide before the PULL of cycle %0d, or %s did not follow it by %0d cycles",
                       name, leave_freeing.text(), pull_free_at, leave_taking.text(), meet));
    end
    else begin
      admitted = leave_freeing.t_dec - DECISION_CYCLES;
      if (admitted <= leave_freeing.t_acc || leave_taking.t_acc != leave_freeing.t_dec + meet)
        fail($sformatf("bench: %s: the header lane did not hold %s, or %s did not follow its decision by %0d cycles", name,
                       leave_freeing.text(), leave_taking.text(), meet));
    end
    if (leave_taking.t_acc - leave_freeing.t_acc <= ref_model.meet_window)
      fail($sformatf("bench: %s: %s is within %0d cycles of %s", name, leave_taking.text(), ref_model.meet_window,
                     leave_freeing.text()));
    distance = leave_taking.t_acc - admitted;
    if (distance > ref_model.meet_window && leave_taking.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s, %0d cycles after R1 was admitted, did not hit its entry (%s)", name,
                     leave_taking.text(), distance, leave_taking.rule));
    if (ref_model.failed) return;
    review_reached++;
    $display("WINDOW %s: admitted from cycle %0d, first packet accepted %0d cycles after it: %s", name, admitted,
             distance, leave_taking.rule);
  endtask

  // TC-OV-31: a full bucket with R1 and R1b of two keys waiting, and a stored header Y of a third key. Behind six
  // misses that fill the restart queue, a first packet X of R1b's key and a header H that hits the bucket's oldest
  // receive are accepted back to back, so that both decide one after the other when the responses go, R1 takes
  // H's way and R1b pulls X. R2 pulls Y, accepted before X and H (it joins R1 and R1b) or d cycles after them. The
  // case is reached when X and H were still undecided 4 cycles after the later of them and decided one after the
  // other, and no receive of the bucket waits once traffic has drained.
  task automatic two_leave_one_pass(string name, bit free_first, int d);
    key_t keys[PT_WAYS];
    key_t first_key;
    key_t second_key;
    key_t stored_key;
    int stored_msg;
    int pulled_msg;
    int freeing_msg;
    int miss;
    int bucket;
    int t0;
    int t;
    int t_receive;
    int values[COUNTERS];
    packet_c pulled;
    packet_c freeing;
    int later;
    bucket = empty_bucket();

    // STORED HEADER, FULL BUCKET, TWO RECEIVES WAITING
    stored_key = stim.key_in_bucket(bucket);
    send_first(stored_key, 0, stored_msg);
    drain();
    fill_bucket(bucket, PT_WAYS, keys);
    first_key = stim.key_in_bucket(bucket);
    stim.post(first_key, stim.random_addr());
    drain();
    second_key = stim.key_in_bucket(bucket);
    stim.post(second_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != 2 || ref_model.waiting[0].bucket != bucket || ref_model.waiting[1].bucket != bucket)
      fail($sformatf("bench: %s: %0d receives wait, not two of bucket %0d", name, ref_model.waiting.size(), bucket));

    // HELD HEADER LANE, THEN X AND H
    t0 = cyc + 8;
    t = t0;
    rsp_hold_until = t0 + 100;
    for (int i = 0; i < 6; i++) begin
      miss = stim.alloc_msg();
      stim.key_of[miss] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(miss, CLS_FIRST, 0, 32, 32, stim.key_of[miss]), t++, 1);
    end
    t_receive = -1;
    if (d == 0) begin
      t_receive = t++;
      stim.post(stored_key, stim.random_addr(), t_receive, 1);
    end
    pulled_msg = stim.alloc_msg();
    stim.key_of[pulled_msg] = second_key;
    freeing_msg = stim.alloc_msg();
    stim.key_of[freeing_msg] = keys[0];
    stim.send(stim.make_header(free_first ? freeing_msg : pulled_msg, CLS_FIRST, 0, 32, 32,
                               free_first ? keys[0] : second_key), t++, 1);
    stim.send(stim.make_header(free_first ? pulled_msg : freeing_msg, CLS_FIRST, 0, 32, 32,
                               free_first ? second_key : keys[0]), t++, 1);
    later = t - 1;
    if (d > 0) begin
      t_receive = later + d;
      stim.post(stored_key, stim.random_addr(), t_receive, 1);
    end
    watch_header(pulled_msg, 40, pulled);
    watch_header(freeing_msg, 40, freeing);
    while (cyc < later + 4) @(negedge core_clk);
    if (pulled.decided || freeing.decided)
      fail($sformatf("bench: %s: X or H was decided within 4 cycles of cycle %0d", name, later));
    drain();

    // CASE REACHED
    if (pulled.rule != "MT-03 miss, stored" || freeing.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s (%s) or %s (%s) did not act as planned", name, pulled.text(), pulled.rule,
                     freeing.text(), freeing.rule));
    // R1b pulls X at its store, and the header behind such a store stands one cycle in C3
    if (pulled.t_dec - freeing.t_dec != (free_first ? 1 : -2))
      fail($sformatf("bench: %s: X and H did not decide one after the other (cycles %0d and %0d)", name, pulled.t_dec,
                     freeing.t_dec));
    if (ref_model.has_waiting(bucket) || ref_model.find_posted(bucket, first_key.src, first_key.tag) < 0 ||
        ref_model.msgs[pulled_msg].state != ST_PULLING || ref_model.msgs[stored_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: R1 did not take the way, or R1b and R2 did not pull", name));
    if (ref_model.failed) return;
    review_reached++;
    $display("CASE %s: leave %s, receive accepted at cycle %0d into bucket %0d%s%s", name, "two in one pass", t_receive,
             bucket, decided_text(pulled), decided_text(freeing));
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after two waiting receives leave the queue"});

    // PLACEMENT AND CLEAN-UP
    finish_message(pulled_msg);
    finish_message(stored_msg);
    clear_bucket(bucket);
    finish_message(freeing_msg);
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // TC-OV-32: a full bucket with R1 waiting and a stored header Y. Nine receives that pull stored headers of other
  // buckets fill the pull queue while the responses are held, and a new receive Rn of the bucket and R2, which hits
  // Y, are the two entries of the skid buffer behind them. A first packet H1 frees one way one cycle before Rn and
  // H2 another d cycles after R2, both while the post lane stands. In acceptance order R1 takes H1's way, Rn waits
  // and takes H2's way, and R2 joins Rn and pulls Y, so Rn and R2 count. With highest set H1 frees the highest way
  // and H2 the lowest, so R1's recheck takes the later-freed way and Rn the earlier-freed one. The case is reached
  // when H1 and H2 decided before the first PULL after the hold, and no receive of the bucket waits once traffic
  // has drained.
  task automatic earlier_way_taken(string name, bit highest, int d);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t new_key;
    key_t stored_key;
    int pulled[$];
    int stored_msg;
    int first_msg;
    int second_msg;
    int bucket;
    int t0;
    int t_new;
    int queued_before;
    int values[COUNTERS];
    packet_c first;
    packet_c second;
    bucket = empty_bucket();

    // STORED HEADERS, FULL BUCKET, R1 WAITING
    for (int i = 0; i < 9; i++) begin
      pulled.push_back(stim.alloc_msg());
      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    stored_key = stim.key_in_bucket(bucket);
    send_first(stored_key, 0, stored_msg);
    drain();
    fill_bucket(bucket, PT_WAYS, keys);
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != 1 || ref_model.waiting[0].bucket != bucket)
      fail($sformatf("bench: %s: R1 does not wait in bucket %0d", name, bucket));

    // PULL HOLD, H1, RN, R2, H2
    queued_before = ref_model.cnt[CNT_POSTS_QUEUED];
    t0 = cyc + 8;
    rsp_hold_until = t0 + 60;
    foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
    t_new = t0 + pulled.size();
    send_first(highest ? keys[PT_WAYS-1] : keys[0], t_new - 1, first_msg);
    new_key = stim.key_in_bucket(bucket);
    stim.post(new_key, stim.random_addr(), t_new, 1);
    stim.post(stored_key, stim.random_addr(), t_new + 1, 1);
    send_first(highest ? keys[0] : keys[PT_WAYS-1], t_new + 1 + d, second_msg);
    watch_header(first_msg, 40, first);
    watch_header(second_msg, 40, second);
    drain();

    // CASE REACHED
    if (first.rule != "MT-02 hit" || second.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s (%s) or %s (%s) did not free a way", name, first.text(), first.rule, second.text(),
                     second.rule));
    if (first.t_dec >= pull_free_at || second.t_dec >= pull_free_at)
      fail($sformatf("bench: %s: H1 or H2 decided after the first PULL of cycle %0d (cycles %0d and %0d)", name,
                     pull_free_at, first.t_dec, second.t_dec));
    if (ref_model.cnt[CNT_POSTS_QUEUED] != queued_before + 2)
      fail($sformatf("bench: %s: the reference counted %0d receives, not Rn and R2", name,
                     ref_model.cnt[CNT_POSTS_QUEUED] - queued_before));
    if (ref_model.has_waiting(bucket) || ref_model.find_posted(bucket, new_key.src, new_key.tag) < 0 ||
        ref_model.find_posted(bucket, waiting_key.src, waiting_key.tag) < 0 || ref_model.ux[bucket].size() != 0)
      fail($sformatf("bench: %s: R1 and Rn do not hold ways, or Y was not pulled", name));
    if (ref_model.failed) return;
    review_reached++;
    $display("CASE %s: leave %s, receive accepted at cycle %0d into bucket %0d%s%s", name, "earlier-freed way taken",
             t_new, bucket, decided_text(first), decided_text(second));
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a new receive took the earlier-freed way"});

    // PLACEMENT AND CLEAN-UP
    clear_bucket(bucket);
    finish_message(stored_msg);
    finish_message(first_msg);
    finish_message(second_msg);
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // TC-OV-33: TC-OV-23 with the post lane behind a full pull queue. R1 and R2 of one key wait in a full bucket. Ten
  // receives that pull stored headers of other buckets fill the pull queue while the responses are held, a first
  // packet X of another key of the bucket is accepted at cycle offset x of that sequence, and a first packet S of
  // the waiting key while the post lane stands. A recheck of R2 that stands in the lane when S is stored must yield
  // it to R1 (R-09), which pulls S, and S's pulled data must reach R1's buffer. The case is reached when X and S were
  // stored while both receives waited and S was accepted before the first PULL after the hold.
  task automatic yield_behind_pulls(string name, int x);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t other_key;
    int pulled[$];
    int other_msg;
    int first_msg;
    int bucket;
    int t0;
    int waited;
    int values[COUNTERS];
    packet_c other;
    packet_c first;
    bucket = empty_bucket();

    // FULL BUCKET, R1 AND R2 WAITING
    for (int i = 0; i < 10; i++) begin
      pulled.push_back(stim.alloc_msg());
      stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
      stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
    end
    drain();
    fill_bucket(bucket, PT_WAYS, keys);
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != 2 || ref_model.waiting[0].bucket != bucket || ref_model.waiting[1].bucket != bucket)
      fail($sformatf("bench: %s: %0d receives wait, not two of bucket %0d", name, ref_model.waiting.size(), bucket));

    // PULL HOLD, X, THEN S
    t0 = cyc + 8;
    rsp_hold_until = t0 + 60;
    foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i);
    other_key = stim.key_in_bucket(bucket);
    send_first(other_key, t0 + x, other_msg);
    send_first(waiting_key, t0 + 40, first_msg);
    watch_header(other_msg, 40, other);
    watch_header(first_msg, 80, first);
    waited = 0;
    while (!ref_model.failed && first.rule == "") begin
      waited = ref_model.waiting.size();
      @(negedge core_clk);
    end
    drain();

    // CASE REACHED
    if (other.rule != "MT-03 miss, stored" || first.rule != "MT-03 miss, stored" || waited != 2)
      fail($sformatf("bench: %s: %s (%s) and %s (%s) were not both stored with two receives waiting", name,
                     other.text(), other.rule, first.text(), first.rule));
    if (first.t_acc >= pull_free_at)
      fail($sformatf("bench: %s: %s was accepted after the first PULL of cycle %0d", name, first.text(), pull_free_at));
    if (ref_model.failed) return;
    review_reached++;
    $display("CASE %s: leave recheck pulls, receive accepted at cycle %0d into bucket %0d%s%s", name, t0, bucket,
             decided_text(other), decided_text(first));
    read_counters(values);
    $display("POSTS_QUEUED %s after a waiting receive leaves the queue: read %0d, expected %0d", name,
             values[CNT_POSTS_QUEUED], ref_model.cnt[CNT_POSTS_QUEUED]);
    check_counters({name, " after a yield behind a full pull queue"});

    // PULLED DATA INTO R1'S BUFFER, CLEAN-UP
    finish_message(first_msg);
    clear_bucket(bucket);
    finish_message(other_msg);
    foreach (pulled[i]) finish_message(pulled[i]);
  endtask

  // TC-OV-34: a receive held behind one that needs a ninth place in the full overflow queue hits one of two headers
  // stored in its bucket and pulls it when its hold ends (REQ-MT-08). A first packet Z of a new key of that bucket is
  // accepted one cycle after the latest end of the hold, when the receive has surely pulled, and must be stored in
  // the way that the pull freed. The case is reached when the receive was held and pulled, and Z was stored.
  task automatic store_after_held_pull(string name);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t stored_keys[2];
    key_t key;
    key_t other[PT_WAYS];
    key_t needy_key;
    int needy_bucket;
    int stored_msgs[2];
    int freeing_msg;
    int late_msg;
    int full_bucket;
    int bucket;
    int t0;
    int latest;
    int late_at;
    int values[COUNTERS];
    packet_c freeing;
    packet_c late;

    // FULL OVERFLOW QUEUE, FULL UNEXPECTED BUCKET
    needy_bucket = empty_bucket();
    fill_bucket(needy_bucket, PT_WAYS, other);
    needy_key = stim.key_in_bucket(needy_bucket);
    full_bucket = empty_bucket();
    fill_bucket(full_bucket, PT_WAYS, keys);
    waiting_key = stim.key_in_bucket(full_bucket);
    for (int i = 0; i < OVERFLOW_DEPTH; i++) stim.post(waiting_key, stim.random_addr());
    drain();
    bucket = empty_bucket();
    foreach (stored_keys[i]) begin
      stored_keys[i] = stim.key_in_bucket(bucket);
      send_first(stored_keys[i], 0, stored_msgs[i]);
    end
    drain();
    if (ref_model.waiting.size() != OVERFLOW_DEPTH || ref_model.ux[bucket].size() != UX_WAYS)
      fail($sformatf("bench: %s: the overflow queue or unexpected bucket %0d is not full", name, bucket));

    // HELD RECEIVE BEHIND ONE THAT NEEDS A NINTH PLACE, THE HEADER THAT ENDS THE HOLD, Z
    t0 = cyc + 8;
    stim.post(needy_key, stim.random_addr(), t0 - 1, 1);
    stim.post(stored_keys[1], stim.random_addr(), t0, 1);
    send_first(keys[0], t0 + 40, freeing_msg);
    watch_header(freeing_msg, 80, freeing);
    while (!freeing.decided) @(negedge core_clk);
    latest = freeing.t_dec + ROOM_LATE + ROOM_BEHIND;
    late_at = latest + 1;
    key = stim.key_in_bucket(bucket);
    send_first(key, late_at, late_msg);
    watch_header(late_msg, 80, late);
    drain();

    // CASE REACHED
    if (ref_model.msgs[stored_msgs[1]].state != ST_PULLING || late.rule != "MT-03 miss, stored")
      fail($sformatf("bench: %s: the held receive did not pull message %0d, or %s was not stored (%s)", name,
                     stored_msgs[1], late.text(), late.rule));
    if (ref_model.failed) return;
    review_reached++;
    $display("CASE %s: leave held receive pulls, receive accepted at cycle %0d into bucket %0d%s%s, hold ended by %0d", name,
             t0, bucket, decided_text(freeing), decided_text(late), latest);
    read_counters(values);
    check_counters({name, " after a store behind a held receive's pull"});

    // CLEAN-UP
    finish_message(stored_msgs[1]);
    finish_message(stored_msgs[0]);
    finish_message(late_msg);
    clear_bucket(full_bucket);
    clear_bucket(needy_bucket);
    finish_message(freeing_msg);
  endtask

  // Cases of TC-OV-29 to TC-OV-34, numbered as queue_cases numbers its own
  task automatic review_cases(int wanted, output int n);
    n = 0;
    // TC-OV-29: late admission behind a held header lane
    for (int hits = 0; hits <= 1; hits++)
      for (int meet = 2; meet <= 6; meet++)
        if (queue_pick(wanted, n++))
          late_admission($sformatf("TC-OV-29 %s meet=%0d", hit_text(hits), meet), 0, hits, meet);
    // TC-OV-30: late admission behind a full pull queue
    for (int hits = 0; hits <= 1; hits++)
      for (int meet = 2; meet <= 8; meet++)
        if (queue_pick(wanted, n++))
          late_admission($sformatf("TC-OV-30 %s meet=%0d", hit_text(hits), meet), 1, hits, meet);
    // TC-OV-31: two waiting receives leave in one pass of rechecks
    for (int free_first = 0; free_first <= 1; free_first++)
      for (int d = 0; d <= 2; d++)
        if (queue_pick(wanted, n++))
          two_leave_one_pass($sformatf("TC-OV-31 %s d=%0d", free_first ? "free first" : "store first", d), free_first, d);
    // TC-OV-32: a new receive ahead of R2 takes the earlier-freed way
    for (int highest = 0; highest <= 1; highest++)
      for (int d = 1; d <= 3; d++)
        if (queue_pick(wanted, n++))
          earlier_way_taken($sformatf("TC-OV-32 first=%s d=%0d", highest ? "highest" : "lowest", d), highest, d);
    // TC-OV-33: a yield to the oldest receive while the pull queue is full
    for (int x = 0; x <= 9; x++)
      if (queue_pick(wanted, n++)) yield_behind_pulls($sformatf("TC-OV-33 x=%0d", x), x);
    // TC-OV-34: a store after a held receive's pull
    if (queue_pick(wanted, n++)) store_after_held_pull("TC-OV-34");
  endtask

  // One case of TC-OV-29 to TC-OV-34 a run (+case=N); +case=-1 prints the count
  task automatic test_review();
    int wanted;
    int count;
    set_seed(8'h11);
    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
    review_cases(-2, count);
    if (wanted < 0) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (wanted >= count) fail($sformatf("bench: no review case %0d", wanted));
    review_reached = 0;
    review_cases(wanted, count);
    if (review_reached != 1) fail($sformatf("bench: review case %0d was not reached", wanted));
  endtask

  // ACK AND PULL ORDER, WINDOW BASE (TC-RS-18 to TC-RS-21)
  int ack_end_after[4] = '{12, 30, 55, 80};

  // TC-RS-18: with responses held, eight one-beat packets of M1 fill the ACK queue. Packet P of M1 is accepted at
  // c and a first packet of the done message M2 at c + 1, so M2's ACK again waits for room from its decision at
  // c + 5. P's payload ends end_after cycles after that decision, then responses are let go. M2's ACK must leave
  // first (REQ-RP-01).
  task automatic ack_behind_full_queue(int end_after);
    int m1;
    int m2;
    int c;
    header_t h;
    packet_c p_pkt;
    packet_c d_pkt;
    eager_message(32, 0, m2);
    drain();
    placing_message(m1);
    rsp_hold_until = cyc + 100000;
    c = cyc + 30;
    h = stim.make_header(m1, CLS_CONT, 1, 32, 1 << 20, stim.key_of[m1]);
    for (int p = 1; p <= 8; p++) begin
      h.psn = p;
      stim.send(h, c - 20 + p, 1);
    end
    h.psn = 9;
    stim.send(h, c, 1, 0, 0, end_after + 4);
    stim.send(stim.make_header(m2, CLS_FIRST, 0, 32, 32, stim.key_of[m2]), c + 1, 1);
    watch_header(m1, 100, p_pkt);
    while (p_pkt.h.psn != 9) begin
      @(negedge core_clk);
      watch_header(m1, 100, p_pkt);
    end
    watch_header(m2, 100, d_pkt);
    while (!p_pkt.ended) @(negedge core_clk);
    wait_cycles(20);
    if (!d_pkt.decided || p_pkt.t_last - d_pkt.t_dec != end_after)
      fail($sformatf("bench: TC-RS-18 payload end %0d cycles after the ACK's decision, not %0d", p_pkt.t_last - d_pkt.t_dec,
                     end_after));
    rsp_hold_until = cyc + 1;
    drain();
  endtask

  // TC-RS-19: responses held while seven first packets miss, so that the header lane stands behind a full restart
  // queue. Packet P of a placing message, accepted ahead of the misses, ends at L while the lane is held, and a
  // first packet D of a done message is accepted at L + offset. D's ACK again has its cause offset + 3 cycles after
  // P's, so for offsets of 6 or more P's ACK must leave first (REQ-RP-01).
  task automatic ack_behind_held_lane(int offset);
    int mp;
    int md;
    int ms;
    int t0;
    int last;
    header_t h;
    packet_c d_pkt;
    eager_message(32, 0, md);
    drain();
    placing_message(mp);
    rsp_hold_until = cyc + 100000;
    t0 = cyc + 8;
    last = t0 + 31;
    h = stim.make_header(mp, CLS_CONT, 1, 32, 1 << 20, stim.key_of[mp]);
    stim.send(h, t0, 1, 0, 0, 30);
    for (int i = 0; i < 7; i++) begin
      ms = stim.alloc_msg();
      stim.key_of[ms] = stim.random_key();
      stim.send(stim.make_header(ms, CLS_FIRST, 0, 32, 32, stim.key_of[ms]), t0 + 1 + i, 1);
    end
    stim.send(stim.make_header(md, CLS_FIRST, 0, 32, 32, stim.key_of[md]), last + offset, 1);
    watch_header(md, 100, d_pkt);
    wait_cycles(12);
    if (d_pkt.decided || ref_model.undecided.size() < 2)
      fail("bench: TC-RS-19 header lane not held behind the full restart queue when D arrived");
    rsp_hold_until = cyc + 1;
    drain();
    for (int m = 0; m < MESSAGES; m++)
      if (m != stim.filler_msg && ref_model.msgs[m].state == ST_RESTARTED) finish_message(m);
  endtask

  // TC-RS-20: a message of 1,048,576 bytes (mlen 0) placed with packets 0 to 255 of 64 bytes, so that the window
  // base passes psn 255; every packet sent again is then a duplicate, acknowledged again with the bytes placed
  task automatic window_past_last_psn();
    int resend[12] = '{0, 1, 5, 31, 32, 33, 100, 200, 224, 225, 254, 255};
    int m;
    int duplicates;
    key_t k;
    header_t h;
    m = stim.alloc_msg();
    k = stim.random_key();
    stim.key_of[m] = k;
    stim.post(k, stim.random_addr());
    drain();
    h = stim.make_header(m, CLS_FIRST, 0, 64, 0, k);
    for (int p = 0; p < 256; p++) begin
      h.cls = (p == 0) ? CLS_FIRST : CLS_CONT;
      h.psn = p;
      stim.send(h);
      if (p % 16 == 15) drain();
    end
    drain();
    if (ref_model.msgs[m].state != ST_PLACING || ref_model.msgs[m].base != 256 || ref_model.msgs[m].bytes != 256 * 64)
      fail($sformatf("bench: TC-RS-20 message %0d not placing with base 256 and 16384 bytes (base %0d, bytes %0d)", m,
                     ref_model.msgs[m].base, ref_model.msgs[m].bytes));
    duplicates = ref_model.cnt[CNT_DUPLICATES];
    foreach (resend[i]) begin
      h.cls = (resend[i] == 0) ? CLS_FIRST : CLS_CONT;
      h.psn = resend[i];
      stim.send(h);
      drain();
    end
    if (ref_model.cnt[CNT_DUPLICATES] - duplicates != 12)
      fail($sformatf("bench: TC-RS-20 counted %0d duplicates, not 12", ref_model.cnt[CNT_DUPLICATES] - duplicates));
  endtask

  // TC-RS-21: responses are held while six receives hit first packets stored two in each of three buckets, so
  // that five PULLs fill the pull queue and the output register and the sixth receive R6, accepted at t, holds the
  // post lane (REQ-RP-02). A header at t + g sends a PULL from the header lane: in form (a) a first packet of key
  // K, which the receive Q waiting in a full bucket pulls at its store, in form (b) the first packet of the pulling
  // message P sent again. Responses go 10 cycles after that header's decision, and R6's PULL, caused g + 1
  // cycles earlier, must leave first (REQ-RP-01). The case is reached when every transfer came as planned,
  // no PULL left before that decision, and the reference judged the header as planned.
  // Form (c) turns the order round. The first packet of P is sent again at t, just after the fifth receive, so
  // its PULL waits in the header lane's register. R6 comes at t + g and waits in P4, and a filler header X
  // accepted after R6 stands in C3 behind the register. Responses go 12 cycles after X's acceptance, and the
  // register's PULL, caused g - 1 cycles before R6's, must leave first.
  localparam int FORM_STORE = 0;
  localparam int FORM_AGAIN = 1;
  localparam int FORM_FIRST = 2;

  int held_gaps[3] = '{10, 20, 30};
  int held_reached;

  task automatic pull_behind_held_lookup(string name, int form, int g);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t again_key;
    int pulled[6];
    int buckets[3];
    int again_msg;
    int late_msg;
    int bucket;
    int t;
    int start;
    string source;
    string planned;
    packet_c late;
    packet_c behind;

    // SIX STORED FIRST PACKETS, FULL BUCKET WITH Q WAITING, P PULLING
    foreach (buckets[i]) buckets[i] = empty_bucket();
    foreach (pulled[i]) send_first(stim.key_in_bucket(buckets[i % 3]), 0, pulled[i]);
    drain();
    bucket = empty_bucket();
    fill_bucket(bucket, PT_WAYS, keys);
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    again_msg = -1;
    if (form != FORM_STORE) begin
      again_key = stim.key_in_bucket(empty_bucket());
      send_first(again_key, 0, again_msg);
      drain();
      stim.post(again_key, stim.random_addr());
      drain();
      if (ref_model.msgs[again_msg].state != ST_PULLING) fail($sformatf("bench: %s: P is not pulling", name));
    end
    foreach (buckets[i])
      if (ref_model.ux[buckets[i]].size() != UX_WAYS)
        fail($sformatf("bench: %s: unexpected bucket %0d is not full", name, buckets[i]));
    if (ref_model.find_posted(bucket, waiting_key.src, waiting_key.tag) >= 0 || !ref_model.has_waiting(bucket))
      fail($sformatf("bench: %s: Q does not wait in bucket %0d", name, bucket));

    // HELD RESPONSES, SIX RECEIVES, HEADER-LANE PULL
    t = cyc + 16;
    rsp_hold_until = t + 100000;
    foreach (pulled[i]) begin
      stim.post(stim.key_of[pulled[i]], stim.random_addr(), (form == FORM_FIRST && i == 5) ? t + g : t - 5 + i, 1);
      pull_sent_at[pulled[i]] = -1;
    end
    if (form == FORM_STORE) send_first(waiting_key, t + g, late_msg);
    else begin
      late_msg = again_msg;
      stim.send(stim.make_header(again_msg, CLS_FIRST, 0, 32, 32, again_key), form == FORM_FIRST ? t : t + g, 1);
    end
    if (form == FORM_FIRST) stim.send(stim.filler_header(), t + g + 2, 1);
    pull_sent_at[late_msg] = -1;
    watch_header(late_msg, g + 40, late);
    start = cyc;
    while (!late.decided && cyc - start < 200) @(negedge core_clk);
    if (!late.decided) fail($sformatf("bench: %s: %s not decided within 200 cycles", name, late.text()));
    behind = null;
    if (form == FORM_FIRST) begin
      watch_header(stim.filler_msg, g + 40, behind);
      rsp_hold_until = behind.t_acc + 12;
      while (cyc < rsp_hold_until - 1) @(negedge core_clk);
      if (behind.decided || behind.t_acc <= t + g || pull_sent_at[late_msg] >= 0)
        fail($sformatf("bench: %s: X (%s) was not accepted after R6 and held behind the waiting PULL", name,
                       behind.text()));
    end
    else rsp_hold_until = late.t_dec + 10;
    foreach (pulled[i])
      if (pull_sent_at[pulled[i]] >= 0)
        fail($sformatf("bench: %s: the PULL of message %0d left at cycle %0d, before the responses were let go", name,
                       pulled[i], pull_sent_at[pulled[i]]));

    // EARLIER CAUSE FIRST
    source = "sent again";
    if (form == FORM_STORE) source = "store";
    while ((pull_sent_at[pulled[5]] < 0 || pull_sent_at[late_msg] < 0) && cyc - start < 400) @(negedge core_clk);
    if (pull_sent_at[pulled[5]] < 0 || pull_sent_at[late_msg] < 0)
      fail($sformatf("%s: the PULLs of messages %0d and %0d did not both leave within 400 cycles", name, pulled[5],
                     late_msg));
    if (form == FORM_FIRST && pull_sent_at[late_msg] > pull_sent_at[pulled[5]])
      fail($sformatf("%s: REQ-RP-01: PULL of R6 (message %0d, lookup, cause cycle %0d) left at cycle %0d, before the PULL of message %0d (sent again, cause cycle %0d) at cycle %0d",
                     name, pulled[5], t + g + 3, pull_sent_at[pulled[5]], late_msg, late.t_acc + 4,
                     pull_sent_at[late_msg]));
    if (form != FORM_FIRST && pull_sent_at[late_msg] < pull_sent_at[pulled[5]])
      fail($sformatf("%s: REQ-RP-01: PULL of message %0d (%s, cause cycle %0d) left at cycle %0d, before the PULL of R6 (message %0d, lookup, cause cycle %0d) at cycle %0d",
                     name, late_msg, source, late.t_acc + 4, pull_sent_at[late_msg],
                     pulled[5], t + 3, pull_sent_at[pulled[5]]));
    drain();

    // CASE REACHED
    planned = "RS-04 pulling, first packet again, PULL again";
    if (form == FORM_STORE) planned = "MT-03 miss, stored";
    if (late.t_acc != (form == FORM_FIRST ? t : t + g) || late.rule != planned)
      fail($sformatf("bench: %s: %s did not come at cycle %0d, or was not judged %s (%s)", name, late.text(),
                     form == FORM_FIRST ? t : t + g, planned, late.rule));
    if (form == FORM_STORE && (ref_model.msgs[late_msg].state != ST_PULLING || ref_model.has_waiting(bucket)))
      fail($sformatf("bench: %s: Q did not pull message %0d at its store", name, late_msg));
    foreach (pulled[i])
      if (ref_model.msgs[pulled[i]].state != ST_PULLING)
        fail($sformatf("bench: %s: message %0d was not pulled", name, pulled[i]));
    if (ref_model.failed) return;
    held_reached++;
    $display("CASE %s: R6 accepted at cycle %0d%s, responses from cycle %0d, PULLs of R6 at %0d and of the header at %0d",
             name, form == FORM_FIRST ? t + g : t, decided_text(late), rsp_hold_until, pull_sent_at[pulled[5]],
             pull_sent_at[late_msg]);
    check_counters({name, " after a header-lane PULL behind a held lookup"});

    // CLEAN-UP
    clear_bucket(bucket);
    foreach (pulled[i]) finish_message(pulled[i]);
    finish_message(late_msg);
  endtask

  // TC-RS-21 in forms (a), (b) and (c) at every gap; +form=a, b or c and +gap=G pick some of them
  task automatic held_lookup_cases();
    string form_arg;
    string form_name;
    int gap_arg;
    int expected;
    if (!$value$plusargs("form=%s", form_arg)) form_arg = "";
    if (!$value$plusargs("gap=%d", gap_arg)) gap_arg = 0;
    expected = 0;
    held_reached = 0;
    for (int form = FORM_STORE; form <= FORM_FIRST; form++)
      foreach (held_gaps[i]) begin
        form_name = form == FORM_STORE ? "a" : form == FORM_AGAIN ? "b" : "c";
        if ((form_arg != "" && form_arg != form_name) || (gap_arg != 0 && gap_arg != held_gaps[i])) continue;
        expected++;
        pull_behind_held_lookup($sformatf("TC-RS-21 (%s) g=%0d", form_name, held_gaps[i]), form, held_gaps[i]);
      end
    $display("REACHED %0d of %0d TC-RS-21 cases", held_reached, expected);
    if (expected == 0 || held_reached != expected)
      fail($sformatf("bench: %0d of %0d TC-RS-21 cases were reached", held_reached, expected));
  endtask

  // TC-RS-22: the header lane never waits for good behind its PULL register (REQ-HI-02, REQ-MT-09). Message M is
  // pulling and responses are held from before cycle c. From c, lates first packets of M again queue its PULL again
  // (REQ-RS-04). A first packet H of a new message N of key K, in an empty bucket B, follows and is stored. The
  // header after H loads the register with a PULL: a first packet of M again (forms a and d), or a first packet of a
  // new key KQ whose receive Q waits behind the full bucket B2, so that Q pulls it at its store (form b); form c
  // sends two first packets of M. A header O of bucket B follows them: psn 1 of a message not under way, dropped
  // (forms a to c), or a first packet of another key of B, stored (form d). A receive R of K two cycles after O hits
  // or meets H and is held by O (REQ-PI-01). Responses go 16 cycles after H. The case is reached when every header
  // came as planned, O was decided, and M's PULLs, the register's PULL and R's PULL of N left, R's after O's
  // decision.
  localparam int LOCK_AGAIN = 0;
  localparam int LOCK_STORE = 1;
  localparam int LOCK_TWO = 2;
  localparam int LOCK_STORED_O = 3;

  int lock_reached;

  task automatic lane_behind_held_pull(string name, int form, int lates);
    key_t keys[PT_WAYS];
    key_t m_key;
    key_t k_key;
    key_t q_key;
    int m_msg;
    int n_msg;
    int o_msg;
    int q_msg;
    int b;
    int b2;
    int c;
    int t_h;
    int t_o;
    int between;
    int m_pulls;
    packet_c h_pkt;
    packet_c o_pkt;

    // M PULLING, FULL BUCKET B2 WITH Q WAITING, EMPTY BUCKET B
    m_key = stim.key_in_bucket(empty_bucket());
    send_first(m_key, 0, m_msg);
    drain();
    stim.post(m_key, stim.random_addr());
    drain();
    if (ref_model.msgs[m_msg].state != ST_PULLING) fail($sformatf("bench: %s: M (message %0d) is not pulling", name, m_msg));
    if (form == LOCK_STORE) begin
      b2 = empty_bucket();
      fill_bucket(b2, PT_WAYS, keys);
      q_key = stim.key_in_bucket(b2);
      stim.post(q_key, stim.random_addr());
      drain();
      if (waiting_in(b2) != 1) fail($sformatf("bench: %s: Q does not wait in bucket %0d", name, b2));
    end
    b = empty_bucket();
    k_key = stim.key_in_bucket(b);

    // LATE FIRST PACKETS, H, REGISTER'S HEADER, O, R
    c = cyc + 16;
    t_h = c + lates;
    between = (form == LOCK_TWO) ? 2 : 1;
    t_o = t_h + between + 1;
    rsp_hold_until = t_h + 16;
    for (int i = 0; i < lates; i++) stim.send(stim.make_header(m_msg, CLS_FIRST, 0, 32, 32, m_key), c + i, 1);
    send_first(k_key, t_h, n_msg);
    if (form == LOCK_STORE) send_first(q_key, t_h + 1, q_msg);
    else for (int i = 1; i <= between; i++) stim.send(stim.make_header(m_msg, CLS_FIRST, 0, 32, 32, m_key), t_h + i, 1);
    if (form == LOCK_STORED_O) send_first(stim.other_key(k_key), t_o, o_msg);
    else begin
      o_msg = stim.alloc_msg();
      stim.send(stim.make_header(o_msg, CLS_CONT, 1, 32, 2 * PACKET_BYTES, stim.key_in_bucket(b)), t_o, 1);
    end
    stim.post(k_key, stim.random_addr(), t_o + 2, 1);
    pull_count[m_msg] = 0;
    pull_sent_at[n_msg] = -1;
    if (form == LOCK_STORE) pull_sent_at[q_msg] = -1;
    watch_header(n_msg, lates + 40, h_pkt);
    watch_header(o_msg, lates + 40, o_pkt);

    // EVERY HEADER DECIDED, EVERY PULL OUT
    while (!o_pkt.decided && cyc < rsp_hold_until + 100) @(negedge core_clk);
    if (!o_pkt.decided)
      fail($sformatf("%s: REQ-HI-02: %s, accepted at cycle %0d, was not decided within 100 cycles of the responses' release at cycle %0d",
                     name, o_pkt.text(), o_pkt.t_acc, rsp_hold_until));
    m_pulls = lates + ((form == LOCK_STORE) ? 0 : between);
    while ((pull_count[m_msg] < m_pulls || pull_sent_at[n_msg] < 0 || (form == LOCK_STORE && pull_sent_at[q_msg] < 0))
           && cyc < rsp_hold_until + 200) @(negedge core_clk);
    if (pull_count[m_msg] < m_pulls)
      fail($sformatf("%s: REQ-RS-04: %0d of the %0d PULLs of message %0d left within 200 cycles of the responses' release",
                     name, pull_count[m_msg], m_pulls, m_msg));
    if (form == LOCK_STORE && pull_sent_at[q_msg] < 0)
      fail($sformatf("%s: REQ-MT-06: Q's PULL of message %0d did not leave within 200 cycles of the responses' release",
                     name, q_msg));
    if (pull_sent_at[n_msg] < 0)
      fail($sformatf("%s: REQ-MT-08: R's PULL of message %0d did not leave within 200 cycles of the responses' release",
                     name, n_msg));
    if (pull_sent_at[n_msg] <= o_pkt.t_dec)
      fail($sformatf("%s: REQ-PI-01: R's PULL of message %0d left at cycle %0d, before %s was decided at cycle %0d",
                     name, n_msg, pull_sent_at[n_msg], o_pkt.text(), o_pkt.t_dec));
    drain();

    // CASE REACHED
    if (h_pkt.t_acc != t_h || o_pkt.t_acc != t_o || h_pkt.rule != "MT-03 miss, stored" ||
        (form == LOCK_STORED_O ? o_pkt.rule != "MT-03 miss, stored" : !o_pkt.drop_seen))
      fail($sformatf("bench: %s: %s or %s did not come as planned (%0d, %0d), or was not judged as planned (%s, %s)",
                     name, h_pkt.text(), o_pkt.text(), t_h, t_o, h_pkt.rule, o_pkt.rule));
    if (ref_model.msgs[n_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: R did not pull message %0d", name, n_msg));
    if (form == LOCK_STORE && (ref_model.msgs[q_msg].state != ST_PULLING || waiting_in(b2) != 0))
      fail($sformatf("bench: %s: Q did not pull message %0d at its store", name, q_msg));
    if (ref_model.failed) return;
    lock_reached++;
    $display("CASE %s: H%s, O%s, responses from cycle %0d, %0d PULLs of M, PULL of N at cycle %0d", name,
             decided_text(h_pkt), decided_text(o_pkt), rsp_hold_until, pull_count[m_msg], pull_sent_at[n_msg]);
    check_counters({name, " after a held receive beside the header lane's PULL"});

    // CLEAN-UP
    finish_message(m_msg);
    finish_message(n_msg);
    if (form == LOCK_STORED_O) finish_message(o_msg);
    if (form == LOCK_STORE) begin
      finish_message(q_msg);
      clear_bucket(b2);
    end
  endtask

  // TC-RS-22 in forms (a) to (d) after 6 to 8 late first packets; +form=a to d and +lates=6 to 8 pick some of them.
  // Form (c) stops at 7: with 8, a header of its run finds hdr_ready low (REQ-HI-01) and comes later than planned.
  task automatic lock_cases();
    string form_arg;
    string form_name;
    int lates_arg;
    int expected;
    if (!$value$plusargs("form=%s", form_arg)) form_arg = "";
    if (!$value$plusargs("lates=%d", lates_arg)) lates_arg = 0;
    expected = 0;
    lock_reached = 0;
    for (int form = LOCK_AGAIN; form <= LOCK_STORED_O; form++)
      for (int lates = 6; lates <= 8; lates++) begin
        form_name = form == LOCK_AGAIN ? "a" : form == LOCK_STORE ? "b" : form == LOCK_TWO ? "c" : "d";
        if ((form_arg != "" && form_arg != form_name) || (lates_arg != 0 && lates_arg != lates)) continue;
        if (form == LOCK_TWO && lates == 8) continue;
        expected++;
        lane_behind_held_pull($sformatf("TC-RS-22 (%s) lates=%0d", form_name, lates), form, lates);
      end
    $display("REACHED %0d of %0d TC-RS-22 cases", lock_reached, expected);
    if (expected == 0 || lock_reached != expected)
      fail($sformatf("bench: %0d of %0d TC-RS-22 cases were reached", lock_reached, expected));
  endtask

  task automatic response_order_cases(int wanted);
    if (wanted == 0 || wanted == 18)
      foreach (ack_end_after[i]) ack_behind_full_queue(ack_end_after[i]);
    if (wanted == 0 || wanted == 19)
      for (int offset = 5; offset <= 9; offset++) ack_behind_held_lane(offset);
    if (wanted == 0 || wanted == 20) window_past_last_psn();
    if (wanted == 0 || wanted == 21) held_lookup_cases();
    if (wanted == 0 || wanted == 22) lock_cases();
  endtask

  // TC-RS-18 to TC-RS-22 alone; +case=18 to 22 picks one
  task automatic test_responses();
    int wanted;
    set_seed(8'h3C);
    if (!$value$plusargs("case=%d", wanted)) wanted = 0;
    if (wanted != 0 && (wanted < 18 || wanted > 22)) fail($sformatf("bench: no response case %0d", wanted));
    response_order_cases(wanted);
    wait_cycles(20);
    stim.send(stim.filler_header());
    drain();
  endtask

  // PULLS IN ACCEPTANCE ORDER
  localparam int OWN_OPEN = 0;      // the receive pulls by its own lookup, nothing ahead of it
  localparam int OWN_REFUSED = 1;   // a refused first packet of the bucket is still undecided at the receive
  localparam int OWN_HELD = 2;      // the receive waits in the skid buffer for an older header of its bucket
  localparam int OWN_JOIN = 3;      // receives of the bucket wait in the overflow queue ahead of the receive
  localparam int OWN_MISSES = 6;    // misses that fill the restart queue while responses are held

  localparam int LATE_STORE = 0;    // a first packet of a new key of the bucket
  localparam int LATE_AGAIN = 1;    // the pulled message's first packet sent again
  localparam int LATE_PULLED = 2;   // the pulled message's first pulled-data packet

  int pull_reached;

  function automatic string late_text(int what);
    case (what)
      LATE_AGAIN: return "first packet again";
      LATE_PULLED: return "pulled data";
      default: return "store";
    endcase
  endfunction

  function automatic string late_rule(int what);
    case (what)
      LATE_AGAIN: return "RS-04 pulling, first packet again, PULL again";
      LATE_PULLED: return "RS-03 inside the window";
      default: return "MT-03 miss, stored";
    endcase
  endfunction

  // The header of what kind for message m (or a new message of bucket when what is LATE_STORE), at cycle at
  task automatic send_late(int what, int m, key_t key, int bucket, int at, output int late_msg);
    late_msg = m;
    case (what)
      LATE_AGAIN: stim.send(stim.make_header(m, CLS_FIRST, 0, 32, 32, key), at, 1);
      LATE_PULLED: stim.send(stim.make_header(m, CLS_PULLED, 0, 32, 32, key), at, 1);
      default: send_first(stim.key_in_bucket(bucket), at, late_msg);
    endcase
  endtask

  // The header of message m accepted after header earlier, before it decides
  task automatic watch_later(int m, packet_c earlier, int limit, output packet_c found);
    int start;
    start = cyc;
    found = null;
    while (found == null) begin
      foreach (ref_model.undecided[i])
        if (ref_model.undecided[i].h.msg == m && ref_model.undecided[i].id > earlier.id) found = ref_model.undecided[i];
      if (found != null) break;
      if (cyc - start > limit) fail($sformatf("bench: message %0d was not accepted again within %0d cycles", m, limit));
      @(negedge core_clk);
    end
  endtask

  // TC-OV-35 and TC-OV-40: both unexpected ways of a bucket hold stored first packets of K1 and K2. A receive R of
  // K2 is accepted at t0 and pulls by its own lookup, and a header follows it by d cycles: a first packet of a new
  // key of the bucket, which must be stored because R freed a way (TC-OV-35), or the pulled message's first packet
  // sent again or its pulled data (TC-OV-40). With OWN_REFUSED, a first packet of a third key accepted gap cycles
  // before R is refused and still undecided at t0. With OWN_HELD, that refused first packet comes 2 cycles before
  // R, behind misses that fill the restart queue while responses are held, and a receive of a fourth key, inserted
  // into the bucket, 1 cycle before R, so that R waits in the skid buffer until the refused packet decides
  // (REQ-PI-01). With OWN_JOIN, the bucket's posted ways hold receives of other keys and one more waits in the
  // overflow queue, so that R hits while receives of its bucket wait and must still pull at once (REQ-MT-06). The
  // case is reached when every header came as planned, R pulled K2, the older first packet was refused after t0,
  // and the late header had the outcome of acceptance order.
  task automatic own_pull_then(string name, int kind, int gap, int what, int d);
    key_t posted_keys[PT_WAYS];
    key_t stored_keys[2];
    int stored_msgs[2];
    int older_msg;
    int late_msg;
    int misses[$];
    int bucket;
    int t0;
    packet_c older;
    packet_c late;
    bucket = empty_bucket();

    // FULL UNEXPECTED BUCKET
    foreach (stored_keys[i]) begin
      stored_keys[i] = stim.key_in_bucket(bucket);
      send_first(stored_keys[i], 0, stored_msgs[i]);
    end
    drain();
    if (ref_model.ux[bucket].size() != UX_WAYS)
      fail($sformatf("bench: %s: unexpected bucket %0d is not full", name, bucket));
    if (kind == OWN_JOIN) begin
      fill_bucket(bucket, PT_WAYS, posted_keys);
      stim.post(stim.key_in_bucket(bucket), stim.random_addr());
      drain();
      if (!ref_model.has_waiting(bucket))
        fail($sformatf("bench: %s: no receive waits in bucket %0d", name, bucket));
    end

    // MISSES, OLDER HEADER, RECEIVE, LATE HEADER
    t0 = cyc + 12;
    if (kind == OWN_HELD) begin
      rsp_hold_until = t0 + 40;
      for (int i = 0; i < OWN_MISSES; i++) begin
        misses.push_back(stim.alloc_msg());
        stim.key_of[misses[i]] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(misses[i], CLS_FIRST, 0, 32, 32, stim.key_of[misses[i]]), t0 - 10 + i, 1);
      end
    end
    older_msg = -1;
    older = null;
    if (kind == OWN_REFUSED || kind == OWN_HELD) send_first(stim.key_in_bucket(bucket), t0 - gap, older_msg);
    if (kind == OWN_HELD) stim.post(stim.key_in_bucket(bucket), stim.random_addr(), t0 - 1, 1);
    stim.post(stored_keys[1], stim.random_addr(), t0, 1);
    send_late(what, stored_msgs[1], stored_keys[1], bucket, t0 + d, late_msg);
    if (older_msg >= 0) watch_header(older_msg, 40, older);
    watch_header(late_msg, 40, late);
    drain();

    // CASE REACHED
    if (late.t_acc != t0 + d || late.rule != late_rule(what))
      fail($sformatf("bench: %s: %s came %0d cycles after the receive of cycle %0d, not %0d, or was not judged %s (%s)",
                     name, late.text(), late.t_acc - t0, t0, d, late_rule(what), late.rule));
    if (what == LATE_STORE && ref_model.msgs[stored_msgs[1]].state != ST_PULLING)
      fail($sformatf("bench: %s: the receive did not pull message %0d", name, stored_msgs[1]));
    if (older != null && (older.rule != "MT-04 miss, unexpected bucket full" || older.t_dec <= t0))
      fail($sformatf("bench: %s: %s was not refused after cycle %0d (%s)", name, older.text(), t0, older.rule));
    if (ref_model.failed) return;
    pull_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d%s%s", name, t0, bucket,
             older == null ? "" : decided_text(older), decided_text(late));
    check_counters({name, " after a header behind a receive's own pull"});

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(stored_msgs[1]);
    finish_message(stored_msgs[0]);
    if (what == LATE_STORE) finish_message(late_msg);
    foreach (misses[i]) finish_message(misses[i]);
  endtask

  // TC-OV-36 and TC-MT-22 (recheck): the bucket's posted ways are full, and behind them wait ahead receives of
  // other keys of the bucket and then R of key K. A first packet X of another key is stored early cycles before a
  // first packet S of K, accepted at t0 (early 0: X is stored and its rechecks settle first). S is stored and R
  // pulls it at its store (REQ-MT-06, REQ-RG-06), so a header k cycles after S sees R's pull: a first packet of a
  // new key of the bucket is stored (TC-OV-36), the first packet of S's message sent again gets a PULL again, and
  // its pulled data is placed. The case is reached when S and the late header came as planned, both X and S were
  // stored, and the late header had the outcome of acceptance order.
  task automatic waiting_pull_then(string name, int ahead, int early, int what, int k);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    int other_msg;
    int first_msg;
    int late_msg;
    int bucket;
    int t0;
    packet_c other;
    packet_c first;
    packet_c late;
    bucket = empty_bucket();

    // FULL BUCKET, AHEAD AND R WAITING
    fill_bucket(bucket, PT_WAYS, keys);
    for (int i = 0; i < ahead; i++) stim.post(stim.key_in_bucket(bucket), stim.random_addr());
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != ahead + 1 || ref_model.waiting[ahead].tag != waiting_key.tag)
      fail($sformatf("bench: %s: %0d receives wait, not %0d of bucket %0d", name, ref_model.waiting.size(), ahead + 1,
                     bucket));

    // X, S, LATE HEADER
    other = null;
    if (early == 0) begin
      send_first(stim.key_in_bucket(bucket), 0, other_msg);
      drain();
    end
    t0 = cyc + 8;
    if (early != 0) send_first(stim.key_in_bucket(bucket), t0 - early, other_msg);
    send_first(waiting_key, t0, first_msg);
    send_late(what, first_msg, waiting_key, bucket, t0 + k, late_msg);
    if (early != 0) watch_header(other_msg, 40, other);
    watch_header(first_msg, 40, first);
    if (what == LATE_STORE) watch_header(late_msg, 80, late);
    else watch_later(late_msg, first, 80, late);
    drain();

    // CASE REACHED
    if (first.t_acc != t0 || late.t_acc != t0 + k || late.rule != late_rule(what))
      fail($sformatf("bench: %s: %s or %s did not come as planned (%0d, %0d), or the latter was not judged %s (%s)",
                     name, first.text(), late.text(), t0, t0 + k, late_rule(what), late.rule));
    if ((other != null && other.rule != "MT-03 miss, stored") || first.rule != "MT-03 miss, stored")
      fail($sformatf("bench: %s: the first packet of message %0d and %s (%s) were not both stored", name, other_msg,
                     first.text(), first.rule));
    if (what == LATE_STORE && ref_model.msgs[first_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: the waiting receive did not pull message %0d", name, first_msg));
    if (ref_model.failed) return;
    pull_reached++;
    $display("CASE %s: bucket %0d%s%s%s", name, bucket, other == null ? "" : decided_text(other), decided_text(first),
             decided_text(late));
    check_counters({name, " after a header behind a waiting receive's pull"});

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(first_msg);
    finish_message(other_msg);
    if (what == LATE_STORE) finish_message(late_msg);
  endtask

  // TC-MT-22: a receive of key K is accepted at t0 into an empty bucket, and the first packet S of a new message of
  // K at t0 + 1 meets it (REQ-MT-08), so the receive pulls S at once. Pulled data of that message, or S sent again,
  // follows S by d - 1 cycles and must find the message pulling. The case is reached when S was stored and pulled
  // by the meeting receive and the late header came as planned.
  task automatic meet_then(string name, int what, int d);
    key_t key;
    int first_msg;
    int late_msg;
    int bucket;
    int t0;
    packet_c first;
    packet_c late;
    bucket = empty_bucket();
    key = stim.key_in_bucket(bucket);
    t0 = cyc + 8;
    stim.post(key, stim.random_addr(), t0, 1);
    send_first(key, t0 + 1, first_msg);
    send_late(what, first_msg, key, bucket, t0 + d, late_msg);
    watch_header(first_msg, 40, first);
    if (what == LATE_STORE) watch_header(late_msg, 40, late);
    else watch_later(late_msg, first, 40, late);
    drain();

    // CASE REACHED
    if (first.t_acc != t0 + 1 || first.rule != "MT-08 stored and pulled by an insert on its way")
      fail($sformatf("bench: %s: %s did not meet the receive of cycle %0d (%s)", name, first.text(), t0, first.rule));
    if (late.t_acc != t0 + d || late.rule != late_rule(what))
      fail($sformatf("bench: %s: %s did not come at cycle %0d, or was not judged %s (%s)", name, late.text(), t0 + d,
                     late_rule(what), late.rule));
    if (ref_model.failed) return;
    pull_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d%s%s", name, t0, bucket, decided_text(first),
             decided_text(late));
    check_counters({name, " after a header behind a meet"});
    finish_message(first_msg);
  endtask

  // Cases of TC-OV-35, TC-OV-36, TC-MT-22 and TC-OV-40, numbered as queue_cases numbers its own
  task automatic pull_cases(int wanted, output int n);
    int held_d[3] = '{1, 4, 10};
    int window_k[12] = '{1, 2, 3, 4, 5, 6, 8, 12, 16, 20, 24, 32};
    n = 0;
    // TC-OV-35: a first packet behind a receive that pulls from its full unexpected bucket
    for (int d = 1; d <= 3; d++)
      if (queue_pick(wanted, n++)) own_pull_then($sformatf("TC-OV-35 open d=%0d", d), OWN_OPEN, 0, LATE_STORE, d);
    for (int gap = 1; gap <= 2; gap++)
      if (queue_pick(wanted, n++))
        own_pull_then($sformatf("TC-OV-35 refused gap=%0d d=1", gap), OWN_REFUSED, gap, LATE_STORE, 1);
    foreach (held_d[i])
      if (queue_pick(wanted, n++))
        own_pull_then($sformatf("TC-OV-35 held d=%0d", held_d[i]), OWN_HELD, 2, LATE_STORE, held_d[i]);
    // TC-OV-36: a first packet of a new key k cycles after a store that a waiting receive pulls
    for (int ahead = 0; ahead <= 2; ahead++)
      for (int k = 1; k <= 32; k++)
        if (queue_pick(wanted, n++))
          waiting_pull_then($sformatf("TC-OV-36 ahead=%0d store k=%0d", ahead, k), ahead, 0, LATE_STORE, k);
    // TC-OV-36: the pulled message's first packet sent again, and its pulled data, in the same window
    for (int what = LATE_AGAIN; what <= LATE_PULLED; what++)
      for (int ahead = 0; ahead <= 2; ahead++)
        foreach (window_k[i])
          if (queue_pick(wanted, n++))
            waiting_pull_then($sformatf("TC-OV-36 ahead=%0d %s k=%0d", ahead, late_text(what), window_k[i]), ahead, 0,
                              what, window_k[i]);
    // TC-MT-22: pulled data and a first packet sent again behind a meet
    for (int what = LATE_AGAIN; what <= LATE_PULLED; what++)
      for (int d = 2; d <= 4; d++)
        if (queue_pick(wanted, n++)) meet_then($sformatf("TC-MT-22 meet %s d=%0d", late_text(what), d), what, d);
    // TC-MT-22: the same one cycle behind a store that a rechecking receive takes
    for (int what = LATE_AGAIN; what <= LATE_PULLED; what++)
      for (int early = 1; early <= 4; early++)
        if (queue_pick(wanted, n++))
          waiting_pull_then($sformatf("TC-MT-22 recheck %s early=%0d", late_text(what), early), 0, early, what, 1);
    // TC-OV-40: the pulled message's first packet sent again, and its pulled data, behind a receive's own pull
    for (int what = LATE_AGAIN; what <= LATE_PULLED; what++) begin
      if (queue_pick(wanted, n++))
        own_pull_then($sformatf("TC-OV-40 open %s d=1", late_text(what)), OWN_OPEN, 0, what, 1);
      if (queue_pick(wanted, n++))
        own_pull_then($sformatf("TC-OV-40 held %s d=1", late_text(what)), OWN_HELD, 2, what, 1);
    end
    // TC-OV-35 and TC-OV-40: the same behind a receive that hits while receives of its bucket wait
    for (int d = 1; d <= 4; d++)
      if (queue_pick(wanted, n++)) own_pull_then($sformatf("TC-OV-35 join d=%0d", d), OWN_JOIN, 0, LATE_STORE, d);
    for (int what = LATE_AGAIN; what <= LATE_PULLED; what++)
      for (int d = 1; d <= 2; d++)
        if (queue_pick(wanted, n++))
          own_pull_then($sformatf("TC-OV-40 join %s d=%0d", late_text(what), d), OWN_JOIN, 0, what, d);
  endtask

  // Every case of TC-OV-35, TC-OV-36, TC-MT-22 and TC-OV-40 (no +case), one of them (+case=N), or their count
  // (+case=-1)
  task automatic test_pull();
    int wanted;
    int count;
    int expected;
    bit one;
    set_seed(8'h11);
    max_cycles = 4000000;
    one = $value$plusargs("case=%d", wanted);
    pull_cases(-2, count);
    if (one && wanted < 0) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (one && wanted >= count) fail($sformatf("bench: no pull case %0d", wanted));
    if (!one) wanted = -1;
    expected = one ? 1 : count;
    pull_reached = 0;
    pull_cases(wanted, count);

    // one header after quiet cycles, so that a run of one short case measures its decision
    stim.send(stim.filler_header());
    drain();
    $display("REACHED %0d of %0d pull cases", pull_reached, expected);
    if (pull_reached != expected) fail($sformatf("bench: %0d of %0d pull cases were reached", pull_reached, expected));
  endtask

  // STORE PULLS OF RECEIVES ENTERING THE QUEUE (TC-OV-41)
  localparam int ENTRY_JOINED = 0;  // R joins a receive of another key waiting in its bucket
  localparam int ENTRY_ALONE = 1;   // R misses in its full bucket with no receive waiting
  localparam int OTHER_AFTER = 10;  // the other bucket's receive follows M by this, so its PULL's cause is 9 later

  int store_reached;

  function automatic void expect_change(string name, int opening[COUNTERS], int closing[COUNTERS], int counter, int low,
                                        int high);
    int change;
    change = closing[counter] - opening[counter];
    if (change < low || change > high)
      fail($sformatf("%s: %s rose by %0d, not %s", name, counter_name(counter), change,
                     low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
  endfunction

  // TC-OV-41: bucket B is full and holds a stored first packet X, so one unexpected way is free. With
  // ENTRY_JOINED a receive of another key waits in B's overflow queue. A receive R of key K is accepted at c and
  // enters the queue, and the first packet of a new message M of K follows at c + d. R waits when M comes, so R
  // pulls M at its store, which frees M's way at once (REQ-MT-01, REQ-MT-06, REQ-MT-08). The header k cycles
  // after M is a first packet of a new key Y of B, which must be stored, or M's pulled data, which must be placed.
  // A receive of another bucket that hits a stored header there follows M by OTHER_AFTER cycles, so M's PULL must
  // leave first (REQ-RP-01). The case is reached when every transfer came in its planned cycle, R waited in the
  // reference when M came, R pulled M at its store, and the late header was judged as acceptance order gives.
  task automatic store_beside_entry(string name, int entry, int d, int what, int k);
    key_t keys[PT_WAYS];
    key_t key;
    key_t other_key;
    int stored_msg;
    int other_msg;
    int first_msg;
    int late_msg;
    int bucket;
    int other_bucket;
    int c;
    int start;
    int opening[COUNTERS];
    int closing[COUNTERS];
    bit found;
    packet_c first;
    packet_c late;
    bucket = empty_bucket();
    other_bucket = empty_bucket();

    // STORED HEADER OF THE OTHER BUCKET, FULL BUCKET, X STORED
    other_key = stim.key_in_bucket(other_bucket);
    send_first(other_key, 0, other_msg);
    fill_bucket(bucket, PT_WAYS, keys);
    if (entry == ENTRY_JOINED) begin
      stim.post(stim.key_in_bucket(bucket), stim.random_addr());
      drain();
    end
    send_first(stim.key_in_bucket(bucket), 0, stored_msg);
    drain();
    if (ref_model.ptab[bucket].size() != PT_WAYS || ref_model.ux[bucket].size() != 1 ||
        ref_model.has_waiting(bucket) != (entry == ENTRY_JOINED) || ref_model.ux[other_bucket].size() != 1)
      fail($sformatf("bench: %s: bucket %0d is not full with one stored header and %0d receives waiting", name, bucket,
                     entry == ENTRY_JOINED));
    read_counters(opening);

    // R, M, LATE HEADER, OTHER RECEIVE
    key = stim.key_in_bucket(bucket);
    c = cyc + 12;
    stim.post(key, stim.random_addr(), c, 1);
    send_first(key, c + d, first_msg);
    send_late(what, first_msg, key, bucket, c + d + k, late_msg);
    stim.post(other_key, stim.random_addr(), c + d + OTHER_AFTER, 1);
    pull_sent_at[first_msg] = -1;
    pull_sent_at[other_msg] = -1;
    restart_sent_at[late_msg] = -1;
    while (cyc < c) @(negedge core_clk);
    found = 0;
    foreach (ref_model.waiting[i])
      if (ref_model.waiting[i].src == key.src && ref_model.waiting[i].tag == key.tag) begin
        found = 1;
        // With no receive waiting, M 1 to 7 cycles after R either meets R or finds it in the queue (REQ-MT-08), and
        // only POSTS_QUEUED differs (REQ-RG-06). The reference would stop on that race, so it takes R as queued and
        // the counter check below takes either count.
        if (entry == ENTRY_ALONE) ref_model.waiting[i].own_lookup = 0;
      end
    if (!found) fail($sformatf("bench: %s: the receive of cycle %0d does not wait in bucket %0d", name, c, bucket));
    watch_header(first_msg, 40, first);
    if (what == LATE_STORE) watch_header(late_msg, 40, late);
    else watch_later(first_msg, first, 40, late);

    // PULLED DATA PLACED, Y STORED
    start = cyc;
    while (!late.decided && cyc - start < 200) @(negedge core_clk);
    if (!late.decided) fail($sformatf("bench: %s: %s not decided within 200 cycles", name, late.text()));
    if (what == LATE_PULLED && late.drop_seen)
      fail($sformatf("%s: REQ-MT-06: %s dropped at cycle %0d; R pulled message %0d at its store, so its pulled data must be placed",
                     name, late.text(), late.t_dec, first_msg));
    if (what == LATE_STORE) begin
      while (restart_sent_at[late_msg] < 0 && cyc - start < 200) @(negedge core_clk);
      if (restart_sent_at[late_msg] < 0) fail($sformatf("%s: no restart response for %s", name, late.text()));
      if (restart_sent_kind[late_msg] != KIND_WAIT)
        fail($sformatf("%s: REQ-MT-06: %s refused (RESTART-RETRY at cycle %0d); R pulled message %0d at its store, which freed its way, so Y must be stored",
                       name, late.text(), restart_sent_at[late_msg], first_msg));
    end

    // M'S PULL FIRST
    while ((pull_sent_at[first_msg] < 0 || pull_sent_at[other_msg] < 0) && cyc - start < 400) @(negedge core_clk);
    if (pull_sent_at[first_msg] < 0 || pull_sent_at[other_msg] < 0)
      fail($sformatf("%s: the PULLs of messages %0d and %0d did not both leave within 400 cycles", name, first_msg,
                     other_msg));
    if (pull_sent_at[first_msg] > pull_sent_at[other_msg])
      fail($sformatf("%s: REQ-RP-01: PULL of message %0d (store, cause cycle %0d) left at cycle %0d, after the PULL of message %0d (lookup, cause cycle %0d) at cycle %0d",
                     name, first_msg, first.t_acc + 4, pull_sent_at[first_msg], other_msg, c + d + OTHER_AFTER + 3,
                     pull_sent_at[other_msg]));
    drain();

    // CASE REACHED
    if (first.t_acc != c + d || first.rule != "MT-03 miss, stored" || late.t_acc != c + d + k ||
        late.rule != late_rule(what))
      fail($sformatf("bench: %s: %s or %s did not come as planned (%0d, %0d), or was not judged as planned (%s, %s)", name,
                     first.text(), late.text(), c + d, c + d + k, first.rule, late.rule));
    if (what == LATE_STORE && ref_model.msgs[first_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: R did not pull message %0d", name, first_msg));
    if (ref_model.msgs[other_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: the receive of cycle %0d did not pull message %0d", name, c + d + OTHER_AFTER, other_msg));
    if (ref_model.failed) return;
    read_counters(closing);
    expect_change(name, opening, closing, CNT_UX_STORED, what == LATE_STORE ? 2 : 1, what == LATE_STORE ? 2 : 1);
    expect_change(name, opening, closing, CNT_RETRY_REFUSED, 0, 0);
    expect_change(name, opening, closing, CNT_OUT_OF_STATE, 0, 0);
    expect_change(name, opening, closing, CNT_PULLS, 2, 2);
    expect_change(name, opening, closing, CNT_POSTS_QUEUED, entry == ENTRY_ALONE ? 0 : 1, 1);
    if (closing[CNT_POSTS_QUEUED] == opening[CNT_POSTS_QUEUED]) ref_model.cnt[CNT_POSTS_QUEUED]--;
    if (ref_model.failed) return;
    store_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d%s%s, PULLs at cycles %0d and %0d, POSTS_QUEUED +%0d",
             name, c, bucket, decided_text(first), decided_text(late), pull_sent_at[first_msg], pull_sent_at[other_msg],
             closing[CNT_POSTS_QUEUED] - opening[CNT_POSTS_QUEUED]);
    check_counters({name, " after a store beside a receive entering the queue"});

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(first_msg);
    finish_message(stored_msg);
    finish_message(other_msg);
    if (what == LATE_STORE) finish_message(late_msg);
  endtask

  // TC-OV-43: bucket B is full and holds a stored first packet X, so one unexpected way is free. A receive Q of key
  // K waits in B's overflow queue, and with behind set a receive O of another key of B waits after it. A header of
  // B that is dropped comes drop cycles before c (none for 0), which holds R in the skid buffer until its decision,
  // and a receive R of K at c. The first packet of a new message M0 of K comes at c + lead and is pulled by Q at
  // its store; that of M1 follows it by gap cycles. Once Q has taken M0, R is the
  // oldest waiting receive of K and was accepted before M1, so R pulls M1 at its store or meets it, which frees
  // M1's way at once (REQ-MT-01, REQ-MT-06, REQ-MT-08). The header k cycles after M1 is a first packet of a new key
  // Y of B, which must be stored, or M1's pulled data, which must be placed. A receive of another bucket that hits
  // a stored header there follows M1 by OTHER_AFTER cycles, so M1's PULL must leave first (REQ-RP-01). The case is
  // reached when every transfer came in its planned cycle, Q and R pulled M0 and M1 in the reference, and the late
  // header was judged as acceptance order gives.
  function automatic int waiting_in(int bucket);
    int n;
    n = 0;
    foreach (ref_model.waiting[i]) if (ref_model.waiting[i].bucket == bucket) n++;
    return n;
  endfunction

  task automatic store_after_leave(string name, int drop, int lead, int gap, int what, int k, bit behind);
    key_t keys[PT_WAYS];
    key_t key;
    key_t other_key;
    int stored_msg;
    int other_msg;
    int drop_msg;
    int msg0;
    int msg1;
    int late_msg;
    int bucket;
    int other_bucket;
    int c;
    int start;
    int opening[COUNTERS];
    int closing[COUNTERS];
    packet_c first;
    packet_c second;
    packet_c late;
    bucket = empty_bucket();
    other_bucket = empty_bucket();

    // STORED HEADER OF THE OTHER BUCKET, FULL BUCKET, X STORED, Q AND O WAITING
    other_key = stim.key_in_bucket(other_bucket);
    send_first(other_key, 0, other_msg);
    fill_bucket(bucket, PT_WAYS, keys);
    send_first(stim.key_in_bucket(bucket), 0, stored_msg);
    drain();
    key = stim.key_in_bucket(bucket);
    stim.post(key, stim.random_addr());
    drain();
    if (behind) begin
      stim.post(stim.key_in_bucket(bucket), stim.random_addr());
      drain();
    end
    if (ref_model.ptab[bucket].size() != PT_WAYS || ref_model.ux[bucket].size() != 1 ||
        waiting_in(bucket) != 1 + behind || ref_model.ux[other_bucket].size() != 1)
      fail($sformatf("bench: %s: bucket %0d is not full with one stored header and %0d receives waiting", name, bucket,
                     1 + behind));
    read_counters(opening);

    // DROPPED HEADER, R, M0, M1, LATE HEADER, OTHER RECEIVE
    c = cyc + 12;
    drop_msg = stim.alloc_msg();
    if (drop > 0) stim.send(stim.make_header(drop_msg, CLS_RESERVED, 0, 32, 64, stim.key_in_bucket(bucket)), c - drop, 1);
    stim.post(key, stim.random_addr(), c, 1);
    send_first(key, c + lead, msg0);
    send_first(key, c + lead + gap, msg1);
    send_late(what, msg1, key, bucket, c + lead + gap + k, late_msg);
    stim.post(other_key, stim.random_addr(), c + lead + gap + OTHER_AFTER, 1);
    pull_sent_at[msg0] = -1;
    pull_sent_at[msg1] = -1;
    pull_sent_at[other_msg] = -1;
    restart_sent_at[late_msg] = -1;
    watch_header(msg0, 40, first);
    watch_header(msg1, 40, second);
    if (what == LATE_STORE) watch_header(late_msg, 40, late);
    else watch_later(msg1, second, 40, late);

    // PULLED DATA PLACED, Y STORED
    start = cyc;
    while (!late.decided && cyc - start < 200) @(negedge core_clk);
    if (!late.decided) fail($sformatf("bench: %s: %s not decided within 200 cycles", name, late.text()));
    if (what == LATE_PULLED && late.drop_seen)
      fail($sformatf("%s: REQ-MT-06: %s dropped at cycle %0d; R pulled message %0d at its store, so its pulled data must be placed",
                     name, late.text(), late.t_dec, msg1));
    if (what == LATE_STORE) begin
      while (restart_sent_at[late_msg] < 0 && cyc - start < 200) @(negedge core_clk);
      if (restart_sent_at[late_msg] < 0) fail($sformatf("%s: no restart response for %s", name, late.text()));
      if (restart_sent_kind[late_msg] != KIND_WAIT)
        fail($sformatf("%s: REQ-MT-06: %s refused (RESTART-RETRY at cycle %0d); R pulled message %0d at its store, which freed its way, so Y must be stored",
                       name, late.text(), restart_sent_at[late_msg], msg1));
    end

    // M1'S PULL FIRST
    while ((pull_sent_at[msg0] < 0 || pull_sent_at[msg1] < 0 || pull_sent_at[other_msg] < 0) && cyc - start < 400)
      @(negedge core_clk);
    if (pull_sent_at[msg0] < 0 || pull_sent_at[msg1] < 0 || pull_sent_at[other_msg] < 0)
      fail($sformatf("%s: the PULLs of messages %0d, %0d and %0d did not all leave within 400 cycles", name, msg0, msg1,
                     other_msg));
    if (pull_sent_at[msg1] > pull_sent_at[other_msg])
      fail($sformatf("%s: REQ-RP-01: PULL of message %0d (store, cause cycle %0d) left at cycle %0d, after the PULL of message %0d (lookup, cause cycle %0d) at cycle %0d",
                     name, msg1, second.t_acc + 4, pull_sent_at[msg1], other_msg, c + lead + gap + OTHER_AFTER + 3,
                     pull_sent_at[other_msg]));
    drain();

    // CASE REACHED
    if (first.t_acc != c + lead || second.t_acc != c + lead + gap || late.t_acc != c + lead + gap + k ||
        first.rule != "MT-03 miss, stored" || second.rule != "MT-03 miss, stored" || late.rule != late_rule(what))
      fail($sformatf("bench: %s: %s, %s or %s did not come as planned (%0d, %0d, %0d), or was not judged as planned (%s, %s, %s)",
                     name, first.text(), second.text(), late.text(), c + lead, c + lead + gap, c + lead + gap + k,
                     first.rule, second.rule, late.rule));
    if (ref_model.msgs[msg0].state != ST_PULLING || (what == LATE_STORE && ref_model.msgs[msg1].state != ST_PULLING))
      fail($sformatf("bench: %s: Q and R did not pull messages %0d and %0d", name, msg0, msg1));
    if (ref_model.msgs[other_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: the receive of cycle %0d did not pull message %0d", name, c + lead + gap + OTHER_AFTER,
                     other_msg));
    if (ref_model.failed) return;
    read_counters(closing);
    expect_change(name, opening, closing, CNT_UX_STORED, what == LATE_STORE ? 3 : 2, what == LATE_STORE ? 3 : 2);
    expect_change(name, opening, closing, CNT_RETRY_REFUSED, 0, 0);
    expect_change(name, opening, closing, CNT_OUT_OF_STATE, 0, 0);
    expect_change(name, opening, closing, CNT_PROTOCOL_ERRORS, drop > 0, drop > 0);
    expect_change(name, opening, closing, CNT_PULLS, 3, 3);
    expect_change(name, opening, closing, CNT_POSTS_QUEUED, 0, 1);
    if (closing[CNT_POSTS_QUEUED] == opening[CNT_POSTS_QUEUED]) ref_model.cnt[CNT_POSTS_QUEUED]--;
    if (ref_model.failed) return;
    store_reached++;
    $display("CASE %s: receive accepted at cycle %0d into bucket %0d%s%s%s, PULLs at cycles %0d, %0d and %0d, POSTS_QUEUED +%0d",
             name, c, bucket, decided_text(first), decided_text(second), decided_text(late), pull_sent_at[msg0],
             pull_sent_at[msg1], pull_sent_at[other_msg], closing[CNT_POSTS_QUEUED] - opening[CNT_POSTS_QUEUED]);
    check_counters({name, " after a store beside a leaving receive"});

    // CLEAN-UP
    clear_bucket(bucket);
    finish_message(msg0);
    finish_message(msg1);
    finish_message(stored_msg);
    finish_message(other_msg);
    if (what == LATE_STORE) finish_message(late_msg);
  endtask

  // Cases of TC-OV-41 and TC-OV-43, numbered as queue_cases numbers its own
  task automatic store_pull_cases(int wanted, output int n);
    int late_kinds[2] = '{LATE_STORE, LATE_PULLED};
    int joined_k[4] = '{1, 3, 6, 10};
    int near_k[2] = '{1, 3};
    int control_d[5] = '{0, 1, 4, 5, 6};
    int leave_lead[2] = '{3, 0};
    int leave_drop[2] = '{1, 0};
    int leave_k[2] = '{1, 6};
    n = 0;
    // R joins a waiting receive, M 2 or 3 cycles after it
    for (int d = 2; d <= 3; d++)
      foreach (late_kinds[j])
        foreach (joined_k[i])
          if (queue_pick(wanted, n++))
            store_beside_entry($sformatf("TC-OV-41 joined d=%0d %s k=%0d", d, late_text(late_kinds[j]), joined_k[i]),
                               ENTRY_JOINED, d, late_kinds[j], joined_k[i]);
    // R enters the queue by its own miss in the full bucket
    for (int d = 2; d <= 3; d++)
      foreach (late_kinds[j])
        foreach (near_k[i])
          if (queue_pick(wanted, n++))
            store_beside_entry($sformatf("TC-OV-41 alone d=%0d %s k=%0d", d, late_text(late_kinds[j]), near_k[i]),
                               ENTRY_ALONE, d, late_kinds[j], near_k[i]);
    // controls: M in R's cycle, one cycle after it, or after R has entered the queue
    foreach (control_d[m])
      foreach (late_kinds[j])
        foreach (near_k[i])
          if (queue_pick(wanted, n++))
            store_beside_entry($sformatf("TC-OV-41 control d=%0d %s k=%0d", control_d[m], late_text(late_kinds[j]),
                                         near_k[i]), ENTRY_JOINED, control_d[m], late_kinds[j], near_k[i]);
    // TC-OV-43: the dropped header 1 cycle before R and M0 3 cycles after it, or no dropped header and R and M0
    // in one cycle; M1 1 or 2 cycles after M0; with O waiting behind Q, and without O as controls
    for (int behind = 1; behind >= 0; behind--)
      foreach (leave_lead[a])
        for (int gap = 1; gap <= 2; gap++)
          foreach (late_kinds[j])
            foreach (leave_k[i])
              if (queue_pick(wanted, n++))
                store_after_leave($sformatf("TC-OV-43 %s drop=%0d lead=%0d gap=%0d %s k=%0d", behind ? "behind" : "control",
                                            leave_drop[a], leave_lead[a], gap, late_text(late_kinds[j]), leave_k[i]),
                                  leave_drop[a], leave_lead[a], gap, late_kinds[j], leave_k[i], behind);
  endtask

  // Every case of TC-OV-41 and TC-OV-43 (no +case), one of them (+case=N), or their count (+case=-1)
  task automatic test_store_pull();
    int wanted;
    int count;
    int expected;
    bit one;
    set_seed(8'h11);
    max_cycles = 1000000;
    one = $value$plusargs("case=%d", wanted);
    store_pull_cases(-2, count);
    if (one && wanted < 0) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (one && wanted >= count) fail($sformatf("bench: no store pull case %0d", wanted));
    if (!one) wanted = -1;
    expected = one ? 1 : count;
    store_reached = 0;
    store_pull_cases(wanted, count);

    // one header after quiet cycles, so that a run of one short case measures its decision
    stim.send(stim.filler_header());
    drain();
    $display("REACHED %0d of %0d store pull cases", store_reached, expected);
    if (store_reached != expected) fail($sformatf("bench: %0d of %0d store pull cases were reached", store_reached, expected));
  endtask

  // ROOM FOR WAITING RECEIVES, RECHECKS BESIDE A FREE WAY, ADMISSIONS BACK TO BACK
  int room_reached;

  // PT_WAYS + 8 receives of one key fill a bucket and the overflow queue
  task automatic fill_overflow(string name, output int bucket, output key_t key);
    bucket = empty_bucket();
    key = stim.key_in_bucket(bucket);
    for (int i = 0; i < PT_WAYS + OVERFLOW_DEPTH; i++) stim.post(key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != OVERFLOW_DEPTH || ref_model.ptab[bucket].size() != PT_WAYS)
      fail($sformatf("bench: %s: %0d receives wait, not %0d of bucket %0d", name, ref_model.waiting.size(),
                     OVERFLOW_DEPTH, bucket));
  endtask

  // TC-OV-37: eight receives of one key wait behind their full bucket. With free, receives of three empty buckets
  // are accepted in their planned cycles, and a first packet of each key 20 cycles later hits its entry. Otherwise
  // a receive that needs a ninth place (its bucket has receives waiting, or its bucket is full) is held with the
  // receive of an empty bucket behind it. A first packet of the second receive's key, accepted during the hold,
  // is stored and pulled when a first packet that frees a way of the waiting key's bucket ends the hold.
  task automatic room_for_receive(string name, int kind);
    key_t waiting_key;
    key_t full_keys[PT_WAYS];
    key_t keys[3];
    int msgs[3];
    int buckets[3];
    int waiting_bucket;
    int full_bucket;
    int freeing_msg;
    int t0;
    packet_c found[3];
    packet_c freeing;
    fill_overflow(name, waiting_bucket, waiting_key);
    full_bucket = -1;
    if (kind == 2) begin
      full_bucket = empty_bucket();
      fill_bucket(full_bucket, PT_WAYS, full_keys);
    end
    t0 = cyc + 8;

    // RECEIVES OF EMPTY BUCKETS, FIRST PACKETS 20 CYCLES LATER
    if (kind == 0) begin
      foreach (keys[i]) begin
        buckets[i] = empty_bucket();
        keys[i] = stim.key_in_bucket(buckets[i]);
      end
      stim.post(keys[0], stim.random_addr(), t0, 1);
      stim.post(keys[1], stim.random_addr(), t0 + 1, 1);
      stim.post(keys[2], stim.random_addr(), t0 + 4, 1);
      send_first(keys[0], t0 + 20, msgs[0]);
      send_first(keys[1], t0 + 21, msgs[1]);
      send_first(keys[2], t0 + 24, msgs[2]);
      foreach (msgs[i]) watch_header(msgs[i], 40, found[i]);
      drain();

      // CASE REACHED
      foreach (found[i])
        if (found[i].rule != "MT-02 hit" || found[i].t_acc - t0 < 20)
          fail($sformatf("bench: %s: %s did not hit the receive of bucket %0d (%s)", name, found[i].text(), buckets[i],
                         found[i].rule));
      if (ref_model.failed) return;
      room_reached++;
      $display("CASE %s: receives of empty buckets accepted at cycles %0d, %0d and %0d beside %0d waiting receives%s%s%s",
               name, t0, t0 + 1, t0 + 4, OVERFLOW_DEPTH, decided_text(found[0]), decided_text(found[1]),
               decided_text(found[2]));
      check_counters({name, " after receives of empty buckets"});
      clear_bucket(waiting_bucket);
      return;
    end

    // HELD RECEIVE, A RECEIVE BEHIND IT, THE HEADER THAT ENDS THE HOLD
    buckets[0] = kind == 1 ? waiting_bucket : full_bucket;
    keys[0] = kind == 1 ? waiting_key : stim.key_in_bucket(full_bucket);
    buckets[1] = empty_bucket();
    keys[1] = stim.key_in_bucket(buckets[1]);
    stim.post(keys[0], stim.random_addr(), t0, 1);
    stim.post(keys[1], stim.random_addr(), t0 + 1, 1);
    send_first(keys[1], t0 + 30, msgs[1]);
    send_first(waiting_key, t0 + 50, freeing_msg);
    watch_header(msgs[1], 40, found[1]);
    watch_header(freeing_msg, 40, freeing);
    drain();

    // CASE REACHED
    if (found[1].rule != "MT-08 stored and pulled by an insert on its way" || freeing.rule != "MT-02 hit" ||
        ref_model.msgs[msgs[1]].state != ST_PULLING)
      fail($sformatf("bench: %s: %s (%s) was not pulled by the held receive after %s (%s)", name, found[1].text(),
                     found[1].rule, freeing.text(), freeing.rule));
    if (ref_model.failed) return;
    room_reached++;
    $display("CASE %s: receive of bucket %0d held from cycle %0d with one behind it%s%s", name, buckets[0], t0,
             decided_text(found[1]), decided_text(freeing));
    check_counters({name, " after a hold for room"});
    finish_message(msgs[1]);
    finish_message(freeing_msg);
    clear_bucket(waiting_bucket);
    if (full_bucket >= 0) clear_bucket(full_bucket);
  endtask

  // TC-OV-38: a full bucket with receive Q waiting and a receive R of key K of the bucket. In held, six receives
  // of other buckets pull stored headers while the responses are held, so the sixth stands in P4 and R behind it
  // in the post lane. Two first packets that hit two receives of the bucket follow R and decide during the hold,
  // so in acceptance order Q takes the first freed way and R the second. With again, a first packet of a pulling
  // message behind them sends its PULL again into the full pull queue, which holds P4 one cycle longer. Without a hold, R1 joins Q0 in the cycle of a
  // first packet that admits Q0, three dropped headers of the bucket follow, R2 joins R1, a first packet admits
  // R1 and a first packet of R1's key, one cycle later, is pulled by R1, which leaves the way to R2. A first
  // packet of the last receive's key, 200 cycles later, must hit its entry.
  task automatic recheck_beside_free_way(string name, int kind);
    key_t keys[PT_WAYS];
    key_t waiting_key;
    key_t key;
    key_t joined_key;
    key_t again_key;
    int pulled[$];
    int freeing[2];
    int again_msg;
    int first_msg;
    int joined_msg;
    int bucket;
    int t0;
    int m;
    packet_c frees[2];
    packet_c last;
    bucket = empty_bucket();

    // STORED HEADERS, FULL BUCKET, ONE RECEIVE WAITING
    if (kind != 2)
      for (int i = 0; i < 6; i++) begin
        pulled.push_back(stim.alloc_msg());
        stim.key_of[pulled[i]] = stim.key_in_bucket(stim.next_bucket());
        stim.send(stim.make_header(pulled[i], CLS_FIRST, 0, 32, 32, stim.key_of[pulled[i]]));
      end
    again_msg = -1;
    if (kind == 1) begin
      again_key = stim.key_in_bucket(stim.next_bucket());
      send_first(again_key, 0, again_msg);
      drain();
      stim.post(again_key, stim.random_addr());
    end
    drain();
    fill_bucket(bucket, PT_WAYS, keys);
    waiting_key = stim.key_in_bucket(bucket);
    stim.post(waiting_key, stim.random_addr());
    drain();
    if (ref_model.waiting.size() != 1 || ref_model.waiting[0].bucket != bucket)
      fail($sformatf("bench: %s: Q does not wait in bucket %0d", name, bucket));
    key = stim.key_in_bucket(bucket);
    t0 = cyc + 8;

    if (kind != 2) begin
      // HELD POST LANE, R, TWO FREEING HEADERS
      rsp_hold_until = t0 + 60;
      foreach (pulled[i]) stim.post(stim.key_of[pulled[i]], stim.random_addr(), t0 + i, 1);
      stim.post(key, stim.random_addr(), t0 + 6, 1);
      send_first(keys[0], t0 + 9, freeing[0]);
      send_first(keys[1], t0 + 11, freeing[1]);
      if (kind == 1) stim.send(stim.make_header(again_msg, CLS_FIRST, 0, 32, 32, again_key), t0 + 13, 1);
    end
    else begin
      // R1 WITH THE HEADER THAT ADMITS Q0, DROPPED HEADERS, R2, R1 ADMITTED, R1'S KEY
      joined_key = stim.key_in_bucket(bucket);
      stim.post(joined_key, stim.random_addr(), t0, 1);
      send_first(keys[0], t0, freeing[0]);
      for (int i = 1; i <= 3; i++) begin
        m = stim.alloc_msg();
        stim.key_of[m] = stim.key_in_bucket(bucket);
        stim.send(stim.make_header(m, CLS_CONT, 1, 32, 8192, stim.key_of[m]), t0 + i, 1);
      end
      stim.post(key, stim.random_addr(), t0 + 3, 1);
      send_first(keys[1], t0 + 5, freeing[1]);
      send_first(joined_key, t0 + 6, joined_msg);
    end
    foreach (freeing[i]) watch_header(freeing[i], 40, frees[i]);
    drain();

    // CASE REACHED
    foreach (frees[i])
      if (frees[i].rule != "MT-02 hit")
        fail($sformatf("bench: %s: %s did not free a way (%s)", name, frees[i].text(), frees[i].rule));
    if (kind != 2 && frees[1].t_dec >= pull_free_at)
      fail($sformatf("bench: %s: %s decided after the first PULL of cycle %0d", name, frees[1].text(), pull_free_at));
    if (kind == 2 && ref_model.msgs[joined_msg].state != ST_PULLING)
      fail($sformatf("bench: %s: R1 did not pull the first packet of its key", name));
    if (ref_model.has_waiting(bucket) || ref_model.find_posted(bucket, key.src, key.tag) < 0)
      fail($sformatf("bench: %s: the reference did not admit the receive of cycle %0d", name, kind == 2 ? t0 + 3 : t0 + 6));
    send_first(key, cyc + 200, first_msg);
    watch_header(first_msg, 240, last);
    drain();
    if (last.rule != "MT-02 hit")
      fail($sformatf("bench: %s: %s did not hit the admitted receive (%s)", name, last.text(), last.rule));
    if (ref_model.failed) return;
    room_reached++;
    $display("CASE %s: receive of bucket %0d admitted into the second freed way%s%s%s", name, bucket,
             decided_text(frees[0]), decided_text(frees[1]), decided_text(last));
    check_counters({name, " after a recheck beside a free way"});

    // CLEAN-UP
    clear_bucket(bucket);
    if (kind == 2) finish_message(joined_msg);
    foreach (pulled[i]) finish_message(pulled[i]);
    if (again_msg >= 0) finish_message(again_msg);
    foreach (freeing[i]) finish_message(freeing[i]);
    finish_message(first_msg);
  endtask

  // TC-OV-39: a full bucket with n receives waiting, and n first packets on consecutive cycles that each free a
  // way, so that the queue admits the waiting receives one after the other. A first packet of the n-th admitted
  // receive's key follows the n-th freeing header by s cycles, and is either stored and pulled or hits the entry,
  // as the admission window of REQ-MT-06 allows.
  task automatic admitted_back_to_back(string name, int n, int s);
    key_t keys[PT_WAYS];
    key_t waiting_keys[$];
    int freeing[$];
    int first_msg;
    int bucket;
    int t0;
    int m;
    packet_c frees[$];
    packet_c last;
    string outcome;
    bucket = empty_bucket();
    fill_bucket(bucket, PT_WAYS, keys);
    for (int i = 0; i < n; i++) begin
      waiting_keys.push_back(stim.key_in_bucket(bucket));
      stim.post(waiting_keys[i], stim.random_addr());
    end
    drain();
    if (ref_model.waiting.size() != n)
      fail($sformatf("bench: %s: %0d receives wait, not %0d of bucket %0d", name, ref_model.waiting.size(), n, bucket));

    // FREEING HEADERS, THEN THE N-TH ADMITTED RECEIVE'S KEY
    t0 = cyc + 8;
    for (int i = 0; i < n; i++) begin
      send_first(keys[i], t0 + i, m);
      freeing.push_back(m);
    end
    send_first(waiting_keys[n-1], t0 + n - 1 + s, first_msg);
    foreach (freeing[i]) begin
      packet_c k;
      watch_header(freeing[i], 40, k);
      frees.push_back(k);
    end
    watch_header(first_msg, 80, last);
    drain();

    // CASE REACHED
    foreach (frees[i])
      if (frees[i].rule != "MT-02 hit" || frees[i].t_acc != t0 + i)
        fail($sformatf("bench: %s: %s did not free a way as planned (%s)", name, frees[i].text(), frees[i].rule));
    if (last.t_acc != t0 + n - 1 + s ||
        (last.rule != "MT-02 hit" && last.rule != "MT-08 stored and pulled by an insert on its way"))
      fail($sformatf("bench: %s: %s was not judged against the admitted receive (%s)", name, last.text(), last.rule));
    if (ref_model.failed) return;
    room_reached++;
    outcome = last.rule == "MT-02 hit" ? "hit" : "stored and pulled";
    $display("WINDOW %s: first packet %0d cycles after the n-th freeing header: %s", name, s, outcome);
    check_counters({name, " after admissions back to back"});

    // CLEAN-UP
    finish_message(first_msg);
    clear_bucket(bucket);
    foreach (freeing[i]) finish_message(freeing[i]);
  endtask

  // Cases of TC-OV-37 to TC-OV-39, numbered as queue_cases numbers its own
  task automatic room_cases(int wanted, output int n);
    n = 0;
    // TC-OV-37: room for receives beside a full overflow queue
    if (queue_pick(wanted, n++)) room_for_receive("TC-OV-37 free", 0);
    if (queue_pick(wanted, n++)) room_for_receive("TC-OV-37 limit waiting", 1);
    if (queue_pick(wanted, n++)) room_for_receive("TC-OV-37 limit full", 2);
    // TC-OV-38: rechecks beside a free way
    if (queue_pick(wanted, n++)) recheck_beside_free_way("TC-OV-38 held", 0);
    if (queue_pick(wanted, n++)) recheck_beside_free_way("TC-OV-38 again", 1);
    if (queue_pick(wanted, n++)) recheck_beside_free_way("TC-OV-38 open", 2);
    // TC-OV-39: admissions back to back, n up to 4 where PT_WAYS allows
    for (int count = 1; count <= 4 && count <= PT_WAYS; count++)
      for (int s = 1; s <= 8 * count + 2; s++)
        if (queue_pick(wanted, n++)) admitted_back_to_back($sformatf("TC-OV-39 n=%0d s=%0d", count, s), count, s);
  endtask

  // Every case of TC-OV-37 to TC-OV-39 in one run, or one case (+case=N); +case=-1 prints the count
  task automatic test_room();
    int wanted;
    int count;
    set_seed(8'h11);
    if (!$value$plusargs("case=%d", wanted)) wanted = -1;
    room_cases(-2, count);
    if (PT_WAYS < 4) $display("NOTE TC-OV-39 n=4 not run: it needs 4 posted ways, and PT_WAYS is %0d", PT_WAYS);
    if (wanted == -1 && $test$plusargs("case=")) begin
      $display("CASES %0d", count);
      listing_run = 1;
      return;
    end
    if (wanted >= count) fail($sformatf("bench: no room case %0d", wanted));
    room_reached = 0;
    room_cases(wanted, count);
    if (room_reached != (wanted == -1 ? count : 1))
      fail($sformatf("bench: %0d of %0d room cases reached", room_reached, wanted == -1 ? count : 1));
    $display("REACHED %0d room cases", room_reached);
  endtask
