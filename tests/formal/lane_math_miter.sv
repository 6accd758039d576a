// ============================================================================
// lane_math_miter.sv : lane_math against a mutated copy
// ============================================================================

module lane_math_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        in_valid,
    input wire [1:0]  in_kind,
    input wire [31:0] in_a,
    input wire [31:0] in_b,
    input wire [31:0] in_c,
    input wire [4:0]  in_rd,
    input wire        in_row_end,
    input wire [18:0] in_line,
    input wire [4:0]  idle_rd
);

    // With IDLE_RD the copy takes any destination while in_valid is low
    wire [4:0] mutant_rd;

`ifdef IDLE_RD
    assign mutant_rd = in_valid ? in_rd : idle_rd;
`else
    assign mutant_rd = in_rd;
`endif

    wire [90:0] good;
    wire [90:0] mutant;

    lane_math u_good (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_kind       (in_kind),
        .in_a          (in_a),
        .in_b          (in_b),
        .in_c          (in_c),
        .in_rd         (in_rd),
        .in_row_end    (in_row_end),
        .in_line       (in_line),
        .out_res_valid (good[0]),
        .out_res_line  (good[19:1]),
        .out_res_value (good[51:20]),
        .out_reg_valid (good[52]),
        .out_reg_rd    (good[57:53]),
        .out_reg_value (good[89:58]),
        .out_retire    (good[90])
    );

    lane_math_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_kind       (in_kind),
        .in_a          (in_a),
        .in_b          (in_b),
        .in_c          (in_c),
        .in_rd         (mutant_rd),
        .in_row_end    (in_row_end),
        .in_line       (in_line),
        .out_res_valid (mutant[0]),
        .out_res_line  (mutant[19:1]),
        .out_res_value (mutant[51:20]),
        .out_reg_valid (mutant[52]),
        .out_reg_rd    (mutant[57:53]),
        .out_reg_value (mutant[89:58]),
        .out_retire    (mutant[90])
    );

    // Both copies start from zeros, held in reset for the first cycle
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) assume (!rst_n);
`ifdef IDLE_RD
        // The register file takes out_reg_rd only with out_reg_valid
        if (started) assert ({good[90:58], good[52:0]} == {mutant[90:58], mutant[52:0]});
        if (started && good[52]) assert (good[57:53] == mutant[57:53]);
`else
        if (started) assert (good == mutant);
`endif
    end

endmodule
