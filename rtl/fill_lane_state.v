// ============================================================================
// fill_lane_state.v : per-lane bank, count queue and credit state
// ============================================================================

module fill_lane_state #(
    parameter LANES        = 16,
    parameter QUEUE_DEPTH  = 64,
    parameter BUFFER_DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             count_write,
    input  wire             bank_claim,
    input  wire             claim_bank,

    input  wire [2*LANES-1:0] bank_release,
    input  wire [LANES-1:0]   count_credit,
    input  wire [LANES-1:0]   count_free,

    output reg              count_ok,
    output wire             count_ok_written,
    output wire             count_ok_unwritten,
    output wire [1:0]       released_unclaimed
);

    localparam FREE_WIDTH   = $clog2(QUEUE_DEPTH + 1);
    localparam CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);

    // ------------------------------------------------------------------------
    // Returns from the partitions
    // ------------------------------------------------------------------------
    // These flops take no reset, to keep the reset tree off their inputs.
    // The partitions hold these pins low through the core reset, so the
    // flops are clear when it ends.
    reg [2*LANES-1:0] release_seen;
    reg [LANES-1:0]   credit_seen;
    reg [LANES-1:0]   free_seen;

    always @(posedge clk) begin
        release_seen <= bank_release;
        credit_seen  <= count_credit;
        free_seen    <= count_free;
    end

    // ------------------------------------------------------------------------
    // Lane counters and flags
    // ------------------------------------------------------------------------
    // A count write reaches the counters one cycle late through
    // count_written, so that fill_tvalid drives one flop and the room select
    // rather than every counter. The figures for the next cycle are formed
    // from registers for both outcomes of count_write.
    reg count_written;

    always @(posedge clk) begin
        if (!rst_n)
            count_written <= 1'b0;
        else
            count_written <= count_write;
    end

    // The room flags for the next cycle come from registered thresholds
    // (counter at least 1, 2 or 3) rather than from the counters' adders,
    // because they reach fill_tready through the 16-lane AND.
    function automatic room_left(input [3:1] at_least, input taken, input given, input written);
        reg [1:0] needed;
        begin
            needed = {1'b0, written} + 2'd1 + {1'b0, taken} - {1'b0, given};
            case (needed)
                2'd0:    room_left = 1'b1;
                2'd1:    room_left = at_least[1];
                2'd2:    room_left = at_least[2];
                default: room_left = at_least[3];
            endcase
        end
    endfunction

    wire [LANES-1:0] lane_ok;
    wire [LANES-1:0] lane_ok_written;
    wire [LANES-1:0] lane_ok_unwritten;
    wire [LANES-1:0] lane_released0;
    wire [LANES-1:0] lane_released1;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : gen_lane
            reg  [FREE_WIDTH-1:0]   queue_free;
            reg  [CREDIT_WIDTH-1:0] buffer_credit;
            reg  [3:1]              queue_at_least;
            reg  [3:1]              credit_at_least;
            reg  [1:0]              released;
            wire [FREE_WIDTH-1:0]   queue_free_now;
            wire [FREE_WIDTH-1:0]   queue_free_unwritten;
            wire [CREDIT_WIDTH-1:0] buffer_credit_now;
            wire [CREDIT_WIDTH-1:0] buffer_credit_unwritten;
            wire [1:0]              released_seen;

            assign queue_free_now          = queue_free - {{(FREE_WIDTH-1){1'b0}}, count_written};
            assign queue_free_unwritten    = queue_free_now + {{(FREE_WIDTH-1){1'b0}}, free_seen[k]};
            assign buffer_credit_now       = buffer_credit - {{(CREDIT_WIDTH-1){1'b0}}, count_written};
            assign buffer_credit_unwritten = buffer_credit_now + {{(CREDIT_WIDTH-1){1'b0}}, credit_seen[k]};
            assign released_seen           = released | release_seen[2*k+1:2*k];

            // A claim clears the flag even against a release in the same
            // cycle, because a second release of one fill is a host error.
            always @(posedge clk) begin
                if (!rst_n) begin
                    queue_free      <= QUEUE_DEPTH[FREE_WIDTH-1:0];
                    buffer_credit   <= BUFFER_DEPTH[CREDIT_WIDTH-1:0];
                    queue_at_least  <= {QUEUE_DEPTH >= 3, QUEUE_DEPTH >= 2, QUEUE_DEPTH >= 1};
                    credit_at_least <= {BUFFER_DEPTH >= 3, BUFFER_DEPTH >= 2, BUFFER_DEPTH >= 1};
                    released        <= 2'b11;
                end else begin
                    queue_free      <= queue_free_unwritten;
                    buffer_credit   <= buffer_credit_unwritten;
                    for (int n = 1; n <= 3; n++) begin
                        queue_at_least[n]  <= {{(32-FREE_WIDTH){1'b0}}, queue_free_unwritten} >= n;
                        credit_at_least[n] <= {{(32-CREDIT_WIDTH){1'b0}}, buffer_credit_unwritten} >= n;
                    end
                    released[0]     <= released_seen[0] & ~(bank_claim & ~claim_bank);
                    released[1]     <= released_seen[1] & ~(bank_claim & claim_bank);
                end
            end

            assign lane_ok[k]           = (queue_free_now != {FREE_WIDTH{1'b0}})
                                        & (buffer_credit_now != {CREDIT_WIDTH{1'b0}});
            assign lane_ok_written[k]   = room_left(queue_at_least, count_written, free_seen[k], 1'b1)
                                        & room_left(credit_at_least, count_written, credit_seen[k], 1'b1);
            assign lane_ok_unwritten[k] = room_left(queue_at_least, count_written, free_seen[k], 1'b0)
                                        & room_left(credit_at_least, count_written, credit_seen[k], 1'b0);
            assign lane_released0[k]    = released_seen[0];
            assign lane_released1[k]    = released_seen[1];

            // Checks
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(count_write && !lane_ok[k]))
                        else $error("fill_lane_state: count written to lane %0d without room", k);
                    assert (queue_free_now <= QUEUE_DEPTH[FREE_WIDTH-1:0])
                        else $error("fill_lane_state: lane %0d returned more count entries than written", k);
                    assert (buffer_credit_now <= BUFFER_DEPTH[CREDIT_WIDTH-1:0])
                        else $error("fill_lane_state: lane %0d returned more buffer credits than written", k);
                    assert (queue_at_least == {queue_free >= 3, queue_free >= 2, queue_free >= 1})
                        else $error("fill_lane_state: lane %0d count queue thresholds differ from the counter", k);
                    assert (credit_at_least == {buffer_credit >= 3, buffer_credit >= 2, buffer_credit >= 1})
                        else $error("fill_lane_state: lane %0d credit thresholds differ from the counter", k);
                end
            end
        end
    endgenerate

    // Room in every lane this cycle, registered from last cycle's figure for
    // the next cycle so that padding writes skip the 16-lane AND.
    always @(posedge clk) begin
        if (!rst_n)
            count_ok <= 1'b1;
        else
            count_ok <= count_write ? count_ok_written : count_ok_unwritten;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (count_ok == &lane_ok)
                else $error("fill_lane_state: registered room differs from the lane counters");
        end
    end

    assign count_ok_written      = &lane_ok_written;
    assign count_ok_unwritten    = &lane_ok_unwritten;
    assign released_unclaimed[0] = &lane_released0;
    assign released_unclaimed[1] = &lane_released1;

endmodule
