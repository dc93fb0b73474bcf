// Channel packer: collects codewords least significant bit first into 256-bit beats.
module fbc_enc_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         advance,
  // CODEWORDS
  input  logic         code_valid,
  input  logic [15:0]  code_word,
  input  logic [4:0]   code_length,
  input  logic         code_last,
  input  logic         code_tag,
  // FINISHED BEAT
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_index,        // 0 for the first beat of the channel, 1 for the second
  output logic         beat_tag,
  output logic         beat_needed,       // the working beat is finished and needs this register
  input  logic         beat_pop,
  // TAIL BEAT
  output logic         tail_valid,        // a second beat that holds only its first 1 to 31 bits
  output logic [31:0]  tail_data,
  output logic         tail_tag,
  output logic         tail_needed,
  input  logic         tail_pop
);

  // WORKING BEAT
  // The spill lane holds the bits of a codeword that run past the end of the beat.
  logic [15:0][15:0] work;
  logic [15:0][15:0] work_next;
  logic [14:0]       spill;
  logic [14:0]       spill_next;
  logic [8:0]        fill;
  logic              end_pending;
  logic              second_beat;
  logic              work_tag;
  logic              transfer_need;
  logic              tail_load;
  logic [7:0]        position;
  logic [30:0]       window;

  // A last beat of fewer than 32 bits goes to the tail register. It follows a first beat that filled a few
  // codewords earlier, and the beat register may not be free again so soon.
  assign transfer_need = fill[8] || end_pending;
  assign beat_needed   = fill[8] || end_pending && fill[7:5] != 3'd0;
  // A channel that ends on exactly 256 bits also asks for the tail register. This is rare and keeps the
  // bit count out of the stall.
  assign tail_needed   = end_pending && (fill[8] || fill[7:5] == 3'd0);
  assign tail_load     = end_pending && (fill[8] ? fill[7:0] != 8'd0 : fill[7:5] == 3'd0);
  assign position      = end_pending ? 8'd0 : fill[7:0];
  assign window        = {15'd0, code_word} << position[3:0];

  // The register loads only while advance is high, so the data path can ignore it.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (transfer_need) begin
        work_next[lane] = lane == 0 && !end_pending ? {1'b0, spill} : 16'd0;
      end else begin
        work_next[lane] = work[lane];
      end
      if (code_valid && position[7:4] == 4'(lane)) begin
        work_next[lane] = work_next[lane] | window[15:0];
      end
      if (code_valid && lane > 0 && position[7:4] == 4'(lane - 1)) begin
        work_next[lane] = work_next[lane] | {1'b0, window[30:16]};
      end
    end
    spill_next = transfer_need ? 15'd0 : spill;
    if (code_valid && position[7:4] == 4'd15) begin
      spill_next = spill_next | window[30:16];
    end
  end

  logic work_clk;

  fbc_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (!rst_n || advance && (transfer_need || code_valid)),
    .test_mode (test_mode),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      work  <= '0;
      spill <= '0;
    end else begin
      work  <= work_next;
      spill <= spill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= '0;
      end_pending <= 1'b0;
      second_beat <= 1'b0;
      work_tag    <= 1'b0;
    end else if (advance) begin
      fill        <= {1'b0, position} + (code_valid ? {4'd0, code_length} : 9'd0);
      end_pending <= code_valid && code_last;
      if (transfer_need) begin
        second_beat <= !end_pending;
      end
      if (code_valid) begin
        work_tag <= code_tag;
      end
    end
  end

  // FINISHED BEAT
  logic beat_clk;

  fbc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (advance && beat_needed),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= work;
    beat_index <= second_beat;
    beat_tag   <= work_tag;
  end

  always_ff @(posedge clk) begin
    if (advance && tail_load) begin
      tail_data <= fill[8] ? {17'd0, spill} : {work[1], work[0]};
      tail_tag  <= work_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (advance && beat_needed) begin
        beat_valid <= 1'b1;
      end else if (beat_pop) begin
        beat_valid <= 1'b0;
      end
      if (advance && tail_load) begin
        tail_valid <= 1'b1;
      end else if (tail_pop) begin
        tail_valid <= 1'b0;
      end
    end
  end

endmodule
