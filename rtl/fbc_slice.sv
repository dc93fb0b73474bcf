// Codec slice: one pixel a cycle of encode and decode, with its memories and BIST.
module fbc_slice #(
  parameter int HDR_ENTRIES = 32
) (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  // TEST
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0]  scan_out,
  // WRITEBACK PIXELS
  input  logic         px_in_valid,
  input  logic [255:0] px_in_data,
  input  logic [31:0]  px_in_slot,
  output logic         px_in_credit,
  // SCANOUT PIXELS
  output logic         px_out_avail,
  input  logic         px_out_credit,
  output logic         px_out_valid,
  output logic [255:0] px_out_data,
  // READ REQUESTS AND BEATS
  output logic         rd_req_avail,
  input  logic         rd_req_credit,
  output logic         rd_req_valid,
  output logic [39:5]  rd_req_addr,
  output logic         rd_req_len,
  input  logic         rd_beat_valid,
  input  logic [255:0] rd_beat_data,
  output logic         rd_beat_credit,
  // WRITE BEATS
  output logic         wr_req_avail,
  input  logic         wr_req_credit,
  output logic         wr_req_valid,
  output logic [39:5]  wr_req_addr,
  output logic [255:0] wr_beat_data,
  // HEADERS
  input  logic         hdr_in_valid,
  input  logic [63:0]  hdr_in_data,
  input  logic         hdr_in_mark,
  input  logic         hdr_in_line_last,
  output logic         hdr_in_credit,
  output logic         hdr_out_avail,
  input  logic         hdr_out_credit,
  output logic         hdr_out_valid,
  output logic [63:0]  hdr_out_data,
  // STATUS AND BIST
  output logic         cfg_enc_idle,
  output logic         cfg_dec_idle,
  output logic         cfg_hdr_error,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail
);

  // Scan chains are stitched by the flow, so the RTL leaves them open.
  assign scan_out = 48'd0;

  // BLOCK BUFFER NETS
  logic        bb_wr_en;
  logic [5:0]  bb_wr_addr;
  logic [63:0] bb_wr_data;
  logic        bb_rd_en;
  logic [5:0]  bb_rd_addr;
  logic [63:0] bb_rd_data;

  // STAGING NETS
  logic        stg_wr_en;
  logic [6:0]  stg_wr_addr;
  logic [63:0] stg_wr_data;
  logic        stg_rd_en;
  logic [6:0]  stg_rd_addr;
  logic [63:0] stg_rd_data;

  // DECODE NETS
  logic         issue_valid;
  logic [63:0]  issue_entry;
  logic         issue_line_last;
  logic         issue_ready;
  logic         lbw_block_ready;
  logic         lbw_valid;
  logic [127:0] lbw_data;
  logic         lbw_block_end;
  logic         lbw_line_last;
  logic         enc_idle;
  logic         dec_idle;
  logic         hdr_error;
  logic         lb_empty;

  // LINE HALF NETS
  logic [1:0]        line_en;
  logic [1:0]        line_we;
  logic [1:0][7:0]   line_addr;
  logic [127:0]      line_wr_data;
  logic [1:0][127:0] line_rd_data;

  // BIST NETS
  logic       bist_sel;
  logic       bist_sel_noc;
  logic [7:0] bist_addr;
  logic       bist_value;
  logic       bist_bb_wr_en;
  logic       bist_bb_rd_en;
  logic       bist_stg_wr_en;
  logic       bist_stg_rd_en;
  logic       bist_line_en;
  logic       bist_line_we;

  // ENCODER
  fbc_encoder u_encoder (
    .clk_core       (clk_core),
    .clk_noc        (clk_noc),
    .rst_core_n     (rst_core_n),
    .rst_noc_n      (rst_noc_n),
    .test_mode      (test_mode),
    .px_in_valid    (px_in_valid),
    .px_in_data     (px_in_data),
    .px_in_slot     (px_in_slot),
    .px_in_credit   (px_in_credit),
    .wr_req_avail   (wr_req_avail),
    .wr_req_credit  (wr_req_credit),
    .wr_req_valid   (wr_req_valid),
    .wr_req_addr    (wr_req_addr),
    .wr_beat_data   (wr_beat_data),
    .hdr_out_avail  (hdr_out_avail),
    .hdr_out_credit (hdr_out_credit),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_data   (hdr_out_data),
    .bb_wr_en       (bb_wr_en),
    .bb_wr_addr     (bb_wr_addr),
    .bb_wr_data     (bb_wr_data),
    .bb_rd_en       (bb_rd_en),
    .bb_rd_addr     (bb_rd_addr),
    .bb_rd_data     (bb_rd_data),
    .enc_idle       (enc_idle)
  );

  // DECODER
  fbc_decoder u_decoder (
    .clk_core        (clk_core),
    .clk_noc         (clk_noc),
    .rst_core_n      (rst_core_n),
    .rst_noc_n       (rst_noc_n),
    .test_mode       (test_mode),
    .rd_beat_valid   (rd_beat_valid),
    .rd_beat_data    (rd_beat_data),
    .rd_beat_credit  (rd_beat_credit),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .issue_line_last (issue_line_last),
    .issue_ready     (issue_ready),
    .stg_wr_en       (stg_wr_en),
    .stg_wr_addr     (stg_wr_addr),
    .stg_wr_data     (stg_wr_data),
    .stg_rd_en       (stg_rd_en),
    .stg_rd_addr     (stg_rd_addr),
    .stg_rd_data     (stg_rd_data),
    .lbw_block_ready (lbw_block_ready),
    .lbw_valid       (lbw_valid),
    .lbw_data        (lbw_data),
    .lbw_block_end   (lbw_block_end),
    .lbw_line_last   (lbw_line_last),
    .dec_idle        (dec_idle),
    .hdr_error       (hdr_error)
  );

  // SLICE CONTROL
  fbc_slice_ctrl #(
    .HDR_ENTRIES (HDR_ENTRIES)
  ) u_control (
    .clk              (clk_noc),
    .rst_n            (rst_noc_n),
    .test_mode        (test_mode),
    .hdr_in_valid     (hdr_in_valid),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .issue_line_last  (issue_line_last),
    .issue_ready      (issue_ready),
    .rd_req_avail     (rd_req_avail),
    .rd_req_credit    (rd_req_credit),
    .rd_req_valid     (rd_req_valid),
    .rd_req_addr      (rd_req_addr),
    .rd_req_len       (rd_req_len)
  );

  // LINE BUFFER
  fbc_linebuf u_linebuf (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .lbw_block_ready (lbw_block_ready),
    .lbw_valid       (lbw_valid),
    .lbw_data        (lbw_data),
    .lbw_block_end   (lbw_block_end),
    .lbw_line_last   (lbw_line_last),
    .px_out_avail    (px_out_avail),
    .px_out_credit   (px_out_credit),
    .px_out_valid    (px_out_valid),
    .px_out_data     (px_out_data),
    .empty           (lb_empty),
    .line_en         (line_en),
    .line_we         (line_we),
    .line_addr       (line_addr),
    .line_wr_data    (line_wr_data),
    .line_rd_data    (line_rd_data)
  );

  // STATUS REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_enc_idle  <= 1'b0;
      cfg_dec_idle  <= 1'b0;
      cfg_hdr_error <= 1'b0;
    end else begin
      cfg_enc_idle  <= enc_idle;
      cfg_dec_idle  <= dec_idle && lb_empty;
      cfg_hdr_error <= hdr_error;
    end
  end

  // MEMORY BIST
  fbc_mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .clk_noc       (clk_noc),
    .rst_noc_n     (rst_noc_n),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .slice_idle    (cfg_enc_idle && cfg_dec_idle),
    .bist_sel      (bist_sel),
    .bist_sel_noc  (bist_sel_noc),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bb_wr_en      (bist_bb_wr_en),
    .bb_rd_en      (bist_bb_rd_en),
    .bb_rd_data    (bb_rd_data),
    .stg_wr_en     (bist_stg_wr_en),
    .stg_rd_en     (bist_stg_rd_en),
    .stg_rd_data   (stg_rd_data),
    .line_en       (bist_line_en),
    .line_we       (bist_line_we),
    .line0_rd_data (line_rd_data[0]),
    .line1_rd_data (line_rd_data[1])
  );

  // MEMORIES
  fbc_ram_blockbuf u_blockbuf (
    .clk          (clk_core),
    .bist_sel     (bist_sel),
    .wr_en        (bb_wr_en),
    .wr_addr      (bb_wr_addr),
    .wr_data      (bb_wr_data),
    .rd_en        (bb_rd_en),
    .rd_addr      (bb_rd_addr),
    .rd_data      (bb_rd_data),
    .bist_wr_en   (bist_bb_wr_en),
    .bist_wr_addr (bist_addr[5:0]),
    .bist_wr_data ({64{bist_value}}),
    .bist_rd_en   (bist_bb_rd_en),
    .bist_rd_addr (bist_addr[5:0])
  );

  fbc_ram_staging u_staging (
    .clk_noc      (clk_noc),
    .clk_core     (clk_core),
    .bist_sel_noc (bist_sel_noc),
    .bist_sel     (bist_sel),
    .wr_en        (stg_wr_en),
    .wr_addr      (stg_wr_addr),
    .wr_data      (stg_wr_data),
    .bist_wr_en   (bist_stg_wr_en),
    .bist_wr_addr (bist_addr[6:0]),
    .bist_wr_data ({64{bist_value}}),
    .rd_en        (stg_rd_en),
    .rd_addr      (stg_rd_addr),
    .rd_data      (stg_rd_data),
    .bist_rd_en   (bist_stg_rd_en),
    .bist_rd_addr (bist_addr[6:0])
  );

  fbc_ram_line u_line0 (
    .clk          (clk_core),
    .bist_sel     (bist_sel),
    .en           (line_en[0]),
    .we           (line_we[0]),
    .addr         (line_addr[0]),
    .wr_data      (line_wr_data),
    .rd_data      (line_rd_data[0]),
    .bist_en      (bist_line_en),
    .bist_we      (bist_line_we),
    .bist_addr    (bist_addr),
    .bist_wr_data ({128{bist_value}})
  );

  fbc_ram_line u_line1 (
    .clk          (clk_core),
    .bist_sel     (bist_sel),
    .en           (line_en[1]),
    .we           (line_we[1]),
    .addr         (line_addr[1]),
    .wr_data      (line_wr_data),
    .rd_data      (line_rd_data[1]),
    .bist_en      (bist_line_en),
    .bist_we      (bist_line_we),
    .bist_addr    (bist_addr),
    .bist_wr_data ({128{bist_value}})
  );

endmodule
