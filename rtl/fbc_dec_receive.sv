// Receive side of the decoder, which writes read beats into staging on clk_noc.
module fbc_dec_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // READ BEATS
  input  logic         rd_beat_valid,
  input  logic [255:0] rd_beat_data,
  output logic         rd_beat_credit,
  // BLOCK ISSUE
  input  logic         issue_valid,
  input  logic [63:0]  issue_entry,
  output logic         issue_ready,
  input  logic [2:0]   finished_gray,     // clk_core count of decoded blocks
  // STAGING WRITE
  output logic         stg_wr_en,
  output logic [6:0]   stg_wr_addr,
  output logic [63:0]  stg_wr_data,
  output logic [23:0]  written_gray       // words written, a 6-bit Gray count per channel
);

  // INPUT STAGE
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rd_beat_valid;
    end
  end

  fbc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (rd_beat_valid),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rd_beat_data;
  end

  // ISSUE ACCOUNTING
  logic [2:0] issued_count;
  logic [2:0] issued_next;
  logic [2:0] finished_sync;
  logic [2:0] finished_count;
  logic [2:0] outstanding;
  logic [3:0] second_beats [4];                 // channels with a second beat, by staging slot

  fbc_sync #(.WIDTH(3)) u_finished_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (finished_gray),
    .sync_out (finished_sync)
  );

  assign finished_count = {finished_sync[2], ^finished_sync[2:1], ^finished_sync};
  assign issued_next    = issued_count + {2'b00, issue_valid};
  assign outstanding    = issued_next - finished_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= 3'd0;
      issue_ready  <= 1'b0;
    end else begin
      issued_count <= issued_next;
      issue_ready  <= outstanding < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      for (int c = 0; c < 4; c++) begin
        second_beats[issued_count[1:0]][c] <= issue_entry[16*c +: 8] > 8'd32;
      end
    end
  end

  // BEAT ORDER
  logic [1:0] walk_slot;
  logic       walk_second;
  logic [1:0] walk_channel;
  logic [3:0] walk_mask;                        // second beats of the block being received
  logic [3:0] walk_rest;
  logic [1:0] walk_rest_first;
  logic [4:0] beat_tag;

  assign walk_rest = walk_second ? walk_mask & (4'b1110 << walk_channel) : walk_mask;

  always_comb begin
    walk_rest_first = 2'd3;
    for (int c = 2; c >= 0; c--) begin
      if (walk_rest[c]) begin
        walk_rest_first = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_slot    <= 2'd0;
      walk_second  <= 1'b0;
      walk_channel <= 2'd0;
    end else if (beat_valid) begin
      if (!walk_second && walk_channel != 2'd3) begin
        walk_channel <= walk_channel + 2'd1;
      end else if (walk_rest != 4'd0) begin
        walk_second  <= 1'b1;
        walk_channel <= walk_rest_first;
      end else begin
        walk_second  <= 1'b0;
        walk_channel <= 2'd0;
        walk_slot    <= walk_slot + 2'd1;
      end
    end
  end

  // The mask is copied on the block's first beat. A damaged block can finish
  // decoding before its second beats arrive, and the next issue may then
  // reuse its slot.
  always_ff @(posedge clk) begin
    if (beat_valid && !walk_second && walk_channel == 2'd0) begin
      walk_mask <= second_beats[walk_slot];
    end
  end

  assign beat_tag = {walk_slot, walk_channel, walk_second};

  // SKID
  logic [1:0]   entry_valid;
  logic [1:0]   entry_word [2];                 // next word to write
  logic [4:0]   entry_tag [2];                  // slot, channel, second beat
  logic [255:0] entry_data [2];
  logic [1:0]   entry_clk;
  logic         older;                          // oldest valid entry
  logic         old_valid;
  logic         new_valid;
  logic         beat_entry;
  logic         write_beat;
  logic         write_new;
  logic         write_old;
  logic         old_done;

  assign old_valid  = entry_valid[older];
  assign new_valid  = entry_valid[!older];
  assign beat_entry = old_valid ? !older : older;

  // A new beat of another channel gets its first word written ahead of the
  // older beat's rest, so that its channel can start decoding.
  assign write_beat = beat_valid && (!old_valid || beat_tag[2:1] != entry_tag[older][2:1]);
  assign write_new  = new_valid && entry_word[!older] == 2'd0 && entry_tag[!older][2:1] != entry_tag[older][2:1];
  assign write_old  = old_valid && !write_beat && !write_new;
  assign old_done   = write_old && entry_word[older] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      older       <= 1'b0;
    end else begin
      if (old_done) begin
        entry_valid[older] <= 1'b0;
        older              <= !older;
      end
      if (beat_valid) begin
        entry_valid[beat_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_old) begin
      entry_word[older] <= entry_word[older] + 2'd1;
    end
    if (write_new) begin
      entry_word[!older] <= 2'd1;
    end
    if (beat_valid) begin
      entry_word[beat_entry] <= write_beat ? 2'd1 : 2'd0;
      entry_tag[beat_entry]  <= beat_tag;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [255:0] data;

    fbc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid && beat_entry == 1'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= beat_data;
    end

    assign entry_data[e] = data;
  end

  // STAGING WRITE
  assign stg_wr_en = write_beat || write_new || write_old;

  always_comb begin
    if (write_beat) begin
      stg_wr_addr = {beat_tag, 2'd0};
      stg_wr_data = beat_data[63:0];
    end else if (write_new) begin
      stg_wr_addr = {entry_tag[!older], 2'd0};
      stg_wr_data = entry_data[!older][63:0];
    end else begin
      stg_wr_addr = {entry_tag[older], entry_word[older]};
      stg_wr_data = entry_data[older][64*entry_word[older] +: 64];
    end
  end

  // WRITTEN WORD COUNTS
  logic [5:0] written_count [4];
  logic [5:0] written_next [4];

  for (genvar c = 0; c < 4; c++) begin : g_count
    assign written_next[c] = written_count[c] + 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written_count[c]       <= 6'd0;
        written_gray[6*c +: 6] <= 6'd0;
      end else if (stg_wr_en && stg_wr_addr[4:3] == 2'(c)) begin
        written_count[c]       <= written_next[c];
        written_gray[6*c +: 6] <= written_next[c] ^ (written_next[c] >> 1);
      end
    end
  end

  // CHECKS
  // The assertions start at the first reset, since the state before it is
  // arbitrary. The flag is read by them alone, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // The read master sends a beat only against a credit, so a beat never
  // finds both skid entries taken.
  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) beat_valid |-> entry_valid != 2'b11);

  // CREDITS
  logic [1:0] startup_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_credits <= 2'd2;
      rd_beat_credit  <= 1'b0;
    end else begin
      if (startup_credits != 2'd0) begin
        startup_credits <= startup_credits - 2'd1;
      end
      rd_beat_credit <= startup_credits != 2'd0 || old_done;
    end
  end

endmodule
