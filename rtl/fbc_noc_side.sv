// The clk_noc side of the top: read master, write master and header unit.
module fbc_noc_side (
  input  logic              clk_noc,
  input  logic              rst_noc_n,
  input  logic              test_mode,
  // LINK CONTROL, CLK_NOC
  input  logic              noc_up,
  input  logic              noc_drain,
  output logic              noc_quiet,
  // FRAME COMMANDS
  input  logic              enc_cmd_valid,
  input  logic [39:8]       enc_cmd_hdr_base,
  input  logic [18:0]       enc_cmd_blocks,
  output logic              enc_cmd_pop,
  input  logic              dec_cmd_valid,
  input  logic [39:8]       dec_cmd_hdr_base,
  input  logic [39:8]       dec_cmd_slot_base,
  input  logic [6:0]        dec_cmd_width,
  input  logic [18:0]       dec_cmd_blocks,
  output logic              dec_cmd_pop,
  // EVENTS
  output logic              enc_frame_done,
  output logic              bus_error,
  // AXI4 MASTER
  output logic [3:0]        m_axi_awid,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awlock,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic [3:0]        m_axi_awqos,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        m_axi_bid,          // one ID for all writes
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  output logic [3:0]        m_axi_arid,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arlock,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  output logic [3:0]        m_axi_arqos,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        m_axi_rid,          // one ID for all reads
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  // SLICES
  input  logic [7:0]        rd_req_avail,
  output logic [7:0]        rd_req_credit,
  input  logic [7:0]        rd_req_valid,
  input  logic [7:0][39:5]  rd_req_addr,
  input  logic [7:0]        rd_req_len,
  output logic [7:0]        rd_beat_valid,
  output logic [3:0][255:0] rd_beat_data,       // one for each column
  input  logic [7:0]        rd_beat_credit,
  input  logic [7:0]        wr_req_avail,
  output logic [7:0]        wr_req_credit,
  input  logic [7:0]        wr_req_valid,
  input  logic [7:0][39:5]  wr_req_addr,
  input  logic [7:0][255:0] wr_beat_data,
  output logic [7:0]        hdr_in_valid,
  output logic [63:0]       hdr_in_data,
  output logic              hdr_in_mark,
  output logic              hdr_in_line_last,
  input  logic [7:0]        hdr_in_credit,
  input  logic [7:0]        hdr_out_avail,
  output logic [7:0]        hdr_out_credit,
  input  logic [7:0]        hdr_out_valid,
  input  logic [7:0][63:0]  hdr_out_data
);

  logic         read_quiet;
  logic         write_quiet;
  logic         read_error;
  logic         write_error;
  logic         hdr_rd_valid;
  logic [39:8]  hdr_rd_addr;
  logic         hdr_rd_taken;
  logic         hdr_beat_valid;
  logic [255:0] hdr_beat_data;
  logic         hdr_wr_valid;
  logic [39:5]  hdr_wr_addr;
  logic [255:0] hdr_wr_data;
  logic [3:0]   hdr_wr_mask;
  logic         hdr_wr_last;
  logic         hdr_wr_taken;
  logic         hdr_last_pull;

  assign noc_quiet = read_quiet && write_quiet;
  assign bus_error = read_error || write_error;

  fbc_read_master u_read_master (
    .clk_noc        (clk_noc),
    .rst_noc_n      (rst_noc_n),
    .test_mode      (test_mode),
    .noc_up         (noc_up),
    .noc_drain      (noc_drain),
    .quiet          (read_quiet),
    .bus_error      (read_error),
    .hdr_rd_valid   (hdr_rd_valid),
    .hdr_rd_addr    (hdr_rd_addr),
    .hdr_rd_taken   (hdr_rd_taken),
    .hdr_beat_valid (hdr_beat_valid),
    .hdr_beat_data  (hdr_beat_data),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .rd_req_avail   (rd_req_avail),
    .rd_req_credit  (rd_req_credit),
    .rd_req_valid   (rd_req_valid),
    .rd_req_addr    (rd_req_addr),
    .rd_req_len     (rd_req_len),
    .rd_beat_valid  (rd_beat_valid),
    .rd_beat_data   (rd_beat_data),
    .rd_beat_credit (rd_beat_credit)
  );

  fbc_write_master u_write_master (
    .clk_noc        (clk_noc),
    .rst_noc_n      (rst_noc_n),
    .test_mode      (test_mode),
    .noc_up         (noc_up),
    .noc_drain      (noc_drain),
    .quiet          (write_quiet),
    .bus_error      (write_error),
    .enc_frame_done (enc_frame_done),
    .hdr_wr_valid   (hdr_wr_valid),
    .hdr_wr_addr    (hdr_wr_addr),
    .hdr_wr_data    (hdr_wr_data),
    .hdr_wr_mask    (hdr_wr_mask),
    .hdr_wr_last    (hdr_wr_last),
    .hdr_wr_taken   (hdr_wr_taken),
    .hdr_last_pull  (hdr_last_pull),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .wr_req_avail   (wr_req_avail),
    .wr_req_credit  (wr_req_credit),
    .wr_req_valid   (wr_req_valid),
    .wr_req_addr    (wr_req_addr),
    .wr_beat_data   (wr_beat_data)
  );

  fbc_header_unit u_header_unit (
    .clk_noc           (clk_noc),
    .rst_noc_n         (rst_noc_n),
    .test_mode         (test_mode),
    .noc_up            (noc_up),
    .noc_drain         (noc_drain),
    .enc_cmd_valid     (enc_cmd_valid),
    .enc_cmd_hdr_base  (enc_cmd_hdr_base),
    .enc_cmd_blocks    (enc_cmd_blocks),
    .enc_cmd_pop       (enc_cmd_pop),
    .dec_cmd_valid     (dec_cmd_valid),
    .dec_cmd_hdr_base  (dec_cmd_hdr_base),
    .dec_cmd_slot_base (dec_cmd_slot_base),
    .dec_cmd_width     (dec_cmd_width),
    .dec_cmd_blocks    (dec_cmd_blocks),
    .dec_cmd_pop       (dec_cmd_pop),
    .enc_frame_done    (enc_frame_done),
    .hdr_rd_valid      (hdr_rd_valid),
    .hdr_rd_addr       (hdr_rd_addr),
    .hdr_rd_taken      (hdr_rd_taken),
    .hdr_beat_valid    (hdr_beat_valid),
    .hdr_beat_data     (hdr_beat_data),
    .hdr_wr_valid      (hdr_wr_valid),
    .hdr_wr_addr       (hdr_wr_addr),
    .hdr_wr_data       (hdr_wr_data),
    .hdr_wr_mask       (hdr_wr_mask),
    .hdr_wr_last       (hdr_wr_last),
    .hdr_wr_taken      (hdr_wr_taken),
    .hdr_last_pull     (hdr_last_pull),
    .hdr_in_valid      (hdr_in_valid),
    .hdr_in_data       (hdr_in_data),
    .hdr_in_mark       (hdr_in_mark),
    .hdr_in_line_last  (hdr_in_line_last),
    .hdr_in_credit     (hdr_in_credit),
    .hdr_out_avail     (hdr_out_avail),
    .hdr_out_credit    (hdr_out_credit),
    .hdr_out_valid     (hdr_out_valid),
    .hdr_out_data      (hdr_out_data)
  );

endmodule
