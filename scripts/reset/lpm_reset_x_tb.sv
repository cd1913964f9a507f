// ============================================================================
// lpm_reset_x_tb.sv      control outputs of the part known after reset
// ============================================================================

`timescale 1ns/1ps

// Part under test
`ifndef LPM_DUT
`define LPM_DUT lpm_slice
`endif

module lpm_reset_x_tb;

  localparam real PERIOD_NS       = 0.74;
  localparam real MGMT_PERIOD_NS  = 4.0;
  localparam int  RESET_CYCLES    = 24;
  localparam int  SETTLE_CYCLES   = 16;
  localparam int  CHECK_CYCLES    = 400;
  localparam int  ACK_TIMEOUT     = 200;
  localparam logic [7:0] CONTROL  = 8'h1C;

  logic        clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         key_ready;
  wire         result_valid;
  wire  [15:0] result_pointer;
  wire         result_hit;
  wire         result_error;
  wire  [11:0] result_tag;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.313;
    forever #(MGMT_PERIOD_NS / 2.0) mgmt_clk = ~mgmt_clk;
  end

  `LPM_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_valid      (1'b0),
    .key_addr       (32'd0),
    .key_tag        (12'd0),
    .key_ready      (key_ready),
    .result_valid   (result_valid),
    .result_pointer (result_pointer),
    .result_hit     (result_hit),
    .result_error   (result_error),
    .result_tag     (result_tag),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (mgmt_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks at every core edge once the resets have settled
  // ==========================================================================

  bit checking = 1'b0;
  int unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({key_ready, result_valid, reg_ack, reg_rdata}) ||
          (result_valid === 1'b1 && $isunknown({result_pointer, result_hit, result_error, result_tag}))) begin
        if (unknown < 5)
          $display("RESET X at %0.3f ns: key_ready %b result_valid %b reg_ack %b reg_rdata %h result %h %b %b %h",
                   $realtime, key_ready, result_valid, reg_ack, reg_rdata,
                   result_pointer, result_hit, result_error, result_tag);
        unknown++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic register_write(input logic [7:0] address, input logic [31:0] data, output bit acked);
    int waited = 0;
    @(posedge mgmt_clk);
    #0.5;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge mgmt_clk);
      waited++;
    end
    acked = reg_ack === 1'b1;
    #0.5;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge mgmt_clk);
      waited++;
    end
    acked = acked && reg_ack === 1'b0;
  endtask

  initial begin : stimulus
    automatic bit acked;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.222;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    register_write(CONTROL, 32'h1, acked);
    if (!acked)
      $display("RESET the CONTROL write was not acknowledged");
    repeat (CHECK_CYCLES) @(posedge clk);

    if (acked && unknown == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d core cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
