// ============================================================================
// lpm_model.sv           reference model of the slice table and commands
// ============================================================================

`timescale 1ns/1ps

package lpm_model_pkg;

  // ==========================================================================
  // Register map and codes
  // ==========================================================================

  localparam bit [7:0]  ADDR_ID      = 8'h00;
  localparam bit [7:0]  ADDR_PREFIX  = 8'h04;
  localparam bit [7:0]  ADDR_LENGTH  = 8'h08;
  localparam bit [7:0]  ADDR_ENTRY   = 8'h0C;
  localparam bit [7:0]  ADDR_POINTER = 8'h10;
  localparam bit [7:0]  ADDR_COMMAND = 8'h14;
  localparam bit [7:0]  ADDR_RESULT  = 8'h18;
  localparam bit [7:0]  ADDR_CONTROL = 8'h1C;

  localparam bit [15:0] ID_CODE      = 16'h4C50;
  localparam bit [3:0]  ID_REVISION  = 4'd1;

  localparam bit [1:0]  OP_INSERT      = 2'd0;
  localparam bit [1:0]  OP_DELETE      = 2'd1;
  localparam bit [1:0]  OP_SET_POINTER = 2'd2;
  localparam bit [1:0]  OP_READ        = 2'd3;

  localparam bit [3:0]  ST_OK         = 4'd0;
  localparam bit [3:0]  ST_FULL       = 4'd1;
  localparam bit [3:0]  ST_BAD_ENTRY  = 4'd2;
  localparam bit [3:0]  ST_BAD_LENGTH = 4'd3;
  localparam bit [3:0]  ST_ABORTED    = 4'd4;
  localparam bit [3:0]  ST_STALE      = 4'd5;

  // ENTRY of SET_POINTER and READ that names the miss pointer
  localparam bit [9:0]  MISS_ENTRY    = 10'h3FF;

  typedef struct packed {
    logic        hit;
    logic        error;
    logic [15:0] pointer;
  } lookup_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit [31:0] prefix_mask(int length);
    if (length <= 0)
      return 32'h0;
    if (length >= 32)
      return 32'hFFFF_FFFF;
    return ~(32'hFFFF_FFFF >> length);
  endfunction

  function automatic bit [31:0] result_word(bit [3:0] status, bit [9:0] entry, bit valid,
                                            bit [15:0] pointer);
    return {pointer, 1'b0, valid, entry, status};
  endfunction

  function automatic bit [31:0] id_word(int entries);
    return {ID_CODE, ID_REVISION, 2'b0, entries[9:0]};
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_INSERT:      return "INSERT";
      OP_DELETE:      return "DELETE";
      OP_SET_POINTER: return "SET_POINTER";
      default:        return "READ";
    endcase
  endfunction

  function automatic string lookup_text(lookup_t r);
    return $sformatf("hit %b error %b pointer %04h", r.hit, r.error, r.pointer);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator
  // and in gate simulation, which reseeds $urandom.
  class lpm_random;
    bit [63:0] state = 0;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction
  endclass

  // ==========================================================================
  // Command record
  // ==========================================================================

  class lpm_command;
    bit [1:0]  op = 0;
    bit [31:0] prefix = 0;
    bit [5:0]  length = 0;
    bit [9:0]  entry = 0;
    bit [15:0] pointer = 0;

    // Port side
    bit        at_once = 0;
    bit        at_once_exact = 0;
    bit        aborted = 0;
    bit        orphan = 0;

    // Result that a command cut by a core reset may still return
    bit [31:0] own_result = 0;
    bit [31:0] own_mask = 0;

    // Core side
    bit        executed = 0;
    bit        holdoff_seen = 0;
    bit        holdoff_done = 0;
    int        holdoff_cycles = 0;
    bit        delete_seen = 0;
    bit        miss_seen = 0;
    int        target = -1;

    bit [31:0] result = 0;
    bit [31:0] result_mask = 32'hFFFF_FFFF;

    function string text();
      case (op)
        OP_INSERT: return $sformatf("INSERT %08h/%0d pointer %04h", prefix, length, pointer);
        OP_SET_POINTER: return $sformatf("SET_POINTER entry %0d pointer %04h", entry, pointer);
        default: return $sformatf("%s entry %0d", op_name(op), entry);
      endcase
    endfunction

    function bit names_miss();
      return entry == MISS_ENTRY && (op == OP_SET_POINTER || op == OP_READ);
    endfunction
  endclass

  // ==========================================================================
  // Key in flight
  // ==========================================================================

  class lpm_key;
    int unsigned cycle = 0;
    bit [31:0]   addr = 0;
    bit [11:0]   tag = 0;
    lookup_t     expected = 0;
    lookup_t     other = 0;
    lpm_command  deleting = null;
    lookup_t     fresh = 0;
    lpm_command  setting = null;
  endclass

  // ==========================================================================
  // Table model
  // ==========================================================================

  class lpm_model;
    int        entries = 0;
    bit        valid[];
    bit [31:0] prefix[];
    bit [5:0]  length[];
    bit [15:0] pointer[];
    bit        pointer_known[];
    bit [15:0] miss_pointer = 0;

    function new(int entries);
      this.entries = entries;
      valid = new[entries];
      prefix = new[entries];
      length = new[entries];
      pointer = new[entries];
      pointer_known = new[entries];
      for (int e = 0; e < entries; e++) begin
        valid[e] = 0;
        prefix[e] = 0;
        length[e] = 0;
        pointer[e] = 0;
        pointer_known[e] = 0;
      end
    endfunction

    // Lookup
    function bit accepts(int e, bit [31:0] addr);
      return valid[e] && (((addr ^ prefix[e]) & prefix_mask(length[e])) == 0);
    endfunction

    // An entry given as hidden is taken as invalid, for keys that may or may
    // not see a DELETE in progress. A miss given as 0 or more replaces the
    // miss pointer, for keys that may or may not see a SET_POINTER 1023.
    function lookup_t lookup(bit [31:0] addr, int hidden = -1, int miss = -1);
      lookup_t r;
      int count = 0;
      int found = -1;
      for (int e = 0; e < entries; e++)
        if (e != hidden && accepts(e, addr)) begin
          count++;
          found = e;
        end
      r.hit = count > 0;
      r.error = count > 1;
      if (count == 1)
        r.pointer = pointer[found];
      else if (count == 0)
        r.pointer = (miss >= 0) ? miss[15:0] : miss_pointer;
      else
        r.pointer = 16'h0;
      return r;
    endfunction

    // Table state
    function int lowest_free();
      for (int e = 0; e < entries; e++)
        if (!valid[e])
          return e;
      return -1;
    endfunction

    function int valid_count();
      int n = 0;
      foreach (valid[e])
        n += valid[e];
      return n;
    endfunction

    function bit overlaps(bit [31:0] p, int len);
      for (int e = 0; e < entries; e++)
        if (valid[e]) begin
          int shorter = (len < length[e]) ? len : int'(length[e]);
          if (((p ^ prefix[e]) & prefix_mask(shorter)) == 0)
            return 1;
        end
      return 0;
    endfunction

    // Commands
    function bit [3:0] predict(lpm_command c);
      if (c.op == OP_INSERT) begin
        if (c.length > 32)
          return ST_BAD_LENGTH;
        if (lowest_free() < 0)
          return ST_FULL;
        return ST_OK;
      end
      if (c.names_miss())
        return ST_OK;
      if (c.entry >= entries)
        return ST_BAD_ENTRY;
      return ST_OK;
    endfunction

    // Commands that access a macro and hold lookups off
    function bit holds_off(lpm_command c);
      return predict(c) == ST_OK && c.op != OP_DELETE && !c.names_miss();
    endfunction

    // Result word and target entry on the current table, which is not changed
    function void preview(lpm_command c, output bit [31:0] result, output bit [31:0] mask,
                          output int target);
      bit [3:0] status = predict(c);
      mask = 32'hFFFF_FFFF;
      target = -1;
      if (status == ST_BAD_ENTRY) begin
        result = result_word(status, c.entry, 0, 0);
        return;
      end
      if (status != ST_OK) begin
        result = result_word(status, 0, 0, 0);
        return;
      end
      if (c.names_miss()) begin
        result = result_word(ST_OK, MISS_ENTRY, 0, (c.op == OP_READ) ? miss_pointer : 16'h0);
        return;
      end
      target = (c.op == OP_INSERT) ? lowest_free() : int'(c.entry);
      case (c.op)
        OP_INSERT: result = result_word(ST_OK, target[9:0], 1, 0);
        OP_READ: begin
          result = result_word(ST_OK, c.entry, valid[target], pointer[target]);
          if (!pointer_known[target])
            mask = 32'h0000_FFFF;
        end
        default:   result = result_word(ST_OK, c.entry, valid[target], 0);
      endcase
    endfunction

    function void execute(lpm_command c);
      int e;
      preview(c, c.result, c.result_mask, e);
      c.executed = 1;
      c.target = e;
      if (c.names_miss() && c.op == OP_SET_POINTER)
        miss_pointer = c.pointer;
      if (e < 0)
        return;
      case (c.op)
        OP_INSERT: begin
          prefix[e] = c.prefix & prefix_mask(c.length);
          length[e] = c.length;
          pointer[e] = c.pointer;
          pointer_known[e] = 1;
          valid[e] = 1;
        end
        OP_DELETE:      valid[e] = 0;
        OP_SET_POINTER: begin
          pointer[e] = c.pointer;
          pointer_known[e] = 1;
        end
        default: ;
      endcase
    endfunction

    // A command cut by a core reset may have written its pointer or not. The
    // miss pointer is cleared by the reset either way.
    function void forget(lpm_command c);
      int e = -1;
      if (c.executed || predict(c) != ST_OK || c.names_miss())
        return;
      if (c.op == OP_INSERT)
        e = lowest_free();
      else if (c.op == OP_SET_POINTER)
        e = c.entry;
      if (e >= 0)
        pointer_known[e] = 0;
    endfunction

    // Core reset clears the valid bits and the miss pointer, and keeps the
    // pointer memory
    function void core_reset();
      foreach (valid[e])
        valid[e] = 0;
      miss_pointer = 0;
    endfunction
  endclass

endpackage
