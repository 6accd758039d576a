============================================================================
partial_flag.patch : revision B, sticky partial-eviction flag in STATUS bit 10
============================================================================

--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -13,8 +13,7 @@
     input  wire                  write,
     input  wire [9:0]            addr,
     input  wire [31:0]           wdata,
-    (* keep *)
-    output reg  [31:0]           rdata,
+    output wire [31:0]           read_word,
 
     input  wire [BUSY_WIDTH-1:0] busy,
     input  wire                  fill_err,
@@ -167,6 +166,7 @@
     reg fill_err_flag;
     reg op_err_flag;
     reg count_err_flag;
+    reg partial_flag;
 
     always @(posedge clk) begin
         if (!rst_n)
@@ -175,18 +175,19 @@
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
 
@@ -257,6 +258,11 @@
     // ------------------------------------------------------------------------
     // Read
     // ------------------------------------------------------------------------
+    // The flag joins bit 10 on a kept net of its own, after revision A's read
+    // word, so that the change is cut from synthesis at that word's net.
+    (* keep *) reg  [31:0] rdata;
+    (* keep *) wire        status_bit_10;
+
     always @(*) begin
         case (addr)
             ADDR_ID:      rdata = ID_VALUE;
@@ -272,4 +278,7 @@
         endcase
     end
 
+    assign status_bit_10 = rdata[10] | (status_select & partial_flag);
+    assign read_word = {rdata[31:11], status_bit_10, rdata[9:0]};
+
 endmodule
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -128,7 +128,7 @@
         .write       (reg_write),
         .addr        (req_addr),
         .wdata       (req_wdata),
-        .rdata       (reg_rdata),
+        .read_word   (reg_rdata),
         .busy        (busy),
         .fill_err    (fill_err),
         .op_err      (op_err),
