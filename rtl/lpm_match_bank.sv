// ============================================================================
// lpm_match_bank.sv      match macros, valid bits and hit register of a bank
// ============================================================================

module lpm_match_bank (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              gate_srst_n,
  input  logic              scan_en,
  input  logic              scan_mode,

  // branch clock of the bank, and the enable of the encode gate below it
  output logic              bank_clk,
  input  logic              encode_enable,

  // lookups
  input  logic              lookup_valid,
  input  logic [31:0]       lookup_address,
  input  logic              match_valid,
  output logic [255:0]      hit_vector,

  // column write and valid bits
  input  logic              update_select,
  input  logic [7:0]        update_column,
  input  logic              update_access,
  input  logic              update_write,
  input  logic [5:0]        update_row,
  input  logic [5:0]        update_accept,
  input  logic              valid_write,
  input  logic              valid_value,

  // free-entry search and valid read
  input  logic              status_enable,
  input  logic [1:0]        search_quarter,
  output logic              free_found,
  output logic [5:0]        free_index,
  output logic              entry_valid
);

  localparam int FIELDS = 6;
  localparam int GATES  = 14;

  logic               load_update;
  logic               address_enable;
  logic               address_clk;
  logic [5:0]         lookup_row [FIELDS];
  logic [5:0]         row_address_q [FIELDS];
  logic [FIELDS-1:0]  accept_q;
  logic               access_q;
  logic               write_q;
  logic               macro_enable;
  logic               macro_write;
  logic [255:0]       column_select;
  logic [31:0]        pair_select;
  logic [31:0]        pair_keep;
  logic [255:0]       read_data [FIELDS];
  logic [255:0]       write_data [FIELDS];
  logic [255:0]       valid_q;
  logic               hit_clk;
  logic [63:0]        quarter_valid;
  logic [63:0]        quarter_free;
  logic [3:0]         slice_found;
  logic [3:0]         slice_index [4];
  logic [3:0]         slice_found_q;
  logic [3:0]         slice_index_q [4];
  logic [5:0]         lowest_free;
  logic [7:0]         group_read;
  logic [7:0]         group_read_q;
  logic               status_clk;
  logic [7:0]         column_high_q;
  logic [7:0]         column_middle_q;
  logic [3:0]         column_low_q;
  logic [3:0]         quarter_q;
  logic [7:0]         group_enables;
  logic               flag_enable;
  logic [GATES-1:0]   gate_enables;
  logic               branch_enable;

  // ==========================================================================
  // Bank address register
  // ==========================================================================

  assign lookup_row[0] = lookup_address[31:26];
  assign lookup_row[1] = lookup_address[25:20];
  assign lookup_row[2] = {1'b0, lookup_address[19:15]};
  assign lookup_row[3] = {1'b0, lookup_address[14:10]};
  assign lookup_row[4] = {1'b0, lookup_address[9:5]};
  assign lookup_row[5] = {1'b0, lookup_address[4:0]};

  assign load_update    = update_access & update_select;
  assign address_enable = lookup_valid | load_update;

  lpm_clock_gate u_address_gate (
    .clk       (bank_clk),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      row_address_q[f] <= load_update ? update_row : lookup_row[f];
    end
    accept_q <= update_accept;
  end

  // Access flags, behind the branch gate with their own term: open when a flag
  // is set and when it clears. write_q is set only with access_q.
  assign flag_enable = address_enable | access_q;

  always_ff @(posedge bank_clk) begin
    if (!srst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      access_q <= address_enable;
      write_q  <= load_update & update_write;
    end
  end

  assign macro_enable = access_q & !scan_mode;
  assign macro_write  = write_q & !scan_mode;

  // ==========================================================================
  // Match macros and column write data
  // ==========================================================================

  // The write data pass the row just read, with the column's bit replaced, and
  // stay zero outside write cycles so that lookups do not toggle wd_in. The
  // bank shares only the 32 pairs of high and low column groups, and each field
  // joins them with its own middle group and accept bit. Selects of all 256
  // columns, shared by the six macros, crossed every macro row of the channel
  // and overflowed the global route.
  for (genvar j = 0; j < 32; j++) begin : u_pair
    assign pair_select[j] = column_high_q[j / 4] & column_low_q[j % 4];
    assign pair_keep[j]   = write_q & !pair_select[j];
  end

  for (genvar f = 0; f < FIELDS; f++) begin : u_field
    logic [7:0] middle_keep;
    logic [7:0] middle_set;

    assign middle_keep = {8{write_q}} & ~(column_middle_q & {8{!accept_q[f]}});
    assign middle_set  = {8{write_q & accept_q[f]}} & column_middle_q;

    for (genvar c = 0; c < 256; c++) begin : u_column
      localparam int PAIR   = 4 * (c / 32) + c % 4;
      localparam int MIDDLE = (c / 4) % 8;

      assign write_data[f][c] = (read_data[f][c] & middle_keep[MIDDLE])
                              | (read_data[f][c] & pair_keep[PAIR])
                              | (middle_set[MIDDLE] & pair_select[PAIR]);
    end

    lpm_match_ram u_match_ram (
      .clk        (bank_clk),
      .scan_en    (scan_en),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (row_address_q[f]),
      .write_data (write_data[f]),
      .read_data  (read_data[f])
    );
  end

  // ==========================================================================
  // Valid bits, in gated groups of 32
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 256; c++) begin
      column_select[c] = column_high_q[c / 32] & column_middle_q[(c / 4) % 8] & column_low_q[c % 4];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : u_valid
    logic        group_enable;
    logic        group_clk;
    logic [31:0] bit_select;
    logic [31:0] group_valid_q;

    assign group_enable     = !gate_srst_n | (valid_write & update_select & column_high_q[g]);
    assign group_enables[g] = group_enable;
    assign bit_select   = column_select[32*g +: 32];

    lpm_clock_gate u_valid_gate (
      .clk       (bank_clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!srst_n)
        group_valid_q <= '0;
      else
        group_valid_q <= (group_valid_q & ~bit_select) | ({32{valid_value}} & bit_select);
    end

    assign valid_q[32*g +: 32] = group_valid_q;
  end

  // ==========================================================================
  // Hit register
  // ==========================================================================

  lpm_clock_gate u_hit_gate (
    .clk       (bank_clk),
    .enable    (match_valid),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  // The bottom and middle macro rows (fields 0, 1, 3 and 4) have their read
  // data side by side. Their AND is kept as a net, so that synthesis cannot
  // regroup the seven inputs and send single read wires of those rows up past
  // the middle row to the hit register.
  (* keep *) logic [255:0] near_rows_hit;

  assign near_rows_hit = read_data[0] & read_data[1] & read_data[3] & read_data[4];

  always_ff @(posedge hit_clk) begin
    hit_vector <= valid_q & near_rows_hit & read_data[2] & read_data[5];
  end

  // ==========================================================================
  // Free-entry search and valid read
  // ==========================================================================

  // The column and quarter of the update unit are registered here first, one
  // hot and the column in three predecoded groups, so that the long wires from
  // the update unit and the wide selects of the bank take a cycle each. The
  // search and the valid read take a further cycle each for their reductions.
  lpm_clock_gate u_status_gate (
    .clk       (bank_clk),
    .enable    (status_enable),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_comb begin
    quarter_valid = '0;
    for (int q = 0; q < 4; q++) begin
      quarter_valid = quarter_valid | ({64{quarter_q[q]}} & valid_q[64*q +: 64]);
    end
  end

  assign quarter_free = ~quarter_valid;

  // lowest free column of each 16-entry slice
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_found[slice] = |quarter_free[16*slice +: 16];
      slice_index[slice] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (quarter_free[16*slice + i])
          slice_index[slice] = 4'(i);
      end
    end
  end

  // lowest free column of the quarter
  always_comb begin
    lowest_free = '0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (slice_found_q[slice])
        lowest_free = {2'(slice), slice_index_q[slice]};
    end
  end

  // valid bit of the column, one bit per group first
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_read[g] = |(valid_q[32*g +: 32] & column_select[32*g +: 32]);
    end
  end

  always_ff @(posedge status_clk) begin
    column_high_q   <= 8'(1) << update_column[7:5];
    column_middle_q <= 8'(1) << update_column[4:2];
    column_low_q    <= 4'(1) << update_column[1:0];
    quarter_q       <= 4'(1) << search_quarter;
    slice_found_q   <= slice_found;
    slice_index_q   <= slice_index;
    free_found      <= |slice_found_q;
    free_index      <= lowest_free;
    group_read_q    <= group_read;
    entry_valid     <= |group_read_q;
  end

  // ==========================================================================
  // Branch gate
  // ==========================================================================

  // One gate beside the clock entry drives every gate and flag of the bank.
  // Its enable is the OR of the enable nets below it, never a list of its
  // own, so that it is open in every cycle in which one of them is: the
  // address, macro, hit and status gates, the eight valid groups (each with
  // the reset term), the encode gate and the access flags.
  assign gate_enables  = {address_enable, macro_enable, match_valid, status_enable,
                          group_enables, encode_enable, flag_enable};
  assign branch_enable = |gate_enables;

  lpm_clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (branch_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // ==========================================================================
  // Simulation checks of the branch enable
  // ==========================================================================

  // The branch gate passes an edge in every cycle in which a gate or flag
  // below it needs one. As an OR of those enable nets this holds by
  // construction, and fails once a term is taken out of it. Each access flag
  // changes only in a cycle in which its own term is set.
  logic access_next;
  logic write_next;

  assign access_next = srst_n & address_enable;
  assign write_next  = srst_n & load_update & update_write;

  always_ff @(posedge clk) begin
    if (!scan_en && !branch_enable)
      assert (gate_enables == '0)
        else $error("lpm_match_bank: gate enables %b below the shut branch gate", gate_enables);
    if ({access_next, write_next} != {access_q, write_q})
      assert (flag_enable)
        else $error("lpm_match_bank: an access flag changes while its branch term is low");
  end

  // Every gate enable with a reset term is 1 while the synchronous reset is
  // asserted, so that each register that reset must clear sees the edges.
  always_ff @(posedge clk) begin
    if (!srst_n)
      assert (branch_enable && (&group_enables))
        else $error("lpm_match_bank: a gate enable with a reset term is low in reset");
  end

endmodule
