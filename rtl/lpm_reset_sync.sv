// ============================================================================
// lpm_reset_sync.sv      reset synchronizer with scan bypass
// ============================================================================

module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic arst_n,
  output logic srst_n
);

  logic arst_stage_q;
  logic arst_q;
  logic srst_stage_q;
  logic srst_q;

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

  assign arst_n = scan_mode ? rst_n_in : arst_q;

  // Two more plain stages make the assertion synchronous too, so that every
  // register of the domain enters and leaves reset at the same edge.
  always_ff @(posedge clk) begin
    srst_stage_q <= arst_n;
    srst_q       <= srst_stage_q;
  end

  assign srst_n = scan_mode ? rst_n_in : srst_q;

endmodule
