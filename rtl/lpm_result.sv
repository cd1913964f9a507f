// ============================================================================
// lpm_result.sv          bank combine, next-hop memory and result register
// ============================================================================

module lpm_result #(
  parameter int BANKS = 3
) (
  input  logic                  clk,
  input  logic                  north_clk,
  input  logic                  srst_n,
  input  logic                  gate_srst_n,
  input  logic                  arst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // lookup pipeline
  input  logic                  lookup_valid,
  input  logic [11:0]           lookup_tag,
  output logic                  match_valid,
  output logic                  hit_valid,
  input  logic [BANKS-1:0]      bank_any,
  input  logic [BANKS-1:0]      bank_multiple,
  input  logic [BANKS-1:0][7:0] bank_column,

  // next-hop access of the update unit
  input  logic                  nexthop_access,
  input  logic                  nexthop_write,
  input  logic [7:0]            nexthop_word,      // entry[7:0]; the word is its low NH_WORD_BITS
  input  logic [1:0]            nexthop_lane,
  input  logic [15:0]           nexthop_pointer,
  output logic [15:0]           stored_pointer,
  // pointer of a lookup that matches no valid entry
  input  logic [15:0]           miss_pointer,

  // enables of the gates and flags below the north branch gate
  output logic [7:0]            gate_enables,

  // result link
  output logic                  result_valid,
  output logic [15:0]           result_pointer,
  output logic                  result_hit,
  output logic                  result_error,
  output logic [11:0]           result_tag
);

  logic        address_valid_q;
  logic        match_valid_q;
  logic        hit_valid_q;
  logic        encode_valid_q;
  logic        combine_valid_q;
  logic        result_valid_q;
  logic        address_tag_clk;
  logic        match_tag_clk;
  logic        hit_tag_clk;
  logic        encode_tag_clk;
  logic [11:0] address_tag_q;
  logic [11:0] match_tag_q;
  logic [11:0] hit_tag_q;
  logic [11:0] encode_tag_q;
  // Next-hop memory plan, generated on the size. Up to 768 entries the
  // pointer of entry e is lane e[9:8] of word e[7:0] in a 256-word memory,
  // and lane 3 is never used. At 512 entries or fewer it is lane e[8:7] of
  // word e[6:0] in a 128-word memory, whose four lanes all hold pointers.
  localparam bit NH_SPLIT     = BANKS <= 2;
  localparam int NH_WORD_BITS = NH_SPLIT ? 7 : 8;
  localparam int NH_DEPTH     = 1 << NH_WORD_BITS;
  localparam int NH_LANES     = NH_SPLIT ? 4 : 3;

  logic        several_banks;
  logic        seen_bank;
  logic [1:0]  lookup_lane;
  logic [NH_WORD_BITS-1:0] lookup_word;
  logic        lookup_read;
  logic        nexthop_enable;
  logic        nexthop_we;
  logic [NH_WORD_BITS-1:0] nexthop_address;
  logic [63:0] merged_word;
  logic [63:0] write_word;
  logic [63:0] read_word;
  logic        combine_clk;
  logic        combine_hit_q;
  logic        combine_error_q;
  logic [1:0]  combine_lane_q;
  logic [11:0] combine_tag_q;
  logic        result_enable;
  logic        result_clk;
  logic        flag_enable;
  logic [5:0]  flags_next;

  // ==========================================================================
  // Stage valid flags and tag pipeline
  // ==========================================================================

  // The flags are behind the north branch gate, with their own term: open
  // when a flag is set and when it clears, v[n] | v[n+1] for each.
  assign flag_enable = lookup_valid | address_valid_q | match_valid_q | hit_valid_q
                     | encode_valid_q | combine_valid_q | result_valid_q;

  always_ff @(posedge north_clk) begin
    if (!srst_n) begin
      address_valid_q <= 1'b0;
      match_valid_q   <= 1'b0;
      hit_valid_q     <= 1'b0;
      encode_valid_q  <= 1'b0;
      combine_valid_q <= 1'b0;
      result_valid_q  <= 1'b0;
    end else begin
      address_valid_q <= lookup_valid;
      match_valid_q   <= address_valid_q;
      hit_valid_q     <= match_valid_q;
      encode_valid_q  <= hit_valid_q;
      combine_valid_q <= encode_valid_q;
      result_valid_q  <= combine_valid_q;
    end
  end

  assign match_valid = match_valid_q;
  assign hit_valid   = hit_valid_q;

  lpm_clock_gate u_address_tag_gate (
    .clk       (north_clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (address_tag_clk)
  );

  lpm_clock_gate u_match_tag_gate (
    .clk       (north_clk),
    .enable    (address_valid_q),
    .scan_en   (scan_en),
    .gated_clk (match_tag_clk)
  );

  lpm_clock_gate u_hit_tag_gate (
    .clk       (north_clk),
    .enable    (match_valid_q),
    .scan_en   (scan_en),
    .gated_clk (hit_tag_clk)
  );

  lpm_clock_gate u_encode_tag_gate (
    .clk       (north_clk),
    .enable    (hit_valid_q),
    .scan_en   (scan_en),
    .gated_clk (encode_tag_clk)
  );

  always_ff @(posedge address_tag_clk) begin
    address_tag_q <= lookup_tag;
  end

  always_ff @(posedge match_tag_clk) begin
    match_tag_q <= address_tag_q;
  end

  always_ff @(posedge hit_tag_clk) begin
    hit_tag_q <= match_tag_q;
  end

  always_ff @(posedge encode_tag_clk) begin
    encode_tag_q <= hit_tag_q;
  end

  // ==========================================================================
  // Bank combine
  // ==========================================================================

  always_comb begin
    several_banks = 1'b0;
    seen_bank     = 1'b0;
    lookup_lane   = '0;
    lookup_word   = '0;
    for (int b = 0; b < BANKS; b++) begin
      several_banks = several_banks | (seen_bank & bank_any[b]);
      seen_bank     = seen_bank | bank_any[b];
      if (NH_SPLIT) begin
        lookup_lane = lookup_lane | ({2{bank_any[b]}} & {1'(b), bank_column[b][7]});
      end else begin
        lookup_lane = lookup_lane | ({2{bank_any[b]}} & 2'(b));
      end
      lookup_word   = lookup_word | ({NH_WORD_BITS{bank_any[b]}} & bank_column[b][NH_WORD_BITS-1:0]);
    end
  end

  lpm_clock_gate u_combine_gate (
    .clk       (north_clk),
    .enable    (encode_valid_q),
    .scan_en   (scan_en),
    .gated_clk (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    combine_hit_q   <= seen_bank;
    combine_error_q <= several_banks | (|bank_multiple);
    combine_lane_q  <= lookup_lane;
    combine_tag_q   <= encode_tag_q;
  end

  // ==========================================================================
  // Next-hop memory
  // ==========================================================================

  // a lookup reads the word only when some bank hit
  assign lookup_read     = encode_valid_q & seen_bank;
  assign nexthop_enable  = (lookup_read | nexthop_access) & !scan_mode;
  assign nexthop_we      = nexthop_write & !scan_mode;
  assign nexthop_address = nexthop_access ? nexthop_word[NH_WORD_BITS-1:0] : lookup_word;

  // lane replace of the update unit: every lane that holds pointers keeps its
  // value unless written, and an unused lane 3 is written zero
  always_comb begin
    merged_word = '0;
    for (int lane = 0; lane < NH_LANES; lane++) begin
      merged_word[16*lane +: 16] = (nexthop_lane == 2'(lane)) ? nexthop_pointer : read_word[16*lane +: 16];
    end
  end

  assign write_word     = {64{nexthop_write}} & merged_word;
  assign stored_pointer = read_word[16*nexthop_lane +: 16];

  // Next-hop wrapper: the macro, picked by depth, and its clock gate. The
  // 128x64 serves 512 entries or fewer, the 256x64 more. Both arms are one
  // generate block of one name, so that the macro is u_nexthop.u_ram and its
  // gate u_nexthop.u_clock_gate in every part.
  if (NH_DEPTH == 128) begin : u_nexthop
    logic ram_clk;

    // The clock stops with the enable, because the macro's clock pin is the
    // largest load left switching when the slice is idle.
    lpm_clock_gate u_clock_gate (
      .clk       (north_clk),
      .enable    (nexthop_enable),
      .scan_en   (scan_en),
      .gated_clk (ram_clk)
    );

    fakeram7_128x64 u_ram (
      .rd_out  (read_word),
      .addr_in (nexthop_address),
      .we_in   (nexthop_we),
      .wd_in   (write_word),
      .clk     (ram_clk),
      .ce_in   (nexthop_enable)
    );
  end else begin : u_nexthop
    logic ram_clk;

    // The clock stops with the enable, because the macro's clock pin is the
    // largest load left switching when the slice is idle.
    lpm_clock_gate u_clock_gate (
      .clk       (north_clk),
      .enable    (nexthop_enable),
      .scan_en   (scan_en),
      .gated_clk (ram_clk)
    );

    fakeram_256x64 u_ram (
      .rd_out  (read_word),
      .addr_in (nexthop_address),
      .we_in   (nexthop_we),
      .wd_in   (write_word),
      .clk     (ram_clk),
      .ce_in   (nexthop_enable)
    );
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  assign result_enable = combine_valid_q | !gate_srst_n;

  lpm_clock_gate u_result_gate (
    .clk       (north_clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!srst_n) begin
      result_pointer <= '0;
      result_hit     <= 1'b0;
      result_error   <= 1'b0;
      result_tag     <= '0;
    end else begin
      result_pointer <= ({16{combine_hit_q & !combine_error_q}} & read_word[16*combine_lane_q +: 16])
                      | ({16{!combine_hit_q}} & miss_pointer);
      result_hit     <= combine_hit_q;
      result_error   <= combine_error_q;
      result_tag     <= combine_tag_q;
    end
  end

  // both reset levels, as for key_ready
  assign result_valid = result_valid_q & arst_n & srst_n;

  // ==========================================================================
  // Gate enables and simulation checks
  // ==========================================================================

  // Every gate and flag below the north branch gate, for its enable
  assign gate_enables = {lookup_valid, address_valid_q, match_valid_q, hit_valid_q,
                         encode_valid_q, nexthop_enable, result_enable, flag_enable};

  // Each stage flag changes only in a cycle in which its term is set, and the
  // result gate is open while the synchronous reset is asserted.
  assign flags_next = {6{srst_n}} & {lookup_valid, address_valid_q, match_valid_q,
                                     hit_valid_q, encode_valid_q, combine_valid_q};

  always_ff @(posedge clk) begin
    if (flags_next != {address_valid_q, match_valid_q, hit_valid_q, encode_valid_q,
                       combine_valid_q, result_valid_q})
      assert (flag_enable)
        else $error("lpm_result: a stage flag changes while its branch term is low");
    if (!srst_n)
      assert (result_enable)
        else $error("lpm_result: the result gate enable is low in reset");
  end

endmodule
