==============================================================================
tb.patch      testbench edit: release 1.2 miss pointer
==============================================================================
diff -ruN a/tb/lpm_model.sv b/tb/lpm_model.sv
--- a/tb/lpm_model.sv
+++ b/tb/lpm_model.sv
@@ -20,6 +20,7 @@
   localparam bit [7:0]  ADDR_CONTROL = 8'h1C;
 
   localparam bit [15:0] ID_CODE      = 16'h4C50;
+  localparam bit [3:0]  ID_REVISION  = 4'd1;
 
   localparam bit [1:0]  OP_INSERT      = 2'd0;
   localparam bit [1:0]  OP_DELETE      = 2'd1;
@@ -33,6 +34,9 @@
   localparam bit [3:0]  ST_ABORTED    = 4'd4;
   localparam bit [3:0]  ST_STALE      = 4'd5;
 
+  // ENTRY of SET_POINTER and READ that names the miss pointer
+  localparam bit [9:0]  MISS_ENTRY    = 10'h3FF;
+
   typedef struct packed {
     logic        hit;
     logic        error;
@@ -56,6 +60,10 @@
     return {pointer, 1'b0, valid, entry, status};
   endfunction
 
+  function automatic bit [31:0] id_word(int entries);
+    return {ID_CODE, ID_REVISION, 2'b0, entries[9:0]};
+  endfunction
+
   function automatic string op_name(bit [1:0] op);
     case (op)
       OP_INSERT:      return "INSERT";
@@ -134,6 +142,7 @@
     bit        holdoff_done = 0;
     int        holdoff_cycles = 0;
     bit        delete_seen = 0;
+    bit        miss_seen = 0;
     int        target = -1;
 
     bit [31:0] result = 0;
@@ -146,6 +155,10 @@
         default: return $sformatf("%s entry %0d", op_name(op), entry);
       endcase
     endfunction
+
+    function bit names_miss();
+      return entry == MISS_ENTRY && (op == OP_SET_POINTER || op == OP_READ);
+    endfunction
   endclass
 
   // ==========================================================================
@@ -159,6 +172,8 @@
     lookup_t     expected = 0;
     lookup_t     other = 0;
     lpm_command  deleting = null;
+    lookup_t     fresh = 0;
+    lpm_command  setting = null;
   endclass
 
   // ==========================================================================
@@ -172,6 +187,7 @@
     bit [5:0]  length[];
     bit [15:0] pointer[];
     bit        pointer_known[];
+    bit [15:0] miss_pointer = 0;
 
     function new(int entries);
       this.entries = entries;
@@ -195,8 +211,9 @@
     endfunction
 
     // An entry given as hidden is taken as invalid, for keys that may or may
-    // not see a DELETE in progress.
-    function lookup_t lookup(bit [31:0] addr, int hidden = -1);
+    // not see a DELETE in progress. A miss given as 0 or more replaces the
+    // miss pointer, for keys that may or may not see a SET_POINTER 1023.
+    function lookup_t lookup(bit [31:0] addr, int hidden = -1, int miss = -1);
       lookup_t r;
       int count = 0;
       int found = -1;
@@ -207,7 +224,12 @@
         end
       r.hit = count > 0;
       r.error = count > 1;
-      r.pointer = (count == 1) ? pointer[found] : 16'h0;
+      if (count == 1)
+        r.pointer = pointer[found];
+      else if (count == 0)
+        r.pointer = (miss >= 0) ? miss[15:0] : miss_pointer;
+      else
+        r.pointer = 16'h0;
       return r;
     endfunction
 
@@ -245,6 +267,8 @@
           return ST_FULL;
         return ST_OK;
       end
+      if (c.names_miss())
+        return ST_OK;
       if (c.entry >= entries)
         return ST_BAD_ENTRY;
       return ST_OK;
@@ -252,7 +276,7 @@
 
     // Commands that access a macro and hold lookups off
     function bit holds_off(lpm_command c);
-      return predict(c) == ST_OK && c.op != OP_DELETE;
+      return predict(c) == ST_OK && c.op != OP_DELETE && !c.names_miss();
     endfunction
 
     // Result word and target entry on the current table, which is not changed
@@ -269,6 +293,10 @@
         result = result_word(status, 0, 0, 0);
         return;
       end
+      if (c.names_miss()) begin
+        result = result_word(ST_OK, MISS_ENTRY, 0, (c.op == OP_READ) ? miss_pointer : 16'h0);
+        return;
+      end
       target = (c.op == OP_INSERT) ? lowest_free() : int'(c.entry);
       case (c.op)
         OP_INSERT: result = result_word(ST_OK, target[9:0], 1, 0);
@@ -286,6 +314,8 @@
       preview(c, c.result, c.result_mask, e);
       c.executed = 1;
       c.target = e;
+      if (c.names_miss() && c.op == OP_SET_POINTER)
+        miss_pointer = c.pointer;
       if (e < 0)
         return;
       case (c.op)
@@ -305,10 +335,11 @@
       endcase
     endfunction
 
-    // A command cut by a core reset may have written its pointer or not.
+    // A command cut by a core reset may have written its pointer or not. The
+    // miss pointer is cleared by the reset either way.
     function void forget(lpm_command c);
       int e = -1;
-      if (c.executed || predict(c) != ST_OK)
+      if (c.executed || predict(c) != ST_OK || c.names_miss())
         return;
       if (c.op == OP_INSERT)
         e = lowest_free();
@@ -318,10 +349,12 @@
         pointer_known[e] = 0;
     endfunction
 
-    // Core reset clears the valid bits and keeps the pointer memory
+    // Core reset clears the valid bits and the miss pointer, and keeps the
+    // pointer memory
     function void core_reset();
       foreach (valid[e])
         valid[e] = 0;
+      miss_pointer = 0;
     endfunction
   endclass
 
diff -ruN a/tb/lpm_slice_tb.sv b/tb/lpm_slice_tb.sv
--- a/tb/lpm_slice_tb.sv
+++ b/tb/lpm_slice_tb.sv
@@ -183,6 +183,8 @@
   int unsigned window_to = 0;
   int unsigned window_results = 0;
   int          core_resets = 0;
+  int          miss_window_keys = 0;
+  int          miss_new_results = 0;
 
   // Register port
   typedef enum int {FLAG_CLEAR, FLAG_SET} flag_t;
@@ -304,6 +306,14 @@
     return null;
   endfunction
 
+  function automatic lpm_command setting_command();
+    for (int i = 0; i < core_queue.size(); i++)
+      if (!core_queue[i].executed && core_queue[i].op == OP_SET_POINTER &&
+          core_queue[i].names_miss())
+        return core_queue[i];
+    return null;
+  endfunction
+
   function automatic int holdoff_allowed(lpm_command c);
     return (c.op == OP_INSERT) ? INSERT_HOLDOFF : ACCESS_HOLDOFF;
   endfunction
@@ -351,6 +361,7 @@
   function automatic void accept_key();
     lpm_key k = new;
     lpm_command d = deleting_command();
+    lpm_command s = setting_command();
     k.cycle = cycle;
     k.addr = key_addr;
     k.tag = key_tag;
@@ -359,6 +370,12 @@
       k.deleting = d;
       k.other = model.lookup(key_addr, int'(d.entry));
     end
+    if (s != null) begin
+      k.setting = s;
+      k.fresh = model.lookup(key_addr, -1, int'(s.pointer));
+      if (k.fresh !== k.expected)
+        miss_window_keys++;
+    end
     in_flight.push_back(k);
     lookups++;
     if (first_accept_edge == 0)
@@ -370,6 +387,7 @@
     lookup_t got;
     int      latency;
     bit      deleting;
+    bit      setting;
     if (in_flight.size() > 0)
       if (cycle - in_flight[0].cycle > LATENCY)
         fail($sformatf("no result in cycle %0d for key %08h tag %03h", LATENCY,
@@ -391,13 +409,21 @@
       fail($sformatf("result_tag %03h, expected %03h", result_tag, k.tag));
     got = {result_hit, result_error, result_pointer};
     deleting = k.deleting != null;
+    setting = k.setting != null;
     if (got === k.expected) begin
       if (deleting && k.other !== k.expected)
         if (k.deleting.delete_seen)
           fail($sformatf("key %08h matched entry %0d again after a key saw it deleted",
                          k.addr, k.deleting.entry));
+      if (setting && k.fresh !== k.expected)
+        if (k.setting.miss_seen)
+          fail($sformatf("key %08h returned the old miss pointer after a key saw the new one",
+                         k.addr));
     end else if (deleting && got === k.other) begin
       k.deleting.delete_seen = 1;
+    end else if (setting && got === k.fresh) begin
+      k.setting.miss_seen = 1;
+      miss_new_results++;
     end else begin
       fail($sformatf("key %08h tag %03h: %s, expected %s", k.addr, k.tag, lookup_text(got),
                      lookup_text(k.expected)));
@@ -803,7 +829,7 @@
         return;
       end
       case (addr)
-        ADDR_ID:      expected = {ID_CODE, 6'b0, entries[9:0]};
+        ADDR_ID:      expected = id_word(entries);
         ADDR_PREFIX:  expected = reg_prefix;
         ADDR_LENGTH:  expected = {26'b0, reg_length};
         ADDR_ENTRY:   expected = {22'b0, reg_entry};
@@ -1098,7 +1124,8 @@
         fail($sformatf("read of ID acknowledged %0d edges after the request", ack_edges));
       port_lower();
       entries = value[9:0];
-      if (value[31:16] != ID_CODE || value[15:10] != 0 || entries == 0 || entries % 256 != 0)
+      if (value[31:16] != ID_CODE || value[15:12] != ID_REVISION || value[11:10] != 0 ||
+          entries == 0 || entries % 256 != 0)
         fail($sformatf("ID %08h", value));
       model = new(entries);
       for (bit [7:0] addr = ADDR_ID; addr <= ADDR_CONTROL; addr += 4)
@@ -1538,7 +1565,8 @@
       wait_plan();
       entry_command(OP_READ, e);
 
-      // Bad length and bad entry change nothing
+      // Bad length and bad entry change nothing. SET_POINTER of entry 1023 sets
+      // the miss pointer.
       insert(rng.next(), 33, 16'h3333, e);
       insert(rng.next(), 63, 16'h3333, e);
       write_reg(ADDR_LENGTH, 32'hFFFF_FFFF);
@@ -2257,6 +2285,288 @@
       wait_plan();
     endtask
 
+    // ========================================================================
+    // Test: miss pointer
+    // ========================================================================
+
+    // Random addresses that match no valid entry
+    function void plan_misses(int count);
+      lookup_t r;
+      for (int i = 0; i < count; i++) begin
+        bit [31:0] addr = key_rng.next();
+        r = model.lookup(addr);
+        for (int tries = 0; tries < 100 && r.hit; tries++) begin
+          addr = key_rng.next();
+          r = model.lookup(addr);
+        end
+        if (r.hit)
+          fail("bench: no missing address found");
+        key_plan.push_back(addr);
+      end
+    endfunction
+
+    // SET_POINTER or READ of entry 1023, which never holds lookups off
+    task miss_command(bit [1:0] op, bit [15:0] pointer, output logic [31:0] word);
+      lpm_command c;
+      int         held = holdoffs;
+      if (reg_entry != MISS_ENTRY)
+        write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
+      if (op == OP_SET_POINTER && reg_pointer != pointer)
+        write_reg(ADDR_POINTER, {16'b0, pointer});
+      port_raise(1, ADDR_COMMAND, {30'b0, op});
+      c = port_command;
+      port_wait_ack(word);
+      if (c != null) begin
+        check_command(c, word);
+        if (c.holdoff_seen)
+          fail($sformatf("%s held lookups off", c.text()));
+      end
+      port_lower();
+      if (holdoffs != held)
+        fail($sformatf("%s entry 1023 held lookups off", op_name(op)));
+    endtask
+
+    task set_miss(bit [15:0] pointer);
+      logic [31:0] word;
+      bit [31:0]   expected = result_word(ST_OK, MISS_ENTRY, 0, 0);
+      miss_command(OP_SET_POINTER, pointer, word);
+      if (word !== expected)
+        fail($sformatf("SET_POINTER entry 1023 returned %08h, expected %08h", word, expected));
+    endtask
+
+    task read_miss(bit [15:0] pointer);
+      logic [31:0] word;
+      bit [31:0]   expected = result_word(ST_OK, MISS_ENTRY, 0, pointer);
+      if (model.miss_pointer != pointer)
+        fail($sformatf("bench: model miss pointer %04h, expected %04h", model.miss_pointer,
+                       pointer));
+      miss_command(OP_READ, 0, word);
+      if (word !== expected)
+        fail($sformatf("READ entry 1023 returned %08h, expected %08h", word, expected));
+    endtask
+
+    // Misses in every cycle from before the request to after the acknowledge.
+    // The scoreboard takes either whole value for keys accepted in between.
+    task miss_window(bit [1:0] op, bit [15:0] pointer);
+      int unsigned first_cycle;
+      int unsigned first_lookups;
+      int          window_keys = miss_window_keys;
+      key_mode = KEYS_OFF;
+      wait_plan();
+      if (reg_entry != MISS_ENTRY)
+        write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
+      if (op == OP_SET_POINTER && reg_pointer != pointer)
+        write_reg(ADDR_POINTER, {16'b0, pointer});
+      plan_misses(120);
+      wait_cycles(12);
+      #0.05;
+      first_cycle = cycle;
+      first_lookups = lookups;
+      if (op == OP_SET_POINTER)
+        set_miss(pointer);
+      else
+        read_miss(model.miss_pointer);
+      wait_cycles(12);
+      #0.05;
+      if (key_plan.size() == 0)
+        fail("bench: misses ran out before the acknowledge");
+      if (lookups - first_lookups != cycle - first_cycle)
+        fail($sformatf("%0d keys accepted in %0d cycles through %s entry 1023",
+                       lookups - first_lookups, cycle - first_cycle, op_name(op)));
+      if (op == OP_SET_POINTER && miss_window_keys == window_keys)
+        fail("bench: no miss accepted between request and acknowledge");
+      wait_plan();
+      drain();
+    endtask
+
+    task test_miss();
+      logic [31:0] value;
+      bit [15:0]   values[6] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000, 16'h8001, 16'h7FFE};
+      int          bad[$];
+      int          held;
+      int          e;
+      watchdog_ns = 100000.0;
+
+      // Revision and reset value
+      read_reg(ADDR_ID, value);
+      if (value !== id_word(entries))
+        fail($sformatf("ID %08h, expected %08h", value, id_word(entries)));
+      read_miss(16'h0);
+      plan_misses(16);
+      wait_plan();
+
+      // Single and multiple hits beside the misses
+      for (int i = 0; i < 8; i++)
+        insert_random(8, 28);
+      insert(32'hC0A8_0000, 16, 16'hC0A8, e);
+      insert(32'hC0A8_0000, 16, 16'hC0A9, e);
+
+      // Writes and a read with a miss in every cycle around them
+      foreach (values[i])
+        miss_window(OP_SET_POINTER, values[i]);
+      miss_window(OP_READ, 16'h0);
+      $display("INFO misses between request and acknowledge %0d, new pointer in %0d",
+               miss_window_keys, miss_new_results);
+
+      // Hits, multiple hits and misses under a nonzero miss pointer
+      plan_valid_entries();
+      plan_rows(32'hC0A8_0000, 16);
+      plan_misses(32);
+      wait_plan();
+
+      // SET_POINTER and DELETE of table entries leave the miss pointer
+      key_mode = KEYS_STREAM;
+      hit_percent = 50;
+      entry_command(OP_SET_POINTER, random_valid(), 16'h1357);
+      entry_command(OP_SET_POINTER, model.lowest_free(), 16'h2468);
+      e = random_valid();
+      focus_entry = e;
+      wait_cycles(20);
+      entry_command(OP_DELETE, e);
+      wait_cycles(30);
+      focus_entry = -1;
+      read_miss(16'h7FFE);
+      plan_misses(16);
+      wait_plan();
+
+      // ENTRY from ENTRIES to 1022, and DELETE of 1023, are still bad
+      bad = '{entries, entries + 1, entries + 37, entries + 128, 1000, 1021, 1022};
+      held = holdoffs;
+      foreach (bad[i])
+        for (int op = OP_DELETE; op <= OP_READ; op++) begin
+          entry_command(2'(op), bad[i], 16'h0BAD);
+          if (reg_result !== result_word(ST_BAD_ENTRY, 10'(bad[i]), 0, 0))
+            fail($sformatf("%s entry %0d returned %08h, expected BAD_ENTRY", op_name(2'(op)),
+                           bad[i], reg_result));
+        end
+      entry_command(OP_DELETE, MISS_ENTRY);
+      if (reg_result !== result_word(ST_BAD_ENTRY, MISS_ENTRY, 0, 0))
+        fail($sformatf("DELETE entry 1023 returned %08h, expected BAD_ENTRY", reg_result));
+      if (holdoffs != held)
+        fail("a command with a bad entry held lookups off");
+      read_miss(16'h7FFE);
+
+      // INSERT with ENTRY at 1023
+      insert_swept(8, 28);
+      plan_misses(16);
+      plan_valid_entries();
+      wait_plan();
+    endtask
+
+    // ========================================================================
+    // Test: miss pointer across resets
+    // ========================================================================
+
+    // A core reset in mid-traffic. Every key misses on the emptied table, the
+    // first one at E6, and returns pointer 0.
+    task miss_core_reset(int cycles, bit [15:0] pointer);
+      set_miss(pointer);
+      key_mode = KEYS_STREAM;
+      wait_cycles(40);
+      core_reset_pulse(cycles);
+      while (release_edge < READY_EDGE + 2)
+        @(posedge clk);
+      if (first_accept_edge != READY_EDGE)
+        fail($sformatf("first key after core reset accepted at E%0d, expected E%0d",
+                       first_accept_edge, READY_EDGE));
+      if (model.miss_pointer != 0)
+        fail("bench: model miss pointer not cleared by the core reset");
+      wait_cycles(20);
+      clear_core_reset();
+      read_miss(16'h0);
+    endtask
+
+    // A one-cycle core reset a given time after the request of a SET_POINTER
+    // or READ of entry 1023, which may return OK or ABORTED
+    task miss_cut(bit [1:0] op, real offset_ns, bit [15:0] pointer, output bit ok);
+      logic [31:0] word;
+      set_miss(pointer);
+      if (op == OP_SET_POINTER)
+        write_reg(ADDR_POINTER, {16'b0, ~pointer});
+      fork
+        command(op, word);
+        begin
+          @(posedge reg_req);
+          #(offset_ns);
+          core_reset_pulse(1);
+        end
+      join
+      ok = word[3:0] == ST_OK;
+      while (core_fall_edges < FLAG_SET_EDGE)
+        @(posedge mgmt_clk);
+      clear_core_reset();
+      read_miss(16'h0);
+      plan_misses(8);
+      wait_plan();
+    endtask
+
+    task test_miss_reset();
+      logic [31:0] value;
+      int          own_before;
+      int          cut_ok[2] = '{0, 0};
+      int          cut_own[2] = '{0, 0};
+      bit          ok;
+      watchdog_ns = 200000.0;
+
+      for (int i = 0; i < 8; i++)
+        insert_random(8, 28);
+      key_mode = KEYS_STREAM;
+      hit_percent = 50;
+
+      // Core reset alone, long and one cycle
+      miss_core_reset(3, 16'h6B2D);
+      for (int i = 0; i < 4; i++)
+        insert_random(8, 28);
+      miss_core_reset(1, 16'hD4B2);
+
+      // Command cut by a core reset 0 to 24 ns after its request
+      for (int step = 0; step <= 12; step++)
+        for (int i = 0; i < 2; i++) begin
+          own_before = own_status_acks;
+          miss_cut(i ? OP_READ : OP_SET_POINTER, 2.0 * step, 16'h4000 + 16'(step), ok);
+          cut_ok[i] += ok;
+          cut_own[i] += own_status_acks - own_before;
+        end
+      $display("INFO SET_POINTER 1023 cut by core reset: OK %0d of 13, OK after the reset %0d",
+               cut_ok[0], cut_own[0]);
+      $display("INFO READ 1023 cut by core reset: OK %0d of 13, OK after the reset %0d",
+               cut_ok[1], cut_own[1]);
+
+      // Management reset alone keeps the miss pointer, with a miss in every
+      // cycle through it and an access at the first cycle after M4
+      set_miss(16'h3C5A);
+      key_mode = KEYS_OFF;
+      wait_plan();
+      plan_misses(200);
+      wait_cycles(8);
+      #(ASYNC_OFFSET_NS);
+      mgmt_reset_pulse(0);
+      wait_mgmt_release(4);
+      read_miss(16'h3C5A);
+      if (key_plan.size() == 0)
+        fail("bench: misses ran out before the read after the management reset");
+      wait_plan();
+
+      // A READ of entry 1023 held through a management reset is answered STALE
+      if (reg_entry != MISS_ENTRY)
+        write_reg(ADDR_ENTRY, {22'b0, MISS_ENTRY});
+      port_raise(1, ADDR_COMMAND, OP_READ);
+      #1.0;
+      mgmt_reset_pulse(0);
+      port_wait_ack(value);
+      port_lower();
+      wait_cycles(40);
+      resolve_orphans();
+      read_miss(16'h3C5A);
+
+      // Lookups after both resets
+      key_mode = KEYS_STREAM;
+      insert_swept(8, 28);
+      plan_misses(16);
+      plan_valid_entries();
+      wait_plan();
+    endtask
+
   endclass
 
   lpm_stimulus stimulus = new;
@@ -2281,6 +2591,8 @@
       "core_clock_stop": stimulus.test_core_clock_stop();
       "mgmt_reset":      stimulus.test_mgmt_reset();
       "random":          stimulus.test_random();
+      "miss":            stimulus.test_miss();
+      "miss_reset":      stimulus.test_miss_reset();
       default:           fail($sformatf("unknown test %s", test));
     endcase
     stimulus.end_run();
