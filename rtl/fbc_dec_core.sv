// Decoder core on clk_core, with block sequencing and the four channel loops in lock step.
module fbc_dec_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // BLOCK INFO FROM CLK_NOC
  input  logic         info_valid,
  input  logic [48:0]  info_data,          // line_last, then bits 11:0 of each channel field
  output logic         info_pop,
  input  logic [23:0]  written_gray,
  output logic [2:0]   finished_gray,
  // STAGING READ
  output logic         stg_rd_en,
  output logic [6:0]   stg_rd_addr,
  input  logic [63:0]  stg_rd_data,
  // LINE BUFFER WRITE
  input  logic         lbw_block_ready,
  output logic         lbw_valid,
  output logic [127:0] lbw_data,
  output logic         lbw_block_end,
  output logic         lbw_line_last,
  // STATUS
  output logic         dec_idle,
  output logic         hdr_error
);

  // HEADER ENTRY
  logic [3:0][3:0] head_words;
  logic [3:0][2:0] head_last;
  logic [3:0]      head_second;
  logic [3:0]      head_raw;
  logic [3:0][2:0] head_k;
  logic [3:0][6:0] head_length;
  logic [3:0]      head_bad;

  for (genvar c = 0; c < 4; c++) begin : g_head
    logic [7:0] field_length;
    logic [6:0] clamped;

    assign field_length = info_data[12*c +: 8];
    assign clamped      = field_length == 8'd0 ? 7'd1 : field_length > 8'd64 ? 7'd64 : field_length[6:0];

    assign head_length[c] = clamped;
    assign head_words[c]  = 4'((clamped + 7'd7) >> 3);
    assign head_last[c]   = clamped[2:0];
    assign head_second[c] = clamped > 7'd32;
    assign head_raw[c]    = info_data[12*c + 11];
    assign head_k[c]      = info_data[12*c + 8 +: 3];
    assign head_bad[c]    = field_length == 8'd0 || field_length > 8'd64 || (head_raw[c] && field_length != 8'd64);
  end

  // BLOCK QUEUE
  logic            cur_valid;
  logic [1:0]      cur_slot;
  logic [3:0][3:0] cur_words;
  logic [3:0][2:0] cur_last;
  logic [3:0]      cur_second;
  logic [3:0]      cur_raw;
  logic [3:0][2:0] cur_k;
  logic [3:0][6:0] cur_length;
  logic            cur_bad;
  logic            cur_line_last;
  logic            nxt_valid;
  logic [1:0]      nxt_slot;
  logic [3:0][3:0] nxt_words;
  logic [3:0][2:0] nxt_last;
  logic [3:0]      nxt_second;
  logic [3:0]      nxt_raw;
  logic [3:0][2:0] nxt_k;
  logic [3:0][6:0] nxt_length;
  logic            nxt_bad;
  logic            nxt_line_last;
  logic [1:0]      head_slot;
  logic            block_end;
  logic            cur_keep;
  logic            load_cur;
  logic            load_nxt;
  logic            cur_clk;
  logic            nxt_clk;
  logic [3:0]      load_words [4];

  assign cur_keep = cur_valid && !block_end;
  assign load_cur = !cur_keep && (nxt_valid || info_valid);
  assign load_nxt = info_valid && (cur_keep ? !nxt_valid : nxt_valid);
  assign info_pop = info_valid && (!cur_keep || !nxt_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
      head_slot <= 2'd0;
    end else begin
      cur_valid <= cur_keep || nxt_valid || info_valid;
      nxt_valid <= cur_keep ? nxt_valid || info_valid : nxt_valid && info_valid;
      if (info_pop) begin
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  fbc_clock_gate u_cur_gate (
    .clk       (clk),
    .enable    (load_cur),
    .test_mode (test_mode),
    .gated_clk (cur_clk)
  );

  fbc_clock_gate u_nxt_gate (
    .clk       (clk),
    .enable    (load_nxt),
    .test_mode (test_mode),
    .gated_clk (nxt_clk)
  );

  always_ff @(posedge cur_clk) begin
    if (nxt_valid) begin
      cur_slot      <= nxt_slot;
      cur_words     <= nxt_words;
      cur_last      <= nxt_last;
      cur_second    <= nxt_second;
      cur_raw       <= nxt_raw;
      cur_k         <= nxt_k;
      cur_length    <= nxt_length;
      cur_bad       <= nxt_bad;
      cur_line_last <= nxt_line_last;
    end else begin
      cur_slot      <= head_slot;
      cur_words     <= head_words;
      cur_last      <= head_last;
      cur_second    <= head_second;
      cur_raw       <= head_raw;
      cur_k         <= head_k;
      cur_length    <= head_length;
      cur_bad       <= |head_bad;
      cur_line_last <= info_data[48];
    end
  end

  always_ff @(posedge nxt_clk) begin
    nxt_slot      <= head_slot;
    nxt_words     <= head_words;
    nxt_last      <= head_last;
    nxt_second    <= head_second;
    nxt_raw       <= head_raw;
    nxt_k         <= head_k;
    nxt_length    <= head_length;
    nxt_bad       <= |head_bad;
    nxt_line_last <= info_data[48];
  end

  for (genvar c = 0; c < 4; c++) begin : g_load
    assign load_words[c] = nxt_valid ? nxt_words[c] : head_words[c];
  end

  // LOCK STEP
  logic [5:0] symbol;
  logic [3:0] have_bits;
  logic       step;
  logic       last_symbol;

  // Sample lbw_block_ready with the symbol that completes the block's first
  // word, not with its first symbol. The block before leaves the output
  // stage two cycles after its last symbol, and a line handover shows in
  // ready only after that.
  assign step        = cur_valid && &have_bits && (symbol != 6'd3 || lbw_block_ready);
  assign block_end   = step && symbol == 6'd63;
  assign last_symbol = cur_valid && symbol == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol <= 6'd0;
    end else if (step) begin
      symbol <= symbol + 6'd1;
    end
  end

  // FINISHED BLOCKS
  logic [2:0] finished_count;
  logic [2:0] finished_next;

  assign finished_next = finished_count + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_count <= 3'd0;
      finished_gray  <= 3'd0;
    end else if (block_end) begin
      finished_count <= finished_next;
      finished_gray  <= finished_next ^ (finished_next >> 1);
    end
  end

  // CHANNEL LOOPS
  logic [3:0][7:0]  level;
  logic [3:0]       full;
  logic [3:0][1:0]  wr_slot;
  logic [3:0]       reserve;
  logic [3:0]       reserve_next;
  logic [3:0]       fill_write;
  logic [3:0]       fill_ready;
  logic [1:0]       fill_slot;
  logic [63:0]      fill_data;
  logic [3:0]       first_fill;
  logic [3:0]       first_held;
  logic [3:0]       first_load;
  logic [3:0]       end_write;
  logic [3:0][1:0]  end_slot;
  logic [3:0]       wr_behind;
  logic [3:0]       wr_waiting;
  logic [3:0][15:0] sym_window;
  logic [3:0][8:0]  sym_code;

  for (genvar c = 0; c < 4; c++) begin : g_loop
    fbc_dec_loop u_loop (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .step         (step),
      .block_end    (block_end),
      .block_load   (load_cur),
      .load_words   (load_words[c]),
      .k            (cur_k[c]),
      .raw          (cur_raw[c]),
      .reserve      (reserve[c]),
      .reserve_next (reserve_next[c]),
      .fill_write   (fill_write[c]),
      .fill_ready   (fill_ready[c]),
      .fill_slot    (fill_slot),
      .fill_data    (fill_data),
      .first_fill   (first_fill[c]),
      .first_held   (first_held[c]),
      .first_load   (first_load[c]),
      .last_symbol  (last_symbol),
      .end_write    (end_write[c]),
      .end_slot     (end_slot[c]),
      .wr_behind    (wr_behind[c]),
      .wr_waiting   (wr_waiting[c]),
      .wr_slot      (wr_slot[c]),
      .full         (full[c]),
      .level        (level[c]),
      .have_bits    (have_bits[c]),
      .sym_window   (sym_window[c]),
      .sym_code     (sym_code[c])
    );
  end

  fbc_dec_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .written_gray (written_gray),
    .block_end    (block_end),
    .cur_valid    (cur_valid),
    .cur_slot     (cur_slot),
    .cur_words    (cur_words),
    .cur_last     (cur_last),
    .cur_second   (cur_second),
    .nxt_valid    (nxt_valid),
    .nxt_slot     (nxt_slot),
    .nxt_words    (nxt_words),
    .nxt_last     (nxt_last),
    .last_symbol  (last_symbol),
    .level        (level),
    .full         (full),
    .wr_slot      (wr_slot),
    .end_write    (end_write),
    .end_slot     (end_slot),
    .wr_behind    (wr_behind),
    .wr_waiting   (wr_waiting),
    .first_fill   (first_fill),
    .first_held   (first_held),
    .first_load   (first_load),
    .reserve      (reserve),
    .reserve_next (reserve_next),
    .fill_write   (fill_write),
    .fill_ready   (fill_ready),
    .fill_slot    (fill_slot),
    .fill_data    (fill_data),
    .stg_rd_en    (stg_rd_en),
    .stg_rd_addr  (stg_rd_addr),
    .stg_rd_data  (stg_rd_data)
  );

  // OUTPUT
  logic out_busy;

  fbc_dec_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .step          (step),
    .symbol        (symbol),
    .sym_window    (sym_window),
    .sym_code      (sym_code),
    .cur_k         (cur_k),
    .cur_raw       (cur_raw),
    .cur_length    (cur_length),
    .cur_bad       (cur_bad),
    .cur_line_last (cur_line_last),
    .lbw_valid     (lbw_valid),
    .lbw_data      (lbw_data),
    .lbw_block_end (lbw_block_end),
    .lbw_line_last (lbw_line_last),
    .busy          (out_busy),
    .hdr_error     (hdr_error)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_idle <= 1'b1;
    end else begin
      dec_idle <= !info_valid && !cur_valid && !out_busy;
    end
  end

endmodule
