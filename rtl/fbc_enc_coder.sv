// Channel coders: residual, mapping and the Rice, escape or raw codeword of every channel, one pixel a cycle.
module fbc_enc_coder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             advance,
  // PIXEL STREAM
  input  logic             in_valid,
  input  logic [31:0]      in_pixel,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_tag,
  input  logic [3:0][2:0]  in_k,
  input  logic [3:0]       in_raw,
  // CODEWORDS
  output logic             code_valid,
  output logic [3:0][15:0] code_word,       // first bit of the substream in bit 0, zero above the length
  output logic [3:0][4:0]  code_length,
  output logic             code_last,
  output logic             code_tag
);

  // STAGE B, MAPPED RESIDUAL
  logic            b_valid;
  logic            b_last;
  logic            b_tag;
  logic [3:0][7:0] b_mapped;
  logic [3:0][7:0] b_byte;                  // also the previous byte of the next pixel
  logic [3:0][2:0] b_k;
  logic [3:0]      b_raw;
  logic            b_clk;

  fbc_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (advance && in_valid),
    .test_mode (test_mode),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_last <= in_last;
    b_tag  <= in_tag;
    b_k    <= in_k;
    b_raw  <= in_raw;
    for (int channel = 0; channel < 4; channel++) begin
      logic [7:0] residual;
      residual = in_pixel[8 * channel +: 8] - (in_first ? 8'd0 : b_byte[channel]);
      b_mapped[channel] <= {residual[6:0], 1'b0} ^ {8{residual[7]}};
      b_byte[channel]   <= in_pixel[8 * channel +: 8];
    end
  end

  // STAGE C, QUOTIENT AND LENGTH
  logic            c_valid;
  logic            c_last;
  logic            c_tag;
  logic [3:0][7:0] c_value;                 // raw byte, escaped value or the k low bits
  logic [3:0][2:0] c_quotient;
  logic [3:0]      c_raw;
  logic [3:0]      c_escape;
  logic [3:0][4:0] c_length;
  logic            c_clk;

  fbc_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (advance && b_valid),
    .test_mode (test_mode),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_last <= b_last;
    c_tag  <= b_tag;
    c_raw  <= b_raw;
    for (int channel = 0; channel < 4; channel++) begin
      logic [7:0] quotient;
      logic       escape;
      quotient = b_mapped[channel] >> b_k[channel];
      escape   = quotient[7:3] != 5'd0;
      c_quotient[channel] <= quotient[2:0];
      c_escape[channel]   <= escape;
      if (b_raw[channel]) begin
        c_value[channel]  <= b_byte[channel];
        c_length[channel] <= 5'd8;
      end else if (escape) begin
        c_value[channel]  <= b_mapped[channel];
        c_length[channel] <= 5'd16;
      end else begin
        c_value[channel]  <= b_mapped[channel] & ~(8'hFF << b_k[channel]);
        c_length[channel] <= {2'b00, quotient[2:0]} + {2'b00, b_k[channel]} + 5'd1;
      end
    end
  end

  // STAGE D, CODEWORD
  logic d_clk;

  fbc_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (advance && c_valid),
    .test_mode (test_mode),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    code_last   <= c_last;
    code_tag    <= c_tag;
    code_length <= c_length;
    for (int channel = 0; channel < 4; channel++) begin
      if (c_raw[channel]) begin
        code_word[channel] <= {8'h00, c_value[channel]};
      end else if (c_escape[channel]) begin
        code_word[channel] <= {c_value[channel], 8'hFF};
      end else begin
        code_word[channel] <= ({8'h00, c_value[channel]} << c_quotient[channel] << 1)
                            | ~(16'hFFFF << c_quotient[channel]);
      end
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid    <= 1'b0;
      c_valid    <= 1'b0;
      code_valid <= 1'b0;
    end else if (advance) begin
      b_valid    <= in_valid;
      c_valid    <= b_valid;
      code_valid <= c_valid;
    end
  end

endmodule
