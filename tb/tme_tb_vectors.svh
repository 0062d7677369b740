  // MODEL VECTORS: replay of the reference model's vectors (TC-VC-01, TC-VC-02)
  localparam int VECTOR_ENTRIES = 4096;
  localparam int VECTOR_RESETS = 16;

  // Entries of SET_count.hex, in its order
  localparam int VEC_HDR = 0;
  localparam int VEC_POST = 1;
  localparam int VEC_PL = 2;
  localparam int VEC_CTRL = 3;
  localparam int VEC_DEC = 4;
  localparam int VEC_DMA = 5;
  localparam int VEC_ACK = 6;
  localparam int VEC_RESTART = 7;
  localparam int VEC_PULL = 8;
  localparam int VEC_FILES = 9;

  string vector_dir;
  string vector_set;
  logic [31:0] vec_count[VEC_FILES];
  logic [31:0] vec_setup[2];                    // posted ways, hash seed
  logic [287:0] vec_hdr[VECTOR_ENTRIES];        // cycle, header
  logic [159:0] vec_post[VECTOR_ENTRIES];       // cycle, descriptor
  logic [323:0] vec_pl[VECTOR_ENTRIES];         // cycle, err, last, keep, data
  logic [63:0] vec_ctrl[VECTOR_RESETS];         // cycle, reset length
  logic [3:0] vec_dec[VECTOR_ENTRIES];
  logic [355:0] vec_dma[VECTOR_ENTRIES];        // tlast, tuser, tkeep, tdata
  logic [127:0] vec_ack[VECTOR_ENTRIES];
  logic [127:0] vec_restart[VECTOR_ENTRIES];
  logic [127:0] vec_pull[VECTOR_ENTRIES];
  logic [31:0] vec_counters[COUNTERS];

  int vec_base;                 // bench cycle of the vectors' cycle 0
  int vec_beat;                 // next payload beat to offer
  int vec_beat_packet;          // header index of that beat
  int vec_hdr_taken;            // counted by the monitor, apart from the driver's counts
  int vec_post_taken;
  int vec_mon_packet;
  int vec_mon_beat;
  int vec_late_ends;
  int vec_mon_cycle;            // the monitor's own count of edges, equal to cyc once the main block has run
  int vec_seen[VEC_FILES];      // outputs compared so far, by file
  int vec_late_headers;
  int vec_late_posts;

  function automatic void vector_fail(string text);
    fail($sformatf("vectors %s/%s: %s", vector_dir, vector_set, text));
  endfunction

  function automatic string vector_file(string kind);
    return $sformatf("%s/%s_%s.hex", vector_dir, vector_set, kind);
  endfunction

  // LOADING
  // Every array is filled with ones first, so that a missing or short file shows as an entry left at ones
  task automatic load_vectors();
    foreach (vec_count[i]) vec_count[i] = '1;
    foreach (vec_setup[i]) vec_setup[i] = '1;
    foreach (vec_counters[i]) vec_counters[i] = '1;
    $readmemh(vector_file("count"), vec_count);
    $readmemh(vector_file("setup"), vec_setup);
    $readmemh(vector_file("counters"), vec_counters);
    foreach (vec_count[i])
      if (vec_count[i] === '1 || vec_count[i] > (i == VEC_CTRL ? VECTOR_RESETS : VECTOR_ENTRIES))
        vector_fail($sformatf("%s: entry %0d missing or above the bench's room", vector_file("count"), i));
    if (vec_setup[0] === '1 || vec_setup[1] === '1) vector_fail({vector_file("setup"), ": missing or short"});
    if (vec_counters[COUNTERS - 1] === '1) vector_fail({vector_file("counters"), ": missing or short"});
    if (vec_count[VEC_HDR] == 0) vector_fail("no headers to replay");

    foreach (vec_hdr[i]) vec_hdr[i] = '1;
    foreach (vec_post[i]) vec_post[i] = '1;
    foreach (vec_pl[i]) vec_pl[i] = '1;
    foreach (vec_ctrl[i]) vec_ctrl[i] = '1;
    foreach (vec_dec[i]) vec_dec[i] = '1;
    foreach (vec_dma[i]) vec_dma[i] = '1;
    foreach (vec_ack[i]) vec_ack[i] = '1;
    foreach (vec_restart[i]) vec_restart[i] = '1;
    foreach (vec_pull[i]) vec_pull[i] = '1;
    if (vec_count[VEC_HDR] > 0) $readmemh(vector_file("hdr"), vec_hdr);
    if (vec_count[VEC_POST] > 0) $readmemh(vector_file("post"), vec_post);
    if (vec_count[VEC_PL] > 0) $readmemh(vector_file("pl"), vec_pl);
    if (vec_count[VEC_CTRL] > 0) $readmemh(vector_file("ctrl"), vec_ctrl);
    if (vec_count[VEC_DEC] > 0) $readmemh(vector_file("dec"), vec_dec);
    if (vec_count[VEC_DMA] > 0) $readmemh(vector_file("dma"), vec_dma);
    if (vec_count[VEC_ACK] > 0) $readmemh(vector_file("ack"), vec_ack);
    if (vec_count[VEC_RESTART] > 0) $readmemh(vector_file("restart"), vec_restart);
    if (vec_count[VEC_PULL] > 0) $readmemh(vector_file("pull"), vec_pull);
    if (vec_count[VEC_HDR] > 0 && vec_hdr[vec_count[VEC_HDR] - 1] === '1) vector_fail({vector_file("hdr"), ": short"});
    if (vec_count[VEC_POST] > 0 && vec_post[vec_count[VEC_POST] - 1] === '1) vector_fail({vector_file("post"), ": short"});
    if (vec_count[VEC_PL] > 0 && vec_pl[vec_count[VEC_PL] - 1] === '1) vector_fail({vector_file("pl"), ": short"});
    if (vec_count[VEC_CTRL] > 0 && vec_ctrl[vec_count[VEC_CTRL] - 1] === '1) vector_fail({vector_file("ctrl"), ": short"});
    if (vec_count[VEC_DEC] > 0 && vec_dec[vec_count[VEC_DEC] - 1] === '1) vector_fail({vector_file("dec"), ": short"});
    if (vec_count[VEC_DMA] > 0 && vec_dma[vec_count[VEC_DMA] - 1] === '1) vector_fail({vector_file("dma"), ": short"});
    if (vec_count[VEC_ACK] > 0 && vec_ack[vec_count[VEC_ACK] - 1] === '1) vector_fail({vector_file("ack"), ": short"});
    if (vec_count[VEC_RESTART] > 0 && vec_restart[vec_count[VEC_RESTART] - 1] === '1)
      vector_fail({vector_file("restart"), ": short"});
    if (vec_count[VEC_PULL] > 0 && vec_pull[vec_count[VEC_PULL] - 1] === '1) vector_fail({vector_file("pull"), ": short"});
    if (vec_count[VEC_DEC] != vec_count[VEC_HDR]) vector_fail("decisions and headers differ in number");
  endtask

  // DRIVERS
  // Headers and posted receives go through the stimulus queues, each offered from its cycle until taken. One
  // payload item a header keeps the bench's bookkeeping of payloads; the beats themselves come from the vectors.
  task automatic queue_vectors();
    int beats;
    int packet;
    pl_item_t item;
    hdr_item_t header;
    post_item_t post;
    for (int i = 0; i < vec_count[VEC_POST]; i++) begin
      post.word = vec_post[i][127:0];
      post.at = vec_base + int'(vec_post[i][159:128]);
      post.exact = 0;
      stim.post_q.push_back(post);
    end
    beats = 0;
    packet = 0;
    for (int i = 0; i < vec_count[VEC_PL]; i++) begin
      beats++;
      if (vec_pl[i][288]) begin
        if (packet >= vec_count[VEC_HDR]) vector_fail($sformatf("payload beat %0d belongs to no header", i));
        item.beats = beats;
        item.last_keep = vec_pl[i][287:256];
        item.err = vec_pl[i][289];
        item.delay = 0;
        stim.pl_q.push_back(item);
        header.word = vec_hdr[packet][255:0];
        header.at = vec_base + int'(vec_hdr[packet][287:256]);
        header.exact = 0;
        stim.hdr_q.push_back(header);
        beats = 0;
        packet++;
      end
    end
    if (packet != vec_count[VEC_HDR] || beats != 0)
      vector_fail($sformatf("%0d payloads for %0d headers", packet, vec_count[VEC_HDR]));
  endtask

  // Called at the end of drive(): the next payload beat from its cycle on, once its header is taken or offered
  // in the same cycle
  function automatic void vector_payload();
    logic [323:0] beat;
    int headers_taken_now;
    if (core_live && pl_valid && pl_ready) begin
      if (pl_last) vec_beat_packet++;
      vec_beat++;
    end
    if (pl_valid && !pl_ready && !core_pin_low && core_live) return;
    next_pl_valid = 1'b0;
    next_pl_last = 1'b0;
    next_pl_err = 1'b0;
    if (core_pin_low || vec_beat >= vec_count[VEC_PL]) return;
    beat = vec_pl[vec_beat];
    if (vec_base + int'(beat[323:292]) > cyc + 1) return;
    headers_taken_now = vec_count[VEC_HDR] - stim.hdr_q.size();
    if (vec_beat_packet > headers_taken_now || (vec_beat_packet == headers_taken_now && !next_hdr_valid)) return;
    next_pl_valid = 1'b1;
    next_pl_data = beat[255:0];
    next_pl_keep = beat[287:256];
    next_pl_last = beat[288];
    next_pl_err = beat[289];
  endfunction

  // Core reset of the vectors: the pin falls between edges, as in core_reset, but no header is sent after it
  task automatic vector_reset(int cycles);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    core_pin_low = 1;
    core_reset_edge = cyc;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 1'b1;
    core_pin_low = 0;
    core_release_edge = cyc;
    enable_bench = 1;
    enable_changed = cyc;
  endtask

  // MONITOR
  // Each output is compared with the model's in order, by kind, as it leaves the design
  always @(posedge core_clk) begin
    int index;
    logic [355:0] expected;
    logic [255:0] mask;
    vec_mon_cycle++;
    if (vector_replay && core_live) begin
      if (hdr_valid && hdr_ready) begin
        if (vec_hdr_taken >= vec_count[VEC_HDR]) vector_fail("a header accepted beyond the vectors");
        else if (vec_mon_cycle != vec_base + int'(vec_hdr[vec_hdr_taken][287:256])) begin
          $display("VECTORS %s: header %0d offered from cycle %0d taken at %0d", vector_set, vec_hdr_taken,
                   vec_base + int'(vec_hdr[vec_hdr_taken][287:256]), vec_mon_cycle);
          vec_late_headers++;
        end
        vec_hdr_taken++;
      end
      if (post_valid && post_ready) begin
        if (vec_post_taken >= vec_count[VEC_POST]) vector_fail("a posted receive accepted beyond the vectors");
        else if (vec_mon_cycle != vec_base + int'(vec_post[vec_post_taken][159:128])) begin
          $display("VECTORS %s: posted receive %0d offered from cycle %0d taken at %0d", vector_set, vec_post_taken,
                   vec_base + int'(vec_post[vec_post_taken][159:128]), vec_mon_cycle);
          vec_late_posts++;
        end
        vec_post_taken++;
      end
      if (pl_valid && pl_ready) begin
        if (vec_mon_packet >= vec_hdr_taken) vector_fail($sformatf("payload of header %0d taken before its header", vec_mon_packet));
        if (pl_last && vec_mon_cycle != vec_base + int'(vec_pl[vec_mon_beat][323:292])) begin
          $display("VECTORS %s: payload of header %0d ends at cycle %0d, not %0d", vector_set, vec_mon_packet, vec_mon_cycle,
                   vec_base + int'(vec_pl[vec_mon_beat][323:292]));
          vec_late_ends++;
        end
        if (pl_last) vec_mon_packet++;
        vec_mon_beat++;
      end

      if (hdr_dec_valid === 1'b1) begin
        index = vec_seen[VEC_DEC];
        vec_seen[VEC_DEC]++;
        if (index >= vec_count[VEC_DEC]) vector_fail($sformatf("decision %0d beyond the %0d of the model", index, vec_count[VEC_DEC]));
        else if (hdr_dec_drop !== vec_dec[index][0])
          vector_fail($sformatf("decision %0d (header %0d, offered at vector cycle %0d): model %s, RTL %s", index, index,
                                vec_hdr[index][287:256], vec_dec[index][0] ? "drop" : "forward",
                                hdr_dec_drop === 1'b1 ? "drop" : "forward"));
      end

      if (dma_tvalid === 1'b1 && dma_tready) begin
        index = vec_seen[VEC_DMA];
        vec_seen[VEC_DMA]++;
        if (index >= vec_count[VEC_DMA])
          vector_fail($sformatf("DMA beat %0d beyond the %0d of the model (addr %h)", index, vec_count[VEC_DMA], dma_tuser));
        else begin
          expected = vec_dma[index];
          mask = keep_mask(expected[287:256]);
          if (dma_tlast !== expected[352] || dma_tuser !== expected[351:288] || dma_tkeep !== expected[287:256] ||
              ((dma_tdata ^ expected[255:0]) & mask) !== '0)
            vector_fail($sformatf("DMA beat %0d: model last %0d addr %h keep %h data %h, RTL last %0d addr %h keep %h data %h",
                                  index, expected[352], expected[351:288], expected[287:256], expected[255:0], dma_tlast,
                                  dma_tuser, dma_tkeep, dma_tdata));
        end
      end

      if (rsp_valid === 1'b1 && rsp_ready) begin
        case (int'(rsp_data[3:0]))
          KIND_ACK: vector_response("ACK", VEC_ACK, vec_ack[vec_seen[VEC_ACK]]);
          KIND_WAIT, KIND_RETRY: vector_response("restart", VEC_RESTART, vec_restart[vec_seen[VEC_RESTART]]);
          KIND_PULL: vector_response("PULL", VEC_PULL, vec_pull[vec_seen[VEC_PULL]]);
          default: vector_fail({"response of no known kind: ", response_text(rsp_data)});
        endcase
      end
    end
  end

  function automatic void vector_response(string kind, int file, logic [127:0] expected);
    int index;
    index = vec_seen[file];
    vec_seen[file]++;
    if (index >= vec_count[file])
      vector_fail($sformatf("%s %0d beyond the %0d of the model: %s", kind, index, vec_count[file], response_text(rsp_data)));
    else if (rsp_data !== expected)
      vector_fail($sformatf("%s %0d: model %s, RTL %s", kind, index, response_text(expected), response_text(rsp_data)));
  endfunction

  // ONE SET
  task automatic replay_set(string name);
    int values[COUNTERS];
    vector_set = name;
    load_vectors();
    if (vec_setup[0] != PT_WAYS)
      vector_fail($sformatf("made for %0d posted ways, the bench has %0d", vec_setup[0], PT_WAYS));
    if (vec_setup[1] != 0) set_seed(vec_setup[1][7:0]);
    foreach (vec_seen[i]) vec_seen[i] = 0;
    vec_beat = 0;
    vec_beat_packet = 0;
    vec_hdr_taken = 0;
    vec_post_taken = 0;
    vec_mon_packet = 0;
    vec_mon_beat = 0;
    vec_late_ends = 0;
    vec_late_headers = 0;
    vec_late_posts = 0;
    wait_cycles(4);
    vec_base = cyc + 2;
    queue_vectors();
    vector_replay = 1;

    for (int i = 0; i < vec_count[VEC_CTRL]; i++) begin
      while (cyc < vec_base + int'(vec_ctrl[i][63:32]) - 1) @(negedge core_clk);
      if (stim.pl_start.size() > 0) vector_fail($sformatf("core reset %0d with a payload still to send", i));
      vector_reset(int'(vec_ctrl[i][31:0]));
    end
    drain();
    vector_replay = 0;

    for (int file = VEC_DEC; file < VEC_FILES; file++)
      if (vec_seen[file] != vec_count[file])
        vector_fail($sformatf("%0d of the model's %0d %s seen", vec_seen[file], vec_count[file],
                              file == VEC_DEC ? "decisions" : file == VEC_DMA ? "DMA beats" : file == VEC_ACK ? "ACKs" :
                              file == VEC_RESTART ? "restarts" : "PULLs"));
    read_counters(values);
    for (int i = 0; i < COUNTERS; i++)
      if (values[i] != int'(vec_counters[i]))
        vector_fail($sformatf("counter %0d %s: model %0d, RTL %0d", i, counter_name(i), vec_counters[i], values[i]));
    $display("VECTORS %s: %0d headers, %0d posts, %0d payload beats, %0d resets; %0d decisions, %0d DMA beats, %0d ACKs, %0d restarts, %0d PULLs and %0d counters equal the model's",
             name, vec_count[VEC_HDR], vec_count[VEC_POST], vec_count[VEC_PL], vec_count[VEC_CTRL], vec_seen[VEC_DEC],
             vec_seen[VEC_DMA], vec_seen[VEC_ACK], vec_seen[VEC_RESTART], vec_seen[VEC_PULL], COUNTERS);
    $display("VECTORS %s: %0d headers, %0d posts and %0d payload ends taken after their vector cycle", name, vec_late_headers,
             vec_late_posts, vec_late_ends);
  endtask

  initial vec_mon_cycle = 0;

  task automatic test_vectors();
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "tb/vectors";

    // TC-VC-01: the directed set, with its core reset during placement
    replay_set("directed");

    // TC-VC-02: the random set, after a core reset that clears the counters
    wait_cycles(4);
    vector_reset(8);
    wait_cycles(16);
    replay_set("random");
  endtask
