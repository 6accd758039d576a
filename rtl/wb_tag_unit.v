// ============================================================================
// wb_tag_unit.v : write-buffer tags, grants, evictions and FLUSH
// ============================================================================

module wb_tag_unit #(
    parameter LANES         = 16,
    parameter LINE_WIDTH    = 19,
    parameter REQ_DEPTH     = 4,
    parameter EVICT_LATENCY = 2,
    parameter FLUSH_HOLDOFF = 8
) (
    input  wire                        clk,
    input  wire                        rst_n,

    input  wire [LANES-1:0]            req_valid,
    input  wire [LANES*LINE_WIDTH-1:0] req_line,
    output reg  [LANES-1:0]            grant_valid,
    output reg  [LANES*3-1:0]          grant_slot,
    output reg                         evict_valid,
    output reg  [2:0]                  evict_slot,

    input  wire [LANES-1:0]            flush_idle,
    output reg                         flush_done,
    output reg                         evt_partial,

    input  wire                        drain_room,
    output wire                        drain_reserve,
    output wire                        beat_valid,
    output wire                        beat_real,
    output wire                        beat_last,
    output wire [LANES-1:0]            beat_mask,
    output wire [LINE_WIDTH-1:0]       beat_line,
    output reg                         busy
);

    localparam SLOTS       = 8;
    localparam LANE_BITS   = 4;
    localparam META_STAGES = EVICT_LATENCY + 2;
    localparam META_WIDTH  = 2 + LANES + LINE_WIDTH;

    genvar k;
    genvar j;
    genvar s;
    integer m;
    integer n;

    function [2:0] encode_slot;
        input [SLOTS-1:0] onehot;
        integer b;
        begin
            encode_slot = 3'd0;
            for (b = 0; b < SLOTS; b = b + 1) begin
                if (onehot[b]) begin
                    encode_slot = encode_slot | b[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0]      line_valid;
    reg [LINE_WIDTH-1:0] line_tag  [0:SLOTS-1];
    reg [LANES-1:0]      line_mask [0:SLOTS-1];
    reg [2:0]            head;
    reg [2:0]            tail;
    reg [SLOTS-1:0]      head_hot;
    reg [SLOTS-1:0]      tail_hot;
    reg [3:0]            line_count;

    // ------------------------------------------------------------------------
    // Request queues
    // ------------------------------------------------------------------------

    wire [LANES*LINE_WIDTH-1:0] compare_line;
    wire [LANES*LINE_WIDTH-1:0] fresh_line;
    wire [LANES-1:0]            decide_valid;
    wire [LANES*LINE_WIDTH-1:0] decide_line;
    wire [LANES-1:0]            lane_waiting;
    wire [LANES-1:0]            lane_grant;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_queue
            wb_request_queue #(
                .DEPTH      (REQ_DEPTH),
                .LINE_WIDTH (LINE_WIDTH)
            ) u_queue (
                .clk          (clk),
                .rst_n        (rst_n),
                .req_valid    (req_valid[k]),
                .req_line     (req_line[k*LINE_WIDTH +: LINE_WIDTH]),
                .grant        (lane_grant[k]),
                .compare_line (compare_line[k*LINE_WIDTH +: LINE_WIDTH]),
                .fresh_line   (fresh_line[k*LINE_WIDTH +: LINE_WIDTH]),
                .decide_valid (decide_valid[k]),
                .decide_line  (decide_line[k*LINE_WIDTH +: LINE_WIDTH]),
                .waiting      (lane_waiting[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 1: compare with the tags
    // ------------------------------------------------------------------------

    reg [LANES*SLOTS-1:0] stage_hit;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_compare
            wire [LINE_WIDTH-1:0] line = compare_line[k*LINE_WIDTH +: LINE_WIDTH];

            for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
                always @(posedge clk) begin
                    stage_hit[k*SLOTS+s] <= line_valid[s] && line_tag[s] == line;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 2: lines in decision compared with each other
    // ------------------------------------------------------------------------

    // A held request is not in cycle 1, so the lines are compared here, from
    // the decision registers. Only the allocation's grant group reads the
    // result, after the pick.
    wire [LANES*LANES-1:0] same_line;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_same_row
            for (j = 0; j < LANES; j = j + 1) begin : g_same_column
                if (j == k) begin : g_self
                    assign same_line[k*LANES+j] = 1'b1;
                end else if (j > k) begin : g_upper
                    assign same_line[k*LANES+j] = decide_line[k*LINE_WIDTH +: LINE_WIDTH]
                                               == decide_line[j*LINE_WIDTH +: LINE_WIDTH];
                end else begin : g_lower
                    assign same_line[k*LANES+j] = same_line[j*LANES+k];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 2: hits, word conflicts and misses
    // ------------------------------------------------------------------------

    // The compare of cycle 1 missed the line allocated, the line evicted and
    // the words granted in that same cycle. They are applied here from the
    // registers, because a forward into cycle 1 would hang the tag compare
    // behind the allocation choice. The allocated tag itself is not compared
    // here. Cycle 1 compares each lane's next line with every line in
    // decision and keeps the winner's column in fresh, so no tag compare
    // stands ahead of the pick.
    //
    // A refused request is decided again in the next cycle from held_slots,
    // its own lines of this cycle. The tags that this cycle's decision
    // changes cannot add a line to them, because a lane that asks for the
    // line allocated here is granted, so only the evicted line is taken out,
    // by line_valid.
    reg [LANES-1:0]       fresh_compared;
    reg [SLOTS-1:0]       last_alloc_slot;
    reg [LANES*SLOTS-1:0] held_slots;
    reg [LANES-1:0]       refused;

    wire [LANES-1:0] fresh = fresh_compared & ~refused;

    wire [LANES*SLOTS-1:0] hit_slots;
    wire [LANES-1:0]       ok_hit;
    wire [LANES-1:0]       conflict;
    wire [LANES-1:0]       miss;
    wire [LANES*3-1:0]     hit_slot;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_classify
            wire [SLOTS-1:0] compared = refused[k] ? held_slots[k*SLOTS +: SLOTS] : stage_hit[k*SLOTS +: SLOTS];
            wire [SLOTS-1:0] slots    = (compared & line_valid)
                                      | (last_alloc_slot & {SLOTS{fresh[k]}});
            wire [SLOTS-1:0] word_column;

            for (s = 0; s < SLOTS; s = s + 1) begin : g_column
                assign word_column[s] = line_mask[s][k];
            end

            wire hit      = |slots;
            wire word_set = |(slots & word_column);

            assign hit_slots[k*SLOTS +: SLOTS] = slots;
            assign hit_slot[k*3 +: 3]          = encode_slot(slots);
            assign ok_hit[k]                   = decide_valid[k] && hit && !word_set;
            assign conflict[k]                 = decide_valid[k] && hit && word_set;
            assign miss[k]                     = decide_valid[k] && !hit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Line reservation
    // ------------------------------------------------------------------------

    // The line that a refused lane's eviction frees is kept for that lane,
    // which alone may allocate at its next decision, one cycle later. Other
    // lanes allocate only from lines beyond the reserved one. The lane on
    // turn comes first in both picks and keeps its turn until it is granted.
    // A lane that shares the line allocated in this cycle is granted and
    // needs no reservation.
    reg [LANES-1:0]     reserve;
    reg [LANE_BITS-1:0] turn;

    wire       owed_deciding = |reserve;
    wire [4:0] lines_taken   = {1'b0, line_count} + {4'd0, owed_deciding};
    wire       spare_line    = lines_taken < 5'd8;

    wire [LANES-1:0] alloc_enable  = reserve | {LANES{spare_line && !owed_deciding}};
    wire [LANES-1:0] alloc_request = miss & alloc_enable;

    // A lane whose line is the one that an enabled lane allocates is granted
    // with it, so it is not short of a line. The pair compares stand in for
    // the pick, which allocates for one enabled lane at most while a line is
    // reserved, and keep the pick off the eviction path.
    wire [LANES-1:0] shares_alloc;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_share
            wire [LANES-1:0] same_row;

            for (j = 0; j < LANES; j = j + 1) begin : g_row
                assign same_row[j] = same_line[k*LANES+j];
            end

            assign shares_alloc[k] = |(same_row & alloc_request);
        end
    endgenerate

    wire [LANES-1:0] short = miss & ~alloc_enable & ~shares_alloc;
    wire             last_line    = spare_line && !owed_deciding && line_count == 4'd7;

    // ------------------------------------------------------------------------
    // Cycle 2: allocation and grants
    // ------------------------------------------------------------------------

    wire                  alloc;
    wire [LINE_WIDTH-1:0] alloc_tag;
    wire [LANES-1:0]      winner;

    wb_rotate_pick #(
        .WIDTH       (LANES),
        .INDEX_WIDTH (LANE_BITS)
    ) u_pick (
        .request (alloc_request),
        .first   (turn),
        .pick    (winner),
        .any     (alloc)
    );

    wire [LANES-1:0] owed_winner;

    wb_rotate_pick #(
        .WIDTH       (LANES),
        .INDEX_WIDTH (LANE_BITS)
    ) u_owed_pick (
        .request (short),
        .first   (turn),
        .pick    (owed_winner),
        .any     ()
    );

    reg [LINE_WIDTH-1:0] winner_line;

    always @(*) begin
        winner_line = {LINE_WIDTH{1'b0}};
        for (m = 0; m < LANES; m = m + 1) begin
            winner_line = winner_line | ({LINE_WIDTH{winner[m]}} & decide_line[m*LINE_WIDTH +: LINE_WIDTH]);
        end
    end

    assign alloc_tag = winner_line;

    wire [LANES-1:0] alloc_group;
    wire [LANES*3-1:0] lane_slot;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_grant
            wire [LANES-1:0] same_row;

            for (j = 0; j < LANES; j = j + 1) begin : g_row
                assign same_row[j] = same_line[k*LANES+j];
            end

            assign alloc_group[k]     = decide_valid[k] && |(winner & same_row);
            assign lane_grant[k]      = ok_hit[k] || (alloc && alloc_group[k]);
            assign lane_slot[k*3 +: 3] = ok_hit[k] ? hit_slot[k*3 +: 3] : tail;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 1: compare with the lines in decision
    // ------------------------------------------------------------------------

    wire [LANES*LANES-1:0] decided_match;
    integer                c;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_decided_row
            for (j = 0; j < LANES; j = j + 1) begin : g_decided_column
                assign decided_match[k*LANES+j] = fresh_line[k*LINE_WIDTH +: LINE_WIDTH]
                                               == decide_line[j*LINE_WIDTH +: LINE_WIDTH];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fresh_compared <= {LANES{1'b0}};
        end else begin
            for (c = 0; c < LANES; c = c + 1) begin
                fresh_compared[c] <= alloc && |(winner & decided_match[c*LANES +: LANES]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 2: eviction of the oldest line
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] slot_granted;

    always @(*) begin
        for (n = 0; n < SLOTS; n = n + 1) begin
            slot_granted[n] = alloc && tail_hot[n];
            for (m = 0; m < LANES; m = m + 1) begin
                slot_granted[n] = slot_granted[n] | (ok_hit[m] & hit_slots[m*SLOTS+n]);
            end
        end
    end

    reg [LANES-1:0]      head_mask;
    reg [LINE_WIDTH-1:0] head_tag;
    reg                  head_target;

    always @(*) begin
        head_mask = {LANES{1'b0}};
        head_tag  = {LINE_WIDTH{1'b0}};
        for (n = 0; n < SLOTS; n = n + 1) begin
            head_mask = head_mask | ({LANES{head_hot[n]}} & line_mask[n]);
            head_tag  = head_tag  | ({LINE_WIDTH{head_hot[n]}} & line_tag[n]);
        end
        head_target = 1'b0;
        for (m = 0; m < LANES; m = m + 1) begin
            head_target = head_target | (ok_hit[m] & |(hit_slots[m*SLOTS +: SLOTS] & head_hot));
        end
    end

    wire head_full = &head_mask;

    // A word conflict needs its line gone, and lines leave in allocation
    // order, so every line older than it is evicted first. When the last
    // free line is allocated and refused misses ask for more than one line,
    // the lanes left out need a line in the next cycle, so the oldest line
    // leaves now. The pairs are taken from the last cycle's compares, to
    // keep the line compare off the eviction path: two refused lanes from
    // their compare in decision, a refused and a new lane from the new
    // lane's compare with the lines in decision. Two new lanes are not
    // tested, and their eviction comes one cycle later.
    reg [LANES*LANES-1:0] same_line_held;
    reg [LANES*LANES-1:0] decided_match_held;
    reg [LANES-1:0]       refused_pair;
    reg                   distinct_misses;

    always @(posedge clk) begin
        same_line_held     <= same_line;
        decided_match_held <= decided_match;
    end

    always @(*) begin
        distinct_misses = 1'b0;
        for (m = 0; m < LANES; m = m + 1) begin
            for (n = 0; n < LANES; n = n + 1) begin
                if (n > m) begin
                    distinct_misses = distinct_misses
                                    | (miss[m] & miss[n] & refused_pair[m] & refused_pair[n] & !same_line_held[m*LANES+n]);
                end
                if (n != m) begin
                    distinct_misses = distinct_misses
                                    | (miss[m] & miss[n] & refused_pair[m] & !refused_pair[n] & !decided_match_held[n*LANES+m]);
                end
            end
        end
    end

    wire demand = |conflict || (|short && !spare_line) || (last_line && distinct_misses);

    reg flushing;

    wire evict_allowed = line_count != 4'd0 && !head_target && drain_room;
    wire evict         = evict_allowed && (head_full || flushing || demand);

    // The reservation reads the eviction without its last-line term. With
    // the last line free no lane is short, so nothing is reserved then.
    wire evict_for_owed = evict_allowed && (head_full || flushing || |conflict || (|short && !spare_line));

    // ------------------------------------------------------------------------
    // FLUSH
    // ------------------------------------------------------------------------

    reg [LANES-1:0] idle_q;
    reg [3:0]       holdoff;

    wire flush_start  = &idle_q && !flushing && holdoff == 4'd0;
    wire empty_beat   = flushing && line_count == 4'd0 && drain_room;
    wire flush_last   = flushing && evict && line_count == 4'd1;
    wire flush_finish = empty_beat || flush_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_q   <= {LANES{1'b0}};
            flushing <= 1'b0;
            holdoff  <= 4'd0;
        end else begin
            idle_q <= flush_idle;
            if (flush_finish) begin
                flushing <= 1'b0;
            end else if (flush_start) begin
                flushing <= 1'b1;
            end
            if (flush_finish) begin
                holdoff <= FLUSH_HOLDOFF;
            end else if (holdoff != 4'd0) begin
                holdoff <= holdoff - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= {SLOTS{1'b0}};
            head       <= 3'd0;
            tail       <= 3'd0;
            head_hot   <= {{(SLOTS-1){1'b0}}, 1'b1};
            tail_hot   <= {{(SLOTS-1){1'b0}}, 1'b1};
            line_count <= 4'd0;
        end else begin
            for (n = 0; n < SLOTS; n = n + 1) begin
                if (alloc && tail_hot[n]) begin
                    line_valid[n] <= 1'b1;
                end else if (evict && head_hot[n]) begin
                    line_valid[n] <= 1'b0;
                end
            end
            head       <= head + {2'b00, evict};
            tail       <= tail + {2'b00, alloc};
            if (evict) begin
                head_hot <= {head_hot[SLOTS-2:0], head_hot[SLOTS-1]};
            end
            if (alloc) begin
                tail_hot <= {tail_hot[SLOTS-2:0], tail_hot[SLOTS-1]};
            end
            line_count <= line_count + {3'b000, alloc} - {3'b000, evict};
        end
    end

    // Reservation, turn and refusals. refused_pair copies refused for the
    // pair terms of the eviction, to halve the load on the flag that selects
    // a held request's compare.
    always @(posedge clk) begin
        if (!rst_n) begin
            reserve      <= {LANES{1'b0}};
            refused      <= {LANES{1'b0}};
            refused_pair <= {LANES{1'b0}};
            turn         <= {LANE_BITS{1'b0}};
        end else begin
            refused      <= decide_valid & ~lane_grant;
            refused_pair <= decide_valid & ~lane_grant;
            reserve      <= owed_winner & ~alloc_group & {LANES{evict_for_owed || spare_line}};
            if (!lane_waiting[turn] || grant_valid[turn]) begin
                turn <= turn + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        last_alloc_slot <= tail_hot;
        held_slots      <= hit_slots;
    end

    always @(posedge clk) begin
        for (n = 0; n < SLOTS; n = n + 1) begin
            if (alloc && tail_hot[n]) begin
                line_tag[n]  <= alloc_tag;
                line_mask[n] <= alloc_group;
            end else begin
                for (m = 0; m < LANES; m = m + 1) begin
                    if (ok_hit[m] && hit_slots[m*SLOTS+n]) begin
                        line_mask[n][m] <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= {LANES{1'b0}};
            evict_valid <= 1'b0;
            flush_done  <= 1'b0;
            evt_partial <= 1'b0;
        end else begin
            grant_valid <= lane_grant;
            evict_valid <= evict;
            flush_done  <= flush_finish;
            evt_partial <= evict && !head_full;
        end
    end

    always @(posedge clk) begin
        grant_slot <= lane_slot;
        evict_slot <= head;
    end

    // ------------------------------------------------------------------------
    // Beat description, delayed to meet the evicted words
    // ------------------------------------------------------------------------

    assign drain_reserve = evict || empty_beat;

    reg [META_STAGES-1:0] meta_valid;
    reg [META_WIDTH-1:0]  meta [0:META_STAGES-1];

    wire [META_WIDTH-1:0] meta_in = {evict,
                                     flush_finish,
                                     head_mask & {LANES{evict}},
                                     head_tag & {LINE_WIDTH{evict}}};

    always @(posedge clk) begin
        if (!rst_n) begin
            meta_valid <= {META_STAGES{1'b0}};
        end else begin
            meta_valid <= {meta_valid[META_STAGES-2:0], drain_reserve};
        end
    end

    always @(posedge clk) begin
        meta[0] <= meta_in;
        for (n = 1; n < META_STAGES; n = n + 1) begin
            meta[n] <= meta[n-1];
        end
    end

    wire [META_WIDTH-1:0] meta_out = meta[META_STAGES-1];

    assign beat_valid = meta_valid[META_STAGES-1];
    assign beat_real  = meta_out[META_WIDTH-1];
    assign beat_last  = meta_out[META_WIDTH-2];
    assign beat_mask  = meta_out[LINE_WIDTH +: LANES];
    assign beat_line  = meta_out[LINE_WIDTH-1:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= line_count != 4'd0 || flushing || |meta_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer p;
    integer q;

    always @(posedge clk) begin
        if (rst_n) begin
            for (p = 0; p < SLOTS; p = p + 1) begin
                for (q = p + 1; q < SLOTS; q = q + 1) begin
                    assert (!(line_valid[p] && line_valid[q] && line_tag[p] == line_tag[q]))
                        else $error("wb_tag_unit: lines %0d and %0d hold one tag", p, q);
                end
            end
            for (p = 0; p < LANES; p = p + 1) begin
                if (ok_hit[p]) begin
                    assert (line_valid[hit_slot[p*3 +: 3]] && !line_mask[hit_slot[p*3 +: 3]][p])
                        else $error("wb_tag_unit: lane %0d granted into a valid word", p);
                end
                if (lane_grant[p] && !ok_hit[p]) begin
                    assert (!line_valid[tail])
                        else $error("wb_tag_unit: lane %0d granted into a line in use", p);
                end
            end
            if (evict) begin
                assert (line_valid[head] && !slot_granted[head])
                    else $error("wb_tag_unit: line %0d evicted in the cycle of a grant", head);
            end
            assert (head_hot == (8'd1 << head) && tail_hot == (8'd1 << tail))
                else $error("wb_tag_unit: line pointers disagree");
            if (alloc) begin
                assert (!line_valid[tail])
                    else $error("wb_tag_unit: allocation into line %0d in use", tail);
            end
            assert ((lane_grant & reserve) == reserve)
                else $error("wb_tag_unit: lane with a reserved line not granted");
        end
    end

endmodule
