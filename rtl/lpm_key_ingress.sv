// ============================================================================
// lpm_key_ingress.sv     key handshake and ingress register
// ============================================================================

module lpm_key_ingress (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arst_n,
  input  logic        scan_en,

  // key link
  input  logic        key_valid,
  input  logic [31:0] key_addr,
  input  logic [11:0] key_tag,
  output logic        key_ready,

  // lookup hold-off of the update unit
  input  logic        holdoff,

  // to the pipeline
  output logic        lookup_valid,
  output logic [31:0] lookup_address,
  output logic [11:0] lookup_tag
);

  logic key_ready_q;
  logic key_enable;
  logic key_clk;

  // ready and valid flags
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      key_ready_q  <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      key_ready_q  <= !holdoff;
      lookup_valid <= key_enable;
    end
  end

  // After a short reset arst_n can release before srst_n has cleared
  // key_ready_q, so both levels gate the output.
  assign key_ready = key_ready_q & arst_n & srst_n;

  // Key register: the gate opens only for a key that is taken, so that it is
  // shut at idle. key_valid drives this one gate enable and the valid flag,
  // not a select on the 44 flops of the register.
  assign key_enable = key_valid & key_ready_q;

  lpm_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_enable),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    lookup_address <= key_addr;
    lookup_tag     <= key_tag;
  end

endmodule
