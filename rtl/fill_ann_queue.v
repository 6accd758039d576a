// ============================================================================
// fill_ann_queue.v : fill announcements in operation order
// ============================================================================

module fill_ann_queue #(
    parameter DEPTH = 8,
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,

    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire [3:0]       free
);

    localparam PTR_WIDTH = $clog2(DEPTH);

    reg [WIDTH-1:0]     entry [0:DEPTH-1];
    reg [PTR_WIDTH-1:0] write_ptr;
    reg [PTR_WIDTH-1:0] read_ptr;
    reg [DEPTH-1:0]     filled;

    // Occupancy is a thermometer (filled[i] while more than i entries are
    // held). The pop arrives late from the fill port, so it only selects each
    // bit between a shift for a pop and the value kept, with no carry after it.
    wire [DEPTH+1:0] filled_ends = {1'b0, filled, 1'b1};
    wire [DEPTH-1:0] filled_kept;
    wire [DEPTH-1:0] filled_popped;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_filled
            assign filled_kept[i]   = push ? filled_ends[i] : filled_ends[i+1];
            assign filled_popped[i] = push ? filled_ends[i+1] : filled_ends[i+2];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {PTR_WIDTH{1'b0}};
            read_ptr  <= {PTR_WIDTH{1'b0}};
            filled    <= {DEPTH{1'b0}};
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;
            if (pop)
                read_ptr <= read_ptr + 1'b1;
            filled <= pop ? filled_popped : filled_kept;
        end
    end

    reg [3:0] used;

    always @(*) begin
        used = 4'd0;
        for (int n = 0; n < DEPTH; n++) begin
            if (filled_ends[n+1] & ~filled_ends[n+2])
                used = used | (n[3:0] + 4'd1);
        end
    end

    // Storage
    always @(posedge clk) begin
        if (push)
            entry[write_ptr] <= push_data;
    end

    assign head  = entry[read_ptr];
    assign empty = ~filled[0];
    assign free  = DEPTH[3:0] - used;

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && filled[DEPTH-1]))
                else $error("fill_ann_queue: push into a full queue");
            assert (!(pop && empty))
                else $error("fill_ann_queue: pop from an empty queue");
        end
    end

endmodule
