// ============================================================================
// drain.v : result line buffers and result port
// ============================================================================

module drain #(
    parameter LANES      = 16,
    parameter LINE_WIDTH = 19
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire [32*LANES-1:0]     evict_data,
    input  wire                    beat_valid,
    input  wire                    beat_real,
    input  wire                    beat_last,
    input  wire [LANES-1:0]        beat_mask,
    input  wire [LINE_WIDTH-1:0]   beat_line,
    input  wire                    reserve,
    output reg                     room,

    output wire                    res_tvalid,
    input  wire                    res_tready,
    output wire [32*LANES-1:0]     res_tdata,
    output wire [4*LANES-1:0]      res_tkeep,
    output wire [LINE_WIDTH-1:0]   res_tuser,
    output wire                    res_tlast,

    output reg                     evt_drained,
    output reg                     busy
);

    localparam DATA_WIDTH = 32 * LANES;
    localparam HALF_WIDTH = DATA_WIDTH / 2;
    localparam META_WIDTH = 1 + LANES + LINE_WIDTH;
    localparam LINES      = 128;

    integer i;

    // ------------------------------------------------------------------------
    // Evicted words
    // ------------------------------------------------------------------------

    reg [DATA_WIDTH-1:0] data_q;

    always @(posedge clk) begin
        data_q <= evict_data;
    end

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------

    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [7:0] stored;
    reg [7:0] used;

    wire write      = beat_valid;
    wire write_way  = write_pointer[0];
    wire read_way   = read_pointer[0];

    reg       read_pending;
    reg       out_valid;
    reg [1:0] skid_count;

    // A read is given a place in the output register or skid buffer without
    // counting this cycle's transfer, so res_tready reaches no SRAM pin.
    // The skid buffer only holds lines while the output register is full.
    wire out_space = skid_count == 2'd0 || (skid_count == 2'd1 && !read_pending);
    wire read      = stored != 8'd0 && out_space && !(write && write_way == read_way);

    // Ways are single-ported and the write cannot wait, so a read to the
    // way being written is skipped. The pointers then fall into opposite
    // ways and both go on at one line a cycle.
    wire [7:0] stored_kept       = stored + {7'd0, write};
    wire [7:0] stored_after_read = stored_kept - 8'd1;
    wire [7:0] used_kept         = used + {7'd0, reserve};
    wire [7:0] used_after_read   = used_kept - 8'd1;

    wire room_if_reserve = read ? used != 8'd128 : used < 8'd127;
    wire room_if_none  = read || used != 8'd128;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer  <= 7'd0;
            stored        <= 8'd0;
            used          <= 8'd0;
            room          <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {6'd0, write};
            read_pointer  <= read_pointer + {6'd0, read};
            stored        <= read ? stored_after_read : stored_kept;
            used          <= read ? used_after_read : used_kept;
            room          <= reserve ? room_if_reserve : room_if_none;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    wire [DATA_WIDTH-1:0] write_data = data_q & {DATA_WIDTH{beat_real}};
    wire [DATA_WIDTH-1:0] way0_rdata;
    wire [DATA_WIDTH-1:0] way1_rdata;

    wire way0_write = write && !write_way;
    wire way1_write = write && write_way;
    wire way0_read  = read && !read_way;
    wire way1_read  = read && read_way;

    wire [5:0] way0_addr = way0_write ? write_pointer[6:1] : read_pointer[6:1];
    wire [5:0] way1_addr = way1_write ? write_pointer[6:1] : read_pointer[6:1];

    sram_64x256 u_way0_low (
        .clk   (clk),
        .ce    (way0_write || way0_read),
        .we    (way0_write),
        .addr  (way0_addr),
        .wdata (write_data[HALF_WIDTH-1:0]),
        .rdata (way0_rdata[HALF_WIDTH-1:0])
    );

    sram_64x256 u_way0_high (
        .clk   (clk),
        .ce    (way0_write || way0_read),
        .we    (way0_write),
        .addr  (way0_addr),
        .wdata (write_data[DATA_WIDTH-1:HALF_WIDTH]),
        .rdata (way0_rdata[DATA_WIDTH-1:HALF_WIDTH])
    );

    sram_64x256 u_way1_low (
        .clk   (clk),
        .ce    (way1_write || way1_read),
        .we    (way1_write),
        .addr  (way1_addr),
        .wdata (write_data[HALF_WIDTH-1:0]),
        .rdata (way1_rdata[HALF_WIDTH-1:0])
    );

    sram_64x256 u_way1_high (
        .clk   (clk),
        .ce    (way1_write || way1_read),
        .we    (way1_write),
        .addr  (way1_addr),
        .wdata (write_data[DATA_WIDTH-1:HALF_WIDTH]),
        .rdata (way1_rdata[DATA_WIDTH-1:HALF_WIDTH])
    );

    // ------------------------------------------------------------------------
    // Mask, line index and last flag of each buffered line
    // ------------------------------------------------------------------------

    reg [META_WIDTH-1:0] meta [0:LINES-1];

    always @(posedge clk) begin
        for (i = 0; i < LINES; i = i + 1) begin
            if (write && {25'd0, write_pointer} == i) begin
                meta[i] <= {beat_last, beat_mask, beat_line};
            end
        end
    end

    reg                  read_way_q;
    reg [META_WIDTH-1:0] read_meta;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read;
        end
    end

    always @(posedge clk) begin
        read_way_q <= read_way;
        read_meta  <= meta[read_pointer];
    end

    wire [DATA_WIDTH-1:0] read_data = read_way_q ? way1_rdata : way0_rdata;

    // ------------------------------------------------------------------------
    // Output register and two-entry skid buffer
    // ------------------------------------------------------------------------

    reg [DATA_WIDTH-1:0] out_data;
    reg [META_WIDTH-1:0] out_meta;

    reg [DATA_WIDTH-1:0] skid_data [0:1];
    reg [META_WIDTH-1:0] skid_meta [0:1];
    reg                  skid_read;
    reg                  skid_write;

    wire pop  = out_valid && res_tready;
    wire take = pop || !out_valid;

    wire skid_any      = skid_count != 2'd0;
    wire from_skid     = take && skid_any;
    wire into_register = take && !skid_any && read_pending;
    wire into_skid     = read_pending && !into_register;

    // Skid occupancy for either value of res_tready, chosen at the flop
    wire       take_if_held  = !out_valid;
    wire [1:0] skid_if_ready = skid_count
                             + {1'b0, read_pending && skid_any}
                             - {1'b0, skid_any};
    wire [1:0] skid_if_held  = skid_count
                             + {1'b0, read_pending && !(take_if_held && !skid_any)}
                             - {1'b0, take_if_held && skid_any};

    // The next beat is chosen by registered state alone.
    wire [DATA_WIDTH-1:0] next_data = skid_any ? skid_data[skid_read] : read_data;
    wire [META_WIDTH-1:0] next_meta = skid_any ? skid_meta[skid_read] : read_meta;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_count <= 2'd0;
            skid_read  <= 1'b0;
            skid_write <= 1'b0;
        end else begin
            if (take) begin
                out_valid <= skid_any || read_pending;
            end
            skid_count <= res_tready ? skid_if_ready : skid_if_held;
            if (from_skid) begin
                skid_read <= !skid_read;
            end
            if (into_skid) begin
                skid_write <= !skid_write;
            end
        end
    end

    // The output register runs on its own gated clock, so res_tready reaches
    // the enable of one clock gate in place of 548 multiplexer selects.
    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (take && (skid_any || read_pending)),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= next_data;
        out_meta <= next_meta;
    end

    // The free skid entry is written on every arrival, and kept only when
    // the output register does not take the beat.
    always @(posedge clk) begin
        if (read_pending) begin
            skid_data[skid_write] <= read_data;
            skid_meta[skid_write] <= read_meta;
        end
    end

    wire [META_WIDTH-1:0] head_meta = out_meta;
    wire [LANES-1:0]      head_mask = head_meta[LINE_WIDTH +: LANES];

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_keep
            assign res_tkeep[4*k +: 4] = {4{head_mask[k]}};
        end
    endgenerate

    assign res_tvalid = out_valid;
    assign res_tdata  = out_data;
    assign res_tuser  = head_meta[LINE_WIDTH-1:0];
    assign res_tlast  = head_meta[META_WIDTH-1];

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            evt_drained <= 1'b0;
            busy        <= 1'b0;
        end else begin
            evt_drained <= pop;
            busy        <= used != 8'd0 || read_pending || out_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(reserve && !room))
                else $error("drain: line reserved with the line buffers full");
            assert (!(into_skid && skid_count == 2'd2))
                else $error("drain: line read with no room in the output buffer");
            assert (skid_count == 2'd0 || out_valid)
                else $error("drain: skid buffer holds lines behind an empty output register");
            assert (!(write && stored == 8'd128))
                else $error("drain: write into a full line buffer");
        end
    end

endmodule
