// ============================================================================
// fp_unpack.v : binary32 classification with subnormal flush
// ============================================================================

// The result keeps the input word in its low 32 bits, so a normal number
// needs no repacking. Subnormals are marked zero and keep their sign.
module fp_unpack (
    input  wire [31:0] value,
    output wire [34:0] unpacked
);

    wire exponent_max;
    wire exponent_min;
    wire fraction_set;

    assign exponent_max = &value[30:23];
    assign exponent_min = ~|value[30:23];
    assign fraction_set = |value[22:0];

    assign unpacked[34] = exponent_max & fraction_set;
    assign unpacked[33] = exponent_max & ~fraction_set;
    assign unpacked[32] = exponent_min;
    assign unpacked[31:0] = value;

endmodule
