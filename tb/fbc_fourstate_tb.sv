// Reset of fbc_top from X in every flop, in four-state simulation.
`timescale 1ns/1ps
module fbc_fourstate_tb;

  localparam real RESET_NS = 64.0;
  localparam real CHECK_NS = 600.0;
  localparam int  CONTROL_COUNT = 19;

  // CLOCKS
  // With +release_unclocked no clock runs until the resets are released,
  // so no flop ever sees its reset.
  bit   clocks_run = 1'b0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_vdec = 1'b0;

  initial begin
    forever begin
      #0.588;
      if (clocks_run) begin
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
      end
      #0.588;
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.313;
    forever begin
      if (clocks_run) begin
        clk_noc = 1'b1;
        clk_vdec = 1'b1;
      end
      #0.5;
      clk_noc = 1'b0;
      clk_vdec = 1'b0;
      #0.5;
    end
  end

  // QUIET INPUTS
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_noc_n = 1'b0;
  logic         rst_vdec_n = 1'b0;
  logic [437:0] scan_out;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic         wb_tready;
  logic [255:0] so_tdata;
  logic         so_tvalid;
  logic         so_tlast;
  logic         so_tuser;
  logic         vdec_in_wready;
  logic [511:0] vdec_out_wdata;
  logic [63:0]  vdec_out_wstrb;
  logic         vdec_out_wlast;
  logic         vdec_out_wvalid;

  fbc_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .clk_noc         (clk_noc),
    .clk_vdec        (clk_vdec),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_noc_n       (rst_noc_n),
    .rst_vdec_n      (rst_vdec_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b0),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b0),
    .m_axi_bid       (4'd0),
    .m_axi_bresp     (2'd0),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b0),
    .m_axi_rid       (4'd0),
    .m_axi_rdata     ('0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .s_axil_awaddr   (12'd0),
    .s_axil_awprot   (3'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (12'd0),
    .s_axil_arprot   (3'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .irq             (irq),
    .wb_tdata        ('0),
    .wb_tvalid       (1'b0),
    .wb_tready       (wb_tready),
    .wb_tlast        (1'b0),
    .wb_tuser        (1'b0),
    .so_tdata        (so_tdata),
    .so_tvalid       (so_tvalid),
    .so_tready       (1'b1),
    .so_tlast        (so_tlast),
    .so_tuser        (so_tuser),
    .vdec_in_wdata   ('0),
    .vdec_in_wstrb   ('0),
    .vdec_in_wlast   (1'b0),
    .vdec_in_wvalid  (1'b0),
    .vdec_in_wready  (vdec_in_wready),
    .vdec_out_wdata  (vdec_out_wdata),
    .vdec_out_wstrb  (vdec_out_wstrb),
    .vdec_out_wlast  (vdec_out_wlast),
    .vdec_out_wvalid (vdec_out_wvalid),
    .vdec_out_wready (1'b1)
  );

  // CONTROL OUTPUTS
  logic [CONTROL_COUNT-1:0] control;
  string names [CONTROL_COUNT] = '{
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq",
    "wb_tready", "so_tvalid", "so_tlast", "so_tuser", "vdec_in_wready", "vdec_out_wvalid", "vdec_out_wlast"
  };

  assign control = {vdec_out_wlast, vdec_out_wvalid, vdec_in_wready, so_tuser, so_tlast, so_tvalid, wb_tready,
                    irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid};

  bit      checking = 1'b0;
  bit      reported [CONTROL_COUNT];
  realtime last_unknown [CONTROL_COUNT];
  int      unknown_count = 0;
  realtime release_time;

  task automatic check_control();
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if ($isunknown(control[i])) last_unknown[i] = $realtime - release_time;
      if (!reported[i] && $isunknown(control[i])) begin
        reported[i] = 1'b1;
        unknown_count++;
        $error("FOURSTATE X %s is %b at %0.3f ns after reset release", names[i], control[i],
               $realtime - release_time);
      end
    end
  endtask

  always @(posedge clk_core or posedge clk_cfg or posedge clk_noc or posedge clk_vdec) begin
    if (checking) check_control();
  end

  // SEQUENCE
  bit unclocked;

  initial begin
    unclocked = $test$plusargs("release_unclocked");
    foreach (reported[i]) reported[i] = 1'b0;
    clocks_run = !unclocked;
    #(RESET_NS);
    {rst_core_n, rst_cfg_n, rst_noc_n, rst_vdec_n} = '1;
    release_time = $realtime;
    #0.001;
    checking = 1'b1;
    check_control();
    clocks_run = 1'b1;
    #(CHECK_NS);
    check_control();
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (reported[i] && $isunknown(control[i]))
        $display("FOURSTATE %s still %b %0.0f ns after reset release", names[i], control[i], CHECK_NS);
      else if (reported[i])
        $display("FOURSTATE %s last X or Z %0.3f ns after reset release", names[i], last_unknown[i]);
    end
    if (unclocked) $display("FOURSTATE resets released with no clock edge during reset");
    if (unknown_count == 0)
      $display("FOURSTATE PASS: %0d control outputs known from reset release for %0.0f ns", CONTROL_COUNT,
               CHECK_NS);
    else
      $display("FOURSTATE FAIL: %0d of %0d control outputs X or Z after reset release", unknown_count,
               CONTROL_COUNT);
    $finish;
  end

endmodule
