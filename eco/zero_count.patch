============================================================================
zero_count.patch : revision B, a zero row count writes +0.0 in one cycle
============================================================================

--- a/rtl/lane_sequencer.v
+++ b/rtl/lane_sequencer.v
@@ -19,6 +19,7 @@
     output wire        entry_issue,
     output wire        entry_row_start,
     output wire        entry_row_end,
+    output wire        entry_zero_row,
     output wire [18:0] entry_line,
     output wire [7:0]  entry_address,
     output wire        compute_done,
@@ -251,7 +252,6 @@
   wire        run_active;
   wire        row_token;
   wire        row_hold;
-  // kept as a net for the zero-count change
   (* keep *) wire consume;
   wire        pad_drop;
   wire        current_load;
@@ -262,9 +262,8 @@
   assign run_active = run && current_valid;
 
   // A row takes its result slot before its first entry, so that once started
-  // it issues one entry a cycle to its end. Zero-count rows make a row-end
-  // token here that is dropped, but they still wait for a slot, so that
-  // letting the token through needs no new hold.
+  // it issues one entry a cycle to its end. A zero-count row takes its slot
+  // and sends its row-end token in the one cycle that consumes it.
   assign row_token = run_active && (current_zero || (!current_skip && current_first));
   assign row_hold = row_token && !reserve_ok;
   assign entry_issue = run_active && !current_skip && !row_hold;
@@ -282,6 +281,7 @@
 
   assign entry_row_start = current_first;
   assign entry_row_end = current_last;
+  assign entry_zero_row = consume && current_zero;
   assign entry_line = current_line;
   assign fill_count_free = consume || pad_drop || free_owed != 7'd0;
 
--- a/rtl/lane.v
+++ b/rtl/lane.v
@@ -231,6 +231,7 @@
   wire        entry_issue;
   wire        entry_row_start;
   wire        entry_row_end;
+  wire        entry_zero_row;
   wire [18:0] entry_line;
   wire [7:0]  entry_address;
   wire        sequencer_active;
@@ -290,6 +291,7 @@
       .entry_issue       (entry_issue),
       .entry_row_start   (entry_row_start),
       .entry_row_end     (entry_row_end),
+      .entry_zero_row    (entry_zero_row),
       .entry_line        (entry_line),
       .entry_address     (entry_address),
       .compute_done      (compute_done),
@@ -338,14 +340,21 @@
   reg  [1:0]  token_a_select;
   reg  [31:0] token_payload;
 
-  // The row-end token and the result slot's reserve are kept as nets, so that
-  // a metal change can add the zero-count row to both.
+  // A zero-count row sends a row-end token without an entry, which the
+  // reduction turns into +0.0, and takes its result slot in the same cycle.
+  // The token and reserve of entries keep their nets, and the zero-count row
+  // joins them on nets of its own, so that the change is cut from synthesis
+  // at nets that revision A's layout holds.
   (* keep *) wire row_end_token;
   (* keep *) wire result_reserve;
+  (* keep *) wire row_end_with_zero;
+  (* keep *) wire reserve_with_zero;
 
   assign token_valid = entry_issue || register_issue;
   assign row_end_token = entry_issue && entry_row_end;
   assign result_reserve = (entry_issue && entry_row_start) || store_issue;
+  assign row_end_with_zero = row_end_token || entry_zero_row;
+  assign reserve_with_zero = result_reserve || entry_zero_row;
 
   always @(*) begin
     token_kind = KIND_ENTRY;
@@ -406,7 +415,7 @@
       .rst_n                (rst_n),
       .token_valid          (token_valid),
       .token_kind           (token_kind),
-      .token_row_end        (row_end_token),
+      .token_row_end        (row_end_with_zero),
       .token_bank_read      (entry_issue),
       .token_bank           (issue_bank),
       .token_address        (entry_address),
@@ -531,7 +540,7 @@
   lane_results u_results (
       .clk           (lane_clk),
       .rst_n         (rst_n),
-      .reserve       (result_reserve),
+      .reserve       (reserve_with_zero),
       .reserve_ok    (reserve_ok),
       .idle          (results_idle),
       .result_valid  (out_res_valid),
@@ -594,9 +603,9 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
       $past(op_take && !issue_valid) && $past(rst_n) |-> issue_word == $past(op_data));
 
-  // Revision A drops rows without entries at issue
+  // A row end without an entry comes from a zero-count row alone
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
-      math_row_end |-> math_valid);
+      entry_zero_row |-> !entry_issue && !register_issue);
 
   // The top sends fill_x_done and op_flush_done only to a waiting lane
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
