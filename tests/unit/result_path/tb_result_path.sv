// ============================================================================
// tb_result_path.sv : unit testbench of the write buffer and drain
// ============================================================================

`timescale 1ns/1ps

module tb_result_path;

    parameter REQ_DEPTH         = 4;
    parameter CREDITS           = REQ_DEPTH;
    parameter MIN_RATE_PERMILLE = 790;

    localparam LANES      = 16;
    localparam LW         = 19;
    localparam MAXRES     = 4096;
    localparam MAXFLUSH   = 16;
    localparam LINE_SPACE = 4096;
    localparam TIMEOUT    = 400000;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = !clk;

    reg  [LANES-1:0]    req_valid;
    reg  [LANES*LW-1:0] req_line;
    wire [LANES-1:0]    grant_valid;
    wire [LANES*3-1:0]  grant_slot;
    wire                evict_valid;
    wire [2:0]          evict_slot;
    reg  [32*LANES-1:0] evict_data;
    reg  [LANES-1:0]    flush_idle;
    wire                flush_done;
    wire                res_tvalid;
    reg                 res_tready;
    wire [511:0]        res_tdata;
    wire [63:0]         res_tkeep;
    wire [18:0]         res_tuser;
    wire                res_tlast;
    wire                evt_partial;
    wire                evt_drained;
    wire                busy;

    result_path #(
        .REQ_DEPTH (REQ_DEPTH)
    ) u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .req_valid   (req_valid),
        .req_line    (req_line),
        .grant_valid (grant_valid),
        .grant_slot  (grant_slot),
        .evict_valid (evict_valid),
        .evict_slot  (evict_slot),
        .evict_data  (evict_data),
        .flush_idle  (flush_idle),
        .flush_done  (flush_done),
        .res_tvalid  (res_tvalid),
        .res_tready  (res_tready),
        .res_tdata   (res_tdata),
        .res_tkeep   (res_tkeep),
        .res_tuser   (res_tuser),
        .res_tlast   (res_tlast),
        .evt_partial (evt_partial),
        .evt_drained (evt_drained),
        .busy        (busy)
    );

    // ------------------------------------------------------------------------
    // Result streams, one per lane
    // ------------------------------------------------------------------------

    int r_line  [LANES][MAXRES];
    int r_prev  [LANES][MAXRES];
    int r_epoch [LANES][MAXRES];
    int r_count [LANES];
    int f_pos   [LANES][MAXFLUSH];
    int f_count;
    int last_of [LINE_SPACE];

    // ------------------------------------------------------------------------
    // Lane model
    // ------------------------------------------------------------------------

    int         send_ptr  [LANES];
    int         grant_ptr [LANES];
    int         flush_ptr [LANES];
    int         start_cycle [LANES];
    reg [31:0]  word       [LANES][8];
    bit         word_valid [LANES][8];

    reg [LANES-1:0]   grant_valid_q;
    reg [LANES*3-1:0] grant_slot_q;
    reg               evict_valid_q;
    reg [2:0]         evict_slot_q;
    reg               flush_done_q;

    bit lanes_on;
    bit lock_step;
    int send_percent;
    int errors;
    int cycle;
    int first_request_cycle;

    function automatic bit at_flush(int k);
        return flush_ptr[k] < f_count && send_ptr[k] == f_pos[k][flush_ptr[k]];
    endfunction

    function automatic bit can_send(int k);
        return lanes_on
            && cycle >= start_cycle[k]
            && !at_flush(k)
            && send_ptr[k] < r_count[k]
            && send_ptr[k] - grant_ptr[k] < CREDITS;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Grant wait
    // ------------------------------------------------------------------------

    // Counted to grant_valid from the request at the port, or from the
    // lane's last grant if that is later, which adds the input and grant
    // registers to the 62 cycles of the specification. The count starts
    // again while res_tready is low, when the drain can fill.
    localparam GRANT_WAIT = 64;

    int wait_cycles [LANES];
    int wait_longest;

    always @(posedge clk) begin
        for (int k = 0; k < LANES; k++) begin
            if (!rst_n || grant_valid[k] || send_ptr[k] == grant_ptr[k] || !res_tready) begin
                wait_cycles[k] <= 0;
            end else begin
                wait_cycles[k] <= wait_cycles[k] + 1;
            end
            if (rst_n && wait_cycles[k] > wait_longest) begin
                wait_longest <= wait_cycles[k];
            end
            if (rst_n && wait_cycles[k] > GRANT_WAIT) begin
                $error("lane %0d waited %0d cycles for a grant", k, wait_cycles[k]);
                errors++;
            end
        end
    end

    // Longest wait of a request from its own arrival, which the count above
    // does not give for a request queued behind others of its lane. Cycles
    // in which the drain has no room are not counted.
    int room_cycles;
    int sent_room   [LANES][MAXRES];
    int arrival_ptr [LANES];
    int arrival_longest;

    always @(posedge clk) begin
        int wait_from_arrival;

        if (!rst_n) begin
            room_cycles <= 0;
        end else begin
            if (u_dut.drain_room) begin
                room_cycles <= room_cycles + 1;
            end
            for (int k = 0; k < LANES; k++) begin
                if (grant_valid[k] && arrival_ptr[k] < send_ptr[k]) begin
                    wait_from_arrival = room_cycles - sent_room[k][arrival_ptr[k]];
                    if (wait_from_arrival > arrival_longest) begin
                        arrival_longest = wait_from_arrival;
                    end
                    arrival_ptr[k]++;
                end
            end
        end
    end

    always @(posedge clk) begin
        bit [32*LANES-1:0] read_words;
        bit                all_ready;
        int                k;
        int                s;
        int                index;

        if (!rst_n) begin
            req_valid     <= '0;
            flush_idle    <= '0;
            grant_valid_q <= '0;
            evict_valid_q <= 1'b0;
            flush_done_q  <= 1'b0;
        end else begin
            grant_valid_q <= grant_valid;
            grant_slot_q  <= grant_slot;
            evict_valid_q <= evict_valid;
            evict_slot_q  <= evict_slot;
            flush_done_q  <= flush_done;

            // Eviction read before this cycle's grant writes
            for (k = 0; k < LANES; k++) begin
                read_words[32*k +: 32] = {$urandom};
                if (evict_valid_q) begin
                    if (word_valid[k][evict_slot_q]) begin
                        read_words[32*k +: 32] = word[k][evict_slot_q];
                    end
                    word_valid[k][evict_slot_q] = 1'b0;
                end
            end
            evict_data <= read_words;

            // Grants write the word of the oldest unanswered request
            for (k = 0; k < LANES; k++) begin
                if (grant_valid_q[k]) begin
                    s = grant_slot_q[3*k +: 3];
                    index = grant_ptr[k];
                    if (index >= send_ptr[k]) begin
                        $error("lane %0d: grant with no request outstanding", k);
                        errors++;
                    end
                    if (word_valid[k][s]) begin
                        $error("lane %0d: grant into valid word of line %0d", k, s);
                        errors++;
                    end
                    word[k][s] = {k[3:0], index[27:0]};
                    word_valid[k][s] = 1'b1;
                    grant_ptr[k] = index + 1;
                end
            end

            // FLUSH done releases every lane
            if (flush_done_q) begin
                for (k = 0; k < LANES; k++) begin
                    if (!at_flush(k) || grant_ptr[k] != send_ptr[k]) begin
                        $error("lane %0d: flush done while not idle at FLUSH", k);
                        errors++;
                    end
                    flush_ptr[k] = flush_ptr[k] + 1;
                end
            end

            // Requests
            all_ready = 1'b1;
            for (k = 0; k < LANES; k++) begin
                if (!can_send(k)) begin
                    all_ready = 1'b0;
                end
            end
            for (k = 0; k < LANES; k++) begin
                if (lock_step ? all_ready : (can_send(k) && $urandom_range(99) < send_percent)) begin
                    req_valid[k] <= 1'b1;
                    req_line[LW*k +: LW] <= r_line[k][send_ptr[k]][LW-1:0];
                    sent_room[k][send_ptr[k]] = room_cycles;
                    send_ptr[k] = send_ptr[k] + 1;
                    if (first_request_cycle < 0) begin
                        first_request_cycle = cycle;
                    end
                end else begin
                    req_valid[k] <= 1'b0;
                end
                flush_idle[k] <= lanes_on && at_flush(k) && grant_ptr[k] == send_ptr[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result port
    // ------------------------------------------------------------------------

    int ready_mode;
    int ready_percent;
    int ready_run;

    always @(posedge clk) begin
        case (ready_mode)
            0: res_tready <= 1'b1;
            1: res_tready <= $urandom_range(99) < ready_percent;
            default: begin
                // long stretches low, short ones high
                if (ready_run == 0) begin
                    res_tready <= !res_tready;
                    ready_run  <= res_tready ? $urandom_range(900, 300) : $urandom_range(60, 5);
                end else begin
                    ready_run <= ready_run - 1;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    bit seen    [LANES][MAXRES];
    int beat_of [LANES][MAXRES];
    int checked [LANES];
    int beats;
    int full_beats;
    int partial_beats;
    int empty_beats;
    int tlast_count;
    int partial_events;
    int drained_events;
    int flush_events;
    int seen_total;
    int full_beat_cycle [MAXRES];

    // Whether each FLUSH found lines, read where it starts
    bit           flush_found [MAXFLUSH];
    int           flush_starts;
    bit           flushing_q;

    always @(posedge clk) begin
        flushing_q <= u_dut.u_tag.flushing;
        if (rst_n && u_dut.u_tag.flushing && !flushing_q && flush_starts < MAXFLUSH) begin
            flush_found[flush_starts] = u_dut.u_tag.line_count != 0;
            flush_starts++;
        end
    end

    // The decision cycle's match with the line allocated one cycle earlier,
    // which the tag unit forms a cycle ahead
    bit         alloc_q;
    bit [LW-1:0] alloc_tag_q;

    always @(posedge clk) begin
        bit [LW-1:0] line;

        if (rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                line = u_dut.u_tag.decide_line[LW*k +: LW];
                if (u_dut.u_tag.decide_valid[k] && u_dut.u_tag.fresh[k] != (alloc_q && line == alloc_tag_q)) begin
                    $error("lane %0d: line %0d taken as %s the line allocated last cycle", k, line,
                           u_dut.u_tag.fresh[k] ? "equal to" : "different from");
                    errors++;
                end
            end
        end
        alloc_q     <= rst_n && u_dut.u_tag.alloc;
        alloc_tag_q <= u_dut.u_tag.alloc_tag;
    end

    // Every decision is of the lane's oldest request not yet granted, so a
    // request granted and then decided again is caught by its line
    int queue_granted [LANES];

    always @(posedge clk) begin
        bit [LW-1:0] line;
        int          index;

        if (rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                line  = u_dut.u_tag.decide_line[LW*k +: LW];
                index = queue_granted[k];
                if (u_dut.u_tag.decide_valid[k]) begin
                    if (index >= r_count[k]) begin
                        $error("lane %0d: line %0d decided after all %0d requests were granted", k, line, index);
                        errors++;
                    end else if (line != r_line[k][index][LW-1:0]) begin
                        $error("lane %0d: line %0d decided while request %0d for line %0d is the oldest",
                               k, line, index, r_line[k][index]);
                        errors++;
                    end
                end
                if (u_dut.u_tag.lane_grant[k]) begin
                    queue_granted[k] = index + 1;
                end
            end
        end
    end

    // Lines evicted outside FLUSH
    int evictions;

    always @(posedge clk) begin
        if (rst_n && u_dut.u_tag.evict && !u_dut.u_tag.flushing) begin
            evictions++;
        end
    end

    // The bad tag unit of tests/cases has no reservation and no turn, so the
    // checks that read them are left out of its build.
`ifndef NO_RESERVATION
    // A lane refused for want of a line in a cycle with an eviction must
    // hold the freed line's reservation, or share it with the lane that does
    bit             reserve_checked;
    bit [LANES-1:0] line_wanted;

    always @(posedge clk) begin
        bit [LANES-1:0] refused_short;

        if (!rst_n) begin
            line_wanted <= '0;
        end else begin
            if (reserve_checked && line_wanted != '0 && (u_dut.u_tag.reserve & line_wanted) == '0) begin
                $error("lanes %b refused for want of a line at an eviction, none holds the reservation",
                       line_wanted);
                errors++;
            end
            refused_short = u_dut.u_tag.short & ~u_dut.u_tag.lane_grant;
            line_wanted <= u_dut.u_tag.evict ? refused_short : '0;
        end
    end
