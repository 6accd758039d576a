// ============================================================================
// reg_handshake.v : core_clk side of the register handshake
// ============================================================================

module reg_handshake (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        req,
    input  wire        core_up,
    input  wire        req_write,
    input  wire [31:0] reg_rdata,

    output wire        reg_write,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         ack_err
);

    // One access for each rise of the request. While the core is in reset the
    // request is answered with the error bit and nothing is written.
    wire start = req & ~ack;

    assign reg_write = start & core_up & req_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack     <= 1'b0;
            ack_err <= 1'b0;
        end else if (start) begin
            ack     <= 1'b1;
            ack_err <= ~core_up;
        end else if (!req) begin
            ack     <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start)
            ack_rdata <= core_up ? reg_rdata : 32'd0;
    end

endmodule
