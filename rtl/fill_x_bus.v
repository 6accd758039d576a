// ============================================================================
// fill_x_bus.v : x beat serializer onto the 32-bit x bus
// ============================================================================

module fill_x_bus #(
    parameter LANES   = 16,
    parameter HOLDOFF = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             load,
    input  wire [511:0]     beat_data,
    input  wire [3:0]       beat_index,
    input  wire             beat_last,

    output wire             hold,
    output wire             hold_later,
    output wire             lanes_waiting,
    output wire             active,

    input  wire [LANES-1:0] x_wait,

    output reg              x_valid,
    output reg  [7:0]       x_addr,
    output reg  [31:0]      x_data,
    output reg              x_done
);

    localparam HOLD_WIDTH = $clog2(HOLDOFF + 1);

    // ------------------------------------------------------------------------
    // Element sequence
    // ------------------------------------------------------------------------
    reg       busy;
    reg [3:0] element;
    reg       done_pending;

    wire element_last = element == 4'd15;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            element <= 4'd0;
        end else if (load) begin
            busy    <= 1'b1;
            element <= 4'd0;
        end else if (busy) begin
            busy    <= ~element_last;
            element <= element + 4'd1;
        end
    end

    // The beat register may be reloaded at the edge that sends element 15.
    // hold_later is the hold of the next cycle if no beat is loaded now.
    assign hold       = busy & ~element_last;
    assign hold_later = busy & ~element_last & (element != 4'd14);

    // ------------------------------------------------------------------------
    // Bus register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            x_valid      <= 1'b0;
            done_pending <= 1'b0;
            x_done       <= 1'b0;
        end else begin
            x_valid      <= busy;
            done_pending <= busy & element_last & beat_last;
            x_done       <= done_pending;
        end
    end

    always @(posedge clk) begin
        if (busy) begin
            x_addr <= {beat_index, element};
            x_data <= beat_data[32*element +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Lane wait levels
    // ------------------------------------------------------------------------
    // The lanes lower fill_x_wait some cycles after x_done reaches them, so
    // the levels are ignored until HOLDOFF cycles after x_done to avoid
    // starting the next sub-vector on a stale wait.
    //
    // wait_seen takes no reset, to keep the reset tree off its inputs. The
    // partitions hold fill_x_wait low through the core reset.
    reg [LANES-1:0]      wait_seen;
    reg [HOLD_WIDTH-1:0] holdoff;

    always @(posedge clk) begin
        wait_seen <= x_wait;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            holdoff <= {HOLD_WIDTH{1'b0}};
        end else begin
            if (x_done)
                holdoff <= HOLDOFF[HOLD_WIDTH-1:0];
            else if (holdoff != {HOLD_WIDTH{1'b0}})
                holdoff <= holdoff - 1'b1;
        end
    end

    assign active        = busy | x_valid | done_pending | x_done;
    assign lanes_waiting = (&wait_seen) & (holdoff == {HOLD_WIDTH{1'b0}}) & ~active;

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(load && hold))
                else $error("fill_x_bus: beat loaded while the previous one is sent");
        end
    end

endmodule
