// Resume state: message states, in-flight packets and records, and the packet rules of the header in C3.
module tme_resume
  import tme_pkg::*;
(
  // CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst,

  // PAYLOAD ENDS FROM STAGING, HEADER ACCEPTANCE COUNT
  input  logic [SEQ_BITS-1:0]    hdr_seq,
  input  logic                   end_valid,
  input  logic [ENTRY_BITS-1:0]  end_id,
  input  logic                   end_good,

  // ACK FROM COMPLETIONS
  output logic                   ackc_valid,
  input  logic                   ackc_ready,
  output logic [15:0]            ackc_src,
  output logic [MSG_BITS-1:0]    ackc_msg,
  output logic [3:0]             ackc_gen,
  output logic [7:0]             ackc_psn,
  output logic [COUNT_BITS-1:0]  ackc_count,

  // HEADER LANE
  input  logic                   rs_rd_en,
  input  logic [MSG_BITS-1:0]    rs_rd_msg,
  input  logic                   lane_adv,
  input  logic                   lane_c2_valid,
  input  logic [MSG_BITS-1:0]    lane_c2_msg,
  input  logic                   lane_c3_valid,
  input  logic                   lane_post_wait,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hdr_op_t                lane_c3_op,        // key and order unused here
  /* verilator lint_on UNUSEDSIGNAL */
  output rs_view_t               rs_view,
  input  logic [1:0]             match_outcome,
  input  logic [ADDR_BITS-1:0]   match_addr,
  output logic [ENTRY_BITS:0]    rs_inflight_count,

  // PULL FROM THE POST LANE
  input  logic                   pull_upd_valid,
  input  logic [MSG_BITS-1:0]    pull_upd_msg,
  input  logic [3:0]             pull_upd_gen,
  input  logic [ADDR_BITS-1:0]   pull_upd_addr
);

  localparam int RS_PAD_BITS = 64 - $bits(rs_rec_t);
  localparam int HI_PAD_BITS = 64 - ADDR_BITS;
  localparam int SLOT_BITS   = ENTRY_BITS;
  localparam int SLOTS       = ENTRIES;
  localparam int TRAIL_BITS  = 6;

  // The bitmap is a ring: bit (psn mod 32) stands for psn inside the window.
  // A good end sets its bit and adds its bytes; a later step moves the base
  // over the run of set bits from the base and clears them.
  function automatic rs_rec_t place(input rs_rec_t rec,
                                    input logic [4:0] ring_bit,
                                    input logic [12:0] len);
    rs_rec_t result;
    result        = rec;
    result.bitmap[ring_bit] = 1'b1;
    result.bytes  = rec.bytes + COUNT_BITS'(len);
    return result;
  endfunction

  // the bitmap turned so that bit i is psn base + i
  function automatic logic [WINDOW-1:0] from_base(input logic [WINDOW-1:0] bitmap,
                                                  input logic [4:0]        turn);
    logic [2*WINDOW-1:0] twice;
    twice = {bitmap, bitmap};
    return twice[{1'b0, turn} +: WINDOW];
  endfunction

  // bit i: psn base to base + i all placed (prefix AND in five levels)
  function automatic logic [WINDOW-1:0] leading_run(input logic [WINDOW-1:0] turned);
    logic [WINDOW-1:0] run;
    logic [WINDOW-1:0] prefix;
    run = turned;
    for (int step = 1; step < WINDOW; step = step * 2) begin
      prefix = run;
      for (int i = step; i < WINDOW; i++) begin
        run[i] = prefix[i] & prefix[i - step];
      end
    end
    return run;
  endfunction

  function automatic logic [TRAIL_BITS-1:0] run_length(input logic [WINDOW-1:0] run);
    logic [TRAIL_BITS-1:0] trail;
    trail = run[WINDOW-1] ? TRAIL_BITS'(WINDOW) : '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (~run[i] & ((i == 0) | run[(i == 0) ? 0 : i - 1])) begin
        trail = trail | TRAIL_BITS'(i);
      end
    end
    return trail;
  endfunction

  // the run turned back to ring bits
  function automatic logic [WINDOW-1:0] to_ring(input logic [WINDOW-1:0] run,
                                                input logic [4:0]        turn);
    logic [2*WINDOW-1:0] twice;
    twice = {run, run};
    return twice[6'(WINDOW) - {1'b0, turn} +: WINDOW];
  endfunction

  // MESSAGE STATE IN FLOPS
  logic [MESSAGES-1:0][2:0]          state_q;
  logic [MESSAGES-1:0][3:0]          gen_q;
  logic [MESSAGES-1:0] fresh_q;            // record not written since the match

  // IN-FLIGHT PACKET ENTRIES
  logic [ENTRIES-1:0]    ent_valid_q;
  logic [ENTRIES-1:0]    ent_ended_q;      // ended well, ACK waiting
  logic [MSG_BITS-1:0]   ent_msg_q   [ENTRIES];
  logic [7:0]            ent_psn_q   [ENTRIES];
  logic [12:0]           ent_len_q   [ENTRIES];
  logic [15:0]           ent_src_q   [ENTRIES];
  logic [3:0]            ent_gen_q   [ENTRIES];
  logic [SLOT_BITS-1:0]  ent_slot_q  [ENTRIES];
  logic [COUNT_BITS-1:0] ent_count_q [ENTRIES];
  logic [COUNT_BITS-1:0] ent_mlen_q  [ENTRIES];

  // IN-FLIGHT RECORDS, ONE PER MESSAGE WITH PACKETS IN FLIGHT
  logic [SLOTS-1:0]      slot_valid_q;
  logic [MSG_BITS-1:0]   slot_msg_q  [SLOTS];
  rs_rec_t               slot_rec_q  [SLOTS];
  logic [ENTRY_BITS:0]   slot_pkts_q [SLOTS];

  // ORDER OF PAYLOAD ENDS AND HEADERS
  // An end takes effect after the headers accepted more than 10 cycles
  // before it arrives, which are those accepted more than 8 cycles before
  // its T, since it arrives 2 or 3 cycles after T. Ends wait in a queue until
  // every such header has left C3 (decided headers are counted in C4), so a
  // header held in the lane never sees a later end. Headers accepted in the
  // 10 cycles before the arrival may see the end or not (REQ-RS-13), and the
  // end does not wait for them, so that its ACK is queued before a header
  // accepted 3 cycles after the arrival leaves C3. A header accepted well
  // after an end that is still on its way waits in C3 until the end is
  // written; each header's count of such ends is noted when it is accepted.
  localparam int END_DUE_DELAY = 6;
  localparam int END_FREE_CYCLES = 10;
  localparam int END_COUNT_BITS = ENTRY_BITS + 1;
  localparam int STAMPS = 16;
  localparam int IN_LANE = 3;                           // headers in C2 to C4

  logic [ENTRY_BITS-1:0]     endq_id_q    [ENTRIES];
  logic                      endq_good_q  [ENTRIES];
  logic [SEQ_BITS-1:0]       endq_seq_q   [ENTRIES];     // headers the end waits for
  logic [ENTRY_BITS-1:0]     endq_head_q;
  logic [ENTRY_BITS-1:0]     endq_tail_q;
  logic [ENTRY_BITS:0]       endq_count_q;
  logic [SEQ_BITS-1:0]       decided_q;                  // headers that left C3
  logic [SEQ_BITS-1:0]       endq_wait;
  logic                      endq_release;
  logic [END_DUE_DELAY-1:0]  end_age_q;
  logic [END_COUNT_BITS-1:0] ends_due_q;                 // ends older than the delay
  logic [END_COUNT_BITS-1:0] ends_done_q;                // ends written
  logic [SEQ_BITS-1:0]       seq_seen_q;
  logic                      accept_seen;                // a header was accepted in the cycle before
  logic [END_FREE_CYCLES-2:0] accepts_q;                 // and in the cycles before that
  logic [3:0]                accepts_recent;
  logic [END_COUNT_BITS-1:0] stamp_due_q [STAMPS];
  logic [STAMPS-1:0]         stamp_valid_q;
  logic [3:0]                c3_stamp;
  logic [END_COUNT_BITS-1:0] c3_ends_open;
  logic                      c4_valid_q;                 // a header decided
  logic [3:0]                c4_stamp_q;

  // when the entries run out, a header in C1 waits for ends (REQ-RS-12), so
  // ends are then let through ahead of it
  logic entries_short;

  assign entries_short = rs_inflight_count >= (ENTRY_BITS + 1)'(ENTRIES - IN_LANE);
  assign accept_seen   = hdr_seq != seq_seen_q;

  always_comb begin
    accepts_recent = 4'(accept_seen);
    for (int i = 0; i < END_FREE_CYCLES - 1; i++) begin
      accepts_recent = accepts_recent + 4'(accepts_q[i]);
    end
  end

  assign endq_wait     = decided_q - endq_seq_q[endq_head_q];
  assign endq_release  = (endq_count_q != '0) & (~endq_wait[SEQ_BITS-1] | entries_short);

  always_ff @(posedge clk) begin
    if (rst) begin
      endq_head_q   <= '0;
      endq_tail_q   <= '0;
      endq_count_q  <= '0;
      decided_q     <= '0;
      end_age_q     <= '0;
      ends_due_q    <= '0;
      seq_seen_q    <= '0;
      accepts_q     <= '0;
      stamp_valid_q <= '0;
    end else begin
      endq_head_q   <= endq_head_q + ENTRY_BITS'(endq_release);
      endq_tail_q   <= endq_tail_q + ENTRY_BITS'(end_valid);
      endq_count_q  <= endq_count_q + (ENTRY_BITS + 1)'(end_valid) - (ENTRY_BITS + 1)'(endq_release);
      decided_q     <= decided_q + SEQ_BITS'(c4_valid_q);
      end_age_q     <= {end_age_q[END_DUE_DELAY-2:0], end_valid};
      ends_due_q    <= ends_due_q + END_COUNT_BITS'(end_age_q[END_DUE_DELAY-1]);
      seq_seen_q    <= hdr_seq;
      accepts_q     <= {accepts_q[END_FREE_CYCLES-3:0], accept_seen};
      if (accept_seen) begin
        stamp_valid_q[seq_seen_q[3:0]] <= 1'b1;
      end
      if (c4_valid_q) begin
        stamp_valid_q[c4_stamp_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      endq_id_q[endq_tail_q]   <= end_id;
      endq_good_q[endq_tail_q] <= end_good;
      endq_seq_q[endq_tail_q]  <= hdr_seq - SEQ_BITS'(accepts_recent);
    end
    if (accept_seen) begin
      stamp_due_q[seq_seen_q[3:0]] <= ends_due_q;
    end
  end

  assign c3_stamp     = lane_c3_op.seq[3:0];
  assign c3_ends_open = stamp_due_q[c3_stamp] - ends_done_q;

  // ORDER OF ACKS AGAINST EARLIER ENDS
  // A header leaves C3 only once the ACKs of the good ends that arrived 3 or
  // more cycles before its acceptance have been taken by the response unit.
  // These are the ACKs whose causes lie more than 8 cycles before that of
  // the header's repeated ACK (REQ-RP-01), and the response unit queues a
  // repeated ACK ahead of a completion ACK of the same cycle. The hold is
  // not limited to headers that acknowledge again, which keeps the packet
  // rule off the lane's advance. With the lane moving and the ACK queue not
  // full, the ACKs are taken before the header reaches C3. The hold is
  // registered for the header that will be in C3 in the next cycle, which
  // is the next header in acceptance order when the lane moves.
  localparam int ACK_DUE_DELAY  = 3;
  localparam int ACK_COUNT_BITS = ENTRY_BITS + 2;

  logic [ACK_DUE_DELAY-1:0]  ack_age_q;
  logic [ACK_COUNT_BITS-1:0] acks_due_q;                 // good ends older than the delay
  logic [ACK_COUNT_BITS-1:0] acks_taken_q;               // completion ACKs taken by u_rsp
  logic [ACK_COUNT_BITS-1:0] ack_stamp_q [STAMPS];
  logic [3:0]                c3_next_stamp_q;            // stamp of the next header to enter C3
  logic                      ack_pop;                    // a completion ACK taken by u_rsp
  logic [ACK_COUNT_BITS-1:0] acks_taken_next;
  logic [ACK_COUNT_BITS-1:0] stay_acks_open;
  logic [ACK_COUNT_BITS-1:0] enter_acks_open;
  logic                      stay_ack_hold;
  logic                      enter_ack_hold;
  logic                      c3_ack_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_age_q  <= '0;
      acks_due_q <= '0;
    end else begin
      ack_age_q  <= {ack_age_q[ACK_DUE_DELAY-2:0], end_valid & end_good};
      acks_due_q <= acks_due_q + ACK_COUNT_BITS'(ack_age_q[ACK_DUE_DELAY-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_seen) begin
      ack_stamp_q[seq_seen_q[3:0]] <= acks_due_q;
    end
  end

  assign acks_taken_next = acks_taken_q + ACK_COUNT_BITS'(ack_pop);
  assign stay_acks_open  = ack_stamp_q[c3_stamp] - acks_taken_next;
  assign enter_acks_open = ack_stamp_q[c3_next_stamp_q] - acks_taken_next;
  assign stay_ack_hold   = (stay_acks_open != '0) & ~stay_acks_open[ACK_COUNT_BITS-1];
  assign enter_ack_hold  = (enter_acks_open != '0) & ~enter_acks_open[ACK_COUNT_BITS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_next_stamp_q <= '0;
      c3_ack_hold_q   <= 1'b0;
    end else begin
      c3_next_stamp_q <= c3_next_stamp_q + 4'(lane_adv & lane_c2_valid);
      c3_ack_hold_q   <= lane_adv ? enter_ack_hold : stay_ack_hold;
    end
  end

  // COMPLETION, THREE CYCLES AFTER ITS RELEASE
  // A released end is registered, then its entry and record are read; then
  // its bit is placed; then the base advances and the record is written.
  // This keeps ends off the C3 path. A record still on its way is passed on
  // to the next end of the same slot.
  // A record passed on from the place stage has not had the advance that
  // the completion stage makes in the same cycle for the end ahead of it.
  // When both stages hold the slot, that advance (new base, cleared bits) is
  // merged into the record passed on, so that ends of one slot on
  // consecutive cycles never place a bit onto one still set for the packet
  // 32 psns earlier. The merge adds one AND to the completion stage's
  // existing path into place_rec_in; the slot of the end is looked up at its
  // release to keep the choice of record short.
  logic                  end_valid_q;
  logic                  end_good_q;
  logic [ENTRY_BITS-1:0] end_id_q;
  logic [SLOT_BITS-1:0]  end_slot_q;
  logic                  place_valid;
  logic                  place_good;
  logic [ENTRY_BITS-1:0] place_id;
  logic [MSG_BITS-1:0]   place_msg;
  logic [SLOT_BITS-1:0]  place_slot;
  logic [4:0]            place_psn;         // ring bit of the packet
  logic [12:0]           place_len;
  logic [COUNT_BITS-1:0] place_mlen;
  rs_rec_t               place_rec_in;
  rs_rec_t               place_rec;
  rs_rec_t               place_rec_merged;  // place_rec with the completion stage's advance
  logic                  comp_valid;
  logic                  comp_good;
  logic [ENTRY_BITS-1:0] comp_id;
  logic [MSG_BITS-1:0]   comp_msg;
  logic [SLOT_BITS-1:0]  comp_slot;
  rs_rec_t               comp_rec_in;
  logic [WINDOW-1:0]     comp_turned;       // its bitmap from the base on
  logic [WINDOW-1:0]     comp_run;
  logic [WINDOW-1:0]     comp_clear;        // ring bits the base moves over
  rs_rec_t               comp_rec;          // record after this end
  logic                  comp_done_q;
  logic                  comp_done;
  logic                  slot_release;      // last packet of the slot ended
  logic [ENTRY_BITS:0]   comp_pkts_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid_q <= 1'b0;
      place_valid <= 1'b0;
      comp_valid  <= 1'b0;
      ends_done_q <= '0;
    end else begin
      end_valid_q <= endq_release;
      place_valid <= end_valid_q;
      comp_valid  <= place_valid;
      ends_done_q <= ends_done_q + END_COUNT_BITS'(comp_valid);
    end
  end

  // place stage
  assign place_rec = place_good ? place(place_rec_in, place_psn, place_len) : place_rec_in;

  // completion stage: base advance
  assign comp_run        = leading_run(comp_turned);
  assign comp_clear      = to_ring(comp_run, comp_rec_in.base[4:0]);
  assign comp_rec.bitmap = comp_rec_in.bitmap & ~comp_clear;
  assign comp_rec.base   = comp_rec_in.base + BASE_BITS'(run_length(comp_run));
  assign comp_rec.bytes  = comp_rec_in.bytes;
  assign comp_done       = comp_valid & comp_done_q;

  assign place_rec_merged.bitmap = place_rec.bitmap & ~comp_clear;
  assign place_rec_merged.base   = comp_rec.base;
  assign place_rec_merged.bytes  = place_rec.bytes;

  always_ff @(posedge clk) begin
    end_good_q   <= endq_good_q[endq_head_q];
    end_id_q     <= endq_id_q[endq_head_q];
    end_slot_q   <= ent_slot_q[endq_id_q[endq_head_q]];
    place_good   <= end_good_q;
    place_id     <= end_id_q;
    place_msg    <= ent_msg_q[end_id_q];
    place_slot   <= end_slot_q;
    place_psn    <= ent_psn_q[end_id_q][4:0];
    place_len    <= ent_len_q[end_id_q];
    place_mlen   <= ent_mlen_q[end_id_q];
    if (place_valid & (place_slot == end_slot_q) & comp_valid & (comp_slot == end_slot_q)) begin
      place_rec_in <= place_rec_merged;
    end else if (place_valid & (place_slot == end_slot_q)) begin
      place_rec_in <= place_rec;
    end else if (comp_valid & (comp_slot == end_slot_q)) begin
      place_rec_in <= comp_rec;
    end else begin
      place_rec_in <= slot_rec_q[end_slot_q];
    end
    comp_good    <= place_good;
    comp_id      <= place_id;
    comp_msg     <= place_msg;
    comp_slot    <= place_slot;
    comp_rec_in  <= place_rec;
    comp_turned  <= from_base(place_rec.bitmap, place_rec.base[4:0]);
    comp_done_q  <= place_good & (place_rec.bytes >= place_mlen);
  end


  // MACROS, READ IN C1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] lo_rd_data;                  // upper bits unused
  logic [63:0] hi_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        lo_wr_en;
  logic [MSG_BITS-1:0] lo_wr_msg;
  rs_rec_t     lo_wr_rec;
  logic        hi_wr_en;
  logic [MSG_BITS-1:0] hi_wr_msg;
  logic [ADDR_BITS-1:0] hi_wr_addr;

  tme_sram_rf128x64 u_rs_lo (
    .clk    (clk),
    .rd_en  (rs_rd_en),
    .rd_addr(rs_rd_msg),
    .rd_data(lo_rd_data),
    .wr_en  (lo_wr_en),
    .wr_addr(lo_wr_msg),
    .wr_data({{RS_PAD_BITS{1'b0}}, lo_wr_rec})
  );

  tme_sram_rf128x64 u_rs_hi (
    .clk    (clk),
    .rd_en  (rs_rd_en),
    .rd_addr(rs_rd_msg),
    .rd_data(hi_rd_data),
    .wr_en  (hi_wr_en),
    .wr_addr(hi_wr_msg),
    .wr_data({{HI_PAD_BITS{1'b0}}, hi_wr_addr})
  );

  // LAST WRITES, FOR HEADERS THAT READ BEFORE THEM
  logic                 lo_last_valid_q;
  logic [MSG_BITS-1:0]  lo_last_msg_q;
  rs_rec_t              lo_last_rec_q;
  logic                 hi_last_valid_q;
  logic [MSG_BITS-1:0]  hi_last_msg_q;
  logic [ADDR_BITS-1:0] hi_last_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_last_valid_q <= 1'b0;
      hi_last_valid_q <= 1'b0;
    end else begin
      lo_last_valid_q <= lo_wr_en;
      hi_last_valid_q <= hi_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    lo_last_msg_q  <= lo_wr_msg;
    lo_last_rec_q  <= lo_wr_rec;
    hi_last_msg_q  <= hi_wr_msg;
    hi_last_addr_q <= hi_wr_addr;
  end

  // C2 AND C3 RECORD REGISTERS
  logic                 c2_lo_hold_q;
  rs_rec_t              c2_lo_q;
  logic                 c2_hi_hold_q;
  logic [ADDR_BITS-1:0] c2_hi_q;
  rs_rec_t              c3_lo_q;
  logic [ADDR_BITS-1:0] c3_hi_q;
  logic                 lo_last_c2;
  logic                 hi_last_c2;
  logic                 lo_last_c3;
  logic                 hi_last_c3;
  logic [MSG_BITS-1:0]  c3_msg;

  assign c3_msg     = lane_c3_op.msg;
  assign lo_last_c2 = lo_last_valid_q & (lo_last_msg_q == lane_c2_msg);
  assign hi_last_c2 = hi_last_valid_q & (hi_last_msg_q == lane_c2_msg);
  assign lo_last_c3 = lo_last_valid_q & (lo_last_msg_q == c3_msg);
  assign hi_last_c3 = hi_last_valid_q & (hi_last_msg_q == c3_msg);

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_lo_hold_q <= 1'b0;
      c2_hi_hold_q <= 1'b0;
    end else if (lane_adv) begin
      c2_lo_hold_q <= 1'b0;
      c2_hi_hold_q <= 1'b0;
    end else begin
      c2_lo_hold_q <= c2_lo_hold_q | (lane_c2_valid & lo_last_c2);
      c2_hi_hold_q <= c2_hi_hold_q | (lane_c2_valid & hi_last_c2);
    end
  end

  always_ff @(posedge clk) begin
    if (~lane_adv & lo_last_c2) begin
      c2_lo_q <= lo_last_rec_q;
    end
    if (~lane_adv & hi_last_c2) begin
      c2_hi_q <= hi_last_addr_q;
    end
    if (lane_adv) begin
      c3_lo_q <= lo_last_c2 ? lo_last_rec_q : (c2_lo_hold_q ? c2_lo_q : lo_rd_data[$bits(rs_rec_t)-1:0]);
      c3_hi_q <= hi_last_c2 ? hi_last_addr_q : (c2_hi_hold_q ? c2_hi_q : hi_rd_data[ADDR_BITS-1:0]);
    end else begin
      if (lo_last_c3) begin
        c3_lo_q <= lo_last_rec_q;
      end
      if (hi_last_c3) begin
        c3_hi_q <= hi_last_addr_q;
      end
    end
  end

  // C4 REGISTERS
  logic [MSG_BITS-1:0]   c4_msg_q;
  logic [3:0]            c4_gen_q;
  logic [7:0]            c4_psn_q;
  logic [12:0]           c4_len_q;
  logic [15:0]           c4_src_q;
  logic [COUNT_BITS-1:0] c4_mlen_q;
  logic [2:0]            c4_rule_q;
  logic [1:0]            c4_outcome_q;
  rs_rec_t               c4_rec_q;
  logic [ADDR_BITS-1:0]  c4_addr_q;
  logic [ENTRY_BITS-1:0] c4_entry_q;
  logic                  c4_forward;
  logic                  c4_hit;
  logic                  c4_sets_state;
  logic [2:0]            c4_state;
  logic                  c4_new_slot;
  rs_rec_t               c4_alloc_rec;
  logic [SLOT_BITS-1:0]  c4_slot;
  logic                  c4_slot_found;
  logic [SLOT_BITS-1:0]  c4_slot_match;
  logic [SLOT_BITS-1:0]  free_slot;
  logic                  c4_hint_valid_q;
  logic [SLOT_BITS-1:0]  c4_hint_q;

  assign c4_hit        = c4_valid_q & (c4_rule_q == RULE_MATCH) & (c4_outcome_q == OUT_HIT);
  assign c4_forward    = c4_hit | (c4_valid_q & (c4_rule_q == RULE_FORWARD));
  assign c4_sets_state = c4_valid_q & (c4_rule_q == RULE_MATCH);

  always_comb begin
    case (c4_outcome_q)
      OUT_HIT:    c4_state = ST_PLACING;
      OUT_STORE:  c4_state = ST_RESTARTED;
      default:    c4_state = ST_RETRY;
    endcase
  end

  // the record of a message with packets in flight lives in its slot; C3
  // registers which slot that is, and C4 checks it is still the message's
  always_comb begin
    c4_slot_found = c4_hint_valid_q & slot_valid_q[c4_hint_q] & (slot_msg_q[c4_hint_q] == c4_msg_q);
    c4_slot_match = c4_hint_q;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (~slot_valid_q[s]) begin
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  assign c4_new_slot = c4_forward & (c4_hit | ~c4_slot_found);

  // a slot released while C3 saw it passes its written-back record to C4
  assign c4_alloc_rec = c4_hit ? '0 : c4_rec_q;
  assign c4_slot     = c4_new_slot ? free_slot : c4_slot_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid_q <= 1'b0;
    end else begin
      c4_valid_q <= lane_adv & lane_c3_valid;
    end
  end

  // C3 VIEW
  logic [2:0]            view_state;
  logic [3:0]            view_gen;
  logic                  view_fresh;
  rs_rec_t               view_rec;
  logic                  view_slot_found;
  logic [SLOT_BITS-1:0]  view_slot;
  logic                  view_in_flight;
  logic [ADDR_BITS-1:0]  view_addr;
  logic [8:0]            view_offset;
  logic                  view_window_bit;
  logic [2:0]            view_window_rule;
  logic [ENTRY_BITS-1:0] view_entry;
  logic                  c3_first;
  logic                  c3_pulled;
  logic                  c3_same_gen;

  // MESSAGE STATE AND SLOT, READ IN C2 AND KEPT UP TO DATE IN C3
  // Each register takes the updates written at the end of its cycle; the
  // rule in C3 also sees the update of C4 in the same cycle.
  logic [2:0]           c2_state;
  logic [3:0]           c2_gen;
  logic                 c2_fresh;
  logic                 c2_slot_found;
  logic [SLOT_BITS-1:0] c2_slot;
  logic [2:0]           c3_state_q;
  logic [3:0]           c3_gen_q;
  logic                 c3_fresh_q;
  logic                 c3_slot_found_q;
  logic [SLOT_BITS-1:0] c3_slot_q;
  logic [2:0]           c3_state_next;
  logic [3:0]           c3_gen_next;
  logic                 c3_fresh_next;
  logic                 c3_c4_alloc;
  rs_rec_t              c2_slot_rec;
  rs_rec_t              c3_slot_rec_q;
  logic                 c4_same_msg_q;     // C4 holds the message now in C3

  always_comb begin
    c2_state = state_q[lane_c2_msg];
    c2_gen   = gen_q[lane_c2_msg];
    c2_fresh = fresh_q[lane_c2_msg];
    if (slot_release & (comp_msg == lane_c2_msg)) begin
      c2_fresh = 1'b0;
    end
    if (comp_done & (comp_msg == lane_c2_msg)) begin
      c2_state = ST_DONE;
    end
    if (c4_sets_state & (c4_msg_q == lane_c2_msg)) begin
      c2_state = c4_state;
      c2_gen   = c4_gen_q;
      c2_fresh = c2_fresh | c4_hit;
    end
    if (pull_upd_valid & (pull_upd_msg == lane_c2_msg)) begin
      c2_state = ST_PULLING;
      c2_gen   = pull_upd_gen;
      c2_fresh = 1'b1;
    end
    c2_slot_found = 1'b0;
    c2_slot       = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid_q[s] & (slot_msg_q[s] == lane_c2_msg)) begin
        c2_slot_found = 1'b1;
        c2_slot       = SLOT_BITS'(s);
      end
    end
    c2_slot_rec = (comp_valid & (comp_slot == c2_slot)) ? comp_rec : slot_rec_q[c2_slot];
    if (slot_release & (comp_slot == c2_slot)) begin
      c2_slot_found = 1'b0;
    end
    if (c4_new_slot & (c4_msg_q == lane_c2_msg)) begin
      c2_slot_found = 1'b1;
      c2_slot       = free_slot;
      c2_slot_rec   = c4_alloc_rec;
    end
  end

  always_comb begin
    view_state = c3_state_q;
    view_gen   = c3_gen_q;
    view_fresh = c3_fresh_q;
    if (c4_sets_state & c4_same_msg_q) begin
      view_state = c4_state;
      view_gen   = c4_gen_q;
      view_fresh = view_fresh | c4_hit;
    end
    // a pull in this cycle reaches the rule in the next one; a header whose
    // rule it changes is held meanwhile (view_pull_matters)
    c3_state_next = view_state;
    c3_gen_next   = view_gen;
    c3_fresh_next = view_fresh;
    if (pull_upd_valid & (pull_upd_msg == c3_msg)) begin
      c3_state_next = ST_PULLING;
      c3_gen_next   = pull_upd_gen;
      c3_fresh_next = 1'b1;
    end
    if (slot_release & (comp_msg == c3_msg)) begin
      c3_fresh_next = 1'b0;
    end
    if (comp_done & (comp_msg == c3_msg)) begin
      c3_state_next = ST_DONE;
    end
  end

  assign c3_c4_alloc = c4_new_slot & c4_same_msg_q;

  always_ff @(posedge clk) begin
    if (lane_adv) begin
      c3_state_q      <= c2_state;
      c3_gen_q        <= c2_gen;
      c3_fresh_q      <= c2_fresh;
      c3_slot_found_q <= c2_slot_found;
      c3_slot_q       <= c2_slot;
      c3_slot_rec_q   <= c2_slot_rec;
      c4_same_msg_q   <= lane_c2_msg == c3_msg;
    end else begin
      c3_state_q      <= c3_state_next;
      c3_gen_q        <= c3_gen_next;
      c3_fresh_q      <= c3_fresh_next;
      c4_same_msg_q   <= 1'b0;
      if (comp_valid & (comp_slot == c3_slot_q)) begin
        c3_slot_rec_q <= comp_rec;
      end
      if (slot_release & (comp_slot == c3_slot_q)) begin
        c3_slot_found_q <= 1'b0;
      end
      if (c3_c4_alloc) begin
        c3_slot_found_q <= 1'b1;
        c3_slot_q       <= free_slot;
        c3_slot_rec_q   <= c4_alloc_rec;
      end
    end
  end

  assign view_slot       = c3_slot_q;
  assign view_slot_found = c3_slot_found_q;

  always_comb begin
    if (view_slot_found) begin
      view_rec = c3_slot_rec_q;
    end else if (c4_forward & c4_same_msg_q) begin
      view_rec = c4_alloc_rec;
    end else if (view_fresh) begin
      view_rec = '0;
    end else if (lo_last_c3) begin
      view_rec = lo_last_rec_q;
    end else begin
      view_rec = c3_lo_q;
    end
  end

  always_comb begin
    view_in_flight = c4_forward & c4_same_msg_q & (c4_psn_q == lane_c3_op.psn);
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_valid_q[e] & ~ent_ended_q[e] & (ent_msg_q[e] == c3_msg)
          & (ent_psn_q[e] == lane_c3_op.psn)) begin
        view_in_flight = 1'b1;
      end
    end
  end

  always_comb begin
    if (c4_hit & c4_same_msg_q) begin
      view_addr = c4_addr_q;
    end else if (hi_last_c3) begin
      view_addr = hi_last_addr_q;
    end else begin
      view_addr = c3_hi_q;
    end
  end

  // free entry for a forward, not the one C4 takes now
  always_comb begin
    view_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (~ent_valid_q[e] & ~(c4_forward & (c4_entry_q == ENTRY_BITS'(e)))) begin
        view_entry = ENTRY_BITS'(e);
      end
    end
  end

  // PACKET RULES
  assign c3_first    = lane_c3_op.cls == CLS_FIRST;
  assign c3_pulled   = lane_c3_op.cls == CLS_PULLED;
  assign c3_same_gen = lane_c3_op.gen == view_gen;
  assign view_offset = {1'b0, lane_c3_op.psn} - view_rec.base;
  assign view_window_bit = view_rec.bitmap[lane_c3_op.psn[4:0]];

  always_comb begin
    if (view_offset[8]) begin
      view_window_rule = RULE_DUPLICATE;
    end else if (view_offset >= 9'(WINDOW)) begin
      view_window_rule = RULE_OUTSIDE;
    end else if (view_window_bit) begin
      view_window_rule = RULE_DUPLICATE;
    end else if (view_in_flight) begin
      view_window_rule = RULE_IN_FLIGHT;
    end else begin
      view_window_rule = RULE_FORWARD;
    end
  end

  // pulled data and a first packet of a restarted message take another rule
  // once a receive pulls the message
  logic view_pull_matters;

  assign view_pull_matters = (view_state == ST_RESTARTED) & c3_same_gen & (c3_pulled | c3_first)
                           & ~lane_c3_op.proto_err;

  // generations: newer when g - G is 1 to 7 modulo 16, older when 8 to 15
  logic [3:0] c3_gen_distance;
  logic       c3_newer;

  assign c3_gen_distance = lane_c3_op.gen - view_gen;
  assign c3_newer        = ~c3_same_gen & (c3_gen_distance < 4'd8);

  always_comb begin
    rs_view       = '0;
    rs_view.addr  = view_addr;
    rs_view.count = view_rec.bytes;
    rs_view.entry = view_entry;
    // an end that was due before this header was accepted is still on its
    // way, the ACK of an earlier end is not yet taken, or a receive accepted
    // no later than it may still pull its message
    rs_view.pull_wait = lane_c3_valid & lane_post_wait & view_pull_matters;
    rs_view.hold      = (lane_c3_valid & stamp_valid_q[c3_stamp]
                         & (c3_ends_open != '0) & ~c3_ends_open[END_COUNT_BITS-1])
                      | (lane_c3_valid & c3_ack_hold_q)
                      | rs_view.pull_wait;
    rs_view.again = AGAIN_NONE;
    if (lane_c3_op.proto_err) begin
      rs_view.rule = RULE_PROTOCOL;
    end else begin
      case (view_state)
        ST_IDLE: begin
          rs_view.rule = c3_first ? RULE_MATCH : RULE_OUT_STATE;
        end
        ST_PLACING: begin
          rs_view.rule = (~c3_same_gen | c3_pulled) ? RULE_OUT_STATE : view_window_rule;
        end
        ST_RESTARTED: begin
          rs_view.rule  = (~c3_same_gen | c3_pulled) ? RULE_OUT_STATE : RULE_LATE;
          rs_view.again = (c3_same_gen & c3_first) ? AGAIN_WAIT : AGAIN_NONE;
        end
        ST_PULLING: begin
          rs_view.rule  = ~c3_same_gen ? RULE_OUT_STATE : (c3_pulled ? view_window_rule : RULE_LATE);
          rs_view.again = (c3_same_gen & c3_first) ? AGAIN_PULL : AGAIN_NONE;
        end
        ST_DONE: begin
          rs_view.rule = c3_same_gen ? RULE_DUPLICATE
                       : (c3_newer ? (c3_first ? RULE_MATCH : RULE_OUT_STATE) : RULE_LATE);
        end
        ST_RETRY: begin
          rs_view.rule  = c3_same_gen ? RULE_LATE
                        : (c3_newer ? (c3_first ? RULE_MATCH : RULE_OUT_STATE) : RULE_LATE);
          rs_view.again = (c3_same_gen & c3_first) ? AGAIN_RETRY : AGAIN_NONE;
        end
        default: begin
          rs_view.rule = RULE_OUT_STATE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lane_adv) begin
      c4_msg_q     <= lane_c3_op.msg;
      c4_stamp_q   <= lane_c3_op.seq[3:0];
      c4_gen_q     <= lane_c3_op.gen;
      c4_psn_q     <= lane_c3_op.psn;
      c4_len_q     <= lane_c3_op.len;
      c4_src_q     <= lane_c3_op.src;
      c4_mlen_q    <= lane_c3_op.mlen;
      c4_rule_q    <= rs_view.rule;
      c4_outcome_q <= match_outcome;
      c4_rec_q     <= (view_slot_found & slot_release & (comp_slot == view_slot)) ? comp_rec : view_rec;
      c4_addr_q    <= match_addr;
      c4_entry_q   <= view_entry;
      c4_hint_valid_q <= view_slot_found | (c4_new_slot & (c4_msg_q == c3_msg));
      c4_hint_q       <= view_slot_found ? view_slot : free_slot;
    end
  end

  // MACRO WRITES

  logic                c4_adds_to_comp;

  assign c4_adds_to_comp = c4_forward & ~c4_new_slot & (c4_slot == comp_slot);
  assign comp_pkts_left  = slot_pkts_q[comp_slot] - (ENTRY_BITS + 1)'(1)
                         + (ENTRY_BITS + 1)'(c4_adds_to_comp);
  assign slot_release   = comp_valid & (comp_pkts_left == '0);
  assign lo_wr_en       = slot_release;
  assign lo_wr_msg      = comp_msg;
  assign lo_wr_rec      = comp_rec;

  // a pull never meets a first-packet hit here: the post lane waits for it
  assign hi_wr_en   = c4_hit | pull_upd_valid;
  assign hi_wr_msg  = c4_hit ? c4_msg_q : pull_upd_msg;
  assign hi_wr_addr = c4_hit ? c4_addr_q : pull_upd_addr;

  // MESSAGE STATE UPDATE
  always_ff @(posedge clk) begin
    for (int m = 0; m < MESSAGES; m++) begin
      if (rst) begin
        state_q[m] <= ST_IDLE;
        gen_q[m]   <= '0;
        fresh_q[m] <= 1'b0;
      end else begin
        if (slot_release & (comp_msg == MSG_BITS'(m))) begin
          fresh_q[m] <= 1'b0;
        end
        if (comp_done & (comp_msg == MSG_BITS'(m))) begin
          state_q[m] <= ST_DONE;
        end
        if (c4_sets_state & (c4_msg_q == MSG_BITS'(m))) begin
          state_q[m] <= c4_state;
          gen_q[m]   <= c4_gen_q;
          if (c4_hit) begin
            fresh_q[m] <= 1'b1;
          end
        end
        if (pull_upd_valid & (pull_upd_msg == MSG_BITS'(m))) begin
          state_q[m] <= ST_PULLING;
          gen_q[m]   <= pull_upd_gen;
          fresh_q[m] <= 1'b1;
        end
      end
    end
  end

  // ACK ORDER OF COMPLETIONS
  logic [ENTRY_BITS-1:0] ack_fifo_q [ENTRIES];
  logic [ENTRY_BITS-1:0] ack_head_q;
  logic [ENTRY_BITS-1:0] ack_tail_q;
  logic [ENTRY_BITS:0]   ack_count_q;
  logic                  ack_push;
  logic [ENTRY_BITS-1:0] ack_entry;

  assign ack_push   = comp_valid & comp_good;
  assign ack_pop    = ackc_valid & ackc_ready;
  assign ackc_valid = ack_count_q != '0;
  assign ack_entry  = ack_fifo_q[ack_head_q];
  assign ackc_src   = ent_src_q[ack_entry];
  assign ackc_msg   = ent_msg_q[ack_entry];
  assign ackc_gen   = ent_gen_q[ack_entry];
  assign ackc_psn   = ent_psn_q[ack_entry];
  assign ackc_count = ent_count_q[ack_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_head_q   <= '0;
      ack_tail_q   <= '0;
      ack_count_q  <= '0;
      acks_taken_q <= '0;
    end else begin
      ack_head_q   <= ack_head_q + ENTRY_BITS'(ack_pop);
      ack_tail_q   <= ack_tail_q + ENTRY_BITS'(ack_push);
      ack_count_q  <= ack_count_q + (ENTRY_BITS + 1)'(ack_push) - (ENTRY_BITS + 1)'(ack_pop);
      acks_taken_q <= acks_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_push) begin
      ack_fifo_q[ack_tail_q] <= comp_id;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        ent_valid_q[e] <= 1'b0;
        ent_ended_q[e] <= 1'b0;
      end else begin
        if (ack_pop & (ack_entry == ENTRY_BITS'(e))) begin
          ent_valid_q[e] <= 1'b0;
        end
        if (comp_valid & (comp_id == ENTRY_BITS'(e))) begin
          ent_ended_q[e] <= comp_good;
          ent_valid_q[e] <= comp_good;
        end
        if (c4_forward & (c4_entry_q == ENTRY_BITS'(e))) begin
          ent_valid_q[e] <= 1'b1;
          ent_ended_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (c4_forward & (c4_entry_q == ENTRY_BITS'(e))) begin
        ent_msg_q[e]  <= c4_msg_q;
        ent_psn_q[e]  <= c4_psn_q;
        ent_len_q[e]  <= c4_len_q;
        ent_src_q[e]  <= c4_src_q;
        ent_gen_q[e]  <= c4_gen_q;
        ent_slot_q[e] <= c4_slot;
        ent_mlen_q[e] <= c4_mlen_q;
      end
      if (comp_valid & comp_good & (comp_id == ENTRY_BITS'(e))) begin
        ent_count_q[e] <= comp_rec_in.bytes;
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_valid_q[s] <= 1'b0;
      end else begin
        if (slot_release & (comp_slot == SLOT_BITS'(s))) begin
          slot_valid_q[s] <= 1'b0;
        end
        if (c4_new_slot & (free_slot == SLOT_BITS'(s))) begin
          slot_valid_q[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (comp_valid & (comp_slot == SLOT_BITS'(s))) begin
        slot_rec_q[s]  <= comp_rec;
        slot_pkts_q[s] <= comp_pkts_left;
      end else if (c4_forward & ~c4_new_slot & (c4_slot_match == SLOT_BITS'(s))) begin
        slot_pkts_q[s] <= slot_pkts_q[s] + (ENTRY_BITS + 1)'(1);
      end
      if (c4_new_slot & (free_slot == SLOT_BITS'(s))) begin
        slot_msg_q[s]  <= c4_msg_q;
        slot_rec_q[s]  <= c4_alloc_rec;
        slot_pkts_q[s] <= (ENTRY_BITS + 1)'(1);
      end
    end
  end

  // IN-FLIGHT COUNT
  always_comb begin
    rs_inflight_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      rs_inflight_count = rs_inflight_count + (ENTRY_BITS + 1)'(ent_valid_q[e]);
    end
  end

endmodule
