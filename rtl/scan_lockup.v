// ============================================================================
// scan_lockup.v : lockup latches between partition scan segments
// ============================================================================

module scan_lockup (
    input  wire       core_clk,
    input  wire       hclk,
    input  wire [8:0] scan_in,
    output wire [8:0] scan_out
);

    // The latches open while the clock is low, so a bit launched by one
    // partition is held for half a cycle and the next partition's later
    // clock cannot take it twice.
    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : g_core
            DLLx1_ASAP7_75t_R u_latch (
                .CLK (core_clk),
                .D   (scan_in[chain]),
                .Q   (scan_out[chain])
            );
        end
    endgenerate

    // chain 8 shifts on hclk
    DLLx1_ASAP7_75t_R u_hclk_latch (
        .CLK (hclk),
        .D   (scan_in[8]),
        .Q   (scan_out[8])
    );

endmodule
