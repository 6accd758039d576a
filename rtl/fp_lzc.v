// ============================================================================
// fp_lzc.v : 64-bit leading zero count, tree form
// ============================================================================

// The caller must keep at least one bit set, because an all-zero input
// counts as 63.
module fp_lzc (
    input  wire [63:0] value,
    output wire [5:0]  count
);

    wire [31:0] valid_2;
    wire [31:0] count_2;
    wire [15:0] valid_4;
    wire [31:0] count_4;
    wire [7:0]  valid_8;
    wire [23:0] count_8;
    wire [3:0]  valid_16;
    wire [15:0] count_16;
    wire [1:0]  valid_32;
    wire [9:0]  count_32;

    genvar i;

    // pairs of bits
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_pair
            assign valid_2[i] = value[2*i+1] | value[2*i];
            assign count_2[i] = ~value[2*i+1];
        end
    endgenerate

    // groups of 4
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_four
            assign valid_4[i] = valid_2[2*i+1] | valid_2[2*i];
            assign count_4[2*i+1:2*i] = valid_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
        end
    endgenerate

    // groups of 8
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_eight
            assign valid_8[i] = valid_4[2*i+1] | valid_4[2*i];
            assign count_8[3*i+2:3*i] = valid_4[2*i+1] ? {1'b0, count_4[4*i+3:4*i+2]} : {1'b1, count_4[4*i+1:4*i]};
        end
    endgenerate

    // groups of 16
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_sixteen
            assign valid_16[i] = valid_8[2*i+1] | valid_8[2*i];
            assign count_16[4*i+3:4*i] = valid_8[2*i+1] ? {1'b0, count_8[6*i+5:6*i+3]} : {1'b1, count_8[6*i+2:6*i]};
        end
    endgenerate

    // groups of 32
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_thirty_two
            assign valid_32[i] = valid_16[2*i+1] | valid_16[2*i];
            assign count_32[5*i+4:5*i] = valid_16[2*i+1] ? {1'b0, count_16[8*i+7:8*i+4]} : {1'b1, count_16[8*i+3:8*i]};
        end
    endgenerate

    assign count = valid_32[1] ? {1'b0, count_32[9:5]} : {1'b1, count_32[4:0]};

endmodule
