// Slice control: header cache and read-request fetch engine on clk_noc.
module fbc_slice_ctrl #(
  parameter int HDR_ENTRIES = 48                // 32 to 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // HEADER ENTRIES
  input  logic        hdr_in_valid,
  input  logic [63:0] hdr_in_data,
  input  logic        hdr_in_mark,
  input  logic        hdr_in_line_last,
  output logic        hdr_in_credit,
  // BLOCK ISSUE
  output logic        issue_valid,
  output logic [63:0] issue_entry,
  output logic        issue_line_last,
  input  logic        issue_ready,
  // READ REQUESTS
  output logic        rd_req_avail,
  input  logic        rd_req_credit,
  output logic        rd_req_valid,
  output logic [39:5] rd_req_addr,
  output logic        rd_req_len
);

  // The head register holds one entry, so the cache array needs one fewer.
  localparam int CACHE_DEPTH = HDR_ENTRIES - 1;
  localparam int PTR_BITS    = $clog2(CACHE_DEPTH);
  localparam int FILL_BITS   = $clog2(CACHE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(HDR_ENTRIES + 1);
  localparam int REQ_DEPTH   = 8;

  typedef struct packed {
    logic        mark;
    logic        line_last;
    logic [63:0] data;
  } entry_t;

  typedef struct packed {
    logic [39:5] addr;
    logic        len;
  } request_t;

  typedef enum logic {
    IDLE,
    REQUEST
  } fetch_state_t;

  // PORT REGISTERS
  logic   hdr_valid_q;
  entry_t hdr_entry_q;
  logic   credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid_q <= 1'b0;
      credit_q    <= 1'b0;
    end else begin
      hdr_valid_q <= hdr_in_valid;
      credit_q    <= rd_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    hdr_entry_q <= '{mark: hdr_in_mark, line_last: hdr_in_line_last, data: hdr_in_data};
  end

  // HEADER CACHE
  entry_t               cache [CACHE_DEPTH];
  logic [PTR_BITS-1:0]  cache_wr_ptr_q;
  logic [PTR_BITS-1:0]  cache_rd_ptr_q;
  logic [FILL_BITS-1:0] cache_fill_q;
  logic                 head_valid_q;
  entry_t               head_q;
  logic                 head_load;
  logic                 consume;

  for (genvar i = 0; i < CACHE_DEPTH; i++) begin : g_cache
    logic   entry_clk;
    entry_t entry_q;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (hdr_valid_q && cache_wr_ptr_q == PTR_BITS'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= hdr_entry_q;
    end

    assign cache[i] = entry_q;
  end

  assign head_load = (!head_valid_q || consume) && cache_fill_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_wr_ptr_q <= '0;
      cache_rd_ptr_q <= '0;
      cache_fill_q   <= '0;
      head_valid_q   <= 1'b0;
    end else begin
      if (hdr_valid_q) begin
        cache_wr_ptr_q <= cache_wr_ptr_q == PTR_BITS'(CACHE_DEPTH - 1) ? '0 : cache_wr_ptr_q + 1'b1;
      end
      if (head_load) begin
        cache_rd_ptr_q <= cache_rd_ptr_q == PTR_BITS'(CACHE_DEPTH - 1) ? '0 : cache_rd_ptr_q + 1'b1;
      end
      cache_fill_q <= cache_fill_q + FILL_BITS'(hdr_valid_q) - FILL_BITS'(head_load);
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (consume) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  logic head_clk;

  fbc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= cache[cache_rd_ptr_q];
  end

  // HEADER CREDITS
  logic [CREDIT_BITS-1:0] credit_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= CREDIT_BITS'(HDR_ENTRIES);
      hdr_in_credit  <= 1'b0;
    end else begin
      credit_count_q <= credit_count_q + CREDIT_BITS'(consume) - CREDIT_BITS'(credit_count_q != '0);
      hdr_in_credit  <= credit_count_q != '0;
    end
  end

  // FETCH ENGINE
  fetch_state_t state_q;
  logic [31:0]  slot_q;                         // slot address bits 39:8
  logic [7:0]   pending_q;                      // bit 4b+c: beat b of channel c
  logic         merge_q;                        // channel 3 as one two-beat request
  logic [3:0]   two_beats;
  logic         merge;
  logic         issue;
  logic [2:0]   next_beat;
  logic         last_request;
  logic         req_push;
  logic         req_full;

  for (genvar c = 0; c < 4; c++) begin : g_length
    assign two_beats[c] = head_q.data[16*c +: 8] > 8'd32;
  end

  assign merge = two_beats == 4'b1000;
  assign issue = state_q == IDLE && head_valid_q && !head_q.mark && issue_ready;

  always_comb begin
    next_beat = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pending_q[i]) begin
        next_beat = 3'(i);
      end
    end
  end

  assign last_request = (pending_q & (pending_q - 8'd1)) == 8'd0;
  assign req_push     = state_q == REQUEST && !req_full;
  assign consume      = (state_q == IDLE && head_valid_q && head_q.mark) || (req_push && last_request);

  // The request phase lasts at least four cycles, which covers the decoder's
  // one-cycle delay in lowering issue_ready after an issue_valid pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      if (issue) begin
        state_q <= REQUEST;
      end else if (req_push && last_request) begin
        state_q <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_q <= {two_beats[3] && !merge, two_beats[2:0], 4'b1111};
      merge_q   <= merge;
    end else if (req_push) begin
      pending_q <= pending_q & ~(8'd1 << next_beat);
    end
    if (state_q == IDLE && head_valid_q && head_q.mark) begin
      slot_q <= head_q.data[39:8];
    end else if (req_push && last_request) begin
      slot_q <= slot_q + 32'd8;
    end
  end

  assign issue_entry     = head_q.data;
  assign issue_line_last = head_q.line_last;

  // REQUEST FIFO
  request_t [REQ_DEPTH-1:0] req_fifo;
  request_t                 req_new;
  logic [3:0]               req_wr_ptr_q;       // bit 3 is the wrap bit
  logic [3:0]               req_rd_ptr_q;

  assign req_new  = '{addr: {slot_q, next_beat[1:0], next_beat[2]}, len: merge_q && next_beat == 3'd3};
  assign req_full = (req_wr_ptr_q ^ req_rd_ptr_q) == 4'b1000;

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_req
    logic     entry_clk;
    request_t entry_q;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_push && req_wr_ptr_q[2:0] == 3'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= req_new;
    end

    assign req_fifo[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_wr_ptr_q <= '0;
      req_rd_ptr_q <= '0;
      rd_req_avail <= 1'b0;
      rd_req_valid <= 1'b0;
    end else begin
      if (req_push) begin
        req_wr_ptr_q <= req_wr_ptr_q + 4'd1;
      end
      if (credit_q) begin
        req_rd_ptr_q <= req_rd_ptr_q + 4'd1;
      end
      rd_req_avail <= req_push;
      rd_req_valid <= credit_q;
    end
  end

  logic out_clk;

  fbc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (credit_q),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {rd_req_addr, rd_req_len} <= req_fifo[req_rd_ptr_q[2:0]];
  end

endmodule
