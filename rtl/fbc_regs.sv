// AXI4-Lite register slave with the staged and pending frame settings, STATUS and irq.
module fbc_regs (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        test_mode,
  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  // SETTINGS, READ ON CLK_CORE
  output logic        enc_enable,
  output logic        dec_enable,
  output logic [39:8] enc_pend_base,
  output logic [39:8] enc_pend_hdr,
  output logic [6:0]  enc_pend_width,
  output logic [11:0] enc_pend_lines,
  output logic [39:8] dec_pend_base,
  output logic [39:8] dec_pend_hdr,
  output logic [6:0]  dec_pend_width,
  output logic [11:0] dec_pend_lines,
  output logic        mbist_start,            // high for one clk_cfg cycle
  // STATUS FROM CLK_CORE
  input  logic        evt_enc_done,
  input  logic        evt_dec_done,
  input  logic        evt_hdr_error,
  input  logic        evt_wb_framing,
  input  logic        evt_bus_error,
  input  logic        enc_busy,
  input  logic        dec_busy,
  input  logic        link_up,
  input  logic        mbist_busy,
  input  logic [7:0]  mbist_done,
  input  logic [7:0]  mbist_fail
);

  localparam logic [31:0] BLOCK_ID = 32'h4642_4301;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_COMMIT       = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_EN       = 10'h004;
  localparam logic [9:0] ADDR_ENC_BASE_LO  = 10'h008;
  localparam logic [9:0] ADDR_ENC_BASE_HI  = 10'h009;
  localparam logic [9:0] ADDR_ENC_HDR_LO   = 10'h00A;
  localparam logic [9:0] ADDR_ENC_HDR_HI   = 10'h00B;
  localparam logic [9:0] ADDR_ENC_GEOM     = 10'h00C;
  localparam logic [9:0] ADDR_DEC_BASE_LO  = 10'h010;
  localparam logic [9:0] ADDR_DEC_BASE_HI  = 10'h011;
  localparam logic [9:0] ADDR_DEC_HDR_LO   = 10'h012;
  localparam logic [9:0] ADDR_DEC_HDR_HI   = 10'h013;
  localparam logic [9:0] ADDR_DEC_GEOM     = 10'h014;
  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h018;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h019;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  // Address bits 1:0 and the protection types are ignored
  logic [9:0] unused_inputs;
  assign unused_inputs = {s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_awprot, s_axil_arprot};

  // WRITE CHANNELS
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_now;

  logic        awready;
  logic        wready;

  assign write_now = aw_held && w_held;

  // The reset takes the ready outputs down at once, so that no transfer is taken at an edge at
  // which the slave is being reset. The gate stays open in test mode, as at the port buffers.
  assign s_axil_awready = awready && (rst_n || test_mode);
  assign s_axil_wready  = wready && (rst_n || test_mode);

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      awready        <= 1'b0;
      wready         <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
        awready <= 1'b0;
      end else if (!aw_held && !s_axil_bvalid) begin
        awready <= 1'b1;
      end

      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
        wready <= 1'b0;
      end else if (!w_held && !s_axil_bvalid) begin
        wready <= 1'b1;
      end

      if (write_now) begin
        aw_held       <= 1'b0;
        w_held        <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= RESP_OKAY;
      end else if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // REGISTER WRITES
  logic        enc_en;
  logic        dec_en;
  logic [6:0]  irq_en;
  logic [6:0]  status;
  logic [39:8] enc_base;
  logic [39:8] enc_hdr;
  logic [6:0]  enc_width;
  logic [11:0] enc_lines;
  logic [39:8] dec_base;
  logic [39:8] dec_hdr;
  logic [6:0]  dec_width;
  logic [11:0] dec_lines;

  // Mapped words by word address
  logic [31:0] word_view [32];

  always_comb begin
    word_view                         = '{default: '0};
    word_view[ADDR_ID[4:0]]           = BLOCK_ID;
    word_view[ADDR_CTRL[4:0]]         = {30'd0, dec_en, enc_en};
    word_view[ADDR_STATUS[4:0]]       = {20'd0, mbist_busy, link_up, dec_busy, enc_busy, 1'b0, status};
    word_view[ADDR_IRQ_EN[4:0]]       = {25'd0, irq_en};
    word_view[ADDR_ENC_BASE_LO[4:0]]  = {enc_base[31:8], 8'd0};
    word_view[ADDR_ENC_BASE_HI[4:0]]  = {24'd0, enc_base[39:32]};
    word_view[ADDR_ENC_HDR_LO[4:0]]   = {enc_hdr[31:8], 8'd0};
    word_view[ADDR_ENC_HDR_HI[4:0]]   = {24'd0, enc_hdr[39:32]};
    word_view[ADDR_ENC_GEOM[4:0]]     = {4'd0, enc_lines, 9'd0, enc_width};
    word_view[ADDR_DEC_BASE_LO[4:0]]  = {dec_base[31:8], 8'd0};
    word_view[ADDR_DEC_BASE_HI[4:0]]  = {24'd0, dec_base[39:32]};
    word_view[ADDR_DEC_HDR_LO[4:0]]   = {dec_hdr[31:8], 8'd0};
    word_view[ADDR_DEC_HDR_HI[4:0]]   = {24'd0, dec_hdr[39:32]};
    word_view[ADDR_DEC_GEOM[4:0]]     = {4'd0, dec_lines, 9'd0, dec_width};
    word_view[ADDR_MBIST_STATUS[4:0]] = {16'd0, mbist_fail, mbist_done};
  end

  // Bytes whose strobe is low keep their old value.
  logic [31:0] old_word;
  logic [31:0] new_word;

  assign old_word = aw_word[9:5] == 5'd0 ? word_view[aw_word[4:0]] : 32'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_word[8*b +: 8] = w_strb[b] ? w_data[8*b +: 8] : old_word[8*b +: 8];
    end
  end

  logic       commit_enc;
  logic       commit_dec;
  logic [6:0] status_clear;

  always_comb begin
    commit_enc   = 1'b0;
    commit_dec   = 1'b0;
    status_clear = '0;
    if (write_now && w_strb[0]) begin
      if (aw_word == ADDR_COMMIT) begin
        commit_enc = w_data[0];
        commit_dec = w_data[1];
      end
      if (aw_word == ADDR_STATUS) begin
        status_clear = w_data[6:0];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      enc_en    <= 1'b0;
      dec_en    <= 1'b0;
      irq_en    <= '0;
      enc_base  <= '0;
      enc_hdr   <= '0;
      enc_width <= '0;
      enc_lines <= '0;
      dec_base  <= '0;
      dec_hdr   <= '0;
      dec_width <= '0;
      dec_lines <= '0;
    end else if (write_now) begin
      case (aw_word)
        ADDR_CTRL: begin
          enc_en <= new_word[0];
          dec_en <= new_word[1];
        end
        ADDR_IRQ_EN:      irq_en          <= new_word[6:0];
        ADDR_ENC_BASE_LO: enc_base[31:8]  <= new_word[31:8];
        ADDR_ENC_BASE_HI: enc_base[39:32] <= new_word[7:0];
        ADDR_ENC_HDR_LO:  enc_hdr[31:8]   <= new_word[31:8];
        ADDR_ENC_HDR_HI:  enc_hdr[39:32]  <= new_word[7:0];
        ADDR_ENC_GEOM: begin
          enc_width <= new_word[6:0];
          enc_lines <= new_word[27:16];
        end
        ADDR_DEC_BASE_LO: dec_base[31:8]  <= new_word[31:8];
        ADDR_DEC_BASE_HI: dec_base[39:32] <= new_word[7:0];
        ADDR_DEC_HDR_LO:  dec_hdr[31:8]   <= new_word[31:8];
        ADDR_DEC_HDR_HI:  dec_hdr[39:32]  <= new_word[7:0];
        ADDR_DEC_GEOM: begin
          dec_width <= new_word[6:0];
          dec_lines <= new_word[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign enc_enable = enc_en;
  assign dec_enable = dec_en;

  // PENDING SETS
  logic enc_pend_clk;
  logic dec_pend_clk;

  fbc_clock_gate u_enc_pend_gate (
    .clk       (clk_cfg),
    .enable    (commit_enc || !rst_n),
    .test_mode (test_mode),
    .gated_clk (enc_pend_clk)
  );

  fbc_clock_gate u_dec_pend_gate (
    .clk       (clk_cfg),
    .enable    (commit_dec || !rst_n),
    .test_mode (test_mode),
    .gated_clk (dec_pend_clk)
  );

  always_ff @(posedge enc_pend_clk) begin
    if (!rst_n) begin
      enc_pend_base  <= '0;
      enc_pend_hdr   <= '0;
      enc_pend_width <= '0;
      enc_pend_lines <= '0;
    end else begin
      enc_pend_base  <= enc_base;
      enc_pend_hdr   <= enc_hdr;
      enc_pend_width <= enc_width;
      enc_pend_lines <= enc_lines;
    end
  end

  always_ff @(posedge dec_pend_clk) begin
    if (!rst_n) begin
      dec_pend_base  <= '0;
      dec_pend_hdr   <= '0;
      dec_pend_width <= '0;
      dec_pend_lines <= '0;
    end else begin
      dec_pend_base  <= dec_base;
      dec_pend_hdr   <= dec_hdr;
      dec_pend_width <= dec_width;
      dec_pend_lines <= dec_lines;
    end
  end

  // MEMORY BIST START
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_now && aw_word == ADDR_MBIST_CTRL && w_strb[0] && w_data[0];
    end
  end

  // STATUS
  // A frame was stopped when its direction was busy at the previous sample and the link is now down.
  logic       enc_busy_seen;
  logic       dec_busy_seen;
  logic [6:0] status_set;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      enc_busy_seen <= 1'b0;
      dec_busy_seen <= 1'b0;
    end else begin
      enc_busy_seen <= enc_busy;
      dec_busy_seen <= dec_busy;
    end
  end

  assign status_set = {evt_bus_error,
                       evt_wb_framing,
                       evt_hdr_error,
                       dec_busy_seen && !link_up,
                       enc_busy_seen && !link_up,
                       evt_dec_done,
                       evt_enc_done};

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      status <= '0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq    <= |(status & irq_en);
    end
  end

  // READ CHANNEL
  // A read waits while a write is being performed, so a write accepted with it is seen first.
  logic       ar_held;
  logic [9:0] ar_word;
  logic       arready;

  assign s_axil_arready = arready && (rst_n || test_mode);

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      ar_held        <= 1'b0;
      arready        <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= RESP_OKAY;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held        <= 1'b1;
        arready        <= 1'b0;
      end else if (!ar_held && !s_axil_rvalid) begin
        arready        <= 1'b1;
      end

      if (ar_held && !write_now) begin
        ar_held       <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= RESP_OKAY;
      end else if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_word <= s_axil_araddr[11:2];
    end
    if (ar_held && !write_now) begin
      s_axil_rdata <= ar_word[9:5] == 5'd0 ? word_view[ar_word[4:0]] : 32'd0;
    end
  end

endmodule
