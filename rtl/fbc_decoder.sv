// Slice decoder from the read-beat port to the line-buffer write interface.
module fbc_decoder (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         test_mode,
  // READ BEATS, CLK_NOC
  input  logic         rd_beat_valid,
  input  logic [255:0] rd_beat_data,
  output logic         rd_beat_credit,
  // BLOCK ISSUE, CLK_NOC
  input  logic         issue_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  issue_entry,       // bits 15:12 of each channel field are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic         issue_line_last,
  output logic         issue_ready,
  // STAGING MEMORY
  output logic         stg_wr_en,         // clk_noc
  output logic [6:0]   stg_wr_addr,
  output logic [63:0]  stg_wr_data,
  output logic         stg_rd_en,         // clk_core
  output logic [6:0]   stg_rd_addr,
  input  logic [63:0]  stg_rd_data,
  // LINE BUFFER WRITE, CLK_CORE
  input  logic         lbw_block_ready,
  output logic         lbw_valid,
  output logic [127:0] lbw_data,
  output logic         lbw_block_end,
  output logic         lbw_line_last,
  // STATUS, CLK_CORE
  output logic         dec_idle,
  output logic         hdr_error
);

  logic [23:0] written_gray;
  logic [2:0]  finished_gray;
  logic        info_full;
  logic        info_valid;
  logic [48:0] info_data;
  logic        info_pop;

  fbc_dec_receive u_receive (
    .clk            (clk_noc),
    .rst_n          (rst_noc_n),
    .test_mode      (test_mode),
    .rd_beat_valid  (rd_beat_valid),
    .rd_beat_data   (rd_beat_data),
    .rd_beat_credit (rd_beat_credit),
    .issue_valid    (issue_valid),
    .issue_entry    (issue_entry),
    .issue_ready    (issue_ready),
    .finished_gray  (finished_gray),
    .stg_wr_en      (stg_wr_en),
    .stg_wr_addr    (stg_wr_addr),
    .stg_wr_data    (stg_wr_data),
    .written_gray   (written_gray)
  );

  fbc_async_fifo #(
    .WIDTH (49),
    .DEPTH (4)
  ) u_block_info (
    .wr_clk   (clk_noc),
    .wr_rst_n (rst_noc_n),
    .wr_push  (issue_valid),
    .wr_data  ({issue_line_last, issue_entry[59:48], issue_entry[43:32], issue_entry[27:16], issue_entry[11:0]}),
    .wr_full  (info_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_valid (info_valid),
    .rd_data  (info_data),
    .rd_pop   (info_pop)
  );

  fbc_dec_core u_core (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .info_valid      (info_valid),
    .info_data       (info_data),
    .info_pop        (info_pop),
    .written_gray    (written_gray),
    .finished_gray   (finished_gray),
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

  // CHECKS
  // The assertions start at the first reset, since the state before it is
  // arbitrary. The flag is read by them alone, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk_noc) begin
    if (!rst_noc_n) checks_on <= 1'b1;
  end

  // issue_ready allows four unfinished blocks, which is the FIFO's depth.
  a_info_room : assert property (@(posedge clk_noc) disable iff (!rst_noc_n || !checks_on) issue_valid |-> !info_full);

endmodule
