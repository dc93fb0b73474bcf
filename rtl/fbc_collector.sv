// Scanout stream output: blocks pulled from the slices in frame order along the merge chain.
module fbc_collector (
  input  logic              clk_core,
  input  logic              rst_n,              // low while the link is down
  input  logic              test_mode,
  // FRAME CONTROL
  input  logic              frame_push,
  input  logic [6:0]        frame_width,
  input  logic [18:0]       frame_blocks,
  output logic              frame_done,         // one-cycle pulse after the frame's last beat is accepted
  // SLICES
  input  logic [7:0]        px_out_avail,
  output logic [7:0]        px_out_credit,
  input  logic [7:0]        px_out_valid,
  input  logic [7:0][255:0] px_out_data,
  // SCANOUT STREAM
  output logic [255:0]      so_tdata,
  output logic              so_tvalid,
  input  logic              so_tready,
  output logic              so_tlast,
  output logic              so_tuser
);

  // A credit issued at edge t puts its beat in the last merge register at edge t+6, and the beat
  // leaves the port at edge t+8 at the earliest. Eight beats are then owed at full rate, and nine
  // owed beats keep one credit a cycle going. The eight entries and the port buffer's two places
  // leave one place spare.
  localparam int CAPACITY   = 9;
  localparam int ENTRIES    = CAPACITY - 1;
  localparam int ARRIVAL    = 7;                // issue to the last merge register, in cycles
  localparam int ENTRY_BITS = 259;              // data, tuser, tlast, frame end

  // FRAME QUEUE
  logic        next_valid;
  logic [6:0]  next_width;
  logic [18:0] next_blocks;
  logic        load_frame;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= frame_push || (next_valid && !load_frame);
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_push) begin
      next_width  <= frame_width;
      next_blocks <= frame_blocks;
    end
  end

  // AVAILABLE BLOCKS
  logic [7:0][3:0] avail;
  logic [7:0][3:0] avail_next;
  logic [7:0]      avail_ok;
  logic [7:0]      block_taken;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      avail_next[s] = avail[s] + {3'd0, px_out_avail[s]} - {3'd0, block_taken[s]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      avail    <= '0;
      avail_ok <= '0;
    end else begin
      avail <= avail_next;
      for (int s = 0; s < 8; s++) begin
        avail_ok[s] <= avail_next[s] != 4'd0;
      end
    end
  end

  // CREDIT ISSUE
  logic        active;
  logic [6:0]  width;
  logic [2:0]  beat;
  logic [2:0]  slice;                           // block n mod 8
  logic [18:0] blocks_left;                     // in the frame, after this block
  logic        last_block;
  logic [6:0]  line_left;                       // in the line, after this block
  logic        last_in_line;
  logic        first_beat;
  logic        room;
  logic        issue;
  logic        issue_last;
  logic [7:0]  credit_request;

  assign issue      = active && room && (beat != 3'd0 || avail_ok[slice]);
  assign issue_last = issue && beat == 3'd7 && last_block;
  assign load_frame = next_valid && (!active || issue_last);

  always_comb begin
    credit_request        = '0;
    credit_request[slice] = issue;
    block_taken           = '0;
    block_taken[slice]    = issue && beat == 3'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= load_frame || (active && !issue_last);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_frame) begin
      width        <= next_width;
      beat         <= '0;
      slice        <= '0;
      blocks_left  <= next_blocks - 19'd1;
      last_block   <= next_blocks == 19'd1;
      line_left    <= next_width - 7'd1;
      last_in_line <= next_width == 7'd1;
      first_beat   <= 1'b1;
    end else if (issue) begin
      beat       <= beat + 3'd1;
      first_beat <= 1'b0;
      if (beat == 3'd7) begin
        slice       <= slice + 3'd1;
        blocks_left <= blocks_left - 19'd1;
        last_block  <= blocks_left == 19'd1;
        if (last_in_line) begin
          line_left    <= width - 7'd1;
          last_in_line <= width == 7'd1;
        end else begin
          line_left    <= line_left - 7'd1;
          last_in_line <= line_left == 7'd1;
        end
      end
    end
  end

  // CREDIT PIPELINES
  // Slice s sits in column s mod 4, and its beat passes 4 - (s mod 4) merge registers. Its credit
  // gets (s mod 4) + 1 flops, so every slice answers a credit in the same number of cycles.
  for (genvar s = 0; s < 8; s++) begin : g_credit
    localparam int DELAY = (s % 4) + 1;

    logic [DELAY-1:0] credit_pipe;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        credit_pipe <= '0;
      end else begin
        credit_pipe[0] <= credit_request[s];
        for (int i = 1; i < DELAY; i++) begin
          credit_pipe[i] <= credit_pipe[i-1];
        end
      end
    end

    assign px_out_credit[s] = credit_pipe[DELAY-1];
  end

  // BEAT FLAGS
  // The flags of a beat are formed at issue and wait here until its data reaches the chain end.
  logic [ARRIVAL-1:0][2:0] flag_pipe;

  always_ff @(posedge clk_core) begin
    flag_pipe[0] <= {first_beat, beat == 3'd7 && last_in_line, beat == 3'd7 && last_block};
    for (int i = 1; i < ARRIVAL; i++) begin
      flag_pipe[i] <= flag_pipe[i-1];
    end
  end

  // MERGE CHAIN
  // One register per column, west (slices 0 and 4) to east (slices 3 and 7).
  logic [3:0]        merge_valid;
  logic [3:0][255:0] merge_data;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    logic         stage_in_valid;
    logic [255:0] stage_in_data;
    logic         stage_clk;

    if (c == 0) begin : g_west
      assign stage_in_valid = px_out_valid[c] || px_out_valid[c+4];
      assign stage_in_data  = ({256{px_out_valid[c]}} & px_out_data[c])
                            | ({256{px_out_valid[c+4]}} & px_out_data[c+4]);
    end else begin : g_inner
      assign stage_in_valid = px_out_valid[c] || px_out_valid[c+4] || merge_valid[c-1];
      assign stage_in_data  = ({256{px_out_valid[c]}} & px_out_data[c])
                            | ({256{px_out_valid[c+4]}} & px_out_data[c+4])
                            | ({256{merge_valid[c-1]}} & merge_data[c-1]);
    end

    fbc_clock_gate u_stage_gate (
      .clk       (clk_core),
      .enable    (stage_in_valid),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      merge_data[c] <= stage_in_data;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        merge_valid[c] <= 1'b0;
      end else begin
        merge_valid[c] <= stage_in_valid;
      end
    end
  end

  // OUTPUT FIFO
  logic [ENTRY_BITS-1:0] arrival;
  logic [ENTRY_BITS-1:0] entries [ENTRIES];
  logic [2:0]            wr_index;
  logic [2:0]            rd_index;
  logic [3:0]            stored;
  logic                  stored_none;
  logic                  out_take;
  logic                  out_free;
  logic                  bypass;
  logic                  unload;
  logic                  store;
  logic                  out_load;
  logic                  out_ready;
  logic                  port_frame_end;
  logic [3:0]            owed;
  logic [3:0]            owed_next;

  assign arrival     = {merge_data[3], flag_pipe[ARRIVAL-1]};
  assign stored_none = stored == 4'd0;
  assign out_take    = so_tvalid && so_tready;
  assign out_free    = out_ready;
  assign bypass      = merge_valid[3] && stored_none && out_free;
  assign unload      = !stored_none && out_free;
  assign store       = merge_valid[3] && !bypass;
  assign out_load    = bypass || unload;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    fbc_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (store && wr_index == 3'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wr_index <= '0;
      rd_index <= '0;
      stored   <= '0;
    end else begin
      if (store) begin
        wr_index <= wr_index + 3'd1;
      end
      if (unload) begin
        rd_index <= rd_index + 3'd1;
      end
      stored <= stored + {3'd0, store} - {3'd0, unload};
    end
  end

  // PORT BUFFER
  // The scanout port's ready moves only the buffer's pointers and the owed
  // count, never the wide registers' enables.
  fbc_port_buffer #(.DATA_BITS(256), .CONTROL_BITS(3)) u_port (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (out_load),
    .in_ready    (out_ready),
    .in_data     (stored_none ? arrival[ENTRY_BITS-1:3] : entries[rd_index][ENTRY_BITS-1:3]),
    .in_control  (stored_none ? arrival[2:0] : entries[rd_index][2:0]),
    .out_valid   (so_tvalid),
    .out_ready   (so_tready),
    .out_data    (so_tdata),
    .out_control ({so_tuser, so_tlast, port_frame_end}),
    .held_control ()
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= out_take && port_frame_end;
    end
  end

  // OWED BEATS
  // Credits issued and not yet accepted at the port, so the FIFO never overflows.
  assign owed_next = owed + {3'd0, issue} - {3'd0, out_take};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      owed <= '0;
      room <= 1'b0;
    end else begin
      owed <= owed_next;
      room <= owed_next < 4'(CAPACITY);
    end
  end

endmodule
