// ============================================================================
// lpm_result_hold_tb.sv   result fields between results and after reset
// ============================================================================

`timescale 1ns/1ps

// Part under test
`ifndef LPM_DUT
`define LPM_DUT lpm_slice
`endif

module lpm_result_hold_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real MGMT_PERIOD_NS  = 4.0;
  localparam real ASYNC_OFFSET_NS = 0.222;
  localparam int  ACK_TIMEOUT     = 400;
  localparam real WATCHDOG_NS     = 100000.0;

  localparam bit [7:0] ADDR_PREFIX  = 8'h04;
  localparam bit [7:0] ADDR_LENGTH  = 8'h08;
  localparam bit [7:0] ADDR_ENTRY   = 8'h0C;
  localparam bit [7:0] ADDR_POINTER = 8'h10;
  localparam bit [7:0] ADDR_COMMAND = 8'h14;
  localparam bit [7:0] ADDR_CONTROL = 8'h1C;

  localparam bit [1:0] OP_INSERT = 2'd0;
  localparam bit [1:0] OP_READ   = 2'd3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 0.74;
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.313;
    forever #(MGMT_PERIOD_NS / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n = 1'b0;
  logic        key_valid = 1'b0;
  logic [31:0] key_addr = '0;
  logic [11:0] key_tag = '0;
  wire         key_ready;
  wire         result_valid;
  wire  [15:0] result_pointer;
  wire         result_hit;
  wire         result_error;
  wire  [11:0] result_tag;
  logic        mgmt_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  `LPM_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_valid      (key_valid),
    .key_addr       (key_addr),
    .key_tag        (key_tag),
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  typedef struct packed {
    logic        hit;
    logic        error;
    logic [15:0] pointer;
    logic [11:0] tag;
  } result_t;

  function automatic string text(result_t r);
    return $sformatf("hit %b error %b pointer %h tag %h", r.hit, r.error, r.pointer, r.tag);
  endfunction

  result_t expected[$];
  result_t held = '0;
  bit      watching = 1'b0;
  int      keys = 0;
  int      results = 0;
  int      quiet_cycles = 0;

  // The interface leaves the fields unspecified while result_valid is 0, but
  // the result register loads only for a result and clears in reset. From
  // the first cycle of key_ready after each core reset the fields must be 0
  // until the first result, and then hold the last result's values.
  always @(negedge clk) begin
    result_t now;
    now = {result_hit, result_error, result_pointer, result_tag};
    if (rst_n !== 1'b1) begin
      watching = 1'b0;
      held = '0;
    end else if (!watching && key_ready === 1'b1) begin
      watching = 1'b1;
    end
    if (watching) begin
      if (result_valid === 1'b1) begin
        if (expected.size() == 0)
          fail($sformatf("result %s with no key in flight", text(now)));
        if (now !== expected[0])
          fail($sformatf("result %s, expected %s", text(now), text(expected[0])));
        void'(expected.pop_front());
        held = now;
        results++;
      end else if (result_valid !== 1'b0) begin
        fail("result_valid unknown");
      end else begin
        if (now !== held)
          fail($sformatf("fields %s with no result, expected %s", text(now), text(held)));
        quiet_cycles++;
      end
    end
  end

  // ==========================================================================
  // Key link
  // ==========================================================================

  // key_ready comes from a register, so its value at the falling edge is the
  // one that the next rising edge samples.
  task automatic lookup(bit [31:0] address, bit [11:0] tag, result_t want);
    @(posedge clk);
    #(ASYNC_OFFSET_NS);
    key_valid = 1'b1;
    key_addr = address;
    key_tag = tag;
    do
      @(negedge clk);
    while (key_ready !== 1'b1);
    @(posedge clk);
    expected.push_back(want);
    keys++;
    #(ASYNC_OFFSET_NS);
    key_valid = 1'b0;
  endtask

  task automatic wait_results(int extra_cycles);
    int cycles = 0;
    while (expected.size() > 0) begin
      @(posedge clk);
      if (++cycles > 20)
        fail($sformatf("%0d results missing", expected.size()));
    end
    repeat (extra_cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Requests start on the falling edge of mgmt_clk
  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output logic [31:0] rdata);
    int edges = 0;
    @(negedge mgmt_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high when a request is raised");
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge mgmt_clk);
      if (++edges > ACK_TIMEOUT)
        fail($sformatf("no acknowledge of a request to %02h", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    @(negedge mgmt_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall after the request");
  endtask

  task automatic write_reg(bit [7:0] address, bit [31:0] data);
    logic [31:0] rdata;
    access(1'b1, address, data, rdata);
  endtask

  task automatic command(bit [1:0] op, output logic [31:0] word);
    access(1'b1, ADDR_COMMAND, {30'b0, op}, word);
    if (word[3:0] !== 4'd0)
      fail($sformatf("command %0d returned %08h", op, word));
  endtask

  task automatic insert(bit [31:0] prefix, int length, bit [15:0] pointer, int entry);
    logic [31:0] word;
    write_reg(ADDR_PREFIX, prefix);
    write_reg(ADDR_LENGTH, length);
    write_reg(ADDR_POINTER, {16'b0, pointer});
    command(OP_INSERT, word);
    if (word[13:4] !== entry[9:0])
      fail($sformatf("INSERT allocated entry %0d, expected %0d", word[13:4], entry));
  endtask

  // A READ loads the next-hop macro's read data without a lookup
  task automatic read_entry(int entry, bit [15:0] pointer);
    logic [31:0] word;
    write_reg(ADDR_ENTRY, entry);
    command(OP_READ, word);
    if (word[31:16] !== pointer)
      fail($sformatf("READ of entry %0d returned pointer %h, expected %h", entry, word[31:16], pointer));
  endtask

  task automatic clear_core_reset();
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      write_reg(ADDR_CONTROL, 32'h1);
      access(1'b0, ADDR_CONTROL, 32'h0, value);
      if (value === 32'h0)
        return;
    end
    fail("CORE_RESET stays set after 20 CONTROL writes");
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(ASYNC_OFFSET_NS);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(ASYNC_OFFSET_NS);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Entries 0 and 1 share lane 0 of the next-hop word, so a READ of one
  // changes the read data under the other's last result.
  localparam bit [31:0] PREFIX_A = 32'hC0A8_0000;
  localparam bit [31:0] PREFIX_B = 32'h0A00_0000;
  localparam bit [15:0] POINTER_A = 16'h1234;
  localparam bit [15:0] POINTER_B = 16'h5678;

  initial begin
    repeat (10) @(posedge mgmt_clk);
    @(posedge clk);
    #(ASYNC_OFFSET_NS);
    rst_n = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (6) @(posedge mgmt_clk);
    clear_core_reset();

    // Table of two entries
    insert(PREFIX_A, 16, POINTER_A, 0);
    insert(PREFIX_B, 8, POINTER_B, 1);

    // Hit, then a READ of the other entry before the next result
    lookup(32'hC0A8_1234, 12'h0A1, {1'b1, 1'b0, POINTER_A, 12'h0A1});
    wait_results(20);
    read_entry(1, POINTER_B);
    repeat (20) @(posedge clk);

    // Miss and hit back to back, then a READ under the hit
    lookup(32'h7F00_0001, 12'h0B2, {1'b0, 1'b0, 16'h0, 12'h0B2});
    lookup(32'h0A0B_0C0D, 12'h0C3, {1'b1, 1'b0, POINTER_B, 12'h0C3});
    wait_results(20);
    read_entry(0, POINTER_A);
    repeat (20) @(posedge clk);

    // Core reset after a hit, then a lookup of the emptied table
    core_reset_pulse(8);
    repeat (60) @(posedge clk);
    lookup(32'hC0A8_1234, 12'h0D4, {1'b0, 1'b0, 16'h0, 12'h0D4});
    wait_results(20);

    if (results != keys)
      fail($sformatf("%0d results for %0d keys", results, keys));
    $display("INFO keys %0d, results %0d, cycles checked without a result %0d", keys, results, quiet_cycles);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

endmodule
