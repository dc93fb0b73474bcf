// AXI4 read master: pulls slice read requests, issues AR and routes R beats by tag.
module fbc_read_master (
  input  logic                 clk_noc,
  input  logic                 rst_noc_n,
  input  logic                 test_mode,
  input  logic                 noc_up,
  input  logic                 noc_drain,
  output logic                 quiet,
  output logic                 bus_error,
  // HEADER UNIT
  input  logic                 hdr_rd_valid,
  input  logic [39:8]          hdr_rd_addr,
  output logic                 hdr_rd_taken,
  output logic                 hdr_beat_valid,
  output logic [255:0]         hdr_beat_data,
  // AXI4 AR
  output logic [3:0]           m_axi_arid,
  output logic [39:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arlock,
  output logic [3:0]           m_axi_arcache,
  output logic [2:0]           m_axi_arprot,
  output logic [3:0]           m_axi_arqos,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  // AXI4 R
  input  logic [255:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,
  // SLICES
  input  logic [7:0]           rd_req_avail,
  output logic [7:0]           rd_req_credit,
  input  logic [7:0]           rd_req_valid,
  input  logic [7:0][39:5]     rd_req_addr,
  input  logic [7:0]           rd_req_len,
  output logic [7:0]           rd_beat_valid,
  output logic [3:0][255:0]    rd_beat_data,    // one for each column
  input  logic [7:0]           rd_beat_credit
);

  localparam int QUEUE_DEPTH = 9;               // the pull round trip, grant to free slot
  localparam int TAG_DEPTH   = 192;             // three blocks of eight reads for each slice
  localparam int ITEM_BITS   = 39;              // address, length, slice

  logic link_reset;
  logic discard;

  assign link_reset = !rst_noc_n || !noc_up;
  assign discard    = noc_drain || !noc_up;

  // SLICE INPUT REGISTERS
  logic [7:0] avail_pulse;
  logic [7:0] beat_credit_pulse;

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      avail_pulse       <= '0;
      beat_credit_pulse <= '0;
    end else begin
      avail_pulse       <= rd_req_avail;
      beat_credit_pulse <= rd_beat_credit;
    end
  end

  // REQUEST ARBITER
  logic [5:0] request_count [8];
  logic [2:0] cooldown [8];                     // cycles until the slice may be granted again
  logic [3:0] queue_free;
  logic       queue_pop;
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
      request[s] = request_count[s] != '0 && cooldown[s] == '0;
    end
    request[8] = hdr_rd_valid && !local_busy;
    if (discard || queue_free == '0) request = '0;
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
        request_count[s] <= '0;
      end else begin
        request_count[s] <= request_count[s] + 6'(avail_pulse[s]) - 6'(grant[s]);
      end
    end
  end

  // Queue slots are reserved at the grant and freed when the entry leaves the queue.
  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      queue_free <= 4'(QUEUE_DEPTH);
    end else begin
      queue_free <= queue_free - 4'(grant_any) + 4'(queue_pop);
    end
  end

  // CREDIT PIPELINE
  // The west column's credits are delayed most, so every slice's request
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

    assign {rd_req_credit[c + 4], rd_req_credit[c]} = delay[3 - c];
  end

  // MERGE CHAIN
  logic [ITEM_BITS:0] slice_item [8];
  logic [ITEM_BITS:0] merge_stage [1:3];
  logic [ITEM_BITS:0] merged;
  logic               merged_valid;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_item[s] = rd_req_valid[s] ? {1'b1, rd_req_addr[s], rd_req_len[s], 3'(s)} : '0;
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

  // PACING
  // A slice is granted at most once in eight cycles, and once in twelve after
  // a two-beat request, so that its skid has returned a credit before its next
  // beat even when few slices have requests. A request's length is only known
  // on arrival, one cycle before the cooldown ends. Two-beat and header bursts
  // put the R stream behind the grants, so their extra beats hold every
  // cooldown.
  logic [3:0] cooldown_hold;
  logic       two_beat_arrival;

  assign two_beat_arrival = merged_valid && merged[3];

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      cooldown_hold <= '0;
    end else begin
      cooldown_hold <= cooldown_hold - 4'(cooldown_hold != '0) + (grant[8] ? 4'd7 : 4'd0)
                     + 4'(two_beat_arrival);
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      if (link_reset) begin
        cooldown[s] <= '0;
      end else if (grant[s]) begin
        cooldown[s] <= 3'd7;
      end else if (two_beat_arrival && merged[2:0] == 3'(s)) begin
        cooldown[s] <= 3'd4;
      end else if (cooldown[s] != '0 && cooldown_hold == '0) begin
        cooldown[s] <= cooldown[s] - 1'b1;
      end
    end
  end

  // HEADER READ SLOT
  // A header read is written into the queue in the cycle that its grant left
  // free in the merge chain, so the queue keeps grant order.
  logic [6:0] local_delay;
  logic       local_late;
  logic       local_push;

  assign local_push = (local_delay[6] || local_late) && !merged_valid;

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

  assign hdr_rd_taken = local_push;

  // REQUEST QUEUE
  // Entry: address bits 39:5, length bit, header flag and slice.
  localparam int ENTRY_BITS = 40;

  logic [ENTRY_BITS-1:0] queue [16];            // entries past QUEUE_DEPTH are zero
  logic [ENTRY_BITS-1:0] queue_in;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [3:0]            queue_wr_ptr;
  logic [3:0]            queue_rd_ptr;
  logic [3:0]            queue_count;
  logic [3:0]            queue_count_up;
  logic [3:0]            queue_count_down;
  logic                  queue_push;

  assign queue_push = merged_valid || local_push;
  assign queue_in   = merged_valid ? {merged[ITEM_BITS-1:4], merged[3], 1'b0, merged[2:0]}
                                   : {hdr_rd_addr, 3'b000, 1'b0, 1'b1, 3'b000};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    fbc_clock_gate u_gate (
      .clk       (clk_noc),
      .enable    (queue_push && queue_wr_ptr == 4'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= queue_in;
    end

    assign queue[i] = entry;
  end

  for (genvar i = QUEUE_DEPTH; i < 16; i++) begin : g_unused
    assign queue[i] = '0;
  end

  assign queue_head = queue[queue_rd_ptr];

  // The count steps are formed ahead of the pop, which follows ARREADY.
  assign queue_count_up   = queue_count + 1'b1;
  assign queue_count_down = queue_count - 1'b1;

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count  <= '0;
    end else begin
      if (queue_push) queue_wr_ptr <= (queue_wr_ptr == 4'(QUEUE_DEPTH - 1)) ? '0 : queue_wr_ptr + 1'b1;
      if (queue_pop) queue_rd_ptr <= (queue_rd_ptr == 4'(QUEUE_DEPTH - 1)) ? '0 : queue_rd_ptr + 1'b1;
      case ({queue_push, queue_pop})
        2'b10:   queue_count <= queue_count_up;
        2'b01:   queue_count <= queue_count_down;
        default: ;
      endcase
    end
  end

  // AR REGISTER
  logic        tag_full;
  logic        ar_load;
  logic        ar_valid;
  logic        ar_ready;
  logic [39:5] ar_addr;
  logic [2:0]  ar_len;
  logic [2:0]  port_arlen;

  assign ar_load   = queue_count != '0 && !discard && !tag_full && (!ar_valid || ar_ready);
  assign queue_pop = queue_count != '0 && (ar_load || discard);

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  logic ar_clk;

  fbc_clock_gate u_ar_gate (
    .clk       (clk_noc),
    .enable    (ar_load),
    .test_mode (test_mode),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= queue_head[39:5];
    ar_len  <= {{2{queue_head[3]}}, queue_head[3] || queue_head[4]};
  end

  // AR PORT BUFFER
  // ARREADY moves only the buffer's pointers. The burst length rides in the
  // buffer's reset control bits.
  logic [39:5] port_araddr;

  fbc_port_buffer #(.DATA_BITS(35), .CONTROL_BITS(3)) u_ar_port (
    .clk         (clk_noc),
    .rst_n       (rst_noc_n),
    .test_mode   (test_mode),
    .in_valid    (ar_valid),
    .in_ready    (ar_ready),
    .in_data     (ar_addr),
    .in_control  (ar_len),
    .out_valid   (m_axi_arvalid),
    .out_ready   (m_axi_arready),
    .out_data    (port_araddr),
    .out_control (port_arlen),
    .held_control ()
  );

  assign m_axi_araddr = {port_araddr, 5'b00000};

  assign m_axi_arid    = 4'd0;
  assign m_axi_arlen   = {5'd0, port_arlen};
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'd0;
  assign m_axi_arprot  = 3'd0;
  assign m_axi_arqos   = 4'd0;

  // TAG FIFO
  // Tag: header flag and slice. The burst ends with the beat that has rlast.
  logic       tag_valid;
  logic [3:0] tag;
  logic       tag_pop;
  logic       tag_empty;

  fbc_rd_tag_fifo #(
    .WIDTH (4),
    .DEPTH (TAG_DEPTH)
  ) u_tag_fifo (
    .clk        (clk_noc),
    .rst_n      (rst_noc_n),
    .test_mode  (test_mode),
    .push       (ar_load),
    .write_open (queue_count != '0 && !discard),
    .push_data  (queue_head[3:0]),
    .full       (tag_full),
    .head_valid (tag_valid),
    .head_data  (tag),
    .pop        (tag_pop),
    .empty      (tag_empty)
  );

  // R SKID
  logic [256:0] skid [2];                       // rlast and data
  logic         skid_wr_ptr;
  logic         skid_rd_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         r_accept;
  logic         beat_leave;

  assign r_accept = m_axi_rvalid && m_axi_rready;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic         entry_clk;
    logic [256:0] entry;

    // An entry loads on every cycle that it is the free write entry, so
    // that RVALID reaches no clock gate.
    fbc_clock_gate u_gate (
      .clk       (clk_noc),
      .enable    (skid_wr_ptr == 1'(i) && skid_count != 2'd2),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {m_axi_rlast, m_axi_rdata};
    end

    assign skid[i] = entry;
  end

  assign skid_count_next = skid_count + 2'(r_accept) - 2'(beat_leave);

  // RREADY falls when both entries will be full, decoded from the count
  // before RVALID joins, which arrives late from the port.
  logic rready_next;
  logic rready;

  // The reset takes RREADY down at once, so that no beat is taken at an edge at which the
  // skid is being reset. The gate stays open in test mode, as at the port buffers.
  assign m_axi_rready = rready && (rst_noc_n || test_mode);

  assign rready_next = !((skid_count == 2'd2 && !beat_leave) ||
                         (skid_count == 2'd1 && r_accept && !beat_leave) ||
                         (skid_count == 2'd2 && r_accept));

  always_ff @(posedge clk_noc) begin
    if (!rst_noc_n) begin
      skid_wr_ptr  <= 1'b0;
      skid_rd_ptr  <= 1'b0;
      skid_count   <= '0;
      rready       <= 1'b0;
      bus_error    <= 1'b0;
    end else begin
      if (r_accept) skid_wr_ptr <= !skid_wr_ptr;
      if (beat_leave) skid_rd_ptr <= !skid_rd_ptr;
      skid_count   <= skid_count_next;
      rready       <= rready_next;
      bus_error    <= r_accept && (m_axi_rresp == 2'b10 || m_axi_rresp == 2'b11);
    end
  end

  // BEAT ROUTING
  logic [1:0] beat_credit [8];
  logic [7:0] credit_ready;
  logic       tag_header;
  logic [2:0] tag_slice;
  logic       send_slice;
  logic [7:0] send_onehot;

  assign tag_header = tag[3];
  assign tag_slice  = tag[2:0];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ready[s] = beat_credit[s] != '0;
    end
  end

  assign beat_leave     = skid_count != '0 && tag_valid && (discard || tag_header || credit_ready[tag_slice]);
  assign send_slice     = beat_leave && !discard && !tag_header;
  assign send_onehot    = send_slice ? 8'd1 << tag_slice : 8'd0;
  assign tag_pop        = beat_leave && skid[skid_rd_ptr][256];
  assign hdr_beat_valid = beat_leave && !discard && tag_header;
  assign hdr_beat_data  = skid[skid_rd_ptr][255:0];

  always_ff @(posedge clk_noc) begin
    for (int s = 0; s < 8; s++) begin
      if (link_reset) begin
        beat_credit[s] <= '0;
      end else begin
        beat_credit[s] <= beat_credit[s] + 2'(beat_credit_pulse[s]) - 2'(send_onehot[s]);
      end
    end
  end

  // BEAT OUTPUT
  // The beat register is copied by column. Each copy is loaded only for its
  // own slices and placed by them, so the long wire from the skid gets a
  // whole cycle and the copy drives a short one into the slices. Columns 2
  // and 3 share one copy between their pins, so that the wires to and from
  // it overlap only in the middle of the spine, where it has room.
  localparam int COPIES = 3;                    // column 0, column 1, columns 2 and 3

  logic [3:0]               send_column;
  logic [COPIES-1:0]        copy_load;
  logic [COPIES-1:0][255:0] copy_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      send_column[c] = send_onehot[c] || send_onehot[c + 4];
    end
  end

  assign copy_load = {send_column[2] || send_column[3], send_column[1], send_column[0]};

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic         copy_clk;
    logic [255:0] data;

    fbc_clock_gate u_gate (
      .clk       (clk_noc),
      .enable    (copy_load[k]),
      .test_mode (test_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      data <= skid[skid_rd_ptr][255:0];
    end

    assign copy_data[k] = data;
  end

  assign rd_beat_data = {copy_data[2], copy_data[2], copy_data[1], copy_data[0]};

  always_ff @(posedge clk_noc) begin
    if (link_reset) begin
      rd_beat_valid <= '0;
    end else begin
      rd_beat_valid <= send_onehot;
    end
  end

  // QUIET
  assign quiet = !ar_valid && !m_axi_arvalid && tag_empty && skid_count == '0 && queue_free == 4'(QUEUE_DEPTH);

endmodule
