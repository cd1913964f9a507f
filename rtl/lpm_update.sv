// ============================================================================
// lpm_update.sv          command sequencer, free-entry search and hold-off
// ============================================================================

module lpm_update #(
  parameter int BANKS = 3
) (
  input  logic                  clk,
  input  logic                  north_clk,
  input  logic                  srst_n,
  input  logic                  gate_srst_n,
  input  logic                  scan_en,

  // enables of the gates below the north branch gate
  output logic [4:0]            gate_enables,

  // command from the management domain
  input  logic                  command_request,
  input  logic                  command_tag,
  input  logic [1:0]            command_opcode,
  input  logic [31:0]           command_prefix,
  input  logic [5:0]            command_length,
  input  logic [9:0]            command_entry,
  input  logic [15:0]           command_pointer,

  // core reset as seen by the management domain
  input  logic                  reset_seen,
  input  logic                  reset_flag,
  output logic                  lock_passed,

  // completion to the management domain
  output logic                  core_busy,
  output logic                  core_done,
  output logic                  core_tag,
  output logic [3:0]            core_status,
  output logic [9:0]            core_entry,
  output logic                  core_valid,
  output logic [15:0]           core_pointer,

  // pointer of a lookup that matches no valid entry
  output logic [15:0]           miss_pointer,

  // lookup hold-off
  output logic                  holdoff,

  // match banks
  output logic [BANKS-1:0]      bank_select,
  output logic [7:0]            update_column,
  output logic                  update_access,
  output logic                  update_write,
  output logic [5:0]            update_row,
  output logic [5:0]            update_accept,
  output logic                  valid_write,
  output logic                  valid_value,
  output logic                  status_enable,
  output logic [1:0]            search_quarter,
  input  logic [BANKS-1:0]      free_found,
  input  logic [BANKS-1:0][5:0] free_index,
  input  logic [BANKS-1:0]      entry_valid,

  // next-hop memory
  output logic                  nexthop_access,
  output logic                  nexthop_write,
  output logic [1:0]            nexthop_lane,
  output logic [15:0]           nexthop_pointer,
  input  logic [15:0]           stored_pointer
);

  localparam logic [1:0] INSERT      = 2'd0;
  localparam logic [1:0] DELETE      = 2'd1;
  localparam logic [1:0] SET_POINTER = 2'd2;
  localparam logic [1:0] READ        = 2'd3;

  // ENTRY value that names the miss pointer in SET_POINTER and READ
  localparam logic [9:0] MISS_ENTRY  = 10'h3FF;

  localparam logic [3:0] OK          = 4'd0;
  localparam logic [3:0] FULL        = 4'd1;
  localparam logic [3:0] BAD_ENTRY   = 4'd2;
  localparam logic [3:0] BAD_LENGTH  = 4'd3;

  localparam logic [3:0] LAST_GROUP  = 4'(4 * BANKS - 1);

  typedef enum logic [3:0] {
    LOCKED,
    WAIT_FLAG,
    WAIT_CLEAR,
    WAIT_LOW,
    IDLE,
    DECODE,
    CHECK,
    DRAIN,
    COLUMN,
    NEXTHOP_READ,
    NEXTHOP_WRITE,
    VALID_SET,
    DONE
  } state_t;

  logic        request;
  logic        seen_sync;
  logic        flag_sync;
  state_t      state_q;
  state_t      state_next;
  logic [6:0]  count_q;
  logic        seen_low_q;
  logic        capture;
  logic        allocate;
  logic        finish;
  logic [3:0]  finish_status;
  logic        control_enable;
  logic        entry_enable;
  logic        command_running;
  logic        control_clk;
  logic        copy_clk;
  logic        entry_clk;
  logic        result_clk;
  logic        miss_select;
  logic        miss_load;
  logic        miss_enable;
  logic        miss_clk;
  logic [1:0]  opcode_q;
  logic [31:0] prefix_q;
  logic [5:0]  length_q;
  logic [9:0]  entry_q;
  logic [15:0] pointer_q;
  logic        insert;
  logic        read;
  logic        bad_entry;
  logic        bad_length;
  logic [6:0]  drain_last;
  logic        selected_valid;
  logic [3:0]  search_count_q;
  logic        search_done_q;
  logic        search_found_q;
  logic [9:0]  search_entry_q;
  logic [3:0]  answer_group;
  logic        answer_found;
  logic [5:0]  answer_index;
  logic [31:0] prefix_mask;
  logic [31:0] row_pattern;
  logic [31:0] mismatch;

  lpm_sync u_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (request)
  );

  // Port's view of the core reset and CONTROL.CORE_RESET, two levels from the
  // management domain that only release the sequencer after a core reset.
  lpm_sync #(
    .WIDTH (2)
  ) u_unlock_sync (
    .clk      (clk),
    .data_in  ({reset_seen, reset_flag}),
    .data_out ({seen_sync, flag_sync})
  );

  // ==========================================================================
  // Command copy
  // ==========================================================================

  // The command is copied once and run from the copy, because the management
  // side may be reset and change its registers while the core works.
  assign capture = (state_q == IDLE) & request;

  lpm_clock_gate u_copy_gate (
    .clk       (north_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    opcode_q  <= command_opcode;
    prefix_q  <= command_prefix;
    length_q  <= command_length;
    pointer_q <= command_pointer;
    core_tag  <= command_tag;
  end

  // entry argument, replaced by the allocated entry of an INSERT
  assign entry_enable = capture | allocate;

  lpm_clock_gate u_entry_gate (
    .clk       (north_clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= capture ? command_entry : search_entry_q;
  end

  assign insert     = opcode_q == INSERT;
  assign read       = opcode_q == READ;
  assign bad_entry  = entry_q[9:8] >= 2'(BANKS);
  assign bad_length = length_q > 6'd32;

  always_comb begin
    selected_valid = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = entry_q[9:8] == 2'(b);
      selected_valid = selected_valid | (bank_select[b] & entry_valid[b]);
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // DECODE lasts three cycles, the latency of the banks' valid read. An INSERT
  // drains two cycles before its first match access, the others six before
  // their next-hop access, so that no lookup meets the update there.
  assign drain_last = insert ? 7'd1 : 7'd5;

  // After a reset the sequencer stays locked until the port has seen this
  // reset and software has cleared CORE_RESET since, because the port can
  // launch a command after a short reset that it has not seen yet. The three
  // waits are taken in order: the port sets CORE_RESET one mgmt_clk edge after
  // it sees the reset, and holds it until software clears it, so no wait
  // depends on two levels being seen together.
  always_comb begin
    state_next    = state_q;
    allocate      = 1'b0;
    finish        = 1'b0;
    finish_status = OK;
    case (state_q)
      LOCKED: begin
        if (seen_sync)
          state_next = WAIT_FLAG;
      end
      WAIT_FLAG: begin
        if (flag_sync)
          state_next = WAIT_CLEAR;
      end
      WAIT_CLEAR: begin
        if (!flag_sync)
          state_next = WAIT_LOW;
      end
      WAIT_LOW: begin
        if (!request)
          state_next = IDLE;
      end
      IDLE: begin
        if (request)
          state_next = DECODE;
      end
      DECODE: begin
        if (count_q == 7'd2)
          state_next = CHECK;
      end
      CHECK: begin
        if (insert) begin
          if (bad_length) begin
            finish        = 1'b1;
            finish_status = BAD_LENGTH;
          end else if (search_done_q & !search_found_q) begin
            finish        = 1'b1;
            finish_status = FULL;
          end else if (search_done_q) begin
            allocate   = 1'b1;
            state_next = DRAIN;
          end
        end else if (bad_entry) begin
          finish        = 1'b1;
          finish_status = BAD_ENTRY;
        end else if (opcode_q == DELETE) begin
          finish = 1'b1;
        end else begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (count_q == drain_last)
          state_next = insert ? COLUMN : NEXTHOP_READ;
      end
      COLUMN: begin
        if (count_q == 7'd127)
          state_next = NEXTHOP_READ;
      end
      NEXTHOP_READ: begin
        state_next = NEXTHOP_WRITE;
      end
      NEXTHOP_WRITE: begin
        if (insert)
          state_next = VALID_SET;
        else
          finish = 1'b1;
      end
      VALID_SET: begin
        finish = 1'b1;
      end
      DONE: begin
        if (!request | seen_low_q)
          state_next = IDLE;
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
    if (finish)
      state_next = DONE;
  end

  // Out of reset and past the lock, for the port's view of the core reset
  assign lock_passed = srst_n & !(state_q inside {LOCKED, WAIT_FLAG});

  assign control_enable = !gate_srst_n | request | (state_q != IDLE) | !search_done_q;

  lpm_clock_gate u_control_gate (
    .clk       (north_clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Busy stays high until done falls, so that the management side never sees
  // both low while the core moves from work to done. It is also high while
  // locked, so that the port launches nothing before WAIT_LOW.
  always_ff @(posedge control_clk) begin
    if (!srst_n) begin
      state_q   <= LOCKED;
      count_q   <= '0;
      holdoff   <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
    end else begin
      state_q   <= state_next;
      count_q   <= (state_next == state_q) ? count_q + 7'd1 : '0;
      holdoff   <= state_next inside {DRAIN, COLUMN, NEXTHOP_READ, NEXTHOP_WRITE, VALID_SET};
      core_busy <= !(state_next inside {WAIT_LOW, IDLE});
      core_done <= state_next == DONE;
    end
  end

  // request seen low since capture
  always_ff @(posedge control_clk) begin
    if (capture)
      seen_low_q <= 1'b0;
    else if (!request)
      seen_low_q <= 1'b1;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  lpm_clock_gate u_result_gate (
    .clk       (north_clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // SET_POINTER and READ with ENTRY 1023 take the BAD_ENTRY path of the
  // sequencer, so they hold no lookup off, and answer OK with ENTRY 1023,
  // VALID 0 and POINTER 0 or the miss pointer.
  assign miss_select = (entry_q == MISS_ENTRY) & ((opcode_q == SET_POINTER) | read);

  always_ff @(posedge result_clk) begin
    core_status  <= miss_select ? OK : finish_status;
    core_entry   <= {10{finish_status == OK || finish_status == BAD_ENTRY}} & entry_q;
    core_valid   <= (finish_status == OK) & (insert | selected_valid);
    core_pointer <= miss_select ? ({16{read}} & miss_pointer)
                                : {16{finish_status == OK && read}} & stored_pointer;
  end

  // ==========================================================================
  // Miss pointer
  // ==========================================================================

  // The miss pointer loads POINTER at the finish of SET_POINTER 1023, as a
  // whole at one edge, and 0 in every core reset. Its flops have no
  // asynchronous reset, so its gate carries the reset term and passes edges
  // in reset. The finish gate above cannot serve: it must not open in reset,
  // since its registers hold the answer for the port while the core resets.
  assign miss_load   = finish & (opcode_q == SET_POINTER) & (entry_q == MISS_ENTRY);
  assign miss_enable = miss_load | !gate_srst_n;

  lpm_clock_gate u_miss_gate (
    .clk       (north_clk),
    .enable    (miss_enable),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (!srst_n)
      miss_pointer <= '0;
    else
      miss_pointer <= pointer_q;
  end

  // ==========================================================================
  // Free-entry search
  // ==========================================================================

  // Each bank registers the quarter asked for, then the lowest free column of
  // each slice and then of the quarter, so the answer for a group arrives
  // three cycles after the query.
  assign answer_group = search_count_q - 4'd3;

  always_comb begin
    answer_found = 1'b0;
    answer_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (answer_group[3:2] == 2'(b)) begin
        answer_found = free_found[b];
        answer_index = free_index[b];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!srst_n | valid_write) begin
      search_count_q <= '0;
      search_done_q  <= 1'b0;
    end else if (!search_done_q) begin
      search_count_q <= search_count_q + 4'd1;
      search_done_q  <= (search_count_q > 4'd2) & (answer_found | (answer_group == LAST_GROUP));
    end
  end

  always_ff @(posedge control_clk) begin
    if (!search_done_q) begin
      search_found_q <= answer_found;
      search_entry_q <= {answer_group, answer_index};
    end
  end

  // The banks' search and decode registers load while the search runs or a
  // command is between DECODE and DONE. core_busy is not used, since it is
  // also high while the sequencer is locked after a reset.
  assign command_running = state_q inside {DECODE, CHECK, DRAIN, COLUMN, NEXTHOP_READ,
                                           NEXTHOP_WRITE, VALID_SET, DONE};
  assign search_quarter  = search_count_q[1:0];
  assign status_enable   = !search_done_q | command_running;

  // ==========================================================================
  // Column write and valid bits
  // ==========================================================================

  // Rows are read on even counts and written on odd counts. Rows 32 to 63 of
  // the 5-bit fields are never looked up and are written zero.
  assign update_column = entry_q[7:0];
  assign update_access = state_q == COLUMN;
  assign update_write  = count_q[0];
  assign update_row    = count_q[6:1];

  assign prefix_mask = ~(32'hFFFF_FFFF >> length_q);
  assign row_pattern = {update_row, update_row, {4{update_row[4:0]}}};
  assign mismatch    = (row_pattern ^ prefix_q) & prefix_mask;

  assign update_accept[0] = ~|mismatch[31:26];
  assign update_accept[1] = ~|mismatch[25:20];
  assign update_accept[2] = !update_row[5] & ~|mismatch[19:15];
  assign update_accept[3] = !update_row[5] & ~|mismatch[14:10];
  assign update_accept[4] = !update_row[5] & ~|mismatch[9:5];
  assign update_accept[5] = !update_row[5] & ~|mismatch[4:0];

  assign valid_write = ((state_q == CHECK) & (opcode_q == DELETE) & !bad_entry) | (state_q == VALID_SET);
  assign valid_value = insert;

  // ==========================================================================
  // Next-hop access
  // ==========================================================================

  assign nexthop_access  = (state_q == NEXTHOP_READ) | nexthop_write;
  assign nexthop_write   = (state_q == NEXTHOP_WRITE) & !read;
  // lane of the next-hop word, as the combine stage forms it (lpm_result):
  // entry[9:8] up to 768 entries, entry[8:7] at 512 or fewer
  assign nexthop_lane    = (BANKS <= 2) ? entry_q[8:7] : entry_q[9:8];
  assign nexthop_pointer = pointer_q;

  // ==========================================================================
  // Gate enables and simulation checks
  // ==========================================================================

  // Every gate below the north branch gate, for its enable
  assign gate_enables = {miss_enable, capture, entry_enable, control_enable, finish};

  // The control gate is open while the synchronous reset is asserted, so that
  // the sequencer enters LOCKED in every reset, and so is the miss pointer's
  // gate, so that the miss pointer is 0 after every core reset.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      assert (control_enable)
        else $error("lpm_update: the control gate enable is low in reset");
      assert (miss_enable)
        else $error("lpm_update: the miss pointer gate enable is low in reset");
    end
  end

endmodule
