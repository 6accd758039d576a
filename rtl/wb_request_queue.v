// ============================================================================
// wb_request_queue.v : one lane's queue of write-buffer requests
// ============================================================================

module wb_request_queue #(
    parameter DEPTH      = 4,
    parameter LINE_WIDTH = 19
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  req_valid,
    input  wire [LINE_WIDTH-1:0] req_line,

    input  wire                  grant,
    output wire [LINE_WIDTH-1:0] compare_line,
    output wire [LINE_WIDTH-1:0] fresh_line,
    output reg                   decide_valid,
    output wire [LINE_WIDTH-1:0] decide_line,
    output wire                  waiting
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg                  in_valid;
    reg [LINE_WIDTH-1:0] in_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= req_valid;
        end
    end

    always @(posedge clk) begin
        in_line <= req_line;
    end

    // ------------------------------------------------------------------------
    // Shift queue, oldest request in entry 0
    // ------------------------------------------------------------------------

    // A granted head leaves the queue one cycle late, so the grant, which
    // settles late in the decision cycle, drives only a few flip-flops.
    reg [LINE_WIDTH-1:0] entry [0:DEPTH-1];
    reg [2:0]            count;
    reg                  popped;

    integer i;

    assign waiting = in_valid || count != {2'b00, popped};

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (in_valid && {29'd0, count} - {31'd0, popped} == i) begin
                entry[i] <= in_line;
            end else if (popped && i < DEPTH - 1) begin
                entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Next request for the compare cycle
    // ------------------------------------------------------------------------

    // While the head is being decided, the request behind it is compared
    // speculatively. A head that is not granted stays in decision for the
    // next cycle, and the request behind it is compared again. Which entry
    // that is, is worked out a cycle ahead into compare_select.
    reg       from_queue;
    reg       from_queue_fresh;
    reg [2:0] compare_select;
    reg       held;

    wire from_input  = !from_queue && in_valid;
    wire compare_valid = from_queue || from_input;

    wire [LINE_WIDTH-1:0] queued_line = ({LINE_WIDTH{compare_select[0]}} & entry[0])
                                      | ({LINE_WIDTH{compare_select[1]}} & entry[1])
                                      | ({LINE_WIDTH{compare_select[2]}} & entry[2]);

    // from_queue alone selects the line, which is unused when nothing is
    // compared. The compare with the lines in decision has its own copy of
    // the multiplexer and of from_queue, to halve the load on each line bit.
    assign compare_line = from_queue ? queued_line : in_line;
    assign fresh_line   = from_queue_fresh ? queued_line : in_line;

    // Both outcomes of the grant are prepared, and the grant, which settles
    // late in the decision cycle, picks one at the flip-flops.
    wire [2:0] count_next      = count + {2'b00, in_valid} - {2'b00, popped};
    wire       decide_if_grant = compare_valid;
    wire       decide_if_hold  = compare_valid || decide_valid;
    wire [2:0] index_if_grant  = 3'd1 + {2'b00, decide_if_grant};
    wire [2:0] index_if_hold   = {2'b00, decide_if_hold};
    wire       queue_next      = grant ? index_if_grant < count_next : index_if_hold < count_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            count            <= 3'd0;
            popped           <= 1'b0;
            decide_valid     <= 1'b0;
            from_queue       <= 1'b0;
            from_queue_fresh <= 1'b0;
            compare_select   <= 3'b001;
            held             <= 1'b0;
        end else begin
            count            <= count_next;
            popped           <= grant;
            decide_valid     <= grant ? decide_if_grant : decide_if_hold;
            from_queue       <= queue_next;
            from_queue_fresh <= queue_next;
            compare_select   <= grant ? {decide_if_grant, !decide_if_grant, 1'b0}
                                      : {1'b0, decide_if_hold, !decide_if_hold};
            held             <= decide_valid && !grant;
        end
    end

    // The decision cycle reads a new request from this copy, not through the
    // queue's late-pop multiplexer. A held request is the oldest one, which
    // no pop has moved from entry 0, so the grant reaches the line only
    // through held, one cycle later.
    reg [LINE_WIDTH-1:0] compared_line;

    assign decide_line = held ? entry[0] : compared_line;

    always @(posedge clk) begin
        compared_line <= compare_line;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (count + {2'b00, in_valid} - {2'b00, popped} <= DEPTH)
                else $error("wb_request_queue: more than %0d requests held", DEPTH);
            assert (!grant || decide_valid)
                else $error("wb_request_queue: grant without a request in decision");
        end
    end

endmodule
