// Writeback stream input: frame and block counting, and beats sent to their slices against credits.
module fbc_distributor (
  input  logic                clk_core,
  input  logic                rst_n,                // low while the link is down
  input  logic                test_mode,
  // WRITEBACK STREAM
  input  logic [255:0]        wb_tdata,
  input  logic                wb_tvalid,
  output logic                wb_tready,
  input  logic                wb_tlast,
  input  logic                wb_tuser,
  // FRAME CONTROL
  input  logic                enc_start_enable,
  input  logic                enc_start_ready,
  output logic                enc_start,
  output logic                enc_running,          // the frame at the head of the buffer is being sent
  output logic                enc_in_frame,         // a started frame has beats still to send
  input  logic [39:8]         enc_next_base,
  input  logic [39:8]         enc_next_hdr,
  input  logic [6:0]          enc_next_width,
  input  logic [11:0]         enc_next_lines,
  output logic [39:8]         enc_head_hdr,         // the set taken with the head beat
  output logic [6:0]          enc_head_width,
  output logic [11:0]         enc_head_lines,
  input  logic [6:0]          enc_width,
  output logic                wb_framing,           // one-cycle pulse
  // SLICES
  input  logic [7:0]          px_in_credit,
  output logic [7:0]          px_in_valid,
  output logic [3:0][255:0]   px_in_data,           // one for each column
  output logic [3:0][31:0]    px_in_slot            // one for each column
);

  localparam int SET_BITS = 83;                 // frame base, header base, width, lines

  // INPUT BUFFER
  // wb_tvalid moves only the buffer's pointers, never the wide registers'
  // enables. Each entry also takes the pending set and ENC_EN of the cycle
  // in which wb_ accepts the beat, so that a frame starts with the set and
  // the enable that were current when its wb_tuser beat was taken, however
  // long the beat then waits behind the previous frame.
  logic                head_valid;
  logic [255:0]        head_data;
  logic [SET_BITS-1:0] head_set;
  logic [39:8]         head_base;
  logic                head_tlast;
  logic                head_tuser;
  logic                head_opens;              // wb_tuser with ENC_EN set when taken
  logic [2:0]          held_control;
  logic                pop;

  fbc_port_buffer #(.DATA_BITS(256 + SET_BITS), .CONTROL_BITS(3)) u_port (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (wb_tvalid),
    .in_ready     (wb_tready),
    .in_data      ({wb_tdata, enc_next_base, enc_next_hdr, enc_next_width, enc_next_lines}),
    .in_control   ({wb_tlast, wb_tuser, wb_tuser && enc_start_enable}),
    .out_valid    (head_valid),
    .out_ready    (pop),
    .out_data     ({head_data, head_set}),
    .out_control  ({head_tlast, head_tuser, head_opens}),
    .held_control (held_control)
  );

  assign {head_base, enc_head_hdr, enc_head_width, enc_head_lines} = head_set;

  // CREDITS
  logic [7:0][3:0] credits;
  logic [7:0][3:0] credits_next;
  logic [7:0]      credit_ok;
  logic [7:0]      send_to;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credits_next[s] = credits[s] + {3'd0, px_in_credit[s]} - {3'd0, send_to[s]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits   <= '0;
      credit_ok <= '0;
    end else begin
      credits <= credits_next;
      for (int s = 0; s < 8; s++) begin
        credit_ok[s] <= credits_next[s] != 4'd0;
      end
    end
  end

  // FRAME COUNTING
  logic        in_frame;
  logic [2:0]  beat;
  logic [2:0]  slice;                           // block n mod 8
  logic [6:0]  blocks_left;                     // in the line, after this block
  logic        last_in_line;
  logic [11:0] lines_left;                      // after this line
  logic        last_line;
  logic        start_beat;
  logic        send;
  logic        discard;
  logic        block_end;
  logic        line_end;

  assign start_beat   = !in_frame && head_opens;
  assign send         = head_valid && credit_ok[slice] && (in_frame || (start_beat && enc_start_ready));
  assign discard      = head_valid && !in_frame && !start_beat;
  assign pop          = send || discard;
  assign enc_start    = send && !in_frame;
  assign enc_running  = in_frame;
  assign enc_in_frame = in_frame || held_control[0];
  assign block_end    = beat == 3'd7;
  assign line_end     = block_end && last_in_line;

  always_comb begin
    send_to        = '0;
    send_to[slice] = send;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat     <= '0;
      slice    <= '0;
    end else if (send) begin
      in_frame <= !(line_end && last_line);
      beat     <= beat + 3'd1;
      if (block_end) begin
        slice <= (line_end && last_line) ? 3'd0 : slice + 3'd1;
      end
    end
  end

  // Between frames the counters follow the head beat's geometry, so they hold its value at the
  // start edge without waiting for the start decision.
  always_ff @(posedge clk_core) begin
    if (!in_frame) begin
      blocks_left  <= enc_head_width - 7'd1;
      last_in_line <= enc_head_width == 7'd1;
      lines_left   <= enc_head_lines - 12'd1;
      last_line    <= enc_head_lines == 12'd1;
    end else if (send && block_end) begin
      if (last_in_line) begin
        blocks_left  <= enc_width - 7'd1;
        last_in_line <= enc_width == 7'd1;
        lines_left   <= lines_left - 12'd1;
        last_line    <= lines_left == 12'd1;
      end else begin
        blocks_left  <= blocks_left - 7'd1;
        last_in_line <= blocks_left == 7'd1;
      end
    end
  end

  // FRAMING ERRORS
  // A misplaced wb_tuser or wb_tlast is flagged and the beat is still used as pixel data.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wb_framing <= 1'b0;
    end else begin
      wb_framing <= send && ((in_frame && head_tuser) || head_tlast != (in_frame && line_end));
    end
  end

  // SPINE REGISTERS
  // The beat and slot registers are copied by column. Each copy is placed by its own slices, so
  // the long wire from the skid gets a whole cycle. Columns 1 and 2 share one copy between their
  // pins, so that the wires to and from it overlap only in the middle of the spine, where it has
  // room. A beat copy loads only for its own slices. Every slot copy loads alike: it follows the
  // head beat's frame base between frames and takes the next block's slot, formed ahead because
  // blocks start at least eight beats apart.
  localparam int COPIES = 3;                    // column 0, columns 1 and 2, column 3

  logic [3:0]               send_column;
  logic [COPIES-1:0]        copy_load;
  logic [COPIES-1:0][255:0] copy_data;
  logic [COPIES-1:0][31:0]  copy_slot;
  logic [31:0]              slot_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      send_column[c] = send_to[c] || send_to[c + 4];
    end
  end

  assign copy_load = {send_column[3], send_column[1] || send_column[2], send_column[0]};

  always_ff @(posedge clk_core) begin
    slot_next <= copy_slot[COPIES-1] + 32'd1;
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic         copy_clk;
    logic [255:0] data;
    logic [31:0]  slot;

    fbc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (copy_load[k]),
      .test_mode (test_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      data <= head_data;
    end

    always_ff @(posedge clk_core) begin
      if (!in_frame) begin
        slot <= head_base;
      end else if (send && beat == 3'd0) begin
        slot <= slot_next;
      end
    end

    assign copy_data[k] = data;
    assign copy_slot[k] = slot;
  end

  assign px_in_data = {copy_data[2], copy_data[1], copy_data[1], copy_data[0]};
  assign px_in_slot = {copy_slot[2], copy_slot[1], copy_slot[1], copy_slot[0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      px_in_valid <= '0;
    end else begin
      px_in_valid <= send_to;
    end
  end

endmodule
