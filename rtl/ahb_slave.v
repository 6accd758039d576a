// ============================================================================
// ahb_slave.v : AHB-Lite slave and hclk side of the handshake
// ============================================================================

module ahb_slave (
    input  wire        hclk,
    input  wire        rst_n,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output reg  [31:0] hrdata,

    output wire        req,
    output reg  [9:0]  req_addr,
    output reg         req_write,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_err,
    input  wire        core_up
);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_DATA  = 2'd1;
    localparam [1:0] STATE_WAIT  = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    reg [1:0] state;
    reg       ready;
    reg       hresp_state;

    // Address phase
    wire select     = hsel & hready & htrans[1];
    wire size_error = (hsize != 3'd2) | (haddr[1:0] != 2'b00);

    // ------------------------------------------------------------------------
    // State after a fabric reset
    // ------------------------------------------------------------------------
    // The registers have no reset of their own, because hclk may stop while
    // hresetn is low. rst_n is low from the fall of hresetn until the first
    // hclk edge after its rise, and while it is low the slave reads as idle
    // and ready, so the address phase at that first edge is taken.
    wire [1:0] state_now = rst_n ? state : STATE_IDLE;
    wire       ready_now = ready | ~rst_n;

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------
    // In STATE_IDLE hreadyout is high, which is either an idle bus or the last
    // cycle of the previous transfer, so a new address phase is taken there.
    // A request starts only once the previous acknowledge has been seen low,
    // so a handshake cut by reset on either side is never answered twice.
    //
    // The core side performs the access or refuses it, and its error bit says
    // which. The slave adds a core reset only at the edge that decides the
    // response: core_up is sampled there alone, and it has passed the same
    // two stages as the acknowledge, so a low sample is a reset that reached
    // the hclk side no earlier than the acknowledge did. A reset that the
    // core side met before its access keeps the hclk side in reset, and the
    // core side refuses the access while it sees that, so the slave never
    // answers ERROR for an access that the core side performed after the
    // reset had ended.
    always @(posedge hclk) begin
        state       <= state_now;
        ready       <= ready_now;
        hresp_state <= hresp_state & rst_n;
        case (state_now)
            STATE_IDLE: begin
                hresp_state <= 1'b0;
                if (select) begin
                    ready <= 1'b0;
                    if (size_error) begin
                        state       <= STATE_ERROR;
                        hresp_state <= 1'b1;
                    end else begin
                        state <= STATE_DATA;
                    end
                end
            end

            STATE_DATA: begin
                if (!ack)
                    state <= STATE_WAIT;
            end

            STATE_WAIT: begin
                if (ack) begin
                    if (ack_err || !core_up) begin
                        state       <= STATE_ERROR;
                        hresp_state <= 1'b1;
                    end else begin
                        state <= STATE_IDLE;
                        ready <= 1'b1;
                    end
                end
            end

            default: begin
                state <= STATE_IDLE;
                ready <= 1'b1;
            end
        endcase
    end

    // The request alone is cleared as the reset asserts. The core side leaves
    // reset on core_clk, so a request cut by a fabric reset in which hclk
    // stopped would otherwise be run a second time before the next hclk edge.
    // Synthesis has no flip-flop with a clear, so the kit cell is placed here,
    // set by the reset and holding the request inverted (QN is the request).
    wire start = (state_now == STATE_DATA) & ~ack;
    wire done  = (state_now == STATE_WAIT) & ack;
    wire req_next = start | (req & ~done);

    DFFASRHQNx1_ASAP7_75t_R u_request (
        .CLK    (hclk),
        .D      (~req_next),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (req)
    );

    assign hreadyout = ready_now;
    assign hresp     = hresp_state & rst_n;

    // ------------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------------
    // Held stable from the request's rise until its fall, so they cross to
    // core_clk unsynchronized.
    always @(posedge hclk) begin
        if (state_now == STATE_IDLE && select) begin
            req_addr  <= haddr[11:2];
            req_write <= hwrite;
        end
    end

    always @(posedge hclk) begin
        if (state_now == STATE_DATA && !ack)
            req_wdata <= hwdata;
    end

    // Read data
    always @(posedge hclk) begin
        if (state_now == STATE_WAIT && ack)
            hrdata <= ack_rdata;
    end

endmodule
