// ============================================================================
// op_store.v : eight-entry operation store with one pointer per lane
// ============================================================================

module op_store #(
    parameter LANES = 4,
    parameter WIDTH = 65
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   write_valid,
    input  wire [WIDTH-1:0]       write_data,
    input  wire [LANES-1:0]       take,
    output wire [LANES-1:0]       available,
    output wire [LANES*WIDTH-1:0] read_data,
    output wire                   free,
    output wire                   occupied
);

  localparam DEPTH = 8;

  reg  [WIDTH-1:0] entry [0:DEPTH-1];
  reg  [3:0]       write_pointer;
  reg  [3:0]       free_pointer;
  wire [LANES-1:0] passed;
  wire             full;

  // ----------------------------------------------------------------------------
  // Entries and write pointer
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer[2:0]] <= write_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane read pointers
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

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      reg [3:0] read_pointer;

      always @(posedge clk) begin
        if (!rst_n) begin
          read_pointer <= 4'd0;
        end else if (take[l]) begin
          read_pointer <= read_pointer + 4'd1;
        end
      end

      assign available[l] = read_pointer != write_pointer;
      assign passed[l] = read_pointer != free_pointer;
      assign read_data[l*WIDTH +: WIDTH] = entry[read_pointer[2:0]];

      // Take only what is there
      always @(posedge clk) begin
        if (rst_n && checks_armed) begin
          assert (!take[l] || available[l]);
        end
      end
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Release behind the slowest lane
  // ----------------------------------------------------------------------------

  assign free = &passed;
  assign occupied = write_pointer != free_pointer;
  assign full = (write_pointer[2:0] == free_pointer[2:0]) && (write_pointer[3] != free_pointer[3]);

  always @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= 4'd0;
    end else if (free) begin
      free_pointer <= free_pointer + 4'd1;
    end
  end

  // Credit overrun from the top
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write_valid && full));
    end
  end

endmodule
