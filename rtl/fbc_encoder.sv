// Slice encoder: pixel beats in on clk_core, compressed write beats and header entries out on clk_noc.
module fbc_encoder (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         test_mode,
  // PIXELS IN, CLK_CORE
  input  logic         px_in_valid,
  input  logic [255:0] px_in_data,
  input  logic [31:0]  px_in_slot,
  output logic         px_in_credit,
  // WRITE BEATS, CLK_NOC
  output logic         wr_req_avail,
  input  logic         wr_req_credit,
  output logic         wr_req_valid,
  output logic [39:5]  wr_req_addr,
  output logic [255:0] wr_beat_data,
  // HEADER ENTRIES, CLK_NOC
  output logic         hdr_out_avail,
  input  logic         hdr_out_credit,
  output logic         hdr_out_valid,
  output logic [63:0]  hdr_out_data,
  // BLOCK BUFFER
  output logic         bb_wr_en,
  output logic [5:0]   bb_wr_addr,
  output logic [63:0]  bb_wr_data,
  output logic         bb_rd_en,
  output logic [5:0]   bb_rd_addr,
  input  logic [63:0]  bb_rd_data,
  // STATUS, CLK_CORE
  output logic         enc_idle
);

  // INPUT FIFO AND BLOCK BUFFER WRITE
  logic        block_first;
  logic        block_last;
  logic [31:0] block_slot;
  logic [1:0]  half_release;
  logic        input_idle;

  fbc_enc_input u_input (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .px_in_valid  (px_in_valid),
    .px_in_data   (px_in_data),
    .px_in_slot   (px_in_slot),
    .px_in_credit (px_in_credit),
    .bb_wr_en     (bb_wr_en),
    .bb_wr_addr   (bb_wr_addr),
    .bb_wr_data   (bb_wr_data),
    .block_first  (block_first),
    .block_last   (block_last),
    .block_slot   (block_slot),
    .half_release (half_release),
    .idle         (input_idle)
  );

  // PARAMETER PASS
  logic [1:0]            param_ready;
  logic [1:0]            param_take;
  logic [1:0][31:0]      param_slot;
  logic [1:0][3:0][10:0] param_fields;
  logic [1:0][3:0]       param_beats;

  fbc_enc_param u_param (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .wr_en        (bb_wr_en),
    .wr_half      (bb_wr_addr[5]),
    .wr_data      (bb_wr_data),
    .wr_first     (block_first),
    .wr_last      (block_last),
    .wr_slot      (block_slot),
    .param_ready  (param_ready),
    .param_take   (param_take),
    .param_slot   (param_slot),
    .param_fields (param_fields),
    .param_beats  (param_beats)
  );

  // BLOCK READER
  logic [1:0]      context_busy;
  logic            advance;
  logic            px_valid;
  logic [31:0]     px_data;
  logic            px_first;
  logic            px_last;
  logic            px_tag;
  logic [3:0][2:0] px_k;
  logic [3:0]      px_raw;

  fbc_enc_reader u_reader (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .param_ready  (param_ready),
    .param_fields (param_fields),
    .context_busy (context_busy),
    .param_take   (param_take),
    .half_release (half_release),
    .bb_rd_en     (bb_rd_en),
    .bb_rd_addr   (bb_rd_addr),
    .bb_rd_data   (bb_rd_data),
    .advance      (advance),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_first     (px_first),
    .px_last      (px_last),
    .px_tag       (px_tag),
    .px_k         (px_k),
    .px_raw       (px_raw)
  );

  // CODERS AND PACKERS
  // Every channel stops together while a packer holds a finished beat that cannot be handed on.
  logic              code_valid;
  logic [3:0][15:0]  code_word;
  logic [3:0][4:0]   code_length;
  logic              code_last;
  logic              code_tag;
  logic [3:0]        beat_valid;
  logic [3:0][255:0] beat_data;
  logic [3:0]        beat_index;
  logic [3:0]        beat_tag;
  logic [3:0]        beat_needed;
  logic [3:0]        beat_pop;
  logic [3:0]        tail_valid;
  logic [3:0][31:0]  tail_data;
  logic [3:0]        tail_tag;
  logic [3:0]        tail_needed;
  logic [3:0]        tail_pop;

  fbc_enc_coder u_coder (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .advance     (advance),
    .in_valid    (px_valid),
    .in_pixel    (px_data),
    .in_first    (px_first),
    .in_last     (px_last),
    .in_tag      (px_tag),
    .in_k        (px_k),
    .in_raw      (px_raw),
    .code_valid  (code_valid),
    .code_word   (code_word),
    .code_length (code_length),
    .code_last   (code_last),
    .code_tag    (code_tag)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    fbc_enc_packer u_packer (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .test_mode   (test_mode),
      .advance     (advance),
      .code_valid  (code_valid),
      .code_word   (code_word[channel]),
      .code_length (code_length[channel]),
      .code_last   (code_last),
      .code_tag    (code_tag),
      .beat_valid  (beat_valid[channel]),
      .beat_data   (beat_data[channel]),
      .beat_index  (beat_index[channel]),
      .beat_tag    (beat_tag[channel]),
      .beat_needed (beat_needed[channel]),
      .beat_pop    (beat_pop[channel]),
      .tail_valid  (tail_valid[channel]),
      .tail_data   (tail_data[channel]),
      .tail_tag    (tail_tag[channel]),
      .tail_needed (tail_needed[channel]),
      .tail_pop    (tail_pop[channel])
    );
  end

  // OUTPUT FIFOS
  logic output_idle;

  fbc_enc_output u_output (
    .clk_core       (clk_core),
    .clk_noc        (clk_noc),
    .rst_core_n     (rst_core_n),
    .rst_noc_n      (rst_noc_n),
    .test_mode      (test_mode),
    .block_start    (param_take != 2'b00),
    .block_half     (param_take[1]),
    .param_slot     (param_slot),
    .param_fields   (param_fields),
    .param_beats    (param_beats),
    .context_busy   (context_busy),
    .advance        (advance),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_tag       (beat_tag),
    .beat_needed    (beat_needed),
    .beat_pop       (beat_pop),
    .tail_valid     (tail_valid),
    .tail_data      (tail_data),
    .tail_tag       (tail_tag),
    .tail_needed    (tail_needed),
    .tail_pop       (tail_pop),
    .idle           (output_idle),
    .wr_req_avail   (wr_req_avail),
    .wr_req_credit  (wr_req_credit),
    .wr_req_valid   (wr_req_valid),
    .wr_req_addr    (wr_req_addr),
    .wr_beat_data   (wr_beat_data),
    .hdr_out_avail  (hdr_out_avail),
    .hdr_out_credit (hdr_out_credit),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_data   (hdr_out_data)
  );

  // IDLE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      enc_idle <= 1'b1;
    end else begin
      enc_idle <= input_idle && output_idle;
    end
  end

endmodule