`endif

    // Deepest the line buffers went
    int           most_used;

    always @(posedge clk) begin
        if (rst_n && u_dut.u_drain.used > most_used) begin
            most_used = u_dut.u_drain.used;
        end
    end

    bit           held;
    reg [511:0]   held_data;
    reg [63:0]    held_keep;
    reg [18:0]    held_user;
    reg           held_last;

    always @(posedge clk) begin
        bit [LANES-1:0] mask;
        bit [31:0]      value;
        int             w;
        int             index;
        int             prev;
        int             k;

        if (rst_n) begin
            if ($isunknown({grant_valid, evict_valid, flush_done, res_tvalid, evt_partial, evt_drained, busy})
                || (evict_valid && $isunknown(evict_slot))
                || (res_tvalid && $isunknown({res_tkeep, res_tuser, res_tlast}))) begin
                $error("control output unknown");
                errors++;
            end
            if (evt_partial) partial_events++;
            if (evt_drained) drained_events++;
            if (flush_done)  flush_events++;

            // AXI4-Stream: valid and data held until the transfer
            if (held) begin
                if (!res_tvalid || res_tdata !== held_data || res_tkeep !== held_keep
                    || res_tuser !== held_user || res_tlast !== held_last) begin
                    $error("result beat changed before its transfer");
                    errors++;
                end
            end
            held      = res_tvalid && !res_tready;
            held_data = res_tdata;
            held_keep = res_tkeep;
            held_user = res_tuser;
            held_last = res_tlast;

            if (res_tvalid && res_tready) begin
                beats++;
                for (w = 0; w < LANES; w++) begin
                    mask[w] = res_tkeep[4*w];
                    if (res_tkeep[4*w +: 4] != {4{mask[w]}}) begin
                        $error("beat %0d: keep of word %0d not uniform", beats, w);
                        errors++;
                    end
                end
                if (mask == '0) begin
                    empty_beats++;
                    if (!res_tlast || res_tuser != '0 || res_tdata != '0) begin
                        $error("beat %0d: empty beat must be last with zero user and data", beats);
                        errors++;
                    end
                end else if (mask == '1) begin
                    if (full_beats < MAXRES) full_beat_cycle[full_beats] = cycle;
                    full_beats++;
                end else begin
                    partial_beats++;
                end

                for (w = 0; w < LANES; w++) begin
                    if (mask[w]) begin
                        value = res_tdata[32*w +: 32];
                        index = value[27:0];
                        if (value[31:28] != w || index >= r_count[w]) begin
                            $error("beat %0d: word %0d holds %h, no such result", beats, w, value);
                            errors++;
                        end else if (seen[w][index]) begin
                            $error("beat %0d: lane %0d result %0d duplicated", beats, w, index);
                            errors++;
                        end else begin
                            if (r_line[w][index] != res_tuser) begin
                                $error("beat %0d: lane %0d result %0d for line %0d in line %0d",
                                       beats, w, index, r_line[w][index], res_tuser);
                                errors++;
                            end
                            prev = r_prev[w][index];
                            if (prev >= 0 && !seen[w][prev]) begin
                                $error("beat %0d: lane %0d result %0d overtook %0d of the same line",
                                       beats, w, index, prev);
                                errors++;
                            end
                            if (r_epoch[w][index] != tlast_count) begin
                                $error("beat %0d: lane %0d result %0d left in FLUSH packet %0d, belongs to %0d",
                                       beats, w, index, tlast_count, r_epoch[w][index]);
                                errors++;
                            end
                            seen[w][index] = 1'b1;
                            beat_of[w][index] = beats;
                            seen_total++;
                        end
                    end
                end

                if (res_tlast) begin
                    if (tlast_count < flush_starts && flush_found[tlast_count] != (mask != '0)) begin
                        $error("beat %0d: FLUSH %0d %s lines but its last beat is %s", beats, tlast_count,
                               flush_found[tlast_count] ? "found" : "found no",
                               mask != '0 ? "a line" : "empty");
                        errors++;
                    end
                    if (tlast_count >= f_count) begin
                        $error("beat %0d: res_tlast with no FLUSH", beats);
                        errors++;
                    end else begin
                        for (k = 0; k < LANES; k++) begin
                            while (checked[k] < f_pos[k][tlast_count]) begin
                                if (!seen[k][checked[k]]) begin
                                    $error("FLUSH %0d ended without lane %0d result %0d", tlast_count, k, checked[k]);
                                    errors++;
                                end
                                checked[k]++;
                            end
                        end
                    end
                    tlast_count++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream generation
    // ------------------------------------------------------------------------

    task automatic clear_streams();
        for (int k = 0; k < LANES; k++) begin
            r_count[k]       = 0;
            send_ptr[k]      = 0;
            grant_ptr[k]     = 0;
            flush_ptr[k]     = 0;
            checked[k]       = 0;
            queue_granted[k] = 0;
            start_cycle[k]   = 0;
            arrival_ptr[k]   = 0;
            for (int i = 0; i < MAXRES; i++) begin
                seen[k][i] = 1'b0;
            end
        end
        f_count             = 0;
        flush_starts        = 0;
        most_used           = 0;
        beats               = 0;
        full_beats          = 0;
        partial_beats       = 0;
        empty_beats         = 0;
        tlast_count         = 0;
        partial_events      = 0;
        drained_events      = 0;
        flush_events        = 0;
        seen_total          = 0;
        evictions           = 0;
`ifndef NO_RESERVATION
        reserve_checked     = 1'b0;
