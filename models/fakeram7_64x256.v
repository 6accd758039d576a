// ============================================================================
// fakeram7_64x256.v : simulation model of the 64 x 256 macro
// ============================================================================

module fakeram7_64x256 (
    output reg  [255:0]   rd_out,
    input  wire [5:0]     addr_in,
    input  wire           we_in,
    input  wire [255:0]   wd_in,
    input  wire           clk,
    input  wire           ce_in
);

    localparam DEPTH = 64;

    reg [255:0] memory [0:DEPTH-1];

    integer index;

    // A write replaces the word and the read port returns the old contents.
    // A write whose enable or address is unknown may land anywhere, so in a
    // four-state run it makes the whole array unknown.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in === 1'bx || (we_in === 1'b1 && ^addr_in === 1'bx)) begin
                for (index = 0; index < DEPTH; index = index + 1) begin
                    memory[index] <= {256{1'bx}};
                end
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
