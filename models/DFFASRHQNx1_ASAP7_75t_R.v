// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v : behavioural model of the kit set/reset flop
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
    output reg  QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    // SETN wins when both are low, as in the Liberty description.
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule
