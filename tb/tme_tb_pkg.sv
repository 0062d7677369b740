// Field layouts, constants and helpers of the match engine testbench.
package tme_tb_pkg;

  // SIZES
  localparam int PT_WAYS = 3;                   // ways of the design's posted table
  localparam int UX_WAYS = 2;
  localparam int BUCKETS = 256;
  localparam int MESSAGES = 128;
  localparam int OVERFLOW_DEPTH = 8;
  localparam int WINDOW = 32;
  localparam int CHUNK_BEATS = 8;
  localparam int PACKET_BYTES = 4096;
  localparam int MAX_LATENCY = 8;               // decision latency bound

  // HEADER CLASSES
  localparam int CLS_FIRST = 0;
  localparam int CLS_CONT = 1;
  localparam int CLS_PULLED = 2;
  localparam int CLS_RESERVED = 3;

  // RESPONSE KINDS
  localparam int KIND_ACK = 1;
  localparam int KIND_WAIT = 2;
  localparam int KIND_RETRY = 3;
  localparam int KIND_PULL = 4;

  // MESSAGE STATES
  localparam int ST_IDLE = 0;
  localparam int ST_PLACING = 1;
  localparam int ST_RESTARTED = 2;
  localparam int ST_PULLING = 3;
  localparam int ST_DONE = 4;
  localparam int ST_RETRY = 5;

  // COUNTERS
  localparam int CNT_HDR_ACCEPTED = 0;
  localparam int CNT_HDR_FORWARDED = 1;
  localparam int CNT_HDR_DROPPED = 2;
  localparam int CNT_DUPLICATES = 3;
  localparam int CNT_OUTSIDE_WINDOW = 4;
  localparam int CNT_LATE_ORIGINALS = 5;
  localparam int CNT_OUT_OF_STATE = 6;
  localparam int CNT_PROTOCOL_ERRORS = 7;
  localparam int CNT_UX_STORED = 8;
  localparam int CNT_RETRY_REFUSED = 9;
  localparam int CNT_POSTS_ACCEPTED = 10;
  localparam int CNT_POSTS_QUEUED = 11;
  localparam int CNT_PULLS = 12;
  localparam int CNT_BAD_ENDS = 13;
  localparam int CNT_ACKS_SENT = 14;
  localparam int CNT_DMA_BEATS = 15;
  localparam int COUNTERS = 16;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_HASH_SEED = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h544D_4531;

  function automatic string counter_name(int index);
    case (index)
      CNT_HDR_ACCEPTED: return "HDR_ACCEPTED";
      CNT_HDR_FORWARDED: return "HDR_FORWARDED";
      CNT_HDR_DROPPED: return "HDR_DROPPED";
      CNT_DUPLICATES: return "DUPLICATES";
      CNT_OUTSIDE_WINDOW: return "OUTSIDE_WINDOW";
      CNT_LATE_ORIGINALS: return "LATE_ORIGINALS";
      CNT_OUT_OF_STATE: return "OUT_OF_STATE";
      CNT_PROTOCOL_ERRORS: return "PROTOCOL_ERRORS";
      CNT_UX_STORED: return "UX_STORED";
      CNT_RETRY_REFUSED: return "RETRY_REFUSED";
      CNT_POSTS_ACCEPTED: return "POSTS_ACCEPTED";
      CNT_POSTS_QUEUED: return "POSTS_QUEUED";
      CNT_PULLS: return "PULLS";
      CNT_BAD_ENDS: return "BAD_ENDS";
      CNT_ACKS_SENT: return "ACKS_SENT";
      default: return "DMA_BEATS";
    endcase
  endfunction

  function automatic string state_name(int state);
    case (state)
      ST_IDLE: return "idle";
      ST_PLACING: return "placing";
      ST_RESTARTED: return "restarted";
      ST_PULLING: return "pulling";
      ST_DONE: return "done";
      default: return "retry";
    endcase
  endfunction

  // HEADER FIELDS
  typedef struct {
    logic [63:0] tag;
    logic [15:0] src;
    int msg;
    int gen;
    int cls;
    int psn;
    int len;            // 13-bit field value
    int mlen;           // 21-bit field value
  } header_t;

  function automatic logic [255:0] header_pack(header_t h, logic [255:0] junk);
    logic [255:0] word;
    word = junk;        // reserved bits carry parser metadata
    word[63:0] = h.tag;
    word[79:64] = h.src;
    word[86:80] = h.msg[6:0];
    word[91:88] = h.gen[3:0];
    word[93:92] = h.cls[1:0];
    word[103:96] = h.psn[7:0];
    word[124:112] = h.len[12:0];
    word[148:128] = h.mlen[20:0];
    return word;
  endfunction

  function automatic header_t header_unpack(logic [255:0] word);
    header_t h;
    h.tag = word[63:0];
    h.src = word[79:64];
    h.msg = int'(word[86:80]);
    h.gen = int'(word[91:88]);
    h.cls = int'(word[93:92]);
    h.psn = int'(word[103:96]);
    h.len = int'(word[124:112]);
    h.mlen = int'(word[148:128]);
    return h;
  endfunction

  // Message length in bytes; field value 0 stands for 1 MB
  function automatic int mlen_bytes(int field);
    return (field == 0) ? (1 << 20) : field;
  endfunction

  function automatic logic [7:0] bucket_of(logic [15:0] src, logic [63:0] tag, logic [7:0] seed);
    logic [7:0] value;
    value = seed ^ src[7:0] ^ src[15:8];
    for (int i = 0; i < 8; i++) value ^= tag[8*i +: 8];
    return value;
  endfunction

  function automatic logic [127:0] post_pack(logic [15:0] src, logic [63:0] tag, logic [47:0] addr);
    return {addr, src, tag};
  endfunction

  function automatic logic [127:0] response_pack(int kind, int gen, int msg, logic [15:0] src, int psn, int count,
                                                 logic [63:0] tag);
    logic [127:0] word;
    word = '0;
    word[3:0] = kind[3:0];
    word[7:4] = gen[3:0];
    word[14:8] = msg[6:0];
    word[31:16] = src;
    word[39:32] = psn[7:0];
    word[60:40] = count[20:0];
    word[127:64] = tag;
    return word;
  endfunction

  function automatic string response_text(logic [127:0] word);
    return $sformatf("kind=%0d gen=%0d msg=%0d src=%h psn=%0d count=%0d tag=%h rsvd=%b/%b", word[3:0], word[7:4],
                     word[14:8], word[31:16], word[39:32], word[60:40], word[127:64], word[15], word[63:61]);
  endfunction

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

endpackage
