// ============================================================================
// lane_regfile.v : 32 x 32-bit register file, three reads, one write
// ============================================================================

module lane_regfile (
    input  wire        clk,
    input  wire        write_valid,
    input  wire [4:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire [4:0]  read_addr_a,
    input  wire [4:0]  read_addr_b,
    input  wire [4:0]  read_addr_c,
    output wire [31:0] read_data_a,
    output wire [31:0] read_data_b,
    output wire [31:0] read_data_c
);

  reg [31:0] register [0:31];

  always @(posedge clk) begin
    if (write_valid) begin
      register[write_addr] <= write_data;
    end
  end

  assign read_data_a = register[read_addr_a];
  assign read_data_b = register[read_addr_b];
  assign read_data_c = register[read_addr_c];

endmodule
