// ============================================================================
// stack_vpu.v : partial-eviction flag as logic on revision A's nets
// ============================================================================

// Registers give only their inverted output (QN), spare flops included. The
// write data's bit 10 has no register in revision A, so it takes a spare
// hclk flop, loaded as the other bits are.
module partial_flag_hclk (
    input  wire       hwdata_10,
    input  wire [1:0] state_n,
    input  wire       ack_seen_n,
    input  wire       wdata_10_n,
    output wire       wdata_10_d
);

  wire wdata_load;

  assign wdata_load = (state_n == 2'b10) && ack_seen_n;
  assign wdata_10_d = wdata_load ? hwdata_10 : !wdata_10_n;

endmodule

// STATUS reads 0 in bit 10 in revision A, so the flag is added to the read
// word. The reset is the register file's buffered core reset, which is active
// high after synthesis.
module partial_flag_core (
    input  wire core_reset,
    input  wire status_select,
    input  wire status_write,
    input  wire wdata_10_n,
    input  wire partial_seen_n,
    input  wire flag_n,
    output wire flag_d,

    input  wire rdata_10,
    output wire rdata_10_b
);

  assign flag_d = !core_reset && ((!flag_n && !(status_write && !wdata_10_n)) || !partial_seen_n);
  assign rdata_10_b = rdata_10 || (status_select && !flag_n);

endmodule
