// Video decoder write channel passed through two registered stages.
module fbc_through_bus (
  input  logic         clk_vdec,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [511:0] vdec_in_wdata,
  input  logic [63:0]  vdec_in_wstrb,
  input  logic         vdec_in_wlast,
  input  logic         vdec_in_wvalid,
  output logic         vdec_in_wready,
  output logic [511:0] vdec_out_wdata,
  output logic [63:0]  vdec_out_wstrb,
  output logic         vdec_out_wlast,
  output logic         vdec_out_wvalid,
  input  logic         vdec_out_wready
);

  localparam int WIDTH = 576;                   // wdata, wstrb

  logic             middle_valid;
  logic             middle_ready;
  logic [WIDTH-1:0] middle_data;
  logic             middle_last;

  // STAGES
  // Each stage is a two-entry port buffer, so that vdec_in_wvalid and
  // vdec_out_wready each reach a few pointer registers, never the wide
  // registers' enables.
  fbc_port_buffer #(.DATA_BITS(WIDTH), .CONTROL_BITS(1)) u_stage_in (
    .clk         (clk_vdec),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (vdec_in_wvalid),
    .in_ready    (vdec_in_wready),
    .in_data     ({vdec_in_wdata, vdec_in_wstrb}),
    .in_control  (vdec_in_wlast),
    .out_valid   (middle_valid),
    .out_ready   (middle_ready),
    .out_data    (middle_data),
    .out_control (middle_last),
    .held_control ()
  );

  fbc_port_buffer #(.DATA_BITS(WIDTH), .CONTROL_BITS(1)) u_stage_out (
    .clk         (clk_vdec),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (middle_valid),
    .in_ready    (middle_ready),
    .in_data     (middle_data),
    .in_control  (middle_last),
    .out_valid   (vdec_out_wvalid),
    .out_ready   (vdec_out_wready),
    .out_data    ({vdec_out_wdata, vdec_out_wstrb}),
    .out_control (vdec_out_wlast),
    .held_control ()
  );

endmodule
