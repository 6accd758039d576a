// ============================================================================
// reset_release.v : asynchronous-assert reset released at the next edge
// ============================================================================

module reset_release (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    wire stage_qn;

    // Set by SETN (QN low) while rst_in_n is low, and loads 0 (QN high) at the
    // first edge after it rises. rst_in_n must rise synchronously to clk.
    DFFASRHQNx1_ASAP7_75t_R u_stage (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (rst_in_n),
        .QN     (stage_qn)
    );

    // Scan bypass, from kit cells as in reset_sync
    wire scan_mode_n;

    INVx1_ASAP7_75t_R u_bypass_invert (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    OA22x2_ASAP7_75t_R u_bypass (
        .A1 (scan_mode_n),
        .A2 (rst_in_n),
        .B1 (scan_mode),
        .B2 (stage_qn),
        .Y  (rst_out_n)
    );

endmodule
