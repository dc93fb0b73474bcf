// BIST agent that performs the staging memory's writes on clk_noc.
module fbc_mbist_agent (
  input  logic clk,                             // clk_noc
  input  logic rst_n,
  input  logic bist_sel,                        // clk_core
  input  logic strobe,                          // clk_core, toggles once for each write
  output logic bist_sel_noc,
  output logic wr_en,
  output logic ack                              // toggles when the write is done
);

  logic strobe_sync;

  fbc_sync #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({bist_sel, strobe}),
    .sync_out ({bist_sel_noc, strobe_sync})
  );

  // Address and data come straight from clk_core registers that hold still
  // from the strobe until the acknowledge has crossed back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      ack   <= 1'b0;
    end else begin
      wr_en <= strobe_sync != ack && !wr_en;
      ack   <= ack ^ wr_en;
    end
  end

endmodule
