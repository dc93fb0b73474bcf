// Encoder output: block contexts, the write and header FIFOs into clk_noc and their pulled ports.
module fbc_enc_output (
  input  logic                  clk_core,
  input  logic                  clk_noc,
  input  logic                  rst_core_n,
  input  logic                  rst_noc_n,
  input  logic                  test_mode,
  // BLOCK START, CLK_CORE
  input  logic                  block_start,
  input  logic                  block_half,
  input  logic [1:0][31:0]      param_slot,
  input  logic [1:0][3:0][10:0] param_fields,
  input  logic [1:0][3:0]       param_beats,
  output logic [1:0]            context_busy,
  // PACKERS, CLK_CORE
  output logic                  advance,
  input  logic [3:0]            beat_valid,
  input  logic [3:0][255:0]     beat_data,
  input  logic [3:0]            beat_index,
  input  logic [3:0]            beat_tag,
  input  logic [3:0]            beat_needed,
  output logic [3:0]            beat_pop,
  input  logic [3:0]            tail_valid,
  input  logic [3:0][31:0]      tail_data,
  input  logic [3:0]            tail_tag,
  input  logic [3:0]            tail_needed,
  output logic [3:0]            tail_pop,
  output logic                  idle,
  // WRITE BEATS, CLK_NOC
  output logic                  wr_req_avail,
  input  logic                  wr_req_credit,
  output logic                  wr_req_valid,
  output logic [39:5]           wr_req_addr,
  output logic [255:0]          wr_beat_data,
  // HEADER ENTRIES, CLK_NOC
  output logic                  hdr_out_avail,
  input  logic                  hdr_out_credit,
  output logic                  hdr_out_valid,
  output logic [63:0]           hdr_out_data
);

  // BLOCK CONTEXTS
  // A context lives from the block's first read until its header entry enters the header FIFO.
  logic [1:0][31:0]       context_slot;
  logic [1:0][3:0][10:0]  context_fields;
  logic [1:0][3:0]        context_remaining;   // beats not yet in the write FIFO

  for (genvar half = 0; half < 2; half++) begin : g_context
    logic             context_clk;
    logic [31:0]      slot;
    logic [3:0][10:0] fields;

    fbc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (block_start && block_half == 1'(half)),
      .test_mode (test_mode),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      slot   <= param_slot[half];
      fields <= param_fields[half];
    end

    assign context_slot[half]   = slot;
    assign context_fields[half] = fields;
  end

  // BEAT SELECT
  // Registers that their packer needs again go first, then the other tails, then the other beats.
  logic [15:0]  request;
  logic [15:0]  grant;
  logic [3:0]   beat_grant;
  logic [3:0]   tail_grant;
  logic         beat_full;
  logic         beat_empty;
  logic         beat_push;
  logic [255:0] push_data;
  logic [1:0]   push_channel;
  logic         push_index;
  logic         push_tag;

  assign request    = {beat_valid & ~beat_needed, tail_valid & ~tail_needed, tail_valid & tail_needed,
                       beat_valid & beat_needed};
  assign grant      = request & (~request + 16'd1);
  assign beat_grant = grant[3:0] | grant[15:12];
  assign tail_grant = grant[7:4] | grant[11:8];
  assign beat_push  = request != 16'd0 && !beat_full;
  assign beat_pop   = beat_full ? 4'd0 : beat_grant;
  assign tail_pop   = beat_full ? 4'd0 : tail_grant;

  // STALL
  // The coder stops while a packer needs a register that will not be emptied in this cycle. One register
  // that a packer needs is emptied a cycle, unless the FIFO is full.
  logic [7:0] urgent;

  assign urgent  = {tail_valid & tail_needed, beat_valid & beat_needed};
  assign advance = !(beat_full && urgent != 8'd0) && (urgent & (urgent - 8'd1)) == 8'd0;

  always_comb begin
    push_data    = '0;
    push_channel = '0;
    push_index   = 1'b0;
    push_tag     = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      if (tail_grant[channel]) begin
        push_data[31:0] = push_data[31:0] | tail_data[channel];
        push_index      = 1'b1;
        push_tag        = push_tag | tail_tag[channel];
      end
      if (beat_grant[channel]) begin
        push_data  = push_data | beat_data[channel];
        push_index = push_index | beat_index[channel];
        push_tag   = push_tag | beat_tag[channel];
      end
      if (tail_grant[channel] || beat_grant[channel]) begin
        push_channel = push_channel | 2'(channel);
      end
    end
  end

  // WRITE FIFO
  fbc_enc_cdc_fifo #(
    .WIDTH (291),
    .DEPTH (4)
  ) u_beat_fifo (
    .test_mode (test_mode),
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_n),
    .wr_push   (beat_push),
    .wr_data   ({context_slot[push_tag], push_channel, push_index, push_data}),
    .wr_full   (beat_full),
    .wr_empty  (beat_empty),
    .rd_clk    (clk_noc),
    .rd_rst_n  (rst_noc_n),
    .rd_avail  (wr_req_avail),
    .rd_credit (wr_req_credit),
    .rd_valid  (wr_req_valid),
    .rd_data   ({wr_req_addr, wr_beat_data})
  );

  // HEADER ORDER
  // Beats are counted off a cycle after they enter the FIFO, to keep the count out of the select path.
  logic header_tag;
  logic header_full;
  logic header_empty;
  logic header_push;
  logic pushed;
  logic pushed_tag;

  assign header_push = context_busy[header_tag] && context_remaining[header_tag] == 4'd0 && !header_full;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      context_busy      <= '0;
      context_remaining <= '0;
      header_tag        <= 1'b0;
      pushed            <= 1'b0;
      pushed_tag        <= 1'b0;
    end else begin
      pushed     <= beat_push;
      pushed_tag <= push_tag;
      for (int half = 0; half < 2; half++) begin
        if (block_start && block_half == 1'(half)) begin
          context_busy[half]      <= 1'b1;
          context_remaining[half] <= param_beats[half];
        end else begin
          if (pushed && pushed_tag == 1'(half)) begin
            context_remaining[half] <= context_remaining[half] - 4'd1;
          end
          if (header_push && header_tag == 1'(half)) begin
            context_busy[half] <= 1'b0;
          end
        end
      end
      if (header_push) begin
        header_tag <= !header_tag;
      end
    end
  end

  // HEADER FIFO
  // Only the eleven used bits of each channel cross, and the entry is widened at the port.
  logic [3:0][10:0] header_fields;

  fbc_enc_cdc_fifo #(
    .WIDTH (44),
    .DEPTH (4)
  ) u_header_fifo (
    .test_mode (test_mode),
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_n),
    .wr_push   (header_push),
    .wr_data   (context_fields[header_tag]),
    .wr_full   (header_full),
    .wr_empty  (header_empty),
    .rd_clk    (clk_noc),
    .rd_rst_n  (rst_noc_n),
    .rd_avail  (hdr_out_avail),
    .rd_credit (hdr_out_credit),
    .rd_valid  (hdr_out_valid),
    .rd_data   (header_fields)
  );

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      hdr_out_data[16 * channel +: 16] = {4'd0, header_fields[channel][10:7], 1'b0, header_fields[channel][6:0]};
    end
  end

  assign idle = context_busy == 2'b00 && beat_empty && header_empty;

endmodule
