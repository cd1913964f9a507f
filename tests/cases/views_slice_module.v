// ============================================================================
// views_slice_module.v   stale slice module beside a flat hand-off netlist
// ============================================================================

module lpm_slice (
  input  wire clk,
  output wire key_ready
);

  assign key_ready = 1'b0;

endmodule
