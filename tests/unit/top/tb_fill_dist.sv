// ============================================================================
// tb_fill_dist.sv : fill distribution against a behavioural lane model
// ============================================================================

`timescale 1ns / 1ps

module tb_fill_dist;

    localparam LANES     = 16;
    localparam MAX_ANN   = 64;
    localparam MAX_BEATS = 8192;

    localparam [1:0] KIND_X     = 2'd1;
    localparam [1:0] KIND_COUNT = 2'd2;
    localparam [1:0] KIND_PAIR  = 2'd3;

    // ========================================================================
    // Clock, reset and DUT
    // ========================================================================
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg          fill_tvalid = 1'b0;
    wire         fill_tready;
    reg  [511:0] fill_tdata  = 512'd0;
    reg          fill_tlast  = 1'b0;

    reg          ann_valid = 1'b0;
    reg  [1:0]   ann_kind  = 2'd0;
    reg          ann_bank  = 1'b0;
    reg  [8:0]   ann_last  = 9'd0;
    wire [3:0]   ann_free;

    wire [3:0]          pair_valid;
    wire                pair_bank;
    wire [7:0]          pair_addr;
    wire [511:0]        pair_data;
    wire                count_valid;
    wire [28*LANES-1:0] count_data;
    wire                x_valid;
    wire [7:0]          x_addr;
    wire [31:0]         x_data;
    wire                x_done;
    wire [1:0]          bank_done;

    reg  [LANES-1:0]    x_wait       = '0;
    reg  [2*LANES-1:0]  bank_release = '0;
    reg  [LANES-1:0]    count_credit = '0;
    reg  [LANES-1:0]    count_free   = '0;

    wire fill_err;
    wire fill_stall;
    wire busy;

    fill_dist dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .fill_tvalid  (fill_tvalid),
        .fill_tready  (fill_tready),
        .fill_tdata   (fill_tdata),
        .fill_tlast   (fill_tlast),
        .ann_valid    (ann_valid),
        .ann_kind     (ann_kind),
        .ann_bank     (ann_bank),
        .ann_last     (ann_last),
        .ann_free     (ann_free),
        .pair_valid   (pair_valid),
        .pair_bank    (pair_bank),
        .pair_addr    (pair_addr),
        .pair_data    (pair_data),
        .count_valid  (count_valid),
        .count_data   (count_data),
        .x_valid      (x_valid),
        .x_addr       (x_addr),
        .x_data       (x_data),
        .x_done       (x_done),
        .bank_done    (bank_done),
        .x_wait       (x_wait),
        .bank_release (bank_release),
        .count_credit (count_credit),
        .count_free   (count_free),
        .fill_err     (fill_err),
        .fill_stall   (fill_stall),
        .busy         (busy)
    );

    // ========================================================================
    // Stimulus table
    // ========================================================================
    int          ann_count = 0;
    reg  [1:0]   table_kind [MAX_ANN];
    reg          table_bank [MAX_ANN];
    int          table_len  [MAX_ANN];
    int          table_sent [MAX_ANN];
    int          table_base [MAX_ANN];
    reg  [511:0] beat_mem   [MAX_BEATS];
    int          beat_total = 0;
    int          errors_expected = 0;

    int          failures = 0;
    int          cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic [511:0] random_beat();
        reg [511:0] value;
        for (int i = 0; i < 16; i++)
            value[32*i +: 32] = $urandom;
        return value;
    endfunction

    // sent < len is an early fill_tlast, sent > len a missing one
    task automatic add_ann(input [1:0] kind, input bank, input int len, input int sent);
        table_kind[ann_count] = kind;
        table_bank[ann_count] = bank;
        table_len[ann_count]  = len;
        table_sent[ann_count] = sent;
        table_base[ann_count] = beat_total;
        for (int j = 0; j < sent; j++)
            beat_mem[beat_total + j] = random_beat();
        beat_total = beat_total + sent;
        if (sent != len)
            errors_expected++;
        ann_count++;
    endtask

    function automatic [511:0] expected_beat(input int n, input int j);
        reg [511:0] value;
        if (j < table_sent[n])
            value = beat_mem[table_base[n] + j];
        else if (table_kind[n] == KIND_COUNT)
            value = {16{32'h0000_01FF}};
        else
            value = 512'd0;
        return value;
    endfunction

    function automatic [8:0] last_index(input int n);
        return table_len[n] - 1;
    endfunction

    // ========================================================================
    // Announcement driver
    // ========================================================================
    int ann_pushed = 0;
    int x_pushed   = 0;

    task automatic drive_anns(input int gap_max);
        while (ann_pushed < ann_count) begin
            @(negedge clk);
            if (ann_free != 4'd0 && ($urandom % (gap_max + 1)) == 0) begin
                ann_valid = 1'b1;
                ann_kind  = table_kind[ann_pushed];
                ann_bank  = table_bank[ann_pushed];
                ann_last  = last_index(ann_pushed);
                if (table_kind[ann_pushed] == KIND_X)
                    x_pushed++;
                ann_pushed++;
            end else begin
                ann_valid = 1'b0;
            end
        end
        @(negedge clk);
        ann_valid = 1'b0;
    endtask

    // ========================================================================
    // Beat driver
    // ========================================================================
    int beats_sent = 0;
    int ann_driven = 0;
    int take_cycle [MAX_BEATS];

    always @(posedge clk) begin
        if (fill_tvalid && fill_tready) begin
            take_cycle[beats_sent] <= cycle;
            beats_sent <= beats_sent + 1;
        end
    end

    task automatic drive_beats(input int gap_max);
        int index;
        int target;
        @(negedge clk);
        for (int n = ann_driven; n < ann_count; n++) begin
            ann_driven++;
            for (int j = 0; j < table_sent[n]; j++) begin
                index = table_base[n] + j;
                while (gap_max != 0 && ($urandom % (gap_max + 1)) != 0) begin
                    fill_tvalid = 1'b0;
                    fill_tdata  = random_beat();
                    @(negedge clk);
                end
                fill_tvalid = 1'b1;
                fill_tdata  = beat_mem[index];
                fill_tlast  = (j == table_sent[n] - 1);
                target      = index + 1;
                do
                    @(negedge clk);
                while (beats_sent < target);
            end
        end
        fill_tvalid = 1'b0;
        fill_tlast  = 1'b0;
    endtask

    // ========================================================================
    // Lane model
    // ========================================================================
    int release_delay_max = 20;
    int x_delay_max       = 10;
    int drain_percent     = 50;
    int consume_percent   = 30;

    reg [63:0] bank_mem   [LANES][2][256];
    reg        bank_full  [LANES][2];
    int        release_in [LANES][2];
    int        buffer_used [LANES];
    int        queue_used  [LANES];
    reg [27:0] count_log  [LANES][$];
    reg [31:0] x_ram      [256];
    reg        in_load_x  [LANES];
    int        x_raise_in [LANES];
    int        x_drop_in  [LANES];
    int        x_served   [LANES];

    int pair_checked  = 0;
    int x_checked     = 0;
    int errors_seen   = 0;
    int pair_ann_seen [2];
    int x_ann_seen    = 0;

    function automatic int next_ann_of(input [1:0] kind, input bank, input int skip);
        int found = 0;
        for (int n = 0; n < ann_count; n++) begin
            if (table_kind[n] == kind && (kind != KIND_PAIR || table_bank[n] == bank)) begin
                if (found == skip)
                    return n;
                found++;
            end
        end
        return -1;
    endfunction

    initial begin
        for (int k = 0; k < LANES; k++) begin
            bank_full[k][0]  = 1'b0;
            bank_full[k][1]  = 1'b0;
            release_in[k][0] = -1;
            release_in[k][1] = -1;
            buffer_used[k]   = 0;
            queue_used[k]    = 0;
            in_load_x[k]     = 1'b0;
            x_raise_in[k]    = -1;
            x_drop_in[k]     = -1;
            x_served[k]      = 0;
        end
        pair_ann_seen[0] = 0;
        pair_ann_seen[1] = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            // Pair writes
            for (int g = 0; g < 4; g++) begin
                if (pair_valid[g]) begin
                    for (int l = 0; l < 4; l++) begin
                        int k;
                        k = 4 * g + l;
                        if (bank_full[k][pair_bank]) begin
                            $error("lane %0d: pair write into full bank %0d at %0d", k, pair_bank, pair_addr);
                            failures++;
                        end
                        bank_mem[k][pair_bank][pair_addr] = pair_data[256 * (g % 2) + 64 * l +: 64];
                    end
                end
            end

            // Bank complete: check against the announcement
            for (int b = 0; b < 2; b++) begin
                if (bank_done[b]) begin
                    int n;
                    n = next_ann_of(KIND_PAIR, b[0], pair_ann_seen[b]);
                    pair_ann_seen[b]++;
                    if (n < 0) begin
                        $error("bank_done[%0d] without an announcement", b);
                        failures++;
                    end else begin
                        for (int i = 0; i < table_len[n] / 2; i++) begin
                            for (int k = 0; k < LANES; k++) begin
                                reg [511:0] beat;
                                beat = expected_beat(n, 2 * i + k / 8);
                                if (bank_mem[k][b][i] !== beat[64 * (k % 8) +: 64]) begin
                                    $error("lane %0d bank %0d entry %0d: %h, expected %h (announcement %0d)",
                                           k, b, i, bank_mem[k][b][i], beat[64 * (k % 8) +: 64], n);
                                    failures++;
                                end
                            end
                        end
                        pair_checked++;
                    end
                    for (int k = 0; k < LANES; k++) begin
                        bank_full[k][b]  = 1'b1;
                        release_in[k][b] = $urandom % (release_delay_max + 1);
                    end
                end
            end

            // Bank release
            bank_release <= '0;
            for (int k = 0; k < LANES; k++) begin
                for (int b = 0; b < 2; b++) begin
                    if (release_in[k][b] == 0) begin
                        bank_full[k][b]          = 1'b0;
                        bank_release[2 * k + b] <= 1'b1;
                        release_in[k][b]         = -1;
                    end else if (release_in[k][b] > 0) begin
                        release_in[k][b]--;
                    end
                end
            end

            // Count writes, small buffer and queue
            count_credit <= '0;
            count_free   <= '0;
            for (int k = 0; k < LANES; k++) begin
                if (buffer_used[k] > 0 && queue_used[k] < 64 && ($urandom % 100) < drain_percent) begin
                    buffer_used[k]--;
                    queue_used[k]++;
                    count_credit[k] <= 1'b1;
                end
                if (queue_used[k] > 0 && ($urandom % 100) < consume_percent) begin
                    queue_used[k]--;
                    count_free[k] <= 1'b1;
                end
                if (count_valid) begin
                    count_log[k].push_back(count_data[28 * k +: 28]);
                    buffer_used[k]++;
                    if (buffer_used[k] > 4) begin
                        $error("lane %0d: count buffer overflow", k);
                        failures++;
                    end
                    if (buffer_used[k] + queue_used[k] > 64) begin
                        $error("lane %0d: count queue overflow", k);
                        failures++;
                    end
                end
            end

            // x writes
            if (x_valid) begin
                for (int k = 0; k < LANES; k++) begin
                    if (!in_load_x[k]) begin
                        $error("lane %0d: x write at %0d outside LOAD_X", k, x_addr);
                        failures++;
                    end
                end
                x_ram[x_addr] = x_data;
            end

            if (x_done) begin
                int n;
                n = next_ann_of(KIND_X, 1'b0, x_ann_seen);
                x_ann_seen++;
                for (int i = 0; i < 256; i++) begin
                    reg [511:0] beat;
                    beat = expected_beat(n, i / 16);
                    if (x_ram[i] !== beat[32 * (i % 16) +: 32]) begin
                        $error("x element %0d: %h, expected %h (announcement %0d)", i, x_ram[i], beat[32 * (i % 16) +: 32], n);
                        failures++;
                    end
                end
                x_checked++;
            end

            // LOAD_X waits: the level falls two cycles after x_done arrives
            for (int k = 0; k < LANES; k++) begin
                if (x_done) begin
                    in_load_x[k] = 1'b0;
                    x_served[k]++;
                    x_drop_in[k] = 2;
                end
                if (x_drop_in[k] == 0) begin
                    x_wait[k]   <= 1'b0;
                    x_drop_in[k] = -1;
                end else if (x_drop_in[k] > 0) begin
                    x_drop_in[k]--;
                end
                if (!in_load_x[k] && x_raise_in[k] < 0 && x_drop_in[k] < 0 && x_served[k] < x_pushed)
                    x_raise_in[k] = $urandom % (x_delay_max + 1);
                if (x_raise_in[k] == 0) begin
                    in_load_x[k]  = 1'b1;
                    x_wait[k]    <= 1'b1;
                    x_raise_in[k] = -1;
                end else if (x_raise_in[k] > 0) begin
                    x_raise_in[k]--;
                end
            end

            if (fill_err)
                errors_seen++;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    task automatic wait_idle();
        int quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            if (busy)
                quiet = 0;
            else
                quiet++;
        end
    endtask

    task automatic run(input int ann_gap, input int beat_gap);
        fork
            drive_anns(ann_gap);
            drive_beats(beat_gap);
        join
        wait_idle();
    endtask

    task automatic check_counts();
        int beat_index;
        for (int k = 0; k < LANES; k++) begin
            beat_index = 0;
            for (int n = 0; n < ann_count; n++) begin
                if (table_kind[n] == KIND_COUNT) begin
                    for (int j = 0; j < table_len[n]; j++) begin
                        reg [511:0] beat;
                        reg [27:0]  seen;
                        beat = expected_beat(n, j);
                        if (count_log[k].size() == 0) begin
                            $error("lane %0d: count %0d of announcement %0d missing", k, j, n);
                            failures++;
                        end else begin
                            seen = count_log[k].pop_front();
                            if (seen !== beat[32 * k +: 28]) begin
                                $error("lane %0d: count %0d of announcement %0d is %h, expected %h", k, j, n, seen, beat[32 * k +: 28]);
                                failures++;
                            end
                        end
                    end
                end
            end
            if (count_log[k].size() != 0) begin
                $error("lane %0d: %0d counts more than announced", k, count_log[k].size());
                failures++;
            end
        end
    endtask

    int pair_anns;
    int length;
    int x_anns;
    int first_beat;
    int stream_cycles;

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Throughput: four pair fills back to back, both banks free
        release_delay_max = 200;
        add_ann(KIND_PAIR, 1'b0, 32, 32);
        add_ann(KIND_PAIR, 1'b1, 32, 32);
        add_ann(KIND_COUNT, 1'b0, 2, 2);
        fork
            drive_anns(0);
            drive_beats(0);
        join
        first_beat    = take_cycle[0];
        stream_cycles = take_cycle[63] - first_beat + 1;
        $display("pair beats 0-63 accepted in %0d cycles", stream_cycles);
        if (stream_cycles != 64) begin
            $error("pair stream has bubbles: 64 beats in %0d cycles", stream_cycles);
            failures++;
        end
        wait_idle();

        // Random traffic with length errors
        release_delay_max = 30;
        x_delay_max       = 12;
        add_ann(KIND_X, 1'b0, 16, 16);
        add_ann(KIND_COUNT, 1'b0, 5, 5);
        add_ann(KIND_PAIR, 1'b0, 40, 40);
        add_ann(KIND_PAIR, 1'b1, 12, 7);
        add_ann(KIND_COUNT, 1'b0, 8, 3);
        add_ann(KIND_X, 1'b0, 16, 16);
        add_ann(KIND_X, 1'b0, 16, 9);
        add_ann(KIND_PAIR, 1'b0, 6, 9);
        add_ann(KIND_COUNT, 1'b0, 32, 32);
        add_ann(KIND_PAIR, 1'b1, 512, 512);
        add_ann(KIND_COUNT, 1'b0, 4, 6);
        add_ann(KIND_X, 1'b0, 16, 18);
        add_ann(KIND_PAIR, 1'b0, 2, 1);
        add_ann(KIND_PAIR, 1'b1, 2, 2);
        for (int n = 0; n < 16; n++) begin
            case ($urandom % 3)
                0: length = 1 + $urandom % 32;
                1: length = 2 * (1 + $urandom % 24);
                default: length = 16;
            endcase
            case (length == 16 ? 2 : (length % 2 == 0 && $urandom % 2 == 1) ? 1 : 0)
                0: add_ann(KIND_COUNT, 1'b0, length, length);
                1: add_ann(KIND_PAIR, n[0], length, length);
                default: add_ann(KIND_X, 1'b0, 16, 16);
            endcase
        end
        run(3, 2);

        // Back-to-back beats and announcements with slow lanes
        drain_percent     = 10;
        consume_percent   = 5;
        release_delay_max = 80;
        x_delay_max       = 0;
        add_ann(KIND_COUNT, 1'b0, 32, 32);
        add_ann(KIND_X, 1'b0, 16, 16);
        add_ann(KIND_X, 1'b0, 16, 16);
        add_ann(KIND_PAIR, 1'b0, 64, 64);
        add_ann(KIND_PAIR, 1'b0, 16, 16);
        add_ann(KIND_COUNT, 1'b0, 32, 1);
        add_ann(KIND_PAIR, 1'b1, 8, 8);
        run(0, 0);
        repeat (2000) @(posedge clk);

        // Results
        pair_anns = 0;
        x_anns    = 0;
        for (int n = 0; n < ann_count; n++) begin
            if (table_kind[n] == KIND_PAIR)
                pair_anns++;
            if (table_kind[n] == KIND_X)
                x_anns++;
        end
        check_counts();
        if (pair_checked != pair_anns) begin
            $error("%0d pair fills completed, %0d announced", pair_checked, pair_anns);
            failures++;
        end
        if (x_checked != x_anns) begin
            $error("%0d x fills completed, %0d announced", x_checked, x_anns);
            failures++;
        end
        if (errors_seen != errors_expected) begin
            $error("%0d FILL_ERR pulses, %0d expected", errors_seen, errors_expected);
            failures++;
        end
        if (beats_sent != beat_total) begin
            $error("%0d beats accepted, %0d sent", beats_sent, beat_total);
            failures++;
        end
        $display("%0d announcements, %0d beats, %0d pair fills, %0d x fills, %0d length errors, %0d cycles",
                 ann_count, beat_total, pair_checked, x_checked, errors_seen, cycle);
        if (failures == 0)
            $display("TB_FILL_DIST PASS");
        else
            $fatal(1, "TB_FILL_DIST FAIL: %0d failures", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $fatal(1, "TB_FILL_DIST FAIL: watchdog at cycle %0d (%0d of %0d beats)", cycle, beats_sent, beat_total);
    end

endmodule
