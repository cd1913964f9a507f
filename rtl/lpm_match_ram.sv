// ============================================================================
// lpm_match_ram.sv       wrapper of one 64x256 match macro
// ============================================================================

module lpm_match_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clk;

  // The clock stops with the enable, because the macro's clock pin is the
  // largest load left switching when the slice is idle.
  lpm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

endmodule
