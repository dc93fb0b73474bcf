// Model of fakeregfile_64x64 whose read data bit 13 is stuck at 1 where the testbench sets stuck.
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  localparam [63:0] STUCK_MASK = 64'h2000;

  reg [63:0] mem [0:63];
  reg        stuck = 1'b0;

  always @(posedge wclk) begin
    if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) rdata_out <= mem[raddr_in] | (stuck ? STUCK_MASK : 64'h0);
  end

endmodule
