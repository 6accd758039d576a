// ============================================================================
// reg_file.v : identification, control, status and performance counters
// ============================================================================

module reg_file #(
    parameter LANES           = 16,
    parameter LANES_PER_GROUP = 4,
    parameter BUSY_WIDTH      = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  write,
    input  wire [9:0]            addr,
    input  wire [31:0]           wdata,
    (* keep *)
    output reg  [31:0]           rdata,

    input  wire [BUSY_WIDTH-1:0] busy,
    input  wire                  fill_err,
    input  wire                  op_err,
    input  wire                  count_err,
    input  wire                  evt_partial,
    input  wire                  evt_drained,
    input  wire [LANES-1:0]      retire,
    input  wire [LANES-1:0]      row,
    input  wire                  op_stall,
    input  wire                  fill_stall
);

    // ------------------------------------------------------------------------
    // Register map (word addresses)
    // ------------------------------------------------------------------------
    localparam [9:0]  ADDR_ID       = 10'h000;
    localparam [9:0]  ADDR_CONTROL  = 10'h001;
    localparam [9:0]  ADDR_STATUS   = 10'h002;
    localparam [9:0]  ADDR_ACTIVE   = 10'h004;
    localparam [9:0]  ADDR_RETIRED  = 10'h005;
    localparam [9:0]  ADDR_ROWS     = 10'h006;
    localparam [9:0]  ADDR_DRAINED  = 10'h007;
    localparam [9:0]  ADDR_PARTIAL  = 10'h008;
    localparam [9:0]  ADDR_STALL    = 10'h009;

    localparam [31:0] ID_VALUE      = 32'h5650_5501;

    localparam GROUPS      = LANES / LANES_PER_GROUP;
    localparam GROUP_WIDTH = $clog2(LANES_PER_GROUP + 1);
    localparam COUNT_WIDTH = $clog2(LANES + 1);

    // ------------------------------------------------------------------------
    // Error flags in
    // ------------------------------------------------------------------------
    reg fill_err_seen;
    reg op_err_seen;
    reg count_err_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_err_seen  <= 1'b0;
            op_err_seen    <= 1'b0;
            count_err_seen <= 1'b0;
        end else begin
            fill_err_seen  <= fill_err;
            op_err_seen    <= op_err;
            count_err_seen <= count_err;
        end
    end

    // ------------------------------------------------------------------------
    // Event pipeline
    // ------------------------------------------------------------------------
    // The events come from every corner of the die, so each one passes a
    // register near its source and a second one near the counters, and the
    // lane events are summed per partition on the way. Together with the
    // counters' registered carry, a count lags its event by four cycles. The
    // register map only needs counts that are exact once traffic stops.
    //
    // These stages have no reset, to keep the reset tree off their inputs.
    // Every source is a register that resets synchronously, and the core
    // reset lasts longer than the two stages, so they hold zeros when the
    // counters leave reset.
    reg [BUSY_WIDTH-1:0] busy_source;
    reg                  partial_source;
    reg                  drained_source;
    reg                  op_stall_source;
    reg                  fill_stall_source;

    always @(posedge clk) begin
        busy_source       <= busy;
        partial_source    <= evt_partial;
        drained_source    <= evt_drained;
        op_stall_source   <= op_stall;
        fill_stall_source <= fill_stall;
    end

    // Lane events summed per partition
    wire [GROUPS*GROUP_WIDTH-1:0] retire_group;
    wire [GROUPS*GROUP_WIDTH-1:0] row_group;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
            reg [GROUP_WIDTH-1:0] retire_count;
            reg [GROUP_WIDTH-1:0] row_count;
            reg [GROUP_WIDTH-1:0] retire_next;
            reg [GROUP_WIDTH-1:0] row_next;

            always @(*) begin
                retire_next = {GROUP_WIDTH{1'b0}};
                row_next    = {GROUP_WIDTH{1'b0}};
                for (int l = 0; l < LANES_PER_GROUP; l++) begin
                    retire_next = retire_next + {{(GROUP_WIDTH-1){1'b0}}, retire[g*LANES_PER_GROUP+l]};
                    row_next    = row_next + {{(GROUP_WIDTH-1){1'b0}}, row[g*LANES_PER_GROUP+l]};
                end
            end

            always @(posedge clk) begin
                retire_count <= retire_next;
                row_count    <= row_next;
            end

            assign retire_group[g*GROUP_WIDTH +: GROUP_WIDTH] = retire_count;
            assign row_group[g*GROUP_WIDTH +: GROUP_WIDTH]    = row_count;
        end
    endgenerate

    // Near the counters
    reg                   busy_seen;
    reg                   partial_seen;
    reg                   drained_seen;
    reg                   stall_seen;
    reg [COUNT_WIDTH-1:0] retire_sum;
    reg [COUNT_WIDTH-1:0] row_sum;
    reg [COUNT_WIDTH-1:0] retire_total;
    reg [COUNT_WIDTH-1:0] row_total;

    always @(*) begin
        retire_total = {COUNT_WIDTH{1'b0}};
        row_total    = {COUNT_WIDTH{1'b0}};
        for (int n = 0; n < GROUPS; n++) begin
            retire_total = retire_total + {{(COUNT_WIDTH-GROUP_WIDTH){1'b0}}, retire_group[n*GROUP_WIDTH +: GROUP_WIDTH]};
            row_total    = row_total + {{(COUNT_WIDTH-GROUP_WIDTH){1'b0}}, row_group[n*GROUP_WIDTH +: GROUP_WIDTH]};
        end
    end

    always @(posedge clk) begin
        busy_seen    <= |busy_source;
        partial_seen <= partial_source;
        drained_seen <= drained_source;
        stall_seen   <= op_stall_source | fill_stall_source;
        retire_sum   <= retire_total;
        row_sum      <= row_total;
    end

    // ------------------------------------------------------------------------
    // CONTROL and STATUS
    // ------------------------------------------------------------------------
    wire control_write = write & (addr == ADDR_CONTROL);

    // The STATUS decodes and the read word stay nets of their own, so that
    // the partial-eviction flag of bit 10 can be added with a few gates.
    (* keep *) wire status_select = addr == ADDR_STATUS;
    (* keep *) wire status_write  = write & status_select;
    wire count_clear   = control_write & wdata[1];

    reg count_enable;
    reg fill_err_flag;
    reg op_err_flag;
    reg count_err_flag;

    always @(posedge clk) begin
        if (!rst_n)
            count_enable <= 1'b1;
        else if (control_write)
            count_enable <= wdata[0];
    end

    // A new error in the same cycle as its write-one-to-clear keeps the flag.
    // Bit 10 is reserved for a sticky partial-eviction flag, which a metal
    // change builds from partial_seen, status_write and a spare flop.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_err_flag  <= 1'b0;
            op_err_flag    <= 1'b0;
            count_err_flag <= 1'b0;
        end else begin
            fill_err_flag  <= (fill_err_flag & ~(status_write & wdata[8])) | fill_err_seen;
            op_err_flag    <= (op_err_flag & ~(status_write & wdata[9])) | op_err_seen;
            count_err_flag <= (count_err_flag & ~(status_write & wdata[11])) | count_err_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    wire [31:0] active_cycles;
    wire [31:0] entries_retired;
    wire [31:0] rows;
    wire [31:0] lines_drained;
    wire [31:0] partial_evictions;
    wire [31:0] stall_cycles;

    reg_counter #(.STEP_WIDTH(1)) u_active (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (count_clear),
        .enable (count_enable),
        .step   (busy_seen),
        .value  (active_cycles)
    );

    reg_counter #(.STEP_WIDTH(COUNT_WIDTH)) u_retired (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (count_clear),
        .enable (count_enable),
        .step   (retire_sum),
        .value  (entries_retired)
    );

    reg_counter #(.STEP_WIDTH(COUNT_WIDTH)) u_rows (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (count_clear),
        .enable (count_enable),
        .step   (row_sum),
        .value  (rows)
    );

    reg_counter #(.STEP_WIDTH(1)) u_drained (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (count_clear),
        .enable (count_enable),
        .step   (drained_seen),
        .value  (lines_drained)
    );

    reg_counter #(.STEP_WIDTH(1)) u_partial (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (count_clear),
        .enable (count_enable),
        .step   (partial_seen),
        .value  (partial_evictions)
    );

    reg_counter #(.STEP_WIDTH(1)) u_stall (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (count_clear),
        .enable (count_enable),
        .step   (stall_seen),
        .value  (stall_cycles)
    );

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------
    always @(*) begin
        case (addr)
            ADDR_ID:      rdata = ID_VALUE;
            ADDR_CONTROL: rdata = {31'd0, count_enable};
            ADDR_STATUS:  rdata = {20'd0, count_err_flag, 1'b0, op_err_flag, fill_err_flag, 7'd0, busy_seen};
            ADDR_ACTIVE:  rdata = active_cycles;
            ADDR_RETIRED: rdata = entries_retired;
            ADDR_ROWS:    rdata = rows;
            ADDR_DRAINED: rdata = lines_drained;
            ADDR_PARTIAL: rdata = partial_evictions;
            ADDR_STALL:   rdata = stall_cycles;
            default:      rdata = 32'd0;
        endcase
    end

endmodule
