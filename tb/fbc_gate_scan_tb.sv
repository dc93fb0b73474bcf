// Scan shift through every chain of a final netlist, fbc_slice or fbc_top.
`timescale 1ns / 1ps

module fbc_gate_scan_tb;

`ifdef FBC_GATE_TOP
  localparam int CHAINS = 438;
`else
  localparam int CHAINS = 48;
`endif
  localparam int CYCLES = 1024;

  // SHIFT CLOCK
  // Every clock of the block shifts at 100 MHz on the same edges.
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SCAN PORTS
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef FBC_GATE_TOP
  fbc_top dut (
    .clk_core        (clk),
    .clk_cfg         (clk),
    .clk_noc         (clk),
    .clk_vdec        (clk),
    .rst_core_n      (1'b1),
    .rst_cfg_n       (1'b1),
    .rst_noc_n       (1'b1),
    .rst_vdec_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_awready   (1'b0),
    .m_axi_wready    (1'b0),
    .m_axi_bid       (4'd0),
    .m_axi_bresp     (2'd0),
    .m_axi_bvalid    (1'b0),
    .m_axi_arready   (1'b0),
    .m_axi_rid       (4'd0),
    .m_axi_rdata     (256'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .s_axil_awaddr   (12'd0),
    .s_axil_awprot   (3'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (12'd0),
    .s_axil_arprot   (3'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_rready   (1'b1),
    .wb_tdata        (256'd0),
    .wb_tvalid       (1'b0),
    .wb_tlast        (1'b0),
    .wb_tuser        (1'b0),
    .so_tready       (1'b1),
    .vdec_in_wdata   (512'd0),
    .vdec_in_wstrb   (64'd0),
    .vdec_in_wlast   (1'b0),
    .vdec_in_wvalid  (1'b0),
    .vdec_out_wready (1'b1)
  );
`else
  fbc_slice dut (
    .clk_core         (clk),
    .clk_noc          (clk),
    .rst_core_n       (1'b1),
    .rst_noc_n        (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .px_in_valid      (1'b0),
    .px_in_data       (256'd0),
    .px_in_slot       (32'd0),
    .px_out_credit    (1'b0),
    .rd_req_credit    (1'b0),
    .rd_beat_valid    (1'b0),
    .rd_beat_data     (256'd0),
    .wr_req_credit    (1'b0),
    .hdr_in_valid     (1'b0),
    .hdr_in_data      (64'd0),
    .hdr_in_mark      (1'b0),
    .hdr_in_line_last (1'b0),
    .hdr_out_credit   (1'b0),
    .bist_start       (1'b0)
  );
`endif

  // SHIFT
  // The outputs are sampled on the falling edge before the next bit is
  // driven, so a bit driven in cycle t shows at cycle t + length.
  initial begin
    string file;
    if (!$value$plusargs("pattern=%s", file)) $fatal(1, "no +pattern= file");
    $readmemb(file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
