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

    // scan bypass
    assign rst_out_n = scan_mode ? rst_in_n : stage2_qn;

endmodule
