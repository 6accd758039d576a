// ============================================================================
// lane_group.v : partition of lanes with their SRAMs and operation store
// ============================================================================

module lane_group #(
    parameter LANES_PER_GROUP  = 4,
    parameter MATH_REG_LATENCY = 6,
    parameter MATH_RES_LATENCY = 9
) (
    input  wire                          core_clk,
    input  wire                          hclk,
    input  wire                          core_rst_n,

    input  wire                          op_valid,
    input  wire [95:0]                   op_data,
    output reg                           op_free,
    input  wire                          op_flush_done,
    output reg                           op_busy,
    output reg  [LANES_PER_GROUP-1:0]    op_retire,
    output reg  [LANES_PER_GROUP-1:0]    op_row,

    input  wire                          fill_x_valid,
    input  wire [7:0]                    fill_x_addr,
    input  wire [31:0]                   fill_x_data,
    input  wire                          fill_x_done,
    output reg  [LANES_PER_GROUP-1:0]    fill_x_wait,
    input  wire                          fill_pair_valid,
    input  wire                          fill_pair_bank,
    input  wire [7:0]                    fill_pair_addr,
    input  wire [64*LANES_PER_GROUP-1:0] fill_pair_data,
    input  wire [1:0]                    fill_bank_done,
    output reg  [2*LANES_PER_GROUP-1:0]  fill_bank_release,
    input  wire                          fill_count_valid,
    input  wire [28*LANES_PER_GROUP-1:0] fill_count_data,
    output reg  [LANES_PER_GROUP-1:0]    fill_count_credit,
    output reg  [LANES_PER_GROUP-1:0]    fill_count_free,

    output reg  [LANES_PER_GROUP-1:0]    wb_req_valid,
    output reg  [19*LANES_PER_GROUP-1:0] wb_req_line,
    input  wire [LANES_PER_GROUP-1:0]    wb_grant_valid,
    input  wire [3*LANES_PER_GROUP-1:0]  wb_grant_slot,
    input  wire                          wb_evict_valid,
    input  wire [2:0]                    wb_evict_slot,
    output wire [32*LANES_PER_GROUP-1:0] wb_evict_data,
    output reg  [LANES_PER_GROUP-1:0]    wb_flush_idle,

    input  wire                          scan_en,
    input  wire                          scan_mode,
    input  wire [8:0]                    scan_in,
    output wire [8:0]                    scan_out
);

  localparam L = LANES_PER_GROUP;

  // Chains are stitched by the flow
  assign scan_out = 9'd0;

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  // Reset input register
  // The synchronized reset crosses the top in up to 600 ps, so it is taken
  // into a register here. The partition leaves reset one cycle after the top,
  // still ahead of the first operation or fill write, which reaches the pins
  // at least one cycle later.
  reg          reset_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  reg          op_valid_q;
  reg [55:0]   op_data_q;
  reg          op_flush_done_q;
  reg          fill_x_valid_q;
  reg [7:0]    fill_x_addr_q;
  reg [31:0]   fill_x_data_q;
  reg          fill_x_done_q;
  reg          fill_pair_valid_q;
  reg          fill_pair_bank_q;
  reg [7:0]    fill_pair_addr_q;
  reg [64*L-1:0] fill_pair_data_q;
  reg [1:0]    fill_bank_done_q;
  reg          fill_count_valid_q;
  reg [28*L-1:0] fill_count_data_q;
  reg [L-1:0]  wb_grant_valid_q;
  reg [3*L-1:0] wb_grant_slot_q;
  reg          wb_evict_valid_q;
  reg [2:0]    wb_evict_slot_q;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
      op_flush_done_q <= 1'b0;
      fill_x_valid_q <= 1'b0;
      fill_x_done_q <= 1'b0;
      fill_pair_valid_q <= 1'b0;
      fill_bank_done_q <= 2'b00;
      fill_count_valid_q <= 1'b0;
      wb_grant_valid_q <= {L{1'b0}};
      wb_evict_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      op_flush_done_q <= op_flush_done;
      fill_x_valid_q <= fill_x_valid;
      fill_x_done_q <= fill_x_done;
      fill_pair_valid_q <= fill_pair_valid;
      fill_bank_done_q <= fill_bank_done;
      fill_count_valid_q <= fill_count_valid;
      wb_grant_valid_q <= wb_grant_valid;
      wb_evict_valid_q <= wb_evict_valid;
    end
  end

  // Only the opcode and the register and immediate fields reach the lanes
  always @(posedge core_clk) begin
    if (op_valid) begin
      op_data_q <= {op_data[95:92], op_data[60:56], op_data[52:48], op_data[44:40],
                    op_data[36:32], op_data[31:0]};
    end
    if (fill_x_valid) begin
      fill_x_addr_q <= fill_x_addr;
      fill_x_data_q <= fill_x_data;
    end
    if (fill_pair_valid) begin
      fill_pair_bank_q <= fill_pair_bank;
      fill_pair_addr_q <= fill_pair_addr;
      fill_pair_data_q <= fill_pair_data;
    end
    if (fill_count_valid) begin
      fill_count_data_q <= fill_count_data;
    end
    wb_grant_slot_q <= wb_grant_slot;
    if (wb_evict_valid) begin
      wb_evict_slot_q <= wb_evict_slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Operation store
  // ----------------------------------------------------------------------------

  wire [59:0]     op_word;
  wire [L-1:0]    op_available;
  wire [60*L-1:0] op_read_data;
  wire [L-1:0]    op_take;
  wire            op_free_pulse;
  wire            op_occupied;

  // Decoded on the way into the store, in the word the lanes issue from
  assign op_word = {op_data_q[55:52] == 4'd1,
                    op_data_q[55:52] == 4'd4,
                    op_data_q[55:52] == 4'd5,
                    op_data_q[55:52] == 4'd8,
                    op_data_q[55:52] == 4'd9,
                    op_data_q[55:52] == 4'd10,
                    op_data_q[55:52] == 4'd11,
                    op_data_q[16],
                    op_data_q[36:32],
                    op_data_q[41:37],
                    op_data_q[46:42],
                    op_data_q[51:47],
                    op_data_q[31:0]};

  op_store #(
      .LANES (L),
      .WIDTH (60)
  ) u_op_store (
      .clk         (core_clk),
      .rst_n       (reset_n),
      .write_valid (op_valid_q),
      .write_data  (op_word),
      .take        (op_take),
      .available   (op_available),
      .read_data   (op_read_data),
      .free        (op_free_pulse),
      .occupied    (op_occupied)
  );

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  wire [L-1:0]    lane_retire;
  wire [L-1:0]    lane_row;
  wire [L-1:0]    lane_busy;
  wire [L-1:0]    lane_x_wait;
  wire [2*L-1:0]  lane_bank_release;
  wire [L-1:0]    lane_count_credit;
  wire [L-1:0]    lane_count_free;
  wire [L-1:0]    lane_req_valid;
  wire [19*L-1:0] lane_req_line;
  wire [L-1:0]    lane_flush_idle;

  genvar l;
  generate
    for (l = 0; l < L; l = l + 1) begin : g_lane
      lane #(
          .MATH_REG_LATENCY (MATH_REG_LATENCY),
          .MATH_RES_LATENCY (MATH_RES_LATENCY)
      ) u_lane (
          .clk               (core_clk),
          .rst_n             (reset_n),
          .scan_en           (scan_en),
          .op_available      (op_available[l]),
          .op_data           (op_read_data[60*l +: 60]),
          .op_take           (op_take[l]),
          .op_flush_done     (op_flush_done_q),
          .op_retire         (lane_retire[l]),
          .op_row            (lane_row[l]),
          .busy              (lane_busy[l]),
          .fill_x_valid      (fill_x_valid_q),
          .fill_x_addr       (fill_x_addr_q),
          .fill_x_data       (fill_x_data_q),
          .fill_x_done       (fill_x_done_q),
          .fill_x_wait       (lane_x_wait[l]),
          .fill_pair_valid   (fill_pair_valid_q),
          .fill_pair_bank    (fill_pair_bank_q),
          .fill_pair_addr    (fill_pair_addr_q),
          .fill_pair_data    (fill_pair_data_q[64*l +: 64]),
          .fill_bank_done    (fill_bank_done_q),
          .fill_bank_release (lane_bank_release[2*l +: 2]),
          .fill_count_valid  (fill_count_valid_q),
          .fill_count_data   (fill_count_data_q[28*l +: 28]),
          .fill_count_credit (lane_count_credit[l]),
          .fill_count_free   (lane_count_free[l]),
          .wb_req_valid      (lane_req_valid[l]),
          .wb_req_line       (lane_req_line[19*l +: 19]),
          .wb_grant_valid    (wb_grant_valid_q[l]),
          .wb_grant_slot     (wb_grant_slot_q[3*l +: 3]),
          .wb_evict_valid    (wb_evict_valid_q),
          .wb_evict_slot     (wb_evict_slot_q),
          .wb_evict_data     (wb_evict_data[32*l +: 32]),
          .wb_flush_idle     (lane_flush_idle[l])
      );
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------

  // wb_evict_data leaves straight from the lanes' eviction registers, which
  // are the output registers of that bus.
  always @(posedge core_clk) begin
    if (!reset_n) begin
      op_free <= 1'b0;
      op_busy <= 1'b0;
      op_retire <= {L{1'b0}};
      op_row <= {L{1'b0}};
      fill_x_wait <= {L{1'b0}};
      fill_bank_release <= {2*L{1'b0}};
      fill_count_credit <= {L{1'b0}};
      fill_count_free <= {L{1'b0}};
      wb_req_valid <= {L{1'b0}};
      wb_flush_idle <= {L{1'b0}};
    end else begin
      op_free <= op_free_pulse;
      op_busy <= op_occupied || op_valid_q || (|lane_busy);
      op_retire <= lane_retire;
      op_row <= lane_row;
      fill_x_wait <= lane_x_wait;
      fill_bank_release <= lane_bank_release;
      fill_count_credit <= lane_count_credit;
      fill_count_free <= lane_count_free;
      wb_req_valid <= lane_req_valid;
      wb_flush_idle <= lane_flush_idle;
    end
  end

  always @(posedge core_clk) begin
    wb_req_line <= lane_req_line;
  end

  // ----------------------------------------------------------------------------
  // Operation latency through the partition
  // ----------------------------------------------------------------------------

  // Checks start after the first reset cycle. The reset register has no
  // reset of its own, so from a random start it can be high at the first edge.
  reg checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The partition spends three of the top's four cycles from the accepting
  // edge to the issue register: the input register, the store and the issue
  // register. An operation at the pins that finds a lane caught up is in the
  // store for that lane two edges later, and the lane loads its issue register
  // from the store on the next edge if its issue stage is free.
  generate
    for (l = 0; l < L; l = l + 1) begin : g_latency
      assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_armed)
          $past(op_valid && !op_valid_q && !op_available[l], 2) && $past(reset_n, 2)
          |-> op_available[l]);
    end
  endgenerate

  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !checks_armed)
      $past(op_valid) && $past(reset_n) |-> op_valid_q);

endmodule
