// Field layouts, state codes and operation bundles shared by the match complex.
package tme_pkg;

  // SIZES
  localparam int BUCKET_BITS   = 8;
  localparam int MSG_BITS      = 7;
  localparam int MESSAGES      = 128;
  localparam int ENTRY_BITS    = 4;
  localparam int ENTRIES       = 16;              // packets in flight
  localparam int QUEUE_BITS    = 3;
  localparam int QUEUE_DEPTH   = 8;               // posted overflow queue
  localparam int UX_WAYS       = 2;
  localparam int SEQ_BITS      = 8;               // header acceptance count
  localparam int ADDR_BITS     = 48;              // host buffer address
  localparam int COUNT_BITS    = 21;              // bytes of a message
  localparam int WINDOW        = 32;              // packets in the duplicate window
  localparam int WORD_BITS     = 128;             // table macro word

  localparam logic [COUNT_BITS-1:0] MLEN_FULL = 21'h100000;   // mlen field 0
  localparam logic [12:0]           LEN_MAX   = 13'd4096;
  localparam int                    PAGE_BITS = 12;           // psn to bytes

  // HEADER DESCRIPTOR FIELDS
  localparam int HDR_TAG_LSB  = 0;
  localparam int HDR_SRC_LSB  = 64;
  localparam int HDR_MSG_LSB  = 80;
  localparam int HDR_GEN_LSB  = 88;
  localparam int HDR_CLS_LSB  = 92;
  localparam int HDR_PSN_LSB  = 96;
  localparam int HDR_LEN_LSB  = 112;
  localparam int HDR_MLEN_LSB = 128;

  // POSTED DESCRIPTOR FIELDS (also the posted-table word)
  localparam int POST_TAG_LSB  = 0;
  localparam int POST_SRC_LSB  = 64;
  localparam int POST_ADDR_LSB = 80;

  // PACKET CLASS
  localparam logic [1:0] CLS_FIRST    = 2'd0;
  localparam logic [1:0] CLS_PULLED   = 2'd2;
  localparam logic [1:0] CLS_RESERVED = 2'd3;

  // MESSAGE STATE
  localparam logic [2:0] ST_IDLE      = 3'd0;
  localparam logic [2:0] ST_PLACING   = 3'd1;
  localparam logic [2:0] ST_RESTARTED = 3'd2;
  localparam logic [2:0] ST_PULLING   = 3'd3;
  localparam logic [2:0] ST_DONE      = 3'd4;
  localparam logic [2:0] ST_RETRY     = 3'd5;

  // PACKET RULE OF A HEADER IN C3
  localparam logic [2:0] RULE_MATCH      = 3'd0;   // first packet, look up posted table
  localparam logic [2:0] RULE_FORWARD    = 3'd1;   // inside the window, place
  localparam logic [2:0] RULE_DUPLICATE  = 3'd2;   // drop and ACK again
  localparam logic [2:0] RULE_IN_FLIGHT  = 3'd3;   // drop, packet still in flight
  localparam logic [2:0] RULE_OUTSIDE    = 3'd4;   // drop beyond the window
  localparam logic [2:0] RULE_LATE       = 3'd5;   // drop late original
  localparam logic [2:0] RULE_OUT_STATE  = 3'd6;   // drop out of state
  localparam logic [2:0] RULE_PROTOCOL   = 3'd7;   // drop protocol error

  // RESPONSE QUEUED AGAIN BY A LATE FIRST PACKET
  localparam logic [1:0] AGAIN_NONE  = 2'd0;
  localparam logic [1:0] AGAIN_WAIT  = 2'd1;   // restarted: RESTART-WAIT
  localparam logic [1:0] AGAIN_RETRY = 2'd2;   // retry: RESTART-RETRY
  localparam logic [1:0] AGAIN_PULL  = 2'd3;   // pulling: PULL

  // POSTED-TABLE RESULT OF A MATCHED FIRST PACKET
  localparam logic [1:0] OUT_NONE   = 2'd0;
  localparam logic [1:0] OUT_HIT    = 2'd1;
  localparam logic [1:0] OUT_STORE  = 2'd2;
  localparam logic [1:0] OUT_REFUSE = 2'd3;

  // RESOLUTION OF A RECEIVE IN P4
  localparam logic [1:0] RES_DONE   = 2'd0;   // pulled, inserted or taken by a header
  localparam logic [1:0] RES_APPEND = 2'd1;   // new receive enters the overflow queue
  localparam logic [1:0] RES_STAY   = 2'd2;   // waiting receive stays in its slot
  localparam logic [1:0] RES_RECHECK = 2'd3;  // new receive joins the queue and looks up again

  // HEADER OPERATION (C1 to C4)
  typedef struct packed {
    logic [63:0]            tag;
    logic [15:0]            src;
    logic [MSG_BITS-1:0]    msg;
    logic [3:0]             gen;
    logic [1:0]             cls;
    logic [7:0]             psn;
    logic [12:0]            len;
    logic [COUNT_BITS-1:0]  mlen;        // 1 to 2^20
    logic [BUCKET_BITS-1:0] bucket;
    logic                   proto_err;
    logic [SEQ_BITS-1:0]    seq;
  } hdr_op_t;

  // POSTED RECEIVE OPERATION (P0 to P4)
  typedef struct packed {
    logic [63:0]            tag;
    logic [15:0]            src;
    logic [ADDR_BITS-1:0]   addr;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SEQ_BITS-1:0]    hseq;        // headers accepted before it
    logic                   probe;       // waiting receive rechecking
    logic [QUEUE_BITS-1:0]  slot;        // its overflow slot
  } post_op_t;

  // UNEXPECTED-STORE RECORD, low 112 bits of the macro word
  typedef struct packed {
    logic [63:0]           tag;
    logic [15:0]           src;
    logic [MSG_BITS-1:0]   msg;
    logic [3:0]            gen;
    logic [COUNT_BITS-1:0] mlen;
  } ux_rec_t;

  // RESUME RECORD IN u_rs_lo: bytes [20:0], base [29:21], bitmap [61:30];
  // bitmap bit (psn mod 32) stands for packet psn of the window. The base
  // reaches 256 once psn 255 is placed, so it has a ninth bit.
  localparam int BASE_BITS = 9;

  typedef struct packed {
    logic [WINDOW-1:0]     bitmap;
    logic [BASE_BITS-1:0]  base;
    logic [COUNT_BITS-1:0] bytes;
  } rs_rec_t;

  // RESUME VIEW OF THE HEADER IN C3
  typedef struct packed {
    logic                  hold;         // wait in C3 for an earlier payload end or pull
    logic                  pull_wait;    // the wait is for a pull
    logic [2:0]            rule;
    logic [1:0]            again;        // response a late first packet repeats
    logic [ADDR_BITS-1:0]  addr;         // buffer address for a forward
    logic [COUNT_BITS-1:0] count;        // bytes placed for a repeated ACK
    logic [ENTRY_BITS-1:0] entry;        // free in-flight entry
  } rs_view_t;

  // KEY AND ORDER HELPERS
  function automatic logic [BUCKET_BITS-1:0] bucket_hash(input logic [15:0] src,
                                                         input logic [63:0] tag,
                                                         input logic [7:0]  seed);
    logic [79:0]            key;
    logic [BUCKET_BITS-1:0] folded;
    key    = {src, tag};
    folded = seed;
    for (int i = 0; i < 10; i++) begin
      folded = folded ^ key[8*i +: 8];
    end
    return folded;
  endfunction

  // a receive counted hseq is older than the header numbered seq
  function automatic logic post_older(input logic [SEQ_BITS-1:0] hseq,
                                      input logic [SEQ_BITS-1:0] seq);
    logic [SEQ_BITS-1:0] distance;
    distance = seq - hseq;
    return ~distance[SEQ_BITS-1];
  endfunction

  // Bucket events of later headers seen by a receive before it decides. The
  // count saturates at 7, above PT_WAYS + 1 for every accepted way count, since
  // only whether it passes PT_WAYS matters.
  localparam int LATER_BITS = 3;

  function automatic logic [LATER_BITS-1:0] later_add(input logic [LATER_BITS-1:0] count,
                                                      input logic first,
                                                      input logic second);
    logic [LATER_BITS:0] sum;
    sum = (LATER_BITS + 1)'(count) + (LATER_BITS + 1)'(first) + (LATER_BITS + 1)'(second);
    return sum[LATER_BITS] ? {LATER_BITS{1'b1}} : sum[LATER_BITS-1:0];
  endfunction

  // A receive older than every header still before C4 keeps that order when
  // its count is pulled up to this distance from the current count, so that
  // a receive held longer than half the count's range stays older.
  localparam logic [SEQ_BITS-1:0] SEQ_CLAMP = 8'd64;

  function automatic logic [SEQ_BITS-1:0] clamp_seq(input logic [SEQ_BITS-1:0] hseq,
                                                    input logic [SEQ_BITS-1:0] now);
    logic [SEQ_BITS-1:0] distance;
    distance = now - hseq;
    return (distance >= SEQ_CLAMP) ? (now - SEQ_CLAMP) : hseq;
  endfunction

endpackage
