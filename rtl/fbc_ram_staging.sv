// Decoder staging: fakeregfile_128x64 written on clk_noc and read on clk_core, with BIST multiplexers.
module fbc_ram_staging (
  input  logic        clk_noc,
  input  logic        clk_core,
  input  logic        bist_sel_noc,  // BIST select as seen on clk_noc
  input  logic        bist_sel,      // BIST select on clk_core
  // WRITE PORT, CLK_NOC
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  // READ PORT, CLK_CORE
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,       // valid in the cycle after rd_en
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk_noc),
    .wen_in    (bist_sel_noc ? bist_wr_en : wr_en),
    .waddr_in  (bist_sel_noc ? bist_wr_addr : wr_addr),
    .wdata_in  (bist_sel_noc ? bist_wr_data : wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_core),
    .ren_in    (bist_sel ? bist_rd_en : rd_en),
    .raddr_in  (bist_sel ? bist_rd_addr : rd_addr),
    .rdata_out (rd_data)
  );

endmodule
