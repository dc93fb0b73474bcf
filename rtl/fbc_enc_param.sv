// Parameter pass: Rice code lengths summed on the block buffer's write stream, k and lengths chosen per channel.
module fbc_enc_param (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // BLOCK STREAM
  input  logic                  wr_en,
  input  logic                  wr_half,
  input  logic [63:0]           wr_data,
  input  logic                  wr_first,
  input  logic                  wr_last,
  input  logic [31:0]           wr_slot,
  // PARAMETERS BY HALF
  output logic [1:0]            param_ready,
  input  logic [1:0]            param_take,
  output logic [1:0][31:0]      param_slot,
  output logic [1:0][3:0][10:0] param_fields,  // per channel {raw, k, length in bytes}
  output logic [1:0][3:0]       param_beats    // beats of all four channels, 4 to 8
);

  function automatic logic [7:0] map_residual(input logic [7:0] value, input logic [7:0] previous);
    logic [7:0] residual;
    residual = value - previous;
    return {residual[6:0], 1'b0} ^ {8{residual[7]}};
  endfunction

  function automatic logic [4:0] code_length(input logic [7:0] mapped, input logic [2:0] k);
    logic [7:0] quotient;
    quotient = mapped >> k;
    if (quotient[7:3] != 5'd0) begin
      return 5'd16;
    end
    return {2'b00, quotient[2:0]} + {2'b00, k} + 5'd1;
  endfunction

  // STAGE 1, MAPPED VALUES
  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  logic                 s1_half;
  logic [3:0][1:0][7:0] s1_mapped;
  logic [31:0]          previous_pixel;
  logic                 s1_clk;

  fbc_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (wr_en),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    previous_pixel <= wr_data[63:32];
    s1_first       <= wr_first;
    s1_last        <= wr_last;
    s1_half        <= wr_half;
    for (int channel = 0; channel < 4; channel++) begin
      s1_mapped[channel][0] <= map_residual(wr_data[8 * channel +: 8],
                                            wr_first ? 8'd0 : previous_pixel[8 * channel +: 8]);
      s1_mapped[channel][1] <= map_residual(wr_data[32 + 8 * channel +: 8], wr_data[8 * channel +: 8]);
    end
  end

  // STAGE 2, LENGTHS OF THE PAIR
  logic                 s2_valid;
  logic                 s2_first;
  logic                 s2_last;
  logic                 s2_half;
  logic [3:0][7:0][5:0] s2_sum;
  logic                 s2_clk;

  fbc_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_half  <= s1_half;
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 8; k++) begin
        s2_sum[channel][k] <= {1'b0, code_length(s1_mapped[channel][0], 3'(k))}
                            + {1'b0, code_length(s1_mapped[channel][1], 3'(k))};
      end
    end
  end

  // STAGE 3, BLOCK TOTALS
  logic                  s3_done;
  logic                  s3_half;
  logic [3:0][7:0][10:0] total;
  logic                  total_clk;

  fbc_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .test_mode (test_mode),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    s3_half <= s2_half;
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 8; k++) begin
        total[channel][k] <= (s2_first ? 11'd0 : total[channel][k]) + {5'd0, s2_sum[channel][k]};
      end
    end
  end

  // STAGES 4 TO 6, SMALLEST TOTAL
  // Each stage halves the candidates and puts the bit of k that it decided above the total.
  // The lower k wins a tie.
  logic                  s4_done;
  logic                  s5_done;
  logic                  s6_done;
  logic                  s4_half;
  logic                  s5_half;
  logic                  s6_half;
  logic [3:0][3:0][11:0] s4_best;
  logic [3:0][1:0][12:0] s5_best;
  logic [3:0][13:0]      s6_best;
  logic                  s4_clk;
  logic                  s5_clk;
  logic                  s6_clk;

  fbc_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_done),
    .test_mode (test_mode),
    .gated_clk (s4_clk)
  );

  fbc_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_done),
    .test_mode (test_mode),
    .gated_clk (s5_clk)
  );

  fbc_clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_done),
    .test_mode (test_mode),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_half <= s3_half;
    for (int channel = 0; channel < 4; channel++) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (total[channel][2 * pair + 1] < total[channel][2 * pair]) begin
          s4_best[channel][pair] <= {1'b1, total[channel][2 * pair + 1]};
        end else begin
          s4_best[channel][pair] <= {1'b0, total[channel][2 * pair]};
        end
      end
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_half <= s4_half;
    for (int channel = 0; channel < 4; channel++) begin
      for (int quad = 0; quad < 2; quad++) begin
        if (s4_best[channel][2 * quad + 1][10:0] < s4_best[channel][2 * quad][10:0]) begin
          s5_best[channel][quad] <= {1'b1, s4_best[channel][2 * quad + 1]};
        end else begin
          s5_best[channel][quad] <= {1'b0, s4_best[channel][2 * quad]};
        end
      end
    end
  end

  always_ff @(posedge s6_clk) begin
    s6_half <= s5_half;
    for (int channel = 0; channel < 4; channel++) begin
      if (s5_best[channel][1][10:0] < s5_best[channel][0][10:0]) begin
        s6_best[channel] <= {1'b1, s5_best[channel][1]};
      end else begin
        s6_best[channel] <= {1'b0, s5_best[channel][0]};
      end
    end
  end

  // STAGE 7, CHANNEL FIELDS
  logic [3:0][10:0] fields;
  logic [3:0]       two_beats;
  logic [3:0]       beat_total;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [10:0] bits;
      logic        raw;
      logic [6:0]  length;
      bits   = s6_best[channel][10:0];
      raw    = bits[10:9] != 2'b00;
      length = raw ? 7'd64 : {1'b0, bits[8:3]} + {6'd0, bits[2:0] != 3'd0};
      two_beats[channel] = raw || (bits[8] && bits[7:0] != 8'd0);
      fields[channel]    = {raw, raw ? 3'd0 : s6_best[channel][13:11], length};
    end
    beat_total = 4'd4 + {3'd0, two_beats[0]} + {3'd0, two_beats[1]}
               + {3'd0, two_beats[2]} + {3'd0, two_beats[3]};
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic             slot_clk;
    logic             field_clk;
    logic [31:0]      slot;
    logic [3:0][10:0] field;
    logic [3:0]       beats;

    fbc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (wr_en && wr_first && wr_half == 1'(half)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    fbc_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (s6_done && s6_half == 1'(half)),
      .test_mode (test_mode),
      .gated_clk (field_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= wr_slot;
    end

    always_ff @(posedge field_clk) begin
      field <= fields;
      beats <= beat_total;
    end

    assign param_slot[half]   = slot;
    assign param_fields[half] = field;
    assign param_beats[half]  = beats;
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_done     <= 1'b0;
      s4_done     <= 1'b0;
      s5_done     <= 1'b0;
      s6_done     <= 1'b0;
      param_ready <= '0;
    end else begin
      s1_valid <= wr_en;
      s2_valid <= s1_valid;
      s3_done  <= s2_valid && s2_last;
      s4_done  <= s3_done;
      s5_done  <= s4_done;
      s6_done  <= s5_done;
      for (int half = 0; half < 2; half++) begin
        if (s6_done && s6_half == 1'(half)) begin
          param_ready[half] <= 1'b1;
        end else if (param_take[half]) begin
          param_ready[half] <= 1'b0;
        end
      end
    end
  end

endmodule
