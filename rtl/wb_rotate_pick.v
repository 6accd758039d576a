// ============================================================================
// wb_rotate_pick.v : rotating-priority pick of one requester
// ============================================================================

module wb_rotate_pick #(
    parameter WIDTH       = 16,
    parameter INDEX_WIDTH = 4
) (
    input  wire [WIDTH-1:0]       request,
    input  wire [INDEX_WIDTH-1:0] first,
    output wire [WIDTH-1:0]       pick,
    output wire                   any
);

    // Requesters at or above the pointer
    wire [WIDTH-1:0] upper_mask = {WIDTH{1'b1}} << first;
    wire [WIDTH-1:0] upper      = request & upper_mask;

    // Lowest set bit of each half
    reg [WIDTH-1:0] below_upper;
    reg [WIDTH-1:0] below_all;

    integer i;

    always @(*) begin
        below_upper[0] = 1'b0;
        below_all[0]   = 1'b0;
        for (i = 1; i < WIDTH; i = i + 1) begin
            below_upper[i] = below_upper[i-1] | upper[i-1];
            below_all[i]   = below_all[i-1]   | request[i-1];
        end
    end

    wire [WIDTH-1:0] pick_upper = upper   & ~below_upper;
    wire [WIDTH-1:0] pick_all   = request & ~below_all;

    assign any  = |request;
    assign pick = (|upper) ? pick_upper : pick_all;

endmodule
