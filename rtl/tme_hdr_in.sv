// Header ingress: skid buffer, field decode, bucket hash and protocol check of each header.
module tme_hdr_in
  import tme_pkg::*;
(
  // CLOCK AND RESET
  input  logic                clk,
  input  logic                rst,

  // HEADER PORT
  input  logic                hdr_valid,
  output logic                hdr_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        hdr_data,          // reserved bits ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND STAGING HOLD
  input  logic                cfg_enable,
  input  logic [7:0]          cfg_hash_seed,
  input  logic                hdr_hold,

  // ACCEPTANCE COUNT FOR POSTED RECEIVES
  output logic [SEQ_BITS-1:0] hdr_seq,

  // HEADER LANE C0 AND C1
  output logic                hdr_c0_valid,
  output logic [SEQ_BITS-1:0] hdr_c0_seq,
  output logic                hdr_c1_valid,
  output hdr_op_t             hdr_c1_op,
  input  logic                hdr_c1_take,

  // EVENT
  output logic                ev_hdr_accepted
);

  localparam int SKID_DEPTH = 2;

  // PORT DECODE
  hdr_op_t               port_op;
  logic [COUNT_BITS-1:0] port_mlen;
  logic                  accept;
  logic                  ready_q;
  logic [SEQ_BITS-1:0]   seq_q;

  assign port_mlen = hdr_data[HDR_MLEN_LSB +: COUNT_BITS];
  assign accept    = hdr_valid & hdr_ready;
  assign hdr_ready = ready_q & ~hdr_hold;
  assign hdr_seq   = seq_q;

  always_comb begin
    port_op           = '0;
    port_op.tag       = hdr_data[HDR_TAG_LSB +: 64];
    port_op.src       = hdr_data[HDR_SRC_LSB +: 16];
    port_op.msg       = hdr_data[HDR_MSG_LSB +: MSG_BITS];
    port_op.gen       = hdr_data[HDR_GEN_LSB +: 4];
    port_op.cls       = hdr_data[HDR_CLS_LSB +: 2];
    port_op.psn       = hdr_data[HDR_PSN_LSB +: 8];
    port_op.len       = hdr_data[HDR_LEN_LSB +: 13];
    port_op.mlen      = (port_mlen == '0) ? MLEN_FULL : port_mlen;
    port_op.seq       = seq_q;
  end

  // SKID BUFFER
  hdr_op_t    skid_q [SKID_DEPTH];
  logic [1:0] skid_count_q;
  logic [1:0] skid_count_next;
  logic       c1_valid_q;
  hdr_op_t    c1_q;
  logic       c1_free;
  logic       skid_pop;
  logic       skid_push;
  logic       c1_load;

  assign c1_free         = ~c1_valid_q | hdr_c1_take;
  assign skid_pop        = c1_free & (skid_count_q != 2'd0);
  assign skid_push       = accept & ~(c1_free & (skid_count_q == 2'd0));
  assign c1_load         = c1_free & ((skid_count_q != 2'd0) | accept);
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      ready_q      <= 1'b0;
      seq_q        <= '0;
      c1_valid_q   <= 1'b0;
      ev_hdr_accepted <= 1'b0;
    end else begin
      skid_count_q    <= skid_count_next;
      ready_q         <= cfg_enable & (skid_count_next < 2'(SKID_DEPTH));
      seq_q           <= seq_q + SEQ_BITS'(accept);
      c1_valid_q      <= c1_load | (c1_valid_q & ~hdr_c1_take);
      ev_hdr_accepted <= accept;
    end
  end

  // skid entries shift towards the head
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_q[0] <= (skid_count_q == 2'd2) ? skid_q[1] : port_op;
    end else if (skid_push & (skid_count_q == 2'd0)) begin
      skid_q[0] <= port_op;
    end
    if (skid_push & (skid_count_next == 2'd2)) begin
      skid_q[1] <= port_op;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_load) begin
      c1_q <= (skid_count_q != 2'd0) ? skid_q[0] : port_op;
    end
  end

  assign hdr_c0_valid = skid_count_q != 2'd0;
  assign hdr_c0_seq   = skid_q[0].seq;

  // C1 DECODE
  logic [PAGE_BITS+7:0] c1_offset;

  assign c1_offset = {c1_q.psn, {PAGE_BITS{1'b0}}};

  always_comb begin
    hdr_c1_op           = c1_q;
    hdr_c1_op.bucket    = bucket_hash(c1_q.src, c1_q.tag, cfg_hash_seed);
    hdr_c1_op.proto_err = (c1_q.cls == CLS_RESERVED)
                        | (c1_q.len == '0)
                        | (c1_q.len > LEN_MAX)
                        | ({1'b0, c1_offset} >= c1_q.mlen);
  end

  assign hdr_c1_valid = c1_valid_q;

endmodule
