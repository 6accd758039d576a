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
    output wire [31:0]           value
);

    // The count is kept as two 16-bit halves with the low half's carry
    // registered between them, to halve the adder. The low half is shown one
    // cycle late so that value is always a consistent count, one cycle old.
    reg  [15:0] low;
    reg         low_carry;
    reg  [15:0] high;
    reg  [15:0] low_shown;

    wire [16:0] low_sum = {1'b0, low} + {{(17-STEP_WIDTH){1'b0}}, step};

    // A clear in the same cycle as an event wins, so the counter reads 0.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            low       <= 16'd0;
            low_carry <= 1'b0;
            high      <= 16'd0;
            low_shown <= 16'd0;
        end else begin
            if (enable)
                low <= low_sum[15:0];
            low_carry <= enable & low_sum[16];
            high      <= high + {15'd0, low_carry};
            low_shown <= low;
        end
    end

    assign value = {high, low_shown};

endmodule
