// Stimulus of the testbench: driver queues, keys, headers, message slots and the random senders.
package tme_stim_pkg;
  import tme_tb_pkg::*;
  import tme_ref_pkg::*;

  typedef struct {
    logic [15:0] src;
    logic [63:0] tag;
  } key_t;

  typedef struct {
    logic [255:0] word;
    int at;
    bit exact;
  } hdr_item_t;

  typedef struct {
    int beats;
    logic [31:0] last_keep;
    bit err;
    int delay;
  } pl_item_t;

  typedef struct {
    logic [127:0] word;
    int at;
    bit exact;
  } post_item_t;

  localparam int RANDOM_MSGS = MESSAGES - 1;
  localparam int RANDOM_BUCKETS = 12;

  class tme_stim;
    tme_ref ref_model;
    bit [31:0] rng_state;
    bit [31:0] drive_state;     // per-cycle choices of the drivers, apart from the stimulus
    int now;

    // DRIVER QUEUES
    hdr_item_t hdr_q[$];
    pl_item_t pl_q[$];
    int pl_start[$];            // acceptance cycle of each header whose payload is queued
    post_item_t post_q[$];

    // SENDER BOOKKEEPING
    int gen_of[MESSAGES];
    key_t key_of[MESSAGES];
    int next_msg;
    int filler_msg;
    int fresh_bucket;

    // RANDOM SENDERS AND HOST
    int random_buckets[RANDOM_BUCKETS];
    int bucket_busy[BUCKETS];
    int msg_busy[MESSAGES];
    key_t host_pool[$];

    function new(tme_ref ref_model, int seed);
      this.ref_model = ref_model;
      rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (rng_state == 0) rng_state = 32'h1;
      drive_state = rng_state ^ 32'h6A09_E667;
      if (drive_state == 0) drive_state = 32'h1;
      next_msg = 0;
      filler_msg = MESSAGES - 1;
      fresh_bucket = 3;
      for (int m = 0; m < MESSAGES; m++) gen_of[m] = 0;
    endfunction

    function void fail(string text);
      $display("BENCH FAIL: cycle %0d: %s", now, text);
      ref_model.failed = 1;
      $finish;
    endfunction

    // RANDOM NUMBERS (own generator, the same in every simulator)
    function bit [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function bit [31:0] drive32();
      drive_state ^= drive_state << 13;
      drive_state ^= drive_state >> 17;
      drive_state ^= drive_state << 5;
      return drive_state;
    endfunction

    function bit drive_chance(int pct);
      return int'(drive32() % 100) < pct;
    endfunction

    function logic [255:0] drive256();
      logic [255:0] word;
      for (int i = 0; i < 8; i++) word[32*i +: 32] = drive32();
      return word;
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int pct);
      return int'(rand32() % 100) < pct;
    endfunction

    function logic [255:0] rand256();
      logic [255:0] word;
      for (int i = 0; i < 8; i++) word[32*i +: 32] = rand32();
      return word;
    endfunction

    function int mixed_len();
      int r;
      r = rand_range(0, 99);
      if (r < 50) return rand_range(1, 32);
      if (r < 80) return rand_range(33, 512);
      return rand_range(513, PACKET_BYTES);
    endfunction

    // KEYS

    function key_t key_in_bucket(int bucket);
      key_t key;
      logic [31:0] high;
      key.src = rand32();
      high = rand32();
      key.tag = {high, rand32()};
      key.tag[7:0] ^= bucket_of(key.src, key.tag, ref_model.seed) ^ bucket[7:0];
      return key;
    endfunction

    function key_t random_key();
      return key_in_bucket(rand_range(0, BUCKETS - 1));
    endfunction

    function int bucket_of_key(key_t key);
      return int'(bucket_of(key.src, key.tag, ref_model.seed));
    endfunction

    function key_t other_key(key_t key);
      key_t other;
      other = key_in_bucket(bucket_of_key(key));
      if (other.src == key.src && other.tag == key.tag) begin
        other.src ^= 16'h0100;
        other.tag[15:8] ^= 8'h01;
      end
      return other;
    endfunction

    function int next_bucket();
      fresh_bucket = (fresh_bucket + 7) % BUCKETS;
      return fresh_bucket;
    endfunction

    function logic [47:0] random_addr();
      logic [31:0] high;
      high = rand32();
      return {high, rand32()} & 48'hFFFF_FFFF_FFE0;
    endfunction

    // A receive for key at a new random buffer address (arguments are evaluated in no fixed order)
    function void post_key(key_t key, int at = 0, bit exact = 0);
      post(key, random_addr(), at, exact);
    endfunction

    // HEADERS AND POSTS

    function header_t make_header(int msg, int cls, int psn, int len, int mlen, key_t key);
      header_t h;
      h.tag = key.tag;
      h.src = key.src;
      h.msg = msg;
      h.gen = gen_of[msg];
      h.cls = cls;
      h.psn = psn;
      h.len = len;
      h.mlen = mlen;
      return h;
    endfunction

    // Header that is dropped without a table or response effect
    function header_t filler_header();
      key_t key;
      key.src = 16'hF111;
      key.tag = 64'hF111_F111_F111_F111;
      return make_header(filler_msg, CLS_CONT, rand_range(0, 3), 32, 1 << 20, key);
    endfunction

    // Queue a header and its payload; beats = 0 derives the payload from len
    function void send(header_t h, int at = 0, bit exact = 0, int beats = 0, bit err = 0, int delay = 0,
                       int keep_bytes = -1);
      hdr_item_t item;
      pl_item_t pl;
      int bytes_last;
      item.word = header_pack(h, rand256());
      item.at = at;
      item.exact = exact;
      if (beats == 0) begin
        pl.beats = (h.len + 31) / 32;
        if (pl.beats == 0) pl.beats = 1;
        bytes_last = h.len - 32 * (pl.beats - 1);
      end
      else begin
        pl.beats = beats;
        bytes_last = 32;
      end
      if (keep_bytes >= 0) bytes_last = keep_bytes;
      if (bytes_last <= 0) bytes_last = 1;
      pl.last_keep = (bytes_last >= 32) ? 32'hFFFF_FFFF : ((32'h1 << bytes_last) - 1);
      pl.err = err;
      pl.delay = delay;
      hdr_q.push_back(item);
      pl_q.push_back(pl);
    endfunction

    function void post(key_t key, logic [47:0] addr, int at = 0, bit exact = 0);
      post_item_t item;
      item.word = post_pack(key.src, key.tag, addr);
      item.at = at;
      item.exact = exact;
      post_q.push_back(item);
    endfunction

    function bit queues_empty();
      return hdr_q.size() == 0 && post_q.size() == 0 && pl_q.size() == 0;
    endfunction

    function void flush();
      hdr_q.delete();
      post_q.delete();
      pl_q.delete();
      pl_start.delete();
    endfunction

    // MESSAGE SLOTS

    // Next message slot for a new message; its generation advances
    function int alloc_msg();
      int m;
      int state;
      for (int tries = 0; tries < MESSAGES; tries++) begin
        m = next_msg;
        next_msg = (next_msg + 1) % MESSAGES;
        if (m == filler_msg) continue;
        state = ref_model.msgs[m].state;
        if (state == ST_IDLE || state == ST_DONE || state == ST_RETRY) begin
          if (state != ST_IDLE) gen_of[m] = (ref_model.msgs[m].gen + 1) % 16;
          return m;
        end
      end
      fail("bench: no free message slot");
      return 0;
    endfunction

    // Packets that move message m on: its post, or every packet not yet placed
    function void advance_message(int m);
      message_t s;
      header_t h;
      int npk;
      s = ref_model.msgs[m];
      if (s.state == ST_RESTARTED) begin
        post(key_of[m], random_addr());
        return;
      end
      if (s.state != ST_PLACING && s.state != ST_PULLING) return;
      npk = (s.mlen + PACKET_BYTES - 1) / PACKET_BYTES;
      for (int p = s.base; p < npk && p < s.base + WINDOW; p++) begin
        if (s.bitmap[p - s.base] || s.inflight[p]) continue;
        h = make_header(m, s.state == ST_PLACING ? (p == 0 ? CLS_FIRST : CLS_CONT) : CLS_PULLED, p, 0, s.mlen, key_of[m]);
        h.gen = s.gen;
        h.len = (s.mlen - p * PACKET_BYTES > PACKET_BYTES) ? PACKET_BYTES : s.mlen - p * PACKET_BYTES;
        send(h);
      end
    endfunction

    function bit queued_psn(int m, int p);
      foreach (hdr_q[i]) if (int'(hdr_q[i].word[86:80]) == m && int'(hdr_q[i].word[103:96]) == p) return 1;
      foreach (ref_model.ops[i])
        if (!ref_model.ops[i].is_post && ref_model.ops[i].pkt.h.msg == m && ref_model.ops[i].pkt.h.psn == p) return 1;
      return 0;
    endfunction

    // A forwarded continuation of placing message m, or a dropped packet
    function void mixed_packet(int m, int i);
      header_t h;
      message_t s;
      s = ref_model.msgs[m];
      h = filler_header();
      h.len = rand_range(1, 300);
      if (i % 4 != 3) begin
        for (int p = s.base; p < s.base + WINDOW - 1 && p < 256; p++) begin
          if (s.inflight[p] || s.bitmap[p - s.base] || queued_psn(m, p)) continue;
          h = make_header(m, CLS_CONT, p, rand_range(1, 300), 1 << 20, key_of[m]);
          break;
        end
      end
      send(h);
    endfunction

    // RANDOM SENDERS AND HOST

    function void random_setup();
      for (int i = 0; i < RANDOM_BUCKETS; i++) random_buckets[i] = rand_range(0, BUCKETS - 1);
      for (int b = 0; b < BUCKETS; b++) bucket_busy[b] = 0;
      for (int m = 0; m < MESSAGES; m++) msg_busy[m] = 0;
      host_pool.delete();
    endfunction

    function bit msg_quiet(int m);
      if (now < msg_busy[m]) return 0;
      if (ref_model.pend[m].size() > 0) return 0;
      foreach (ref_model.ops[i]) if (!ref_model.ops[i].is_post && ref_model.ops[i].pkt.h.msg == m) return 0;
      foreach (ref_model.payload_wait[i]) if (ref_model.payload_wait[i].h.msg == m) return 0;
      foreach (hdr_q[i]) if (int'(hdr_q[i].word[86:80]) == m) return 0;
      return 1;
    endfunction

    // A table operation of bucket b is queued or not yet judged
    function bit bucket_pending(int b);
      foreach (hdr_q[i])
        if (int'(hdr_q[i].word[93:92]) == CLS_FIRST && bucket_of(hdr_q[i].word[79:64], hdr_q[i].word[63:0], ref_model.seed) == b)
          return 1;
      foreach (post_q[i]) if (bucket_of(post_q[i].word[79:64], post_q[i].word[63:0], ref_model.seed) == b) return 1;
      foreach (ref_model.ops[i]) begin
        if (ref_model.ops[i].is_post && ref_model.ops[i].post.bucket == b) return 1;
        if (!ref_model.ops[i].is_post && ref_model.ops[i].pkt.h.cls == CLS_FIRST &&
            bucket_of(ref_model.ops[i].pkt.h.src, ref_model.ops[i].pkt.h.tag, ref_model.seed) == b)
          return 1;
      end
      return 0;
    endfunction

    function bit bucket_free(int b);
      return now >= bucket_busy[b] && !bucket_pending(b);
    endfunction

    // Mostly short packets, so that headers are frequent
    function int short_len();
      int r;
      r = rand_range(0, 99);
      if (r < 70) return rand_range(1, 64);
      if (r < 95) return rand_range(65, 512);
      return rand_range(513, PACKET_BYTES);
    endfunction

    function key_t random_pool_key();
      return key_in_bucket(random_buckets[rand_range(0, RANDOM_BUCKETS - 1)]);
    endfunction

    // One action of one sender, or of the host
    function void random_action();
      int m;
      int b;
      int npk;
      int sent;
      key_t key;
      header_t h;
      message_t s;
      if (chance(15) && host_pool.size() < 6) begin
        // the host posts a receive for a future message
        key = random_pool_key();
        b = bucket_of_key(key);
        if (bucket_free(b)) begin
          host_pool.push_back(key);
          post(key, random_addr());
          bucket_busy[b] = now + 60;
        end
        return;
      end
      m = rand_range(0, RANDOM_MSGS - 1);
      if (!msg_quiet(m)) return;
      s = ref_model.msgs[m];
      msg_busy[m] = now + 40;
      case (s.state)
        ST_IDLE, ST_DONE, ST_RETRY: begin
          if (s.state == ST_DONE && chance(10)) begin
            // lost ACK: the sender repeats a packet
            h = make_header(m, CLS_CONT, 0, 32, s.mlen, key_of[m]);
            h.gen = s.gen;
            send(h);
            return;
          end
          if (s.state == ST_RETRY && chance(20)) begin
            h = make_header(m, CLS_FIRST, 0, 32, 64, key_of[m]);
            h.gen = s.gen;
            send(h);
            return;
          end
          if (host_pool.size() > 0 && chance(60)) begin
            key = host_pool[0];
            b = bucket_of_key(key);
            if (!bucket_free(b)) return;
            void'(host_pool.pop_front());
          end
          else begin
            key = random_pool_key();
            b = bucket_of_key(key);
            if (!bucket_free(b)) return;
          end
          bucket_busy[b] = now + 60;
          if (s.state != ST_IDLE) gen_of[m] = (s.gen + 1) % 16;
          key_of[m] = key;
          npk = chance(85) ? 1 : rand_range(2, 3);
          h = make_header(m, CLS_FIRST, 0, npk == 1 ? short_len() : PACKET_BYTES, 0, key);
          h.mlen = (npk - 1) * PACKET_BYTES + (npk == 1 ? h.len : short_len());
          send(h);
        end
        ST_PLACING, ST_PULLING: begin
          npk = (s.mlen + PACKET_BYTES - 1) / PACKET_BYTES;
          sent = 0;
          for (int p = s.base; p < npk && p < s.base + WINDOW && sent < 3; p++) begin
            if (s.bitmap[p - s.base] || s.inflight[p]) continue;
            h = make_header(m, s.state == ST_PLACING ? CLS_CONT : CLS_PULLED, p, 0, s.mlen, key_of[m]);
            h.gen = s.gen;
            h.len = (s.mlen - p * PACKET_BYTES > PACKET_BYTES) ? PACKET_BYTES : s.mlen - p * PACKET_BYTES;
            if (s.state == ST_PLACING && p == 0) h.cls = CLS_FIRST;
            if (chance(4)) send(h, 0, 0, (h.len + 31) / 32, 1);
            else if (chance(4) && h.len > 64) send(h, 0, 0, (h.len + 31) / 32 - 1);
            else send(h, 0, 0, 0, 0, chance(20) ? rand_range(0, 10) : 0);
            sent++;
          end
          if (sent == 0 || chance(5)) begin
            // a duplicate below the window, or a packet of the wrong class
            h = make_header(m, chance(50) ? CLS_PULLED : CLS_CONT, s.base > 0 ? s.base - 1 : 0, 32, s.mlen, key_of[m]);
            h.gen = s.gen;
            send(h);
          end
        end
        ST_RESTARTED: begin
          if (chance(20)) begin
            h = make_header(m, CLS_CONT, 0, 32, s.mlen, key_of[m]);
            h.gen = s.gen;
            send(h);
          end
          else begin
            b = bucket_of_key(key_of[m]);
            if (!bucket_free(b)) return;
            bucket_busy[b] = now + 60;
            post(key_of[m], random_addr());
          end
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
