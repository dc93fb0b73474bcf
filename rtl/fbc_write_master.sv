// AXI4 write master: pulls slot and header beats into a buffer and writes each as a one-beat burst.
module fbc_write_master (
  input  logic                  clk_noc,
  input  logic                  rst_noc_n,
  input  logic                  test_mode,
  input  logic                  noc_up,
  input  logic                  noc_drain,
  output logic                  quiet,
  output logic                  bus_error,
  output logic                  enc_frame_done,
  // HEADER UNIT
  input  logic                  hdr_wr_valid,
  input  logic [39:5]           hdr_wr_addr,
  input  logic [255:0]          hdr_wr_data,
  input  logic [3:0]            hdr_wr_mask,    // one bit for each 8-byte entry
  input  logic                  hdr_wr_last,
  output logic                  hdr_wr_taken,
  input  logic                  hdr_last_pull,
  // AXI4 AW
  output logic [3:0]            m_axi_awid,
  output logic [39:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_awlock,
  output logic [3:0]            m_axi_awcache,
  output logic [2:0]            m_axi_awprot,
  output logic [3:0]            m_axi_awqos,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  // AXI4 W
  output logic [255:0]          m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  // AXI4 B
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  // SLICES
  input  logic [7:0]            wr_req_avail,
  output logic [7:0]            wr_req_credit,
  input  logic [7:0]            wr_req_valid,
  input  logic [7:0][39:5]      wr_req_addr,
  input  logic [7:0][255:0]     wr_beat_data
);

  localparam int DEPTH     = 9;                 // the pull round trip, grant to free slot
  localparam int ITEM_BITS = 291;               // address and data

  logic link_reset;
  logic discard;

  assign link_reset = !rst_noc_n || !noc_up;
  assign discard    = noc_drain || !noc_up;

  // SLICE INPUT REGISTERS
  logic [7:0] avail_pulse;

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      avail_pulse <= '0;
    end else begin
      avail_pulse <= wr_req_avail;
    end
  end

  // PULL ARBITER
  logic [3:0] beat_count [8];
  logic [3:0] free_slots;
  logic       local_busy;
  logic [8:0] request;
  logic [8:0] priority_mask;
  logic [8:0] masked;
  logic [8:0] grant;
  logic       grant_any;

  function automatic logic [8:0] lowest_one(input logic [8:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 9; i++) begin
      lowest_one[i] = bits[i] && !seen;
      seen          = seen || bits[i];
    end
  endfunction

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      request[s] = beat_count[s] != '0;
    end
    request[8] = hdr_wr_valid && !local_busy;
    if (discard || free_slots == '0) request = '0;
  end

  assign masked    = request & priority_mask;
  assign grant     = (masked != '0) ? lowest_one(masked) : lowest_one(request);
  assign grant_any = request != '0;

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      priority_mask <= '0;
    end else if (grant_any) begin
      for (int i = 0; i < 9; i++) begin
        priority_mask[i] <= (grant & ((9'd1 << i) - 9'd1)) != '0;
      end
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      if (link_reset) begin
        beat_count[s] <= '0;
      end else begin
        beat_count[s] <= beat_count[s] + 4'(avail_pulse[s]) - 4'(grant[s]);
      end
    end
  end

  // CREDIT PIPELINE
  // The west column's credits are delayed most, so every slice's beat
  // reaches the west end of the merge chain seven cycles after its grant.
  for (genvar c = 0; c < 4; c++) begin : g_credit
    logic [1:0] delay [4 - c];

    always_ff @(posedge clk_noc) begin
      if (link_reset) begin
        for (int k = 0; k < 4 - c; k++) delay[k] <= '0;
      end else begin
        delay[0] <= {grant[c + 4], grant[c]};
        for (int k = 1; k < 4 - c; k++) delay[k] <= delay[k - 1];
      end
    end

    assign {wr_req_credit[c + 4], wr_req_credit[c]} = delay[3 - c];
  end

  // MERGE CHAIN
  logic [ITEM_BITS:0] slice_item [8];
  logic [ITEM_BITS:0] merge_stage [1:3];
  logic [ITEM_BITS:0] merged;
  logic               merged_valid;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_item[s] = wr_req_valid[s] ? {1'b1, wr_req_addr[s], wr_beat_data[s]} : '0;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      merge_stage[3] <= '0;
      merge_stage[2] <= '0;
      merge_stage[1] <= '0;
    end else begin
      merge_stage[3] <= slice_item[3] | slice_item[7];
      merge_stage[2] <= merge_stage[3] | slice_item[2] | slice_item[6];
      merge_stage[1] <= merge_stage[2] | slice_item[1] | slice_item[5];
    end
  end

  assign merged       = merge_stage[1] | slice_item[0] | slice_item[4];
  assign merged_valid = merged[ITEM_BITS] && noc_up;

  // HEADER BEAT SLOT
  // A header beat is written into the buffer in the cycle that its grant left
  // free in the merge chain, so the buffer keeps grant order.
  logic [6:0] local_delay;
  logic       local_late;
  logic       local_push;

  assign local_push = (local_delay[6] || local_late) && !merged_valid && noc_up;

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      local_delay <= '0;
      local_late  <= 1'b0;
      local_busy  <= 1'b0;
    end else begin
      local_delay <= {local_delay[5:0], grant[8]};
      local_late  <= (local_delay[6] || local_late) && merged_valid;
      local_busy  <= (local_busy || grant[8]) && !local_push;
    end
  end

  assign hdr_wr_taken = local_push;

  // BEAT BUFFER
  logic [39:5]  buffer_addr [16];               // entries past DEPTH are zero
  logic [3:0]   buffer_mask [16];
  logic [255:0] buffer_data [16];
  logic [3:0]   wr_ptr;
  logic [3:0]   aw_ptr;
  logic [3:0]   w_ptr;
  logic [3:0]   aw_backlog;                   // stored, AW not yet loaded
  logic [3:0]   w_backlog;                    // AW loaded, W not yet loaded
  logic [3:0]   aw_backlog_up;
  logic [3:0]   aw_backlog_down;
  logic [3:0]   w_backlog_up;
  logic [3:0]   w_backlog_down;
  logic [3:0]   inflight;                     // granted, not yet stored
  logic         push;
  logic         aw_load;
  logic         w_load;
  logic         drop;
  logic         freed;

  assign push  = merged_valid || local_push;

  // The backlog steps are formed ahead of the loads, which follow AWREADY
  // and WREADY. A drop only comes while discarding, when no AW loads.
  assign aw_backlog_up   = aw_backlog + 1'b1;
  assign aw_backlog_down = aw_backlog - 1'b1;
  assign w_backlog_up    = w_backlog + 1'b1;
  assign w_backlog_down  = w_backlog - 1'b1;
  assign drop  = discard && w_backlog == '0 && aw_backlog != '0;
  assign freed = w_load || drop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic         entry_clk;
    logic [39:5]  entry_addr;
    logic [3:0]   entry_mask;
    logic [255:0] entry_data;

    fbc_clock_gate u_gate (
      .clk       (clk_noc),
      .enable    (push && wr_ptr == 4'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (merged_valid) begin
        entry_addr <= merged[ITEM_BITS-1:256];
        entry_mask <= 4'hf;
        entry_data <= merged[255:0];
      end else begin
        entry_addr <= hdr_wr_addr;
        entry_mask <= hdr_wr_mask;
        entry_data <= hdr_wr_data;
      end
    end

    assign buffer_addr[i] = entry_addr;
    assign buffer_mask[i] = entry_mask;
    assign buffer_data[i] = entry_data;
  end

  for (genvar i = DEPTH; i < 16; i++) begin : g_unused
    assign buffer_addr[i] = '0;
    assign buffer_mask[i] = '0;
    assign buffer_data[i] = '0;
  end

  function automatic logic [3:0] next_index(input logic [3:0] index);
    return (index == 4'(DEPTH - 1)) ? 4'd0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      wr_ptr     <= '0;
      aw_ptr     <= '0;
      w_ptr      <= '0;
      aw_backlog <= '0;
      w_backlog  <= '0;
    end else begin
      if (push) wr_ptr <= next_index(wr_ptr);
      if (aw_load || drop) aw_ptr <= next_index(aw_ptr);
      if (w_load || drop) w_ptr <= next_index(w_ptr);
      case ({push, aw_load || drop})
        2'b10:   aw_backlog <= aw_backlog_up;
        2'b01:   aw_backlog <= aw_backlog_down;
        default: ;
      endcase
      case ({aw_load, w_load})
        2'b10:   w_backlog <= w_backlog_up;
        2'b01:   w_backlog <= w_backlog_down;
        default: ;
      endcase
    end
  end

  // Slots lost with the slices' in-flight beats are returned when the link drops.
  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      inflight   <= '0;
      free_slots <= 4'(DEPTH);
    end else if (!noc_up) begin
      inflight   <= '0;
      free_slots <= 4'(DEPTH) - aw_backlog - w_backlog + 4'(freed);
    end else begin
      inflight   <= inflight + 4'(grant_any) - 4'(push);
      free_slots <= free_slots - 4'(grant_any) + 4'(freed);
    end
  end

  // AW AND W REGISTERS
  // W is loaded with its AW or after it, never ahead, so that a drain can drop
  // every buffered beat whose AW has not gone out.
  logic [9:0]   outstanding;
  logic         b_valid;
  logic         aw_valid;
  logic         aw_ready;
  logic [39:5]  aw_addr;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic [31:0]  w_strb;

  assign aw_load = aw_backlog != '0 && !discard && !outstanding[9] && (!aw_valid || aw_ready);
  assign w_load  = (w_backlog != '0 || aw_load) && (!w_valid || w_ready);

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (w_load) begin
        w_valid <= 1'b1;
      end else if (w_ready) begin
        w_valid <= 1'b0;
      end
    end
  end

  logic aw_clk;
  logic w_clk;

  fbc_clock_gate u_aw_gate (
    .clk       (clk_noc),
    .enable    (aw_load),
    .test_mode (test_mode),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= buffer_addr[aw_ptr];
  end

  fbc_clock_gate u_w_gate (
    .clk       (clk_noc),
    .enable    (w_load),
    .test_mode (test_mode),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= buffer_data[w_ptr];
    for (int lane = 0; lane < 4; lane++) begin
      w_strb[8 * lane +: 8] <= {8{buffer_mask[w_ptr][lane]}};
    end
  end

  // AW AND W PORT BUFFERS
  // AWREADY and WREADY move only the buffers' pointers. An AW counts as
  // outstanding once it enters its buffer. The strobes ride in the W
  // buffer's reset control bits, and address bit 5 in the AW buffer's.
  logic [39:6] port_awaddr;

  fbc_port_buffer #(.DATA_BITS(34), .CONTROL_BITS(1)) u_aw_port (
    .clk         (clk_noc),
    .rst_n       (rst_noc_n),
    .test_mode   (test_mode),
    .in_valid    (aw_valid),
    .in_ready    (aw_ready),
    .in_data     (aw_addr[39:6]),
    .in_control  (aw_addr[5]),
    .out_valid   (m_axi_awvalid),
    .out_ready   (m_axi_awready),
    .out_data    (port_awaddr),
    .out_control (m_axi_awaddr[5]),
    .held_control ()
  );

  assign m_axi_awaddr[39:6] = port_awaddr;
  assign m_axi_awaddr[4:0]  = 5'b00000;

  fbc_port_buffer #(.DATA_BITS(256), .CONTROL_BITS(32)) u_w_port (
    .clk         (clk_noc),
    .rst_n       (rst_noc_n),
    .test_mode   (test_mode),
    .in_valid    (w_valid),
    .in_ready    (w_ready),
    .in_data     (w_data),
    .in_control  (w_strb),
    .out_valid   (m_axi_wvalid),
    .out_ready   (m_axi_wready),
    .out_data    (m_axi_wdata),
    .out_control (m_axi_wstrb),
    .held_control ()
  );

  assign m_axi_awid    = 4'd1;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'd0;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;
  assign m_axi_wlast   = 1'b1;
  assign m_axi_bready  = rst_noc_n || test_mode; // low only in reset

  // WRITE RESPONSES
  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      b_valid     <= 1'b0;
      bus_error   <= 1'b0;
      outstanding <= '0;
    end else begin
      b_valid     <= m_axi_bvalid;
      bus_error   <= m_axi_bvalid && (m_axi_bresp == 2'b10 || m_axi_bresp == 2'b11);
      outstanding <= outstanding + 10'(aw_valid && aw_ready) - 10'(b_valid);
    end
  end

  // FRAME COMPLETION
  // The slices announce every slot beat of a frame before its last header
  // entry is pulled, so the beat counts at that pull cover the frame. Once
  // those beats are granted and the last header beat is stored, the frame is
  // done with the response of the last item granted before then.
  logic [3:0] residual [8];
  logic       residual_zero;
  logic       frame_armed;
  logic       last_header_stored;
  logic       barrier_active;
  logic [9:0] barrier_count;

  always_comb begin
    residual_zero = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (residual[s] != '0) residual_zero = 1'b0;
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      if (link_reset) begin
        residual[s] <= '0;
      end else if (hdr_last_pull) begin
        residual[s] <= beat_count[s] - 4'(grant[s]);
      end else if (grant[s] && residual[s] != '0) begin
        residual[s] <= residual[s] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk_noc) begin
    if (link_reset || noc_drain) begin
      frame_armed        <= 1'b0;
      last_header_stored <= 1'b0;
      barrier_active     <= 1'b0;
      barrier_count      <= '0;
      enc_frame_done     <= 1'b0;
    end else begin
      enc_frame_done <= 1'b0;
      if (hdr_last_pull) frame_armed <= 1'b1;
      if (local_push && hdr_wr_last) last_header_stored <= 1'b1;
      if (barrier_active) begin
        if (barrier_count == '0) begin
          enc_frame_done     <= 1'b1;
          barrier_active     <= 1'b0;
          frame_armed        <= 1'b0;
          last_header_stored <= 1'b0;
        end else begin
          barrier_count <= barrier_count - 10'(b_valid);
        end
      end else if (frame_armed && last_header_stored && residual_zero) begin
        barrier_active <= 1'b1;
        barrier_count  <= outstanding + 10'(aw_valid) + 10'(aw_backlog) + 10'(inflight) - 10'(b_valid);
      end
    end
  end

  // QUIET
  assign quiet = inflight == '0 && aw_backlog == '0 && w_backlog == '0 && !aw_valid && !w_valid
              && !m_axi_awvalid && !m_axi_wvalid
              && outstanding == '0;

endmodule
