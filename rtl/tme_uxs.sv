// Unexpected-header store: two macro ways, valid bits and arrival order in flops, and a two-entry write buffer.
module tme_uxs
  import tme_pkg::*;
(
  // CLOCK AND RESET
  input  logic                          clk,
  input  logic                          rst,

  // POST LANE READ IN P1
  input  logic                          rd_en,
  input  logic [BUCKET_BITS-1:0]        rd_bucket,
  output logic [UX_WAYS-1:0][WORD_BITS-1:0] rd_data,

  // STORE FROM HEADER C4 AND HIT INVALIDATION FROM P4
  input  logic                          store_valid,
  input  logic [BUCKET_BITS-1:0]        store_bucket,
  input  logic                          store_way,
  input  ux_rec_t                       store_rec,
  input  logic                          clr_valid,
  input  logic [BUCKET_BITS-1:0]        clr_bucket,
  input  logic                          clr_way,

  // VALID AND ORDER OF THE RECEIVE IN P3 AND THE HEADER IN C3
  input  logic [BUCKET_BITS-1:0]        post_bucket,
  output logic [UX_WAYS-1:0]            post_valid,
  output logic                          post_way1_older,   // way 1 older than way 0
  input  logic [BUCKET_BITS-1:0]        hdr_bucket,
  output logic [UX_WAYS-1:0]            hdr_valid,

  // WRITE BUFFER AND LAST DRAIN
  output logic [1:0]                    buf_count,
  output logic [1:0]                    buf_valid,          // entry 1 is younger
  output logic [1:0][BUCKET_BITS-1:0]   buf_bucket,
  output logic [1:0]                    buf_way,
  output ux_rec_t [1:0]                 buf_rec,
  output logic                          drain_valid,        // a drain took place at the last edge
  output logic [BUCKET_BITS-1:0]        drain_bucket,
  output logic                          drain_way,
  output ux_rec_t                       drain_rec
);

  localparam int BUCKETS  = 1 << BUCKET_BITS;
  localparam int PAD_BITS = WORD_BITS - $bits(ux_rec_t);

  // WRITE BUFFER: entry 0 is the head
  logic [1:0]             count_q;
  logic [BUCKET_BITS-1:0] entry_bucket_q [2];
  logic                   entry_way_q    [2];
  ux_rec_t                entry_rec_q    [2];
  logic                   drain;
  logic [1:0]             count_next;

  // a drain uses a cycle in which the post lane reads nothing
  assign drain      = ~rd_en & (count_q != 2'd0);
  assign count_next = count_q + {1'b0, store_valid} - {1'b0, drain};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q     <= 2'd0;
      drain_valid <= 1'b0;
    end else begin
      count_q     <= count_next;
      drain_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      entry_bucket_q[0] <= (count_q == 2'd2) ? entry_bucket_q[1] : store_bucket;
      entry_way_q[0]    <= (count_q == 2'd2) ? entry_way_q[1]    : store_way;
      entry_rec_q[0]    <= (count_q == 2'd2) ? entry_rec_q[1]    : store_rec;
    end else if (store_valid & (count_q == 2'd0)) begin
      entry_bucket_q[0] <= store_bucket;
      entry_way_q[0]    <= store_way;
      entry_rec_q[0]    <= store_rec;
    end
    if (store_valid & (count_next == 2'd2)) begin
      entry_bucket_q[1] <= store_bucket;
      entry_way_q[1]    <= store_way;
      entry_rec_q[1]    <= store_rec;
    end
    if (drain) begin
      drain_bucket <= entry_bucket_q[0];
      drain_way    <= entry_way_q[0];
      drain_rec    <= entry_rec_q[0];
    end
  end

  assign buf_count     = count_q;
  assign buf_valid[0]  = count_q != 2'd0;
  assign buf_valid[1]  = count_q == 2'd2;
  assign buf_bucket[0] = entry_bucket_q[0];
  assign buf_bucket[1] = entry_bucket_q[1];
  assign buf_way[0]    = entry_way_q[0];
  assign buf_way[1]    = entry_way_q[1];
  assign buf_rec[0]    = entry_rec_q[0];
  assign buf_rec[1]    = entry_rec_q[1];

  // MACROS
  logic [BUCKET_BITS-1:0] way_addr;
  logic [WORD_BITS-1:0]   way_wdata;
  logic [UX_WAYS-1:0]     way_ce;
  logic                   way_we;

  assign way_addr  = drain ? entry_bucket_q[0] : rd_bucket;
  assign way_wdata = {{PAD_BITS{1'b0}}, entry_rec_q[0]};
  assign way_we    = drain;
  assign way_ce[0] = rd_en | (drain & ~entry_way_q[0]);
  assign way_ce[1] = rd_en | (drain & entry_way_q[0]);

  tme_sram_sp256x128 u_ux_way0 (
    .clk  (clk),
    .ce   (way_ce[0]),
    .we   (way_we),
    .addr (way_addr),
    .wdata(way_wdata),
    .rdata(rd_data[0])
  );

  tme_sram_sp256x128 u_ux_way1 (
    .clk  (clk),
    .ce   (way_ce[1]),
    .we   (way_we),
    .addr (way_addr),
    .wdata(way_wdata),
    .rdata(rd_data[1])
  );

  // VALID BITS AND ARRIVAL ORDER
  logic [BUCKETS-1:0][UX_WAYS-1:0] valid_q;
  logic [BUCKETS-1:0] way1_older_q;   // way 1 older than way 0

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (rst) begin
        valid_q[b] <= '0;
      end else begin
        if (clr_valid & (clr_bucket == BUCKET_BITS'(b))) begin
          valid_q[b][clr_way] <= 1'b0;
        end
        if (store_valid & (store_bucket == BUCKET_BITS'(b))) begin
          valid_q[b][store_way] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (store_valid & (store_bucket == BUCKET_BITS'(b))) begin
        way1_older_q[b] <= ~store_way;
      end
    end
  end

  assign post_valid       = valid_q[post_bucket];
  assign post_way1_older = way1_older_q[post_bucket];
  assign hdr_valid        = valid_q[hdr_bucket];

endmodule
