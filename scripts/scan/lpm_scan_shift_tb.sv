// ============================================================================
// lpm_scan_shift_tb.sv   scan shift through every chain of the part
// ============================================================================

`timescale 1ns/1ps

// Part under test
`ifndef LPM_DUT
`define LPM_DUT lpm_slice
`endif

module lpm_scan_shift_tb;

  localparam int    CHAINS      = 8;
  localparam int    PATTERN     = 96;
  localparam real   PERIOD_NS   = 10.0;

  int unsigned max_length = 512;
  int unsigned seed = 1;

  logic        clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // ==========================================================================
  // Design under test in shift
  // ==========================================================================

  `LPM_DUT dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .key_valid      (1'b0),
    .key_addr       (32'd0),
    .key_tag        (12'd0),
    .key_ready      (),
    .result_valid   (),
    .result_pointer (),
    .result_hit     (),
    .result_error   (),
    .result_tag     (),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (1'b1),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every chain takes its own random stream. The output must repeat it after
  // a fixed number of edges, inverted or not, since the scan flops give QN.
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  initial begin : shift
    automatic int cycles;
    automatic int failures = 0;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = max_length + PATTERN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain].push_back(scan_out[chain]);
      clk = 1'b1;
      mgmt_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      mgmt_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = -1;
      automatic bit inverted;
      for (int delay = 1; delay <= max_length && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          automatic bit match = 1'b1;
          for (int at = delay; at < cycles && match; at++)
            match = received[chain][at] === (sent[chain][at - delay] ^ 1'(polarity));
          if (match) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d FAIL: pattern not seen at scan_out within %0d shifts", chain, max_length);
        failures++;
      end else begin
        $display("SCAN chain %0d length %0d %s", chain, length, inverted ? "inverted" : "direct");
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
