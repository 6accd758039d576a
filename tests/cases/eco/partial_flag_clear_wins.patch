# ============================================================================
# partial_flag_clear_wins.patch : revision B flag whose clear beats a new eviction
# ============================================================================

--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -187,7 +187,7 @@
             fill_err_flag  <= (fill_err_flag & ~(status_write & wdata[8])) | fill_err_seen;
             op_err_flag    <= (op_err_flag & ~(status_write & wdata[9])) | op_err_seen;
             count_err_flag <= (count_err_flag & ~(status_write & wdata[11])) | count_err_seen;
-            partial_flag   <= (partial_flag & ~(status_write & wdata[10])) | partial_seen;
+            partial_flag   <= (partial_flag | partial_seen) & ~(status_write & wdata[10]);
         end
     end
 
