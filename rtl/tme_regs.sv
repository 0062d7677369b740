// Registers and counters: AHB-Lite slave on fab_clk, configuration and snapshot handshakes to the core.
module tme_regs (
  // FABRIC CLOCK AND RESETS
  input  logic        fab_clk,
  input  logic        fab_rst,         // fabric reset, synchronised to fab_clk
  input  logic        core_rst_fab,    // core reset, synchronised to fab_clk
  // CORE CLOCK AND RESETS
  input  logic        core_clk,
  input  logic        core_rst,        // core reset, synchronised to core_clk
  input  logic        fab_rst_core,    // fabric reset, synchronised to core_clk
  input  logic        scan_en,
  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  // CONFIGURATION (core_clk)
  output logic        cfg_enable,
  output logic [7:0]  cfg_hash_seed,
  // EVENTS (core_clk, one-cycle pulses)
  input  logic [15:0] events
);

  localparam int COUNTERS = 16;

  localparam logic [31:0] ID_VALUE = 32'h544D_4531;
  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_CTRL      = 10'h001;
  localparam logic [9:0]  WORD_HASH_SEED = 10'h002;
  localparam logic [9:0]  WORD_SNAPSHOT  = 10'h003;
  localparam logic [9:0]  WORD_STATUS    = 10'h004;
  localparam logic [5:0]  COUNTER_PAGE   = 6'h01;     // words 0x010 to 0x01F
  localparam logic [2:0]  SIZE_WORD      = 3'd2;
  localparam logic        ENABLE_RESET   = 1'b1;
  localparam logic [7:0]  SEED_RESET     = 8'd0;
  localparam logic [1:0]  RESET_WAIT_LIMIT = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR1,
    STATE_ERROR2,
    STATE_CONFIG_WAIT,
    STATE_CONFIG_REQUEST,
    STATE_SNAPSHOT_WAIT,
    STATE_SNAPSHOT_REQUEST,
    STATE_DONE
  } state_t;

  // HANDSHAKE SIGNALS
  logic        config_request;       // fab_clk
  logic        config_request_core;
  logic        config_ack;           // core_clk
  logic        config_ack_fab;
  logic        snapshot_request;     // fab_clk
  logic        snapshot_request_core;
  logic        snapshot_ack;         // core_clk
  logic        snapshot_ack_fab;
  logic        hold_write_ctrl;      // held data: loaded at request start, never reset
  logic        hold_write_seed;
  logic        hold_enable;
  logic [7:0]  hold_seed;
  logic [COUNTERS-1:0][31:0] snapshot_hold;

  tme_sync u_sync_config_request (
    .clk(core_clk),
    .rst(core_rst),
    .d  (config_request),
    .q  (config_request_core)
  );

  tme_sync u_sync_config_ack (
    .clk(fab_clk),
    .rst(fab_rst),
    .d  (config_ack),
    .q  (config_ack_fab)
  );

  tme_sync u_sync_snapshot_request (
    .clk(core_clk),
    .rst(core_rst),
    .d  (snapshot_request),
    .q  (snapshot_request_core)
  );

  tme_sync u_sync_snapshot_ack (
    .clk(fab_clk),
    .rst(fab_rst),
    .d  (snapshot_ack),
    .q  (snapshot_ack_fab)
  );

  // AHB ADDRESS PHASE
  state_t      state;
  state_t      state_next;
  logic        address_phase;
  logic        size_error;
  logic [9:0]  word;
  logic        core_write;
  logic [9:0]  data_word;
  logic        core_wait;
  logic [1:0]  reset_wait;
  logic        core_abort;
  logic        config_done;
  logic        snapshot_done;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && !fab_rst;
  assign size_error = ahb_hsize != SIZE_WORD || ahb_haddr[1:0] != 2'b00;
  assign word = ahb_haddr[11:2];
  assign core_write = ahb_hwrite &&
                      (word == WORD_CTRL || word == WORD_HASH_SEED || word == WORD_SNAPSHOT);

  // A handshake completes when the core has taken the request
  assign config_done   = state == STATE_CONFIG_REQUEST && config_ack_fab;
  assign snapshot_done = state == STATE_SNAPSHOT_REQUEST && snapshot_ack_fab;

  // A core-domain access gives up only when the core reset is seen for three
  // cycles: the fabric sees the end of a core reset two or three cycles late,
  // and an access in the first cycle after the pin rises must not fail.
  assign core_wait = state == STATE_CONFIG_WAIT || state == STATE_CONFIG_REQUEST ||
                     state == STATE_SNAPSHOT_WAIT || state == STATE_SNAPSHOT_REQUEST;
  assign core_abort = core_rst_fab && reset_wait == RESET_WAIT_LIMIT &&
                      !config_done && !snapshot_done;

  always_ff @(posedge fab_clk) begin
    if (fab_rst || !core_wait || !core_rst_fab) begin
      reset_wait <= '0;
    end else if (reset_wait != RESET_WAIT_LIMIT) begin
      reset_wait <= reset_wait + 2'd1;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_ERROR1: begin
        state_next = STATE_ERROR2;
      end
      STATE_CONFIG_WAIT: begin
        if (core_abort) begin
          state_next = STATE_ERROR1;
        end else if (!core_rst_fab && !config_ack_fab) begin
          state_next = STATE_CONFIG_REQUEST;
        end
      end
      STATE_SNAPSHOT_WAIT: begin
        if (!ahb_hwdata[0]) begin
          state_next = STATE_DONE;
        end else if (core_abort) begin
          state_next = STATE_ERROR1;
        end else if (!core_rst_fab && !snapshot_ack_fab) begin
          state_next = STATE_SNAPSHOT_REQUEST;
        end
      end
      STATE_CONFIG_REQUEST,
      STATE_SNAPSHOT_REQUEST: begin
        if (config_done || snapshot_done) begin
          state_next = STATE_IDLE;
        end else if (core_abort) begin
          state_next = STATE_ERROR1;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // A new address phase is taken only while the bus is ready
    if (address_phase) begin
      if (size_error) begin
        state_next = STATE_ERROR1;
      end else if (core_write && word == WORD_SNAPSHOT) begin
        state_next = STATE_SNAPSHOT_WAIT;
      end else if (core_write) begin
        state_next = STATE_CONFIG_WAIT;
      end else begin
        state_next = STATE_IDLE;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      data_word <= '0;
    end else if (address_phase) begin
      data_word <= word;
    end
  end

  // The slave holds hreadyout low during its own reset, so an address phase
  // offered in the first cycles after fab_rst_n rises waits for the slave.
  always_comb begin
    case (state)
      STATE_ERROR1:           ahb_hreadyout = 1'b0;
      STATE_CONFIG_WAIT:      ahb_hreadyout = 1'b0;
      STATE_SNAPSHOT_WAIT:    ahb_hreadyout = 1'b0;
      STATE_CONFIG_REQUEST:   ahb_hreadyout = config_ack_fab;
      STATE_SNAPSHOT_REQUEST: ahb_hreadyout = snapshot_ack_fab;
      default:                ahb_hreadyout = !fab_rst;
    endcase
  end

  assign ahb_hresp = state == STATE_ERROR1 || state == STATE_ERROR2;

  // FABRIC END OF THE HANDSHAKES
  // Both requests fall while either domain is in reset; a new request starts
  // only after the acknowledge of the last one has fallen.
  logic config_start;
  logic snapshot_start;

  assign config_start   = state == STATE_CONFIG_WAIT && state_next == STATE_CONFIG_REQUEST;
  assign snapshot_start = state == STATE_SNAPSHOT_WAIT && state_next == STATE_SNAPSHOT_REQUEST;

  always_ff @(posedge fab_clk) begin
    if (fab_rst || core_rst_fab) begin
      config_request   <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_fab) begin
        config_request <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_fab) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (config_start) begin
      hold_write_ctrl <= data_word == WORD_CTRL;
      hold_write_seed <= data_word == WORD_HASH_SEED;
      hold_enable     <= ahb_hwdata[0];
      hold_seed       <= ahb_hwdata[7:0];
    end
  end

  // CONFIGURATION SHADOW (fabric side, for reads)
  logic       shadow_enable;
  logic [7:0] shadow_seed;

  always_ff @(posedge fab_clk) begin
    if (fab_rst || core_rst_fab) begin
      shadow_enable <= ENABLE_RESET;
      shadow_seed   <= SEED_RESET;
    end else if (config_done) begin
      if (hold_write_ctrl) begin
        shadow_enable <= hold_enable;
      end
      if (hold_write_seed) begin
        shadow_seed <= hold_seed;
      end
    end
  end

  // COUNTER SHADOW
  logic        shadow_clk;
  logic [COUNTERS-1:0][31:0] counter_shadow;

  tme_icg u_icg_shadow (
    .clk        (fab_clk),
    .enable     (snapshot_done || fab_rst),
    .test_enable(scan_en),
    .gclk       (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (fab_rst) begin
        counter_shadow[index] <= '0;
      end else begin
        counter_shadow[index] <= snapshot_hold[index];
      end
    end
  end

  // READ DATA
  logic handshake_busy;

  assign handshake_busy = config_request || config_ack_fab || snapshot_request || snapshot_ack_fab;

  always_comb begin
    ahb_hrdata = '0;
    if (data_word == WORD_ID) begin
      ahb_hrdata = ID_VALUE;
    end else if (data_word == WORD_CTRL) begin
      ahb_hrdata = {31'd0, shadow_enable};
    end else if (data_word == WORD_HASH_SEED) begin
      ahb_hrdata = {24'd0, shadow_seed};
    end else if (data_word == WORD_STATUS) begin
      ahb_hrdata = {30'd0, handshake_busy, core_rst_fab};
    end else if (data_word[9:4] == COUNTER_PAGE) begin
      ahb_hrdata = counter_shadow[data_word[3:0]];
    end
  end

  // CORE END OF THE HANDSHAKES
  // A request is ignored while either domain is in reset.
  logic core_hold_off;
  logic config_take;
  logic snapshot_take;

  assign core_hold_off = core_rst || fab_rst_core;
  assign config_take   = !core_hold_off && config_request_core && !config_ack;
  assign snapshot_take = !core_hold_off && snapshot_request_core && !snapshot_ack;

  always_ff @(posedge core_clk) begin
    if (core_hold_off) begin
      config_ack   <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      config_ack   <= config_request_core;
      snapshot_ack <= snapshot_request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_enable    <= ENABLE_RESET;
      cfg_hash_seed <= SEED_RESET;
    end else if (config_take) begin
      if (hold_write_ctrl) begin
        cfg_enable <= hold_enable;
      end
      if (hold_write_seed) begin
        cfg_hash_seed <= hold_seed;
      end
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counter;
  logic        hold_clk;

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_rst) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + {31'd0, events[index]};
      end
    end
  end

  tme_icg u_icg_hold (
    .clk        (core_clk),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      snapshot_hold[index] <= counter[index];
    end
  end

endmodule
