// Posted-receive table: one macro per way, valid bits and per-bucket posting order in flops.
module tme_ptab
  import tme_pkg::*;
#(
  parameter int PT_WAYS = 3
) (
  // CLOCK AND RESET
  input  logic                          clk,
  input  logic                          rst,

  // MACRO PORT: HEADER READ IN C1 OR INSERT WRITE, A CYCLE AFTER P4 DECIDED IT
  input  logic                          rd_en,
  input  logic [BUCKET_BITS-1:0]        rd_bucket,
  output logic [PT_WAYS-1:0][WORD_BITS-1:0] rd_data,
  input  logic                          ins_valid,
  input  logic [BUCKET_BITS-1:0]        ins_bucket,
  input  logic [PT_WAYS-1:0]            ins_way,
  input  logic [WORD_BITS-1:0]          ins_data,

  // HIT INVALIDATION FROM C4
  input  logic                          clr_valid,
  input  logic [BUCKET_BITS-1:0]        clr_bucket,
  input  logic [PT_WAYS-1:0]            clr_way,

  // VALID AND ORDER OF THE HEADER IN C3
  input  logic [BUCKET_BITS-1:0]        hdr_bucket,
  output logic [PT_WAYS-1:0]            hdr_valid,
  output logic [PT_WAYS-1:0][PT_WAYS-1:0] hdr_older,     // [i][j]: way i older than way j

  // VALID OF THE RECEIVE IN P4
  input  logic [BUCKET_BITS-1:0]        post_bucket,
  output logic [PT_WAYS-1:0]            post_valid,

  // VALID OF THE RECEIVE OFFERED TO P0
  input  logic [BUCKET_BITS-1:0]        p0_bucket,
  output logic [PT_WAYS-1:0]            p0_valid
);

  localparam int BUCKETS  = 1 << BUCKET_BITS;
  localparam int MIN_WAYS = 3;
  localparam int MAX_WAYS = 6;
  localparam int PAIRS    = PT_WAYS * (PT_WAYS - 1) / 2;

  // pair index of ways i < j in the order vector
  function automatic int pair(input int i, input int j);
    return i * PT_WAYS - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // MACROS
  logic [PT_WAYS-1:0] way_ce;
  logic [PT_WAYS-1:0] way_we;
  logic [BUCKET_BITS-1:0] way_addr;

  assign way_addr = ins_valid ? ins_bucket : rd_bucket;

  for (genvar w = 0; w < PT_WAYS; w++) begin : g_port
    assign way_ce[w] = rd_en | (ins_valid & ins_way[w]);
    assign way_we[w] = ins_valid & ins_way[w];
  end

  tme_sram_sp256x128 u_pt_way0 (
    .clk  (clk),
    .ce   (way_ce[0]),
    .we   (way_we[0]),
    .addr (way_addr),
    .wdata(ins_data),
    .rdata(rd_data[0])
  );

  tme_sram_sp256x128 u_pt_way1 (
    .clk  (clk),
    .ce   (way_ce[1]),
    .we   (way_we[1]),
    .addr (way_addr),
    .wdata(ins_data),
    .rdata(rd_data[1])
  );

  tme_sram_sp256x128 u_pt_way2 (
    .clk  (clk),
    .ce   (way_ce[2]),
    .we   (way_we[2]),
    .addr (way_addr),
    .wdata(ins_data),
    .rdata(rd_data[2])
  );

  if (PT_WAYS > 3) begin : g_way3
    tme_sram_sp256x128 u_pt_way3 (
      .clk  (clk),
      .ce   (way_ce[3]),
      .we   (way_we[3]),
      .addr (way_addr),
      .wdata(ins_data),
      .rdata(rd_data[3])
    );
  end

  if (PT_WAYS > 4) begin : g_way4
    tme_sram_sp256x128 u_pt_way4 (
      .clk  (clk),
      .ce   (way_ce[4]),
      .we   (way_we[4]),
      .addr (way_addr),
      .wdata(ins_data),
      .rdata(rd_data[4])
    );
  end

  if (PT_WAYS > 5) begin : g_way5
    tme_sram_sp256x128 u_pt_way5 (
      .clk  (clk),
      .ce   (way_ce[5]),
      .we   (way_we[5]),
      .addr (way_addr),
      .wdata(ins_data),
      .rdata(rd_data[5])
    );
  end

  // VALID BITS
  logic [BUCKETS-1:0][PT_WAYS-1:0] valid_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (rst) begin
        valid_q[b] <= '0;
      end else begin
        // an insert into a way that the older hit clears wins
        if (clr_valid & (clr_bucket == BUCKET_BITS'(b)) & ins_valid & (ins_bucket == BUCKET_BITS'(b))) begin
          valid_q[b] <= (valid_q[b] & ~clr_way) | ins_way;
        end else if (clr_valid & (clr_bucket == BUCKET_BITS'(b))) begin
          valid_q[b] <= valid_q[b] & ~clr_way;
        end else if (ins_valid & (ins_bucket == BUCKET_BITS'(b))) begin
          valid_q[b] <= valid_q[b] | ins_way;
        end
      end
    end
  end

  // POSTING ORDER: bit pair(i, j) set when way i is older than way j
  logic [BUCKETS-1:0][PAIRS-1:0] order_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (ins_valid & (ins_bucket == BUCKET_BITS'(b))) begin
        for (int i = 0; i < PT_WAYS; i++) begin
          for (int j = i + 1; j < PT_WAYS; j++) begin
            if (ins_way[j]) begin
              order_q[b][pair(i, j)] <= 1'b1;
            end
            if (ins_way[i]) begin
              order_q[b][pair(i, j)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // READ PORTS
  // the insert written in this cycle is already seen by every port
  logic [PAIRS-1:0]   hdr_order;
  logic               hdr_ins;
  logic               post_ins;
  logic               p0_ins;

  assign hdr_ins    = ins_valid & (ins_bucket == hdr_bucket);
  assign post_ins   = ins_valid & (ins_bucket == post_bucket);
  assign p0_ins     = ins_valid & (ins_bucket == p0_bucket);
  assign hdr_valid  = valid_q[hdr_bucket] | (hdr_ins ? ins_way : '0);
  assign hdr_order  = order_q[hdr_bucket];
  assign post_valid = valid_q[post_bucket] | (post_ins ? ins_way : '0);
  assign p0_valid   = valid_q[p0_bucket] | (p0_ins ? ins_way : '0);

  always_comb begin
    for (int i = 0; i < PT_WAYS; i++) begin
      hdr_older[i][i] = 1'b0;
      for (int j = i + 1; j < PT_WAYS; j++) begin
        hdr_older[i][j] = hdr_order[pair(i, j)];
        hdr_older[j][i] = ~hdr_order[pair(i, j)];
        if (hdr_ins & ins_way[j]) begin
          hdr_older[i][j] = 1'b1;
          hdr_older[j][i] = 1'b0;
        end
        if (hdr_ins & ins_way[i]) begin
          hdr_older[i][j] = 1'b0;
          hdr_older[j][i] = 1'b1;
        end
      end
    end
  end

  // ELABORATION CHECK
  if ((PT_WAYS < MIN_WAYS) || (PT_WAYS > MAX_WAYS)) begin : g_bad_ways
    PT_WAYS_must_be_3_to_6 u_bad_ways ();
  end

endmodule
