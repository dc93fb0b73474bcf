// Dijon-FBC top: the eight slices, the clk_noc side and the clk_core, clk_cfg and clk_vdec units.
module fbc_top (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_noc,
  input  logic         clk_vdec,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_noc_n,
  input  logic         rst_vdec_n,
  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [437:0] scan_in,                 // chains 384 to 437 are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [437:0] scan_out,
  // AXI4 MASTER
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  // AXI4-LITE SLAVE
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  // WRITEBACK STREAM
  input  logic [255:0] wb_tdata,
  input  logic         wb_tvalid,
  output logic         wb_tready,
  input  logic         wb_tlast,
  input  logic         wb_tuser,
  // SCANOUT STREAM
  output logic [255:0] so_tdata,
  output logic         so_tvalid,
  input  logic         so_tready,
  output logic         so_tlast,
  output logic         so_tuser,
  // THROUGH BUS
  input  logic [511:0] vdec_in_wdata,
  input  logic [63:0]  vdec_in_wstrb,
  input  logic         vdec_in_wlast,
  input  logic         vdec_in_wvalid,
  output logic         vdec_in_wready,
  output logic [511:0] vdec_out_wdata,
  output logic [63:0]  vdec_out_wstrb,
  output logic         vdec_out_wlast,
  output logic         vdec_out_wvalid,
  input  logic         vdec_out_wready
);

  // LINK CONTROL
  logic       core_up;
  logic [7:0] slice_rst_core_n;
  logic       noc_rst_n;
  logic       noc_up;
  logic       noc_drain;
  logic       noc_quiet;
  logic [7:0] slice_rst_noc_n;
  logic       cfg_rst_n;
  logic       vdec_rst_n;

  fbc_link_ctrl u_link (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_noc          (clk_noc),
    .clk_vdec         (clk_vdec),
    .test_mode        (test_mode),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_noc_n        (rst_noc_n),
    .rst_vdec_n       (rst_vdec_n),
    .core_up          (core_up),
    .slice_rst_core_n (slice_rst_core_n),
    .noc_quiet        (noc_quiet),
    .noc_rst_n        (noc_rst_n),
    .noc_up           (noc_up),
    .noc_drain        (noc_drain),
    .slice_rst_noc_n  (slice_rst_noc_n),
    .cfg_rst_n        (cfg_rst_n),
    .vdec_rst_n       (vdec_rst_n)
  );

  // REGISTER SLAVE
  logic        enc_enable;
  logic        dec_enable;
  logic [39:8] enc_pend_base;
  logic [39:8] enc_pend_hdr;
  logic [6:0]  enc_pend_width;
  logic [11:0] enc_pend_lines;
  logic [39:8] dec_pend_base;
  logic [39:8] dec_pend_hdr;
  logic [6:0]  dec_pend_width;
  logic [11:0] dec_pend_lines;
  logic        mbist_start;
  logic        evt_enc_done;
  logic        evt_dec_done;
  logic        evt_hdr_error;
  logic        evt_wb_framing;
  logic        evt_bus_error;
  logic        enc_busy;
  logic        dec_busy;
  logic        mbist_busy;
  logic [7:0]  mbist_done;
  logic [7:0]  mbist_fail;

  fbc_regs u_regs (
    .clk_cfg        (clk_cfg),
    .rst_n          (cfg_rst_n),
    .test_mode      (test_mode),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .enc_enable     (enc_enable),
    .dec_enable     (dec_enable),
    .enc_pend_base  (enc_pend_base),
    .enc_pend_hdr   (enc_pend_hdr),
    .enc_pend_width (enc_pend_width),
    .enc_pend_lines (enc_pend_lines),
    .dec_pend_base  (dec_pend_base),
    .dec_pend_hdr   (dec_pend_hdr),
    .dec_pend_width (dec_pend_width),
    .dec_pend_lines (dec_pend_lines),
    .mbist_start    (mbist_start),
    .evt_enc_done   (evt_enc_done),
    .evt_dec_done   (evt_dec_done),
    .evt_hdr_error  (evt_hdr_error),
    .evt_wb_framing (evt_wb_framing),
    .evt_bus_error  (evt_bus_error),
    .enc_busy       (enc_busy),
    .dec_busy       (dec_busy),
    .link_up        (core_up),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // FRAME CONTROL
  logic        enc_start_enable;
  logic        enc_start_ready;
  logic        enc_start;
  logic        enc_running;
  logic        enc_in_frame;
  logic [6:0]  enc_next_width;
  logic [11:0] enc_next_lines;
  logic [39:8] enc_head_hdr;
  logic [6:0]  enc_head_width;
  logic [11:0] enc_head_lines;
  logic [6:0]  enc_width;
  logic        wb_framing;
  logic        dec_frame_push;
  logic [6:0]  dec_frame_width;
  logic [18:0] dec_frame_blocks;
  logic        dec_frame_done;
  logic        enc_cmd_valid;
  logic [39:8] enc_cmd_hdr_base;
  logic [18:0] enc_cmd_blocks;
  logic        enc_cmd_pop;
  logic        dec_cmd_valid;
  logic [39:8] dec_cmd_hdr_base;
  logic [39:8] dec_cmd_slot_base;
  logic [6:0]  dec_cmd_width;
  logic [18:0] dec_cmd_blocks;
  logic        dec_cmd_pop;
  logic        enc_frame_done;
  logic        bus_error;
  logic        bist_start;

  // SLICE SIGNALS
  logic [7:0]        px_in_credit;
  logic [7:0]        px_in_valid;
  logic [3:0][255:0] px_in_data;                // one for each column
  logic [3:0][31:0]  px_in_slot;
  logic [7:0]        px_out_avail;
  logic [7:0]        px_out_credit;
  logic [7:0]        px_out_valid;
  logic [7:0][255:0] px_out_data;
  logic [7:0]        rd_req_avail;
  logic [7:0]        rd_req_credit;
  logic [7:0]        rd_req_valid;
  logic [7:0][39:5]  rd_req_addr;
  logic [7:0]        rd_req_len;
  logic [7:0]        rd_beat_valid;
  logic [3:0][255:0] rd_beat_data;              // one for each column
  logic [7:0]        rd_beat_credit;
  logic [7:0]        wr_req_avail;
  logic [7:0]        wr_req_credit;
  logic [7:0]        wr_req_valid;
  logic [7:0][39:5]  wr_req_addr;
  logic [7:0][255:0] wr_beat_data;
  logic [7:0]        hdr_in_valid;
  logic [63:0]       hdr_in_data;
  logic              hdr_in_mark;
  logic              hdr_in_line_last;
  logic [7:0]        hdr_in_credit;
  logic [7:0]        hdr_out_avail;
  logic [7:0]        hdr_out_credit;
  logic [7:0]        hdr_out_valid;
  logic [7:0][63:0]  hdr_out_data;
  logic [7:0]        cfg_hdr_error;
  logic [7:0]        bist_done;
  logic [7:0]        bist_fail;
  logic [7:0][47:0]  slice_scan_out;

  // Idle and BIST busy flags of the slices have no consumer in the top
  logic [7:0]        unused_enc_idle;
  logic [7:0]        unused_dec_idle;
  logic [7:0]        unused_bist_busy;

  fbc_frame_ctrl u_frame (
    .clk_core          (clk_core),
    .rst_n             (core_up),
    .clk_noc           (clk_noc),
    .noc_rst_n         (noc_up),
    .enc_enable        (enc_enable),
    .dec_enable        (dec_enable),
    .enc_pend_width    (enc_pend_width),
    .enc_pend_lines    (enc_pend_lines),
    .dec_pend_base     (dec_pend_base),
    .dec_pend_hdr      (dec_pend_hdr),
    .dec_pend_width    (dec_pend_width),
    .dec_pend_lines    (dec_pend_lines),
    .mbist_start       (mbist_start),
    .enc_start_enable  (enc_start_enable),
    .enc_start_ready   (enc_start_ready),
    .enc_start         (enc_start),
    .enc_running       (enc_running),
    .enc_in_frame      (enc_in_frame),
    .enc_next_width    (enc_next_width),
    .enc_next_lines    (enc_next_lines),
    .enc_head_hdr      (enc_head_hdr),
    .enc_head_width    (enc_head_width),
    .enc_head_lines    (enc_head_lines),
    .enc_width         (enc_width),
    .wb_framing        (wb_framing),
    .dec_frame_push    (dec_frame_push),
    .dec_frame_width   (dec_frame_width),
    .dec_frame_blocks  (dec_frame_blocks),
    .dec_frame_done    (dec_frame_done),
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
    .bus_error         (bus_error),
    .slice_hdr_error   (cfg_hdr_error),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .evt_enc_done      (evt_enc_done),
    .evt_dec_done      (evt_dec_done),
    .evt_hdr_error     (evt_hdr_error),
    .evt_wb_framing    (evt_wb_framing),
    .evt_bus_error     (evt_bus_error),
    .enc_busy          (enc_busy),
    .dec_busy          (dec_busy),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // WRITEBACK DISTRIBUTOR
  fbc_distributor u_distributor (
    .clk_core         (clk_core),
    .rst_n            (core_up),
    .test_mode        (test_mode),
    .wb_tdata         (wb_tdata),
    .wb_tvalid        (wb_tvalid),
    .wb_tready        (wb_tready),
    .wb_tlast         (wb_tlast),
    .wb_tuser         (wb_tuser),
    .enc_start_enable (enc_start_enable),
    .enc_start_ready  (enc_start_ready),
    .enc_start        (enc_start),
    .enc_running      (enc_running),
    .enc_in_frame     (enc_in_frame),
    .enc_next_base    (enc_pend_base),
    .enc_next_hdr     (enc_pend_hdr),
    .enc_next_width   (enc_next_width),
    .enc_next_lines   (enc_next_lines),
    .enc_head_hdr     (enc_head_hdr),
    .enc_head_width   (enc_head_width),
    .enc_head_lines   (enc_head_lines),
    .enc_width        (enc_width),
    .wb_framing       (wb_framing),
    .px_in_credit     (px_in_credit),
    .px_in_valid      (px_in_valid),
    .px_in_data       (px_in_data),
    .px_in_slot       (px_in_slot)
  );

  // SCANOUT COLLECTOR
  fbc_collector u_collector (
    .clk_core      (clk_core),
    .rst_n         (core_up),
    .test_mode     (test_mode),
    .frame_push    (dec_frame_push),
    .frame_width   (dec_frame_width),
    .frame_blocks  (dec_frame_blocks),
    .frame_done    (dec_frame_done),
    .px_out_avail  (px_out_avail),
    .px_out_credit (px_out_credit),
    .px_out_valid  (px_out_valid),
    .px_out_data   (px_out_data),
    .so_tdata      (so_tdata),
    .so_tvalid     (so_tvalid),
    .so_tready     (so_tready),
    .so_tlast      (so_tlast),
    .so_tuser      (so_tuser)
  );

  // THROUGH BUS
  fbc_through_bus u_through_bus (
    .clk_vdec        (clk_vdec),
    .rst_n           (vdec_rst_n),
    .test_mode       (test_mode),
    .vdec_in_wdata   (vdec_in_wdata),
    .vdec_in_wstrb   (vdec_in_wstrb),
    .vdec_in_wlast   (vdec_in_wlast),
    .vdec_in_wvalid  (vdec_in_wvalid),
    .vdec_in_wready  (vdec_in_wready),
    .vdec_out_wdata  (vdec_out_wdata),
    .vdec_out_wstrb  (vdec_out_wstrb),
    .vdec_out_wlast  (vdec_out_wlast),
    .vdec_out_wvalid (vdec_out_wvalid),
    .vdec_out_wready (vdec_out_wready)
  );

  // CLK_NOC SIDE
  fbc_noc_side u_noc_side (
    .clk_noc           (clk_noc),
    .rst_noc_n         (noc_rst_n),
    .test_mode         (test_mode),
    .noc_up            (noc_up),
    .noc_drain         (noc_drain),
    .noc_quiet         (noc_quiet),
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
    .bus_error         (bus_error),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awlock      (m_axi_awlock),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awqos       (m_axi_awqos),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arlock      (m_axi_arlock),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arqos       (m_axi_arqos),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .rd_req_avail      (rd_req_avail),
    .rd_req_credit     (rd_req_credit),
    .rd_req_valid      (rd_req_valid),
    .rd_req_addr       (rd_req_addr),
    .rd_req_len        (rd_req_len),
    .rd_beat_valid     (rd_beat_valid),
    .rd_beat_data      (rd_beat_data),
    .rd_beat_credit    (rd_beat_credit),
    .wr_req_avail      (wr_req_avail),
    .wr_req_credit     (wr_req_credit),
    .wr_req_valid      (wr_req_valid),
    .wr_req_addr       (wr_req_addr),
    .wr_beat_data      (wr_beat_data),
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

  // SLICES
  // South row u_slice0 to u_slice3 and north row u_slice4 to u_slice7, west to east.
  fbc_slice u_slice0 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[0]),
    .rst_noc_n        (slice_rst_noc_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:0]),
    .scan_out         (slice_scan_out[0]),
    .px_in_valid      (px_in_valid[0]),
    .px_in_data       (px_in_data[0]),
    .px_in_slot       (px_in_slot[0]),
    .px_in_credit     (px_in_credit[0]),
    .px_out_avail     (px_out_avail[0]),
    .px_out_credit    (px_out_credit[0]),
    .px_out_valid     (px_out_valid[0]),
    .px_out_data      (px_out_data[0]),
    .rd_req_avail     (rd_req_avail[0]),
    .rd_req_credit    (rd_req_credit[0]),
    .rd_req_valid     (rd_req_valid[0]),
    .rd_req_addr      (rd_req_addr[0]),
    .rd_req_len       (rd_req_len[0]),
    .rd_beat_valid    (rd_beat_valid[0]),
    .rd_beat_data     (rd_beat_data[0]),
    .rd_beat_credit   (rd_beat_credit[0]),
    .wr_req_avail     (wr_req_avail[0]),
    .wr_req_credit    (wr_req_credit[0]),
    .wr_req_valid     (wr_req_valid[0]),
    .wr_req_addr      (wr_req_addr[0]),
    .wr_beat_data     (wr_beat_data[0]),
    .hdr_in_valid     (hdr_in_valid[0]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[0]),
    .hdr_out_avail    (hdr_out_avail[0]),
    .hdr_out_credit   (hdr_out_credit[0]),
    .hdr_out_valid    (hdr_out_valid[0]),
    .hdr_out_data     (hdr_out_data[0]),
    .cfg_enc_idle     (unused_enc_idle[0]),
    .cfg_dec_idle     (unused_dec_idle[0]),
    .cfg_hdr_error    (cfg_hdr_error[0]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[0]),
    .bist_done        (bist_done[0]),
    .bist_fail        (bist_fail[0])
  );

  fbc_slice u_slice1 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[1]),
    .rst_noc_n        (slice_rst_noc_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[95:48]),
    .scan_out         (slice_scan_out[1]),
    .px_in_valid      (px_in_valid[1]),
    .px_in_data       (px_in_data[1]),
    .px_in_slot       (px_in_slot[1]),
    .px_in_credit     (px_in_credit[1]),
    .px_out_avail     (px_out_avail[1]),
    .px_out_credit    (px_out_credit[1]),
    .px_out_valid     (px_out_valid[1]),
    .px_out_data      (px_out_data[1]),
    .rd_req_avail     (rd_req_avail[1]),
    .rd_req_credit    (rd_req_credit[1]),
    .rd_req_valid     (rd_req_valid[1]),
    .rd_req_addr      (rd_req_addr[1]),
    .rd_req_len       (rd_req_len[1]),
    .rd_beat_valid    (rd_beat_valid[1]),
    .rd_beat_data     (rd_beat_data[1]),
    .rd_beat_credit   (rd_beat_credit[1]),
    .wr_req_avail     (wr_req_avail[1]),
    .wr_req_credit    (wr_req_credit[1]),
    .wr_req_valid     (wr_req_valid[1]),
    .wr_req_addr      (wr_req_addr[1]),
    .wr_beat_data     (wr_beat_data[1]),
    .hdr_in_valid     (hdr_in_valid[1]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[1]),
    .hdr_out_avail    (hdr_out_avail[1]),
    .hdr_out_credit   (hdr_out_credit[1]),
    .hdr_out_valid    (hdr_out_valid[1]),
    .hdr_out_data     (hdr_out_data[1]),
    .cfg_enc_idle     (unused_enc_idle[1]),
    .cfg_dec_idle     (unused_dec_idle[1]),
    .cfg_hdr_error    (cfg_hdr_error[1]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[1]),
    .bist_done        (bist_done[1]),
    .bist_fail        (bist_fail[1])
  );

  fbc_slice u_slice2 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[2]),
    .rst_noc_n        (slice_rst_noc_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[143:96]),
    .scan_out         (slice_scan_out[2]),
    .px_in_valid      (px_in_valid[2]),
    .px_in_data       (px_in_data[2]),
    .px_in_slot       (px_in_slot[2]),
    .px_in_credit     (px_in_credit[2]),
    .px_out_avail     (px_out_avail[2]),
    .px_out_credit    (px_out_credit[2]),
    .px_out_valid     (px_out_valid[2]),
    .px_out_data      (px_out_data[2]),
    .rd_req_avail     (rd_req_avail[2]),
    .rd_req_credit    (rd_req_credit[2]),
    .rd_req_valid     (rd_req_valid[2]),
    .rd_req_addr      (rd_req_addr[2]),
    .rd_req_len       (rd_req_len[2]),
    .rd_beat_valid    (rd_beat_valid[2]),
    .rd_beat_data     (rd_beat_data[2]),
    .rd_beat_credit   (rd_beat_credit[2]),
    .wr_req_avail     (wr_req_avail[2]),
    .wr_req_credit    (wr_req_credit[2]),
    .wr_req_valid     (wr_req_valid[2]),
    .wr_req_addr      (wr_req_addr[2]),
    .wr_beat_data     (wr_beat_data[2]),
    .hdr_in_valid     (hdr_in_valid[2]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[2]),
    .hdr_out_avail    (hdr_out_avail[2]),
    .hdr_out_credit   (hdr_out_credit[2]),
    .hdr_out_valid    (hdr_out_valid[2]),
    .hdr_out_data     (hdr_out_data[2]),
    .cfg_enc_idle     (unused_enc_idle[2]),
    .cfg_dec_idle     (unused_dec_idle[2]),
    .cfg_hdr_error    (cfg_hdr_error[2]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[2]),
    .bist_done        (bist_done[2]),
    .bist_fail        (bist_fail[2])
  );

  fbc_slice u_slice3 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[3]),
    .rst_noc_n        (slice_rst_noc_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[191:144]),
    .scan_out         (slice_scan_out[3]),
    .px_in_valid      (px_in_valid[3]),
    .px_in_data       (px_in_data[3]),
    .px_in_slot       (px_in_slot[3]),
    .px_in_credit     (px_in_credit[3]),
    .px_out_avail     (px_out_avail[3]),
    .px_out_credit    (px_out_credit[3]),
    .px_out_valid     (px_out_valid[3]),
    .px_out_data      (px_out_data[3]),
    .rd_req_avail     (rd_req_avail[3]),
    .rd_req_credit    (rd_req_credit[3]),
    .rd_req_valid     (rd_req_valid[3]),
    .rd_req_addr      (rd_req_addr[3]),
    .rd_req_len       (rd_req_len[3]),
    .rd_beat_valid    (rd_beat_valid[3]),
    .rd_beat_data     (rd_beat_data[3]),
    .rd_beat_credit   (rd_beat_credit[3]),
    .wr_req_avail     (wr_req_avail[3]),
    .wr_req_credit    (wr_req_credit[3]),
    .wr_req_valid     (wr_req_valid[3]),
    .wr_req_addr      (wr_req_addr[3]),
    .wr_beat_data     (wr_beat_data[3]),
    .hdr_in_valid     (hdr_in_valid[3]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[3]),
    .hdr_out_avail    (hdr_out_avail[3]),
    .hdr_out_credit   (hdr_out_credit[3]),
    .hdr_out_valid    (hdr_out_valid[3]),
    .hdr_out_data     (hdr_out_data[3]),
    .cfg_enc_idle     (unused_enc_idle[3]),
    .cfg_dec_idle     (unused_dec_idle[3]),
    .cfg_hdr_error    (cfg_hdr_error[3]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[3]),
    .bist_done        (bist_done[3]),
    .bist_fail        (bist_fail[3])
  );

  fbc_slice u_slice4 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[4]),
    .rst_noc_n        (slice_rst_noc_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[239:192]),
    .scan_out         (slice_scan_out[4]),
    .px_in_valid      (px_in_valid[4]),
    .px_in_data       (px_in_data[0]),
    .px_in_slot       (px_in_slot[0]),
    .px_in_credit     (px_in_credit[4]),
    .px_out_avail     (px_out_avail[4]),
    .px_out_credit    (px_out_credit[4]),
    .px_out_valid     (px_out_valid[4]),
    .px_out_data      (px_out_data[4]),
    .rd_req_avail     (rd_req_avail[4]),
    .rd_req_credit    (rd_req_credit[4]),
    .rd_req_valid     (rd_req_valid[4]),
    .rd_req_addr      (rd_req_addr[4]),
    .rd_req_len       (rd_req_len[4]),
    .rd_beat_valid    (rd_beat_valid[4]),
    .rd_beat_data     (rd_beat_data[0]),
    .rd_beat_credit   (rd_beat_credit[4]),
    .wr_req_avail     (wr_req_avail[4]),
    .wr_req_credit    (wr_req_credit[4]),
    .wr_req_valid     (wr_req_valid[4]),
    .wr_req_addr      (wr_req_addr[4]),
    .wr_beat_data     (wr_beat_data[4]),
    .hdr_in_valid     (hdr_in_valid[4]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[4]),
    .hdr_out_avail    (hdr_out_avail[4]),
    .hdr_out_credit   (hdr_out_credit[4]),
    .hdr_out_valid    (hdr_out_valid[4]),
    .hdr_out_data     (hdr_out_data[4]),
    .cfg_enc_idle     (unused_enc_idle[4]),
    .cfg_dec_idle     (unused_dec_idle[4]),
    .cfg_hdr_error    (cfg_hdr_error[4]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[4]),
    .bist_done        (bist_done[4]),
    .bist_fail        (bist_fail[4])
  );

  fbc_slice u_slice5 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[5]),
    .rst_noc_n        (slice_rst_noc_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[287:240]),
    .scan_out         (slice_scan_out[5]),
    .px_in_valid      (px_in_valid[5]),
    .px_in_data       (px_in_data[1]),
    .px_in_slot       (px_in_slot[1]),
    .px_in_credit     (px_in_credit[5]),
    .px_out_avail     (px_out_avail[5]),
    .px_out_credit    (px_out_credit[5]),
    .px_out_valid     (px_out_valid[5]),
    .px_out_data      (px_out_data[5]),
    .rd_req_avail     (rd_req_avail[5]),
    .rd_req_credit    (rd_req_credit[5]),
    .rd_req_valid     (rd_req_valid[5]),
    .rd_req_addr      (rd_req_addr[5]),
    .rd_req_len       (rd_req_len[5]),
    .rd_beat_valid    (rd_beat_valid[5]),
    .rd_beat_data     (rd_beat_data[1]),
    .rd_beat_credit   (rd_beat_credit[5]),
    .wr_req_avail     (wr_req_avail[5]),
    .wr_req_credit    (wr_req_credit[5]),
    .wr_req_valid     (wr_req_valid[5]),
    .wr_req_addr      (wr_req_addr[5]),
    .wr_beat_data     (wr_beat_data[5]),
    .hdr_in_valid     (hdr_in_valid[5]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[5]),
    .hdr_out_avail    (hdr_out_avail[5]),
    .hdr_out_credit   (hdr_out_credit[5]),
    .hdr_out_valid    (hdr_out_valid[5]),
    .hdr_out_data     (hdr_out_data[5]),
    .cfg_enc_idle     (unused_enc_idle[5]),
    .cfg_dec_idle     (unused_dec_idle[5]),
    .cfg_hdr_error    (cfg_hdr_error[5]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[5]),
    .bist_done        (bist_done[5]),
    .bist_fail        (bist_fail[5])
  );

  fbc_slice u_slice6 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[6]),
    .rst_noc_n        (slice_rst_noc_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[335:288]),
    .scan_out         (slice_scan_out[6]),
    .px_in_valid      (px_in_valid[6]),
    .px_in_data       (px_in_data[2]),
    .px_in_slot       (px_in_slot[2]),
    .px_in_credit     (px_in_credit[6]),
    .px_out_avail     (px_out_avail[6]),
    .px_out_credit    (px_out_credit[6]),
    .px_out_valid     (px_out_valid[6]),
    .px_out_data      (px_out_data[6]),
    .rd_req_avail     (rd_req_avail[6]),
    .rd_req_credit    (rd_req_credit[6]),
    .rd_req_valid     (rd_req_valid[6]),
    .rd_req_addr      (rd_req_addr[6]),
    .rd_req_len       (rd_req_len[6]),
    .rd_beat_valid    (rd_beat_valid[6]),
    .rd_beat_data     (rd_beat_data[2]),
    .rd_beat_credit   (rd_beat_credit[6]),
    .wr_req_avail     (wr_req_avail[6]),
    .wr_req_credit    (wr_req_credit[6]),
    .wr_req_valid     (wr_req_valid[6]),
    .wr_req_addr      (wr_req_addr[6]),
    .wr_beat_data     (wr_beat_data[6]),
    .hdr_in_valid     (hdr_in_valid[6]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[6]),
    .hdr_out_avail    (hdr_out_avail[6]),
    .hdr_out_credit   (hdr_out_credit[6]),
    .hdr_out_valid    (hdr_out_valid[6]),
    .hdr_out_data     (hdr_out_data[6]),
    .cfg_enc_idle     (unused_enc_idle[6]),
    .cfg_dec_idle     (unused_dec_idle[6]),
    .cfg_hdr_error    (cfg_hdr_error[6]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[6]),
    .bist_done        (bist_done[6]),
    .bist_fail        (bist_fail[6])
  );

  fbc_slice u_slice7 (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (slice_rst_core_n[7]),
    .rst_noc_n        (slice_rst_noc_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[383:336]),
    .scan_out         (slice_scan_out[7]),
    .px_in_valid      (px_in_valid[7]),
    .px_in_data       (px_in_data[3]),
    .px_in_slot       (px_in_slot[3]),
    .px_in_credit     (px_in_credit[7]),
    .px_out_avail     (px_out_avail[7]),
    .px_out_credit    (px_out_credit[7]),
    .px_out_valid     (px_out_valid[7]),
    .px_out_data      (px_out_data[7]),
    .rd_req_avail     (rd_req_avail[7]),
    .rd_req_credit    (rd_req_credit[7]),
    .rd_req_valid     (rd_req_valid[7]),
    .rd_req_addr      (rd_req_addr[7]),
    .rd_req_len       (rd_req_len[7]),
    .rd_beat_valid    (rd_beat_valid[7]),
    .rd_beat_data     (rd_beat_data[3]),
    .rd_beat_credit   (rd_beat_credit[7]),
    .wr_req_avail     (wr_req_avail[7]),
    .wr_req_credit    (wr_req_credit[7]),
    .wr_req_valid     (wr_req_valid[7]),
    .wr_req_addr      (wr_req_addr[7]),
    .wr_beat_data     (wr_beat_data[7]),
    .hdr_in_valid     (hdr_in_valid[7]),
    .hdr_in_data      (hdr_in_data),
    .hdr_in_mark      (hdr_in_mark),
    .hdr_in_line_last (hdr_in_line_last),
    .hdr_in_credit    (hdr_in_credit[7]),
    .hdr_out_avail    (hdr_out_avail[7]),
    .hdr_out_credit   (hdr_out_credit[7]),
    .hdr_out_valid    (hdr_out_valid[7]),
    .hdr_out_data     (hdr_out_data[7]),
    .cfg_enc_idle     (unused_enc_idle[7]),
    .cfg_dec_idle     (unused_dec_idle[7]),
    .cfg_hdr_error    (cfg_hdr_error[7]),
    .bist_start       (bist_start),
    .bist_busy        (unused_bist_busy[7]),
    .bist_done        (bist_done[7]),
    .bist_fail        (bist_fail[7])
  );

  // SCAN OUTPUTS
  assign scan_out = {54'd0, slice_scan_out};

endmodule
