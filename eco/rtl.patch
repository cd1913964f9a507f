==============================================================================
rtl.patch      RTL edit: release 1.2 miss pointer
==============================================================================
diff -ru a/rtl/lpm_reg_port.sv b/rtl/lpm_reg_port.sv
--- a/rtl/lpm_reg_port.sv
+++ b/rtl/lpm_reg_port.sv
@@ -48,7 +48,8 @@
   localparam logic [7:0]  RESULT_ADDRESS  = 8'h18;
   localparam logic [7:0]  CONTROL_ADDRESS = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE        = {16'h4C50, 6'd0, 10'(ENTRIES)};
+  localparam logic [3:0]  REVISION        = 4'd1;   // 1.2: miss pointer
+  localparam logic [31:0] ID_VALUE        = {16'h4C50, REVISION, 2'd0, 10'(ENTRIES)};
   localparam logic [3:0]  ABORTED         = 4'd4;
   localparam logic [31:0] STALE_WORD      = 32'd5;
 
diff -ru a/rtl/lpm_result.sv b/rtl/lpm_result.sv
--- a/rtl/lpm_result.sv
+++ b/rtl/lpm_result.sv
@@ -29,6 +29,8 @@
   input  logic [1:0]            nexthop_lane,
   input  logic [15:0]           nexthop_pointer,
   output logic [15:0]           stored_pointer,
+  // pointer of a lookup that matches no valid entry
+  input  logic [15:0]           miss_pointer,
 
   // enables of the gates and flags below the north branch gate
   output logic [7:0]            gate_enables,
@@ -232,7 +234,8 @@
       result_error   <= 1'b0;
       result_tag     <= '0;
     end else begin
-      result_pointer <= {16{combine_hit_q & !combine_error_q}} & read_word[16*combine_lane_q +: 16];
+      result_pointer <= ({16{combine_hit_q & !combine_error_q}} & read_word[16*combine_lane_q +: 16])
+                      | ({16{!combine_hit_q}} & miss_pointer);
       result_hit     <= combine_hit_q;
       result_error   <= combine_error_q;
       result_tag     <= combine_tag_q;
diff -ru a/rtl/lpm_slice.sv b/rtl/lpm_slice.sv
--- a/rtl/lpm_slice.sv
+++ b/rtl/lpm_slice.sv
@@ -100,8 +100,9 @@
   logic                  north_clk;
   logic                  north_enable;
   logic [7:0]            result_gate_enables;
-  logic [3:0]            update_gate_enables;
-  logic [11:0]           north_gate_enables;
+  logic [4:0]            update_gate_enables;
+  logic [12:0]           north_gate_enables;
+  logic [15:0]           miss_pointer;
 
   // ==========================================================================
   // Resets
@@ -247,6 +248,7 @@
     .nexthop_lane    (nexthop_lane),
     .nexthop_pointer (nexthop_pointer),
     .stored_pointer  (stored_pointer),
+    .miss_pointer    (miss_pointer),
     .gate_enables    (result_gate_enables),
     .result_valid    (result_valid),
     .result_pointer  (result_pointer),
@@ -285,6 +287,7 @@
     .core_entry      (core_entry),
     .core_valid      (core_valid),
     .core_pointer    (core_pointer),
+    .miss_pointer    (miss_pointer),
     .holdoff         (holdoff),
     .bank_select     (bank_select),
     .update_column   (update_column),
@@ -313,7 +316,7 @@
   // The tag pipeline, combine, result register, next-hop macro gate, stage
   // flags and the update unit hang on one branch gate beside the clock entry,
   // enabled by the OR of the enable nets below it. The reset terms among them
-  // (result register, update control) keep it open in reset.
+  // (result register, update control, miss pointer) keep it open in reset.
   assign north_gate_enables = {result_gate_enables, update_gate_enables};
   assign north_enable       = |north_gate_enables;
 
diff -ru a/rtl/lpm_update.sv b/rtl/lpm_update.sv
--- a/rtl/lpm_update.sv
+++ b/rtl/lpm_update.sv
@@ -12,7 +12,7 @@
   input  logic                  scan_en,
 
   // enables of the gates below the north branch gate
-  output logic [3:0]            gate_enables,
+  output logic [4:0]            gate_enables,
 
   // command from the management domain
   input  logic                  command_request,
@@ -37,6 +37,9 @@
   output logic                  core_valid,
   output logic [15:0]           core_pointer,
 
+  // pointer of a lookup that matches no valid entry
+  output logic [15:0]           miss_pointer,
+
   // lookup hold-off
   output logic                  holdoff,
 
@@ -65,8 +68,12 @@
 
   localparam logic [1:0] INSERT      = 2'd0;
   localparam logic [1:0] DELETE      = 2'd1;
+  localparam logic [1:0] SET_POINTER = 2'd2;
   localparam logic [1:0] READ        = 2'd3;
 
+  // ENTRY value that names the miss pointer in SET_POINTER and READ
+  localparam logic [9:0] MISS_ENTRY  = 10'h3FF;
+
   localparam logic [3:0] OK          = 4'd0;
   localparam logic [3:0] FULL        = 4'd1;
   localparam logic [3:0] BAD_ENTRY   = 4'd2;
@@ -108,6 +115,10 @@
   logic        copy_clk;
   logic        entry_clk;
   logic        result_clk;
+  logic        miss_select;
+  logic        miss_load;
+  logic        miss_enable;
+  logic        miss_clk;
   logic [1:0]  opcode_q;
   logic [31:0] prefix_q;
   logic [5:0]  length_q;
@@ -344,11 +355,43 @@
     .gated_clk (result_clk)
   );
 
+  // SET_POINTER and READ with ENTRY 1023 take the BAD_ENTRY path of the
+  // sequencer, so they hold no lookup off, and answer OK with ENTRY 1023,
+  // VALID 0 and POINTER 0 or the miss pointer.
+  assign miss_select = (entry_q == MISS_ENTRY) & ((opcode_q == SET_POINTER) | read);
+
   always_ff @(posedge result_clk) begin
-    core_status  <= finish_status;
+    core_status  <= miss_select ? OK : finish_status;
     core_entry   <= {10{finish_status == OK || finish_status == BAD_ENTRY}} & entry_q;
     core_valid   <= (finish_status == OK) & (insert | selected_valid);
-    core_pointer <= {16{finish_status == OK && read}} & stored_pointer;
+    core_pointer <= miss_select ? ({16{read}} & miss_pointer)
+                                : {16{finish_status == OK && read}} & stored_pointer;
+  end
+
+  // ==========================================================================
+  // Miss pointer
+  // ==========================================================================
+
+  // The miss pointer loads POINTER at the finish of SET_POINTER 1023, as a
+  // whole at one edge, and 0 in every core reset. Its flops have no
+  // asynchronous reset, so its gate carries the reset term and passes edges
+  // in reset. The finish gate above cannot serve: it must not open in reset,
+  // since its registers hold the answer for the port while the core resets.
+  assign miss_load   = finish & (opcode_q == SET_POINTER) & (entry_q == MISS_ENTRY);
+  assign miss_enable = miss_load | !gate_srst_n;
+
+  lpm_clock_gate u_miss_gate (
+    .clk       (north_clk),
+    .enable    (miss_enable),
+    .scan_en   (scan_en),
+    .gated_clk (miss_clk)
+  );
+
+  always_ff @(posedge miss_clk) begin
+    if (!srst_n)
+      miss_pointer <= '0;
+    else
+      miss_pointer <= pointer_q;
   end
 
   // ==========================================================================
@@ -435,14 +478,18 @@
   // ==========================================================================
 
   // Every gate below the north branch gate, for its enable
-  assign gate_enables = {capture, entry_enable, control_enable, finish};
+  assign gate_enables = {miss_enable, capture, entry_enable, control_enable, finish};
 
   // The control gate is open while the synchronous reset is asserted, so that
-  // the sequencer enters LOCKED in every reset.
+  // the sequencer enters LOCKED in every reset, and so is the miss pointer's
+  // gate, so that the miss pointer is 0 after every core reset.
   always_ff @(posedge clk) begin
-    if (!srst_n)
+    if (!srst_n) begin
       assert (control_enable)
         else $error("lpm_update: the control gate enable is low in reset");
+      assert (miss_enable)
+        else $error("lpm_update: the miss pointer gate enable is low in reset");
+    end
   end
 
 endmodule
