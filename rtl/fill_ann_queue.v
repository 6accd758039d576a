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
    reg [PTR_WIDTH:0]   used;

    // Pointers. The pop arrives late from the fill port, so it only selects
    // between counts formed ahead of it.
    wire [PTR_WIDTH:0] used_kept   = used + {{PTR_WIDTH{1'b0}}, push};
    wire [PTR_WIDTH:0] used_popped = used_kept - {{PTR_WIDTH{1'b0}}, 1'b1};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {PTR_WIDTH{1'b0}};
            read_ptr  <= {PTR_WIDTH{1'b0}};
            used      <= {(PTR_WIDTH+1){1'b0}};
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;
            if (pop)
                read_ptr <= read_ptr + 1'b1;
            used <= pop ? used_popped : used_kept;
        end
    end

    // Storage
    always @(posedge clk) begin
        if (push)
            entry[write_ptr] <= push_data;
    end

    assign head  = entry[read_ptr];
    assign empty = used == {(PTR_WIDTH+1){1'b0}};
    assign free  = DEPTH[3:0] - used[3:0];

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && used == DEPTH[PTR_WIDTH:0]))
                else $error("fill_ann_queue: push into a full queue");
            assert (!(pop && empty))
                else $error("fill_ann_queue: pop from an empty queue");
        end
    end

endmodule
