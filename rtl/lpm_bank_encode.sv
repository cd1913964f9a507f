// ============================================================================
// lpm_bank_encode.sv     any, multiple and column of a bank hit vector
// ============================================================================

module lpm_bank_encode (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         hit_valid,
  output logic         gate_enable,
  input  logic [255:0] hit_vector,
  output logic         any_hit,
  output logic         multiple_hit,
  output logic [7:0]   column
);

  logic encode_clk;

  // Balanced pair tree: each level halves the node count and adds one column
  // bit, taken from the upper child. The column is exact for a single hit.
  for (genvar level = 1; level <= 8; level++) begin : u_level
    localparam int NODES = 256 >> level;

    logic [NODES-1:0]            any_node;
    logic [NODES-1:0]            multiple_node;
    logic [NODES-1:0][level-1:0] column_node;

    if (level == 1) begin : u_pair
      for (genvar node = 0; node < NODES; node++) begin : u_node
        assign any_node[node]      = hit_vector[2*node] | hit_vector[2*node+1];
        assign multiple_node[node] = hit_vector[2*node] & hit_vector[2*node+1];
        assign column_node[node]   = hit_vector[2*node+1];
      end
    end else begin : u_join
      for (genvar node = 0; node < NODES; node++) begin : u_node
        logic                     any_low;
        logic                     any_high;
        logic                     multiple_low;
        logic                     multiple_high;
        logic [level-2:0]         column_low;
        logic [level-2:0]         column_high;

        assign any_low       = u_level[level-1].any_node[2*node];
        assign any_high      = u_level[level-1].any_node[2*node+1];
        assign multiple_low  = u_level[level-1].multiple_node[2*node];
        assign multiple_high = u_level[level-1].multiple_node[2*node+1];
        assign column_low    = u_level[level-1].column_node[2*node];
        assign column_high   = u_level[level-1].column_node[2*node+1];

        assign any_node[node]      = any_low | any_high;
        assign multiple_node[node] = multiple_low | multiple_high | (any_low & any_high);
        assign column_node[node]   = {any_high, column_low | column_high};
      end
    end
  end

  // Encode registers, on the branch clock of the bank. The gate's enable also
  // goes into the bank's branch enable.
  assign gate_enable = hit_valid;

  lpm_clock_gate u_encode_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    any_hit      <= u_level[8].any_node[0];
    multiple_hit <= u_level[8].multiple_node[0];
    column       <= u_level[8].column_node[0];
  end

endmodule
