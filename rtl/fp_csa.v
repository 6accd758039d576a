// ============================================================================
// fp_csa.v : carry-save adder over whole vectors
// ============================================================================

module fp_csa #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] in_a,
    input  wire [WIDTH-1:0] in_b,
    input  wire [WIDTH-1:0] in_c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    assign sum = in_a ^ in_b ^ in_c;
    assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

    // Carries out of the top bit are dropped, because every sum fits the width
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
