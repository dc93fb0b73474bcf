// Block buffer: fakeregfile_64x64 with its BIST multiplexer, both ports on clk_core.
module fbc_ram_blockbuf (
  input  logic        clk,
  input  logic        bist_sel,
  // FUNCTIONAL PORTS
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,       // valid in the cycle after rd_en
  // BIST PORTS
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [5:0]  bist_rd_addr
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (bist_sel ? bist_wr_en : wr_en),
    .waddr_in  (bist_sel ? bist_wr_addr : wr_addr),
    .wdata_in  (bist_sel ? bist_wr_data : wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (bist_sel ? bist_rd_en : rd_en),
    .raddr_in  (bist_sel ? bist_rd_addr : rd_addr),
    .rdata_out (rd_data)
  );

endmodule
