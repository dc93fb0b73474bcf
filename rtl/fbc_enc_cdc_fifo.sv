// Gray-pointer FIFO from clk_core into clk_noc whose read side is a pulled slice port.
module fbc_enc_cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4                       // a power of two, 4 or more
) (
  input  logic             test_mode,
  // WRITE SIDE, CLK_CORE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,           // only while wr_full is low
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_empty,          // every entry taken, as seen through the synchronizer
  // PULLED READ SIDE, CLK_NOC
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_avail,
  input  logic             rd_credit,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      wr_bin;
  logic [AW:0]      wr_gray;
  logic [AW:0]      rd_bin;
  logic [AW:0]      rd_gray;
  logic [AW:0]      rd_gray_at_wr;
  logic [AW:0]      wr_gray_at_rd;

  // WRITE POINTER
  logic [AW:0] wr_bin_next;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  fbc_sync #(.WIDTH(AW + 1)) u_sync_rd (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  assign wr_full  = wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};
  assign wr_empty = wr_gray == rd_gray_at_wr;

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    fbc_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_push && wr_bin[AW-1:0] == AW'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  // ANNOUNCE
  fbc_sync #(.WIDTH(AW + 1)) u_sync_wr (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  logic [AW:0] wr_bin_at_rd;
  logic [AW:0] announce_bin;
  logic        announce;

  always_comb begin
    for (int bit_index = 0; bit_index <= AW; bit_index++) begin
      wr_bin_at_rd[bit_index] = ^(wr_gray_at_rd >> bit_index);
    end
  end

  assign announce = announce_bin != wr_bin_at_rd;

  // CREDIT AND DELIVERY
  logic        credit_in;
  logic [AW:0] rd_bin_next;
  logic        data_clk;

  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      announce_bin <= '0;
      rd_avail     <= 1'b0;
      credit_in    <= 1'b0;
      rd_valid     <= 1'b0;
      rd_bin       <= '0;
      rd_gray      <= '0;
    end else begin
      rd_avail  <= announce;
      credit_in <= rd_credit;
      rd_valid  <= credit_in;
      if (announce) begin
        announce_bin <= announce_bin + 1'b1;
      end
      if (credit_in) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  fbc_clock_gate u_data_gate (
    .clk       (rd_clk),
    .enable    (credit_in),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  // The entry was announced before its credit, so its Gray pointer crossed at least two edges ago.
  always_ff @(posedge data_clk) begin
    rd_data <= storage[rd_bin[AW-1:0]];
  end

endmodule
