// ============================================================================
// reset_sync.v : asynchronous-assert, synchronous-release reset
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    wire stage1_qn;
    wire stage2_qn;

    // The kit flops only have an inverted output. Stage 1 is cleared by RESETN
    // (QN high) and loads 1 (QN low), stage 2 is set by SETN (QN low) and loads
    // stage 1 inverted, so stage 2 QN is the active-low reset with no gate between.
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_in_n),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_qn),
        .RESETN (1'b1),
        .SETN   (rst_in_n),
        .QN     (stage2_qn)
    );

    // Scan bypass, built from kit cells so that synthesis adds no term in
    // which rst_in_n reaches the output while scan_mode is low.
    wire scan_mode_n;

    INVx1_ASAP7_75t_R u_bypass_invert (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    OA22x2_ASAP7_75t_R u_bypass (
        .A1 (scan_mode_n),
        .A2 (rst_in_n),
        .B1 (scan_mode),
        .B2 (stage2_qn),
        .Y  (rst_out_n)
    );

endmodule
