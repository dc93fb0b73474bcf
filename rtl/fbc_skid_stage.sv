// Two-entry pipeline stage with a registered ready.
module fbc_skid_stage #(
  parameter int WIDTH      = 577,
  parameter bit LATE_READY = 1'b0               // out_ready comes from a port
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take_in;
  logic             take_out;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             main_enable;
  logic             spare_enable;
  logic             spare_clk;

  assign take_in          = in_valid && in_ready;
  assign take_out         = out_valid && out_ready;
  assign main_load        = (!out_valid || take_out) && (spare_valid || take_in);
  assign spare_load       = take_in && out_valid && !take_out;
  assign spare_valid_next = spare_load || (spare_valid && !take_out);

  // DATA
  // The data registers load whenever their entry is free, whether or not a
  // word comes, so that in_valid stays off the clock gates' enables. A word
  // that did not come is never marked valid. Where out_ready comes from a
  // port, the output register holds through its own feedback instead of a
  // clock gate, whose clock runs 300 ps ahead of the bus registers.
  assign main_enable  = (!out_valid || take_out) && (spare_valid || in_ready);
  assign spare_enable = in_ready && out_valid;

  fbc_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_enable),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  if (LATE_READY) begin : g_held
    always_ff @(posedge clk) begin
      if (main_enable) out_data <= spare_valid ? spare_data : in_data;
    end
  end else begin : g_gated
    logic main_clk;

    fbc_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_enable),
      .test_mode (test_mode),
      .gated_clk (main_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= main_load || (out_valid && !take_out);
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

endmodule