`endif
        arrival_longest     = 0;
        first_request_cycle = -1;
    endtask

    // Previous result of the same lane and line, and the FLUSH packet of each
    task automatic index_streams();
        for (int k = 0; k < LANES; k++) begin
            int epoch;
            for (int l = 0; l < LINE_SPACE; l++) begin
                last_of[l] = -1;
            end
            epoch = 0;
            for (int i = 0; i < r_count[k]; i++) begin
                while (epoch < f_count && f_pos[k][epoch] <= i) begin
                    epoch++;
                end
                r_epoch[k][i] = epoch;
                r_prev[k][i]  = last_of[r_line[k][i]];
                last_of[r_line[k][i]] = i;
            end
        end
    endtask

    // Random lines in a sliding window, with repeats of the lane's last line
    task automatic make_random(int count, int window, int repeat_percent, int flushes);
        for (int k = 0; k < LANES; k++) begin
            int base;
            base = 0;
            for (int i = 0; i < count; i++) begin
                if ($urandom_range(7) == 0 && base < LINE_SPACE - window - 1) begin
                    base++;
                end
                if (i > 0 && $urandom_range(99) < repeat_percent) begin
                    r_line[k][i] = r_line[k][i-1];
                end else begin
                    r_line[k][i] = base + $urandom_range(window - 1);
                end
            end
            r_count[k] = count;
            for (int f = 0; f < flushes - 1; f++) begin
                f_pos[k][f] = $urandom_range(count);
            end
            f_pos[k][flushes-1] = count;
            for (int a = 0; a < flushes; a++) begin
                for (int b = a + 1; b < flushes; b++) begin
                    if (f_pos[k][b] < f_pos[k][a]) begin
                        int t;
                        t = f_pos[k][a];
                        f_pos[k][a] = f_pos[k][b];
                        f_pos[k][b] = t;
                    end
                end
            end
        end
        f_count = flushes;
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    task automatic run_streams(string name);
        int start;
        int total;
        int idle_cycles;
        index_streams();
        total = 0;
        for (int k = 0; k < LANES; k++) begin
            total += r_count[k];
        end
        start = cycle;
        lanes_on = 1'b1;
        idle_cycles = 0;
        while (idle_cycles < 20) begin
            @(posedge clk);
            if (cycle - start > TIMEOUT) begin
                $error("%s: timeout, %0d of %0d results seen, %0d of %0d FLUSH", name,
                       seen_total, total, tlast_count, f_count);
                errors++;
                break;
            end
            if (tlast_count == f_count && seen_total == total && !busy && !res_tvalid) begin
                idle_cycles++;
            end else begin
                idle_cycles = 0;
            end
        end
        lanes_on = 1'b0;

        if (seen_total != total) begin
            $error("%s: %0d of %0d results arrived", name, seen_total, total);
            errors++;
        end
        if (flush_events != f_count || tlast_count != f_count) begin
            $error("%s: %0d FLUSH, %0d flush_done, %0d res_tlast", name, f_count, flush_events, tlast_count);
            errors++;
        end
        if (drained_events != beats) begin
            $error("%s: %0d beats, %0d evt_drained", name, beats, drained_events);
            errors++;
        end
        if (partial_events != partial_beats) begin
            $error("%s: %0d partial beats, %0d evt_partial", name, partial_beats, partial_events);
            errors++;
        end
        $display("%s results %0d beats %0d full %0d partial %0d empty %0d cycles %0d buffered %0d",
                 name, total, beats, full_beats, partial_beats, empty_beats, cycle - start, most_used);
        $display("%s longest wait from arrival %0d cycles, %0d evictions outside FLUSH",
                 name, arrival_longest, evictions);
    endtask

    initial begin
        int seed;
        int dummy;
        int rate;
        int spread [LANES] = '{4, 5, 4, 8, 4, 7, 7, 4, 14, 4, 5, 7, 11, 9, 0, 4};
        string test;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "stages";
        end
        dummy = $urandom(seed);
        errors       = 0;
        cycle        = 0;
        lanes_on     = 1'b0;
        lock_step    = 1'b0;
        send_percent = 100;
        ready_mode   = 0;
        ready_run    = 0;
        req_line     = '0;
        clear_streams();

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        if (test == "stages") begin
            // random lines, repeats and FLUSH, random back-pressure
            clear_streams();
            make_random(600, 6, 10, 5);
            send_percent  = 70;
            ready_mode    = 1;
            ready_percent = 80;
            run_streams("random");

            // one row a line in every lane, lanes at random rates
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < 400; i++) begin
                    r_line[k][i] = i;
                end
                r_count[k]  = 400;
                f_pos[k][0] = 200;
                f_pos[k][1] = 400;
            end
            f_count       = 2;
            send_percent  = 85;
            ready_mode    = 1;
            ready_percent = 90;
            run_streams("drift");

            // lanes 14 lines apart at full rate, as after the mixed rows of the
            // top-level workload, which held one lane for want of a line
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < 256; i++) begin
                    r_line[k][i] = spread[k] + i;
                end
                r_count[k]  = 256;
                f_pos[k][0] = 256;
            end
            f_count      = 1;
            send_percent = 100;
            ready_mode   = 0;
            run_streams("spread");

            // every lane on lines of its own at full rate, so every result takes
            // a line and the lanes meet the grant-wait bound through the turn
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < 256; i++) begin
                    r_line[k][i] = 512 * k + i;
                end
                r_count[k]  = 256;
                f_pos[k][0] = 256;
            end
            f_count      = 1;
            send_percent = 100;
            ready_mode   = 0;
            run_streams("apart");

            // second slice over resident lines: every word conflicts
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < 64; i++) begin
                    r_line[k][i]      = i % 32;
                    r_line[k][64 + i] = i % 32;
                end
                r_count[k]  = 128;
                f_pos[k][0] = 128;
            end
            f_count       = 1;
            send_percent  = 90;
            ready_mode    = 0;
            run_streams("repeat");

            // FLUSH with no line, FLUSH after FLUSH, FLUSH after full lines only,
            // each giving one empty beat
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                r_line[k][0] = 7;
                r_line[k][1] = 8;
                r_count[k]  = 2;
                f_pos[k][0] = 0;
                f_pos[k][1] = 0;
                f_pos[k][2] = 2;
                f_pos[k][3] = 2;
            end
            f_count      = 4;
            send_percent = 100;
            run_streams("flush");
            if (empty_beats != 4) begin
                $error("flush: %0d empty beats, expected 4", empty_beats);
                errors++;
            end

            // long stretches of res_tready low
            clear_streams();
            make_random(900, 4, 5, 3);
            send_percent = 100;
            ready_mode   = 2;
            run_streams("stall");
            if (most_used != 128) begin
                $error("stall: line buffers reached %0d of 128 lines", most_used);
                errors++;
            end

            // reset between tests, then everything idle
            rst_n = 1'b0;
            repeat (5) @(posedge clk);
            rst_n = 1'b1;
            @(posedge clk);
            if (busy || res_tvalid || evict_valid || grant_valid != '0) begin
                $error("reset: outputs active after reset");
                errors++;
            end
            repeat (5) @(posedge clk);

            // one-entry rows in lock-step, one line per cycle
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                for (int i = 0; i < 2000; i++) begin
                    r_line[k][i] = i;
                end
                r_count[k]  = 2000;
                f_pos[k][0] = 2000;
            end
            f_count    = 1;
            lock_step  = 1'b1;
            ready_mode = 0;
            run_streams("lockstep");
            lock_step = 1'b0;
            rate = 1000 * (1800 - 200) / (full_beat_cycle[1800] - full_beat_cycle[200]);
            $display("FIGURE lockstep_lines_per_cycle %0d.%03d (lane credits %0d)", rate / 1000, rate % 1000, CREDITS);
            if (full_beats != 2000 || partial_beats != 0) begin
                $error("lockstep: %0d full and %0d partial beats, expected 2000 full", full_beats, partial_beats);
                errors++;
            end
            if (rate < MIN_RATE_PERMILLE) begin
                $error("lockstep: %0d lines per 1000 cycles, below %0d", rate, MIN_RATE_PERMILLE);
                errors++;
            end
            $display("longest grant wait %0d cycles", wait_longest);
        end

        if (test == "shared") begin
            // Eight lanes take the eight lines, then two lanes ask for one new
            // line together. One line must leave to make room, and no second
            // one, because both lanes share the line that it frees.
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                r_count[k]  = 0;
                f_pos[k][0] = 0;
            end
            for (int k = 0; k < 8; k++) begin
                r_line[k][0] = 100 + k;
                r_count[k]   = 1;
                f_pos[k][0]  = 1;
            end
            for (int k = 8; k < 10; k++) begin
                r_line[k][0]   = 200;
                r_count[k]     = 1;
                f_pos[k][0]    = 1;
                start_cycle[k] = cycle + 40;
            end
            f_count      = 1;
            send_percent = 100;
            ready_mode   = 0;
            run_streams("shared");
            if (evictions != 1) begin
                $error("shared: %0d lines evicted before the FLUSH, expected 1", evictions);
                errors++;
            end
        end

        if (test == "other") begin
            // As above with a third lane on a line of its own. Its refusal makes
            // the second eviction, and the line that it frees is reserved for it.
            // The lanes start when the turn is at lane 11, so that the two
            // lanes of one line come first in the picks.
            clear_streams();
            for (int k = 0; k < LANES; k++) begin
                r_count[k]  = 0;
                f_pos[k][0] = 0;
            end
            for (int k = 0; k < 8; k++) begin
                r_line[k][0] = 100 + k;
                r_count[k]   = 1;
                f_pos[k][0]  = 1;
            end
            for (int k = 8; k < 11; k++) begin
                r_line[k][0]   = k == 10 ? 300 : 200;
                r_count[k]     = 1;
                f_pos[k][0]    = 1;
                start_cycle[k] = TIMEOUT;
            end
            f_count         = 1;
            send_percent    = 100;
            ready_mode      = 0;
`ifndef NO_RESERVATION
            reserve_checked = 1'b1;
            fork
                begin
                    wait (u_dut.u_tag.line_count == 4'd8);
                    wait (u_dut.u_tag.turn == 4'd11);
                    for (int k = 8; k < 11; k++) begin
                        start_cycle[k] = cycle;
                    end
                end
            join_none
            run_streams("other");
            disable fork;
            reserve_checked = 1'b0;
`endif
        end

        if (errors == 0) begin
            $display("PASS tb_result_path %s seed %0d", test, seed);
        end else begin
            $display("FAIL tb_result_path %s seed %0d: %0d errors", test, seed, errors);
        end
        $finish;
    end

endmodule
