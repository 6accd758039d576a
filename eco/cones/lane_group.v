// ============================================================================
// lane_group.v : zero-count change as logic on revision A's nets
// ============================================================================

// One lane. Registers of revision A give only their inverted output (QN).
module zero_count_lane (
    input  wire consume,
    input  wire current_zero_n,
    input  wire row_end_token,
    input  wire result_reserve,
    output wire row_end_token_b,
    output wire result_reserve_b
);

  wire zero_row;

  assign zero_row = consume && !current_zero_n;
  assign row_end_token_b = row_end_token || zero_row;
  assign result_reserve_b = result_reserve || zero_row;

endmodule

module zero_count_cone (
    input  wire [3:0] consume,
    input  wire [3:0] current_zero_n,
    input  wire [3:0] row_end_token,
    input  wire [3:0] result_reserve,
    output wire [3:0] row_end_token_b,
    output wire [3:0] result_reserve_b
);

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      zero_count_lane u_lane (
          .consume          (consume[lane]),
          .current_zero_n   (current_zero_n[lane]),
          .row_end_token    (row_end_token[lane]),
          .result_reserve   (result_reserve[lane]),
          .row_end_token_b  (row_end_token_b[lane]),
          .result_reserve_b (result_reserve_b[lane])
      );
    end
  endgenerate

endmodule
