// Line buffer: two line halves in ping-pong by line, freed block by block, and the scanout prefetch on clk_core.
module fbc_linebuf (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  // DECODER WRITES
  output logic                 lbw_block_ready,
  input  logic                 lbw_valid,
  input  logic [127:0]         lbw_data,
  input  logic                 lbw_block_end,
  input  logic                 lbw_line_last,
  // SCANOUT
  output logic                 px_out_avail,
  input  logic                 px_out_credit,
  output logic                 px_out_valid,
  output logic [255:0]         px_out_data,
  output logic                 empty,
  // LINE HALVES
  output logic [1:0]           line_en,
  output logic [1:0]           line_we,
  output logic [1:0][7:0]      line_addr,
  output logic [127:0]         line_wr_data,
  input  logic [1:0][127:0]    line_rd_data
);

  localparam int PREFETCH_WORDS = 10;
  localparam int PREFETCH_PAIRS = PREFETCH_WORDS / 2;
  localparam int QUEUE_WORDS    = 4;

  // READ SIDE STATE
  logic       credit_q;
  logic       rd_half_q;
  logic [7:0] rd_addr_q;                        // next word to read
  logic       rd_landing_q;                     // read data is on the macro output
  logic       landing_half_q;
  logic [3:0] prefetch_free_q;                  // words neither held nor in flight
  logic       rd_issue;
  logic       rd_last_word;
  logic       rd_finish;                        // last word of the half's line is read
  logic       block_in_q;                       // next word's block is whole in the macro
  logic       block_in_next;

  // LINE STATE
  logic [1:0] line_ready_q;                     // half holds a whole line not yet read out
  logic [3:0] last_block_q [2];
  logic       pending_q;                        // a newer whole line waits in the half being read
  logic [3:0] pending_last_q;
  logic [1:0] line_ready_next;

  // DECODER POSITION
  logic       wr_half_q;
  logic [3:0] wr_block_q;                       // block in progress or next to start
  logic       arrive_block_end;
  logic       arrive_line_end;
  logic       wr_half_next;
  logic [3:0] wr_block_next;

  assign arrive_block_end = lbw_valid && lbw_block_end;
  assign arrive_line_end  = arrive_block_end && lbw_line_last;

  always_comb begin
    wr_half_next  = wr_half_q;
    wr_block_next = wr_block_q;
    if (arrive_line_end) begin
      wr_half_next  = !wr_half_q;
      wr_block_next = 4'd0;
    end else if (arrive_block_end) begin
      wr_block_next = wr_block_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_half_q  <= 1'b0;
      wr_block_q <= 4'd0;
    end else begin
      wr_half_q  <= wr_half_next;
      wr_block_q <= wr_block_next;
    end
  end

  // BLOCK READY
  // Block j of the decoder's half is free once the older line there is read
  // out, or is being read and the read has passed block j. Blocks are counted
  // to 15, the specification's most for one slice in a line.
  logic block_free;

  assign block_free = !line_ready_q[wr_half_next]
                   || (rd_half_q == wr_half_next && rd_addr_q[7:4] > wr_block_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbw_block_ready <= 1'b0;
    end else begin
      lbw_block_ready <= block_free && wr_block_next != 4'd15;
    end
  end

  // WRITE QUEUE
  // Reads win a half, because the prefetch must keep up with one beat a
  // cycle. Four words cover the longest run of reads, 16, at one decoder
  // word every four cycles. The read takes at most the 16 words that a
  // block's eight beats free in the prefetch before the slice's next block
  // is pulled, at least 56 cycles later, after the other slices' blocks. A
  // read that stops at a block still being written goes on only after the
  // drain has written that block's last word.
  logic [128:0] queue_entry [QUEUE_WORDS];      // line end and word
  logic [1:0]   queue_wr_q;
  logic [1:0]   queue_rd_q;
  logic [2:0]   queue_count_q;
  logic [2:0]   queue_count_next;
  logic         queue_empty;                    // a register, because it selects 129 bits
  logic         drain_half_q;
  logic [7:0]   drain_addr_q;                   // macro address of the next word to write
  logic         read_here;
  logic         write_go;
  logic         write_line_end;
  logic         drain_line_end;
  logic         enqueue;
  logic         dequeue;

  assign read_here      = rd_issue && rd_half_q == drain_half_q;
  assign write_go       = (lbw_valid || !queue_empty) && !read_here;
  assign write_line_end = queue_empty ? arrive_line_end : queue_entry[queue_rd_q][128];
  assign drain_line_end = write_go && write_line_end;
  assign enqueue        = lbw_valid && (read_here || !queue_empty);
  assign dequeue        = !queue_empty && !read_here;

  assign queue_count_next = queue_count_q + {2'd0, enqueue} - {2'd0, dequeue};

  for (genvar e = 0; e < QUEUE_WORDS; e++) begin : g_queue
    logic         entry_clk;
    logic [128:0] entry_q;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enqueue && queue_wr_q == 2'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {arrive_line_end, lbw_data};
    end

    assign queue_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_q    <= 2'd0;
      queue_rd_q    <= 2'd0;
      queue_count_q <= 3'd0;
      queue_empty   <= 1'b1;
      drain_half_q  <= 1'b0;
      drain_addr_q  <= 8'd0;
    end else begin
      if (enqueue) begin
        queue_wr_q <= queue_wr_q + 2'd1;
      end
      if (dequeue) begin
        queue_rd_q <= queue_rd_q + 2'd1;
      end
      queue_count_q <= queue_count_next;
      queue_empty   <= queue_count_next == 3'd0;
      if (drain_line_end) begin
        drain_half_q <= !drain_half_q;
        drain_addr_q <= 8'd0;
      end else if (write_go) begin
        drain_addr_q <= drain_addr_q + 8'd1;
      end
    end
  end

  assign line_wr_data = queue_empty ? lbw_data : queue_entry[queue_rd_q][127:0];

  // CHECKS
  // The assertions start at the first reset, since the state before it is
  // arbitrary. The flag is read by them alone, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  a_queue_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    enqueue |-> queue_count_q != 3'(QUEUE_WORDS) || dequeue);

  // LINE HANDOVER
  // A half is handed to the read side when its last word is in the macro. A
  // line shorter than the older one in its half can be finished while that
  // one is still read, and it then waits as the pending line.
  always_comb begin
    line_ready_next = line_ready_q;
    if (rd_finish) begin
      line_ready_next[rd_half_q] = pending_q;
    end
    if (drain_line_end) begin
      line_ready_next[drain_half_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready_q <= 2'b00;
      pending_q    <= 1'b0;
    end else begin
      line_ready_q <= line_ready_next;
      if (drain_line_end && line_ready_q[drain_half_q]) begin
        pending_q <= 1'b1;
      end else if (rd_finish) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_line_end && line_ready_q[drain_half_q]) begin
      pending_last_q <= drain_addr_q[7:4];
    end
    if (drain_line_end && !line_ready_q[drain_half_q]) begin
      last_block_q[drain_half_q] <= drain_addr_q[7:4];
    end
    if (rd_finish && pending_q) begin
      last_block_q[rd_half_q] <= pending_last_q;
    end
  end

  // READ SIDE
  // The read enters a block only once the block's last word is in the macro,
  // with its line handed over or with the drain past it. While the read half's
  // line is not handed over, the drain is writing that same line there, so
  // their block numbers compare. block_in_q sees the drain a cycle late, which
  // can only hold a read back. A line's last block is whole only at the
  // handover, which also gives the half's last block, so rd_finish needs
  // line_ready_q.
  //
  // Once the announced block's last six words are read, the read only fills
  // the FIFO ahead, and it gives its half to a queued write. Otherwise, with
  // so_ stalled, a decoder writing the line that is being read out waits
  // behind the read and misses the decode-latency bound.
  logic [2:0] owed_q;                           // reads the announced block still needs
  logic       yield_write;

  assign yield_write  = owed_q == 3'd0 && !queue_empty && rd_half_q == drain_half_q;
  assign rd_issue     = (line_ready_q[rd_half_q] || block_in_q) && (prefetch_free_q != 4'd0 || credit_q)
                        && !yield_write;
  assign rd_last_word = rd_addr_q == {last_block_q[rd_half_q], 4'hf};
  assign rd_finish    = rd_issue && line_ready_q[rd_half_q] && rd_last_word;

  // NEXT BLOCK FLAG
  // The three cases are compared from registers and the read only selects
  // one, which keeps the flag's path short.
  logic same_half;
  logic this_block_in;
  logic next_block_in;
  logic other_half_in;

  assign same_half     = drain_half_q == rd_half_q;
  assign this_block_in = same_half && drain_addr_q[7:4] > rd_addr_q[7:4];
  assign next_block_in = same_half && {1'b0, drain_addr_q[7:4]} > {1'b0, rd_addr_q[7:4]} + 5'd1;
  assign other_half_in = !same_half && drain_addr_q[7:4] != 4'd0;

  always_comb begin
    if (rd_finish) begin
      block_in_next = other_half_in;
    end else if (rd_issue && rd_addr_q[3:0] == 4'hf) begin
      block_in_next = next_block_in;
    end else begin
      block_in_next = this_block_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q        <= 1'b0;
      rd_half_q       <= 1'b0;
      rd_addr_q       <= 8'd0;
      block_in_q      <= 1'b0;
      rd_landing_q    <= 1'b0;
      prefetch_free_q <= 4'(PREFETCH_WORDS);
    end else begin
      credit_q        <= px_out_credit;
      block_in_q      <= block_in_next;
      rd_landing_q    <= rd_issue;
      prefetch_free_q <= prefetch_free_q + {2'b00, credit_q, 1'b0} - {3'b000, rd_issue};
      if (rd_finish) begin
        rd_half_q <= !rd_half_q;
        rd_addr_q <= 8'd0;
      end else if (rd_issue) begin
        rd_addr_q <= rd_addr_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_half_q <= rd_half_q;
  end

  // LINE HALF PORTS
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic read_on;

    assign read_on      = rd_issue && rd_half_q == 1'(h);
    assign line_we[h]   = write_go && drain_half_q == 1'(h);
    assign line_en[h]   = read_on || line_we[h];
    assign line_addr[h] = read_on ? rd_addr_q : drain_addr_q;
  end

  // PREFETCH FIFO
  logic [1:0][127:0] prefetch [PREFETCH_PAIRS];
  logic [3:0]        prefetch_wr_q;
  logic [2:0]        prefetch_rd_q;            // pair of words for the next beat

  for (genvar i = 0; i < PREFETCH_WORDS; i++) begin : g_prefetch
    logic         word_clk;
    logic [127:0] word_q;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_landing_q && prefetch_wr_q == 4'(i)),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= line_rd_data[landing_half_q];
    end

    assign prefetch[i/2][i%2] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_wr_q <= 4'd0;
      prefetch_rd_q <= 3'd0;
    end else begin
      if (rd_landing_q) begin
        prefetch_wr_q <= prefetch_wr_q == 4'(PREFETCH_WORDS - 1) ? 4'd0 : prefetch_wr_q + 4'd1;
      end
      if (credit_q) begin
        prefetch_rd_q <= prefetch_rd_q == 3'(PREFETCH_PAIRS - 1) ? 3'd0 : prefetch_rd_q + 3'd1;
      end
    end
  end

  // BLOCK ANNOUNCE
  // A block is announced once the FIFO is full of its words, because ten words
  // and one word a cycle from the macro cover eight beats in eight cycles.
  // The previous block's last beat empties the FIFO of that block's words,
  // and a full FIFO stops the read inside the block. The read entered the
  // block only when all of it was in the macro, so its other six words never
  // wait for the decoder.
  logic       announced_q;
  logic [2:0] beat_q;
  logic       announce;
  logic       last_beat;

  assign announce  = !announced_q && prefetch_free_q == 4'd0 && !rd_landing_q;
  assign last_beat = credit_q && beat_q == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced_q  <= 1'b0;
      owed_q       <= 3'd0;
      beat_q       <= 3'd0;
      px_out_avail <= 1'b0;
      px_out_valid <= 1'b0;
    end else begin
      px_out_avail <= announce;
      px_out_valid <= credit_q;
      if (announce) begin
        announced_q <= 1'b1;
      end else if (last_beat) begin
        announced_q <= 1'b0;
      end
      if (announce) begin
        owed_q <= 3'd6;
      end else if (rd_issue && owed_q != 3'd0) begin
        owed_q <= owed_q - 3'd1;
      end
      if (credit_q) begin
        beat_q <= beat_q + 3'd1;
      end
    end
  end

  logic out_clk;

  fbc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (credit_q),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    px_out_data <= prefetch[prefetch_rd_q];
  end

  // EMPTY
  // The queue empty at a line start means no word of a line is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= line_ready_q == 2'b00 && queue_empty && drain_addr_q == 8'd0
            && prefetch_free_q == 4'(PREFETCH_WORDS) && !lbw_valid;
    end
  end

endmodule
