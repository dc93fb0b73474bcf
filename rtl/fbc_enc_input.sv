// Encoder input: pixel port flops, the eight-beat input FIFO and its drain into the block buffer.
module fbc_enc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // PIXEL PORT
  input  logic         px_in_valid,
  input  logic [255:0] px_in_data,
  input  logic [31:0]  px_in_slot,
  output logic         px_in_credit,
  // BLOCK BUFFER WRITE PORT
  output logic         bb_wr_en,
  output logic [5:0]   bb_wr_addr,
  output logic [63:0]  bb_wr_data,
  // BLOCK STREAM
  output logic         block_first,       // with bb_wr_en, word 0 of a block
  output logic         block_last,        // with bb_wr_en, word 31 of a block
  output logic [31:0]  block_slot,        // valid with block_first
  // BUFFER HALVES
  input  logic [1:0]   half_release,      // the reader has issued the last read of the half
  output logic         idle
);

  // INPUT FLOPS
  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_slot;
  logic         in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= px_in_valid;
    end
  end

  // The top broadcasts beats to every slice, so the data flops load only on this slice's beats.
  fbc_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (px_in_valid),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= px_in_data;
    in_slot <= px_in_slot;
  end

  // INPUT FIFO
  // A block fills the FIFO exactly, so beat j of every block sits in entry j.
  logic [255:0] fifo_beat [8];
  logic [2:0]   fifo_wr_ptr;
  logic [2:0]   fifo_rd_ptr;
  logic [1:0]   fifo_pair;
  logic [3:0]   fifo_count;
  logic         drain;
  logic         beat_done;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_beat;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && fifo_wr_ptr == 3'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= in_data;
    end

    assign fifo_beat[entry] = entry_beat;
  end

  // SLOT ADDRESSES
  // The FIFO holds parts of two blocks at most, and the half being written also selects the slot.
  logic [31:0] slot_store [2];
  logic        slot_wr_sel;
  logic        write_half;

  always_ff @(posedge clk) begin
    if (in_valid && fifo_wr_ptr == 3'd0) begin
      slot_store[slot_wr_sel] <= in_slot;
    end
  end

  assign block_slot = slot_store[write_half];

  // DRAIN
  logic [1:0] half_busy;
  logic       block_start;                // the next pair is word 0 of a block

  assign drain     = fifo_count != 4'd0 && !(block_start && half_busy[write_half]);
  assign beat_done = drain && fifo_pair == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_pair   <= '0;
      fifo_count  <= '0;
      slot_wr_sel <= 1'b0;
      write_half  <= 1'b0;
      half_busy   <= '0;
      block_start <= 1'b1;
      bb_wr_en    <= 1'b0;
    end else begin
      bb_wr_en   <= drain;
      fifo_count <= fifo_count + {3'd0, in_valid} - {3'd0, beat_done};
      if (in_valid) begin
        fifo_wr_ptr <= fifo_wr_ptr + 3'd1;
      end
      if (in_valid && fifo_wr_ptr == 3'd0) begin
        slot_wr_sel <= !slot_wr_sel;
      end
      if (drain) begin
        fifo_pair   <= fifo_pair + 2'd1;
        block_start <= beat_done && fifo_rd_ptr == 3'd7;
      end
      if (beat_done) begin
        fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
      end
      if (beat_done && fifo_rd_ptr == 3'd7) begin
        write_half <= !write_half;
      end
      for (int half = 0; half < 2; half++) begin
        if (drain && block_start && write_half == 1'(half)) begin
          half_busy[half] <= 1'b1;
        end else if (half_release[half]) begin
          half_busy[half] <= 1'b0;
        end
      end
    end
  end

  // BLOCK BUFFER WRITE
  logic write_clk;

  fbc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (drain),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bb_wr_addr  <= {write_half, fifo_rd_ptr, fifo_pair};
    bb_wr_data  <= fifo_beat[fifo_rd_ptr][64 * fifo_pair +: 64];
    block_first <= block_start;
    block_last  <= fifo_rd_ptr == 3'd7 && fifo_pair == 2'd3;
  end

  // CREDITS
  // The counter starts at the FIFO capacity, so the first eight pulses follow reset.
  logic [3:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed  <= 4'd8;
      px_in_credit <= 1'b0;
    end else begin
      px_in_credit <= beat_done || credit_owed != 4'd0;
      if (!beat_done && credit_owed != 4'd0) begin
        credit_owed <= credit_owed - 4'd1;
      end
    end
  end

  assign idle = fifo_count == 4'd0 && !in_valid && half_busy == 2'b00;

endmodule
