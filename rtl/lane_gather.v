// ============================================================================
// lane_gather.v : matrix banks, x RAM and operand pipeline
// ============================================================================

module lane_gather (
    input  wire        clk,
    input  wire        rst_n,

    // token from the issue stage
    input  wire        token_valid,
    input  wire [1:0]  token_kind,
    input  wire        token_row_end,
    input  wire        token_bank_read,
    input  wire        token_bank,
    input  wire [7:0]  token_address,
    input  wire        token_x_read,
    input  wire        token_x_from_payload,
    input  wire [1:0]  token_a_select,
    input  wire        token_b_select,
    input  wire [4:0]  token_dest,
    input  wire [31:0] token_payload,

    // fill writes
    input  wire        fill_pair_valid,
    input  wire        fill_pair_bank,
    input  wire [7:0]  fill_pair_addr,
    input  wire [63:0] fill_pair_data,
    input  wire        fill_x_valid,
    input  wire [7:0]  fill_x_addr,
    input  wire [31:0] fill_x_data,

    // register file read ports
    output wire [4:0]  reg_addr_a,
    output wire [4:0]  reg_addr_b,
    output wire [4:0]  reg_addr_c,
    input  wire [31:0] reg_data_a,
    input  wire [31:0] reg_data_b,
    input  wire [31:0] reg_data_c,

    // operands to the arithmetic unit
    output wire        math_valid,
    output wire [1:0]  math_kind,
    output wire [31:0] math_a,
    output wire [31:0] math_b,
    output wire [31:0] math_c,
    output wire [4:0]  math_rd,
    output wire        math_row_end,
    output wire [18:0] math_line,

    output wire        x_read_pending,
    output wire        tokens
);

  localparam A_VALUE   = 2'd0;
  localparam A_PAYLOAD = 2'd1;
  localparam A_X       = 2'd2;

  // ----------------------------------------------------------------------------
  // G1: bank address register drives the bank
  // ----------------------------------------------------------------------------

  reg        g1_valid;
  reg        g1_bank_read;
  reg        g1_x_read;
  reg [1:0]  g1_kind;
  reg        g1_row_end;
  reg        g1_bank;
  reg [7:0]  g1_address;
  reg        g1_x_from_payload;
  reg [1:0]  g1_a_select;
  reg        g1_b_select;
  reg [4:0]  g1_dest;
  reg [31:0] g1_payload;

  // A row end is a token of its own, valid with or without an entry, so
  // its flag resets and moves every cycle and the line index moves with it.
  always @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_row_end <= 1'b0;
      g1_bank_read <= 1'b0;
      g1_x_read <= 1'b0;
    end else begin
      g1_valid <= token_valid;
      g1_row_end <= token_row_end;
      g1_bank_read <= token_valid && token_bank_read;
      g1_x_read <= token_valid && token_x_read;
    end
  end

  // Loaded every cycle, so the issue decision drives no enable here
  always @(posedge clk) begin
    g1_kind <= token_kind;
    g1_bank <= token_bank;
    g1_address <= token_address;
    g1_x_from_payload <= token_x_from_payload;
    g1_a_select <= token_a_select;
    g1_b_select <= token_b_select;
    g1_dest <= token_dest;
    g1_payload <= token_payload;
  end

  // ----------------------------------------------------------------------------
  // Matrix banks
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

  wire [63:0] bank_rdata [0:1];

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      wire fill_write;
      wire gather_read;

      assign fill_write = fill_pair_valid && fill_pair_bank == b;
      assign gather_read = g1_bank_read && g1_bank == b;

      sram_256x64 u_bank (
          .clk   (clk),
          .ce    (fill_write || gather_read),
          .we    (fill_write),
          .addr  (fill_write ? fill_pair_addr : g1_address),
          .wdata (fill_pair_data),
          .rdata (bank_rdata[b])
      );

      // The fill writes only a released bank
      always @(posedge clk) begin
        if (rst_n && checks_armed) begin
          assert (!(fill_write && gather_read));
        end
      end
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // G2: bank word arrives
  // ----------------------------------------------------------------------------

  reg        g2_valid;
  reg        g2_x_read;
  reg [1:0]  g2_kind;
  reg        g2_row_end;
  reg        g2_bank;
  reg        g2_x_from_payload;
  reg [1:0]  g2_a_select;
  reg        g2_b_select;
  reg [4:0]  g2_dest;
  reg [31:0] g2_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
      g2_row_end <= 1'b0;
      g2_x_read <= 1'b0;
    end else begin
      g2_valid <= g1_valid;
      g2_row_end <= g1_row_end;
      g2_x_read <= g1_x_read;
    end
  end

  always @(posedge clk) begin
    if (g1_valid) begin
      g2_kind <= g1_kind;
      g2_bank <= g1_bank;
      g2_x_from_payload <= g1_x_from_payload;
      g2_a_select <= g1_a_select;
      g2_b_select <= g1_b_select;
      g2_dest <= g1_dest;
    end
    if (g1_valid || g1_row_end) begin
      g2_payload <= g1_payload;
    end
  end

  // ----------------------------------------------------------------------------
  // G3: bank word registered, column drives the x RAM
  // ----------------------------------------------------------------------------

  wire [63:0] bank_word;

  reg        g3_valid;
  reg        g3_x_read;
  reg [1:0]  g3_kind;
  reg        g3_row_end;
  reg [7:0]  g3_column;
  reg [31:0] g3_value;
  reg [1:0]  g3_a_select;
  reg        g3_b_select;
  reg [4:0]  g3_dest;
  reg [31:0] g3_payload;

  assign bank_word = g2_bank ? bank_rdata[1] : bank_rdata[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
      g3_row_end <= 1'b0;
      g3_x_read <= 1'b0;
    end else begin
      g3_valid <= g2_valid;
      g3_row_end <= g2_row_end;
      g3_x_read <= g2_x_read;
    end
  end

  always @(posedge clk) begin
    if (g2_valid) begin
      g3_kind <= g2_kind;
      g3_column <= g2_x_from_payload ? g2_payload[7:0] : bank_word[39:32];
      g3_value <= bank_word[31:0];
      g3_a_select <= g2_a_select;
      g3_b_select <= g2_b_select;
      g3_dest <= g2_dest;
    end
    if (g2_valid || g2_row_end) begin
      g3_payload <= g2_payload;
    end
  end

  // ----------------------------------------------------------------------------
  // x RAM
  // ----------------------------------------------------------------------------

  wire [31:0] x_rdata;

  sram_256x32 u_x_ram (
      .clk   (clk),
      .ce    (fill_x_valid || g3_x_read),
      .we    (fill_x_valid),
      .addr  (fill_x_valid ? fill_x_addr : g3_column),
      .wdata (fill_x_data),
      .rdata (x_rdata)
  );

  // The x fill waits for every earlier x read
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(fill_x_valid && g3_x_read));
    end
  end

  // ----------------------------------------------------------------------------
  // G4: x word and value move on to the operand register in lane_math
  // ----------------------------------------------------------------------------

  reg        g4_valid;
  reg [1:0]  g4_kind;
  reg        g4_row_end;
  reg [31:0] g4_value;
  reg [1:0]  g4_a_select;
  reg        g4_b_select;
  reg [4:0]  g4_dest;
  reg [31:0] g4_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      g4_valid <= 1'b0;
      g4_row_end <= 1'b0;
    end else begin
      g4_valid <= g3_valid;
      g4_row_end <= g3_row_end;
    end
  end

  always @(posedge clk) begin
    if (g3_valid) begin
      g4_kind <= g3_kind;
      g4_value <= g3_value;
      g4_a_select <= g3_a_select;
      g4_b_select <= g3_b_select;
      g4_dest <= g3_dest;
    end
    if (g3_valid || g3_row_end) begin
      g4_payload <= g3_payload;
    end
  end

  // Register operands are read here, so the scoreboard counts from issue to G4
  assign reg_addr_a = g4_payload[23:19];
  assign reg_addr_b = g4_payload[28:24];
  assign reg_addr_c = g4_payload[4:0];

  assign math_valid = g4_valid;
  assign math_kind = g4_kind;
  assign math_row_end = g4_row_end;
  assign math_line = g4_payload[18:0];
  assign math_rd = g4_dest;
  assign math_a = (g4_a_select == A_VALUE)   ? g4_value   :
                  (g4_a_select == A_PAYLOAD) ? g4_payload :
                  (g4_a_select == A_X)       ? x_rdata    : reg_data_a;
  assign math_b = g4_b_select ? reg_data_b : x_rdata;
  assign math_c = reg_data_c;

  assign x_read_pending = g1_x_read || g2_x_read || g3_x_read;
  // A row end without an entry has already taken a result slot, which keeps
  // the lane's clock running, so the clock enable needs no term for it.
  assign tokens = g1_valid || g2_valid || g3_valid || g4_valid;

  // ----------------------------------------------------------------------------
  // Bank address to operand register in four cycles
  // ----------------------------------------------------------------------------

  // The address register is loaded at the end of the issue cycle and the
  // operand register at the end of G4. The row-end flag and line index tag
  // the entry on its way, and the limit is five cycles.
  localparam GATHER_CYCLES = 4;

  initial begin
    assert (GATHER_CYCLES <= 5);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(g1_bank_read, GATHER_CYCLES - 1) |->
          math_valid && math_kind == 2'd0
          && math_row_end == $past(g1_row_end, GATHER_CYCLES - 1)
          && math_line == $past(g1_payload[18:0], GATHER_CYCLES - 1));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (math_valid && math_kind == 2'd0) |-> $past(g1_bank_read, GATHER_CYCLES - 1));

endmodule
