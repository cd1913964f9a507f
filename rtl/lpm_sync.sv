// ============================================================================
// lpm_sync.sv            two-flop level synchronizer
// ============================================================================

module lpm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q  <= data_in;
    data_out <= stage_q;
  end

endmodule
