// DMA output: command queue, ring read with the next address, host addresses, AXI4-Stream register.
module tme_dma_out (
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst,
  // COMMANDS FROM STAGING
  input  logic         cmd_valid,     // only while cmd_room
  input  logic [7:0]   cmd_start,     // ring slot of the first beat, with wrap bit
  input  logic [3:0]   cmd_beats,     // 1 to 8
  input  logic [5:0]   cmd_bytes,     // bytes of the last beat, 1 to 32
  input  logic [63:0]  cmd_addr,      // host address of the first beat
  output logic         cmd_room,      // a push is taken next cycle
  output logic         cmd_idle,      // no command queued or being read
  output logic [7:0]   read_ptr,      // oldest unread ring slot while not cmd_idle
  // RING READ PORT
  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [255:0] rd_data,       // holds while rd_en is low
  // DMA PORT
  output logic         dma_tvalid,
  input  logic         dma_tready,
  output logic [255:0] dma_tdata,
  output logic [31:0]  dma_tkeep,
  output logic         dma_tlast,
  output logic [63:0]  dma_tuser,
  // EVENT
  output logic         beat_event
);

  localparam int QUEUE_DEPTH  = 16;
  localparam int CMD_BITS     = 82;
  localparam int BEAT_BYTES   = 32;
  localparam logic [5:0] FULL_BEAT = 6'd32;

  // COMMAND QUEUE
  logic [CMD_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [3:0]          queue_head;
  logic [3:0]          queue_tail;
  logic [4:0]          queue_count;
  logic [4:0]          queue_count_next;
  logic                queue_pop;
  logic [CMD_BITS-1:0] head_entry;

  assign queue_count_next = queue_count + {4'd0, cmd_valid} - {4'd0, queue_pop};
  assign head_entry = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      queue_entry[queue_tail] <= {cmd_start, cmd_beats, cmd_bytes, cmd_addr};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      cmd_room    <= 1'b0;
    end else begin
      queue_head  <= queue_head + {3'd0, queue_pop};
      queue_tail  <= queue_tail + {3'd0, cmd_valid};
      queue_count <= queue_count_next;
      cmd_room    <= (queue_count_next < 5'(QUEUE_DEPTH));
    end
  end

  // PIPELINE CONTROL
  // Stage A is the macro output itself, which holds until the next read; stage
  // B is the output register. A read is issued with the next address in the
  // cycle that A moves on, so beats leave back to back.
  logic        cur_valid;
  logic [7:0]  cur_ptr;
  logic [3:0]  cur_left;
  logic [5:0]  cur_bytes;
  logic [63:0] cur_addr;
  logic        a_valid;
  logic        a_last;
  logic [5:0]  a_bytes;
  logic [63:0] a_addr;
  logic        take_b;
  logic        move_a;
  logic        read;
  logic        cur_done;
  logic        load_cur;

  assign take_b   = !dma_tvalid || dma_tready;
  assign move_a   = a_valid && take_b;
  assign read     = cur_valid && (!a_valid || take_b);
  assign cur_done = read && cur_left == 4'd1;
  assign load_cur = (!cur_valid || cur_done) && queue_count != '0;
  assign queue_pop = load_cur;

  assign rd_en   = read;
  assign rd_addr = cur_ptr[6:0];

  assign cmd_idle = !cur_valid && queue_count == '0;
  assign read_ptr = cur_valid ? cur_ptr : head_entry[81:74];

  // CURRENT COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (load_cur) begin
      cur_valid <= 1'b1;
    end else if (cur_done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_cur) begin
      cur_ptr   <= head_entry[81:74];
      cur_left  <= head_entry[73:70];
      cur_bytes <= head_entry[69:64];
      cur_addr  <= head_entry[63:0];
    end else if (read) begin
      cur_ptr   <= cur_ptr + 8'd1;
      cur_left  <= cur_left - 4'd1;
      cur_addr  <= cur_addr + 64'(BEAT_BYTES);
    end
  end

  // STAGE A
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (read) begin
      a_valid <= 1'b1;
    end else if (move_a) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      a_last  <= cur_done;
      a_bytes <= cur_done ? cur_bytes : FULL_BEAT;
      a_addr  <= cur_addr;
    end
  end

  // OUTPUT REGISTER
  // A plain enable rather than a clock gate: the enable follows dma_tready
  // within the cycle, and the simulator does not order a gated clock behind
  // an input that changes on the same edge.
  logic [31:0] keep;

  // Keep bits 0 to n-1 of the last beat, all 32 otherwise
  assign keep = a_bytes[5] ? '1 : (32'd1 << a_bytes[4:0]) - 32'd1;

  always_ff @(posedge clk) begin
    if (move_a) begin
      dma_tdata <= rd_data;
      dma_tkeep <= keep;
      dma_tuser <= a_addr;
    end
  end

  // Control output, so it is reset like dma_tvalid
  always_ff @(posedge clk) begin
    if (rst) begin
      dma_tlast <= 1'b0;
    end else if (move_a) begin
      dma_tlast <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_tvalid <= 1'b0;
      beat_event <= 1'b0;
    end else begin
      dma_tvalid <= move_a || (dma_tvalid && !dma_tready);
      beat_event <= dma_tvalid && dma_tready;
    end
  end

endmodule
