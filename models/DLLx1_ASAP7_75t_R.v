// ============================================================================
// DLLx1_ASAP7_75t_R.v : behavioural model of the kit low-open latch
// ============================================================================

module DLLx1_ASAP7_75t_R (
    output wire Q,
    input  wire D,
    input  wire CLK
);

    reg state;

    // transparent while CLK is low
    always_latch begin
        if (!CLK) begin
            state = D;
        end
    end

    assign Q = state;

endmodule
