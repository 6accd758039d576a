// ============================================================================
// lane.v : one lane with issue, gather, arithmetic and results
// ============================================================================

module lane #(
    parameter MATH_REG_LATENCY = 6,
    parameter MATH_RES_LATENCY = 9
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        op_available,
    input  wire [59:0] op_data,
    output wire        op_take,
    input  wire        op_flush_done,
    output wire        op_retire,
    output wire        op_row,
    output wire        busy,

    input  wire        fill_x_valid,
    input  wire [7:0]  fill_x_addr,
    input  wire [31:0] fill_x_data,
    input  wire        fill_x_done,
    output wire        fill_x_wait,
    input  wire        fill_pair_valid,
    input  wire        fill_pair_bank,
    input  wire [7:0]  fill_pair_addr,
    input  wire [63:0] fill_pair_data,
    input  wire [1:0]  fill_bank_done,
    output wire [1:0]  fill_bank_release,
    input  wire        fill_count_valid,
    input  wire [27:0] fill_count_data,
    output wire        fill_count_credit,
    output wire        fill_count_free,

    output wire        wb_req_valid,
    output wire [18:0] wb_req_line,
    input  wire        wb_grant_valid,
    input  wire [2:0]  wb_grant_slot,
    input  wire        wb_evict_valid,
    input  wire [2:0]  wb_evict_slot,
    output wire [31:0] wb_evict_data,
    output wire        wb_flush_idle
);

  localparam KIND_ENTRY = 2'd0;
  localparam KIND_MADD  = 2'd1;
  localparam KIND_MOVE  = 2'd2;
  localparam KIND_STORE = 2'd3;

  localparam A_VALUE    = 2'd0;
  localparam A_PAYLOAD  = 2'd1;
  localparam A_X        = 2'd2;
  localparam A_REG      = 2'd3;

  // ----------------------------------------------------------------------------
  // Lane clock gate
  // ----------------------------------------------------------------------------

  wire lane_clk;
  wire clock_enable;

  clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
  );

  // ----------------------------------------------------------------------------
  // Issue register
  // ----------------------------------------------------------------------------

  // The store holds operations decoded into this word:
  // {LOAD_X, COMPUTE, FLUSH, SETI, LOADX, MADD, STORE, B, D, P, Q, R, I}

  // Two slots used in turn: the current operation and the next one. Taking
  // from the store depends on registered state only, and completion just
  // moves the head, so no wide enable hangs on the completion logic.
  localparam WORD_WIDTH = 60;

  reg                   run_flag;
  reg  [1:0]            slot_valid;
  reg                   head;
  reg  [WORD_WIDTH-1:0] slot_word [0:1];
  wire [WORD_WIDTH-1:0] issue_word;
  wire [WORD_WIDTH-1:0] next_word;
  wire                  tail;
  wire                  issue_valid;
  wire                  next_valid;
  wire                  issue_done;
  wire                  issue_retire;
  assign issue_valid = slot_valid[head];
  assign next_valid = slot_valid[!head];
  assign issue_word = slot_word[head];
  assign next_word = slot_word[!head];
  assign tail = head ^ issue_valid;
  assign op_take = op_available && !(slot_valid[0] && slot_valid[1]);
  assign issue_retire = issue_valid && issue_done;

  always @(posedge lane_clk) begin
    if (op_take) begin
      slot_word[tail] <= op_data;
    end
  end

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
    end else begin
      if (op_take) begin
        slot_valid[tail] <= 1'b1;
      end
      if (issue_retire) begin
        slot_valid[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  wire        issue_load_x;
  wire        issue_compute;
  wire        issue_flush;
  wire        issue_seti;
  wire        issue_loadx;
  wire        issue_madd;
  wire        issue_store;
  wire        issue_bank;
  wire [4:0]  issue_dest;
  wire [4:0]  issue_src_p;
  wire [4:0]  issue_src_q;
  wire [4:0]  issue_src_r;
  wire [31:0] issue_imm;

  assign {issue_load_x, issue_compute, issue_flush, issue_seti, issue_loadx, issue_madd,
          issue_store, issue_bank, issue_dest, issue_src_p, issue_src_q, issue_src_r,
          issue_imm} = issue_word;

  // The row count and bank address are loaded from the current operation
  // while the run flag is low, and from the COMPUTE in the other slot when
  // one block hands over to the next. A COMPUTE that arrives from the store
  // in the cycle its predecessor ends is not handed over, to keep the store
  // read out of this path, so it starts one cycle later.
  wire       compute_start;
  wire [5:0] compute_rows;
  wire       next_compute;

  assign next_compute = next_word[WORD_WIDTH-2];
  assign compute_start = !run_flag || (compute_done && next_valid && next_compute);
  assign compute_rows = run_flag ? next_word[5:0] : issue_imm[5:0];

  // ----------------------------------------------------------------------------
  // Bank-full flags
  // ----------------------------------------------------------------------------

  reg  [1:0] bank_full;
  wire [1:0] bank_full_next;
  wire       compute_done;
  wire [1:0] release_bank;

  assign release_bank[0] = compute_done && !issue_bank;
  assign release_bank[1] = compute_done && issue_bank;
  assign fill_bank_release = release_bank;
  assign bank_full_next = (bank_full | fill_bank_done) & ~release_bank;

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
    end else begin
      bank_full <= bank_full_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Scoreboard: destinations issued in the last MATH_REG_LATENCY cycles
  // ----------------------------------------------------------------------------

  // A reader issued d cycles after its writer reads in G4 at issue + 4 and the
  // write lands at the end of cycle issue + 4 + MATH_REG_LATENCY, so d must
  // exceed MATH_REG_LATENCY.
  reg  [MATH_REG_LATENCY-1:0] pending_valid;
  reg  [4:0]                  pending_dest [0:MATH_REG_LATENCY-1];
  wire [MATH_REG_LATENCY-1:0] match_p;
  wire [MATH_REG_LATENCY-1:0] match_q;
  wire [MATH_REG_LATENCY-1:0] match_r;
  wire                        hazard_p;
  wire                        hazard_q;
  wire                        hazard_r;
  wire                        writer_issue;

  genvar k;
  generate
    for (k = 0; k < MATH_REG_LATENCY; k = k + 1) begin : g_pending
      assign match_p[k] = pending_valid[k] && pending_dest[k] == issue_src_p;
      assign match_q[k] = pending_valid[k] && pending_dest[k] == issue_src_q;
      assign match_r[k] = pending_valid[k] && pending_dest[k] == issue_src_r;

      if (k == 0) begin : g_first
        always @(posedge lane_clk) begin
          pending_dest[k] <= issue_dest;
        end
      end else begin : g_next
        always @(posedge lane_clk) begin
          pending_dest[k] <= pending_dest[k-1];
        end
      end
    end
  endgenerate

  assign hazard_p = |match_p;
  assign hazard_q = |match_q;
  assign hazard_r = |match_r;

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      pending_valid <= {MATH_REG_LATENCY{1'b0}};
    end else begin
      pending_valid <= {pending_valid[MATH_REG_LATENCY-2:0], writer_issue};
    end
  end

  // ----------------------------------------------------------------------------
  // Row-count sequencer
  // ----------------------------------------------------------------------------

  wire        compute_run;
  wire        reserve_ok;
  wire        entry_issue;
  wire        entry_row_start;
  wire        entry_row_end;
  wire [18:0] entry_line;
  wire [7:0]  entry_address;
  wire        sequencer_active;

  // The run flag is registered, so the issue decision starts from one flop.
  // It follows a COMPUTE into the one waiting in the other slot without a
  // gap, but it does not wait for the completion of other operations, so a
  // COMPUTE that becomes current any other way starts one cycle later.
  wire run_next;
  wire next_bank;

  assign next_bank = next_word[WORD_WIDTH-8];
  assign run_next = (issue_valid && issue_compute && !compute_done && bank_full_next[issue_bank])
                    || (compute_done && next_valid && next_compute && bank_full_next[next_bank]);
  assign compute_run = run_flag;

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      run_flag <= 1'b0;
    end else begin
      run_flag <= run_next;
    end
  end

  // Checks start after the first reset cycle. The reset register has no
  // reset of its own, so from a random start it can be high at the first edge.
  reg checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      run_flag |-> issue_valid && issue_compute && bank_full[issue_bank]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (issue_valid && issue_compute && bank_full[issue_bank] && !run_flag)
      |-> $past(!(issue_valid && issue_compute)));

  lane_sequencer u_sequencer (
      .clk               (lane_clk),
      .rst_n             (rst_n),
      .fill_count_valid  (fill_count_valid),
      .fill_count_data   (fill_count_data),
      .fill_count_credit (fill_count_credit),
      .fill_count_free   (fill_count_free),
      .start             (compute_start),
      .start_rows        (compute_rows),
      .run               (compute_run),
      .reserve_ok        (reserve_ok),
      .entry_issue       (entry_issue),
      .entry_row_start   (entry_row_start),
      .entry_row_end     (entry_row_end),
      .entry_line        (entry_line),
      .entry_address     (entry_address),
      .compute_done      (compute_done),
      .active            (sequencer_active)
  );

  // ----------------------------------------------------------------------------
  // Operation completion
  // ----------------------------------------------------------------------------

  wire madd_ready;
  wire store_ready;
  wire register_issue;
  wire store_issue;
  wire x_read_pending;
  wire results_idle;
  wire known_op;

  assign madd_ready = !hazard_p && !hazard_q && !hazard_r;
  assign store_ready = !hazard_p && reserve_ok;
  assign known_op = issue_load_x || issue_compute || issue_flush || issue_seti
                    || issue_loadx || issue_madd || issue_store;

  assign issue_done = (issue_compute && compute_done)
                      || (issue_load_x && fill_x_done)
                      || (issue_flush && op_flush_done)
                      || issue_seti
                      || issue_loadx
                      || (issue_madd && madd_ready)
                      || (issue_store && store_ready)
                      || !known_op;

  assign store_issue = issue_valid && issue_store && store_ready;
  assign register_issue = issue_valid && (issue_seti || issue_loadx || (issue_madd && madd_ready) || store_issue);
  assign writer_issue = issue_valid && (issue_seti || issue_loadx || (issue_madd && madd_ready));

  assign fill_x_wait = issue_valid && issue_load_x && !x_read_pending;
  assign wb_flush_idle = issue_valid && issue_flush && results_idle;

  // ----------------------------------------------------------------------------
  // Token into G1
  // ----------------------------------------------------------------------------

  wire        token_valid;
  reg  [1:0]  token_kind;
  reg  [1:0]  token_a_select;
  reg  [31:0] token_payload;

  // The row-end token and the result slot's reserve are kept as nets, so that
  // a metal change can add the zero-count row to both.
  (* keep *) wire row_end_token;
  (* keep *) wire result_reserve;

  assign token_valid = entry_issue || register_issue;
  assign row_end_token = entry_issue && entry_row_end;
  assign result_reserve = (entry_issue && entry_row_start) || store_issue;

  always @(*) begin
    token_kind = KIND_ENTRY;
    token_a_select = A_VALUE;
    token_payload = {13'd0, entry_line};
    if (issue_seti) begin
      token_kind = KIND_MOVE;
      token_a_select = A_PAYLOAD;
      token_payload = issue_imm;
    end
    if (issue_loadx) begin
      token_kind = KIND_MOVE;
      token_a_select = A_X;
      token_payload = issue_imm;
    end
    if (issue_madd) begin
      token_kind = KIND_MADD;
      token_a_select = A_REG;
      token_payload = {3'd0, issue_src_q, issue_src_p, 14'd0, issue_src_r};
    end
    if (issue_store) begin
      token_kind = KIND_STORE;
      token_a_select = A_REG;
      token_payload = {8'd0, issue_src_p, issue_imm[18:0]};
    end
  end

  // ----------------------------------------------------------------------------
  // Gather, register file and arithmetic
  // ----------------------------------------------------------------------------

  wire [4:0]  reg_addr_a;
  wire [4:0]  reg_addr_b;
  wire [4:0]  reg_addr_c;
  wire [31:0] reg_data_a;
  wire [31:0] reg_data_b;
  wire [31:0] reg_data_c;
  wire        math_valid;
  wire [1:0]  math_kind;
  wire [31:0] math_a;
  wire [31:0] math_b;
  wire [31:0] math_c;
  wire [4:0]  math_rd;
  wire        math_row_end;
  wire [18:0] math_line;
  wire        gather_tokens;

  wire        out_res_valid;
  wire [18:0] out_res_line;
  wire [31:0] out_res_value;
  wire        out_reg_valid;
  wire [4:0]  out_reg_rd;
  wire [31:0] out_reg_value;
  wire        out_retire;

  lane_gather u_gather (
      .clk                  (lane_clk),
      .rst_n                (rst_n),
      .token_valid          (token_valid),
      .token_kind           (token_kind),
      .token_row_end        (row_end_token),
      .token_bank_read      (entry_issue),
      .token_bank           (issue_bank),
      .token_address        (entry_address),
      .token_x_read         (entry_issue || issue_loadx),
      .token_x_from_payload (issue_loadx),
      .token_a_select       (token_a_select),
      .token_b_select       (issue_madd),
      .token_dest           (issue_dest),
      .token_payload        (token_payload),
      .fill_pair_valid      (fill_pair_valid),
      .fill_pair_bank       (fill_pair_bank),
      .fill_pair_addr       (fill_pair_addr),
      .fill_pair_data       (fill_pair_data),
      .fill_x_valid         (fill_x_valid),
      .fill_x_addr          (fill_x_addr),
      .fill_x_data          (fill_x_data),
      .reg_addr_a           (reg_addr_a),
      .reg_addr_b           (reg_addr_b),
      .reg_addr_c           (reg_addr_c),
      .reg_data_a           (reg_data_a),
      .reg_data_b           (reg_data_b),
      .reg_data_c           (reg_data_c),
      .math_valid           (math_valid),
      .math_kind            (math_kind),
      .math_a               (math_a),
      .math_b               (math_b),
      .math_c               (math_c),
      .math_rd              (math_rd),
      .math_row_end         (math_row_end),
      .math_line            (math_line),
      .x_read_pending       (x_read_pending),
      .tokens               (gather_tokens)
  );

  lane_regfile u_regfile (
      .clk         (lane_clk),
      .write_valid (out_reg_valid),
      .write_addr  (out_reg_rd),
      .write_data  (out_reg_value),
      .read_addr_a (reg_addr_a),
      .read_addr_b (reg_addr_b),
      .read_addr_c (reg_addr_c),
      .read_data_a (reg_data_a),
      .read_data_b (reg_data_b),
      .read_data_c (reg_data_c)
  );

  lane_math #(
      .MATH_REG_LATENCY (MATH_REG_LATENCY),
      .MATH_RES_LATENCY (MATH_RES_LATENCY)
  ) u_math (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .in_valid      (math_valid),
      .in_kind       (math_kind),
      .in_a          (math_a),
      .in_b          (math_b),
      .in_c          (math_c),
      .in_rd         (math_rd),
      .in_row_end    (math_row_end),
      .in_line       (math_line),
      .out_res_valid (out_res_valid),
      .out_res_line  (out_res_line),
      .out_res_value (out_res_value),
      .out_reg_valid (out_reg_valid),
      .out_reg_rd    (out_reg_rd),
      .out_reg_value (out_reg_value),
      .out_retire    (out_retire)
  );

  // ----------------------------------------------------------------------------
  // Tokens inside lane_math
  // ----------------------------------------------------------------------------

  // Fixed latencies, so a shift register knows when each result is due. It
  // keeps the clock running for them and tells row results from STORE words.
  reg [MATH_RES_LATENCY-1:0] math_token;
  reg [MATH_RES_LATENCY-1:0] math_result;
  reg [MATH_RES_LATENCY-1:0] math_row;
  reg [MATH_REG_LATENCY-1:0] math_write;
  reg [4:0]                  math_write_rd [0:MATH_REG_LATENCY-1];
  wire                       math_busy;

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      math_token <= {MATH_RES_LATENCY{1'b0}};
      math_result <= {MATH_RES_LATENCY{1'b0}};
      math_row <= {MATH_RES_LATENCY{1'b0}};
      math_write <= {MATH_REG_LATENCY{1'b0}};
    end else begin
      math_token <= {math_token[MATH_RES_LATENCY-2:0], math_valid || math_row_end};
      math_result <= {math_result[MATH_RES_LATENCY-2:0],
                      math_row_end || (math_valid && math_kind == KIND_STORE)};
      math_row <= {math_row[MATH_RES_LATENCY-2:0], math_row_end};
      math_write <= {math_write[MATH_REG_LATENCY-2:0],
                     math_valid && (math_kind == KIND_MADD || math_kind == KIND_MOVE)};
    end
  end

  generate
    for (k = 0; k < MATH_REG_LATENCY; k = k + 1) begin : g_write_rd
      if (k == 0) begin : g_first
        always @(posedge lane_clk) begin
          math_write_rd[k] <= math_rd;
        end
      end else begin : g_next
        always @(posedge lane_clk) begin
          math_write_rd[k] <= math_write_rd[k-1];
        end
      end
    end
  endgenerate

  assign math_busy = |math_token || |math_write;
  assign op_retire = out_retire;
  assign op_row = out_res_valid && math_row[MATH_RES_LATENCY-1];

  // ----------------------------------------------------------------------------
  // Results and write buffer
  // ----------------------------------------------------------------------------

  lane_results u_results (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .reserve       (result_reserve),
      .reserve_ok    (reserve_ok),
      .idle          (results_idle),
      .result_valid  (out_res_valid),
      .result_line   (out_res_line),
      .result_value  (out_res_value),
      .request_valid (wb_req_valid),
      .request_line  (wb_req_line),
      .grant_valid   (wb_grant_valid),
      .grant_slot    (wb_grant_slot),
      .evict_valid   (wb_evict_valid),
      .evict_slot    (wb_evict_slot),
      .evict_data    (wb_evict_data)
  );

  // ----------------------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------------------

  assign busy = issue_valid || gather_tokens || math_busy || !results_idle;

  assign clock_enable = busy
                        || op_available
                        || sequencer_active
                        || fill_x_valid
                        || fill_x_done
                        || fill_pair_valid
                        || fill_count_valid
                        || (|fill_bank_done)
                        || wb_grant_valid
                        || wb_evict_valid
                        || op_flush_done;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // lane_math must keep the latencies the lane was built for
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      out_res_valid == math_result[MATH_RES_LATENCY-1]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      out_reg_valid == math_write[MATH_REG_LATENCY-1]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      out_reg_valid |-> out_reg_rd == math_write_rd[MATH_REG_LATENCY-1]);

  // Every pulse leaves in a cycle whose edge reaches the lane, so none repeats
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (op_take || op_retire || op_row || fill_count_credit || fill_count_free
       || (|fill_bank_release) || wb_req_valid) |-> clock_enable);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      out_retire |-> math_busy);

  // The issue register holds an operation the cycle after it is taken, and
  // a lane that was empty has it as its current operation
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(op_take) && $past(rst_n) |-> issue_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(op_take && !issue_valid) && $past(rst_n) |-> issue_word == $past(op_data));

  // Revision A drops rows without entries at issue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      math_row_end |-> math_valid);

  // The top sends fill_x_done and op_flush_done only to a waiting lane
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      fill_x_done |-> fill_x_wait);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      op_flush_done |-> wb_flush_idle);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (|(fill_bank_done & bank_full)) == 1'b0);

endmodule
