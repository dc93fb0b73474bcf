// Memory BIST on the final netlists, through the slice's BIST ports or the top's registers.
`timescale 1ns / 1ps

module fbc_gate_mbist_tb;
`ifdef FBC_GATE_TOP
  import fbc_tb_pkg::*;

  localparam int SLICES = 8;
`else
  localparam int SLICES = 1;
`endif
  localparam int TIMEOUT_CYCLES = 100000;        // clk_core cycles from the start

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_vdec = 1'b0;

  // The clocks start once the inputs' start values have crossed the input
  // wires, which the routed delays make as long as a clock's mean arrival
  // (about 0.5 ns), so that no timing check reads them settling from time
  // zero. The reset holds for RESET_NS from time zero either way.
  localparam real CLOCK_START_NS = 2.0;

  // clk_cfg toggles in the same statement as every rising clk_core, so the two never race.
  initial begin
    #(CLOCK_START_NS);
    forever begin
      #0.588;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.588;
      clk_core = 1'b0;
    end
  end

  initial begin
    #(CLOCK_START_NS + 0.313);
    forever begin
      clk_noc = 1'b1;
      clk_vdec = 1'b1;
      #0.5;
      clk_noc = 1'b0;
      clk_vdec = 1'b0;
      #0.5;
    end
  end

  // RESETS
  localparam real RESET_NS = 100.0;

  logic rst_n = 1'b0;

  initial #(RESET_NS) rst_n = 1'b1;

  int core_cycles = 0;

  always @(posedge clk_core) core_cycles++;

  // DESIGN
`ifdef FBC_GATE_TOP
  logic [11:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  fbc_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .clk_noc         (clk_noc),
    .clk_vdec        (clk_vdec),
    .rst_core_n      (rst_n),
    .rst_cfg_n       (rst_n),
    .rst_noc_n       (rst_n),
    .rst_vdec_n      (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (438'd0),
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
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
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

  fbc_tb_axil u_axil (
    .clk_cfg        (clk_cfg),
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
    .s_axil_rready  (s_axil_rready)
  );
`else
  logic bist_start = 1'b0;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;

  fbc_slice dut (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (rst_n),
    .rst_noc_n        (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (48'd0),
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
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );
`endif

  // STUCK BIT
  // Only with the block buffer model of the fault case, which holds one read
  // bit high in the slice that +stuck_slice= names.
`ifdef FBC_MBIST_STUCK
  initial begin
    int stuck_slice;
    if (!$value$plusargs("stuck_slice=%d", stuck_slice)) $fatal(1, "no +stuck_slice=");
`ifdef FBC_GATE_TOP
    case (stuck_slice)
      0: dut.u_slice0.\u_blockbuf.u_macro .stuck = 1'b1;
      1: dut.u_slice1.\u_blockbuf.u_macro .stuck = 1'b1;
      2: dut.u_slice2.\u_blockbuf.u_macro .stuck = 1'b1;
      3: dut.u_slice3.\u_blockbuf.u_macro .stuck = 1'b1;
      4: dut.u_slice4.\u_blockbuf.u_macro .stuck = 1'b1;
      5: dut.u_slice5.\u_blockbuf.u_macro .stuck = 1'b1;
      6: dut.u_slice6.\u_blockbuf.u_macro .stuck = 1'b1;
      7: dut.u_slice7.\u_blockbuf.u_macro .stuck = 1'b1;
      default: $fatal(1, "no slice %0d", stuck_slice);
    endcase
`else
    if (stuck_slice != 0) $fatal(1, "no slice %0d", stuck_slice);
    dut.\u_blockbuf.u_macro .stuck = 1'b1;
`endif
    $display("MBIST stuck bit in slice %0d", stuck_slice);
  end
`endif

  // RUN
  logic [SLICES-1:0] done;
  logic [SLICES-1:0] failed;
  int                start_cycle;

`ifdef FBC_GATE_TOP
  logic [31:0] word;

  task automatic run();
    int polls;
    repeat (32) @(posedge clk_cfg);
    u_axil.read(REG_ID, word);
    if (word !== ID_VALUE) begin
      $display("MBIST ERROR ID reads %h", word);
      return;
    end

    // Both directions idle and the link up
    polls = 0;
    do begin
      repeat (16) @(posedge clk_cfg);
      u_axil.read(REG_STATUS, word);
      if (++polls > 1000) begin
        $display("MBIST ERROR STATUS still %h", word);
        return;
      end
    end while (word[LINK_UP] !== 1'b1 || word[ENC_BUSY] !== 1'b0 || word[DEC_BUSY] !== 1'b0);

    u_axil.write(REG_MBIST_CTRL, 32'd1);
    start_cycle = core_cycles;
    u_axil.read(REG_STATUS, word);
    $display("MBIST STATUS %h after the start", word);
    do begin
      repeat (64) @(posedge clk_cfg);
      u_axil.read(REG_MBIST_STATUS, word);
    end while (word[7:0] !== 8'hFF && core_cycles - start_cycle < TIMEOUT_CYCLES);
    $display("MBIST MBIST_STATUS %h", word);
    done = word[7:0];
    failed = word[15:8];
  endtask
`else
  task automatic run();
    repeat (64) @(posedge clk_core);
    if ({bist_busy, bist_done, bist_fail} !== 3'b000) begin
      $display("MBIST ERROR busy, done and fail are %b after the reset", {bist_busy, bist_done, bist_fail});
      return;
    end

    // One-cycle start pulse
    @(negedge clk_core);
    bist_start = 1'b1;
    start_cycle = core_cycles;
    @(negedge clk_core);
    bist_start = 1'b0;
    while (bist_done !== 1'b1 && core_cycles - start_cycle < TIMEOUT_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    done = bist_done;
    failed = bist_fail;
  endtask
`endif

  initial begin
    done = 'x;
    failed = 'x;
    start_cycle = 0;
    @(posedge rst_n);
    run();
    for (int slice_index = 0; slice_index < SLICES; slice_index++)
      $display("MBIST slice %0d done %b fail %b cycles %0d",
               slice_index, done[slice_index], failed[slice_index], core_cycles - start_cycle);
    $display("MBIST END");
    $finish;
  end

endmodule
