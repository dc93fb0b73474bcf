// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through read side.
module fbc_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4                       // a power of two, 4 or more
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      wr_bin;
  logic [AW:0]      wr_gray;
  logic [AW:0]      rd_bin;
  logic [AW:0]      rd_gray;
  logic [AW:0]      rd_gray_at_wr;
  logic [AW:0]      wr_gray_at_rd;

  // WRITE POINTER AND STORAGE
  logic [AW:0] wr_bin_next;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push && !wr_full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push && !wr_full) storage[wr_bin[AW-1:0]] <= wr_data;
  end

  fbc_sync #(.WIDTH(AW + 1)) u_sync_rd (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  assign wr_full = wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};

  // READ POINTER
  logic [AW:0] rd_bin_next;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  fbc_sync #(.WIDTH(AW + 1)) u_sync_wr (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_data  = storage[rd_bin[AW-1:0]];

endmodule
