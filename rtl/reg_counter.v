// ============================================================================
// reg_counter.v : 32-bit performance counter with clear
// ============================================================================

module reg_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  clear,
    input  wire                  enable,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [31:0]           value
);

    // A clear in the same cycle as an event wins, so the counter reads 0.
    always @(posedge clk) begin
        if (!rst_n || clear)
            value <= 32'd0;
        else if (enable)
            value <= value + {{(32-STEP_WIDTH){1'b0}}, step};
    end

endmodule
