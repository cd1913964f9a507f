// ============================================================================
// lpm_reset_sync.sv      reset synchronizer with scan bypass
// ============================================================================

module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic arst_n,
  output logic srst_n,
  output logic gate_srst_n
);

  logic arst_stage_q;
  logic arst_q;
  logic srst_stage_q;
  logic srst_q;
  logic scan_mode_n;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      arst_stage_q <= 1'b0;
      arst_q       <= 1'b0;
    end else begin
      arst_stage_q <= 1'b1;
      arst_q       <= arst_stage_q;
    end
  end

  // Test-mode bypass. The selects are kit cells, so that synthesis cannot fold
  // them into the reset logic of the domain, where holding scan_mode at 0
  // would no longer cut the reset input off.
  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_arst_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (arst_q),
    .Y  (arst_n)
  );

  // Two more plain stages make the assertion synchronous too, so that every
  // register of the domain enters and leaves reset at the same edge.
  always_ff @(posedge clk) begin
    srst_stage_q <= arst_n;
    srst_q       <= srst_stage_q;
  end

  AO22x1_ASAP7_75t_R u_srst_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (srst_q),
    .Y  (srst_n)
  );

  // The reset term of the clock-gate enables has a bypass cell of its own, so
  // that it leaves the synchronizer ahead of the reset tree of the registers.
  // The branch gates beside the clock entry take it there, and it carries the
  // same level as srst_n in every cycle.
  AO22x1_ASAP7_75t_R u_gate_srst_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (srst_q),
    .Y  (gate_srst_n)
  );

endmodule
