// Payload staging: 4 KB ring, packet ranges paired with decisions, chunk commit to DMA commands.
module tme_stage (
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // PAYLOAD PORT
  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [255:0] pl_data,
  input  logic [31:0]  pl_keep,
  input  logic         pl_last,
  input  logic         pl_err,
  // DECISIONS FROM MATCH
  input  logic         dec_valid,
  input  logic         dec_drop,
  input  logic [63:0]  dec_addr,
  input  logic [12:0]  dec_len,
  input  logic [3:0]   dec_id,
  output logic         hdr_hold,
  // PAYLOAD ENDS TO RESUME STATE
  output logic         end_valid,
  output logic [3:0]   end_id,
  output logic         end_good,
  // COMMANDS TO DMA OUT
  output logic         cmd_valid,
  output logic [7:0]   cmd_start,
  output logic [3:0]   cmd_beats,
  output logic [5:0]   cmd_bytes,
  output logic [63:0]  cmd_addr,
  input  logic         cmd_room,
  input  logic         cmd_idle,
  input  logic [7:0]   read_ptr,
  // RING READ PORT FROM DMA OUT
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [255:0] rd_data,
  // EVENT
  output logic         bad_end_event
);

  localparam int RING_BEATS   = 128;
  localparam int DEC_DEPTH    = 16;
  localparam int RANGE_DEPTH  = 8;
  localparam int CHUNK_BEATS  = 8;
  localparam int HOLD_MARGIN  = 6;     // headers that may be past hdr_ready
  localparam int MACRO_BITS   = 64;
  localparam logic [5:0] FULL_BEAT = 6'd32;

  // PORT REGISTER
  logic         accept;
  logic         in_packet;
  logic         s0_valid;
  logic         s0_first;
  logic         s0_last;
  logic         s0_err;
  logic [255:0] s0_data;
  logic [31:0]  s0_keep;

  assign accept = pl_valid && pl_ready;

  // Taken every cycle and qualified by s0_valid. A clock gate here would take
  // its enable from pl_valid within the cycle, and the simulator does not
  // order a gated clock behind an input that changes on the same edge.
  always_ff @(posedge clk) begin
    s0_data  <= pl_data;
    s0_keep  <= pl_keep;
    s0_last  <= pl_last;
    s0_err   <= pl_err;
    s0_first <= !in_packet;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid  <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      s0_valid <= accept;
      if (accept) begin
        in_packet <= !pl_last;
      end
    end
  end

  // SEQUENCE NUMBERS
  // Packets are numbered in payload order; the n-th payload meets the n-th
  // decision. The range queue is indexed by the low 3 bits, the decision queue
  // by the low 4 bits.
  logic [5:0] start_seq;      // number of the next packet to start
  logic [5:0] dec_seq;        // number of the next decision
  logic [5:0] head_seq;       // oldest packet not resolved
  logic [5:0] s0_seq;
  logic [5:0] s0_dec_lead;
  logic       s0_known;

  assign s0_seq = s0_first ? start_seq : start_seq - 6'd1;
  assign s0_dec_lead = dec_seq - s0_seq;
  assign s0_known = s0_dec_lead != '0 && !s0_dec_lead[5];

  // DECISION QUEUE
  logic        dq_drop [DEC_DEPTH];
  logic [63:0] dq_addr [DEC_DEPTH];
  logic [12:0] dq_len  [DEC_DEPTH];
  logic [3:0]  dq_id   [DEC_DEPTH];
  logic [4:0]  dq_count;
  logic [4:0]  dq_count_next;

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      dq_drop[dec_seq[3:0]] <= dec_drop;
      dq_addr[dec_seq[3:0]] <= dec_addr;
      dq_len[dec_seq[3:0]]  <= dec_len;
      dq_id[dec_seq[3:0]]   <= dec_id;
    end
  end

  // WRITE SIDE: SLOT ALLOCATION
  // A beat of a packet already known to be dropped is not written.
  logic       s0_write;
  logic [7:0] write_ptr;      // next free ring slot, with wrap bit
  logic [5:0] s0_bytes;

  // Bytes of a beat: its keep bits summed
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count = '0;
    for (int index = 0; index < 32; index++) begin
      count = count + {5'd0, keep[index]};
    end
    return count;
  endfunction

  assign s0_write = s0_valid && !(s0_known && dq_drop[s0_seq[3:0]]);
  assign s0_bytes = keep_count(s0_keep);

  // RANGE QUEUE
  logic [7:0]  rq_beats      [RANGE_DEPTH];   // beats written
  logic [13:0] rq_bytes      [RANGE_DEPTH];   // keep bits summed; bit 13 sticks
  logic        rq_ended      [RANGE_DEPTH];
  logic        rq_err        [RANGE_DEPTH];
  logic [5:0]  rq_last_bytes [RANGE_DEPTH];
  logic [3:0]  rq_count;
  logic [2:0]  s0_slot;
  logic [13:0] s0_sum;

  assign s0_slot = s0_seq[2:0];
  assign s0_sum = (s0_first ? 14'd0 : rq_bytes[s0_slot]) + 14'(s0_bytes);

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      if (s0_first) begin
        rq_beats[s0_slot] <= {7'd0, s0_write};
      end else begin
        rq_beats[s0_slot] <= rq_beats[s0_slot] + {7'd0, s0_write};
      end
      rq_bytes[s0_slot]      <= {s0_sum[13] || (!s0_first && rq_bytes[s0_slot][13]), s0_sum[12:0]};
      rq_ended[s0_slot]      <= s0_last;
      rq_err[s0_slot]        <= s0_err;
      rq_last_bytes[s0_slot] <= s0_bytes;
    end
  end

  // WRITE STAGE AND RING
  logic         s1_valid;
  logic [6:0]   s1_addr;
  logic [255:0] s1_data;
  logic         s1_clk;

  tme_icg u_icg_s1 (
    .clk        (clk),
    .enable     (s0_write),
    .test_enable(scan_en),
    .gclk       (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= s0_data;
    s1_addr <= write_ptr[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_write;
    end
  end

  tme_sram_rf128x64 u_ps_0 (
    .clk    (clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[0*MACRO_BITS +: MACRO_BITS]),
    .wr_en  (s1_valid),
    .wr_addr(s1_addr),
    .wr_data(s1_data[0*MACRO_BITS +: MACRO_BITS])
  );

  tme_sram_rf128x64 u_ps_1 (
    .clk    (clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[1*MACRO_BITS +: MACRO_BITS]),
    .wr_en  (s1_valid),
    .wr_addr(s1_addr),
    .wr_data(s1_data[1*MACRO_BITS +: MACRO_BITS])
  );

  tme_sram_rf128x64 u_ps_2 (
    .clk    (clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[2*MACRO_BITS +: MACRO_BITS]),
    .wr_en  (s1_valid),
    .wr_addr(s1_addr),
    .wr_data(s1_data[2*MACRO_BITS +: MACRO_BITS])
  );

  tme_sram_rf128x64 u_ps_3 (
    .clk    (clk),
    .rd_en  (rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[3*MACRO_BITS +: MACRO_BITS]),
    .wr_en  (s1_valid),
    .wr_addr(s1_addr),
    .wr_data(s1_data[3*MACRO_BITS +: MACRO_BITS])
  );

  // A command enters the DMA queue at the earliest at the edge that writes
  // its last beat, and the DMA side reads only from that queue, so no read
  // meets the write of its own slot.
  always_ff @(posedge clk) begin
    if (!rst && rd_en && s1_valid) begin
      assert (rd_addr != s1_addr);
    end
  end

  // RESOLUTION OF THE OLDEST PACKET
  logic [7:0]  resolve_ptr;    // first ring slot not yet committed or freed
  logic [7:0]  head_done;      // beats of the head packet committed or freed
  logic [2:0]  head_slot;
  logic [3:0]  head_dec;
  logic        head_present;
  logic [7:0]  head_avail;
  logic        head_ended;
  logic        head_good;
  logic        full_chunk;
  logic        commit_full;
  logic        commit_last;
  logic        discard_tail;
  logic        free_dropped;
  logic        pop;
  logic        tail_wait;
  logic [7:0]  resolve_step;

  assign head_slot    = head_seq[2:0];
  assign head_dec     = head_seq[3:0];
  assign head_present = rq_count != '0 && dq_count != '0;
  assign head_avail   = rq_beats[head_slot] - head_done;
  assign head_ended   = rq_ended[head_slot];
  assign head_good    = !rq_err[head_slot] && rq_bytes[head_slot] == {1'b0, dq_len[head_dec]};

  // A chunk is full when its eighth beat is written and is not the last
  assign full_chunk = head_avail > 8'(CHUNK_BEATS) || (head_avail == 8'(CHUNK_BEATS) && !head_ended);

  assign free_dropped = head_present && dq_drop[head_dec];
  assign commit_full  = head_present && !dq_drop[head_dec] && full_chunk && cmd_room;
  assign commit_last  = head_present && !dq_drop[head_dec] && !full_chunk && head_ended &&
                        head_good && cmd_room;
  assign tail_wait    = head_present && !dq_drop[head_dec] && !full_chunk && head_ended &&
                        !head_good && !cmd_idle;
  assign discard_tail = head_present && !dq_drop[head_dec] && !full_chunk && head_ended &&
                        !head_good && cmd_idle;
  assign pop = (free_dropped && head_ended) || commit_last || discard_tail;

  always_comb begin
    if (commit_full) begin
      resolve_step = 8'(CHUNK_BEATS);
    end else if (free_dropped || commit_last || discard_tail) begin
      resolve_step = head_avail;
    end else begin
      resolve_step = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_ptr <= '0;
      head_done   <= '0;
    end else begin
      resolve_ptr <= resolve_ptr + resolve_step;
      if (pop) begin
        head_done <= '0;
      end else begin
        head_done <= head_done + resolve_step;
      end
    end
  end

  // COMMAND
  // Pushed straight into the DMA queue, so the queue covers every slot that
  // the resolve pointer has passed.
  assign cmd_valid = commit_full || commit_last;
  assign cmd_start = resolve_ptr;
  assign cmd_beats = commit_full ? 4'(CHUNK_BEATS) : head_avail[3:0];
  assign cmd_bytes = commit_full ? FULL_BEAT : rq_last_bytes[head_slot];
  assign cmd_addr  = dq_addr[head_dec] + {51'd0, head_done, 5'd0};

  // END REPORT
  // Ends are reported in packet order as soon as payload end and decision are
  // both known, ahead of the resolution, which may wait for command room.
  logic [5:0] end_seq;        // oldest packet whose end is not yet reported
  logic [2:0] end_slot;
  logic [3:0] end_dec;
  logic [5:0] end_started;
  logic [5:0] end_decided;
  logic       end_fire;
  logic       end_forward;
  logic       end_ok;

  assign end_slot    = end_seq[2:0];
  assign end_dec     = end_seq[3:0];
  assign end_started = start_seq - end_seq;
  assign end_decided = dec_seq - end_seq;
  assign end_fire    = end_started != '0 && end_decided != '0 && rq_ended[end_slot];
  assign end_forward = end_fire && !dq_drop[end_dec];
  assign end_ok      = !rq_err[end_slot] && rq_bytes[end_slot] == {1'b0, dq_len[end_dec]};

  always_ff @(posedge clk) begin
    if (rst) begin
      end_seq       <= '0;
      end_valid     <= 1'b0;
      bad_end_event <= 1'b0;
    end else begin
      end_seq       <= end_seq + {5'd0, end_fire};
      end_valid     <= end_forward;
      bad_end_event <= end_forward && !end_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (end_forward) begin
      end_id   <= dq_id[end_dec];
      end_good <= end_ok;
    end
  end

  // COUNTS AND POINTERS
  logic [3:0] rq_count_next;
  logic       s0_start;

  assign s0_start = s0_valid && s0_first;
  assign rq_count_next = rq_count + {3'd0, s0_start} - {3'd0, pop};
  assign dq_count_next = dq_count + {4'd0, dec_valid} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seq <= '0;
      dec_seq   <= '0;
      head_seq  <= '0;
      write_ptr <= '0;
      rq_count  <= '0;
      dq_count  <= '0;
      hdr_hold  <= 1'b1;
    end else begin
      start_seq <= start_seq + {5'd0, s0_start};
      dec_seq   <= dec_seq + {5'd0, dec_valid};
      head_seq  <= head_seq + {5'd0, pop};
      write_ptr <= write_ptr + {7'd0, s0_write};
      rq_count  <= rq_count_next;
      dq_count  <= dq_count_next;
      hdr_hold  <= (dq_count_next >= 5'(DEC_DEPTH - HOLD_MARGIN));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dec_valid && dq_count == 5'(DEC_DEPTH)));
    end
  end

  // PAYLOAD READY
  // The oldest occupied slot is the DMA read position while commands are
  // pending, else the resolve pointer. The beat in the port register and the
  // one that may be taken next cycle each need a slot; a beat that will not
  // be written is counted too, which keeps the decision lookup off this path.
  logic [7:0] free_ptr;
  logic [7:0] used_next;
  logic [8:0] free_next;
  logic       ring_ok;
  logic       range_ok;
  logic       in_packet_next;
  logic [3:0] rq_reserved;

  assign free_ptr = cmd_idle ? resolve_ptr : read_ptr;
  assign used_next = write_ptr + {7'd0, s0_valid} - free_ptr;
  assign free_next = 9'(RING_BEATS) - {1'b0, used_next};
  assign ring_ok = accept ? free_next >= 9'd2 : free_next >= 9'd1;
  assign rq_reserved = rq_count + {3'd0, s0_start} + {3'd0, accept && !in_packet};
  assign range_ok = rq_reserved < 4'(RANGE_DEPTH);
  assign in_packet_next = accept ? !pl_last : in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      pl_ready <= 1'b0;
    end else begin
      pl_ready <= ring_ok && (in_packet_next || range_ok) && !tail_wait;
    end
  end

endmodule
