============================================================================
partial_flag.patch : revision B, sticky partial-eviction flag in STATUS bit 10
============================================================================

--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -162,6 +162,7 @@
     reg count_enable;
     reg fill_err_flag;
     reg op_err_flag;
+    reg partial_flag;
 
     always @(posedge clk) begin
         if (!rst_n)
@@ -170,16 +171,17 @@
             count_enable <= wdata[0];
     end
 
-    // A new error in the same cycle as its write-one-to-clear keeps the flag.
-    // Bit 10 is reserved for a sticky partial-eviction flag, which a metal
-    // change builds from partial_seen, status_write and a spare flop.
+    // A new error or partial eviction in the same cycle as its
+    // write-one-to-clear keeps the flag.
     always @(posedge clk) begin
         if (!rst_n) begin
             fill_err_flag <= 1'b0;
             op_err_flag   <= 1'b0;
+            partial_flag  <= 1'b0;
         end else begin
             fill_err_flag <= (fill_err_flag & ~(status_write & wdata[8])) | fill_err_seen;
             op_err_flag   <= (op_err_flag & ~(status_write & wdata[9])) | op_err_seen;
+            partial_flag  <= (partial_flag & ~(status_write & wdata[10])) | partial_seen;
         end
     end
 
@@ -254,7 +256,7 @@
         case (addr)
             ADDR_ID:      rdata = ID_VALUE;
             ADDR_CONTROL: rdata = {31'd0, count_enable};
-            ADDR_STATUS:  rdata = {21'd0, 1'b0, op_err_flag, fill_err_flag, 7'd0, busy_seen};
+            ADDR_STATUS:  rdata = {21'd0, partial_flag, op_err_flag, fill_err_flag, 7'd0, busy_seen};
             ADDR_ACTIVE:  rdata = active_cycles;
             ADDR_RETIRED: rdata = entries_retired;
             ADDR_ROWS:    rdata = rows;
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -185,6 +185,7 @@
 
     logic fill_error;
     logic op_error;
+    logic partial_evicted;
     longint entries_retired;
     longint rows_produced;
     int model_errors;
@@ -228,6 +229,7 @@
         end
         fill_error = 1'b0;
         op_error = 1'b0;
+        partial_evicted = 1'b0;
         entries_retired = 0;
         rows_produced = 0;
         packets_closed = 0;
@@ -244,6 +246,11 @@
         fill_stream.push_back({last, data});
     endfunction
 
+    // The partial-eviction flag, set by the bench for every partial beat
+    function automatic void clear_partial();
+        partial_evicted = 1'b0;
+    endfunction
+
     function automatic void clear_flags(input logic clear_fill, input logic clear_op);
         if (clear_fill) begin
             fill_error = 1'b0;
--- a/tb/tb_stack_vpu.sv
+++ b/tb/tb_stack_vpu.sv
@@ -416,6 +416,7 @@
         end
         if (words > 0 && words < 16) begin
             partial_beats++;
+            model.partial_evicted = 1'b1;
         end
         beats_received++;
         packet_beats++;
@@ -650,7 +651,8 @@
         endtask
 
         static task check_flags();
-            reg_expect(REG_STATUS, {22'd0, model.op_error, model.fill_error, 8'd0}, 32'hFFFF_FFFF);
+            reg_expect(REG_STATUS, {21'd0, model.partial_evicted, model.op_error, model.fill_error, 8'd0},
+                       32'hFFFF_FFFF);
         endtask
 
         // ------------------------------------------------------------------------
@@ -2082,6 +2084,7 @@
             wait_done(10000, "operation errors");
             check_flags();
             reg_write(REG_STATUS, STATUS_FILL_ERR | STATUS_BUSY | 32'h400);
+            model.clear_partial();
             check_flags();
             reg_write(REG_STATUS, STATUS_OP_ERR);
             model.clear_flags(1'b0, 1'b1);
