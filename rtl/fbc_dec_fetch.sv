// Staging reads for the four decode loops, one word a cycle to the emptiest channel.
module fbc_dec_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [23:0]     written_gray,    // clk_noc word counts, 6-bit Gray per channel
  input  logic            block_end,
  // BLOCK IN DECODE AND THE ONE AFTER
  input  logic            cur_valid,
  input  logic [1:0]      cur_slot,
  input  logic [3:0][3:0] cur_words,
  input  logic [3:0][2:0] cur_last,
  input  logic [3:0]      cur_second,
  input  logic            nxt_valid,
  input  logic [1:0]      nxt_slot,
  input  logic [3:0][3:0] nxt_words,
  input  logic [3:0][2:0] nxt_last,
  input  logic            last_symbol,
  // LOOP BUFFERS
  input  logic [3:0][7:0] level,
  input  logic [3:0]      full,
  input  logic [3:0][1:0] wr_slot,
  input  logic [3:0]      end_write,
  input  logic [3:0][1:0] end_slot,
  input  logic [3:0]      wr_behind,
  input  logic [3:0]      wr_waiting,
  output logic [3:0]      first_fill,
  output logic [3:0]      first_held,      // word 0 of the next block is held in its loop
  output logic [3:0]      first_load,
  output logic [3:0]      reserve,
  output logic [3:0]      reserve_next,
  output logic [3:0]      fill_write,
  output logic [3:0]      fill_ready,
  output logic [1:0]      fill_slot,
  output logic [63:0]     fill_data,
  // STAGING READ
  output logic            stg_rd_en,
  output logic [6:0]      stg_rd_addr,
  input  logic [63:0]     stg_rd_data
);

  // FETCH CURSORS
  logic [5:0] fetch_index [4];                 // words of the channel passed since reset
  logic [3:0] fetch_word [4];                  // next word of the block being fetched
  logic [3:0] fetch_next;                      // cursor is on the block after the one in decode
  logic [3:0] request;
  logic [3:0] grant;
  logic [3:0] move;
  logic [3:0] first_request;
  logic [3:0] first_grant;
  logic [3:0] first_taken;                     // word 0 of the new block is in its loop at the block end
  logic [3:0] second_request;
  logic [3:0] second_grant;
  logic       ended;

  for (genvar c = 0; c < 4; c++) begin : g_cursor
    logic [5:0] written_sync;
    logic [5:0] written_last;                  // synchronized count of the cycle before
    logic [5:0] written_count;
    logic [5:0] lead;
    logic [5:0] lead_next;
    logic       lead_positive;
    logic       lead_zero;
    logic       present;
    logic       block_valid;
    logic [3:0] block_words;
    logic [5:0] cur_skip;
    logic [5:0] cur_beat_words;
    logic [5:0] first_lead;
    logic       first_present;
    logic       second_present;
    logic       at_first;
    logic       unread;
    logic [1:0] taken;
    logic [5:0] index_step;
    logic [3:0] word_next;
    logic       next_next;

    fbc_sync #(.WIDTH(6)) u_written_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (written_gray[6*c +: 6]),
      .sync_out (written_sync)
    );

    for (genvar b = 0; b < 6; b++) begin : g_binary
      assign written_count[b] = ^written_sync[5:b];
    end

    // A word is present when the count leads the cursor by 1 to 32, the
    // most that four slots hold. The lead is registered, and a word that was
    // next in line is taken as soon as the count moves, to keep the Gray
    // conversion and the subtraction off the read address path.
    assign present = lead_positive || (lead_zero && written_sync != written_last);

    assign block_valid    = fetch_next[c] ? nxt_valid : cur_valid;
    assign block_words    = fetch_next[c] ? nxt_words[c] : cur_words[c];
    assign cur_beat_words = cur_second[c] ? 6'd8 : 6'd4;
    assign cur_skip       = cur_beat_words - {2'd0, fetch_word[c]};

    assign lead       = written_count - fetch_index[c];
    assign first_lead = fetch_next[c] ? lead : lead - cur_skip;

    // Word 0 of the block after the one in decode is read ahead and held in
    // the loop, so that the block can start however many slots its
    // predecessor still holds. On the last symbol a full buffer also reads its
    // next word of that block into a slot that the block end frees, and keeps
    // it only if the block ends in that cycle. A word of the block in decode
    // would then land behind the pointer, where nothing reads it, so it is not
    // asked for.
    assign at_first = fetch_word[c] == 4'd0 && first_held[c];
    assign unread   = last_symbol && !fetch_next[c] && wr_behind[c];

    assign request[c]        = block_valid && fetch_word[c] != block_words && present && !full[c] && !at_first && !unread;
    assign first_request[c]  = nxt_valid && !first_held[c] && first_present && !ended &&
                               (!fetch_next[c] || (fetch_word[c] == 4'd0 && full[c]));
    assign second_request[c] = last_symbol && nxt_valid &&
                               (first_held[c] ? end_write[c] && second_present && nxt_words[c] != 4'd1 :
                                fetch_next[c] && fetch_word[c] != 4'd0 && fetch_word[c] != nxt_words[c] && present &&
                                full[c] && !wr_waiting[c]);
    assign first_load[c]     = at_first && !full[c] && !last_symbol;
    assign first_taken[c]    = block_end && ((first_held[c] && end_write[c]) || first_grant[c]);
    assign move[c]           = !fetch_next[c] && cur_valid && fetch_word[c] == cur_words[c];
    assign taken             = {1'b0, first_taken[c]} + {1'b0, block_end && second_grant[c]};

    always_comb begin
      if (block_end && !fetch_next[c]) begin
        index_step = cur_skip + {4'd0, taken};
        word_next  = {2'd0, taken};
        next_next  = 1'b0;
      end else if (grant[c]) begin
        index_step = 6'd1;
        word_next  = fetch_word[c] + 4'd1;
        next_next  = fetch_next[c] && !block_end;
      end else if (block_end) begin
        index_step = {4'd0, taken};
        word_next  = fetch_word[c] + {2'd0, taken};
        next_next  = 1'b0;
      end else if (first_load[c]) begin
        index_step = 6'd1;
        word_next  = 4'd1;
        next_next  = fetch_next[c];
      end else if (move[c]) begin
        index_step = cur_skip;
        word_next  = 4'd0;
        next_next  = 1'b1;
      end else begin
        index_step = 6'd0;
        word_next  = fetch_word[c];
        next_next  = fetch_next[c];
      end
    end

    assign lead_next = lead - index_step;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_last   <= 6'd0;
        lead_positive  <= 1'b0;
        lead_zero      <= 1'b1;
        first_present  <= 1'b0;
        second_present <= 1'b0;
      end else begin
        written_last   <= written_sync;
        lead_positive  <= lead_next != 6'd0 && (!lead_next[5] || lead_next[4:0] == 5'd0);
        lead_zero      <= lead_next == 6'd0;
        first_present  <= first_lead != 6'd0 && (!first_lead[5] || first_lead[4:0] == 5'd0);
        second_present <= first_lead > 6'd1 && (!first_lead[5] || first_lead[4:0] == 5'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_index[c] <= 6'd0;
        fetch_word[c]  <= 4'd0;
        fetch_next[c]  <= 1'b0;
        first_held[c]  <= 1'b0;
      end else begin
        fetch_index[c] <= fetch_index[c] + index_step;
        fetch_word[c]  <= word_next;
        fetch_next[c]  <= next_next;
        if (first_grant[c] && !block_end) begin
          first_held[c] <= 1'b1;
        end else if (first_load[c] || (block_end && end_write[c])) begin
          first_held[c] <= 1'b0;
        end
      end
    end
  end

  // first_present is one cycle late, and after a block end it still
  // describes the block that has just entered decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b0;
    end else begin
      ended <= block_end;
    end
  end

  // ARBITRATION
  logic [1:0] skipped [4];                     // grants to other channels while this one asked
  logic [1:0] rotate;                          // round-robin start for equal levels
  logic [3:0] ahead [4];                       // ahead[c][d]: c wins over d

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        if (c == d) begin
          ahead[c][d] = 1'b1;
        end else if ((skipped[c] == 2'd3) != (skipped[d] == 2'd3)) begin
          ahead[c][d] = skipped[c] == 2'd3;
        end else if (level[c] != level[d]) begin
          ahead[c][d] = level[c] < level[d];
        end else begin
          ahead[c][d] = 2'(c) - rotate < 2'(d) - rotate;
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_grant
    assign grant[c] = request[c] && &(ahead[c] | ~request);
  end

  // Reads ahead go only to cycles that no buffer asks for.
  always_comb begin
    first_grant  = 4'd0;
    second_grant = 4'd0;
    for (int c = 3; c >= 0; c--) begin
      if (first_request[c] && request == 4'd0) begin
        first_grant = 4'b0001 << c;
      end
      if (second_request[c] && request == 4'd0 && first_request == 4'd0) begin
        second_grant = 4'b0001 << c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 2'd0;
      for (int c = 0; c < 4; c++) begin
        skipped[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (grant[c]) begin
          rotate     <= 2'(c + 1);
          skipped[c] <= 2'd0;
        end else if (request[c] && skipped[c] != 2'd3) begin
          skipped[c] <= skipped[c] + 2'd1;
        end else if (!request[c]) begin
          skipped[c] <= 2'd0;
        end
      end
    end
  end

  // READ REQUEST
  // The staging address leaves the arbitration without a register, so that
  // a word is read in the cycle after its count arrives.
  logic [1:0] grant_slot;
  logic [1:0] grant_channel;
  logic       grant_next;
  logic       grant_last;
  logic [2:0] grant_bytes;
  logic       grant_first;

  always_comb begin
    stg_rd_addr   = 7'd0;
    grant_slot    = 2'd0;
    grant_channel = 2'd0;
    grant_next    = 1'b0;
    grant_last    = 1'b0;
    grant_bytes   = 3'd0;
    for (int c = 0; c < 4; c++) begin
      stg_rd_addr   = stg_rd_addr | ({7{grant[c]}} & {fetch_next[c] ? nxt_slot : cur_slot, 2'(c), fetch_word[c][2:0]})
                                  | ({7{first_grant[c]}} & {nxt_slot, 2'(c), 3'd0})
                                  | ({7{second_grant[c]}} & {nxt_slot, 2'(c), first_held[c] ? 3'd1 : fetch_word[c][2:0]});
      grant_slot    = grant_slot | ({2{grant[c] || first_grant[c] || (second_grant[c] && !first_held[c])}} & wr_slot[c])
                                 | ({2{second_grant[c] && first_held[c]}} & end_slot[c]);
      grant_channel = grant_channel | ({2{grant[c] || first_grant[c] || second_grant[c]}} & 2'(c));
      grant_next    = grant_next | (grant[c] && fetch_next[c]);
      grant_last    = grant_last | (grant[c] && fetch_word[c] + 4'd1 == (fetch_next[c] ? nxt_words[c] : cur_words[c]))
                                 | (first_grant[c] && nxt_words[c] == 4'd1)
                                 | (second_grant[c] && (first_held[c] ? 4'd2 : fetch_word[c] + 4'd1) == nxt_words[c]);
      grant_bytes   = grant_bytes | ({3{grant[c]}} & (fetch_next[c] ? nxt_last[c] : cur_last[c]))
                                  | ({3{first_grant[c] || second_grant[c]}} & nxt_last[c]);
    end
  end

  assign grant_first = |first_grant && !block_end;
  assign stg_rd_en   = |request || |first_request || |second_request;

  // A grant for the block that ends in the same cycle is dropped here and
  // takes no slot. A read ahead granted then belongs to the new block in
  // decode and takes a slot. A read on the last symbol is kept only then.
  assign reserve      = (grant & ~({4{block_end}} & ~fetch_next)) | ((first_grant | second_grant) & {4{block_end}});
  assign reserve_next = fetch_next;

  // READ DATA STAGE
  logic       data_valid;
  logic       data_first;
  logic [1:0] data_channel;
  logic       data_next;
  logic       data_last;
  logic [2:0] data_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
    end else begin
      data_valid <= |reserve || grant_first;
      data_first <= grant_first;
    end
  end

  always_ff @(posedge clk) begin
    data_channel <= grant_channel;
    fill_slot    <= grant_slot;
    data_next    <= grant_next && !block_end;
    data_last    <= grant_last;
    data_bytes   <= grant_bytes;
  end

  // CHECKS
  // The assertions start at the first reset, since the state before it is
  // arbitrary. The flag is read by them alone, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  a_one_read : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({grant, first_grant, second_grant}));

  // FILL
  logic [7:0] byte_keep;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_keep[b] = !data_last || data_bytes == 3'd0 || 3'(b) < data_bytes;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign fill_data[8*b +: 8] = stg_rd_data[8*b +: 8] & {8{byte_keep[b]}};
  end

  for (genvar c = 0; c < 4; c++) begin : g_fill
    assign fill_write[c] = data_valid && !data_first && data_channel == 2'(c);
    assign first_fill[c] = data_valid && data_first && data_channel == 2'(c);
    assign fill_ready[c] = fill_write[c] && !(block_end && !data_next);
  end

endmodule
