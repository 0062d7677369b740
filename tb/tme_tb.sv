`timescale 1ns/1ps
// Self-checking testbench of the tagged-send match engine, driven from the specification.
module tme_tb;
  import tme_tb_pkg::*;
  import tme_ref_pkg::*;
  import tme_stim_pkg::*;

  // CLOCKS
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS = 0.353;         // any phase: the clocks are asynchronous
  real period_ns;
  logic core_clk;
  logic fab_clk;

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // PORTS OF THE DESIGN
  logic core_rst_n;
  logic fab_rst_n;
  logic hdr_valid;
  wire hdr_ready;
  logic [255:0] hdr_data;
  wire hdr_dec_valid;
  wire hdr_dec_drop;
  logic pl_valid;
  wire pl_ready;
  logic [255:0] pl_data;
  logic [31:0] pl_keep;
  logic pl_last;
  logic pl_err;
  wire dma_tvalid;
  logic dma_tready;
  wire [255:0] dma_tdata;
  wire [31:0] dma_tkeep;
  wire dma_tlast;
  wire [63:0] dma_tuser;
  wire rsp_valid;
  logic rsp_ready;
  wire [127:0] rsp_data;
  logic post_valid;
  wire post_ready;
  logic [127:0] post_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en;
  logic [23:0] scan_in;
  wire [23:0] scan_out;

  assign ahb_hready = ahb_hreadyout;  // the only slave on its bus

  tme dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .hdr_dec_valid(hdr_dec_valid),
    .hdr_dec_drop(hdr_dec_drop),
    .pl_valid(pl_valid),
    .pl_ready(pl_ready),
    .pl_data(pl_data),
    .pl_keep(pl_keep),
    .pl_last(pl_last),
    .pl_err(pl_err),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tuser(dma_tuser),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed_arg;
  int cyc;                      // core cycle, counted at each rising edge
  int max_cycles;
  tme_ref ref_model;
  tme_stim stim;
  bit vector_replay;            // payload beats come from the model's vectors

  // Core reset as the bench sees it
  bit core_live;                // monitors feed the reference
  int core_reset_edge;          // cycle after which the pin fell
  int core_release_edge;        // cycle after which the pin rose
  bit core_pin_low;
  bit fab_pin_low;
  bit enable_bench;             // CTRL.ENABLE as last written
  int enable_changed;
  int first_header_at;          // first acceptance after a core reset
  int first_header_due;         // the first cycle a header may be accepted after it

  int pl_beat_index;

  // Sinks and sources
  int dma_ready_pct;
  int dma_hold_until;
  int rsp_ready_pct;
  int rsp_hold_until;
  int pull_sent_at[MESSAGES];   // last cycle a PULL of the message left the response port
  int pull_count[MESSAGES];     // PULLs of the message that left
  int restart_sent_at[MESSAGES];  // last cycle a restart of the message left, and its kind
  int restart_sent_kind[MESSAGES];
  int pull_free_at;             // first PULL to leave after the last hold of the responses
  int pl_gap_pct;

  // Measurement
  int last_busy;
  int max_latency;
  string max_latency_text;
  int latency_count;
  bit listing_run;              // +case=-1 prints the number of cases and runs no traffic
  int headers_taken;
  int dma_taken;
  int posts_taken;
  int last_progress;
  int cnt_hist[16][COUNTERS];

  // REQ-HI-01: decision and last-beat cycles of the packets since the last core reset, in order
  int hold_dec[$];
  int hold_last[$];
  int hold_resolved[$];         // earliest cycle of leaving the decision queue, -1 while unknown
  int hold_chunks[$];           // chunks committed before it leaves: 0 for a drop or a bad end, -1 while unknown
  bit hold_forward[$];
  int hold_head;                // packets before it are resolved
  bit hold_exact;               // every packet is dropped or forwarded with room: the count is exact
  int hold_exact_cycles;
  int rsp_stall_run;

  // Previous-cycle values for the stability checks
  bit dma_stall_q;
  logic [255:0] dma_tdata_q;
  logic [31:0] dma_tkeep_q;
  logic dma_tlast_q;
  logic [63:0] dma_tuser_q;
  bit rsp_stall_q;
  logic [127:0] rsp_data_q;

  function automatic void fail(string text);
    if (!ref_model.failed) $display("BENCH FAIL: cycle %0d (%0t): %s", cyc, $time, text);
    ref_model.failed = 1;
    $finish;
  endfunction

  // CORE DOMAIN: MONITORS, REFERENCE AND DRIVERS
  always @(posedge core_clk) begin
    packet_c k;
    int latency;
    bit busy;
    cyc = cyc + 1;
    ref_model.now = cyc;
    stim.now = cyc;

    // Reset window: events right after the pin falls are lost with the reset
    if (core_pin_low && cyc == core_reset_edge + 3) begin
      ref_model.reset_all();
      hold_clear();
    end
    core_live = !(core_pin_low && cyc <= core_reset_edge + 3);
    check_reset_outputs();
    check_unknown();
    if (core_live) check_header_hold();

    busy = 0;
    if (core_live) begin
      if (post_valid && post_ready) begin
        if (stim.post_q.size() == 0) fail("bench: post accepted with no item");
        if (stim.post_q[0].exact && stim.post_q[0].at != cyc)
          fail($sformatf("posted receive planned for cycle %0d accepted at %0d (post_ready low, REQ-PI-01)", stim.post_q[0].at, cyc));
        ref_model.post_accepted(cyc, post_data);
        void'(stim.post_q.pop_front());
        posts_taken++;
        busy = 1;
      end
      if (hdr_valid && hdr_ready) begin
        if (stim.hdr_q[0].exact && stim.hdr_q[0].at != cyc)
          fail($sformatf("header planned for cycle %0d accepted at %0d (hdr_ready low, REQ-HI-01)", stim.hdr_q[0].at, cyc));
        void'(ref_model.header_accepted(cyc, hdr_data));
        if (first_header_at < 0) begin
          first_header_at = cyc;
          if (first_header_due > 0 && cyc != first_header_due)
            fail($sformatf("REQ-CK-04/REQ-HI-01: header offered from the core reset's end accepted at cycle %0d, not %0d",
                           cyc, first_header_due));
        end
        void'(stim.hdr_q.pop_front());
        stim.pl_start.push_back(cyc);
        headers_taken++;
        hold_dec.push_back(-1);
        hold_last.push_back(-1);
        hold_resolved.push_back(-1);
        hold_chunks.push_back(-1);
        hold_forward.push_back(0);
      end
      if (pl_valid && pl_ready) begin
        ref_model.payload_beat(cyc, pl_data, pl_keep, pl_last, pl_err);
        pl_beat_index++;
        if (pl_last) begin
          hold_note_last(cyc, pl_err ? 0 : (pl_beat_index + 7) / 8);
          void'(stim.pl_q.pop_front());
          void'(stim.pl_start.pop_front());
          pl_beat_index = 0;
        end
      end
      if (hdr_dec_valid === 1'b1) begin
        hold_note_decision(cyc, hdr_dec_drop !== 1'b1);
        k = ref_model.decision(cyc, hdr_dec_drop);
        latency = k.t_dec - k.t_acc;
        if (last_busy < k.t_acc - 16) begin
          if (latency > max_latency) begin
            max_latency = latency;
            max_latency_text = k.text();
          end
          latency_count++;
          if (latency > MAX_LATENCY)
            fail($sformatf("REQ-HI-03: %s decided after %0d cycles without contention", k.text(), latency));
        end
        last_progress = cyc;
      end
      if (dma_tvalid === 1'b1 && dma_tready) begin
        ref_model.dma_beat(dma_tdata, dma_tkeep, dma_tlast, dma_tuser);
        dma_taken++;
        last_progress = cyc;
      end
      if (rsp_valid === 1'b1 && rsp_ready) begin
        ref_model.response(rsp_data);
        if (rsp_data[3:0] == 4'(KIND_PULL)) begin
          pull_sent_at[rsp_data[14:8]] = cyc;
          pull_count[rsp_data[14:8]]++;
          if (cyc >= rsp_hold_until && pull_free_at < rsp_hold_until) pull_free_at = cyc;
          ref_model.pull_left(cyc);
        end
        if (rsp_data[3:0] == 4'(KIND_WAIT) || rsp_data[3:0] == 4'(KIND_RETRY)) begin
          restart_sent_at[rsp_data[14:8]] = cyc;
          restart_sent_kind[rsp_data[14:8]] = int'(rsp_data[3:0]);
        end
        last_progress = cyc;
        if (rsp_data[3:0] != 4'(KIND_ACK)) busy = 1;
      end
      check_stability();
      if (rsp_valid === 1'b1 && !rsp_ready) rsp_stall_run++;
      else rsp_stall_run = 0;
      ref_model.lane_hold(cyc, rsp_stall_run >= 8 || ref_model.pull_exp.size() >= 4);
      ref_model.tick(cyc, dma_tvalid === 1'b1);
      check_valid_waits();
      if ((dma_tvalid && !dma_tready) || (rsp_valid && !rsp_ready) || (hdr_valid && !hdr_ready) || !hdr_ready ||
          ref_model.payload_wait.size() > 8)
        busy = 1;
    end
    else busy = 1;
    if (busy) last_busy = cyc;
    for (int i = 0; i < COUNTERS; i++) cnt_hist[cyc % 16][i] = ref_model.cnt[i];
    if (cyc > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles;%s", max_cycles, ref_model.leftovers()));
    if (!ref_model.idle() && cyc - last_progress > 20000)
      fail($sformatf("watchdog: no decision, DMA beat or response for 20000 cycles;%s", ref_model.leftovers()));
    if (ref_model.idle()) last_progress = cyc;
    drive();
  end

  // Values for the next rising edge, applied at the falling edge so that no flop behind a clock gate can see them
  // at the edge that computed them
  logic next_hdr_valid;
  logic [255:0] next_hdr_data;
  logic next_post_valid;
  logic [127:0] next_post_data;
  logic next_pl_valid;
  logic [255:0] next_pl_data;
  logic [31:0] next_pl_keep;
  logic next_pl_last;
  logic next_pl_err;
  logic next_dma_tready;
  logic next_rsp_ready;

  function automatic void drive();
    bit offer;
    bit held;
    // headers
    next_hdr_valid = !core_pin_low && stim.hdr_q.size() > 0 && stim.hdr_q[0].at <= cyc + 1;
    if (next_hdr_valid) next_hdr_data = stim.hdr_q[0].word;
    // posted receives
    next_post_valid = !core_pin_low && stim.post_q.size() > 0 && stim.post_q[0].at <= cyc + 1;
    if (next_post_valid) next_post_data = stim.post_q[0].word;
    // payload: a valid beat stays until taken
    held = pl_valid && !pl_ready && !core_pin_low && core_live;
    offer = held;
    if (!held && !core_pin_low && stim.pl_q.size() > 0 && stim.pl_start.size() > 0 && cyc + 1 > stim.pl_start[0] + stim.pl_q[0].delay)
      offer = !stim.drive_chance(pl_gap_pct);
    next_pl_valid = offer;
    if (offer && !held) begin
      next_pl_data = stim.drive256();
      next_pl_last = (pl_beat_index == stim.pl_q[0].beats - 1);
      next_pl_keep = next_pl_last ? stim.pl_q[0].last_keep : 32'hFFFF_FFFF;
      next_pl_err = next_pl_last ? stim.pl_q[0].err : 1'b0;
    end
    else if (!offer) begin
      next_pl_last = 1'b0;
      next_pl_err = 1'b0;
    end
    // sinks
    next_dma_tready = (cyc + 1 >= dma_hold_until) && stim.drive_chance(dma_ready_pct);
    next_rsp_ready = (cyc + 1 >= rsp_hold_until) && stim.drive_chance(rsp_ready_pct);
    if (vector_replay) vector_payload();
  endfunction

  always @(negedge core_clk) begin
    hdr_valid <= next_hdr_valid;
    hdr_data <= next_hdr_data;
    post_valid <= next_post_valid;
    post_data <= next_post_data;
    pl_valid <= next_pl_valid;
    pl_data <= next_pl_data;
    pl_keep <= next_pl_keep;
    pl_last <= next_pl_last;
    pl_err <= next_pl_err;
    dma_tready <= next_dma_tready;
    rsp_ready <= next_rsp_ready;
  end

  // REQ-DM-03 and the response handshake: held data stays until taken
  function automatic void check_stability();
    if (dma_stall_q && (dma_tvalid !== 1'b1 || dma_tdata !== dma_tdata_q || dma_tkeep !== dma_tkeep_q ||
                        dma_tlast !== dma_tlast_q || dma_tuser !== dma_tuser_q))
      fail("REQ-DM-03: DMA beat changed or withdrawn before dma_tready");
    if (rsp_stall_q && (rsp_valid !== 1'b1 || rsp_data !== rsp_data_q))
      fail("response changed or withdrawn before rsp_ready");
    dma_stall_q = dma_tvalid === 1'b1 && !dma_tready;
    dma_tdata_q = dma_tdata;
    dma_tkeep_q = dma_tkeep;
    dma_tlast_q = dma_tlast;
    dma_tuser_q = dma_tuser;
    rsp_stall_q = rsp_valid === 1'b1 && !rsp_ready;
    rsp_data_q = rsp_data;
  endfunction

  // AXI4-Stream and the response port: a valid never waits for its ready
  int dma_due_cycles;
  int rsp_due_cycles;

  // The last chunk of a packet may wait for its end to reach a held ACK queue, so the DMA check rests while
  // responses are held.
  int last_rsp_stall;

  function automatic void check_valid_waits();
    if (rsp_valid === 1'b1 && !rsp_ready) last_rsp_stall = cyc;
    if (ref_model.dma_exp.size() > 0 && dma_tvalid !== 1'b1 && cyc - last_rsp_stall > 64) dma_due_cycles++;
    else dma_due_cycles = 0;
    if (ref_model.responses_due() && rsp_valid !== 1'b1) rsp_due_cycles++;
    else rsp_due_cycles = 0;
    if (dma_due_cycles > 64)
      fail($sformatf("dma_tvalid low for 64 cycles with %0d committed beats to send, first of header #%0d at %h (REQ-DM-02, AXI4-Stream)",
                     ref_model.dma_exp.size(), ref_model.dma_exp[0].pkt, ref_model.dma_exp[0].user));
    if (rsp_due_cycles > 64) fail($sformatf("rsp_valid low for 64 cycles with responses to send;%s", ref_model.leftovers()));
  endfunction

  // REQ-HI-01: hdr_ready is low in a cycle when 10 or more packets decided before it are not resolved before it.
  // Packets leave one a cycle in order, no earlier than the cycle after the decision and the second cycle after
  // the last beat. A forwarded one that ends well leaves when its last chunk is committed, and chunks are
  // committed one a cycle from the cycle after the decision. It may also wait for command room, so outside
  // hold_exact the count is a lower bound. Chunks are counted from the beats, none for an end with pl_err.
  function automatic void hold_note_decision(int t, bit forward);
    for (int i = hold_head; i < hold_dec.size(); i++) if (hold_dec[i] < 0) begin
      hold_dec[i] = t;
      hold_forward[i] = forward;
      hold_resolve(i);
      return;
    end
  endfunction

  function automatic void hold_note_last(int t, int chunks);
    for (int i = hold_head; i < hold_last.size(); i++) if (hold_last[i] < 0) begin
      hold_last[i] = t;
      hold_chunks[i] = chunks;
      hold_resolve(i);
      return;
    end
  endfunction

  function automatic void hold_resolve(int first);
    for (int i = first; i < hold_dec.size(); i++) begin
      int earliest;
      if (hold_resolved[i] >= 0) continue;
      if (hold_dec[i] < 0 || hold_last[i] < 0) return;
      if (i > 0 && hold_resolved[i - 1] < 0) return;
      earliest = hold_dec[i] + 1;
      if (hold_last[i] + 2 > earliest) earliest = hold_last[i] + 2;
      if (hold_forward[i] && hold_dec[i] + hold_chunks[i] > earliest) earliest = hold_dec[i] + hold_chunks[i];
      if (i > 0 && hold_resolved[i - 1] + 1 > earliest) earliest = hold_resolved[i - 1] + 1;
      hold_resolved[i] = earliest;
    end
  endfunction

  function automatic void check_header_hold();
    int unresolved;
    bit expect_ready;
    unresolved = 0;
    while (hold_head < hold_dec.size() && hold_resolved[hold_head] >= 0 && hold_resolved[hold_head] < cyc - 64) hold_head++;
    for (int i = hold_head; i < hold_dec.size(); i++)
      if (hold_dec[i] >= 0 && hold_dec[i] < cyc && (hold_resolved[i] < 0 || hold_resolved[i] >= cyc)) unresolved++;
    if (unresolved >= 10 && hdr_ready === 1'b1)
      fail($sformatf("REQ-HI-01: hdr_ready high with %0d decided packets unresolved", unresolved));
    if (hold_exact) begin
      expect_ready = unresolved < 10;
      if (hdr_ready !== expect_ready)
        fail($sformatf("REQ-HI-01: hdr_ready %b with %0d decided packets unresolved", hdr_ready, unresolved));
      if (!expect_ready) hold_exact_cycles++;
    end
  endfunction

  function automatic void hold_clear();
    hold_dec.delete();
    hold_last.delete();
    hold_resolved.delete();
    hold_chunks.delete();
    hold_forward.delete();
    hold_head = 0;
  endfunction

  // REQ-CK-04: nothing accepted or offered while the core is in reset
  function automatic void check_reset_outputs();
    bit in_reset;
    bit first_after;
    in_reset = core_pin_low && cyc >= core_reset_edge + 4;
    first_after = !core_pin_low && core_release_edge > 0 && cyc <= core_release_edge + 3;
    if ((in_reset || first_after) && (hdr_ready !== 1'b0 || pl_ready !== 1'b0 || post_ready !== 1'b0))
      fail($sformatf("REQ-CK-04: hdr_ready %b pl_ready %b post_ready %b while the core is in reset or in its first cycle after",
                     hdr_ready, pl_ready, post_ready));
    if (in_reset && (hdr_dec_valid !== 1'b0 || dma_tvalid !== 1'b0 || rsp_valid !== 1'b0))
      fail($sformatf("REQ-CK-04: hdr_dec_valid %b dma_tvalid %b rsp_valid %b while the core is in reset", hdr_dec_valid,
                     dma_tvalid, rsp_valid));
  endfunction

  // No control output is unknown once a reset has acted
  function automatic void check_unknown();
    if (core_release_edge <= 0 || cyc < core_release_edge + 3) return;
    if ($isunknown({hdr_ready, hdr_dec_valid, pl_ready, post_ready, dma_tvalid, rsp_valid}))
      fail($sformatf("control output unknown: hdr_ready %b hdr_dec_valid %b pl_ready %b post_ready %b dma_tvalid %b rsp_valid %b",
                     hdr_ready, hdr_dec_valid, pl_ready, post_ready, dma_tvalid, rsp_valid));
    if (hdr_dec_valid && $isunknown(hdr_dec_drop)) fail("hdr_dec_drop unknown with hdr_dec_valid");
    if (dma_tvalid && $isunknown({dma_tkeep, dma_tlast, dma_tuser})) fail("DMA control unknown with dma_tvalid");
    if (rsp_valid && $isunknown(rsp_data)) fail("rsp_data unknown with rsp_valid");
  endfunction

  // FABRIC DOMAIN: AHB-LITE MASTER
  bit ahb_error_first;
  int fab_live_cycles;

  always @(posedge fab_clk) begin
    if (fab_pin_low) ahb_error_first <= 1'b0;
    else ahb_error_first <= ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (!fab_pin_low && cyc > 20 && $isunknown({ahb_hreadyout, ahb_hresp}) && fab_live_cycles > 3)
      fail($sformatf("AHB control output unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  always @(posedge fab_clk) fab_live_cycles <= fab_pin_low ? 0 : fab_live_cycles + 1;

  // Master: one single transfer at a time, requested by ahb_access; a fabric reset aborts it
  localparam int AHB_IDLE = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA = 2;
  int ahb_state;
  int ahb_waited;
  bit ahb_request;
  bit ahb_req_write;
  logic [11:0] ahb_req_addr;
  logic [31:0] ahb_req_wdata;
  logic [2:0] ahb_req_size;
  logic [31:0] ahb_result;
  bit ahb_result_error;
  bit ahb_result_aborted;
  logic [31:0] ahb_next_wdata;

  always @(posedge fab_clk) begin
    if (fab_pin_low && ahb_state != AHB_IDLE) begin
      ahb_result_aborted = 1;
      ahb_request = 0;
      ahb_state = AHB_IDLE;
    end
    case (ahb_state)
      AHB_ADDRESS: begin
        ahb_waited++;
        if (ahb_waited > 4000) fail("AHB address phase never accepted");
        if (ahb_hready === 1'b1) begin
          ahb_state = AHB_DATA;
          ahb_waited = 0;
        end
      end
      AHB_DATA: begin
        ahb_waited++;
        if (ahb_waited > 4000) fail($sformatf("AHB access to %h never completed (hreadyout low)", ahb_req_addr));
        if (ahb_hreadyout === 1'b1) begin
          ahb_result = ahb_hrdata;
          ahb_result_error = ahb_hresp;
          if (ahb_hresp && !ahb_error_first)
            fail($sformatf("AHB ERROR response to %h without its first cycle (hreadyout low)", ahb_req_addr));
          ahb_request = 0;
          ahb_state = AHB_IDLE;
        end
      end
      default: ;
    endcase
    if (ahb_state == AHB_IDLE && ahb_request && !fab_pin_low) begin
      ahb_state = AHB_ADDRESS;
      ahb_waited = 0;
    end
    if (ahb_state == AHB_DATA && ahb_waited == 0) ahb_next_wdata = ahb_req_wdata;
  end

  // outputs for the next edge, applied at the falling edge

  always @(negedge fab_clk) begin
    ahb_hsel <= ahb_state == AHB_ADDRESS;
    ahb_htrans <= (ahb_state == AHB_ADDRESS) ? 2'b10 : 2'b00;
    ahb_haddr <= ahb_req_addr;
    ahb_hwrite <= ahb_req_write;
    ahb_hsize <= ahb_req_size;
    ahb_hwdata <= ahb_next_wdata;
  end

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    @(negedge fab_clk);
    ahb_req_write = write;
    ahb_req_addr = addr;
    ahb_req_wdata = wdata;
    ahb_req_size = size;
    ahb_result_aborted = 0;
    ahb_result_error = 0;
    ahb_request = 1;
    while (ahb_request) @(negedge fab_clk);
    rdata = ahb_result;
    error = ahb_result_error;
    aborted = ahb_result_aborted;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit allow_error = 0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_access(1, addr, data, 3'd2, rdata, error, aborted);
    if (aborted) fail($sformatf("bench: write of %h aborted by a reset", addr));
    if (error && !allow_error) fail($sformatf("AHB write of %h to %h ended with ERROR", data, addr));
    if (!error) begin
      if (addr == REG_HASH_SEED) ref_model.seed = data[7:0];
      if (addr == REG_CTRL) begin
        enable_bench = data[0];
        enable_changed = cyc;
      end
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(0, addr, 32'h0, 3'd2, data, error, aborted);
    if (aborted) fail($sformatf("bench: read of %h aborted by a reset", addr));
    if (error) fail($sformatf("AHB read of %h ended with ERROR", addr));
  endtask

  task automatic set_seed(logic [7:0] seed);
    logic [31:0] value;
    reg_write(REG_HASH_SEED, {24'h0, seed});
    reg_read(REG_HASH_SEED, value);
    if (value[7:0] !== seed) fail($sformatf("HASH_SEED reads %h after writing %h", value, seed));
    ref_model.seed = seed;
    ref_model.seed_known = 1;
  endtask

  // Snapshot and read every counter
  task automatic read_counters(output int values[COUNTERS]);
    logic [31:0] value;
    reg_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + 12'(4 * i), value);
      values[i] = int'(value);
    end
  endtask

  // Counters once the traffic has settled: exactly the reference's
  task automatic check_counters(string when);
    int values[COUNTERS];
    read_counters(values);
    for (int i = 0; i < COUNTERS; i++)
      if (values[i] != ref_model.cnt[i])
        fail($sformatf("counter %s %s: read %0d, expected %0d", counter_name(i), when, values[i], ref_model.cnt[i]));
    $display("COUNTERS %s: accepted %0d forwarded %0d dropped %0d posts %0d pulls %0d acks %0d dma beats %0d", when,
             values[CNT_HDR_ACCEPTED], values[CNT_HDR_FORWARDED], values[CNT_HDR_DROPPED], values[CNT_POSTS_ACCEPTED],
             values[CNT_PULLS], values[CNT_ACKS_SENT], values[CNT_DMA_BEATS]);
  endtask

  // Counters during traffic: a snapshot of one core cycle, within the reference's counts around the access
  task automatic check_counters_live();
    int values[COUNTERS];
    int low[COUNTERS];
    int start;
    start = cyc;
    for (int i = 0; i < COUNTERS; i++) low[i] = cnt_hist[(start + 16 - 12) % 16][i];
    read_counters(values);
    wait_cycles(20);
    foreach (values[i]) begin
      if (i == CNT_BAD_ENDS || i == CNT_DUPLICATES || i == CNT_PULLS || i == CNT_POSTS_QUEUED) continue;
      if (values[i] < low[i] || values[i] > ref_model.cnt[i])
        fail($sformatf("counter %s during traffic: read %0d, outside %0d..%0d", counter_name(i), values[i], low[i],
                       ref_model.cnt[i]));
    end
    if (values[CNT_HDR_FORWARDED] + values[CNT_HDR_DROPPED] > values[CNT_HDR_ACCEPTED])
      fail("REQ-RG-02: snapshot not of one cycle: forwarded + dropped exceeds accepted");
    $display("COUNTERS during traffic: accepted %0d forwarded %0d dropped %0d", values[CNT_HDR_ACCEPTED],
             values[CNT_HDR_FORWARDED], values[CNT_HDR_DROPPED]);
  endtask

  // WAITING

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Until every queued transfer is taken and every expected output has been seen
  task automatic drain(int limit = 20000);
    int quiet;
    int start;
    start = cyc;
    quiet = 0;
    while (quiet < 24) begin
      @(negedge core_clk);
      if (stim.queues_empty() && ref_model.idle()) quiet++;
      else quiet = 0;
      if (cyc - start > limit)
        fail($sformatf("drain: traffic still pending after %0d cycles; queues h%0d p%0d pl%0d;%s", limit, stim.hdr_q.size(),
                       stim.post_q.size(), stim.pl_q.size(), ref_model.leftovers()));
    end
    ref_model.settle_optional();
  endtask

  task automatic wait_dma_quiet();
    while (!(ref_model.dma_quiet > 40 && ref_model.dma_exp.size() == 0 && stim.pl_q.size() == 0)) @(negedge core_clk);
  endtask

  // RESETS

  task automatic power_on();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_pin_low = 1;
    fab_pin_low = 1;
    core_reset_edge = 0;
    repeat (12) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_pin_low = 0;
    fab_pin_low = 0;
    core_release_edge = cyc;
    ref_model.reset_all();
    hold_clear();
    wait_cycles(8);
  endtask

  // Core reset alone, asserted and released between clock edges; a header is offered from the end of the reset on
  header_t after_reset_header;
  bit after_reset_given;

  task automatic core_reset(int cycles);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    core_pin_low = 1;
    core_reset_edge = cyc;
    stim.flush();
    pl_beat_index = 0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 1'b1;
    core_pin_low = 0;
    core_release_edge = cyc;
    enable_bench = 1;
    enable_changed = cyc;
    if (!after_reset_given) after_reset_header = stim.filler_header();
    after_reset_given = 0;
    stim.send(after_reset_header);
    first_header_at = -1;
    first_header_due = cyc + 4;
  endtask

  task automatic fab_reset(int cycles);
    #(FAB_PERIOD_NS * 0.29);
    fab_rst_n = 1'b0;
    fab_pin_low = 1;
    repeat (cycles) @(posedge fab_clk);
    #(FAB_PERIOD_NS * 0.43);
    fab_rst_n = 1'b1;
    fab_pin_low = 0;
  endtask

  // END OF RUN

  // A failure ends the run only at the end of its time step, so nothing after it may print a figure or a pass
  task automatic finish_run();
    if (ref_model.failed) begin
      $finish;
      return;
    end
    if (listing_run) begin
      if (!ref_model.failed) $display("BENCH PASS");
      $finish;
      return;
    end
    drain();
    check_counters("at the end");
    if (!ref_model.failed && latency_count == 0)
      fail("no header was decided without contention, so decision_cycles was not measured");
    if (ref_model.failed) begin
      $finish;
      return;
    end
    $display("FIGURE decision_cycles %0d", max_latency);
    $display("LATENCY %0d cycles, largest uncontended, for %s", max_latency, max_latency_text);
    ref_model.print_hits();
    $display("RUN %s: %0d cycles, %0d headers, %0d posts, %0d DMA beats", test_name, cyc, headers_taken, posts_taken, dma_taken);
    $display("BENCH PASS");
    $finish;
  endtask

  // MESSAGE HELPERS

  // A one-packet message matched eagerly: post, first packet, done after its end. The first packet follows the
  // receive's acceptance by more than the race window of REQ-MT-08, which would have it stored and pulled.
  task automatic eager_message(int len, int at = 0, output int msg);
    key_t key;
    msg = stim.alloc_msg();
    key = stim.random_key();
    stim.key_of[msg] = key;
    stim.post(key, stim.random_addr(), at);
    while (stim.post_q.size() > 0) @(negedge core_clk);
    stim.send(stim.make_header(msg, CLS_FIRST, 0, len, len, key), cyc + ref_model.meet_window + 2);
  endtask

  // A message placing with a 1 MB length, ready for continuation packets
  task automatic placing_message(output int msg, input int first_len = 32);
    key_t key;
    msg = stim.alloc_msg();
    key = stim.random_key();
    stim.key_of[msg] = key;
    stim.post(key, stim.random_addr());
    drain();
    stim.send(stim.make_header(msg, CLS_FIRST, 0, first_len, 1 << 20, key));
    drain();
    if (ref_model.msgs[msg].state != ST_PLACING) fail("bench: message did not start placing");
  endtask

  // Bring a message to done whatever it waits for
  task automatic finish_message(int m);
    header_t h;
    if (ref_model.msgs[m].state == ST_RESTARTED) begin
      stim.post(stim.key_of[m], stim.random_addr());
      drain();
    end
    if (ref_model.msgs[m].state == ST_PULLING) begin
      h = stim.make_header(m, CLS_PULLED, 0, 1, 1, stim.key_of[m]);
      h.mlen = ref_model.msgs[m].mlen;
      for (int p = ref_model.msgs[m].base; p * PACKET_BYTES < h.mlen; p++) begin
        h.psn = p;
        h.len = (h.mlen - p * PACKET_BYTES > PACKET_BYTES) ? PACKET_BYTES : h.mlen - p * PACKET_BYTES;
        stim.send(h);
      end
      drain();
    end
  endtask

  `include "tme_tb_tests.svh"
  `include "tme_tb_vectors.svh"

  // MAIN
  initial begin
    int mode;
    ref_model = new();
    cyc = 0;
    vector_replay = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_pin_low = 1;
    fab_pin_low = 1;
    core_release_edge = 0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    pl_valid = 1'b0;
    pl_data = '0;
    pl_keep = '0;
    pl_last = 1'b0;
    pl_err = 1'b0;
    post_valid = 1'b0;
    post_data = '0;
    dma_tready = 1'b0;
    rsp_ready = 1'b0;
    next_hdr_valid = 1'b0;
    next_hdr_data = '0;
    next_post_valid = 1'b0;
    next_post_data = '0;
    next_pl_valid = 1'b0;
    next_pl_data = '0;
    next_pl_keep = '0;
    next_pl_last = 1'b0;
    next_pl_err = 1'b0;
    next_dma_tready = 1'b0;
    next_rsp_ready = 1'b0;
    ahb_next_wdata = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    dma_ready_pct = 100;
    rsp_ready_pct = 100;
    dma_hold_until = 0;
    rsp_hold_until = 0;
    pull_free_at = -1;
    pl_gap_pct = 0;
    ahb_state = AHB_IDLE;
    ahb_request = 0;
    ahb_waited = 0;
    ahb_req_addr = '0;
    ahb_req_write = 0;
    ahb_req_wdata = '0;
    ahb_req_size = 3'd2;
    ahb_error_first = 0;
    fab_live_cycles = 0;
    core_live = 0;
    pl_beat_index = 0;
    headers_taken = 0;
    dma_taken = 0;
    posts_taken = 0;
    dma_stall_q = 0;
    rsp_stall_q = 0;
    dma_due_cycles = 0;
    rsp_due_cycles = 0;
    last_rsp_stall = -1000;
    rsp_stall_run = 0;
    hold_head = 0;
    hold_exact = 0;
    hold_exact_cycles = 0;
    for (int i = 0; i < 16; i++) for (int j = 0; j < COUNTERS; j++) cnt_hist[i][j] = 0;
    max_latency = 0;
    latency_count = 0;
    listing_run = 0;
    last_busy = 0;
    last_progress = 0;
    first_header_at = 0;
    first_header_due = 0;
    after_reset_given = 0;
    enable_bench = 1;
    enable_changed = 0;
    max_cycles = 200000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_arg)) seed_arg = 1;
    stim = new(ref_model, seed_arg);
    ref_model.trace = $test$plusargs("trace");
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed_arg, period_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "tables": test_tables();
      "overflow": test_overflow();
      "messages": test_messages();
      "responses": test_responses();
      "staging": test_staging();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "random": test_random();
      "vectors": test_vectors();
      "queue": test_queue();
      "queue_open": test_queue_open();
      "count_open": test_count_open();
      "review": test_review();
      "pull": test_pull();
      "store_pull": test_store_pull();
      "room": test_room();
      "post_rate": test_post_rate();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
