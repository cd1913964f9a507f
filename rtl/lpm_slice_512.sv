// ============================================================================
// lpm_slice_512.sv       512-entry longest-prefix-match slice, top level
// ============================================================================

// The derivative is the slice at two banks: the same ports, register map,
// pipeline, clocks and scan scheme, with 512 entries and the next-hop table on
// one 128x64 macro. Its netlist and views are flat under this name.

module lpm_slice_512 (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // key link
  input  logic        key_valid,
  input  logic [31:0] key_addr,
  input  logic [11:0] key_tag,
  output logic        key_ready,

  // result link
  output logic        result_valid,
  output logic [15:0] result_pointer,
  output logic        result_hit,
  output logic        result_error,
  output logic [11:0] result_tag,

  // register port
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  lpm_slice #(
    .BANKS (2)
  ) u_slice (.*);

endmodule
