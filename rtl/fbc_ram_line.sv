// Line buffer half: single-port fakeram_256x128 with its BIST multiplexer.
module fbc_ram_line (
  input  logic         clk,
  input  logic         bist_sel,
  // FUNCTIONAL PORT
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data,      // valid in the cycle after a read
  // BIST PORT
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wr_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_en : en),
    .we_in   (bist_sel ? bist_we : we),
    .addr_in (bist_sel ? bist_addr : addr),
    .wd_in   (bist_sel ? bist_wr_data : wr_data),
    .rd_out  (rd_data)
  );

endmodule
