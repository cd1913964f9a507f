// ============================================================================
// lpm_slice.sv           longest-prefix-match forwarding slice, top level
// ============================================================================

module lpm_slice #(
  parameter int BANKS = 3
) (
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

  localparam int ENTRIES = 256 * BANKS;

  logic                  core_arst_n;
  logic                  core_srst_n;
  logic                  core_gate_srst_n;
  logic                  mgmt_arst_n;
  logic                  mgmt_srst_n;
  logic                  core_running;
  logic                  core_reset_flag;
  logic                  lock_passed;
  logic                  lock_passed_q;
  logic                  scan_mode_n;
  logic                  core_seen_n;

  logic                  lookup_valid;
  logic [31:0]           lookup_address;
  logic [11:0]           lookup_tag;
  logic                  match_valid;
  logic                  hit_valid;
  logic [BANKS-1:0]      bank_any;
  logic [BANKS-1:0]      bank_multiple;
  logic [BANKS-1:0][7:0] bank_column;

  logic                  command_request;
  logic                  command_tag;
  logic [1:0]            command_opcode;
  logic [31:0]           command_prefix;
  logic [5:0]            command_length;
  logic [9:0]            command_entry;
  logic [15:0]           command_pointer;
  logic                  core_busy;
  logic                  core_done;
  logic                  core_tag;
  logic [3:0]            core_status;
  logic [9:0]            core_entry;
  logic                  core_valid;
  logic [15:0]           core_pointer;

  logic                  holdoff;
  logic [BANKS-1:0]      bank_select;
  logic [7:0]            update_column;
  logic                  update_access;
  logic                  update_write;
  logic [5:0]            update_row;
  logic [5:0]            update_accept;
  logic                  valid_write;
  logic                  valid_value;
  logic                  status_enable;
  logic [1:0]            search_quarter;
  logic [BANKS-1:0]      free_found;
  logic [BANKS-1:0][5:0] free_index;
  logic [BANKS-1:0]      entry_valid;
  logic                  nexthop_access;
  logic                  nexthop_write;
  logic [1:0]            nexthop_lane;
  logic [15:0]           nexthop_pointer;
  logic [15:0]           stored_pointer;

  logic                  north_clk;
  logic                  north_enable;
  logic [7:0]            result_gate_enables;
  logic [4:0]            update_gate_enables;
  logic [12:0]           north_gate_enables;
  logic [15:0]           miss_pointer;

  // ==========================================================================
  // Resets
  // ==========================================================================

  lpm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .arst_n      (core_arst_n),
    .srst_n      (core_srst_n),
    .gate_srst_n (core_gate_srst_n)
  );

  lpm_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .scan_mode (scan_mode),
    .arst_n      (mgmt_arst_n),
    .srst_n      (mgmt_srst_n),
    .gate_srst_n ()
  );

  // The port's view of the core reset is released only once the sequencer has
  // passed WAIT_FLAG, so that the core has seen both lock levels before
  // software can clear CORE_RESET. A clk that stops at any point after rst_n
  // rises would otherwise let the port pass the reset and leave the core locked.
  always_ff @(posedge clk or negedge core_arst_n) begin
    if (!core_arst_n)
      lock_passed_q <= 1'b0;
    else if (lock_passed)
      lock_passed_q <= 1'b1;
  end

  // test-mode bypass to rst_n, kit cells as in the synchronizers
  INVx1_ASAP7_75t_R u_seen_bypass_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_seen_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (lock_passed_q),
    .Y  (core_seen_n)
  );

  lpm_reset_sync u_core_reset_seen (
    .clk       (mgmt_clk),
    .rst_n_in  (core_seen_n),
    .scan_mode (scan_mode),
    .arst_n      (),
    .srst_n      (core_running),
    .gate_srst_n ()
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  lpm_key_ingress u_ingress (
    .clk            (clk),
    .srst_n         (core_srst_n),
    .arst_n         (core_arst_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_addr       (key_addr),
    .key_tag        (key_tag),
    .key_ready      (key_ready),
    .holdoff        (holdoff),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .lookup_tag     (lookup_tag)
  );

  // Each bank's gates and flags hang on a branch gate of the bank, which sits
  // beside the clock entry and takes the OR of their enables.
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic [255:0] hit_vector;
    logic         bank_clk;
    logic         encode_enable;

    lpm_match_bank u_match (
      .clk            (clk),
      .srst_n         (core_srst_n),
      .gate_srst_n    (core_gate_srst_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .bank_clk       (bank_clk),
      .encode_enable  (encode_enable),
      .lookup_valid   (lookup_valid),
      .lookup_address (lookup_address),
      .match_valid    (match_valid),
      .hit_vector     (hit_vector),
      .update_select  (bank_select[b]),
      .update_column  (update_column),
      .update_access  (update_access),
      .update_write   (update_write),
      .update_row     (update_row),
      .update_accept  (update_accept),
      .valid_write    (valid_write),
      .valid_value    (valid_value),
      .status_enable  (status_enable),
      .search_quarter (search_quarter),
      .free_found     (free_found[b]),
      .free_index     (free_index[b]),
      .entry_valid    (entry_valid[b])
    );

    lpm_bank_encode u_encode (
      .clk          (bank_clk),
      .scan_en      (scan_en),
      .hit_valid    (hit_valid),
      .gate_enable  (encode_enable),
      .hit_vector   (hit_vector),
      .any_hit      (bank_any[b]),
      .multiple_hit (bank_multiple[b]),
      .column       (bank_column[b])
    );
  end

  lpm_result #(
    .BANKS (BANKS)
  ) u_result (
    .clk             (clk),
    .north_clk       (north_clk),
    .srst_n          (core_srst_n),
    .gate_srst_n     (core_gate_srst_n),
    .arst_n          (core_arst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .match_valid     (match_valid),
    .hit_valid       (hit_valid),
    .bank_any        (bank_any),
    .bank_multiple   (bank_multiple),
    .bank_column     (bank_column),
    .nexthop_access  (nexthop_access),
    .nexthop_write   (nexthop_write),
    .nexthop_word    (update_column),
    .nexthop_lane    (nexthop_lane),
    .nexthop_pointer (nexthop_pointer),
    .stored_pointer  (stored_pointer),
    .miss_pointer    (miss_pointer),
    .gate_enables    (result_gate_enables),
    .result_valid    (result_valid),
    .result_pointer  (result_pointer),
    .result_hit      (result_hit),
    .result_error    (result_error),
    .result_tag      (result_tag)
  );

  // ==========================================================================
  // Table update
  // ==========================================================================

  lpm_update #(
    .BANKS (BANKS)
  ) u_update (
    .clk             (clk),
    .north_clk       (north_clk),
    .srst_n          (core_srst_n),
    .gate_srst_n     (core_gate_srst_n),
    .scan_en         (scan_en),
    .gate_enables    (update_gate_enables),
    .command_request (command_request),
    .command_tag     (command_tag),
    .command_opcode  (command_opcode),
    .command_prefix  (command_prefix),
    .command_length  (command_length),
    .command_entry   (command_entry),
    .command_pointer (command_pointer),
    .reset_seen      (!core_running),
    .reset_flag      (core_reset_flag),
    .lock_passed     (lock_passed),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_tag        (core_tag),
    .core_status     (core_status),
    .core_entry      (core_entry),
    .core_valid      (core_valid),
    .core_pointer    (core_pointer),
    .miss_pointer    (miss_pointer),
    .holdoff         (holdoff),
    .bank_select     (bank_select),
    .update_column   (update_column),
    .update_access   (update_access),
    .update_write    (update_write),
    .update_row      (update_row),
    .update_accept   (update_accept),
    .valid_write     (valid_write),
    .valid_value     (valid_value),
    .status_enable   (status_enable),
    .search_quarter  (search_quarter),
    .free_found      (free_found),
    .free_index      (free_index),
    .entry_valid     (entry_valid),
    .nexthop_access  (nexthop_access),
    .nexthop_write   (nexthop_write),
    .nexthop_lane    (nexthop_lane),
    .nexthop_pointer (nexthop_pointer),
    .stored_pointer  (stored_pointer)
  );

  // ==========================================================================
  // North branch gate
  // ==========================================================================

  // The tag pipeline, combine, result register, next-hop macro gate, stage
  // flags and the update unit hang on one branch gate beside the clock entry,
  // enabled by the OR of the enable nets below it. The reset terms among them
  // (result register, update control, miss pointer) keep it open in reset.
  assign north_gate_enables = {result_gate_enables, update_gate_enables};
  assign north_enable       = |north_gate_enables;

  lpm_clock_gate u_north_branch_gate (
    .clk       (clk),
    .enable    (north_enable),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  always_ff @(posedge clk) begin
    if (!scan_en && !north_enable)
      assert (north_gate_enables == '0)
        else $error("lpm_slice: gate enables %b below the shut north branch gate", north_gate_enables);
    if (!core_srst_n)
      assert (north_enable)
        else $error("lpm_slice: the north branch enable is low in reset");
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  lpm_reg_port #(
    .ENTRIES (ENTRIES)
  ) u_reg_port (
    .mgmt_clk        (mgmt_clk),
    .srst_n          (mgmt_srst_n),
    .arst_n          (mgmt_arst_n),
    .scan_en         (scan_en),
    .core_running    (core_running),
    .core_reset_flag (core_reset_flag),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_request (command_request),
    .command_tag     (command_tag),
    .command_opcode  (command_opcode),
    .command_prefix  (command_prefix),
    .command_length  (command_length),
    .command_entry   (command_entry),
    .command_pointer (command_pointer),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_tag        (core_tag),
    .core_status     (core_status),
    .core_entry      (core_entry),
    .core_valid      (core_valid),
    .core_pointer    (core_pointer)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
