// Line buffer: two line halves in ping-pong and the scanout prefetch on clk_core.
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

  // WRITE SIDE
  logic       wr_half_q;
  logic [3:0] wr_block_q;                       // blocks finished in the current line
  logic [3:0] wr_word_q;
  logic [1:0] full_q;                           // half holds a finished line
  logic [3:0] last_block_q [2];
  logic       handover;
  logic       release_half;
  logic       rd_half_q;
  logic       wr_half_next;
  logic [3:0] wr_block_next;
  logic [1:0] full_next;

  assign handover = lbw_valid && lbw_block_end && lbw_line_last;

  always_comb begin
    wr_half_next  = wr_half_q;
    wr_block_next = wr_block_q;
    full_next     = full_q;
    if (handover) begin
      wr_half_next         = !wr_half_q;
      wr_block_next        = 4'd0;
      full_next[wr_half_q] = 1'b1;
    end else if (lbw_valid && lbw_block_end) begin
      wr_block_next = wr_block_q + 4'd1;
    end
    if (release_half) begin
      full_next[rd_half_q] = 1'b0;
    end
  end

  // Blocks are counted to 15, the specification's most for one slice in a line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_half_q       <= 1'b0;
      wr_block_q      <= 4'd0;
      wr_word_q       <= 4'd0;
      full_q          <= 2'b00;
      lbw_block_ready <= 1'b0;
      empty           <= 1'b1;
    end else begin
      wr_half_q       <= wr_half_next;
      wr_block_q      <= wr_block_next;
      full_q          <= full_next;
      lbw_block_ready <= !full_next[wr_half_next] && wr_block_next != 4'd15;
      empty           <= full_q == 2'b00 && wr_block_q == 4'd0 && wr_word_q == 4'd0;
      if (lbw_valid) begin
        wr_word_q <= lbw_block_end ? 4'd0 : wr_word_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      last_block_q[wr_half_q] <= wr_block_q;
    end
  end

  // READ SIDE
  logic       credit_q;
  logic [7:0] rd_addr_q;                        // next word to read
  logic       rd_done_q;                        // every word of the half is read
  logic       rd_landing_q;                     // read data is on the macro output
  logic [3:0] prefetch_free_q;                  // words neither held nor in flight
  logic       rd_issue;
  logic       rd_last_word;

  assign rd_issue     = full_q[rd_half_q] && !rd_done_q && (prefetch_free_q != 4'd0 || credit_q);
  assign rd_last_word = rd_addr_q == {last_block_q[rd_half_q], 4'hf};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q        <= 1'b0;
      rd_addr_q       <= 8'd0;
      rd_done_q       <= 1'b0;
      rd_landing_q    <= 1'b0;
      prefetch_free_q <= 4'(PREFETCH_WORDS);
    end else begin
      credit_q        <= px_out_credit;
      rd_landing_q    <= rd_issue;
      prefetch_free_q <= prefetch_free_q + {2'b00, credit_q, 1'b0} - {3'b000, rd_issue};
      if (release_half) begin
        rd_addr_q <= 8'd0;
        rd_done_q <= 1'b0;
      end else if (rd_issue) begin
        rd_addr_q <= rd_addr_q + 8'd1;
        rd_done_q <= rd_last_word;
      end
    end
  end

  // LINE HALF PORTS
  // A full half is only read and an empty one only written, so the two sides never meet on one macro.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign line_en[h]   = (lbw_valid && wr_half_q == 1'(h)) || (rd_issue && rd_half_q == 1'(h));
    assign line_we[h]   = lbw_valid && wr_half_q == 1'(h);
    assign line_addr[h] = full_q[h] ? rd_addr_q : {wr_block_q, wr_word_q};
  end

  assign line_wr_data = lbw_data;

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
      word_q <= line_rd_data[rd_half_q];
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
  logic       announced_q;
  logic [2:0] beat_q;
  logic [3:0] send_block_q;
  logic       announce;
  logic       last_beat;

  // A block is announced once the FIFO is full of its words, because ten words
  // and one word a cycle from the macro cover eight beats in eight cycles.
  assign announce     = full_q[rd_half_q] && !announced_q && prefetch_free_q == 4'd0 && !rd_landing_q;
  assign last_beat    = credit_q && beat_q == 3'd7;
  assign release_half = last_beat && send_block_q == last_block_q[rd_half_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_half_q    <= 1'b0;
      announced_q  <= 1'b0;
      beat_q       <= 3'd0;
      send_block_q <= 4'd0;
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
      if (credit_q) begin
        beat_q <= beat_q + 3'd1;
      end
      if (release_half) begin
        rd_half_q    <= !rd_half_q;
        send_block_q <= 4'd0;
      end else if (last_beat) begin
        send_block_q <= send_block_q + 4'd1;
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

endmodule
