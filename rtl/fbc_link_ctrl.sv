// Reset synchronizers and the handshake that brings the clk_core and clk_noc halves up together.
module fbc_link_ctrl (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       clk_noc,
  input  logic       clk_vdec,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       rst_noc_n,
  input  logic       rst_vdec_n,
  // CLK_CORE
  output logic       core_up,                // the top's own clk_core logic runs
  output logic [7:0] slice_rst_core_n,
  // CLK_NOC
  input  logic       noc_quiet,
  output logic       noc_rst_n,              // synchronized rst_noc_n alone
  output logic       noc_up,
  output logic       noc_drain,
  output logic [7:0] slice_rst_noc_n,
  // CLK_CFG AND CLK_VDEC
  output logic       cfg_rst_n,
  output logic       vdec_rst_n
);

  logic       core_rst_n;
  logic       core_link_up;
  logic       ready_noc;
  logic       ready_noc_at_core;
  logic       ready_core_at_noc;
  logic       drain_settled;
  logic       drain_next;
  logic       core_stage;
  logic       noc_stage;

  // RESET SYNCHRONIZERS
  fbc_reset_sync u_core_rst (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  fbc_reset_sync u_cfg_rst (
    .clk       (clk_cfg),
    .test_mode (test_mode),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  fbc_reset_sync u_noc_rst (
    .clk       (clk_noc),
    .test_mode (test_mode),
    .rst_in_n  (rst_noc_n),
    .rst_out_n (noc_rst_n)
  );

  fbc_reset_sync u_vdec_rst (
    .clk       (clk_vdec),
    .test_mode (test_mode),
    .rst_in_n  (rst_vdec_n),
    .rst_out_n (vdec_rst_n)
  );

  // CLK_CORE HALF
  fbc_sync u_ready_noc_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (ready_noc),
    .sync_out (ready_noc_at_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_link_up <= 1'b0;
    end else begin
      core_link_up <= ready_noc_at_core;
    end
  end

  // The synchronized reset also takes core_up down at once, so that the pixel ports stop at the
  // first clk_core edge of rst_core_n.
  assign core_up = core_link_up && core_rst_n;

  // CLK_NOC HALF
  // The core half's ready flag is its synchronized reset, so it falls as soon as rst_core_n is asserted.
  fbc_sync u_ready_core_sync (
    .clk      (clk_noc),
    .rst_n    (noc_rst_n),
    .async_in (core_rst_n),
    .sync_out (ready_core_at_noc)
  );

  // Drain ends on noc_quiet only from the second drain cycle, so that a request issued in the
  // cycle that noc_drain rose is already counted by the clk_noc side.
  always_comb begin
    drain_next = noc_drain;
    if (noc_up && !ready_core_at_noc) begin
      drain_next = 1'b1;
    end else if (drain_settled && noc_quiet) begin
      drain_next = 1'b0;
    end
  end

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      noc_drain     <= 1'b0;
      drain_settled <= 1'b0;
      ready_noc     <= 1'b0;
      noc_up        <= 1'b0;
    end else begin
      noc_drain     <= drain_next;
      drain_settled <= drain_next && noc_drain;
      ready_noc     <= !drain_next;
      noc_up        <= !drain_next && ready_core_at_noc;
    end
  end

  // SLICE RESET PIPELINES
  always_ff @(posedge clk_core) begin
    core_stage       <= core_up;
    slice_rst_core_n <= {8{core_stage}};
  end

  always_ff @(posedge clk_noc) begin
    noc_stage       <= noc_up;
    slice_rst_noc_n <= {8{noc_stage}};
  end

endmodule
