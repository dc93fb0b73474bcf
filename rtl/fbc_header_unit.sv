// Header unit: deals decode header entries to the slices and gathers encode entries into beats.
module fbc_header_unit (
  input  logic                 clk_noc,
  input  logic                 rst_noc_n,
  input  logic                 test_mode,
  input  logic                 noc_up,
  input  logic                 noc_drain,
  // FRAME COMMANDS
  input  logic                 enc_cmd_valid,
  input  logic [39:8]          enc_cmd_hdr_base,
  input  logic [18:0]          enc_cmd_blocks,
  output logic                 enc_cmd_pop,
  input  logic                 dec_cmd_valid,
  input  logic [39:8]          dec_cmd_hdr_base,
  input  logic [39:8]          dec_cmd_slot_base,
  input  logic [6:0]           dec_cmd_width,
  input  logic [18:0]          dec_cmd_blocks,
  output logic                 dec_cmd_pop,
  input  logic                 enc_frame_done,
  // READ MASTER
  output logic                 hdr_rd_valid,
  output logic [39:8]          hdr_rd_addr,
  input  logic                 hdr_rd_taken,
  input  logic                 hdr_beat_valid,
  input  logic [255:0]         hdr_beat_data,
  // WRITE MASTER
  output logic                 hdr_wr_valid,
  output logic [39:5]          hdr_wr_addr,
  output logic [255:0]         hdr_wr_data,
  output logic [3:0]           hdr_wr_mask,
  output logic                 hdr_wr_last,
  input  logic                 hdr_wr_taken,
  output logic                 hdr_last_pull,
  // SLICES
  output logic [7:0]           hdr_in_valid,
  output logic [63:0]          hdr_in_data,
  output logic                 hdr_in_mark,
  output logic                 hdr_in_line_last,
  input  logic [7:0]           hdr_in_credit,
  input  logic [7:0]           hdr_out_avail,
  output logic [7:0]           hdr_out_credit,
  input  logic [7:0]           hdr_out_valid,
  input  logic [7:0][63:0]     hdr_out_data
);

  logic unit_reset;

  assign unit_reset = !rst_noc_n || !noc_up;

  // SLICE INPUT REGISTERS
  logic [7:0] credit_pulse;
  logic [7:0] avail_pulse;

  always_ff @(posedge clk_noc) begin
    if (unit_reset) begin
      credit_pulse <= '0;
      avail_pulse  <= '0;
    end else begin
      credit_pulse <= hdr_in_credit;
      avail_pulse  <= hdr_out_avail;
    end
  end

  // DECODE STATE
  typedef enum logic [2:0] {
    DEC_IDLE,
    DEC_MARK,
    DEC_CHECK,
    DEC_READ,
    DEC_DEAL,
    DEC_END
  } dec_state_t;

  dec_state_t  dec_state;
  logic [2:0]  marker_slice;
  logic [39:8] marker_addr;
  logic [39:8] burst_addr;
  logic [18:0] remaining;                       // entries not yet covered by a burst
  logic [5:0]  burst_count;                     // entries to deal from the current burst
  logic [5:0]  deal_index;
  logic [3:0]  beats_arrived;
  logic [6:0]  column;
  logic [6:0]  width_minus_one;
  logic [7:0]  line_threshold;                  // W - 8, signed
  logic [6:0]  hdr_credit [8];
  logic [2:0]  need [8];
  logic        credits_enough;
  logic        marker_go;
  logic        reserve;
  logic        deal_go;
  logic        deal_done;
  logic [63:0] entry_word;

  always_comb begin
    credits_enough = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (hdr_credit[s] < 7'(need[s])) credits_enough = 1'b0;
    end
  end

  assign marker_go = dec_state == DEC_MARK && hdr_credit[marker_slice] != '0;
  assign reserve   = dec_state == DEC_CHECK && credits_enough;
  assign deal_done = deal_index == burst_count;
  assign deal_go   = dec_state == DEC_DEAL && !deal_done && {1'b0, deal_index[4:2]} < beats_arrived;

  assign hdr_rd_valid = dec_state == DEC_READ;
  assign hdr_rd_addr  = burst_addr;
  assign dec_cmd_pop  = dec_state == DEC_END;

  always_ff @(posedge clk_noc) begin
    if (unit_reset) begin
      dec_state <= DEC_IDLE;
    end else begin
      case (dec_state)
        DEC_IDLE:  if (dec_cmd_valid && !noc_drain) dec_state <= DEC_MARK;
        DEC_MARK:  if (marker_go && marker_slice == 3'd7) dec_state <= DEC_CHECK;
        DEC_CHECK: if (reserve) dec_state <= DEC_READ;
        DEC_READ:  if (hdr_rd_taken) dec_state <= DEC_DEAL;
        DEC_DEAL:  if (deal_done && beats_arrived == 4'd8) dec_state <= (remaining == '0) ? DEC_END : DEC_CHECK;
        default:   dec_state <= DEC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_noc) begin
    if (dec_state == DEC_IDLE) begin
      marker_slice    <= '0;
      marker_addr     <= dec_cmd_slot_base;
      burst_addr      <= dec_cmd_hdr_base;
      remaining       <= dec_cmd_blocks;
      column          <= '0;
      width_minus_one <= dec_cmd_width - 1'b1;
      line_threshold  <= {1'b0, dec_cmd_width} - 8'd8;
    end else begin
      if (marker_go) begin
        marker_slice <= marker_slice + 1'b1;
        marker_addr  <= marker_addr + 1'b1;
      end
      if (reserve) begin
        burst_count <= (remaining >= 19'd32) ? 6'd32 : remaining[5:0];
        remaining   <= (remaining >= 19'd32) ? remaining - 19'd32 : '0;
      end
      if (hdr_rd_taken) burst_addr <= burst_addr + 1'b1;
      if (deal_go) column <= (column == width_minus_one) ? '0 : column + 1'b1;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (reserve) begin
      deal_index    <= '0;
      beats_arrived <= '0;
    end else begin
      if (deal_go) deal_index <= deal_index + 1'b1;
      if (hdr_beat_valid) beats_arrived <= beats_arrived + 1'b1;
    end
  end

  // HEADER CREDITS
  // A burst reserves the entries that each slice will get from it.
  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      need[s] <= (remaining >= 19'd32) ? 3'd4 : 3'((remaining[4:0] + 6'd7 - 6'(s)) >> 3);
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      if (unit_reset) begin
        hdr_credit[s] <= '0;
      end else begin
        hdr_credit[s] <= hdr_credit[s] + 7'(credit_pulse[s])
                       - 7'(marker_go && marker_slice == 3'(s))
                       - (reserve ? 7'(need[s]) : 7'd0);
      end
    end
  end

  // BURST BUFFER
  logic [63:0] burst_entry [32];

  for (genvar b = 0; b < 8; b++) begin : g_burst
    logic         beat_clk;
    logic [255:0] beat;

    fbc_clock_gate u_gate (
      .clk       (clk_noc),
      .enable    (hdr_beat_valid && beats_arrived[2:0] == 3'(b)),
      .test_mode (test_mode),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= hdr_beat_data;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign burst_entry[4 * b + lane] = beat[64 * lane +: 64];
    end
  end

  assign entry_word = burst_entry[deal_index[4:0]];

  // DEALING
  // Entries go out one a cycle on the shared hdr_in_data bus, four cycles a
  // beat. A block needs a quarter beat of header against 8.25 beats of data,
  // so this is far faster than needed and saves three 64-bit buses.
  logic deal_clk;

  fbc_clock_gate u_deal_gate (
    .clk       (clk_noc),
    .enable    (marker_go || deal_go),
    .test_mode (test_mode),
    .gated_clk (deal_clk)
  );

  always_ff @(posedge deal_clk) begin
    if (marker_go) begin
      hdr_in_data      <= {24'd0, marker_addr, 8'd0};
      hdr_in_mark      <= 1'b1;
      hdr_in_line_last <= 1'b0;
    end else begin
      hdr_in_data      <= entry_word;
      hdr_in_mark      <= 1'b0;
      hdr_in_line_last <= $signed({1'b0, column}) >= $signed(line_threshold);
    end
  end

  always_ff @(posedge clk_noc) begin
    if (unit_reset) begin
      hdr_in_valid <= '0;
    end else if (marker_go) begin
      hdr_in_valid <= 8'd1 << marker_slice;
    end else if (deal_go) begin
      hdr_in_valid <= 8'd1 << deal_index[2:0];
    end else begin
      hdr_in_valid <= '0;
    end
  end

  // ENCODE STATE
  typedef enum logic [2:0] {
    ENC_IDLE,
    ENC_PULL,
    ENC_WAIT,
    ENC_HAND,
    ENC_DONE,
    ENC_END
  } enc_state_t;

  enc_state_t  enc_state;
  logic [18:0] enc_left;                        // entries not yet pulled
  logic [2:0]  enc_slice;
  logic [2:0]  pulled;
  logic [2:0]  arrived;
  logic        beat_last;
  logic [3:0]  entry_count [8];
  logic        pull_go;
  logic [7:0]  pull_grant;

  assign pull_go    = enc_state == ENC_PULL && !noc_drain && entry_count[enc_slice] != '0;
  assign pull_grant = pull_go ? 8'd1 << enc_slice : 8'd0;

  assign hdr_wr_valid = enc_state == ENC_HAND;
  assign hdr_wr_last  = beat_last;
  assign enc_cmd_pop  = enc_state == ENC_END;

  always_ff @(posedge clk_noc) begin
    if (unit_reset) begin
      enc_state     <= ENC_IDLE;
      hdr_last_pull <= 1'b0;
    end else begin
      hdr_last_pull <= pull_go && enc_left == 19'd1;
      case (enc_state)
        ENC_IDLE: if (enc_cmd_valid && !noc_drain) enc_state <= ENC_PULL;
        ENC_PULL: if (pull_go && (enc_left == 19'd1 || enc_slice[1:0] == 2'd3)) enc_state <= ENC_WAIT;
        ENC_WAIT: if (arrived == pulled) enc_state <= ENC_HAND;
        ENC_HAND: if (hdr_wr_taken) enc_state <= beat_last ? ENC_DONE : ENC_PULL;
        ENC_DONE: if (enc_frame_done) enc_state <= ENC_END;
        default:  enc_state <= ENC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_noc) begin
    if (enc_state == ENC_IDLE) begin
      enc_left    <= enc_cmd_blocks;
      enc_slice   <= '0;
      hdr_wr_addr <= {enc_cmd_hdr_base, 3'b000};
      beat_last   <= 1'b0;
    end else begin
      if (pull_go) begin
        enc_left  <= enc_left - 1'b1;
        enc_slice <= enc_slice + 1'b1;
        if (enc_left == 19'd1) beat_last <= 1'b1;
      end
      if (hdr_wr_taken) hdr_wr_addr <= hdr_wr_addr + 1'b1;
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      if (unit_reset) begin
        entry_count[s] <= '0;
      end else begin
        entry_count[s] <= entry_count[s] + 4'(avail_pulse[s]) - 4'(pull_grant[s]);
      end
    end
  end

  // ENTRY CREDIT PIPELINE
  // The west column's credits are delayed most, so every slice's entry
  // reaches the west end of the merge chain seven cycles after its pull.
  for (genvar c = 0; c < 4; c++) begin : g_credit
    logic [1:0] delay [4 - c];

    always_ff @(posedge clk_noc) begin
      if (unit_reset) begin
        for (int k = 0; k < 4 - c; k++) delay[k] <= '0;
      end else begin
        delay[0] <= {pull_grant[c + 4], pull_grant[c]};
        for (int k = 1; k < 4 - c; k++) delay[k] <= delay[k - 1];
      end
    end

    assign {hdr_out_credit[c + 4], hdr_out_credit[c]} = delay[3 - c];
  end

  // ENTRY MERGE CHAIN
  logic [64:0] slice_item [8];
  logic [64:0] merge_stage [1:3];
  logic [64:0] merged;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_item[s] = hdr_out_valid[s] ? {1'b1, hdr_out_data[s]} : '0;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (unit_reset) begin
      merge_stage[3] <= '0;
      merge_stage[2] <= '0;
      merge_stage[1] <= '0;
    end else begin
      merge_stage[3] <= slice_item[3] | slice_item[7];
      merge_stage[2] <= merge_stage[3] | slice_item[2] | slice_item[6];
      merge_stage[1] <= merge_stage[2] | slice_item[1] | slice_item[5];
    end
  end

  assign merged = merge_stage[1] | slice_item[0] | slice_item[4];

  // GATHER
  for (genvar lane = 0; lane < 4; lane++) begin : g_gather
    logic        lane_clk;
    logic [63:0] entry;

    fbc_clock_gate u_gate (
      .clk       (clk_noc),
      .enable    (merged[64] && arrived[1:0] == 2'(lane)),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      entry <= merged[63:0];
    end

    assign hdr_wr_data[64 * lane +: 64] = entry;
  end

  always_ff @(posedge clk_noc) begin
    if (unit_reset || hdr_wr_taken) begin
      pulled      <= '0;
      arrived     <= '0;
      hdr_wr_mask <= '0;
    end else begin
      if (pull_go) pulled <= pulled + 1'b1;
      if (merged[64]) begin
        arrived                   <= arrived + 1'b1;
        hdr_wr_mask[arrived[1:0]] <= 1'b1;
      end
    end
  end

endmodule
