// ============================================================================
// lpm_slice_tb.sv        self-checking testbench of lpm_slice
// ============================================================================

`timescale 1ns/1ps

// Part under test
`ifndef LPM_DUT
`define LPM_DUT lpm_slice
`endif

module lpm_slice_tb;

  import lpm_model_pkg::*;

  // ==========================================================================
  // Limits and bench settings
  // ==========================================================================

  localparam int  LATENCY          = 7;
  localparam int  INSERT_HOLDOFF   = 140;
  localparam int  ACCESS_HOLDOFF   = 16;
  localparam int  HOLDOFF_LIMIT    = 600;
  localparam int  READY_EDGE       = 6;
  localparam int  MGMT_READY_EDGE  = 5;
  localparam real MGMT_PERIOD_NS   = 4.0;
  localparam int  ACK_TIMEOUT      = 400;
  localparam int  SUSTAIN_CYCLES   = 2400;
  localparam int  IDLE_CYCLES      = 2200;

  // Asynchronous events are placed this far after a clk edge. With the two
  // clock phases below they never meet an edge of either clock.
  localparam real ASYNC_OFFSET_NS  = 0.222;

  // Management edges after a reset edge at which the port must have acted
  localparam int  FLAG_SET_EDGE    = 4;
  localparam int  FLAG_CLEAR_EDGE  = 5;
  localparam int  OWN_STATUS_EDGE  = 3;
  localparam int  PORT_RESET_EDGE  = 3;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string       test = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.74;
  real         watchdog_ns = 1.0e6;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic clk_run = 1'b1;

  // A stopped clk is held low and starts again on its own grid of edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.1;
    forever begin
      #(period_ns / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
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

  // The stimulus class sets the reset and register port inputs through this
  // process. Verilator does not wake the design's event controls on a
  // variable written from a class method, so no class writes them directly.
  logic        next_rst_n = 1'b0;
  logic        next_mgmt_rst_n = 1'b0;
  logic        next_req = 1'b0;
  logic        next_write = 1'b0;
  logic [7:0]  next_addr = '0;
  logic [31:0] next_wdata = '0;
  logic        next_scan_mode = 1'b0;
  logic        next_clk_run = 1'b1;
  event        apply_inputs;

  always @(apply_inputs) begin
    rst_n = next_rst_n;
    mgmt_rst_n = next_mgmt_rst_n;
    reg_req = next_req;
    reg_write = next_write;
    reg_addr = next_addr;
    reg_wdata = next_wdata;
    scan_mode = next_scan_mode;
    clk_run = next_clk_run;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  lpm_model    model = null;
  lpm_random   rng = null;
  lpm_random   key_rng = null;
  int          entries = 0;

  // Commands that the core may run, oldest first
  lpm_command  core_queue[$];

  // SET_POINTER 1023 orphaned by a management reset
  lpm_command  orphan_setting = null;

  bit          monitor_on = 1'b0;

  // Every prefix ever inserted, for keys that aim at old and new entries
  bit [31:0]   pool_prefix[$];
  int          pool_length[$];

  // Key link
  typedef enum int {KEYS_OFF, KEYS_STREAM, KEYS_GAPS} key_mode_t;

  key_mode_t   key_mode = KEYS_OFF;
  int          hit_percent = 70;
  int          gap_percent = 0;
  int          focus_entry = -1;
  bit [31:0]   key_plan[$];
  bit          key_held = 1'b0;
  bit          key_taken = 1'b0;
  bit [11:0]   next_tag = '0;

  // Core monitor
  int unsigned cycle = 0;
  int          release_edge = 0;
  int          first_accept_edge = 0;
  int          holdoff_run = 0;
  lpm_command  holdoff_command = null;
  int          holdoff_max = 0;
  int          holdoffs = 0;
  int          latency_max = 0;
  int unsigned lookups = 0;
  lpm_key      in_flight[$];
  int unsigned window_from = 0;
  int unsigned window_to = 0;
  int unsigned window_results = 0;
  int          core_resets = 0;
  int          miss_window_keys = 0;
  int          miss_new_results = 0;

  // Register port
  typedef enum int {FLAG_CLEAR, FLAG_SET} flag_t;

  flag_t       flag_state = FLAG_SET;
  bit [31:0]   reg_prefix = '0;
  bit [5:0]    reg_length = '0;
  bit [9:0]    reg_entry = '0;
  bit [15:0]   reg_pointer = '0;
  logic [31:0] reg_result = '0;
  lpm_command  port_command = null;
  bit          ack_seen = 1'b0;
  int unsigned mgmt_edge = 0;
  int          mgmt_release_edge = 0;
  int unsigned request_edge = 0;
  real         lower_time = -1.0;
  int          ack_edges = 0;
  bit          port_busy = 1'b0;
  bit          stale_expected = 1'b0;
  logic [31:0] rdata_hold = '0;
  bit          rdata_hold_valid = 1'b0;
  int          mgmt_resets = 0;
  int          dropped_commands = 0;
  int          withdrawn_commands = 0;
  int          own_status_acks = 0;

  // mgmt_clk edges since each reset edge, counted up to 1000. The core's rise
  // counts from the edge of clk at which the core has passed its lock.
  int          core_fall_edges = 1000;
  int          core_rise_edges = 0;
  int          core_rise_clk_edges = 0;
  int          mgmt_fall_edges = 1000;

  // Bench copy of the core's lock and of the port's view of the core reset
  int          lock_step = 0;
  bit          lock_passed = 1'b0;
  bit [1:0]    seen_stages = '0;
  bit [1:0]    flag_stages = '0;
  bit [3:0]    view_stages = '0;
  bit          view_running = 1'b0;
  bit          flag_held = 1'b1;

  // Entries that held a prefix before
  bit          used[1024] = '{default: 0};

  function automatic void fail(string msg);
    $display("BENCH FAIL %s (at %0.3f ns, cycle %0d)", msg, $realtime, cycle);
    $error("%s", msg);
    $finish;
  endfunction

  // ==========================================================================
  // Key link driver
  // ==========================================================================

  function automatic bit [31:0] inside_prefix(bit [31:0] prefix, int length);
    bit [31:0] mask = prefix_mask(length);
    return (prefix & mask) | (key_rng.next() & ~mask);
  endfunction

  function automatic bit [31:0] random_key();
    if (focus_entry >= 0 && key_rng.percent(80))
      return inside_prefix(model.prefix[focus_entry], model.length[focus_entry]);
    if (pool_prefix.size() > 0 && key_rng.percent(hit_percent)) begin
      int i = key_rng.below(pool_prefix.size());
      return inside_prefix(pool_prefix[i], pool_length[i]);
    end
    return key_rng.next();
  endfunction

  function automatic void offer_key(bit [31:0] addr);
    key_valid = 1'b1;
    key_addr = addr;
    key_tag = next_tag;
    next_tag++;
  endfunction

  // Planned keys stay offered until accepted. Random keys may be replaced or
  // withdrawn while key_ready is low.
  function automatic void drive_key();
    bit offer;
    if (key_held && !key_taken)
      return;
    key_held = 0;
    if (key_plan.size() > 0) begin
      offer_key(key_plan.pop_front());
      key_held = 1;
      return;
    end
    case (key_mode)
      KEYS_STREAM: offer = 1;
      KEYS_GAPS:   offer = !key_rng.percent(gap_percent);
      default:     offer = 0;
    endcase
    if (offer)
      offer_key(random_key());
    else
      key_valid = 1'b0;
  endfunction

  always @(negedge clk)
    if (monitor_on)
      drive_key();

  // Keys in test mode, outside the core monitor. The memories are disabled
  // there, so every result carries the same hit, error and pointer.
  bit          scan_keys_on = 1'b0;
  bit [31:0]   scan_keys[$];
  int          scan_results = 0;
  lookup_t     scan_first = '0;

  always @(negedge clk)
    if (scan_keys_on) begin
      if (scan_keys.size() > 0)
        offer_key(scan_keys.pop_front());
      else
        key_valid = 1'b0;
    end

  always @(posedge clk)
    if (scan_keys_on && result_valid === 1'b1) begin
      lookup_t got;
      got = {result_hit, result_error, result_pointer};
      if (scan_results == 0)
        scan_first = got;
      else if (got !== scan_first)
        fail($sformatf("result in test mode %s, the first was %s", lookup_text(got),
                       lookup_text(scan_first)));
      scan_results++;
    end

  // ==========================================================================
  // Core monitor and result scoreboard
  // ==========================================================================

  function automatic lpm_command first_pending();
    for (int i = 0; i < core_queue.size(); i++)
      if (!core_queue[i].executed)
        return core_queue[i];
    return null;
  endfunction

  function automatic lpm_command deleting_command();
    for (int i = 0; i < core_queue.size(); i++)
      if (!core_queue[i].executed && core_queue[i].op == OP_DELETE)
        return core_queue[i];
    return null;
  endfunction

  function automatic lpm_command setting_command();
    for (int i = 0; i < core_queue.size(); i++)
      if (!core_queue[i].executed && core_queue[i].op == OP_SET_POINTER &&
          core_queue[i].names_miss())
        return core_queue[i];
    return orphan_setting;
  endfunction

  function automatic int holdoff_allowed(lpm_command c);
    return (c.op == OP_INSERT) ? INSERT_HOLDOFF : ACCESS_HOLDOFF;
  endfunction

  // Hold-off start and end
  function automatic void holdoff_start();
    holdoff_command = first_pending();
    if (holdoff_command == null) begin
      fail("key_ready fell with no command in progress");
      return;
    end
    if (!model.holds_off(holdoff_command))
      fail($sformatf("key_ready fell for %s, which must not hold lookups off",
                     holdoff_command.text()));
    holdoff_command.holdoff_seen = 1;
  endfunction

  // The command takes effect for lookups when key_ready rises again
  function automatic void holdoff_end();
    holdoff_command.holdoff_cycles = holdoff_run;
    holdoff_command.holdoff_done = 1;
    model.execute(holdoff_command);
    if (holdoff_run > holdoff_max)
      holdoff_max = holdoff_run;
    holdoffs++;
    holdoff_run = 0;
    holdoff_command = null;
  endfunction

  function automatic void track_holdoff();
    if (key_ready === 1'b0) begin
      if (holdoff_run == 0)
        holdoff_start();
      if (holdoff_command == null)
        return;
      holdoff_run++;
      if (holdoff_run > holdoff_allowed(holdoff_command) || holdoff_run > HOLDOFF_LIMIT)
        fail($sformatf("key_ready low for more than %0d cycles for %s",
                       holdoff_allowed(holdoff_command), holdoff_command.text()));
    end else if (holdoff_run > 0) begin
      holdoff_end();
    end
  endfunction

  function automatic void accept_key();
    lpm_key k = new;
    lpm_command d = deleting_command();
    lpm_command s = setting_command();
    k.cycle = cycle;
    k.addr = key_addr;
    k.tag = key_tag;
    k.expected = model.lookup(key_addr);
    if (d != null) begin
      k.deleting = d;
      k.other = model.lookup(key_addr, int'(d.entry));
    end
    if (s != null) begin
      k.setting = s;
      k.fresh = model.lookup(key_addr, -1, int'(s.pointer));
      if (k.fresh !== k.expected)
        miss_window_keys++;
    end
    in_flight.push_back(k);
    lookups++;
    if (first_accept_edge == 0)
      first_accept_edge = release_edge;
  endfunction

  function automatic void check_result();
    lpm_key  k;
    lookup_t got;
    int      latency;
    bit      deleting;
    bit      setting;
    if (in_flight.size() > 0)
      if (cycle - in_flight[0].cycle > LATENCY)
        fail($sformatf("no result in cycle %0d for key %08h tag %03h", LATENCY,
                       in_flight[0].addr, in_flight[0].tag));
    if (result_valid !== 1'b1)
      return;
    if (in_flight.size() == 0) begin
      fail("result_valid high with no key in flight");
      return;
    end
    k = in_flight.pop_front();
    latency = cycle - k.cycle;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("result for key %08h tag %03h in cycle %0d, expected cycle %0d",
                     k.addr, k.tag, latency, LATENCY));
    if (result_tag !== k.tag)
      fail($sformatf("result_tag %03h, expected %03h", result_tag, k.tag));
    got = {result_hit, result_error, result_pointer};
    deleting = k.deleting != null;
    setting = k.setting != null;
    if (got === k.expected) begin
      if (deleting && k.other !== k.expected)
        if (k.deleting.delete_seen)
          fail($sformatf("key %08h matched entry %0d again after a key saw it deleted",
                         k.addr, k.deleting.entry));
      if (setting && k.fresh !== k.expected)
        if (k.setting.miss_seen)
          fail($sformatf("key %08h returned the old miss pointer after a key saw the new one",
                         k.addr));
    end else if (deleting && got === k.other) begin
      k.deleting.delete_seen = 1;
    end else if (setting && got === k.fresh) begin
      k.setting.miss_seen = 1;
      miss_new_results++;
    end else begin
      fail($sformatf("key %08h tag %03h: %s, expected %s", k.addr, k.tag, lookup_text(got),
                     lookup_text(k.expected)));
    end
    if (cycle > window_from && cycle <= window_to)
      window_results++;
  endfunction

  function automatic void check_core();
    bit accepted;
    if (rst_n !== 1'b1) begin
      if (key_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("key_ready %b result_valid %b while rst_n is low", key_ready,
                       result_valid));
      key_taken = 0;
      return;
    end
    if (release_edge < 1000)
      release_edge++;
    if ($isunknown(key_ready) || $isunknown(result_valid))
      fail($sformatf("key_ready %b result_valid %b", key_ready, result_valid));

    // Core reset release: no key until E6
    if (release_edge < READY_EDGE) begin
      if (key_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("key_ready %b result_valid %b in the cycle before E%0d after core reset",
                       key_ready, result_valid, release_edge));
      key_taken = 0;
      return;
    end
    if (release_edge == READY_EDGE && key_ready !== 1'b1 && core_queue.size() == 0)
      fail("key_ready not high from E5 after core reset");

    if (model != null)
      track_holdoff();
    accepted = key_valid === 1'b1 && key_ready === 1'b1;
    key_taken = accepted;
    check_result();
    if (accepted)
      accept_key();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (monitor_on)
      check_core();
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Keys in flight are dropped, the table empties and every command that the
  // core holds is cut. Its pointer may or may not have been written.
  function automatic void core_reset_event();
    in_flight.delete();
    holdoff_run = 0;
    holdoff_command = null;
    foreach (core_queue[i]) begin
      lpm_command c = core_queue[i];
      int         target;
      if (c.executed) begin
        c.own_result = c.result;
        c.own_mask = c.result_mask;
      end else begin
        model.preview(c, c.own_result, c.own_mask, target);
      end
      model.forget(c);
      c.aborted = 1;
    end
    core_queue.delete();
    if (model != null)
      model.core_reset();
    flag_state = FLAG_SET;
    first_accept_edge = 0;
    release_edge = 0;
    core_resets++;
    if (port_command != null && !ack_seen)
      port_command.aborted = 1;
  endfunction

  always @(negedge rst_n)
    if (monitor_on) begin
      core_reset_event();
      #0.010;
      if (key_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("key_ready %b result_valid %b not low at once after rst_n fell",
                       key_ready, result_valid));
    end

  always @(posedge rst_n)
    release_edge = 0;

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  function automatic void check_port();
    if (mgmt_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b while mgmt_rst_n is low", reg_ack));
      return;
    end
    if ($isunknown(reg_ack))
      fail($sformatf("reg_ack %b", reg_ack));
    if (mgmt_release_edge <= MGMT_READY_EDGE && reg_ack !== 1'b0)
      fail($sformatf("reg_ack high before M%0d", MGMT_READY_EDGE));
    if (mgmt_release_edge == MGMT_READY_EDGE) begin
      if (reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08h after management reset, expected 0", reg_rdata));
      rdata_hold = 32'h0;
      rdata_hold_valid = 1;
    end else if (rdata_hold_valid && reg_rdata !== rdata_hold) begin
      fail($sformatf("reg_rdata changed from %08h to %08h with no acknowledge", rdata_hold,
                     reg_rdata));
    end
    if (reg_ack === 1'b1 && !port_busy)
      fail("reg_ack high with no request");
  endfunction

  // The port registers enter reset at the third edge after mgmt_rst_n falls
  function automatic void port_registers_reset();
    reg_prefix = 0;
    reg_length = 0;
    reg_entry = 0;
    reg_pointer = 0;
    reg_result = 0;
  endfunction

  always @(posedge mgmt_clk) begin
    mgmt_edge++;
    if (mgmt_rst_n === 1'b1 && mgmt_release_edge < 1000)
      mgmt_release_edge++;
    if (core_fall_edges < 1000)
      core_fall_edges++;
    if (lock_passed && core_rise_edges < 1000)
      core_rise_edges++;
    update_view();
    if (mgmt_fall_edges < 1000)
      mgmt_fall_edges++;
    if (mgmt_fall_edges == PORT_RESET_EDGE)
      port_registers_reset();
    if (monitor_on)
      check_port();
  end

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_rise_clk_edges = 0;
    lock_step = 0;
    lock_passed = 0;
    view_stages[1:0] = '0;
  end

  // The port's synchronizer of the core reset, clocked by mgmt_clk. Its input
  // is the core's lock flop, or rst_n in test mode.
  function automatic void update_view();
    bit source;
    bit arst;
    source = scan_mode ? rst_n === 1'b1 : lock_passed;
    if (!source)
      view_stages[1:0] = '0;
    if (view_running == 0)
      flag_held = 1;
    arst = scan_mode ? source : view_stages[1];
    view_stages = {view_stages[2], arst, view_stages[0], source};
    view_running = scan_mode ? source : view_stages[3];
  endfunction

  // The sequencer leaves reset at E5 and takes LOCKED and WAIT_FLAG in turn on
  // the levels through its synchronizer. The lock flop is set at the edge after.
  always @(posedge clk) begin
    bit seen;
    seen = !view_running;
    if (rst_n === 1'b1 && core_rise_clk_edges < 1000)
      core_rise_clk_edges++;
    if (rst_n === 1'b1 && core_rise_clk_edges >= 5 && !lock_passed) begin
      if (lock_step == 2)
        lock_passed = 1;
      else if (lock_step == 1 && flag_stages[1])
        lock_step = 2;
      else if (lock_step == 0 && seen_stages[1])
        lock_step = 1;
    end
    seen_stages = {seen_stages[0], seen};
    flag_stages = {flag_stages[0], flag_held};
  end

  always @(negedge mgmt_rst_n)
    mgmt_fall_edges = 0;

  // A COMMAND write that the port sampled before the fall may run on as an
  // orphan, and its result is lost. One that no edge has sampled yet is
  // first sampled in reset, so the port does not take it and the core never
  // runs it.
  function automatic void mgmt_reset_event();
    mgmt_release_edge = 0;
    rdata_hold_valid = 0;
    if (port_command != null && !ack_seen) begin
      if (mgmt_edge == request_edge)
        withdraw_command(port_command);
      else
        port_command.orphan = 1;
    end
    port_command = null;
    if (reg_req === 1'b1)
      stale_expected = 1;
    mgmt_resets++;
  endfunction


  always @(negedge mgmt_rst_n)
    if (monitor_on) begin
      mgmt_reset_event();
      #0.010;
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b not low at once after mgmt_rst_n fell", reg_ack));
    end

  always @(posedge mgmt_rst_n)
    mgmt_release_edge = 0;

  // ==========================================================================
  // Command completion
  // ==========================================================================

  // Commands ahead of the acknowledged one are orphans of a management reset.
  // Those that never held lookups off never reached the core.
  function automatic void complete_command(lpm_command c);
    while (core_queue.size() > 0) begin
      lpm_command o;
      if (core_queue[0] == c)
        break;
      o = core_queue.pop_front();
      if (o.holdoff_seen && !o.executed)
        fail($sformatf("%s acknowledged while the earlier %s still holds lookups off", c.text(),
                       o.text()));
      if (!o.executed)
        dropped_commands++;
    end
    if (c.holdoff_seen && !c.executed)
      fail($sformatf("%s acknowledged while it holds lookups off", c.text()));
    if (!c.executed)
      model.execute(c);
    if (core_queue.size() > 0)
      void'(core_queue.pop_front());
  endfunction

  always @(posedge reg_ack)
    if (monitor_on && mgmt_rst_n === 1'b1) begin
      ack_seen = 1;
      if (port_command != null)
        if (!port_command.at_once && !port_command.aborted)
          complete_command(port_command);
    end

  // A command that the core must never run leaves the queue, so that a
  // hold-off or result of it fails
  function automatic void withdraw_command(lpm_command c);
    foreach (core_queue[i])
      if (core_queue[i] == c) begin
        core_queue.delete(i);
        break;
      end
    withdrawn_commands++;
  endfunction

  // Orphans that have not held lookups off by now were never run
  function automatic void resolve_orphans();
    lpm_command kept[$];
    foreach (core_queue[i])
      if (core_queue[i].holdoff_seen && !core_queue[i].executed)
        kept.push_back(core_queue[i]);
      else if (!core_queue[i].executed)
        dropped_commands++;
    core_queue = kept;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Timed tasks live in a class so that each is compiled once, not inlined
  // at every call.
  class lpm_stimulus;

    function void set_core_reset(bit asserted);
      next_rst_n = !asserted;
      -> apply_inputs;
    endfunction

    function void set_mgmt_reset(bit asserted);
      next_mgmt_rst_n = !asserted;
      -> apply_inputs;
    endfunction

    function void set_scan_mode(bit mode);
      next_scan_mode = mode;
      -> apply_inputs;
    endfunction

    function void set_core_clock(bit run);
      next_clk_run = run;
      -> apply_inputs;
    endfunction

    function void set_request(bit req, bit write = 0, bit [7:0] addr = 0, bit [31:0] data = 0);
      next_req = req;
      if (req) begin
        next_write = write;
        next_addr = addr;
        next_wdata = data;
      end
      -> apply_inputs;
    endfunction

    // ========================================================================
    // Register port driver
    // ========================================================================

    // Requests start on the falling edge of mgmt_clk, at once when the last
    // request has just ended there.
    task port_raise(bit write, bit [7:0] addr, bit [31:0] data, bit now = 0);
      if ($realtime != lower_time && !now)
        @(negedge mgmt_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack high when a request is raised");
      set_request(1, write, addr, data);
      request_edge = mgmt_edge;
      ack_seen = 0;
      port_busy = 1;
      port_command = null;
      if (mgmt_rst_n !== 1'b1 || mgmt_release_edge < 4)
        stale_expected = 1;
      if (write && addr == ADDR_COMMAND) begin
        lpm_command c = new;
        c.op = data[1:0];
        c.prefix = reg_prefix;
        c.length = reg_length;
        c.entry = reg_entry;
        c.pointer = reg_pointer;
        if (!stale_expected) begin
          port_command = c;
          if (flag_state == FLAG_SET) begin
            c.at_once = 1;
            c.at_once_exact = core_fall_edges >= FLAG_SET_EDGE;
          end else begin
            core_queue.push_back(c);
          end
        end
        // Raised in reset, the request is first sampled in reset and has no
        // effect, so the core never runs it.
      end
    endtask

    task port_wait_ack(output logic [31:0] rdata);
      int n = 0;
      forever begin
        @(negedge mgmt_clk);
        if (reg_ack === 1'b1)
          break;
        if (++n > ACK_TIMEOUT)
          fail($sformatf("no acknowledge %0d cycles after a request to %02h", n, reg_addr));
      end
      ack_edges = mgmt_edge - request_edge;
      rdata = reg_rdata;
      rdata_hold = rdata;
      rdata_hold_valid = 1;
      if (stale_expected) begin
        if (rdata !== result_word(ST_STALE, 0, 0, 0))
          fail($sformatf("reg_rdata %08h for a request held through reset, expected STALE",
                         rdata));
        if (mgmt_release_edge != MGMT_READY_EDGE)
          fail($sformatf("STALE acknowledge at M%0d, expected M%0d", mgmt_release_edge,
                         MGMT_READY_EDGE));

        // A command taken before the port entered reset holds lookups off by now
        resolve_orphans();
      end
    endtask

    task port_lower();
      set_request(0);
      @(negedge mgmt_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall at the first edge that sampled reg_req low");
      port_busy = 0;
      port_command = null;
      stale_expected = 0;
      lower_time = $realtime;
    endtask

    // ========================================================================
    // Register and command checks
    // ========================================================================

    // Called just after the sampling edge, which the edge counts include
    function void control_write(bit [31:0] data);
      if (!data[0])
        return;
      flag_state = (core_rise_edges >= FLAG_CLEAR_EDGE) ? FLAG_CLEAR : FLAG_SET;
      if (flag_state == FLAG_CLEAR)
        flag_held = 0;
    endfunction

    function void check_register(bit write, bit [7:0] addr, bit [31:0] data,
                                           logic [31:0] rdata);
      logic [31:0] expected;
      if (write) begin
        case (addr)
          ADDR_PREFIX:  reg_prefix = data;
          ADDR_LENGTH:  reg_length = data[5:0];
          ADDR_ENTRY:   reg_entry = data[9:0];
          ADDR_POINTER: reg_pointer = data[15:0];
          ADDR_CONTROL: control_write(data);
          default: ;
        endcase
        return;
      end
      case (addr)
        ADDR_ID:      expected = id_word(entries);
        ADDR_PREFIX:  expected = reg_prefix;
        ADDR_LENGTH:  expected = {26'b0, reg_length};
        ADDR_ENTRY:   expected = {22'b0, reg_entry};
        ADDR_POINTER: expected = {16'b0, reg_pointer};
        ADDR_RESULT:  expected = reg_result;
        ADDR_CONTROL: begin
          expected = {31'b0, flag_state == FLAG_SET};

          // The port may not have seen a core reset yet
          if (core_fall_edges <= FLAG_SET_EDGE && rdata === 32'h0)
            expected = 32'h0;
        end
        default:      expected = 32'h0;
      endcase
      if (rdata !== expected)
        fail($sformatf("read of %02h returned %08h, expected %08h", addr, rdata, expected));
    endfunction

    function void check_command(lpm_command c, logic [31:0] rdata);
      bit [31:0] aborted = result_word(ST_ABORTED, 0, 0, 0);
      if (c.at_once) begin
        if (rdata !== aborted)
          fail($sformatf("%s with CORE_RESET set returned %08h, expected ABORTED", c.text(),
                         rdata));
        if (c.at_once_exact && ack_edges != 2)
          fail($sformatf("%s with CORE_RESET set acknowledged after %0d edges, expected 2",
                         c.text(), ack_edges));
      end else if (c.aborted) begin
        // Before the port sees the reset the command may return its own status
        if (core_fall_edges <= OWN_STATUS_EDGE && rdata !== aborted &&
            (rdata & c.own_mask) === (c.own_result & c.own_mask)) begin
          own_status_acks++;
          c.executed = 1;
        end else if (rdata !== aborted) begin
          fail($sformatf("%s cut by core reset returned %08h, expected ABORTED", c.text(),
                         rdata));
        end
      end else begin
        if (!c.executed)
          fail($sformatf("%s acknowledged with no rising reg_ack", c.text()));
        if (c.op == OP_INSERT && c.result[3:0] == ST_OK && !c.holdoff_done)
          fail($sformatf("%s completed with no hold-off of lookups", c.text()));
        if ((rdata & c.result_mask) !== (c.result & c.result_mask))
          fail($sformatf("%s returned %08h, expected %08h", c.text(), rdata, c.result));
      end
      reg_result = rdata;
    endfunction

    task reg_access(bit write, bit [7:0] addr, bit [31:0] data, output logic [31:0] rdata,
                    input bit now = 0);
      lpm_command c;
      port_raise(write, addr, data, now);
      c = port_command;
      port_wait_ack(rdata);
      if (c != null) begin
        check_command(c, rdata);
      end else begin
        if (ack_edges != 1)
          fail($sformatf("access to %02h acknowledged %0d edges after the request", addr,
                         ack_edges));
        check_register(write, addr, data, rdata);
      end
      port_lower();
    endtask

    task write_reg(bit [7:0] addr, bit [31:0] data);
      logic [31:0] rdata;
      reg_access(1, addr, data, rdata);
    endtask

    task read_reg(bit [7:0] addr, output logic [31:0] data);
      reg_access(0, addr, 32'h0, data);
    endtask

    task command(bit [1:0] op, output logic [31:0] word);
      reg_access(1, ADDR_COMMAND, {30'b0, op}, word);
    endtask

    // ========================================================================
    // Command helpers
    // ========================================================================

    task set_insert_args(bit [31:0] prefix, int length, bit [15:0] pointer);
      if (reg_prefix != prefix)
        write_reg(ADDR_PREFIX, prefix);
      if (reg_length != length[5:0])
        write_reg(ADDR_LENGTH, length);
      if (reg_pointer != pointer)
        write_reg(ADDR_POINTER, {16'b0, pointer});
      pool_prefix.push_back(prefix);
      pool_length.push_back(length);
    endtask

    task insert(bit [31:0] prefix, int length, bit [15:0] pointer, output int e);
      logic [31:0] word;
      set_insert_args(prefix, length, pointer);
      command(OP_INSERT, word);
      e = (word[3:0] == ST_OK) ? int'(word[13:4]) : -1;
    endtask

    task entry_command(bit [1:0] op, int e, bit [15:0] pointer = 0);
      logic [31:0] word;
      if (reg_entry != e[9:0])
        write_reg(ADDR_ENTRY, e);
      if (op == OP_SET_POINTER && reg_pointer != pointer)
        write_reg(ADDR_POINTER, {16'b0, pointer});
      command(op, word);
    endtask

    // Software may clear CORE_RESET only once the core has left reset
    task clear_core_reset();
      logic [31:0] value;
      for (int i = 0; i < 20; i++) begin
        write_reg(ADDR_CONTROL, 32'h1);
        read_reg(ADDR_CONTROL, value);
        if (value == 0)
          return;
      end
      fail("CORE_RESET stays set after 20 CONTROL writes");
    endtask

    // ========================================================================
    // Stimulus helpers
    // ========================================================================

    function int field_lsb(int f);
      case (f)
        0: return 26;
        1: return 20;
        2: return 15;
        3: return 10;
        4: return 5;
        default: return 0;
      endcase
    endfunction

    // Disjoint from every valid entry
    function void new_prefix(int min_length, int max_length, output bit [31:0] prefix,
                                       output int length);
      for (int tries = 0; tries < 1000; tries++) begin
        length = rng.range(min_length, max_length);
        prefix = rng.next() & prefix_mask(length);
        if (!model.overlaps(prefix, length))
          return;
      end
      fail("bench: no free prefix found");
    endfunction

    // Addresses whose fields take every row value, inside and outside the prefix
    function void plan_rows(bit [31:0] prefix, int length);
      bit [31:0] base = inside_prefix(prefix, length);
      for (int f = 0; f < 6; f++) begin
        int width = (f < 2) ? 6 : 5;
        bit [31:0] field_mask = ((32'h1 << width) - 1) << field_lsb(f);
        for (int r = 0; r < (1 << width); r++)
          key_plan.push_back((base & ~field_mask) | ((r << field_lsb(f)) & field_mask));
      end
    endfunction

    function void plan_valid_entries();
      for (int e = 0; e < entries; e++)
        if (model.valid[e])
          key_plan.push_back(inside_prefix(model.prefix[e], model.length[e]));
    endfunction

    task wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task wait_plan();
      int n = 0;
      while (key_plan.size() > 0 || (key_held && !key_taken)) begin
        @(posedge clk);
        if (++n > 200000)
          fail("planned keys not accepted");
      end
      @(posedge clk);
    endtask

    task drain();
      int n = 0;
      while (in_flight.size() > 0) begin
        @(posedge clk);
        if (++n > 100)
          fail("keys still in flight");
      end
    endtask

    task wait_holdoff_seen(lpm_command c);
      int n = 0;
      while (!c.holdoff_seen) begin
        @(posedge clk);
        if (++n > 400)
          fail($sformatf("no hold-off for %s", c.text()));
      end
    endtask

    task wait_holdoff_done(lpm_command c);
      int n = 0;
      while (!c.holdoff_done) begin
        @(posedge clk);
        if (++n > 600)
          fail($sformatf("hold-off of %s does not end", c.text()));
      end
    endtask

    // Returns just after edge M<edge_count>
    task wait_mgmt_release(int edge_count);
      while (mgmt_rst_n !== 1'b1 || mgmt_release_edge < edge_count) begin
        @(posedge mgmt_clk);
        #0.010;
      end
    endtask

    // Insert a random disjoint prefix, then look up every row of its column,
    // and of the old occupant's prefix when the entry is reused
    task insert_swept(int min_length = 4, int max_length = 32);
      bit [31:0] prefix;
      int        length;
      int        e;
      int        reused = model.lowest_free();
      bit [31:0] old_prefix;
      int        old_length;
      bit        had_old = reused >= 0 && used[reused];
      if (had_old) begin
        old_prefix = model.prefix[reused];
        old_length = model.length[reused];
      end
      new_prefix(min_length, max_length, prefix, length);
      insert(prefix, length, rng.next(), e);
      if (e >= 0)
        used[e] = 1;
      plan_rows(prefix, length);
      if (had_old)
        plan_rows(old_prefix, old_length);
      wait_plan();
    endtask

    task insert_random(int min_length, int max_length);
      bit [31:0] prefix;
      int        length;
      int        e;
      new_prefix(min_length, max_length, prefix, length);
      insert(prefix, length, rng.next(), e);
      if (e >= 0)
        used[e] = 1;
    endtask

    // Pulses start just after a clk edge and end at one
    task core_reset_pulse(int cycles);
      @(posedge clk);
      #(ASYNC_OFFSET_NS);
      set_core_reset(1);
      repeat (cycles) @(posedge clk);
      #(ASYNC_OFFSET_NS);
      set_core_reset(0);
    endtask

    // Falls now, rises on a falling edge of mgmt_clk. The requester may drop
    // its request while the port is in reset.
    task mgmt_reset_pulse(bit drop_request);
      set_mgmt_reset(1);
      if (drop_request) begin
        set_request(0);
        port_busy = 0;
        stale_expected = 0;
      end
      @(negedge mgmt_clk);
      @(negedge mgmt_clk);
      set_mgmt_reset(0);
    endtask

    // ========================================================================
    // Start and end of a run
    // ========================================================================

    task start_run();
      logic [31:0] value;
      repeat (10) @(posedge mgmt_clk);
      monitor_on = 1;
      @(posedge clk);
      #(ASYNC_OFFSET_NS);
      set_core_reset(0);
      @(negedge mgmt_clk);
      set_mgmt_reset(0);
      wait_mgmt_release(MGMT_READY_EDGE);

      // Size and reset values
      port_raise(0, ADDR_ID, 32'h0);
      port_wait_ack(value);
      if (ack_edges != 1)
        fail($sformatf("read of ID acknowledged %0d edges after the request", ack_edges));
      port_lower();
      entries = value[9:0];
      $display("INFO ID %08h, %0d entries", value, entries);
      if (value[31:16] != ID_CODE || value[15:12] != ID_REVISION || value[11:10] != 0 ||
          entries == 0 || entries % 256 != 0)
        fail($sformatf("ID %08h", value));
      model = new(entries);
      for (bit [7:0] addr = ADDR_ID; addr <= ADDR_CONTROL; addr += 4)
        read_reg(addr, value);
      clear_core_reset();
    endtask

    task end_run();
      key_mode = KEYS_OFF;
      focus_entry = -1;
      wait_plan();
      wait_cycles(2);
      drain();
      foreach (core_queue[i])
        if (!core_queue[i].executed)
          fail($sformatf("%s never completed", core_queue[i].text()));
      if (lookups > 0)
        $display("FIGURE latency_cycles %0d", latency_max);
      if (holdoffs > 0)
        $display("FIGURE holdoff_cycles %0d", holdoff_max);
      $display("INFO lookups %0d, hold-offs %0d, core resets %0d, management resets %0d",
               lookups, holdoffs, core_resets, mgmt_resets);
      $display("INFO orphan commands never run %0d, own status after core reset %0d",
               dropped_commands, own_status_acks);
      $display("INFO commands first sampled in management reset, none run %0d",
               withdrawn_commands);
      $display("BENCH PASS");
      $finish;
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task test_workload();
      int        count = entries * 9 / 10;
      real       sustain_start, sustain_end, idle_start, idle_end;
      int unsigned start_cycle;
      watchdog_ns = 400000.0;

      // Fill 90% of the table
      for (int i = 0; i < count; i++)
        insert_random(6, 32);
      if (model.valid_count() != count)
        fail("table not filled");

      // Every entry at full rate, then single keys after idle gaps
      plan_valid_entries();
      wait_plan();
      for (int i = 0; i < 40; i++) begin
        wait_cycles(rng.range(2, 40));
        if (rng.percent(80)) begin
          int e = rng.below(count);
          key_plan.push_back(inside_prefix(model.prefix[e], model.length[e]));
        end else begin
          key_plan.push_back(rng.next());
        end
        wait_plan();
      end
      drain();

      // Sustained window
      hit_percent = 75;
      key_mode = KEYS_STREAM;
      wait_cycles(16);
      start_cycle = cycle;
      sustain_start = $realtime;
      window_from = start_cycle + LATENCY;
      window_to = start_cycle + SUSTAIN_CYCLES + LATENCY;
      wait_cycles(SUSTAIN_CYCLES);
      sustain_end = $realtime;
      key_mode = KEYS_OFF;
      wait_cycles(LATENCY + 4);
      drain();

      // Idle window
      idle_start = $realtime;
      wait_cycles(IDLE_CYCLES);
      idle_end = $realtime;

      $display("FIGURE lookups_per_kcycle %0d", window_results * 1000 / (window_to - window_from));
      $display("FIGURE sustain_start_ns %0d", int'($ceil(sustain_start)));
      $display("FIGURE sustain_end_ns %0d", int'($floor(sustain_end)));
      $display("FIGURE idle_start_ns %0d", int'($ceil(idle_start)));
      $display("FIGURE idle_end_ns %0d", int'($floor(idle_end)));
    endtask

    // ========================================================================
    // Test: updates under full-rate lookups
    // ========================================================================

    function int random_valid();
      int list[$];
      for (int e = 0; e < entries; e++)
        if (model.valid[e])
          list.push_back(e);
      if (list.size() == 0)
        return -1;
      return list[rng.below(list.size())];
    endfunction

    function int random_invalid();
      int list[$];
      for (int e = 0; e < entries; e++)
        if (!model.valid[e])
          list.push_back(e);
      return list[rng.below(list.size())];
    endfunction

    task test_updates();
      int e;
      watchdog_ns = 200000.0;
      key_mode = KEYS_STREAM;
      hit_percent = 70;

      for (int i = 0; i < 10; i++)
        insert_swept();

      for (int round = 0; round < 8; round++) begin
        // SET_POINTER of an entry that keys hit
        e = random_valid();
        focus_entry = e;
        wait_cycles(20);
        entry_command(OP_SET_POINTER, e, rng.next());
        wait_cycles(30);

        // DELETE of an entry that keys hit, then of an invalid entry
        e = random_valid();
        focus_entry = e;
        wait_cycles(20);
        entry_command(OP_DELETE, e);
        wait_cycles(30);
        focus_entry = -1;
        entry_command(OP_DELETE, random_invalid());

        // READ of an entry that keys hit
        e = random_valid();
        focus_entry = e;
        wait_cycles(10);
        entry_command(OP_READ, e);
        focus_entry = -1;

        // The freed entry is reused
        insert_swept();
        insert_swept();
      end

      // SET_POINTER of an invalid entry, which INSERT then overwrites
      entry_command(OP_DELETE, random_valid());
      e = model.lowest_free();
      entry_command(OP_SET_POINTER, e, 16'hBEEF);
      entry_command(OP_READ, e);
      insert_swept();
      entry_command(OP_READ, e);
    endtask

    // ========================================================================
    // Test: full table
    // ========================================================================

    // An entry inside entry e's prefix, so that both match
    task insert_overlap(int e, int extra, output int allocated);
      int length = model.length[e] + extra;
      bit [31:0] prefix;
      if (length > 32)
        length = 32;
      prefix = inside_prefix(model.prefix[e], model.length[e]);
      insert(prefix, length, rng.next(), allocated);
      plan_rows(prefix, length);
      wait_plan();
    endtask

    // Fill the free entries with pairs, a prefix and a longer one inside it,
    // so that every key of the inner prefix hits both neighbouring entries.
    // With shift set, entry 0 is taken alone first and the pairs move by one.
    task fill_pairs(bit shift);
      bit [31:0] prefix;
      int        length;
      int        e;
      if (shift)
        insert_random(12, 20);
      while (model.lowest_free() >= 0) begin
        new_prefix(12, 20, prefix, length);
        insert(prefix, length, rng.next(), e);
        if (model.lowest_free() >= 0) begin
          int inner = length + rng.range(2, 10);
          insert(inside_prefix(prefix, length), inner > 32 ? 32 : inner, rng.next(), e);
        end
      end
    endtask

    // DELETE of every entry, each followed by a key of its prefix
    task delete_all();
      for (int e = 0; e < entries; e++)
        if (model.valid[e]) begin
          entry_command(OP_DELETE, e);
          key_plan.push_back(inside_prefix(model.prefix[e], model.length[e]));
        end
      wait_plan();
    endtask

    task test_full();
      int        e, low, high, a, b;
      int        banks;
      watchdog_ns = 600000.0;

      fill_pairs(0);

      key_mode = KEYS_STREAM;
      hit_percent = 80;
      plan_valid_entries();
      wait_plan();

      // Full and bad length, which is checked first
      insert(rng.next(), 24, rng.next(), e);
      insert(rng.next(), 45, rng.next(), e);

      // Multiple hits across banks: 0 and 1, 1 and 2, 0 and 2, all three
      banks = entries / 256;
      entry_command(OP_DELETE, 9);
      insert_overlap(256 + 60, 2, a);
      if (banks > 2) begin
        entry_command(OP_DELETE, 256 + 7);
        insert_overlap(512 + 40, 3, a);
        entry_command(OP_DELETE, 5);
        insert_overlap(512 + 33, 2, a);
        entry_command(OP_DELETE, 20);
        entry_command(OP_DELETE, 280);
        insert_overlap(512 + 100, 2, a);
        insert_overlap(a, 3, b);
      end

      // The lowest freed entry is reused first
      low = 100;
      high = entries - 3;
      entry_command(OP_DELETE, high);
      entry_command(OP_DELETE, low);
      insert_random(10, 32);
      insert_random(10, 32);
      if (!model.valid[low] || !model.valid[high])
        fail("freed entries not reused");
      insert(rng.next(), 20, rng.next(), e);
      plan_valid_entries();
      wait_plan();

      // Empty the table, then pairs across the other column boundaries. Keys
      // are only the planned ones here, to keep the run short.
      key_mode = KEYS_OFF;
      delete_all();
      fill_pairs(1);
      plan_valid_entries();
      wait_plan();
    endtask

    // ========================================================================
    // Test: column isolation
    // ========================================================================

    int        write_count = 0;
    int        written[];
    bit [31:0] previous[];
    bit        replaced[];
    bit [5:0]  middle_checked[];
    bit        pair_checked[];

    function int column_middle(int e);
      return (e % 256) / 4 % 8;
    endfunction

    function int column_pair(int e);
      return 4 * (e % 256 / 32) + e % 4;
    endfunction

    function bit [31:0] field_mask(int f);
      int width = (f < 2) ? 6 : 5;
      return ((32'h1 << width) - 1) << field_lsb(f);
    endfunction

    function bit [31:0] with_field(bit [31:0] address, int f, bit [31:0] source);
      return (address & ~field_mask(f)) | (source & field_mask(f));
    endfunction

    // Every field of the host route steps with the pair index and the version,
    // so that the columns of a middle group written in one pass differ in
    // every field, as does an entry written again. Field 5 is the sum of the
    // others and the top bits of fields 0 and 1 copy bits of fields 3 and 4,
    // so a key with one field changed never matches an entry.
    function bit [31:0] host_address(int e, int version);
      int       group = 8 * (e / 256) + column_middle(e);
      bit [4:0] base = 5'(column_pair(e) + version);
      bit [4:0] field[6];
      field[0] = base + 5'(5 * group + 1);
      field[1] = base + 5'(9 * group + 2);
      field[2] = base;
      field[3] = base + 5'(group);
      field[4] = base + 5'(3 * group + version);
      field[5] = field[0] + field[1] + field[2] + field[3] + field[4];
      return {field[3][0], field[0], field[4][0], field[1], field[2], field[3], field[4], field[5]};
    endfunction

    task insert_host(int version);
      int e = model.lowest_free();
      int allocated;
      if (written[e] > 0) begin
        previous[e] = model.prefix[e];
        replaced[e] = 1;
      end
      insert(host_address(e, version), 32, rng.next(), allocated);
      written[e] = ++write_count;
    endtask

    // Entries of the same bank, written after entry v
    function int later_middle_write(int v, int f);
      int first = v - v % 256 + 4 * column_middle(v);
      for (int pair = 0; pair < 32; pair++) begin
        int w = first + 32 * (pair / 4) + pair % 4;
        if (w != v && written[w] > written[v] &&
            ((model.prefix[w] ^ model.prefix[v]) & field_mask(f)) != 0)
          return w;
      end
      return -1;
    endfunction

    function bit later_pair_write(int v);
      int first = v - 4 * column_middle(v);
      for (int middle = 0; middle < 8; middle++)
        if (first + 4 * middle != v && written[first + 4 * middle] > written[v])
          return 1;
      return 0;
    endfunction

    // Own key of every entry, then per field a key that takes the field from
    // a later column of the same middle group, whose accepts a faulty write
    // would have copied, and one from the entry's previous prefix
    task check_columns();
      for (int v = 0; v < entries; v++) begin
        bit [31:0] own = model.prefix[v];
        if (!model.valid[v])
          continue;
        key_plan.push_back(own);
        if (later_pair_write(v))
          pair_checked[v] = 1;
        for (int f = 0; f < 6; f++) begin
          int w = later_middle_write(v, f);
          if (w >= 0) begin
            key_plan.push_back(with_field(own, f, model.prefix[w]));
            middle_checked[v] |= 6'(1 << f);
          end else begin
            key_plan.push_back(own ^ (32'h1 << field_lsb(f)));
          end
          if (replaced[v])
            key_plan.push_back(with_field(own, f, previous[v]));
        end
      end
      wait_plan();
    endtask

    task rewrite(int list[$], int version);
      foreach (list[i])
        entry_command(OP_DELETE, list[i]);
      foreach (list[i])
        insert_host(version);
    endtask

    // Entries e, e + 128, e + 256 and e + 384 fill the four lanes of one
    // next-hop word at 512 entries, and two lanes each of two words at 768.
    // Each SET_POINTER is followed by a lookup and a READ of all four, first
    // in entry order and then in reverse, every pointer a value of its own.
    task check_lanes(int e);
      int        sharing[4];
      bit [15:0] base = 16'(rng.next()) & 16'hFFF0;
      foreach (sharing[i]) begin
        sharing[i] = e + 128 * i;
        if (model.lookup(model.prefix[sharing[i]]) !== {2'b10, model.pointer[sharing[i]]})
          fail($sformatf("bench: entry %0d is not hit alone by its own prefix", sharing[i]));
      end
      for (int round = 0; round < 2; round++)
        for (int i = 0; i < 4; i++) begin
          int written_entry = sharing[round ? 3 - i : i];
          entry_command(OP_SET_POINTER, written_entry, base | 16'(4 * round + i));
          foreach (sharing[j]) begin
            key_plan.push_back(model.prefix[sharing[j]]);
            entry_command(OP_READ, sharing[j]);
          end
          wait_plan();
        end
    endtask

    task test_columns();
      int list[$];
      watchdog_ns = 300000.0;
      written = new[entries];
      previous = new[entries];
      replaced = new[entries];
      middle_checked = new[entries];
      pair_checked = new[entries];

      // Fill in entry order
      while (model.lowest_free() >= 0)
        insert_host(0);
      check_columns();

      // The fill leaves no later write of the same pair after middle group 7,
      // and none of the same middle group after pair 31. Rewrites of middle
      // group 0, then of the first column of every middle group, close both.
      for (int e = 0; e < entries; e++)
        if (column_middle(e) == 0)
          list.push_back(e);
      rewrite(list, 1);
      check_columns();
      list.delete();
      for (int e = 0; e < entries; e++)
        if (column_pair(e) == 0)
          list.push_back(e);
      rewrite(list, 2);
      check_columns();

      for (int e = 0; e < entries; e++)
        if (middle_checked[e] != 6'h3F || !pair_checked[e])
          fail($sformatf("bench: entry %0d not checked after later writes of its bank", e));

      // Words 0, 127 and one between
      check_lanes(0);
      check_lanes(127);
      check_lanes(rng.range(1, 126));
    endtask

    // ========================================================================
    // Test: error cases
    // ========================================================================

    task test_error();
      logic [31:0] value;
      bit [31:0] host;
      int        e, a;
      watchdog_ns = 200000.0;
      key_mode = KEYS_STREAM;
      hit_percent = 80;

      // Length 0 matches every address. Prefix bits beyond the length are ignored.
      insert(32'hDEAD_BEEF, 0, 16'h1234, e);
      plan_rows(32'h0, 0);
      wait_plan();

      // Length 32 matches one address
      host = rng.next();
      insert(host, 32, 16'h5678, e);
      key_plan.push_back(host);
      key_plan.push_back(host ^ 32'h1);
      key_plan.push_back(host ^ 32'h8000_0000);
      plan_rows(host, 32);
      wait_plan();
      entry_command(OP_DELETE, 0);
      key_plan.push_back(host);
      key_plan.push_back(host ^ 32'h1);
      plan_rows(host, 32);
      wait_plan();

      // Multiple hits within a bank, and two INSERTs of one prefix
      insert(32'h0A00_0000, 8, 16'h0A0A, e);
      insert(32'h0A14_0000, 16, 16'h0A14, e);
      plan_rows(32'h0A14_0000, 16);
      plan_rows(32'h0A00_0000, 8);
      wait_plan();
      insert(32'hAC10_0000, 12, 16'hAC01, e);
      insert(32'hAC10_0000, 12, 16'hAC02, e);
      plan_rows(32'hAC10_0000, 12);
      wait_plan();
      entry_command(OP_READ, e);

      // Bad length and bad entry change nothing. SET_POINTER of entry 1023 sets
      // the miss pointer.
      insert(rng.next(), 33, 16'h3333, e);
      insert(rng.next(), 63, 16'h3333, e);
      write_reg(ADDR_LENGTH, 32'hFFFF_FFFF);
      read_reg(ADDR_LENGTH, value);
      for (int i = 0; i < 3; i++) begin
        entry_command(OP_DELETE, (i == 2) ? 1023 : entries + i);
        entry_command(OP_SET_POINTER, (i == 2) ? 1023 : entries + i, 16'h7777);
        entry_command(OP_READ, (i == 2) ? 1023 : entries + i);
      end
      entry_command(OP_READ, entries - 1);

      // Register map
      for (int i = 0; i < 4; i++) begin
        write_reg(ADDR_ID, 32'hFFFF_FFFF);
        write_reg(ADDR_RESULT, 32'hFFFF_FFFF);
        write_reg(ADDR_CONTROL, 32'h0);
        write_reg(8'h20 + 8'(rng.below(56)) * 4, 32'hFFFF_FFFF);
      end
      write_reg(ADDR_ENTRY, 32'hFFFF_FFFF);
      write_reg(ADDR_POINTER, 32'hFFFF_FFFF);
      write_reg(ADDR_PREFIX, 32'hFFFF_FFFF);
      for (int addr = 0; addr < 256; addr += 4)
        read_reg(addr[7:0], value);
      read_reg(8'h05, value);
      read_reg(8'h1F, value);

      // Multiple hits across banks 0 and 1
      key_mode = KEYS_OFF;
      while (model.lowest_free() < 256)
        insert_random(16, 32);
      key_mode = KEYS_STREAM;
      insert(host, 32, 16'h9999, e);
      key_plan.push_back(host);
      insert_overlap(2, 4, a);
      insert(32'hC0A8_0000, 16, 16'hC0A8, e);
      insert(32'hC0A8_1000, 20, 16'hC0A9, e);
      plan_rows(32'hC0A8_1000, 20);
      plan_valid_entries();
      wait_plan();
    endtask

    // ========================================================================
    // Test: core reset
    // ========================================================================

    // Returns with mgmt_clk low, before the edge that will be number n + 1
    // after the core has passed its lock
    task wait_rise_edges(int n);
      while (!(rst_n === 1'b1 && mgmt_clk === 1'b0 && lock_passed &&
               core_rise_edges == n)) begin
        @(mgmt_clk or rst_n or posedge clk);
        #0.001;
      end
    endtask

    // CONTROL writes sampled at edges first_edge, first_edge + 4, ... after
    // the core has passed its lock, each followed by a read. The reset is long
    // enough for the port to have seen it before the first read.
    task control_timing(int first_edge);
      logic [31:0] value;
      core_reset_pulse(16);
      wait_rise_edges(first_edge - 1);
      reg_access(1, ADDR_CONTROL, 32'h1, value, 1);
      read_reg(ADDR_CONTROL, value);
      while (value != 0) begin
        write_reg(ADDR_CONTROL, 32'h1);
        read_reg(ADDR_CONTROL, value);
      end
    endtask

    // A one-cycle core reset a given time after the request of a command
    task cut_command(bit [1:0] op, real offset_ns, bit pending);
      logic [31:0] word;
      logic [31:0] value;
      lpm_command  running = null;
      int          running_target = -1;
      bit [31:0]   prefix;
      int          length;
      int          target;
      int          e;

      if (model.valid_count() < 2)
        insert_random(8, 28);
      e = random_valid();
      prefix = 0;
      length = 0;

      // An INSERT left running by a management reset keeps the core busy
      if (pending) begin
        new_prefix(8, 28, prefix, length);
        set_insert_args(prefix, length, rng.next());
        running_target = model.lowest_free();
        port_raise(1, ADDR_COMMAND, OP_INSERT);
        running = port_command;
        wait_holdoff_seen(running);
        #(ASYNC_OFFSET_NS);
        mgmt_reset_pulse(1);
        wait_mgmt_release(4);
        e = 0;
      end else if (op == OP_INSERT) begin
        new_prefix(8, 28, prefix, length);
        set_insert_args(prefix, length, rng.next());
      end else begin
        if (reg_entry != e[9:0])
          write_reg(ADDR_ENTRY, e);
        if (op == OP_SET_POINTER)
          write_reg(ADDR_POINTER, rng.next());
      end
      target = (op == OP_INSERT) ? model.lowest_free() : e;

      fork
        command(op, word);
        begin
          @(posedge reg_req);
          #(offset_ns);
          core_reset_pulse(1);
        end
      join

      // CORE_RESET is then set, and the next command is aborted
      while (core_fall_edges < FLAG_SET_EDGE)
        @(posedge mgmt_clk);
      read_reg(ADDR_CONTROL, value);
      command(OP_READ, word);
      clear_core_reset();

      // The command never takes effect after the reset
      wait_cycles(60);
      entry_command(OP_READ, target);
      if (running_target >= 0)
        entry_command(OP_READ, running_target);
      if (length > 0)
        for (int i = 0; i < 8; i++)
          key_plan.push_back(inside_prefix(prefix, length));
      wait_plan();
    endtask

    // In test mode rst_n resets the core directly, so key_ready is 1 from the
    // first edge after release. The memories are disabled, so lookups are
    // judged only by their results being alike.
    task scan_mode_reset();
      while (model.valid_count() < 4)
        insert_random(8, 28);
      key_mode = KEYS_OFF;
      wait_plan();
      drain();
      monitor_on = 0;
      set_scan_mode(1);
      wait_cycles(4);

      // Hits and misses in turn
      for (int i = 0; i < 16; i++) begin
        int e = random_valid();
        scan_keys.push_back(inside_prefix(model.prefix[e], model.length[e]));
        scan_keys.push_back(missing_address());
      end
      scan_results = 0;
      scan_keys_on = 1;
      while (scan_keys.size() > 0)
        @(posedge clk);
      wait_cycles(LATENCY + 4);
      scan_keys_on = 0;
      if (scan_results < 32)
        fail($sformatf("bench: %0d results for 32 keys in test mode", scan_results));

      #(ASYNC_OFFSET_NS);
      set_core_reset(1);
      #0.010;
      if (key_ready !== 1'b0 || result_valid !== 1'b0)
        fail("key_ready or result_valid high in test mode while rst_n is low");
      wait_cycles(2);
      #(ASYNC_OFFSET_NS);
      set_core_reset(0);
      wait_cycles(1);
      #0.010;
      if (key_ready !== 1'b1)
        fail("key_ready not high at the first edge after rst_n rose in test mode");
      wait_cycles(4);
      set_scan_mode(0);
      wait_cycles(4);

      // Back to functional operation through a core reset
      release_edge = 1000;
      monitor_on = 1;
      core_reset_pulse(2);
      clear_core_reset();
    endtask

    task test_core_reset();
      logic [31:0]  word;
      logic [31:0]  value;
      lpm_command c;
      int         target;
      watchdog_ns = 200000.0;

      for (int i = 0; i < 12; i++)
        insert_random(8, 28);
      key_mode = KEYS_STREAM;
      hit_percent = 80;
      wait_cycles(40);

      // Reset mid-cycle under keys and results, key held from before E5
      core_reset_pulse(3);
      while (release_edge < READY_EDGE + 2)
        @(posedge clk);
      if (first_accept_edge != READY_EDGE)
        fail($sformatf("first key after core reset accepted at E%0d, expected E%0d",
                       first_accept_edge, READY_EDGE));

      // Every lookup misses on the emptied table
      for (int i = 0; i < pool_prefix.size(); i++)
        key_plan.push_back(inside_prefix(pool_prefix[i], pool_length[i]));
      wait_plan();
      wait_cycles(100);

      // Commands while CORE_RESET is set are aborted at the second edge
      read_reg(ADDR_CONTROL, value);
      set_insert_args(rng.next(), 16, rng.next());
      command(OP_INSERT, word);
      entry_command(OP_DELETE, 0);
      entry_command(OP_READ, 1);
      read_reg(ADDR_RESULT, value);
      write_reg(ADDR_CONTROL, 32'h0);
      read_reg(ADDR_CONTROL, value);
      clear_core_reset();
      for (int e = 0; e < 4; e++)
        entry_command(OP_READ, e);

      // One-cycle pulse during an INSERT column write
      for (int i = 0; i < 4; i++)
        insert_random(8, 28);
      set_insert_args(rng.next(), 20, rng.next());
      target = model.lowest_free();
      fork
        command(OP_INSERT, word);
        begin
          while (port_command == null)
            @(posedge clk);
          c = port_command;
          wait_holdoff_seen(c);
          wait_cycles(30);
          core_reset_pulse(1);
        end
      join
      wait_cycles(400);
      clear_core_reset();
      entry_command(OP_READ, target);

      // One-cycle pulse after the core finished, before the acknowledge
      for (int i = 0; i < 3; i++)
        insert_random(8, 28);
      set_insert_args(rng.next(), 18, 16'hA5A5);
      target = model.lowest_free();
      fork
        command(OP_INSERT, word);
        begin
          while (port_command == null)
            @(posedge clk);
          c = port_command;
          wait_holdoff_done(c);
          wait_cycles(6);
          if (ack_seen)
            fail("bench: acknowledge came before the core reset pulse");
          core_reset_pulse(1);
        end
      join
      wait_cycles(400);
      clear_core_reset();
      entry_command(OP_READ, target);

      // CONTROL writes before the fifth edge after the lock leave CORE_RESET set
      for (int first_edge = 1; first_edge < FLAG_CLEAR_EDGE; first_edge++)
        control_timing(first_edge);

      // Pulses 0 to 16 ns after the request, also while an earlier command
      // keeps the core busy and the command waits for it. Pulses up to 24 ns
      // cut the short commands near their acknowledge.
      for (int step = 0; step <= 12; step++) begin
        if (step <= 8)
          cut_command(OP_INSERT, 2.0 * step, 0);
        if (step <= 8 && step % 2 == 0)
          cut_command(step % 4 == 0 ? OP_READ : OP_DELETE, 2.0 * step, 1);
        for (int op = OP_DELETE; op <= OP_READ; op++)
          cut_command(2'(op), 2.0 * step, 0);
      end

      scan_mode_reset();

      // A command in the first management cycle that allows it
      core_reset_pulse(2);
      clear_core_reset();
      insert_swept(8, 28);
      plan_valid_entries();
      wait_plan();
    endtask

    // ========================================================================
    // Test: core reset with clk stopped
    // ========================================================================

    task wait_mgmt_edges(int n);
      repeat (n) @(posedge mgmt_clk);
    endtask

    // rst_n pulses low for low_ns and rises with clk held low, clk stopped
    // either before rst_n falls or a few cycles after. The port must keep
    // CORE_RESET set and abort commands until clk runs again.
    task stopped_clock_reset(bit stop_first, real low_ns);
      logic [31:0] word;
      logic [31:0] value;

      key_mode = KEYS_OFF;
      wait_plan();
      drain();
      if (stop_first) begin
        @(posedge clk);
        set_core_clock(0);
        wait_mgmt_edges(2);
        #1.0;
        set_core_reset(1);
      end else begin
        @(posedge clk);
        #(ASYNC_OFFSET_NS);
        set_core_reset(1);
        wait_cycles(4);
        set_core_clock(0);
      end
      #(low_ns);
      set_core_reset(0);

      // No clear of CORE_RESET while clk is stopped
      wait_mgmt_edges(20);
      read_reg(ADDR_CONTROL, value);
      write_reg(ADDR_CONTROL, 32'h1);
      read_reg(ADDR_CONTROL, value);
      if (value !== 32'h1)
        fail("CORE_RESET cleared while clk is stopped");
      command(OP_READ, word);
      wait_mgmt_edges(4);
      write_reg(ADDR_CONTROL, 32'h1);
      read_reg(ADDR_CONTROL, value);
      if (value !== 32'h1)
        fail("CORE_RESET cleared while clk is stopped");

      @(posedge mgmt_clk);
      #1.0;
      set_core_clock(1);
      clear_core_reset();

      // Commands and lookups after the restart, old prefixes all missing
      key_mode = KEYS_STREAM;
      hit_percent = 80;
      for (int i = 0; i < pool_prefix.size(); i++)
        key_plan.push_back(inside_prefix(pool_prefix[i], pool_length[i]));
      wait_plan();
      insert_swept(8, 28);
      for (int i = 0; i < 3; i++)
        insert_random(8, 28);
      for (int e = 0; e < 5; e++)
        entry_command(OP_READ, e);
      plan_valid_entries();
      wait_plan();
    endtask

    // rst_n rises with clk stopped, clk gives a few edges and stops again while
    // software clears CORE_RESET, then starts once more. CORE_RESET may clear
    // only once the core has passed its lock, and every command must complete.
    task clock_stop_after_edges(int edges);
      logic [31:0] value;

      key_mode = KEYS_OFF;
      wait_plan();
      drain();
      @(posedge clk);
      set_core_clock(0);
      wait_mgmt_edges(2);
      #1.0;
      set_core_reset(1);
      #40.0;
      set_core_reset(0);
      wait_mgmt_edges(20);

      // A few edges, then clk stops low again
      if (edges > 0) begin
        #1.0;
        set_core_clock(1);
        repeat (edges) @(posedge clk);
        set_core_clock(0);
      end

      // Clear while clk is stopped, then read back
      wait_mgmt_edges(20);
      write_reg(ADDR_CONTROL, 32'h1);
      read_reg(ADDR_CONTROL, value);

      @(posedge mgmt_clk);
      #1.0;
      set_core_clock(1);
      clear_core_reset();

      key_mode = KEYS_STREAM;
      hit_percent = 80;
      insert_swept(8, 28);
      insert_random(8, 28);
      for (int e = 0; e < 3; e++)
        entry_command(OP_READ, e);
      plan_valid_entries();
      wait_plan();
    endtask

    task test_core_clock_stop();
      watchdog_ns = 200000.0;

      for (int i = 0; i < 6; i++)
        insert_random(8, 28);
      key_mode = KEYS_STREAM;
      hit_percent = 80;
      wait_cycles(40);

      stopped_clock_reset(1, 40.0);
      stopped_clock_reset(0, 20.0);
      stopped_clock_reset(1, 1.0);

      for (int edges = 0; edges <= 8; edges++)
        clock_stop_after_edges(edges);
    endtask

    // ========================================================================
    // Test: management reset
    // ========================================================================

    // Table check after a command whose outcome is not known: READ of the
    // entry it would take and lookups of its prefix
    task check_outcome(int target, bit [31:0] prefix, int length);
      wait_cycles(250);
      entry_command(OP_READ, target);
      for (int i = 0; i < 8; i++)
        key_plan.push_back(inside_prefix(prefix, length));
      wait_plan();
    endtask

    // A 1 ns pulse between two edges just after an acknowledge, then an
    // INSERT raised in the next cycle, which is answered STALE at M5
    task pulse_after_ack(int kind);
      logic [31:0] value;
      lpm_command  c;
      bit [31:0]   prefix;
      int          length;
      int          target;

      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      case (kind)
        0: port_raise(1, ADDR_ENTRY, rng.below(entries));
        1: port_raise(0, ADDR_ID, 0);
        default: begin
          if (reg_entry != 0)
            write_reg(ADDR_ENTRY, 0);
          port_raise(1, ADDR_COMMAND, OP_READ);
        end
      endcase
      c = port_command;
      port_wait_ack(value);
      if (c != null)
        check_command(c, value);
      else
        check_register(reg_write, reg_addr, reg_wdata, value);
      fork
        port_lower();
        begin
          #0.3;
          set_mgmt_reset(1);
          #1.0;
          set_mgmt_reset(0);
        end
      join

      target = model.lowest_free();
      port_raise(1, ADDR_COMMAND, OP_INSERT, 1);
      port_wait_ack(value);
      port_lower();
      check_outcome(target, prefix, length);
    endtask

    // An INSERT raised a number of cycles after mgmt_rst_n falls, answered
    // STALE at M5, which the port may have taken before it entered reset
    task insert_in_reset(int delay);
      logic [31:0] value;
      bit [31:0]   prefix;
      int          length;
      int          target;

      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      target = model.lowest_free();
      @(posedge mgmt_clk);
      #1.0;
      set_mgmt_reset(1);
      repeat (delay) @(negedge mgmt_clk);
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      @(negedge mgmt_clk);
      set_mgmt_reset(0);
      port_wait_ack(value);
      port_lower();
      check_outcome(target, prefix, length);
    endtask

    // A request raised just after a rising edge of mgmt_clk, with mgmt_rst_n
    // falling offset_ns later and before the next edge, which is the first to
    // sample it. The port is in reset from the fall, so the request has no
    // effect and is answered STALE at M5. kind 0: SET_POINTER of entry 1023,
    // 1: INSERT, 2: a write of 1 to CONTROL with CORE_RESET set long after
    // the core has passed its lock. The reset is a pulse of 5 ps, over before
    // the edge, or one that ends at the second falling edge of mgmt_clk.
    task request_after_fall(int kind, bit short_pulse, real offset_ns);
      logic [31:0] value;
      bit [31:0]   prefix;
      int          length;
      int          target;
      bit [15:0]   old_pointer = 16'h80BB;
      case (kind)
        0: begin
          set_miss(old_pointer);
          write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
          write_reg(ADDR_POINTER, 32'h7F44);
        end
        1: begin
          new_prefix(8, 28, prefix, length);
          set_insert_args(prefix, length, rng.next());
          target = model.lowest_free();
        end
        default: begin
          core_reset_pulse(2);
          wait_cycles(200);
          read_reg(ADDR_CONTROL, value);
        end
      endcase
      @(posedge mgmt_clk);
      #0.010;
      case (kind)
        0: port_raise(1, ADDR_COMMAND, {30'b0, OP_SET_POINTER}, 1);
        1: port_raise(1, ADDR_COMMAND, {30'b0, OP_INSERT}, 1);
        default: port_raise(1, ADDR_CONTROL, 32'h1, 1);
      endcase
      #(offset_ns);
      if (short_pulse) begin
        set_mgmt_reset(1);
        #0.005;
        set_mgmt_reset(0);
      end else begin
        mgmt_reset_pulse(0);
      end
      port_wait_ack(value);
      port_lower();
      case (kind)
        0: read_miss(old_pointer);
        1: check_outcome(target, prefix, length);
        default: begin
          read_reg(ADDR_CONTROL, value);
          clear_core_reset();
        end
      endcase
    endtask

    task test_mgmt_reset();
      logic [31:0]  word;
      logic [31:0]  value;
      lpm_command c;
      bit [31:0]  prefix;
      int         length;
      watchdog_ns = 200000.0;

      // A core reset during a management reset sets CORE_RESET, and a
      // management reset keeps it
      @(posedge mgmt_clk);
      #1.0;
      set_mgmt_reset(1);
      core_reset_pulse(2);
      @(negedge mgmt_clk);
      set_mgmt_reset(0);
      wait_mgmt_release(MGMT_READY_EDGE);
      read_reg(ADDR_CONTROL, value);
      clear_core_reset();
      core_reset_pulse(2);
      wait_cycles(20);
      @(posedge mgmt_clk);
      #1.0;
      mgmt_reset_pulse(0);
      wait_mgmt_release(MGMT_READY_EDGE);
      read_reg(ADDR_CONTROL, value);
      clear_core_reset();

      for (int i = 0; i < 8; i++)
        insert_random(8, 28);
      key_mode = KEYS_STREAM;
      hit_percent = 70;

      // Registers return to 0
      write_reg(ADDR_PREFIX, rng.next());
      write_reg(ADDR_LENGTH, 17);
      write_reg(ADDR_ENTRY, 3);
      write_reg(ADDR_POINTER, rng.next());
      @(posedge clk);
      #(ASYNC_OFFSET_NS);
      mgmt_reset_pulse(0);
      wait_mgmt_release(MGMT_READY_EDGE);
      for (bit [7:0] addr = ADDR_ID; addr <= ADDR_CONTROL; addr += 4)
        read_reg(addr, value);

      // Reset before the port sampled a COMMAND write, request held
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      #1.0;
      mgmt_reset_pulse(0);
      port_wait_ack(value);
      port_lower();
      wait_cycles(250);
      resolve_orphans();

      // Reset just after the port sampled a COMMAND write, request held
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      @(posedge mgmt_clk);
      #0.3;
      mgmt_reset_pulse(0);
      port_wait_ack(value);
      port_lower();
      wait_cycles(250);
      resolve_orphans();
      plan_valid_entries();
      wait_plan();
      for (int i = 0; i < 10; i++)
        entry_command(OP_READ, i);

      // Reset during the column write, DELETE in the first cycle after M4
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      c = port_command;
      wait_holdoff_seen(c);
      wait_cycles(20);
      #(ASYNC_OFFSET_NS);
      mgmt_reset_pulse(1);
      wait_mgmt_release(4);
      command(OP_DELETE, word);
      plan_rows(prefix, length);
      wait_plan();
      entry_command(OP_READ, c.target);
      entry_command(OP_READ, 0);

      // Reset during the column write, register write acknowledged at M5
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      c = port_command;
      wait_holdoff_seen(c);
      wait_cycles(40);
      #(ASYNC_OFFSET_NS);
      mgmt_reset_pulse(1);
      wait_mgmt_release(4);
      write_reg(ADDR_PREFIX, ~prefix);
      read_reg(ADDR_PREFIX, value);
      wait_holdoff_done(c);
      plan_rows(prefix, length);
      wait_plan();
      entry_command(OP_READ, c.target);

      // Reset after the core finished, before the acknowledge, request held
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      c = port_command;
      wait_holdoff_done(c);
      wait_cycles(6);
      if (ack_seen)
        fail("bench: acknowledge came before the management reset");
      #(ASYNC_OFFSET_NS);
      mgmt_reset_pulse(0);
      port_wait_ack(value);
      port_lower();
      insert_swept(8, 28);
      entry_command(OP_READ, c.target);

      // Reset while reg_ack is high, request held
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      c = port_command;
      port_wait_ack(value);
      check_command(c, value);
      #0.5;
      mgmt_reset_pulse(0);
      port_wait_ack(value);
      port_lower();
      plan_rows(prefix, length);
      wait_plan();

      // Read and COMMAND write raised during reset have no effect
      @(posedge mgmt_clk);
      #1.0;
      set_mgmt_reset(1);
      port_raise(0, ADDR_ID, 32'h0);
      @(negedge mgmt_clk);
      set_mgmt_reset(0);
      port_wait_ack(value);
      port_lower();
      new_prefix(8, 28, prefix, length);
      set_insert_args(prefix, length, rng.next());
      @(posedge mgmt_clk);
      #1.0;
      set_mgmt_reset(1);
      port_raise(1, ADDR_COMMAND, OP_INSERT);
      @(negedge mgmt_clk);
      set_mgmt_reset(0);
      port_wait_ack(value);
      port_lower();
      wait_cycles(250);

      // Requests first sampled after the fall, short and long pulses
      for (int kind = 0; kind < 3; kind++)
        for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
          request_after_fall(kind, short_pulse, 0.160);
          request_after_fall(kind, short_pulse, 3.500);
        end

      // Protocol model counterexamples
      for (int kind = 0; kind < 3; kind++)
        pulse_after_ack(kind);
      for (int delay = 0; delay < 3; delay++)
        insert_in_reset(delay);

      for (int i = 0; i < 16; i++)
        entry_command(OP_READ, i);
      plan_valid_entries();
      wait_plan();
    endtask

    // ========================================================================
    // Test: random mix
    // ========================================================================

    // Entry 1023, or ENTRIES to 1022
    function int outside_entry();
      if (rng.percent(40))
        return MISS_ENTRY;
      return rng.range(entries, MISS_ENTRY - 1);
    endfunction

    task test_random();
      logic [31:0] value;
      bit [31:0] prefix;
      int        length;
      int        e;
      int        pick;
      int        miss_step = -1;
      int        named_miss[4] = '{0, 0, 0, 0};
      watchdog_ns = 300000.0;
      key_mode = KEYS_GAPS;

      for (int step = 0; step < 160; step++) begin
        if (step % 20 == 0) begin
          gap_percent = rng.range(0, 70);
          hit_percent = rng.range(40, 95);
          focus_entry = rng.percent(40) ? random_valid() : -1;
          miss_step = step + rng.below(20);
        end
        pick = rng.below(100);
        if (step == miss_step) begin
          // Entry 1023, each command in turn
          bit [1:0] op = 2'(OP_DELETE + step / 20 % 3);
          named_miss[op]++;
          entry_command(op, MISS_ENTRY, rng.next());
        end else if (pick < 30 && model.valid_count() < 40) begin
          if (rng.percent(3)) begin
            length = rng.range(33, 63);
            prefix = rng.next();
          end else if (rng.percent(12) && random_valid() >= 0) begin
            e = random_valid();
            length = rng.range(model.length[e], 32);
            prefix = inside_prefix(model.prefix[e], model.length[e]);
          end else begin
            new_prefix(3, 32, prefix, length);
          end
          insert(prefix, length, rng.next(), e);
        end else if (pick < 50) begin
          e = random_valid();
          if (e < 0 || rng.percent(25))
            e = rng.percent(60) ? random_invalid() : outside_entry();
          named_miss[OP_DELETE] += e == MISS_ENTRY;
          entry_command(OP_DELETE, e);
        end else if (pick < 65) begin
          e = rng.percent(80) ? random_valid() : random_invalid();
          if (e < 0 || rng.percent(20))
            e = outside_entry();
          named_miss[OP_SET_POINTER] += e == MISS_ENTRY;
          entry_command(OP_SET_POINTER, e, rng.next());
        end else if (pick < 80) begin
          e = rng.percent(80) ? random_valid() : random_invalid();
          if (e < 0 || rng.percent(20))
            e = outside_entry();
          named_miss[OP_READ] += e == MISS_ENTRY;
          entry_command(OP_READ, e);
        end else if (pick < 90) begin
          if (rng.percent(50))
            read_reg(8'(rng.below(64) * 4), value);
          else
            write_reg(rng.percent(70) ? ADDR_PREFIX + 8'(rng.below(4) * 4) : 8'(rng.below(64) * 4),
                      rng.next());
        end else begin
          wait_cycles(rng.range(1, 200));
        end
      end
      plan_valid_entries();
      wait_plan();
      $display("INFO entry 1023 named by DELETE %0d, SET_POINTER %0d, READ %0d",
               named_miss[OP_DELETE], named_miss[OP_SET_POINTER], named_miss[OP_READ]);
    endtask

    // ========================================================================
    // Test: miss pointer
    // ========================================================================

    // Random addresses that match no valid entry
    function bit [31:0] missing_address();
      bit [31:0] addr = key_rng.next();
      lookup_t   r = model.lookup(addr);
      for (int tries = 0; tries < 100 && r.hit; tries++) begin
        addr = key_rng.next();
        r = model.lookup(addr);
      end
      if (r.hit)
        fail("bench: no missing address found");
      return addr;
    endfunction

    function void plan_misses(int count);
      for (int i = 0; i < count; i++)
        key_plan.push_back(missing_address());
    endfunction

    // SET_POINTER or READ of entry 1023, which never holds lookups off
    task miss_command(bit [1:0] op, bit [15:0] pointer, output logic [31:0] word);
      lpm_command c;
      int         held = holdoffs;
      if (reg_entry != MISS_ENTRY)
        write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
      if (op == OP_SET_POINTER && reg_pointer != pointer)
        write_reg(ADDR_POINTER, {16'b0, pointer});
      port_raise(1, ADDR_COMMAND, {30'b0, op});
      c = port_command;
      port_wait_ack(word);
      if (c != null) begin
        check_command(c, word);
        if (c.holdoff_seen)
          fail($sformatf("%s held lookups off", c.text()));
      end
      port_lower();
      if (holdoffs != held)
        fail($sformatf("%s entry 1023 held lookups off", op_name(op)));
    endtask

    task set_miss(bit [15:0] pointer);
      logic [31:0] word;
      bit [31:0]   expected = result_word(ST_OK, MISS_ENTRY, 0, 0);
      miss_command(OP_SET_POINTER, pointer, word);
      if (word !== expected)
        fail($sformatf("SET_POINTER entry 1023 returned %08h, expected %08h", word, expected));
    endtask

    task read_miss(bit [15:0] pointer);
      logic [31:0] word;
      bit [31:0]   expected = result_word(ST_OK, MISS_ENTRY, 0, pointer);
      if (model.miss_pointer != pointer)
        fail($sformatf("bench: model miss pointer %04h, expected %04h", model.miss_pointer,
                       pointer));
      miss_command(OP_READ, 0, word);
      if (word !== expected)
        fail($sformatf("READ entry 1023 returned %08h, expected %08h", word, expected));
    endtask

    // Misses in every cycle from before the request to after the acknowledge.
    // The scoreboard takes either whole value for keys accepted in between.
    task miss_window(bit [1:0] op, bit [15:0] pointer);
      int unsigned first_cycle;
      int unsigned first_lookups;
      int          window_keys = miss_window_keys;
      key_mode = KEYS_OFF;
      wait_plan();
      if (reg_entry != MISS_ENTRY)
        write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
      if (op == OP_SET_POINTER && reg_pointer != pointer)
        write_reg(ADDR_POINTER, {16'b0, pointer});
      plan_misses(120);
      wait_cycles(12);
      #0.05;
      first_cycle = cycle;
      first_lookups = lookups;
      if (op == OP_SET_POINTER)
        set_miss(pointer);
      else
        read_miss(model.miss_pointer);
      wait_cycles(12);
      #0.05;
      if (key_plan.size() == 0)
        fail("bench: misses ran out before the acknowledge");
      if (lookups - first_lookups != cycle - first_cycle)
        fail($sformatf("%0d keys accepted in %0d cycles through %s entry 1023",
                       lookups - first_lookups, cycle - first_cycle, op_name(op)));
      if (op == OP_SET_POINTER && miss_window_keys == window_keys)
        fail("bench: no miss accepted between request and acknowledge");
      wait_plan();
      drain();
    endtask

    task test_miss();
      logic [31:0] value;
      bit [15:0]   values[6] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000, 16'h8001, 16'h7FFE};
      int          bad[$];
      int          held;
      int          e;
      watchdog_ns = 100000.0;

      // Revision and reset value
      read_reg(ADDR_ID, value);
      if (value !== id_word(entries))
        fail($sformatf("ID %08h, expected %08h", value, id_word(entries)));
      read_miss(16'h0);
      plan_misses(16);
      wait_plan();

      // Single and multiple hits beside the misses
      for (int i = 0; i < 8; i++)
        insert_random(8, 28);
      insert(32'hC0A8_0000, 16, 16'hC0A8, e);
      insert(32'hC0A8_0000, 16, 16'hC0A9, e);

      // Writes and a read with a miss in every cycle around them
      foreach (values[i])
        miss_window(OP_SET_POINTER, values[i]);
      miss_window(OP_READ, 16'h0);
      $display("INFO misses between request and acknowledge %0d, new pointer in %0d",
               miss_window_keys, miss_new_results);

      // Hits, multiple hits and misses under a nonzero miss pointer
      plan_valid_entries();
      plan_rows(32'hC0A8_0000, 16);
      plan_misses(32);
      wait_plan();

      // SET_POINTER and DELETE of table entries leave the miss pointer
      key_mode = KEYS_STREAM;
      hit_percent = 50;
      entry_command(OP_SET_POINTER, random_valid(), 16'h1357);
      entry_command(OP_SET_POINTER, model.lowest_free(), 16'h2468);
      e = random_valid();
      focus_entry = e;
      wait_cycles(20);
      entry_command(OP_DELETE, e);
      wait_cycles(30);
      focus_entry = -1;
      read_miss(16'h7FFE);
      plan_misses(16);
      wait_plan();

      // ENTRY from ENTRIES to 1022, and DELETE of 1023, are still bad
      bad = '{entries, entries + 1, entries + 37, entries + 128, 1000, 1021, 1022};
      held = holdoffs;
      foreach (bad[i])
        for (int op = OP_DELETE; op <= OP_READ; op++) begin
          entry_command(2'(op), bad[i], 16'h0BAD);
          if (reg_result !== result_word(ST_BAD_ENTRY, 10'(bad[i]), 0, 0))
            fail($sformatf("%s entry %0d returned %08h, expected BAD_ENTRY", op_name(2'(op)),
                           bad[i], reg_result));
        end
      entry_command(OP_DELETE, MISS_ENTRY);
      if (reg_result !== result_word(ST_BAD_ENTRY, MISS_ENTRY, 0, 0))
        fail($sformatf("DELETE entry 1023 returned %08h, expected BAD_ENTRY", reg_result));

      // Whole range, one command each
      for (int bad_entry = entries; bad_entry < MISS_ENTRY; bad_entry++)
        entry_command(2'(OP_DELETE + bad_entry % 3), bad_entry, 16'hB000 ^ 16'(bad_entry));
      if (holdoffs != held)
        fail("a command with a bad entry held lookups off");
      read_miss(16'h7FFE);

      // Entries that the bad ones alias
      for (int e = 0; e < 16; e++)
        entry_command(OP_READ, e);
      plan_valid_entries();
      plan_misses(16);
      wait_plan();

      // INSERT with ENTRY at 1023
      insert_swept(8, 28);
      plan_misses(16);
      plan_valid_entries();
      wait_plan();
    endtask

    // ========================================================================
    // Test: miss pointer across resets
    // ========================================================================

    // A core reset in mid-traffic. Every key misses on the emptied table, the
    // first one at E6, and returns pointer 0.
    task miss_core_reset(int cycles, bit [15:0] pointer);
      set_miss(pointer);
      key_mode = KEYS_STREAM;
      wait_cycles(40);
      core_reset_pulse(cycles);
      while (release_edge < READY_EDGE + 2)
        @(posedge clk);
      if (first_accept_edge != READY_EDGE)
        fail($sformatf("first key after core reset accepted at E%0d, expected E%0d",
                       first_accept_edge, READY_EDGE));
      if (model.miss_pointer != 0)
        fail("bench: model miss pointer not cleared by the core reset");
      wait_cycles(20);
      clear_core_reset();
      read_miss(16'h0);
    endtask

    // A one-cycle core reset a given time after the request of a SET_POINTER
    // or READ of entry 1023, which may return OK or ABORTED
    task miss_cut(bit [1:0] op, real offset_ns, bit [15:0] pointer, output bit ok);
      logic [31:0] word;
      set_miss(pointer);
      if (op == OP_SET_POINTER)
        write_reg(ADDR_POINTER, {16'b0, ~pointer});
      fork
        command(op, word);
        begin
          @(posedge reg_req);
          #(offset_ns);
          core_reset_pulse(1);
        end
      join
      ok = word[3:0] == ST_OK;
      while (core_fall_edges < FLAG_SET_EDGE)
        @(posedge mgmt_clk);
      clear_core_reset();
      read_miss(16'h0);
      plan_misses(8);
      wait_plan();
    endtask

    // A SET_POINTER of entry 1023 cut by a management reset a given time
    // after its request, with misses offered in every cycle. The core may have
    // run it only if the port sampled it before the fall. Each result carries
    // the old or the new value whole, and once a key has seen the new one no
    // later key sees the old. Whichever holds when the next command is
    // acknowledged stays, and READ agrees.
    task miss_orphan(real offset_ns, bit held, output bit ran);
      logic [31:0] value;
      lpm_command  c;
      bit          sampled;
      bit [15:0]   old_pointer = 16'(rng.next());
      bit [15:0]   new_pointer = old_pointer ^ 16'(rng.range(1, 16'hFFFF));
      set_miss(old_pointer);
      key_mode = KEYS_OFF;
      wait_plan();
      write_reg(ADDR_POINTER, {16'b0, new_pointer});
      plan_misses(400);
      wait_cycles(8);

      // The command leaves the queue, so that no acknowledge settles it
      port_raise(1, ADDR_COMMAND, {30'b0, OP_SET_POINTER});
      c = port_command;
      if (c == null || core_queue.size() == 0 || core_queue[$] != c)
        fail("bench: SET_POINTER entry 1023 not queued");
      void'(core_queue.pop_back());
      orphan_setting = c;
      #(offset_ns);
      if (ack_seen)
        fail("bench: acknowledge came before the management reset");
      sampled = mgmt_edge != request_edge;
      mgmt_reset_pulse(!held);
      if (held) begin
        port_wait_ack(value);
        port_lower();
      end else begin
        wait_mgmt_release(4);
      end

      // The next command is acknowledged only once the core has finished
      entry_command(OP_READ, 0);
      wait_cycles(LATENCY + 8);
      if (key_plan.size() == 0)
        fail("bench: misses ran out before the command after the management reset");
      orphan_setting = null;
      ran = c.miss_seen;
      if (ran && !sampled)
        fail("SET_POINTER entry 1023 first sampled after mgmt_rst_n fell was carried out");
      if (ran)
        model.execute(c);
      else
        dropped_commands++;
      read_miss(ran ? new_pointer : old_pointer);
      wait_plan();
      drain();
    endtask

    task test_miss_reset();
      logic [31:0] value;
      int          own_before;
      int          cut_ok[2] = '{0, 0};
      int          cut_own[2] = '{0, 0};
      int          orphan_ran[2] = '{0, 0};
      bit          ok;
      watchdog_ns = 200000.0;

      for (int i = 0; i < 8; i++)
        insert_random(8, 28);
      key_mode = KEYS_STREAM;
      hit_percent = 50;

      // Core reset alone, long and one cycle
      miss_core_reset(3, 16'h6B2D);
      for (int i = 0; i < 4; i++)
        insert_random(8, 28);
      miss_core_reset(1, 16'hD4B2);

      // Command cut by a core reset 0 to 24 ns after its request
      for (int step = 0; step <= 12; step++)
        for (int i = 0; i < 2; i++) begin
          own_before = own_status_acks;
          miss_cut(i ? OP_READ : OP_SET_POINTER, 2.0 * step, 16'h4000 + 16'(step), ok);
          cut_ok[i] += ok;
          cut_own[i] += own_status_acks - own_before;
        end
      $display("INFO SET_POINTER 1023 cut by core reset: OK %0d of 13, OK after the reset %0d",
               cut_ok[0], cut_own[0]);
      $display("INFO READ 1023 cut by core reset: OK %0d of 13, OK after the reset %0d",
               cut_ok[1], cut_own[1]);

      // SET_POINTER 1023 cut by a management reset 1 to 21 ns after its
      // request, which the port acknowledges at 22 ns. The request is dropped
      // in the reset or held through it.
      for (int step = 0; step <= 10; step++)
        for (int held = 0; held < 2; held++) begin
          miss_orphan(1.0 + 2.0 * step, held, ok);
          orphan_ran[held] += ok;
        end
      $display("INFO SET_POINTER 1023 cut by mgmt_rst_n: run %0d of 11 dropped, %0d of 11 held",
               orphan_ran[0], orphan_ran[1]);

      // Management reset alone keeps the miss pointer, with a miss in every
      // cycle through it and an access at the first cycle after M4
      set_miss(16'h3C5A);
      key_mode = KEYS_OFF;
      wait_plan();
      plan_misses(200);
      wait_cycles(8);
      #(ASYNC_OFFSET_NS);
      mgmt_reset_pulse(0);
      wait_mgmt_release(4);
      read_miss(16'h3C5A);
      if (key_plan.size() == 0)
        fail("bench: misses ran out before the read after the management reset");
      wait_plan();

      // A READ of entry 1023 held through a management reset is answered STALE
      if (reg_entry != MISS_ENTRY)
        write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
      port_raise(1, ADDR_COMMAND, OP_READ);
      #1.0;
      mgmt_reset_pulse(0);
      port_wait_ack(value);
      port_lower();
      wait_cycles(40);
      resolve_orphans();
      read_miss(16'h3C5A);

      // Lookups after both resets
      key_mode = KEYS_STREAM;
      insert_swept(8, 28);
      plan_misses(16);
      plan_valid_entries();
      wait_plan();
    endtask

  endclass

  lpm_stimulus stimulus = new;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    key_rng = new(seed + 1000);
    stimulus.start_run();
    case (test)
      "workload":        stimulus.test_workload();
      "updates":         stimulus.test_updates();
      "full":            stimulus.test_full();
      "columns":         stimulus.test_columns();
      "error":           stimulus.test_error();
      "core_reset":      stimulus.test_core_reset();
      "core_clock_stop": stimulus.test_core_clock_stop();
      "mgmt_reset":      stimulus.test_mgmt_reset();
      "random":          stimulus.test_random();
      "miss":            stimulus.test_miss();
      "miss_reset":      stimulus.test_miss_reset();
      default:           fail($sformatf("unknown test %s", test));
    endcase
    stimulus.end_run();
  end

  initial begin
    #10;
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    end
  end

endmodule
