============================================================================
partial_flag.patch : revision B, sticky partial-eviction flag in STATUS bit 10
============================================================================

--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -167,6 +167,7 @@
     reg fill_err_flag;
     reg op_err_flag;
     reg count_err_flag;
+    reg partial_flag;
 
     always @(posedge clk) begin
         if (!rst_n)
@@ -175,18 +176,19 @@
             count_enable <= wdata[0];
     end
 
-    // A new error in the same cycle as its write-one-to-clear keeps the flag.
-    // Bit 10 is reserved for a sticky partial-eviction flag, which a metal
-    // change builds from partial_seen, status_write and a spare flop.
+    // A new error or partial eviction in the same cycle as its
+    // write-one-to-clear keeps the flag.
     always @(posedge clk) begin
         if (!rst_n) begin
             fill_err_flag  <= 1'b0;
             op_err_flag    <= 1'b0;
             count_err_flag <= 1'b0;
+            partial_flag   <= 1'b0;
         end else begin
             fill_err_flag  <= (fill_err_flag & ~(status_write & wdata[8])) | fill_err_seen;
             op_err_flag    <= (op_err_flag & ~(status_write & wdata[9])) | op_err_seen;
             count_err_flag <= (count_err_flag & ~(status_write & wdata[11])) | count_err_seen;
+            partial_flag   <= (partial_flag & ~(status_write & wdata[10])) | partial_seen;
         end
     end
 
@@ -261,7 +263,7 @@
         case (addr)
             ADDR_ID:      rdata = ID_VALUE;
             ADDR_CONTROL: rdata = {31'd0, count_enable};
-            ADDR_STATUS:  rdata = {20'd0, count_err_flag, 1'b0, op_err_flag, fill_err_flag, 7'd0, busy_seen};
+            ADDR_STATUS:  rdata = {20'd0, count_err_flag, partial_flag, op_err_flag, fill_err_flag, 7'd0, busy_seen};
             ADDR_ACTIVE:  rdata = active_cycles;
             ADDR_RETIRED: rdata = entries_retired;
             ADDR_ROWS:    rdata = rows;
