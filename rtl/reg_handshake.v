// ============================================================================
// reg_handshake.v : core_clk side of the register handshake
// ============================================================================

module reg_handshake (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        req,
    input  wire        core_up,
    input  wire        hclk_up,
    input  wire        req_write,
    input  wire [31:0] reg_rdata,

    output wire        reg_write,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         ack_err
);

    // One access for each rise of the request, performed and acknowledged
    // at the end of the cycle that sees it. The access is refused, with the
    // error bit and nothing written, while either view of the core reset
    // shows it: core_up is the core logic's own reset, hclk_up the AHB
    // slave's. A reset that reaches the registers before the access without
    // showing in either view fell less than two cycles before it and lasts
    // four, so the hclk side still holds it when the slave takes the
    // acknowledge, or it fell so close to that edge that it came after the
    // hclk edge two cycles before the one that decides the response.
    wire up    = core_up & hclk_up;
    wire start = req & ~ack;

    assign reg_write = start & up & req_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack     <= 1'b0;
            ack_err <= 1'b0;
        end else if (start) begin
            ack     <= 1'b1;
            ack_err <= ~up;
        end else if (!req) begin
            ack     <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start)
            ack_rdata <= up ? reg_rdata : 32'd0;
    end

endmodule
