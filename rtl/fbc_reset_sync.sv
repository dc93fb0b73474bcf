// Reset synchronizer, asserted at once and released after two edges, bypassed in test mode.
module fbc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic functional;

  // The asynchronous clear is the one place where an outside reset reaches a flop.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // BYPASS MULTIPLEXER
  // Kit cells keep the raw reset on a term that test_mode alone enables; a
  // synthesized multiplexer may add a redundant term that passes it in func mode.
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
