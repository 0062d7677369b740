// Four-state reset test of the tme netlist: no control output is unknown once a reset has taken effect.
`timescale 1ns/1ps
module tme_reset_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS = 0.353;   // any phase: the clocks are asynchronous
  localparam int  SETTLE_FAB_CYCLES = 6;  // pin to synchroniser to registers, in both domains
  localparam int  RESET_FAB_CYCLES = 20;  // long enough for a register access inside the reset
  localparam int  RUN_FAB_CYCLES = 40;
  localparam int  WAIT_LIMIT = 100;
  localparam logic [31:0] ID_VALUE = 32'h544D_4531;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] HASH_SEED = 12'h008;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;
  end

  // DESIGN PORTS
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          hdr_ready, hdr_dec_valid, hdr_dec_drop, pl_ready, dma_tvalid, dma_tlast;
  wire          rsp_valid, post_ready, ahb_hreadyout, ahb_hresp;
  wire  [255:0] dma_tdata;
  wire  [31:0]  dma_tkeep;
  wire  [63:0]  dma_tuser;
  wire  [127:0] rsp_data;
  wire  [31:0]  ahb_hrdata;
  wire  [23:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;  // the only slave on its bus

  // Traffic inputs are idle. The sinks are held not ready, so that a valid register without an
  // effective reset keeps its unknown start value rather than clearing itself.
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
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .scan_en      (1'b0),
    .scan_in      (24'b0),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  // Every valid, ready, last and AHB ready and response output, sampled at each falling edge of its clock
  // once the power-up reset has taken effect
  string phase = "power-up";
  bit    checking = 1'b0;
  int    unknown [string];
  string first_seen [string];
  int    samples = 0;
  int    failures = 0;

  function automatic void expect_known(string name, logic [255:0] value, int width);
    logic [255:0] mask = (width == 256) ? '1 : ((256'b1 << width) - 1);
    if (!$isunknown(value & mask)) return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_seen[name] = $sformatf("%0.3f ns, %s", $realtime, phase);
    end
    unknown[name]++;
    if (unknown[name] <= 3) begin
      $display("reset four-state: %s unknown at %0.3f ns, %s", name, $realtime, phase);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      expect_known("hdr_ready", hdr_ready, 1);
      expect_known("hdr_dec_valid", hdr_dec_valid, 1);
      expect_known("hdr_dec_drop", hdr_dec_drop, 1);
      expect_known("pl_ready", pl_ready, 1);
      expect_known("post_ready", post_ready, 1);
      expect_known("dma_tvalid", dma_tvalid, 1);
      expect_known("dma_tlast", dma_tlast, 1);
      expect_known("rsp_valid", rsp_valid, 1);
      // Data under a valid
      if (dma_tvalid === 1'b1) begin
        expect_known("dma_tdata", dma_tdata, 256);
        expect_known("dma_tkeep", dma_tkeep, 32);
        expect_known("dma_tuser", dma_tuser, 64);
      end
      if (rsp_valid === 1'b1) expect_known("rsp_data", rsp_data, 128);
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      samples++;
      expect_known("ahb_hreadyout", ahb_hreadyout, 1);
      expect_known("ahb_hresp", ahb_hresp, 1);
    end
  end

  // AHB MASTER
  // One single word transfer; the slave's outputs are read just before the rising edge that takes them
  task automatic before_fab_edge();
    #(FAB_PERIOD_NS / 2 - 0.05);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    before_fab_edge();
    while (ahb_hready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("address phase of %h not taken (hready %b)", address, ahb_hready));
        break;
      end
      @(negedge fab_clk);
      before_fab_edge();
    end

    // DATA PHASE
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    before_fab_edge();
    while (ahb_hreadyout !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("access to %h not completed (hreadyout %b)", address, ahb_hreadyout));
        break;
      end
      @(negedge fab_clk);
      before_fab_edge();
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic fail(string text);
    failures++;
    $display("reset four-state: FAIL %s, %s", text, phase);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b0, address, '0, rdata, error);
    if (error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("read of %h gave %h with hresp %b, expected %h", address, rdata, error, expected));
    end
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] value, logic expected_error);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b1, address, value, rdata, error);
    if (error !== expected_error) begin
      fail($sformatf("write of %h to %h gave hresp %b, expected %b", value, address, error, expected_error));
    end
  endtask

  // RESETS
  // Pins fall and rise away from both clocks' edges
  task automatic hold_reset(bit core, bit fab);
    @(posedge fab_clk);
    #(FAB_PERIOD_NS * 0.29);
    if (core) core_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    #(FAB_PERIOD_NS * 0.43);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // SEQUENCE
  initial begin
    // Both resets from power-up, then an access of each kind
    phase = "both resets from power-up";
    run(SETTLE_FAB_CYCLES);
    checking = 1'b1;
    run(RESET_FAB_CYCLES);
    #(FAB_PERIOD_NS * 0.43);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    run(RUN_FAB_CYCLES);
    read_expect(ID, ID_VALUE);
    write_expect(HASH_SEED, 32'h5A, 1'b0);
    read_expect(HASH_SEED, 32'h5A);
    run(RUN_FAB_CYCLES);

    // core_rst_n alone, the fabric domain running; a core register write in reset ends in ERROR
    phase = "core_rst_n alone";
    fork
      hold_reset(1'b1, 1'b0);
      begin
        run(SETTLE_FAB_CYCLES);
        write_expect(CTRL, 32'h1, 1'b1);
        read_expect(ID, ID_VALUE);
      end
    join
    run(RUN_FAB_CYCLES);
    read_expect(HASH_SEED, 32'h0);
    write_expect(HASH_SEED, 32'h3C, 1'b0);
    run(RUN_FAB_CYCLES);

    // fab_rst_n alone, the core domain running
    phase = "fab_rst_n alone";
    hold_reset(1'b0, 1'b1);
    run(RUN_FAB_CYCLES);
    read_expect(ID, ID_VALUE);
    read_expect(HASH_SEED, 32'h0);
    run(RUN_FAB_CYCLES);

    // Both again, from a running design
    phase = "both resets";
    hold_reset(1'b1, 1'b1);
    run(RUN_FAB_CYCLES);
    read_expect(ID, ID_VALUE);
    run(RUN_FAB_CYCLES);

    // VERDICT
    checking = 1'b0;
    foreach (unknown[name]) begin
      failures++;
      $display("reset four-state: FAIL %s unknown in %0d samples, first at %s", name, unknown[name],
               first_seen[name]);
    end
    if (failures) $error("reset four-state: %0d failures in %0d samples", failures, samples);
    else $display("reset four-state: pass, %0d samples of 10 control outputs, none unknown", samples);
    $finish;
  end

endmodule
