// Block reader: reads finished halves of the block buffer back at one pixel a cycle.
module fbc_enc_reader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // PARAMETERS BY HALF
  input  logic [1:0]            param_ready,
  input  logic [1:0][3:0][10:0] param_fields,
  input  logic [1:0]            context_busy,  // the output side still holds the last block of the half
  output logic [1:0]            param_take,
  output logic [1:0]            half_release,
  // BLOCK BUFFER READ PORT
  output logic                  bb_rd_en,
  output logic [5:0]            bb_rd_addr,
  input  logic [63:0]           bb_rd_data,
  // PIXEL STREAM
  input  logic                  advance,
  output logic                  px_valid,
  output logic [31:0]           px_data,
  output logic                  px_first,
  output logic                  px_last,
  output logic                  px_tag,        // half of the block, which tags it downstream
  output logic [3:0][2:0]       px_k,
  output logic [3:0]            px_raw
);

  // WORD BUFFER
  // An entry is claimed when its read is issued and takes its data two cycles later.
  logic [63:0]     word_data [2];
  logic [1:0]      word_valid;
  logic [1:0]      word_tag;
  logic [1:0]      word_first;
  logic [1:0]      word_last;
  logic [3:0][2:0] word_k [2];
  logic [3:0]      word_raw [2];
  logic [1:0]      word_count;
  logic            issue_ptr;
  logic            fill_ptr;
  logic            head_ptr;
  logic            phase;
  logic            word_pop;
  logic            fill;

  // READ ISSUE
  // The parameters of a half hold until its last read is issued, because only then can the next block
  // be written into it.
  logic            read_active;
  logic            read_half;
  logic [4:0]      read_word;
  logic [3:0][2:0] read_k;
  logic [3:0]      read_raw;
  logic            issue_room;
  logic            start;
  logic            issue;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      read_k[channel]   = param_fields[read_half][channel][9:7];
      read_raw[channel] = param_fields[read_half][channel][10];
    end
  end

  assign issue_room = word_count != 2'd2 || word_pop;
  assign start      = !read_active && issue_room && param_ready[read_half] && !context_busy[read_half];
  assign issue      = start || (read_active && issue_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_half    <= 1'b0;
      read_word    <= '0;
      bb_rd_en     <= 1'b0;
      param_take   <= '0;
      half_release <= '0;
    end else begin
      bb_rd_en     <= issue;
      param_take   <= '0;
      half_release <= '0;
      if (start) begin
        read_active           <= 1'b1;
        param_take[read_half] <= 1'b1;
      end
      if (issue) begin
        read_word <= read_word + 5'd1;
      end
      if (issue && read_word == 5'd31) begin
        read_active             <= 1'b0;
        read_half               <= !read_half;
        half_release[read_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bb_rd_addr            <= {read_half, read_word};
      word_tag[issue_ptr]   <= read_half;
      word_first[issue_ptr] <= read_word == 5'd0;
      word_last[issue_ptr]  <= read_word == 5'd31;
      word_k[issue_ptr]     <= read_k;
      word_raw[issue_ptr]   <= read_raw;
    end
  end

  // READ DATA CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= bb_rd_en;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_word;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill && fill_ptr == 1'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= bb_rd_data;
    end

    assign word_data[entry] = entry_word;
  end

  // PIXEL SELECT
  logic load;

  assign load     = advance && word_valid[head_ptr];
  assign word_pop = load && phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      word_valid <= '0;
      issue_ptr  <= 1'b0;
      fill_ptr   <= 1'b0;
      head_ptr   <= 1'b0;
      phase      <= 1'b0;
      px_valid   <= 1'b0;
    end else begin
      word_count <= word_count + {1'b0, issue} - {1'b0, word_pop};
      if (issue) begin
        issue_ptr <= !issue_ptr;
      end
      if (fill) begin
        word_valid[fill_ptr] <= 1'b1;
        fill_ptr             <= !fill_ptr;
      end
      if (word_pop) begin
        word_valid[head_ptr] <= 1'b0;
        head_ptr             <= !head_ptr;
      end
      if (load) begin
        phase <= !phase;
      end
      if (advance) begin
        px_valid <= word_valid[head_ptr];
      end
    end
  end

  logic pixel_clk;

  fbc_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    px_data  <= phase ? word_data[head_ptr][63:32] : word_data[head_ptr][31:0];
    px_first <= word_first[head_ptr] && !phase;
    px_last  <= word_last[head_ptr] && phase;
    px_tag   <= word_tag[head_ptr];
    px_k     <= word_k[head_ptr];
    px_raw   <= word_raw[head_ptr];
  end

endmodule
