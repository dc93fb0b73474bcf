// Frame sequencing: shadow settings, frame commands to clk_noc, STATUS events and memory BIST.
module fbc_frame_ctrl (
  input  logic        clk_core,
  input  logic        rst_n,                  // low while the link is down
  input  logic        clk_noc,
  input  logic        noc_rst_n,              // low while the clk_noc half is down
  // SETTINGS FROM CLK_CFG
  input  logic        enc_enable,
  input  logic        dec_enable,
  input  logic [6:0]  enc_pend_width,
  input  logic [11:0] enc_pend_lines,
  input  logic [39:8] dec_pend_base,
  input  logic [39:8] dec_pend_hdr,
  input  logic [6:0]  dec_pend_width,
  input  logic [11:0] dec_pend_lines,
  input  logic        mbist_start,
  // DISTRIBUTOR
  output logic        enc_start_enable,       // a frame may start, else wb_tuser beats are discarded
  output logic        enc_start_ready,        // room for one more encode frame
  input  logic        enc_start,
  input  logic        enc_running,            // the distributor is sending a frame's beats
  input  logic        enc_in_frame,           // a started frame has beats still to send
  output logic [6:0]  enc_next_width,         // clamped pending geometry, taken with each wb_ beat
  output logic [11:0] enc_next_lines,
  input  logic [39:8] enc_head_hdr,           // the set taken with the distributor's head beat
  input  logic [6:0]  enc_head_width,
  input  logic [11:0] enc_head_lines,
  output logic [6:0]  enc_width,              // shadow width of the running frame
  input  logic        wb_framing,
  // COLLECTOR
  output logic        dec_frame_push,
  output logic [6:0]  dec_frame_width,
  output logic [18:0] dec_frame_blocks,
  input  logic        dec_frame_done,
  // FRAME COMMANDS, CLK_NOC
  output logic        enc_cmd_valid,
  output logic [39:8] enc_cmd_hdr_base,
  output logic [18:0] enc_cmd_blocks,
  input  logic        enc_cmd_pop,
  output logic        dec_cmd_valid,
  output logic [39:8] dec_cmd_hdr_base,
  output logic [39:8] dec_cmd_slot_base,
  output logic [6:0]  dec_cmd_width,
  output logic [18:0] dec_cmd_blocks,
  input  logic        dec_cmd_pop,
  // EVENTS FROM CLK_NOC
  input  logic        enc_frame_done,
  input  logic        bus_error,
  // SLICES
  input  logic [7:0]  slice_hdr_error,
  output logic        bist_start,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_fail,
  // STATUS TO CLK_CFG
  output logic        evt_enc_done,
  output logic        evt_dec_done,
  output logic        evt_hdr_error,
  output logic        evt_wb_framing,
  output logic        evt_bus_error,
  output logic        enc_busy,
  output logic        dec_busy,
  output logic        mbist_busy,
  output logic [7:0]  mbist_done,
  output logic [7:0]  mbist_fail
);

  localparam int          MAX_WIDTH      = 120;
  localparam logic [3:0]  MAX_ENC_FRAMES = 4'd15;    // in flight, within the range of the done count

  function automatic logic [6:0] clamp_width(input logic [6:0] width);
    if (width == 7'd0) begin
      clamp_width = 7'd1;
    end else if (width > 7'(MAX_WIDTH)) begin
      clamp_width = 7'(MAX_WIDTH);
    end else begin
      clamp_width = width;
    end
  endfunction

  function automatic logic [11:0] clamp_lines(input logic [11:0] lines);
    clamp_lines = (lines == 12'd0) ? 12'd1 : lines;
  endfunction

  // MEMORY BIST
  // mbist_start lasts two core cycles, and the core copy turns it into one bist_start pulse.
  // The pulse waits until no frame that started before it can send a slice another block, because a
  // slice that is idle between two blocks of a running frame would start its test. The frames must
  // then stay quiet for QUIET_CYCLES cycles, so that a last encode beat that reaches its slice up to
  // that many cycles after enc_in_frame falls still clears the slice's idle flag before its BIST
  // looks at the flag.
  localparam int QUIET_CYCLES = 3;

  logic                    mbist_start_seen;
  logic                    mbist_start_now;
  logic                    mbist_waiting;       // START taken, bist_start not yet sent
  logic [QUIET_CYCLES-1:0] frames_quiet;        // no frame running, one bit a cycle
  logic [7:0]              bist_done_prev;
  logic [7:0]              bist_done_rise;
  logic                    dec_running;

  always_ff @(posedge clk_core) begin
    mbist_start_seen <= mbist_start;
    bist_done_prev   <= bist_done;
  end

  // A START while the test runs is ignored. Taken, it would clear DONE while a slice that had just
  // finished takes the second pulse, so MBIST_BUSY would fall with that slice still testing.
  assign mbist_start_now = mbist_start && !mbist_start_seen && !mbist_busy;
  assign bist_done_rise  = bist_done & ~bist_done_prev;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_start    <= 1'b0;
      mbist_waiting <= 1'b0;
      frames_quiet  <= '0;
      mbist_busy    <= 1'b0;
      mbist_done    <= '0;
      mbist_fail    <= '0;
    end else if (mbist_start_now) begin
      bist_start    <= 1'b0;
      mbist_waiting <= 1'b1;
      frames_quiet  <= '0;
      mbist_busy    <= 1'b1;
      mbist_done    <= '0;
      mbist_fail    <= '0;
    end else begin
      bist_start    <= mbist_waiting && &frames_quiet;
      mbist_waiting <= mbist_waiting && !(&frames_quiet);
      frames_quiet  <= {frames_quiet[QUIET_CYCLES-2:0], !enc_in_frame && !dec_running};
      mbist_busy    <= mbist_busy && !(&mbist_done);
      mbist_done    <= mbist_done | bist_done_rise;
      mbist_fail    <= mbist_fail | (bist_done_rise & bist_fail);
    end
  end

  // ENCODE FRAMES
  logic        enc_fifo_full;
  logic [3:0]  enc_frames;
  logic        enc_done_now;
  logic [39:8] enc_hdr;
  logic [11:0] enc_lines;
  logic        enc_loaded;
  logic        enc_mul_valid;
  logic [15:0] enc_mul_low;
  logic [14:0] enc_mul_high;
  logic        enc_push;
  logic        enc_in_frame_last;
  logic [18:0] enc_blocks;

  assign enc_next_width   = clamp_width(enc_pend_width);
  assign enc_next_lines   = clamp_lines(enc_pend_lines);
  // mbist_start stops a start in the cycle before mbist_busy rises.
  assign enc_start_enable = enc_enable && !mbist_busy && !mbist_start;
  assign enc_start_ready  = enc_frames != MAX_ENC_FRAMES && !enc_fifo_full && !enc_loaded && !enc_mul_valid && !enc_push;
  assign enc_busy         = enc_frames != 4'd0 || enc_in_frame || enc_in_frame_last;

  // A reset right after wb_ took a frame's wb_tuser beat leaves enc_in_frame high for one core cycle,
  // which the clk_cfg sample of ENC_BUSY can miss, and then the lost frame would set no ENC_ABORT.
  // This copy holds ENC_BUSY a cycle longer. It has no reset, so that the reset cannot cut that cycle.
  always_ff @(posedge clk_core) begin
    enc_in_frame_last <= enc_in_frame;
  end

  // The shadow follows the set that the head beat was taken with, and holds while a frame is
  // sent, so it keeps the value of the start edge without a load enable on the distributor's
  // start decision.
  always_ff @(posedge clk_core) begin
    if (!enc_running) begin
      enc_hdr   <= enc_head_hdr;
      enc_width <= enc_head_width;
      enc_lines <= enc_head_lines;
    end
  end

  // The block count is formed over two cycles: two partial products, then their sum.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enc_loaded    <= 1'b0;
      enc_mul_valid <= 1'b0;
      enc_push      <= 1'b0;
    end else begin
      enc_loaded    <= enc_start;
      enc_mul_valid <= enc_loaded;
      enc_push      <= enc_mul_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    enc_mul_low  <= enc_width[3:0] * enc_lines;
    enc_mul_high <= enc_width[6:4] * enc_lines;
    enc_blocks   <= {3'd0, enc_mul_low} + {enc_mul_high, 4'd0};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enc_frames <= '0;
    end else begin
      enc_frames <= enc_frames + {3'd0, enc_loaded} - {3'd0, enc_done_now};
    end
  end

  fbc_async_fifo #(
    .WIDTH (51),
    .DEPTH (4)
  ) u_enc_cmd_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_n),
    .wr_push  (enc_push),
    .wr_data  ({enc_hdr, enc_blocks}),
    .wr_full  (enc_fifo_full),
    .rd_clk   (clk_noc),
    .rd_rst_n (noc_rst_n),
    .rd_valid (enc_cmd_valid),
    .rd_data  ({enc_cmd_hdr_base, enc_cmd_blocks}),
    .rd_pop   (enc_cmd_pop)
  );

  // DECODE FRAMES
  // One decode frame runs at a time, so that clearing DEC_EN stops after the running frame and
  // the command FIFO is never full.
  logic        unused_dec_fifo_full;
  logic        dec_start;
  logic        dec_loaded;
  logic        dec_mul_valid;
  logic [39:8] dec_hdr;
  logic [39:8] dec_base;
  logic [11:0] dec_lines;
  logic [15:0] dec_mul_low;
  logic [14:0] dec_mul_high;

  assign dec_start = dec_enable && !mbist_busy && !mbist_start && !dec_running;
  assign dec_busy  = dec_running;

  always_ff @(posedge clk_core) begin
    if (dec_start) begin
      dec_hdr         <= dec_pend_hdr;
      dec_base        <= dec_pend_base;
      dec_frame_width <= clamp_width(dec_pend_width);
      dec_lines       <= clamp_lines(dec_pend_lines);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dec_loaded     <= 1'b0;
      dec_mul_valid  <= 1'b0;
      dec_frame_push <= 1'b0;
    end else begin
      dec_loaded     <= dec_start;
      dec_mul_valid  <= dec_loaded;
      dec_frame_push <= dec_mul_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    dec_mul_low      <= dec_frame_width[3:0] * dec_lines;
    dec_mul_high     <= dec_frame_width[6:4] * dec_lines;
    dec_frame_blocks <= {3'd0, dec_mul_low} + {dec_mul_high, 4'd0};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dec_running <= 1'b0;
    end else begin
      dec_running <= dec_start || (dec_running && !dec_frame_done);
    end
  end

  fbc_async_fifo #(
    .WIDTH (90),
    .DEPTH (4)
  ) u_dec_cmd_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_n),
    .wr_push  (dec_frame_push),
    .wr_data  ({dec_hdr, dec_base, dec_frame_width, dec_frame_blocks}),
    .wr_full  (unused_dec_fifo_full),
    .rd_clk   (clk_noc),
    .rd_rst_n (noc_rst_n),
    .rd_valid (dec_cmd_valid),
    .rd_data  ({dec_cmd_hdr_base, dec_cmd_slot_base, dec_cmd_width, dec_cmd_blocks}),
    .rd_pop   (dec_cmd_pop)
  );

  // EVENT COUNTS ON CLK_NOC
  logic [3:0] enc_done_count;
  logic [3:0] enc_done_gray;
  logic [1:0] bus_error_gray;

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      enc_done_count <= '0;
      enc_done_gray  <= '0;
      bus_error_gray <= '0;
    end else begin
      if (enc_frame_done) begin
        enc_done_count <= enc_done_count + 4'd1;
        enc_done_gray  <= (enc_done_count + 4'd1) ^ ((enc_done_count + 4'd1) >> 1);
      end
      if (bus_error) begin
        bus_error_gray <= {bus_error_gray[0], !bus_error_gray[1]};
      end
    end
  end

  // EVENT COUNTS ON CLK_CORE
  // The counts run through two more flops after the synchronizers. When rst_noc_n clears the
  // counts, the change then arrives no earlier than the fall of rst_n, which masks it.
  logic [3:0] enc_done_sync;
  logic [3:0] enc_done_late;
  logic [3:0] enc_done_seen;
  logic [3:0] enc_done_taken;
  logic [1:0] bus_error_sync;
  logic [1:0] bus_error_late;
  logic [1:0] bus_error_seen;
  logic [1:0] bus_error_taken;
  logic       bus_error_now;

  fbc_sync #(.WIDTH(4)) u_enc_done_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (enc_done_gray),
    .sync_out (enc_done_sync)
  );

  fbc_sync #(.WIDTH(2)) u_bus_error_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (bus_error_gray),
    .sync_out (bus_error_sync)
  );

  assign enc_done_now  = enc_done_seen != (enc_done_taken ^ (enc_done_taken >> 1));
  assign bus_error_now = bus_error_seen != bus_error_taken;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enc_done_late   <= '0;
      enc_done_seen   <= '0;
      enc_done_taken  <= '0;
      bus_error_late  <= '0;
      bus_error_seen  <= '0;
      bus_error_taken <= '0;
    end else begin
      enc_done_late   <= enc_done_sync;
      enc_done_seen   <= enc_done_late;
      enc_done_taken  <= enc_done_taken + {3'd0, enc_done_now};
      bus_error_late  <= bus_error_sync;
      bus_error_seen  <= bus_error_late;
      bus_error_taken <= bus_error_seen;
    end
  end

  // STATUS EVENTS
  // Each event is held for two core cycles so that exactly one clk_cfg edge samples it.
  logic [4:0] event_now;
  logic [4:0] event_last;
  logic [4:0] event_held;

  assign event_now = {bus_error_now, wb_framing, |slice_hdr_error, dec_frame_done, enc_done_now};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_last <= '0;
      event_held <= '0;
    end else begin
      event_last <= event_now;
      event_held <= event_now | event_last;
    end
  end

  assign evt_enc_done   = event_held[0];
  assign evt_dec_done   = event_held[1];
  assign evt_hdr_error  = event_held[2];
  assign evt_wb_framing = event_held[3];
  assign evt_bus_error  = event_held[4];

endmodule
