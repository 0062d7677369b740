// Response generator: ACK, restart and pull queues, fixed-priority arbiter, 128-bit output register.
module tme_rsp (
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst,
  // ACK FROM COMPLETIONS
  input  logic         ackc_valid,
  output logic         ackc_ready,
  input  logic [15:0]  ackc_src,
  input  logic [6:0]   ackc_msg,
  input  logic [3:0]   ackc_gen,
  input  logic [7:0]   ackc_psn,
  input  logic [20:0]  ackc_count,
  // ACK AGAIN FROM DECISIONS
  input  logic         ackd_valid,
  output logic         ackd_ready,
  input  logic [15:0]  ackd_src,
  input  logic [6:0]   ackd_msg,
  input  logic [3:0]   ackd_gen,
  input  logic [7:0]   ackd_psn,
  input  logic [20:0]  ackd_count,
  // RESTART
  input  logic         rst_valid,
  output logic         rst_ready,
  input  logic         rst_retry,
  input  logic [15:0]  rst_src,
  input  logic [6:0]   rst_msg,
  input  logic [3:0]   rst_gen,
  // PULL
  input  logic         pull_valid,
  output logic         pull_ready,
  input  logic [15:0]  pull_src,
  input  logic [6:0]   pull_msg,
  input  logic [3:0]   pull_gen,
  input  logic [20:0]  pull_mlen,
  input  logic [63:0]  pull_tag,
  // RESPONSE PORT
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  // EVENT
  output logic         ack_sent_event
);

  localparam int ACK_DEPTH     = 8;
  localparam int RESTART_DEPTH = 4;
  localparam int PULL_DEPTH    = 4;
  localparam int ACK_BITS      = 56;
  localparam int RESTART_BITS  = 28;
  localparam int PULL_BITS     = 112;

  localparam logic [3:0] KIND_ACK           = 4'd1;
  localparam logic [3:0] KIND_RESTART_WAIT  = 4'd2;
  localparam logic [3:0] KIND_RESTART_RETRY = 4'd3;
  localparam logic [3:0] KIND_PULL          = 4'd4;

  // ACK QUEUE (two pushes a cycle, repeated ACK first)
  // A completion ACK that must leave ahead of a repeated ACK is taken before
  // that header leaves C3 (tme_resume holds the header), so one of the same
  // cycle is the younger of the two or within 8 cycles of it (REQ-RP-01).
  logic [ACK_BITS-1:0] ack_entry [ACK_DEPTH];
  logic [2:0]          ack_head;
  logic [2:0]          ack_tail;
  logic [3:0]          ack_count;
  logic [3:0]          ack_count_next;
  logic                ackc_push;
  logic                ackd_push;
  logic                ack_pop;
  logic [2:0]          ackc_slot;
  logic [1:0]          ack_pushes;

  assign ackc_push = ackc_valid && ackc_ready;
  assign ackd_push = ackd_valid && ackd_ready;
  assign ackc_slot = ackd_push ? ack_tail + 3'd1 : ack_tail;
  assign ack_pushes = {1'b0, ackc_push} + {1'b0, ackd_push};
  assign ack_count_next = ack_count + {2'b00, ack_pushes} - {3'b000, ack_pop};

  always_ff @(posedge clk) begin
    if (ackd_push) begin
      ack_entry[ack_tail] <= {ackd_count, ackd_psn, ackd_src, ackd_msg, ackd_gen};
    end
    if (ackc_push) begin
      ack_entry[ackc_slot] <= {ackc_count, ackc_psn, ackc_src, ackc_msg, ackc_gen};
    end
  end

  // Ready leaves room for both producers of the same cycle, and is the same
  // for both, so a completion ACK never passes a waiting repeated ACK
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_head   <= '0;
      ack_tail   <= '0;
      ack_count  <= '0;
      ackc_ready <= 1'b0;
      ackd_ready <= 1'b0;
    end else begin
      ack_head   <= ack_head + {2'b00, ack_pop};
      ack_tail   <= ack_tail + {1'b0, ack_pushes};
      ack_count  <= ack_count_next;
      ackc_ready <= (ack_count_next <= 4'(ACK_DEPTH - 2));
      ackd_ready <= (ack_count_next <= 4'(ACK_DEPTH - 2));
    end
  end

  // RESTART QUEUE
  logic [RESTART_BITS-1:0] restart_entry [RESTART_DEPTH];
  logic [1:0]              restart_head;
  logic [1:0]              restart_tail;
  logic [2:0]              restart_count;
  logic [2:0]              restart_count_next;
  logic                    restart_push;
  logic                    restart_pop;

  assign restart_push = rst_valid && rst_ready;
  assign restart_count_next = restart_count + {2'b00, restart_push} - {2'b00, restart_pop};

  always_ff @(posedge clk) begin
    if (restart_push) begin
      restart_entry[restart_tail] <= {rst_retry, rst_src, rst_msg, rst_gen};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_head  <= '0;
      restart_tail  <= '0;
      restart_count <= '0;
      rst_ready     <= 1'b0;
    end else begin
      restart_head  <= restart_head + {1'b0, restart_pop};
      restart_tail  <= restart_tail + {1'b0, restart_push};
      restart_count <= restart_count_next;
      rst_ready     <= (restart_count_next < 3'(RESTART_DEPTH));
    end
  end

  // PULL QUEUE
  logic [PULL_BITS-1:0] pull_entry [PULL_DEPTH];
  logic [1:0]           pull_head;
  logic [1:0]           pull_tail;
  logic [2:0]           pull_count;
  logic [2:0]           pull_count_next;
  logic                 pull_push;
  logic                 pull_pop;

  assign pull_push = pull_valid && pull_ready;
  assign pull_count_next = pull_count + {2'b00, pull_push} - {2'b00, pull_pop};

  always_ff @(posedge clk) begin
    if (pull_push) begin
      pull_entry[pull_tail] <= {pull_tag, pull_mlen, pull_src, pull_msg, pull_gen};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_head  <= '0;
      pull_tail  <= '0;
      pull_count <= '0;
      pull_ready <= 1'b0;
    end else begin
      pull_head  <= pull_head + {1'b0, pull_pop};
      pull_tail  <= pull_tail + {1'b0, pull_push};
      pull_count <= pull_count_next;
      pull_ready <= (pull_count_next < 3'(PULL_DEPTH));
    end
  end

  // ARBITER: ACK, then PULL, then restarts
  logic                    load;
  logic                    ack_waiting;
  logic                    pull_waiting;
  logic                    restart_waiting;
  logic [ACK_BITS-1:0]     ack_head_entry;
  logic [RESTART_BITS-1:0] restart_head_entry;
  logic [PULL_BITS-1:0]    pull_head_entry;
  logic [127:0]            ack_word;
  logic [127:0]            restart_word;
  logic [127:0]            pull_word;
  logic [127:0]            next_word;

  assign ack_waiting     = ack_count != '0;
  assign pull_waiting    = pull_count != '0;
  assign restart_waiting = restart_count != '0;
  assign load = (!rsp_valid || rsp_ready) && (ack_waiting || pull_waiting || restart_waiting);
  assign ack_pop     = load && ack_waiting;
  assign pull_pop    = load && !ack_waiting && pull_waiting;
  assign restart_pop = load && !ack_waiting && !pull_waiting;

  assign ack_head_entry     = ack_entry[ack_head];
  assign restart_head_entry = restart_entry[restart_head];
  assign pull_head_entry    = pull_entry[pull_head];

  // Word layout: tag, 3 reserved, count, psn, src, reserved, msg, gen, kind
  assign ack_word = {64'd0, 3'd0, ack_head_entry[55:35], ack_head_entry[34:27],
                     ack_head_entry[26:11], 1'b0, ack_head_entry[10:4], ack_head_entry[3:0],
                     KIND_ACK};
  assign restart_word = {64'd0, 3'd0, 21'd0, 8'd0,
                         restart_head_entry[26:11], 1'b0, restart_head_entry[10:4],
                         restart_head_entry[3:0],
                         restart_head_entry[27] ? KIND_RESTART_RETRY : KIND_RESTART_WAIT};
  assign pull_word = {pull_head_entry[111:48], 3'd0, pull_head_entry[47:27], 8'd0,
                      pull_head_entry[26:11], 1'b0, pull_head_entry[10:4], pull_head_entry[3:0],
                      KIND_PULL};

  always_comb begin
    if (ack_waiting) begin
      next_word = ack_word;
    end else if (pull_waiting) begin
      next_word = pull_word;
    end else begin
      next_word = restart_word;
    end
  end

  // OUTPUT REGISTER
  // A plain enable: a clock gate would take its enable from rsp_ready within
  // the cycle, which the simulator does not order behind the gated clock.
  always_ff @(posedge clk) begin
    if (load) begin
      rsp_data <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid      <= 1'b0;
      ack_sent_event <= 1'b0;
    end else begin
      rsp_valid      <= load || (rsp_valid && !rsp_ready);
      ack_sent_event <= rsp_valid && rsp_ready && rsp_data[3:0] == KIND_ACK;
    end
  end

endmodule
