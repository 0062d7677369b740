// Shift test of every scan chain of the tme netlist.
`timescale 1ns/1ps
module tme_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;      // shift mode runs both clocks at 100 MHz
  localparam int  EXTRA_BITS = 200;      // bits checked past the longest chain

  // LONGEST CHAIN
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + EXTRA_BITS;

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;
  wire          hdr_ready, hdr_dec_valid, hdr_dec_drop, pl_ready, dma_tvalid, dma_tlast;
  wire          rsp_valid, post_ready, ahb_hreadyout, ahb_hresp;
  wire  [255:0] dma_tdata;
  wire  [31:0]  dma_tkeep;
  wire  [63:0]  dma_tuser;
  wire  [127:0] rsp_data;
  wire  [31:0]  ahb_hrdata;

  // Functional inputs are held idle; the resets are asserted, which the scan multiplexers override
  tme dut (
    .hdr_valid    (1'b0),
    .hdr_ready    (hdr_ready),
    .hdr_data     (256'b0),
    .hdr_dec_valid(hdr_dec_valid),
    .hdr_dec_drop (hdr_dec_drop),
    .pl_valid     (1'b0),
    .pl_ready     (pl_ready),
    .pl_data      (256'b0),
    .pl_keep      (32'b0),
    .pl_last      (1'b0),
    .pl_err       (1'b0),
    .dma_tvalid   (dma_tvalid),
    .dma_tready   (1'b0),
    .dma_tdata    (dma_tdata),
    .dma_tkeep    (dma_tkeep),
    .dma_tlast    (dma_tlast),
    .dma_tuser    (dma_tuser),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (1'b0),
    .rsp_data     (rsp_data),
    .post_valid   (1'b0),
    .post_ready   (post_ready),
    .post_data    (128'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'b0),
    .ahb_htrans   (2'b0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b0),
    .ahb_hwdata   (32'b0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (1'b0),
    .fab_rst_n    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN
  // One 32-bit xorshift generator a chain, each from its own seed, so that crossed chains differ
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][SHIFTS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND CHECK
  // scan_in changes at the falling edge; scan_out is read just before the next rising edge, after
  // `edges` rising edges. A chain of n flops shows the bit taken at edge e after edge e + n - 1:
  // unknown before that, the sent bit (inverted where the chain inverts) after it.
  int errors [CHAINS];
  int checked [CHAINS];
  int unknown_early [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      errors[chain] = 0;
      checked[chain] = 0;
      unknown_early[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d shifts at %0.1f ns", CHAINS, SHIFTS, PERIOD_NS);

    for (int edges = 0; edges <= SHIFTS; edges++) begin
      if (edges < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = xorshift(state[chain]);
          sent[chain][edges] = state[chain][0];
          scan_in[chain] = state[chain][0];
        end
      end
      #(PERIOD_NS / 2 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic logic expected;
        if (edges < length) begin
          if (scan_out[chain] !== 1'bx) unknown_early[chain]++;
          continue;
        end
        expected = sent[chain][edges - length] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("scan shift: chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, edges, scan_out[chain], expected);
          end
        end
      end
      if (edges == SHIFTS) break;
      #0.5;
      core_clk = 1'b1;
      fab_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end

    // VERDICT
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic string polarity = CHAIN_INVERTS[chain] ? "inverting" : "true";
        if (errors[chain] || unknown_early[chain] || !checked[chain]) begin
          failed++;
          $display("scan shift: chain %0d FAIL: %0d flops, %s, %0d of %0d bits wrong, %0d known before the first bit could arrive",
                   chain, CHAIN_LENGTH[chain], polarity, errors[chain], checked[chain], unknown_early[chain]);
        end else begin
          $display("scan shift: chain %0d pass: %0d flops, %s, %0d bits", chain, CHAIN_LENGTH[chain], polarity,
                   checked[chain]);
        end
      end
      if (failed) $error("scan shift: %0d of %0d chains FAIL", failed, CHAINS);
      else $display("scan shift: %0d of %0d chains pass", CHAINS, CHAINS);
    end
    $finish;
  end

endmodule
