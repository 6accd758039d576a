// ============================================================================
// lane_results.v : result queue, write-buffer requests and line words
// ============================================================================

module lane_results #(
    parameter REQUEST_LIMIT = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reserve,
    output wire        reserve_ok,
    output wire        idle,

    input  wire        result_valid,
    input  wire [18:0] result_line,
    input  wire [31:0] result_value,

    output wire        request_valid,
    output wire [18:0] request_line,
    input  wire        grant_valid,
    input  wire [2:0]  grant_slot,
    input  wire        evict_valid,
    input  wire [2:0]  evict_slot,
    output reg  [31:0] evict_data
);

  localparam DEPTH = 16;

  // ----------------------------------------------------------------------------
  // Slot reservation: queued results plus results still in the pipeline
  // ----------------------------------------------------------------------------

  // The count and its flags step by the late reserve and grant through a
  // final select
  reg  [4:0] reserved;
  reg        reserved_full;
  reg        reserved_almost;
  reg  [4:0] reserved_next;
  reg        full_next;
  reg        almost_next;

  assign reserve_ok = !reserved_full;
  assign idle = reserved == 5'd0;

  always @(*) begin
    reserved_next = reserved;
    full_next = reserved_full;
    almost_next = reserved_almost;
    if (reserve && !grant_valid) begin
      reserved_next = reserved + 5'd1;
      full_next = reserved_almost;
      almost_next = reserved == DEPTH - 2;
    end
    if (grant_valid && !reserve) begin
      reserved_next = reserved - 5'd1;
      full_next = 1'b0;
      almost_next = reserved_full;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 5'd0;
      reserved_full <= 1'b0;
      reserved_almost <= 1'b0;
    end else begin
      reserved <= reserved_next;
      reserved_full <= full_next;
      reserved_almost <= almost_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Result queue
  // ----------------------------------------------------------------------------

  reg [18:0] queue_line  [0:DEPTH-1];
  reg [31:0] queue_value [0:DEPTH-1];
  reg [4:0]  head;
  reg [4:0]  request;
  reg [4:0]  tail;
  wire [4:0] outstanding;

  always @(posedge clk) begin
    if (result_valid) begin
      queue_line[tail[3:0]] <= result_line;
      queue_value[tail[3:0]] <= result_value;
    end
  end

  assign outstanding = request - head;
  assign request_valid = request != tail && (outstanding != REQUEST_LIMIT || grant_valid);
  assign request_line = queue_line[request[3:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      request <= 5'd0;
      tail <= 5'd0;
    end else begin
      if (result_valid) begin
        tail <= tail + 5'd1;
      end
      if (request_valid) begin
        request <= request + 5'd1;
      end
      if (grant_valid) begin
        head <= head + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line words: the grant writes the head result, the eviction reads a slot
  // ----------------------------------------------------------------------------

  reg [31:0] line_word [0:7];

  always @(posedge clk) begin
    if (grant_valid) begin
      line_word[grant_slot] <= queue_value[head[3:0]];
    end
  end

  always @(posedge clk) begin
    if (evict_valid) begin
      evict_data <= line_word[evict_slot];
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // Checks start after the first reset cycle. The reset register has no
  // reset of its own, so from a random start it can be high at the first edge.
  reg checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (reserved <= DEPTH);
      assert (reserved_full == (reserved == DEPTH));
      assert (reserved_almost == (reserved == DEPTH - 1));
      assert (!(reserve && !reserve_ok));
      assert (!grant_valid || outstanding != 5'd0);
      assert (outstanding <= REQUEST_LIMIT);
      assert (!(result_valid && (tail - head) == DEPTH));
    end
  end

endmodule
