// ============================================================================
// clock_gate.v : lane clock gate on the kit ICG
// ============================================================================

module clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // Held open during reset so the gated domain sees edges for its synchronous reset
    wire latch_enable = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (latch_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
