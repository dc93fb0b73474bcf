// March C- memory BIST over the block buffer, the staging memory and both line halves.
module fbc_mbist (
  input  logic         clk,                     // clk_core
  input  logic         rst_n,
  input  logic         clk_noc,
  input  logic         rst_noc_n,
  // CONTROL
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         slice_idle,
  // SELECT
  output logic         bist_sel,
  output logic         bist_sel_noc,
  // MEMORY PORTS
  output logic [7:0]   bist_addr,
  output logic         bist_value,              // every bit of the written word, held for clk_noc
  output logic         bb_wr_en,
  output logic         bb_rd_en,
  input  logic [63:0]  bb_rd_data,
  output logic         stg_wr_en,               // clk_noc
  output logic         stg_rd_en,
  input  logic [63:0]  stg_rd_data,
  output logic         line_en,
  output logic         line_we,
  input  logic [127:0] line0_rd_data,
  input  logic [127:0] line1_rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    RUN,
    DRAIN
  } bist_state_t;

  typedef enum logic [1:0] {
    BLOCKBUF,
    LINE,
    STAGING
  } target_t;

  // CONTROL PORTS
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  bist_state_t state_q;
  target_t     target_q;
  logic [2:0]  element_q;
  logic [7:0]  addr_q;
  logic        write_phase_q;
  logic        bist_sel_q;
  logic        has_write;
  logic        read_value;
  logic        descending;
  logic [7:0]  top_addr;
  logic        at_end;

  assign has_write   = element_q != 3'd5;
  assign read_value  = element_q == 3'd2 || element_q == 3'd4;
  assign descending  = element_q == 3'd3 || element_q == 3'd4;

  always_comb begin
    case (target_q)
      BLOCKBUF: top_addr = 8'd63;
      LINE:     top_addr = 8'd255;
      default:  top_addr = 8'd127;
    endcase
  end

  assign at_end = descending ? addr_q == 8'd0 : addr_q == top_addr;

  // STAGING WRITE HANDSHAKE
  logic strobe_q;
  logic ack_wait_q;
  logic ack;
  logic ack_sync;

  fbc_mbist_agent u_agent (
    .clk          (clk_noc),
    .rst_n        (rst_noc_n),
    .bist_sel     (bist_sel_q),
    .strobe       (strobe_q),
    .bist_sel_noc (bist_sel_noc),
    .wr_en        (stg_wr_en),
    .ack          (ack)
  );

  fbc_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // OPERATIONS
  logic read_op;
  logic write_op;
  logic write_done;
  logic step;

  assign read_op    = state_q == RUN && !write_phase_q;
  assign write_op   = state_q == RUN && write_phase_q;
  assign write_done = write_op && (target_q != STAGING || (ack_wait_q && ack_sync == strobe_q));
  assign step       = (read_op && !has_write) || write_done;

  assign bist_addr  = addr_q;
  assign bb_rd_en   = read_op && target_q == BLOCKBUF;
  assign bb_wr_en   = write_op && target_q == BLOCKBUF;
  assign line_en    = state_q == RUN && target_q == LINE;
  assign line_we    = write_op && target_q == LINE;
  assign stg_rd_en  = read_op && target_q == STAGING;

  // SEQUENCER
  logic drain_last_q;
  logic error_q;
  logic mismatch_q;

  assign bist_sel = bist_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      target_q      <= BLOCKBUF;
      element_q     <= 3'd0;
      addr_q        <= 8'd0;
      write_phase_q <= 1'b0;
      strobe_q      <= 1'b0;
      ack_wait_q    <= 1'b0;
      drain_last_q  <= 1'b0;
      bist_value    <= 1'b0;
      bist_sel_q    <= 1'b0;
      bist_busy     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_q) begin
            state_q   <= WAIT_IDLE;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end

        WAIT_IDLE: begin
          if (slice_idle) begin
            state_q       <= RUN;
            bist_sel_q    <= 1'b1;
            target_q      <= BLOCKBUF;
            element_q     <= 3'd0;
            addr_q        <= 8'd0;
            write_phase_q <= 1'b1;
            bist_value    <= 1'b0;
          end
        end

        RUN: begin
          if (read_op && has_write) begin
            write_phase_q <= 1'b1;
          end
          if (write_op && target_q == STAGING && !ack_wait_q) begin
            strobe_q   <= !strobe_q;
            ack_wait_q <= 1'b1;
          end
          if (write_done) begin
            ack_wait_q <= 1'b0;
          end
          if (step) begin
            if (!at_end) begin
              addr_q        <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
              write_phase_q <= element_q == 3'd0;
            end else if (element_q != 3'd5) begin
              element_q     <= element_q + 3'd1;
              addr_q        <= element_q == 3'd2 || element_q == 3'd3 ? top_addr : 8'd0;
              write_phase_q <= 1'b0;
              bist_value    <= element_q == 3'd0 || element_q == 3'd2;
            end else if (target_q != STAGING) begin
              target_q      <= target_q == BLOCKBUF ? LINE : STAGING;
              element_q     <= 3'd0;
              addr_q        <= 8'd0;
              write_phase_q <= 1'b1;
              bist_value    <= 1'b0;
            end else begin
              state_q <= DRAIN;
            end
          end
        end

        DRAIN: begin
          drain_last_q <= 1'b1;
          if (drain_last_q) begin
            state_q      <= IDLE;
            drain_last_q <= 1'b0;
            bist_sel_q   <= 1'b0;
            bist_busy    <= 1'b0;
            bist_done    <= 1'b1;
            bist_fail    <= error_q || mismatch_q;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // READ CHECK
  // Read data is compared in the cycle after the read, straight off the macro outputs.
  logic check_bb_q;
  logic check_line_q;
  logic check_stg_q;
  logic expect_q;
  logic bb_bad;
  logic stg_bad;
  logic line_bad;

  assign bb_bad   = expect_q ? !(&bb_rd_data) : |bb_rd_data;
  assign stg_bad  = expect_q ? !(&stg_rd_data) : |stg_rd_data;
  assign line_bad = expect_q ? !(&line0_rd_data && &line1_rd_data) : |{line0_rd_data, line1_rd_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_bb_q   <= 1'b0;
      check_line_q <= 1'b0;
      check_stg_q  <= 1'b0;
      expect_q     <= 1'b0;
      mismatch_q   <= 1'b0;
      error_q      <= 1'b0;
    end else begin
      check_bb_q   <= bb_rd_en;
      check_line_q <= line_en && !line_we;
      check_stg_q  <= stg_rd_en;
      expect_q     <= read_value;
      mismatch_q   <= (check_bb_q && bb_bad) || (check_line_q && line_bad) || (check_stg_q && stg_bad);
      if (state_q == IDLE && start_q) begin
        error_q <= 1'b0;
      end else if (mismatch_q) begin
        error_q <= 1'b1;
      end
    end
  end

endmodule
