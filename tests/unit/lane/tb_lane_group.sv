// ============================================================================
// tb_lane_group.sv : unit testbench of one lane_group partition
// ============================================================================

`timescale 1ns / 1ps

module tb_lane_group;

  localparam L = 4;
  localparam GRANT_LATENCY = 4;
  localparam REQUEST_LIMIT = 4;

  // In the default run matrix values, x and register values are small
  // integers, so every sum is exact. The fp and workload runs take any FP32
  // values, and the reference model rounds each step as the lanes do.

  `include "fma_vectors.svh"

  ref_model model ();

  // ============================================================================
  // Clock, reset and cycle count
  // ============================================================================

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  integer cyc = 0;
  integer errors = 0;
  integer seed = 1;
  real half_period = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) half_period = period / 2.0;
  end

  always #(half_period) clk = ~clk;

  // Spare flops only
  reg hclk = 1'b0;

  always #1.25 hclk = ~hclk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // ============================================================================
  // Partition under test
  // ============================================================================

  reg              op_valid = 1'b0;
  reg  [95:0]      op_data = 96'd0;
  wire             op_free;
  reg              op_flush_done = 1'b0;
  wire             op_busy;
  wire [L-1:0]     op_retire;
  wire [L-1:0]     op_row;
  reg              fill_x_valid = 1'b0;
  reg  [7:0]       fill_x_addr = 8'd0;
  reg  [31:0]      fill_x_data = 32'd0;
  reg              fill_x_done = 1'b0;
  wire [L-1:0]     fill_x_wait;
  reg              fill_pair_valid = 1'b0;
  reg              fill_pair_bank = 1'b0;
  reg  [7:0]       fill_pair_addr = 8'd0;
  reg  [64*L-1:0]  fill_pair_data = 0;
  reg  [1:0]       fill_bank_done = 2'b00;
  wire [2*L-1:0]   fill_bank_release;
  reg              fill_count_valid = 1'b0;
  reg  [28*L-1:0]  fill_count_data = 0;
  wire [L-1:0]     fill_count_credit;
  wire [L-1:0]     fill_count_free;
  wire [L-1:0]     wb_req_valid;
  wire [19*L-1:0]  wb_req_line;
  reg  [L-1:0]     wb_grant_valid = 0;
  reg  [3*L-1:0]   wb_grant_slot = 0;
  reg              wb_evict_valid = 1'b0;
  reg  [2:0]       wb_evict_slot = 3'd0;
  wire [32*L-1:0]  wb_evict_data;
  wire [L-1:0]     wb_flush_idle;
  wire [8:0]       scan_out;

  lane_group dut (
      .core_clk          (clk),
      .hclk              (hclk),
      .core_rst_n        (rst_n),
      .op_valid          (op_valid),
      .op_data           (op_data),
      .op_free           (op_free),
      .op_flush_done     (op_flush_done),
      .op_busy           (op_busy),
      .op_retire         (op_retire),
      .op_row            (op_row),
      .fill_x_valid      (fill_x_valid),
      .fill_x_addr       (fill_x_addr),
      .fill_x_data       (fill_x_data),
      .fill_x_done       (fill_x_done),
      .fill_x_wait       (fill_x_wait),
      .fill_pair_valid   (fill_pair_valid),
      .fill_pair_bank    (fill_pair_bank),
      .fill_pair_addr    (fill_pair_addr),
      .fill_pair_data    (fill_pair_data),
      .fill_bank_done    (fill_bank_done),
      .fill_bank_release (fill_bank_release),
      .fill_count_valid  (fill_count_valid),
      .fill_count_data   (fill_count_data),
      .fill_count_credit (fill_count_credit),
      .fill_count_free   (fill_count_free),
      .wb_req_valid      (wb_req_valid),
      .wb_req_line       (wb_req_line),
      .wb_grant_valid    (wb_grant_valid),
      .wb_grant_slot     (wb_grant_slot),
      .wb_evict_valid    (wb_evict_valid),
      .wb_evict_slot     (wb_evict_slot),
      .wb_evict_data     (wb_evict_data),
      .wb_flush_idle     (wb_flush_idle),
      .scan_en           (1'b0),
      .scan_mode         (1'b0),
      .scan_in           (9'd0),
      .scan_out          (scan_out)
  );

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ============================================================================
  // Small-integer FP32
  // ============================================================================

  function automatic integer to_int(input [31:0] f);
    integer m;
    integer e;
    begin
      if (f[30:23] == 0) begin
        to_int = 0;
      end else begin
        m = {1'b1, f[22:0]};
        e = f[30:23] - 150;
        if (e >= 0) m = m << e;
        else m = m >>> (-e);
        to_int = f[31] ? -m : m;
      end
    end
  endfunction

  function automatic [31:0] to_fp(input integer v);
    integer a;
    integer p;
    reg [31:0] r;
    begin
      if (v == 0) begin
        to_fp = 32'd0;
      end else begin
        a = v < 0 ? -v : v;
        p = 0;
        while ((a >> (p + 1)) != 0) p = p + 1;
        r[31] = v < 0;
        r[30:23] = 127 + p;
        r[22:0] = a << (23 - p);
        to_fp = r;
      end
    end
  endfunction

  function automatic integer random_small(input integer range);
    random_small = $signed($urandom % (2 * range + 1)) - range;
  endfunction

  function automatic integer pick(input integer low, input integer high);
    pick = low + $urandom % (high - low + 1);
  endfunction

  // Moderate magnitudes, so sums of 256 products stay far from overflow
  function automatic [31:0] random_value();
    random_value = {1'($urandom), 8'(pick(112, 139)), 23'($urandom)};
  endfunction

  localparam logic [31:0] SPECIALS [12] = '{
      32'h7F80_0000, 32'hFF80_0000, 32'h7F81_2345, 32'h0000_0123, 32'h8000_0000, 32'h0000_0000,
      32'h7F7F_FFFF, 32'h0080_0000, 32'h8080_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h1F80_0000};

  // Inverse of an odd number modulo 2^32, by Newton steps
  function automatic [31:0] odd_inverse(input logic [31:0] value);
    logic [31:0] inverse;
    inverse = value;
    for (int step = 0; step < 5; step++) inverse = inverse * (32'd2 - value * inverse);
    odd_inverse = inverse;
  endfunction

  // c one binade above a x b with the opposite sign, where the only bit of
  // the difference below its round bit is the last product bit, so that
  // this bit alone decides the rounding
  task automatic last_bit_sticky(output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    logic [23:0] mantissa_a;
    logic [23:0] mantissa_b;
    logic [23:0] mantissa_c;
    logic [24:0] low_b;
    logic [47:0] product;
    logic [49:0] difference;
    integer exponent_a;
    integer exponent_b;
    integer exponent_p;
    logic sign_a;
    logic sign_b;
    bit found;
    found = 0;
    while (!found) begin
      mantissa_a = {1'b1, 23'($urandom)} | 24'd1;
      low_b = 25'(32'h00FF_FFFF * odd_inverse({8'd0, mantissa_a}));
      if (!low_b[24] && low_b[23]) begin
        mantissa_b = low_b[23:0];
        product = {24'd0, mantissa_a} * {24'd0, mantissa_b};
        if (product[47]) begin
          mantissa_c = 24'(pick(32'h0080_0000 + 32'(product[47:25]) + 1, 32'h00FF_FFFF));
          difference = {1'b0, mantissa_c, 25'd0} - {2'b00, product};
          if (difference[25]) begin
            mantissa_c = mantissa_c ^ 24'd1;
            difference = {1'b0, mantissa_c, 25'd0} - {2'b00, product};
          end
          found = difference[48] && !difference[25] && difference[24:0] == 25'h100_0001;
        end
      end
    end
    exponent_a = pick(110, 140);
    exponent_b = pick(110, 140);
    exponent_p = exponent_a + exponent_b - 127 + 1;
    sign_a = 1'($urandom);
    sign_b = 1'($urandom);
    a = {sign_a, 8'(exponent_a), mantissa_a[22:0]};
    b = {sign_b, 8'(exponent_b), mantissa_b[22:0]};
    c = {~(sign_a ^ sign_b), 8'(exponent_p + 1), mantissa_c[22:0]};
  endtask

  // An addend that cancels the rounded product: opposite sign, exponent
  // moved by -1, 0 or +1 and low bits disturbed, so that the leading bit of
  // the sum falls anywhere in the field
  function automatic [31:0] cancelling_addend(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] rounded;
    logic [31:0] addend;
    integer shift;
    rounded = model.fp_fma(a, b, 32'd0);
    if (rounded[30:23] < 8'd2 || rounded[30:23] > 8'd253) begin
      cancelling_addend = random_value();
    end else begin
      addend = rounded ^ 32'h8000_0000;
      shift = pick(0, 23);
      addend[22:0] = addend[22:0] ^ 23'($urandom & ((32'd1 << shift) - 1));
      addend[30:23] = 8'(int'(addend[30:23]) + pick(0, 2) - 1);
      cancelling_addend = addend;
    end
  endfunction

  // ============================================================================
  // Plan: operations, fill items and the expected results of each lane
  // ============================================================================

  localparam FILL_X = 0;
  localparam FILL_PAIR = 1;
  localparam FILL_COUNT = 2;

  logic [95:0]    plan_op[$];
  integer         plan_op_barrier[$];
  integer         fill_kind[$];
  integer         fill_bank[$];
  integer         fill_length[$];
  integer         fill_start[$];
  logic [31:0]    x_pool[$];
  logic [64*L-1:0] pair_pool[$];
  logic [28*L-1:0] count_pool[$];

  logic [18:0]    expect_line[L][$];
  logic [31:0]    expect_value[L][$];
  integer         flush_results[L][$];

  logic [31:0]    model_x[256];
  integer         model_column[2][L][256];
  logic [31:0]    model_value[2][L][256];
  logic [31:0]    model_reg[L][32];

  integer         entries_planned[L];
  integer         rows_planned[L];

  // Run kind, and pairs set by the scenario rather than drawn at random
  string          test_name = "mixed";
  bit             fp_values = 0;
  bit             force_pairs = 0;
  integer         forced_column[L][256];
  logic [31:0]    forced_value[L][256];
  logic [31:0]    x_values[256];

  task automatic add_op(input logic [95:0] op, input integer barrier);
    plan_op.push_back(op);
    plan_op_barrier.push_back(barrier);
  endtask

  task automatic plan_load_x();
    integer i;
    fill_kind.push_back(FILL_X);
    fill_bank.push_back(0);
    fill_length.push_back(256);
    fill_start.push_back(x_pool.size());
    for (i = 0; i < 256; i = i + 1) begin
      model_x[i] = fp_values ? x_values[i] : to_fp(random_small(4));
      x_pool.push_back(model_x[i]);
    end
    add_op({4'd1, 92'd0}, 0);
  endtask

  // Counts per lane are given row by row; the pairs are random
  task automatic plan_block(input integer bank, input integer rows,
                            input integer counts[L][32], input integer lines[L][32],
                            input integer barrier, input bit fill_now);
    integer l;
    integer j;
    integer i;
    integer total;
    integer longest;
    integer address;
    logic [31:0] sum[2];
    logic [64*L-1:0] beat;
    logic [28*L-1:0] count_beat;

    longest = 1;
    for (l = 0; l < L; l = l + 1) begin
      total = 0;
      for (j = 0; j < rows; j = j + 1) begin
        if (counts[l][j] <= 256) total = total + counts[l][j];
      end
      if (total > longest) longest = total;
    end

    // Pairs
    fill_kind.push_back(FILL_PAIR);
    fill_bank.push_back(bank);
    fill_length.push_back(longest);
    fill_start.push_back(pair_pool.size());
    for (i = 0; i < longest; i = i + 1) begin
      for (l = 0; l < L; l = l + 1) begin
        model_column[bank][l][i] = $urandom % 256 + 256 * ($urandom % 4);
        if (!fp_values) model_value[bank][l][i] = to_fp(random_small(4));
        else if ($urandom % 8 == 0) model_value[bank][l][i] = SPECIALS[pick(0, 11)];
        else model_value[bank][l][i] = random_value();
        if (force_pairs) begin
          model_column[bank][l][i] = forced_column[l][i];
          model_value[bank][l][i] = forced_value[l][i];
        end
        beat[64*l +: 64] = {model_column[bank][l][i][31:0], model_value[bank][l][i]};
      end
      pair_pool.push_back(beat);
    end

    // Counts
    fill_kind.push_back(FILL_COUNT);
    fill_bank.push_back(0);
    fill_length.push_back(rows);
    fill_start.push_back(count_pool.size());
    for (j = 0; j < rows; j = j + 1) begin
      for (l = 0; l < L; l = l + 1) begin
        count_beat[28*l +: 28] = {lines[l][j][18:0], counts[l][j][8:0]};
      end
      count_pool.push_back(count_beat);
    end

    // Reference
    for (l = 0; l < L; l = l + 1) begin
      address = 0;
      for (j = 0; j < rows; j = j + 1) begin
        if ((counts[l][j] >= 1 && counts[l][j] <= 256) || (model.REVISION_B && counts[l][j] == 0)) begin
          sum[0] = 32'd0;
          sum[1] = 32'd0;
          for (i = 0; i < counts[l][j]; i = i + 1) begin
            sum[i % 2] = model.fp_fma(model_value[bank][l][address], model_x[model_column[bank][l][address] % 256],
                                      sum[i % 2]);
            address = address + 1;
          end
          expect_line[l].push_back(lines[l][j][18:0]);
          expect_value[l].push_back(model.fp_add(sum[0], sum[1]));
          rows_planned[l] = rows_planned[l] + 1;
        end
      end
      entries_planned[l] = entries_planned[l] + address;
    end

    add_op({4'd4, 75'd0, bank[0], 10'd0, rows[5:0]}, fill_now ? fill_kind.size() : barrier);
  endtask

  task automatic plan_flush();
    integer l;
    for (l = 0; l < L; l = l + 1) begin
      flush_results[l].push_back(expect_line[l].size());
    end
    add_op({4'd5, 92'd0}, 0);
  endtask

  task automatic plan_seti_bits(input integer d, input logic [31:0] v);
    integer l;
    for (l = 0; l < L; l = l + 1) model_reg[l][d] = v;
    add_op({4'd8, 55'd0, d[4:0], v}, 0);
  endtask

  task automatic plan_seti(input integer d, input integer v);
    plan_seti_bits(d, to_fp(v));
  endtask

  task automatic plan_loadx(input integer d, input integer a);
    integer l;
    for (l = 0; l < L; l = l + 1) model_reg[l][d] = model_x[a];
    add_op({4'd9, 55'd0, d[4:0], 24'd0, a[7:0]}, 0);
  endtask

  task automatic plan_madd(input integer d, input integer p, input integer q, input integer r);
    integer l;
    for (l = 0; l < L; l = l + 1) model_reg[l][d] = model.fp_fma(model_reg[l][p], model_reg[l][q], model_reg[l][r]);
    add_op({4'd10, 31'd0, r[4:0], 3'd0, q[4:0], 3'd0, p[4:0], 3'd0, d[4:0], 32'd0}, 0);
  endtask

  task automatic plan_store(input integer p, input integer line);
    integer l;
    for (l = 0; l < L; l = l + 1) begin
      expect_line[l].push_back(line[18:0]);
      expect_value[l].push_back(model_reg[l][p]);
    end
    add_op({4'd11, 47'd0, p[4:0], 21'd0, line[18:0]}, 0);
  endtask

  // ============================================================================
  // Operation driver
  // ============================================================================

  integer op_credits = 8;
  integer ops_sent = 0;
  integer fills_done = 0;
  integer barrier_idle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_credits = 8;
      op_valid <= 1'b0;
    end else begin
      if (op_free) op_credits = op_credits + 1;
      op_valid <= 1'b0;
      if (fill_count_valid || fill_pair_valid || fill_x_valid) barrier_idle = 0;
      else barrier_idle = barrier_idle + 1;
      if (ops_sent < plan_op.size() && op_credits > 0
          && fills_done >= plan_op_barrier[ops_sent]
          && (plan_op_barrier[ops_sent] == 0 || barrier_idle > 8)) begin
        op_valid <= 1'b1;
        op_data <= plan_op[ops_sent];
        op_credits = op_credits - 1;
        ops_sent = ops_sent + 1;
      end
      if (op_credits > 8) fail("op_free returned more credits than entries");
    end
  end

  // ============================================================================
  // Fill driver
  // ============================================================================

  integer count_space[L];
  integer count_buffer_credit[L];
  bit     bank_released[L][2];
  integer fill_gap_percent = 0;
  integer frees_seen[L];
  integer releases_seen[L][2];

  always @(posedge clk) begin
    integer l;
    if (rst_n) begin
      for (l = 0; l < L; l = l + 1) begin
        if (fill_count_credit[l]) count_buffer_credit[l] = count_buffer_credit[l] + 1;
        if (fill_count_free[l]) count_space[l] = count_space[l] + 1;
        if (fill_count_free[l]) frees_seen[l] = frees_seen[l] + 1;
        if (fill_bank_release[2*l]) bank_released[l][0] = 1;
        if (fill_bank_release[2*l+1]) bank_released[l][1] = 1;
        if (fill_bank_release[2*l]) releases_seen[l][0] = releases_seen[l][0] + 1;
        if (fill_bank_release[2*l+1]) releases_seen[l][1] = releases_seen[l][1] + 1;
        if (count_buffer_credit[l] > 4) fail("count credit overflow");
        if (count_space[l] > 64) fail("count free overflow");
      end
    end
  end

  // The fill inputs change a quarter period after the edge. Changed at the
  // edge from this task, they raced the partition's gated clocks in the
  // netlist that mutation testing simulates.
  task automatic next_cycle();
    @(posedge clk);
    #(half_period / 2.0);
  endtask

  function automatic bit all_released(input integer bank);
    integer l;
    all_released = 1;
    for (l = 0; l < L; l = l + 1) all_released = all_released && bank_released[l][bank];
  endfunction

  function automatic bit counts_fit();
    integer l;
    counts_fit = 1;
    for (l = 0; l < L; l = l + 1) counts_fit = counts_fit && count_space[l] > 0 && count_buffer_credit[l] > 0;
  endfunction

  task automatic run_fill();
    integer item;
    integer i;
    integer l;
    for (item = 0; item < fill_kind.size(); item = item + 1) begin
      case (fill_kind[item])
        FILL_X: begin
          while (fill_x_wait !== {L{1'b1}}) next_cycle();
          for (i = 0; i < 256; i = i + 1) begin
            fill_x_valid <= 1'b1;
            fill_x_addr <= i[7:0];
            fill_x_data <= x_pool[fill_start[item] + i];
            fill_x_done <= i == 255;
            next_cycle();
          end
          fill_x_valid <= 1'b0;
          fill_x_done <= 1'b0;
          while (fill_x_wait !== {L{1'b0}}) next_cycle();
        end
        FILL_PAIR: begin
          while (!all_released(fill_bank[item])) next_cycle();
          for (l = 0; l < L; l = l + 1) bank_released[l][fill_bank[item]] = 0;
          for (i = 0; i < fill_length[item]; i = i + 1) begin
            while ($urandom % 100 < fill_gap_percent) begin
              fill_pair_valid <= 1'b0;
              next_cycle();
            end
            fill_pair_valid <= 1'b1;
            fill_pair_bank <= fill_bank[item][0];
            fill_pair_addr <= i[7:0];
            fill_pair_data <= pair_pool[fill_start[item] + i];
            next_cycle();
          end
          fill_pair_valid <= 1'b0;
          fill_bank_done <= 2'b01 << fill_bank[item];
          next_cycle();
          fill_bank_done <= 2'b00;
        end
        default: begin
          for (i = 0; i < fill_length[item]; i = i + 1) begin
            fill_count_valid <= 1'b0;
            while (!counts_fit() || $urandom % 100 < fill_gap_percent) begin
              fill_count_valid <= 1'b0;
              next_cycle();
            end
            fill_count_valid <= 1'b1;
            fill_count_data <= count_pool[fill_start[item] + i];
            for (l = 0; l < L; l = l + 1) begin
              count_space[l] = count_space[l] - 1;
              count_buffer_credit[l] = count_buffer_credit[l] - 1;
            end
            next_cycle();
          end
          fill_count_valid <= 1'b0;
        end
      endcase
      fills_done = item + 1;
    end
  endtask

  // ============================================================================
  // Write-buffer model: tags, grants, evictions and FLUSH
  // ============================================================================

  // Eight slots as in the tag unit. Grants follow a request by at least
  // GRANT_LATENCY cycles at the pins, and an eviction follows a slot's last
  // grant by at least one cycle, the closest spacing the lanes must take.
  bit          slot_valid[8];
  logic [18:0] slot_tag[8];
  bit [L-1:0]  slot_mask[8];
  logic [31:0] slot_word[8][L];
  integer      slot_order[8];
  integer      slot_last_grant[8];
  integer      slot_free_at[8];
  bit          slot_evicting[8];
  integer      allocations = 0;

  logic [18:0] request_line[L][$];
  integer      request_cycle[L][$];
  logic [31:0] request_value[L][$];
  integer      requests_seen[L];
  integer      grants_seen[L];
  integer      words_checked[L];
  integer      max_outstanding[L];
  integer      evictions = 0;
  integer      conflict_evictions = 0;
  integer      flushes_done = 0;
  integer      flush_holdoff = 0;
  bit          flushing = 0;
  integer      grant_percent = 80;

  // Grants left for each lane while the results are held back (-1: no limit)
  integer      grant_budget[L];
  integer      hold_after_flush = -1;
  bit          hold_started = 0;

  integer      check_cycle[$];
  bit [L-1:0]  check_mask[$];
  logic [32*L-1:0] check_word[$];

  function automatic integer find_slot(input logic [18:0] line);
    integer s;
    find_slot = -1;
    for (s = 0; s < 8; s = s + 1) begin
      if (slot_valid[s] && !slot_evicting[s] && slot_tag[s] == line) find_slot = s;
    end
  endfunction

  always @(posedge clk) begin
    integer l;
    integer s;
    integer victim;
    integer free_slot;
    integer oldest;
    bit allocated;
    bit all_idle;
    logic [32*L-1:0] expected;

    wb_grant_valid <= {L{1'b0}};
    wb_evict_valid <= 1'b0;
    op_flush_done <= 1'b0;

    if (rst_n) begin
      // Eviction data due this cycle
      while (check_cycle.size() > 0 && check_cycle[0] == cyc) begin
        for (l = 0; l < L; l = l + 1) begin
          if (check_mask[0][l]) begin
            words_checked[l] = words_checked[l] + 1;
            if (wb_evict_data[32*l +: 32] !== check_word[0][32*l +: 32]) begin
              fail($sformatf("lane %0d evicted %h, expected %h", l, wb_evict_data[32*l +: 32], check_word[0][32*l +: 32]));
            end
          end
        end
        void'(check_cycle.pop_front());
        void'(check_mask.pop_front());
        void'(check_word.pop_front());
      end

      // Requests at the pins, in the order of each lane's results
      for (l = 0; l < L; l = l + 1) begin
        if (wb_req_valid[l]) begin
          if (requests_seen[l] >= expect_line[l].size()) begin
            fail($sformatf("lane %0d sent an unexpected request", l));
          end else begin
            if (wb_req_line[19*l +: 19] !== expect_line[l][requests_seen[l]]) begin
              fail($sformatf("lane %0d request line %0d, expected %0d", l, wb_req_line[19*l +: 19], expect_line[l][requests_seen[l]]));
            end
            request_line[l].push_back(wb_req_line[19*l +: 19]);
            request_cycle[l].push_back(cyc - 1);
            request_value[l].push_back(expect_value[l][requests_seen[l]]);
          end
          requests_seen[l] = requests_seen[l] + 1;
        end
        if (requests_seen[l] - grants_seen[l] > REQUEST_LIMIT) begin
          fail($sformatf("lane %0d has %0d requests without a grant", l, requests_seen[l] - grants_seen[l]));
        end
        if (requests_seen[l] - grants_seen[l] > max_outstanding[l]) begin
          max_outstanding[l] = requests_seen[l] - grants_seen[l];
        end
      end

      // Grants for this cycle
      allocated = 0;
      for (l = 0; l < L; l = l + 1) begin
        if (request_line[l].size() > 0 && cyc >= request_cycle[l][0] + GRANT_LATENCY
            && grant_budget[l] != 0 && $urandom % 100 < grant_percent) begin
          s = find_slot(request_line[l][0]);
          if (s >= 0 && slot_mask[s][l]) begin
            // A word already valid is never overwritten: the line leaves first
            if (!slot_evicting[s]) conflict_evictions = conflict_evictions + 1;
            slot_evicting[s] = 1;
            s = -1;
          end else if (s < 0 && !allocated) begin
            free_slot = -1;
            for (victim = 7; victim >= 0; victim = victim - 1) begin
              if (!slot_valid[victim] && cyc >= slot_free_at[victim]) free_slot = victim;
            end
            if (free_slot >= 0) begin
              s = free_slot;
              slot_valid[s] = 1;
              slot_tag[s] = request_line[l][0];
              slot_mask[s] = 0;
              slot_order[s] = allocations;
              slot_evicting[s] = 0;
              allocations = allocations + 1;
              allocated = 1;
            end else begin
              oldest = -1;
              for (victim = 0; victim < 8; victim = victim + 1) begin
                if (slot_valid[victim] && (oldest < 0 || slot_order[victim] < slot_order[oldest])) oldest = victim;
              end
              if (oldest >= 0) slot_evicting[oldest] = 1;
            end
          end
          if (s >= 0 && !slot_evicting[s]) begin
            wb_grant_valid[l] <= 1'b1;
            wb_grant_slot[3*l +: 3] <= s[2:0];
            if (grant_budget[l] > 0) grant_budget[l] = grant_budget[l] - 1;
            slot_mask[s][l] = 1;
            slot_word[s][l] = request_value[l][0];
            slot_last_grant[s] = cyc;
            grants_seen[l] = grants_seen[l] + 1;
            void'(request_line[l].pop_front());
            void'(request_cycle[l].pop_front());
            void'(request_value[l].pop_front());
            if (slot_mask[s] == {L{1'b1}}) slot_evicting[s] = 1;
          end
        end
      end

      // FLUSH once every lane is idle at it
      all_idle = wb_flush_idle == {L{1'b1}};
      if (flush_holdoff > 0) flush_holdoff = flush_holdoff - 1;
      if (all_idle && !flushing && flush_holdoff == 0) begin
        flushing = 1;
        for (l = 0; l < L; l = l + 1) begin
          if (flushes_done >= flush_results[l].size() || grants_seen[l] != flush_results[l][flushes_done]) begin
            fail($sformatf("lane %0d idle at FLUSH with %0d results granted", l, grants_seen[l]));
          end
        end
        for (s = 0; s < 8; s = s + 1) begin
          if (slot_valid[s]) slot_evicting[s] = 1;
        end
      end

      // One eviction a cycle, oldest first, one cycle after the slot's last grant
      victim = -1;
      for (s = 0; s < 8; s = s + 1) begin
        if (slot_valid[s] && slot_evicting[s] && cyc > slot_last_grant[s]
            && (victim < 0 || slot_order[s] < slot_order[victim])) victim = s;
      end
      if (victim >= 0) begin
        wb_evict_valid <= 1'b1;
        wb_evict_slot <= victim[2:0];
        for (l = 0; l < L; l = l + 1) expected[32*l +: 32] = slot_word[victim][l];
        check_cycle.push_back(cyc + 3);
        check_mask.push_back(slot_mask[victim]);
        check_word.push_back(expected);
        slot_valid[victim] = 0;
        slot_evicting[victim] = 0;
        slot_free_at[victim] = cyc + 1;
        evictions = evictions + 1;
      end else if (flushing) begin
        all_idle = 1;
        for (s = 0; s < 8; s = s + 1) all_idle = all_idle && !slot_valid[s];
        if (all_idle) begin
          op_flush_done <= 1'b1;
          flushing = 0;
          flush_holdoff = 6;
          flushes_done = flushes_done + 1;
          if (flushes_done == hold_after_flush) begin
            for (l = 0; l < L; l = l + 1) grant_budget[l] = 0;
            hold_started = 1;
          end
        end
      end
    end
  end

  // ============================================================================
  // Retire timing
  // ============================================================================

  integer retired[L];
  integer rows_seen[L];
  integer retire_cycle[L][$];

  always @(posedge clk) begin
    integer l;
    if (rst_n) begin
      for (l = 0; l < L; l = l + 1) begin
        if (op_retire[l]) begin
          retired[l] = retired[l] + 1;
          retire_cycle[l].push_back(cyc);
        end
        if (op_row[l]) rows_seen[l] = rows_seen[l] + 1;
      end
    end
  end

  // ============================================================================
  // Scenario
  // ============================================================================

  integer counts[L][32];
  integer lines[L][32];
  integer block_rows;
  integer span_counts[L][$];
  integer span_start[L];

  task automatic clear_block();
    integer l;
    integer j;
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 32; j = j + 1) begin
        counts[l][j] = 0;
        lines[l][j] = 0;
      end
    end
  endtask

  // Rows of random length with some zero counts and padding at the end
  task automatic random_block(input integer rows, input integer longest, input integer base_line);
    integer l;
    integer j;
    integer used;
    integer lane_rows;
    block_rows = rows;
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      used = 0;
      lane_rows = rows - ($urandom % 3);
      for (j = 0; j < rows; j = j + 1) begin
        lines[l][j] = base_line + j;
        if (j >= lane_rows) begin
          counts[l][j] = 257 + $urandom % 255;
        end else if ($urandom % 8 == 0) begin
          counts[l][j] = 0;
        end else begin
          counts[l][j] = 1 + $urandom % longest;
          if (used + counts[l][j] > 256) counts[l][j] = 0;
          used = used + counts[l][j];
        end
      end
    end
  endtask

  task automatic plan_registers(input integer line);
    integer d;
    for (d = 0; d < 32; d = d + 1) plan_seti(d, random_small(3));
    plan_loadx(1, 7);
    plan_loadx(2, 200);
    // Each reader follows its writer at once and depends on one source only
    plan_madd(3, 1, 2, 4);
    plan_madd(16, 3, 17, 18);
    plan_madd(19, 20, 16, 21);
    plan_madd(22, 23, 24, 19);
    plan_store(22, line);
    plan_store(16, line + 1);
    plan_store(19, line + 2);
    plan_loadx(25, 9);
    plan_madd(26, 27, 28, 25);
    plan_store(26, line);
    plan_seti(27, -7);
    plan_store(27, line + 3);
    // Same register as every source
    plan_madd(7, 5, 5, 5);
    plan_madd(7, 7, 7, 7);
    plan_store(7, line);
  endtask

  integer held_op;

  // ============================================================================
  // Scenarios
  // ============================================================================

  task automatic plan_mixed();
    integer l;
    integer j;
    integer b;

    // ----------------------------------------------------------------------
    // Part 1: mixed blocks on both banks, two slices over the same lines,
    // register operations and FLUSH
    // ----------------------------------------------------------------------

    plan_load_x();
    for (b = 0; b < 4; b = b + 1) begin
      random_block(8 + $urandom % 25, 1 + $urandom % 16, 20 * (b % 2));
      plan_block(b % 2, block_rows, counts, lines, 0, 0);
    end
    // Two slices over lines 500 to 503 with lane 0 empty on line 500, so that
    // line 500 stays partial and the second slice meets its valid words. In
    // revision B a zero count writes a word, so lane 0 takes padding there.
    for (b = 0; b < 2; b = b + 1) begin
      clear_block();
      for (l = 0; l < L; l = l + 1) begin
        for (j = 0; j < 4; j = j + 1) begin
          counts[l][j] = (l == 0 && j == 0) ? (model.REVISION_B ? 300 : 0) : 1 + $urandom % 5;
          lines[l][j] = 500 + j;
        end
      end
      plan_block(b, 4, counts, lines, 0, 0);
    end
    plan_flush();
    plan_registers(100);
    plan_load_x();
    random_block(12, 6, 0);
    plan_block(0, 12, counts, lines, 0, 0);
    plan_flush();
    plan_flush();

    // ----------------------------------------------------------------------
    // Part 2: retire timing with banks and counts already in place
    // ----------------------------------------------------------------------

    // Sixteen one-entry rows, then two back-to-back blocks of long rows with
    // zero counts and padding. The COMPUTEs are held until their fills are
    // written, and the last two are sent together.
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 16; j = j + 1) begin
        counts[l][j] = 1;
        lines[l][j] = 200 + j;
      end
    end
    for (l = 0; l < L; l = l + 1) begin
      span_start[l] = entries_planned[l];
      for (j = 0; j < 16; j = j + 1) span_counts[l].push_back(counts[l][j]);
    end
    plan_block(1, 16, counts, lines, 0, 1);
    plan_flush();

    random_block(10, 24, 300);
    for (l = 0; l < L; l = l + 1) begin
      counts[l][2] = 0;
      counts[l][5] = 300;
    end
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 10; j = j + 1) span_counts[l].push_back(counts[l][j]);
    end
    plan_block(0, 10, counts, lines, 0, 0);
    held_op = plan_op.size() - 1;
    random_block(9, 28, 320);
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 9; j = j + 1) span_counts[l].push_back(counts[l][j]);
    end
    plan_block(1, 9, counts, lines, 0, 1);
    plan_op_barrier[held_op] = plan_op_barrier[held_op + 1];
    plan_flush();

    // ----------------------------------------------------------------------
    // Part 3: zero-count rows while every result slot is taken
    // ----------------------------------------------------------------------

    // Grants stop when the FLUSH above ends. Sixteen one-entry rows then take
    // every result slot, a seventeenth waits for one, and zero-count rows
    // alternate with one-entry rows behind it.
    hold_after_flush = flush_results[0].size();
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 32; j = j + 1) begin
        counts[l][j] = (j >= 17 && j % 2 == 1) ? 0 : 1;
        lines[l][j] = 400 + j;
      end
    end
    plan_block(0, 32, counts, lines, 0, 1);
    plan_flush();

  endtask

  // Blocks whose pairs the scenario places entry by entry
  integer row_next[L];
  integer entry_next[L];

  task automatic forced_begin();
    integer l;
    integer i;
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      row_next[l] = 0;
      entry_next[l] = 0;
      for (i = 0; i < 256; i = i + 1) begin
        forced_column[l][i] = pick(12, 239);
        forced_value[l][i] = random_value();
      end
    end
    force_pairs = 1;
  endtask

  task automatic forced_row(input integer l, input integer line, input integer length, output integer base);
    base = entry_next[l];
    counts[l][row_next[l]] = length;
    lines[l][row_next[l]] = line;
    row_next[l] = row_next[l] + 1;
    entry_next[l] = entry_next[l] + length;
  endtask

  task automatic set_pair(input integer l, input integer index, input integer column, input logic [31:0] value);
    forced_column[l][index] = column;
    forced_value[l][index] = value;
  endtask

  // Lanes with fewer rows are padded to the longest
  task automatic forced_send(input integer bank);
    integer l;
    integer j;
    integer rows;
    rows = 1;
    for (l = 0; l < L; l = l + 1) if (row_next[l] > rows) rows = row_next[l];
    for (l = 0; l < L; l = l + 1) begin
      for (j = row_next[l]; j < rows; j = j + 1) begin
        counts[l][j] = 257 + $urandom % 255;
        lines[l][j] = 0;
      end
    end
    plan_block(bank, rows, counts, lines, 0, 0);
    force_pairs = 0;
  endtask

  // Rows of 8 to 32 entries until each lane's bank holds 256
  task automatic packed_block(input integer base_line);
    integer l;
    integer j;
    integer used;
    integer lane_rows[L];
    clear_block();
    block_rows = 0;
    for (l = 0; l < L; l = l + 1) begin
      used = 0;
      j = 0;
      while (j < 32 && used < 256) begin
        counts[l][j] = pick(8, 32);
        if (used + counts[l][j] > 256) counts[l][j] = 256 - used;
        lines[l][j] = base_line + j;
        used = used + counts[l][j];
        j = j + 1;
      end
      lane_rows[l] = j;
      if (j > block_rows) block_rows = j;
    end
    for (l = 0; l < L; l = l + 1) begin
      for (j = lane_rows[l]; j < block_rows; j = j + 1) begin
        counts[l][j] = 257 + $urandom % 255;
        lines[l][j] = base_line + j;
      end
    end
  endtask

  task automatic plan_fp();
    integer l;
    integer i;
    integer n;
    integer row;
    integer half;
    integer line;
    integer base;
    integer column;
    logic [31:0] a;
    logic [31:0] c;
    logic [31:0] sum;
    logic [31:0] sticky_a[16];
    logic [31:0] sticky_b[16];
    logic [31:0] sticky_c[16];

    fp_values = 1;
    for (i = 0; i < 256; i = i + 1) x_values[i] = i < 12 ? SPECIALS[i] : random_value();
    for (i = 0; i < 16; i = i + 1) begin
      last_bit_sticky(sticky_a[i], sticky_b[i], sticky_c[i]);
      x_values[240 + i] = sticky_b[i];
    end
    plan_load_x();

    // Exact vectors through MADD, the model checked on the way
    for (i = 0; i < FP_VECTOR_COUNT; i = i + 1) begin
      sum = model.fp_fma(FP_VECTORS[i][127:96], FP_VECTORS[i][95:64], FP_VECTORS[i][63:32]);
      if (sum !== FP_VECTORS[i][31:0]) begin
        fail($sformatf("model: fma(%h, %h, %h) = %h, exact result %h", FP_VECTORS[i][127:96],
                       FP_VECTORS[i][95:64], FP_VECTORS[i][63:32], sum, FP_VECTORS[i][31:0]));
      end
      plan_seti_bits(1, FP_VECTORS[i][127:96]);
      plan_seti_bits(2, FP_VECTORS[i][95:64]);
      plan_seti_bits(3, FP_VECTORS[i][63:32]);
      plan_madd(4, 1, 2, 3);
      plan_store(4, 1000 + i);
      if (i % 16 == 15) plan_flush();
    end
    plan_flush();

    // Products that round up to the smallest normal, or stay below it
    for (i = 0; i < 8; i = i + 1) begin
      plan_seti_bits(5, {i[0], i[1] ? 31'h3F7F_FFFF : 31'h3F7F_FFFE});
      plan_seti_bits(6, i[1] ? 32'h0080_0000 : 32'h0080_0001);
      plan_seti_bits(7, {i[2] ? ~i[0] : i[0], 31'd0});
      plan_madd(8, 5, 6, 7);
      plan_store(8, 1100 + i);
    end

    // Each STORE right behind the SETI of its register
    for (i = 0; i < 32; i = i + 1) begin
      plan_seti_bits(i, random_value());
      plan_store(i, 1110 + i);
      if (i % 8 == 7) plan_flush();
    end

    // Dependent register operations back to back
    plan_seti_bits(10, 32'h3FC0_0000);
    plan_seti_bits(11, 32'hBF00_0000);
    for (i = 0; i < 6; i = i + 1) begin
      plan_madd(10, 10, 11, 10);
      plan_madd(12, 10, 10, 11);
      plan_store(12, 1200 + i);
    end
    plan_seti_bits(24, 32'h3F40_0000);
    plan_seti_bits(25, 32'h3E99_999A);
    plan_seti_bits(26, 32'hBF20_0000);
    plan_seti_bits(27, 32'h4010_0000);
    plan_seti_bits(28, 32'h3F00_0000);
    for (i = 0; i < 4; i = i + 1) begin
      plan_madd(26, 28, 24, 25);
      plan_madd(27, 24, 26, 25);
      plan_madd(28, 24, 25, 27);
    end
    plan_store(26, 1212);
    plan_store(27, 1213);
    plan_store(28, 1214);

    // LOADX of every special
    for (i = 0; i < 12; i = i + 1) begin
      plan_loadx(21, i);
      plan_madd(22, 21, 21, 21);
      plan_store(22, 1230 + i);
    end
    plan_flush();

    // Near-path MADDs: the last product bit alone decides the rounding
    for (i = 0; i < 16; i = i + 1) begin
      plan_seti_bits(1, sticky_a[i]);
      plan_seti_bits(2, sticky_b[i]);
      plan_seti_bits(3, sticky_c[i]);
      plan_madd(4, 1, 2, 3);
      plan_store(4, 1260 + i);
    end
    plan_flush();

    // Near-path MADDs that cancel a varying number of leading bits
    for (i = 0; i < 96; i = i + 1) begin
      a = random_value();
      plan_seti_bits(1, a);
      plan_seti_bits(2, x_values[12 + i]);
      plan_seti_bits(3, cancelling_addend(a, x_values[12 + i]));
      plan_madd(4, 1, 2, 3);
      plan_store(4, 1400 + i);
      if (i % 16 == 15) plan_flush();
    end

    // Rows of special values
    forced_begin();
    for (l = 0; l < L; l = l + 1) begin
      line = 1300;
      // tiny products flush to -0: one gives +0, two give -0
      forced_row(l, line++, 1, base);
      set_pair(l, base, 7, 32'h8080_0000);
      forced_row(l, line++, 2, base);
      set_pair(l, base, 7, 32'h8080_0000);
      set_pair(l, base + 1, 8, 32'h0080_0000);
      // inf in one partial sum and -inf in the other
      forced_row(l, line++, 2, base);
      set_pair(l, base, 0, 32'h3F80_0000);
      set_pair(l, base + 1, 1, 32'h3F80_0000);
      // NaN value, then subnormal value, then overflow
      forced_row(l, line++, 3, base);
      set_pair(l, base, 9, 32'h7FA0_0001);
      set_pair(l, base + 1, 9, random_value());
      set_pair(l, base + 2, 9, random_value());
      forced_row(l, line++, 2, base);
      set_pair(l, base, 6, 32'h0000_0001);
      set_pair(l, base + 1, 3, 32'h3F80_0000);
      forced_row(l, line++, 4, base);
      set_pair(l, base, 6, 32'h7F7F_FFFF);
      set_pair(l, base + 1, 6, 32'h4000_0000);
      set_pair(l, base + 2, 6, 32'hFF7F_FFFF);
      set_pair(l, base + 3, 9, 32'h3F80_0000);
      // exact cancellation inside a partial sum, and between the two
      forced_row(l, line++, 3, base);
      set_pair(l, base, 9, 32'h4B80_0000);
      set_pair(l, base + 1, 9, 32'h3F80_0000);
      set_pair(l, base + 2, 10, 32'h4B80_0000);
      forced_row(l, line++, 2, base);
      set_pair(l, base, 9, x_values[200 + l]);
      set_pair(l, base + 1, 9, x_values[200 + l] ^ 32'h8000_0000);
      forced_row(l, line++, 4, base);
      set_pair(l, base, 9, 32'h3F80_0000);
      set_pair(l, base + 1, 9, 32'hBF80_0000);
      set_pair(l, base + 2, 12, x_values[220 + l]);
      set_pair(l, base + 3, 12, x_values[220 + l] ^ 32'h8000_0000);
      // a random mix of specials
      for (row = 0; row < 6; row = row + 1) begin
        n = pick(1, 8);
        forced_row(l, line++, n, base);
        for (i = 0; i < n; i = i + 1) begin
          if ($urandom % 3 == 0) set_pair(l, base + i, pick(0, 11), $urandom % 2 ? SPECIALS[pick(0, 11)] : random_value());
        end
      end
    end
    forced_send(0);
    plan_flush();

    // Accumulated near-path sums, each product against a partial sum that
    // cancels it
    forced_begin();
    for (l = 0; l < L; l = l + 1) begin
      for (row = 0; row < 20; row = row + 1) begin
        forced_row(l, 1600 + row, 6, base);
        for (half = 0; half < 2; half = half + 1) begin
          column = pick(12, 199);
          a = random_value();
          c = cancelling_addend(a, x_values[column]);
          sum = model.fp_fma(a, x_values[column], c);
          set_pair(l, base + half, 9, c);
          set_pair(l, base + 2 + half, column, a);
          set_pair(l, base + 4 + half, 9, cancelling_addend(sum, 32'h3F80_0000));
        end
      end
      for (row = 0; row < 4; row = row + 1) begin
        forced_row(l, 1620 + row, 3, base);
        column = 240 + (l + 5 * row) % 16;
        set_pair(l, base, 9, sticky_c[column - 240]);
        set_pair(l, base + 2, column, sticky_a[column - 240]);
      end
    end
    forced_send(1);

    // A block of one row, then random rows with zero counts and padding
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      counts[l][0] = pick(1, 20);
      lines[l][0] = 1700;
    end
    plan_block(0, 1, counts, lines, 0, 0);
    random_block(20, 12, 1720);
    plan_block(1, block_rows, counts, lines, 0, 0);
    plan_flush();
  endtask

  // Dense blocks on both banks for activity
  task automatic plan_workload();
    integer i;
    integer b;
    integer l;
    integer j;
    fp_values = 1;
    for (i = 0; i < 256; i = i + 1) x_values[i] = random_value();
    plan_load_x();
    for (b = 0; b < 6; b = b + 1) begin
      packed_block(2000 + 40 * b);
      plan_block(b % 2, block_rows, counts, lines, 0, 0);
    end
    plan_flush();

    // Padding across a block boundary. Both blocks' counts are written before
    // the first COMPUTE is sent, and the first block's padding lies beyond
    // the three counts that a lane reads ahead, so the padding that ends the
    // first block and opens the second is one run in each lane, which the
    // first block must split.
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 6; j = j + 1) begin
        counts[l][j] = j < 3 + l % 3 ? 1 + $urandom % 24 : 257 + $urandom % 255;
        lines[l][j] = 2400 + j;
      end
    end
    plan_block(0, 6, counts, lines, 0, 0);
    held_op = plan_op.size() - 1;
    clear_block();
    for (l = 0; l < L; l = l + 1) begin
      for (j = 0; j < 3; j = j + 1) begin
        counts[l][j] = j <= l % 2 ? 257 + $urandom % 255 : 1 + $urandom % 24;
        lines[l][j] = 2410 + j;
      end
    end
    plan_block(1, 3, counts, lines, 0, 1);
    plan_op_barrier[held_op] = plan_op_barrier[held_op + 1];
    plan_flush();
  endtask



  initial begin
    integer l;
    integer j;
    integer b;
    integer i;
    integer timeout;
    integer first_retire;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    for (l = 0; l < L; l = l + 1) begin
      count_space[l] = 64;
      count_buffer_credit[l] = 4;
      bank_released[l][0] = 1;
      bank_released[l][1] = 1;
      requests_seen[l] = 0;
      grants_seen[l] = 0;
      words_checked[l] = 0;
      max_outstanding[l] = 0;
      retired[l] = 0;
      rows_seen[l] = 0;
      entries_planned[l] = 0;
      rows_planned[l] = 0;
      frees_seen[l] = 0;
      releases_seen[l][0] = 0;
      releases_seen[l][1] = 0;
      grant_budget[l] = -1;
    end
    for (i = 0; i < 8; i = i + 1) begin
      slot_valid[i] = 0;
      slot_evicting[i] = 0;
      slot_last_grant[i] = -10;
      slot_free_at[i] = 0;
    end

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if (test_name == "mixed") plan_mixed();
    else if (test_name == "fp") plan_fp();
    else if (test_name == "workload") plan_workload();
    else fail({"unknown test ", test_name});

    // ----------------------------------------------------------------------
    // Run
    // ----------------------------------------------------------------------

    repeat (5) next_cycle();
    rst_n <= 1'b1;
    fork
      run_fill();
    join_none
    if (test_name == "mixed") begin
      fork
        zero_row_steps();
      join_none
    end

    timeout = 0;
    while ((ops_sent < plan_op.size() || flushes_done < flush_results[0].size() || op_busy)
           && timeout < 200000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    repeat (10) @(posedge clk);

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    if (timeout >= 200000) fail("timeout");
    for (l = 0; l < L; l = l + 1) begin
      if (words_checked[l] != expect_line[l].size()) begin
        fail($sformatf("lane %0d: %0d words evicted, %0d expected", l, words_checked[l], expect_line[l].size()));
      end
      if (retired[l] != entries_planned[l]) begin
        fail($sformatf("lane %0d: %0d entries retired, %0d planned", l, retired[l], entries_planned[l]));
      end
      if (test_name == "mixed" && max_outstanding[l] != REQUEST_LIMIT) begin
        fail($sformatf("lane %0d: at most %0d requests in flight", l, max_outstanding[l]));
      end
      if (rows_seen[l] != rows_planned[l]) begin
        fail($sformatf("lane %0d: %0d row results, %0d planned", l, rows_seen[l], rows_planned[l]));
      end
      if (test_name == "mixed") check_spans(l);
    end
    if (test_name == "mixed" && conflict_evictions == 0) fail("no eviction for an already valid word");
    if (op_busy !== 1'b0 || wb_flush_idle !== {L{1'b0}} || fill_x_wait !== {L{1'b0}}) fail("partition not idle at the end");

    if (test_name == "mixed" && zero_steps_done != zero_steps + 1) begin
      fail($sformatf("%0d of %0d zero-count row steps run", zero_steps_done, zero_steps + 1));
    end

    $display("lane_group bench %s seed %0d: %0d words, %0d evictions (%0d for valid words), %0d flushes, %0d cycles",
             test_name, seed, words_checked[0] + words_checked[1] + words_checked[2] + words_checked[3],
             evictions, conflict_evictions, flushes_done, cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // ============================================================================
  // Zero-count rows against a full result queue
  // ============================================================================

  // A zero-count row waits for a free result slot like a row with entries.
  // With grants held, the lane must stop after the sixteen one-entry rows.
  // The first single grant then passes the seventeenth alone, and each later
  // one exactly one zero-count row and the one-entry row behind it. The
  // block's bank is released only by its last row, a zero-count row. In
  // revision B a zero-count row sends a result, so each grant passes one row.
  integer zero_steps_done = 0;
  integer zero_steps = model.REVISION_B ? 16 : 9;

  task automatic check_frees(input integer base[L], input integer expected, input integer limit,
                             input string what);
    integer l;
    integer waited;
    bit reached;
    waited = 0;
    reached = 0;
    while (!reached && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
      reached = 1;
      for (l = 0; l < L; l = l + 1) reached = reached && frees_seen[l] - base[l] >= expected;
    end
    repeat (20) @(posedge clk);
    for (l = 0; l < L; l = l + 1) begin
      if (frees_seen[l] - base[l] != expected) begin
        fail($sformatf("lane %0d: %0d counts consumed after %s, expected %0d", l,
                       frees_seen[l] - base[l], what, expected));
      end
    end
  endtask

  task automatic zero_row_steps();
    integer l;
    integer step;
    integer base[L];
    integer released[L];
    wait (hold_started);
    for (l = 0; l < L; l = l + 1) begin
      base[l] = frees_seen[l];
      released[l] = releases_seen[l][0];
    end
    check_frees(base, 16, 4000, "sixteen one-entry rows with grants held");
    zero_steps_done = 1;
    for (step = 1; step <= zero_steps; step = step + 1) begin
      for (l = 0; l < L; l = l + 1) begin
        if (releases_seen[l][0] != released[l]) fail($sformatf("lane %0d released bank 0 before its last row", l));
        grant_budget[l] = 1;
      end
      if (model.REVISION_B) begin
        check_frees(base, 16 + step, 200, $sformatf("grant %0d", step));
      end else begin
        check_frees(base, step < 9 ? 15 + 2 * step : 32, 200, $sformatf("grant %0d", step));
      end
      zero_steps_done = zero_steps_done + 1;
    end
    for (l = 0; l < L; l = l + 1) begin
      if (releases_seen[l][0] != released[l] + 1) fail($sformatf("lane %0d did not release bank 0 after its last row", l));
      grant_budget[l] = -1;
    end
  endtask

  task automatic check_spans(input integer lane);
    integer start;
    integer i;
    integer first;
    integer cycles;
    integer entries;
    integer stretch;
    integer count;
    integer previous;
    integer exposed;
    integer exposed_open;
    integer measured;
    // Sixteen one-entry rows
    start = span_start[lane];
    if (retire_cycle[lane][start + 15] - retire_cycle[lane][start] != 15) begin
      fail($sformatf("lane %0d: sixteen one-entry rows took %0d cycles", lane,
                     retire_cycle[lane][start + 15] - retire_cycle[lane][start] + 1));
    end
    // Two long-row blocks back to back
    first = -1;
    cycles = 0;
    entries = 0;
    stretch = 0;
    previous = 0;
    exposed = 0;
    exposed_open = 0;
    // A zero count costs one cycle. A padding run behind a row of at least
    // five entries costs none, because the row hides the run's read of the
    // count RAM, and any other run costs at most one.
    for (i = 16; i < span_counts[lane].size(); i = i + 1) begin
      count = span_counts[lane][i];
      if (count >= 1 && count <= 256) begin
        if (first < 0) first = cycles;
        cycles = cycles + count;
        stretch = cycles - first;
        entries = entries + count;
        exposed = exposed + exposed_open;
        exposed_open = 0;
      end else if (count == 0) begin
        cycles = cycles + 1;
      end else if (previous < 5) begin
        exposed_open = exposed_open + 1;
      end
      previous = count;
    end
    start = span_start[lane] + 16;
    measured = retire_cycle[lane][start + entries - 1] - retire_cycle[lane][start] + 1;
    if (measured < stretch || measured > stretch + exposed) begin
      fail($sformatf("lane %0d: %0d entries over %0d cycles, expected %0d to %0d", lane, entries,
                     measured, stretch, stretch + exposed));
    end
  endtask

endmodule
