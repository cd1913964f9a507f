// ============================================================================
// lpm_nexthop_ram.sv     wrapper of the 256x64 next-hop macro
// ============================================================================

module lpm_nexthop_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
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

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

endmodule
