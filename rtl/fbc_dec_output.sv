// Decoder output stage, which rebuilds the pixels and packs four to a line-buffer word.
module fbc_dec_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // SYMBOLS FROM THE LOOPS
  input  logic             step,
  input  logic [5:0]       symbol,         // index of the symbol taken with step
  input  logic [3:0][15:0] sym_window,
  input  logic [3:0][8:0]  sym_code,
  // BLOCK IN DECODE
  input  logic [3:0][2:0]  cur_k,
  input  logic [3:0]       cur_raw,
  input  logic [3:0][6:0]  cur_length,
  input  logic             cur_bad,
  input  logic             cur_line_last,
  // LINE BUFFER WRITE
  output logic             lbw_valid,
  output logic [127:0]     lbw_data,
  output logic             lbw_block_end,
  output logic             lbw_line_last,
  // STATUS
  output logic             busy,
  output logic             hdr_error
);

  // SYMBOL STAGE
  logic       out_valid;
  logic [5:0] out_symbol;
  logic       start;

  assign start = step && symbol == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      out_symbol <= symbol;
    end
  end

  // The block's parameters are copied with its first symbol, because the
  // decode side can move to the next block while its last symbol is here.
  logic [3:0][2:0] block_k;
  logic [3:0]      block_raw;
  logic            block_bad;
  logic            block_line_last;

  always_ff @(posedge clk) begin
    if (start) begin
      block_k         <= cur_k;
      block_raw       <= cur_raw;
      block_bad       <= cur_bad;
      block_line_last <= cur_line_last;
    end
  end

  // MAPPED VALUE AND INVERSE PREDICTION
  logic [3:0][7:0]  pixel_byte;
  logic [3:0][7:0]  previous;
  logic [3:0][10:0] budget;                    // bits of the channel's length not yet used
  logic [3:0][10:0] budget_left;
  logic [3:0]       overrun;
  logic             channel_clk;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [2:0] prefix;
    logic [6:0] suffix;
    logic [6:0] suffix_mask;
    logic [7:0] rice_value;
    logic [7:0] value;
    logic [7:0] residual;
    logic [7:0] base;
    logic [4:0] length;

    always_comb begin
      prefix = 3'd0;
      suffix = 7'd0;
      for (int j = 0; j < 8; j++) begin
        prefix = prefix | ({3{sym_code[c][j]}} & 3'(j));
        suffix = suffix | ({7{sym_code[c][j]}} & sym_window[c][j+1 +: 7]);
      end
    end

    assign suffix_mask = ~(7'h7f << block_k[c]);
    assign rice_value  = ({5'd0, prefix} << block_k[c]) | {1'b0, suffix & suffix_mask};

    always_comb begin
      if (block_raw[c]) begin
        value = sym_window[c][7:0];
      end else if (sym_code[c][8]) begin
        value = sym_window[c][15:8];
      end else begin
        value = rice_value;
      end
    end

    assign residual = {value[0], value[7:1] ^ {7{value[0]}}};
    assign base     = out_symbol == 6'd0 ? 8'd0 : previous[c];

    assign length = block_raw[c] ? 5'd8 : sym_code[c][8] ? 5'd16 : {2'd0, prefix} + {2'd0, block_k[c]} + 5'd1;

    assign pixel_byte[c]  = block_raw[c] ? value : base + residual;
    assign budget_left[c] = budget[c] - {6'd0, length};
    assign overrun[c]     = !block_raw[c] && budget_left[c][10];
  end

  fbc_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (out_valid || start),
    .test_mode (test_mode),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (start) begin
        budget[c] <= {1'b0, cur_length[c], 3'd0};
      end else begin
        budget[c] <= budget_left[c];
      end
      if (out_valid) begin
        previous[c] <= pixel_byte[c];
      end
    end
  end

  // LINE BUFFER WORD
  logic [3:0] lane_clk;
  logic       out_last;

  assign out_last = out_valid && out_symbol == 6'd63;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] pixel;

    fbc_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (out_valid && out_symbol[1:0] == 2'(lane)),
      .test_mode (test_mode),
      .gated_clk (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      pixel <= pixel_byte;
    end

    assign lbw_data[32*lane +: 32] = pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbw_valid     <= 1'b0;
      lbw_block_end <= 1'b0;
      lbw_line_last <= 1'b0;
      hdr_error     <= 1'b0;
    end else begin
      lbw_valid     <= out_valid && out_symbol[1:0] == 2'd3;
      lbw_block_end <= out_last;
      lbw_line_last <= out_last && block_line_last;
      hdr_error     <= out_last && (block_bad || |overrun);
    end
  end

  assign busy = out_valid;

endmodule
