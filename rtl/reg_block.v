// ============================================================================
// reg_block.v : AHB slave, clock crossing and registers
// ============================================================================

module reg_block #(
    parameter LANES           = 16,
    parameter LANES_PER_GROUP = 4,
    parameter BUSY_WIDTH      = 1
) (
    input  wire                    hclk,
    input  wire                    hrst_n,
    input  wire                    slave_rst_n,
    input  wire                    core_clk,
    input  wire                    core_rst_n,
    input  wire                    hs_rst_n,
    input  wire                    core_hrst_n,

    input  wire                    ahb_hsel,
    input  wire [11:0]             ahb_haddr,
    input  wire [1:0]              ahb_htrans,
    input  wire                    ahb_hwrite,
    input  wire [2:0]              ahb_hsize,
    input  wire [31:0]             ahb_hwdata,
    input  wire                    ahb_hready,
    output wire                    ahb_hreadyout,
    output wire                    ahb_hresp,
    output wire [31:0]             ahb_hrdata,

    input  wire [BUSY_WIDTH-1:0]   busy,
    input  wire                    fill_err,
    input  wire                    op_err,
    input  wire                    count_err,
    input  wire                    evt_partial,
    input  wire                    evt_drained,
    input  wire [LANES-1:0]        retire,
    input  wire [LANES-1:0]        row,
    input  wire                    op_stall,
    input  wire                    fill_stall
);

    // ------------------------------------------------------------------------
    // hclk side
    // ------------------------------------------------------------------------
    wire        req;
    wire [9:0]  req_addr;
    wire        req_write;
    wire [31:0] req_wdata;
    wire        ack;
    wire        ack_seen;
    wire [31:0] ack_rdata;
    wire        ack_err;
    wire        core_seen;

    ahb_slave u_ahb (
        .hclk      (hclk),
        .rst_n     (slave_rst_n),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata),
        .req       (req),
        .req_addr  (req_addr),
        .req_write (req_write),
        .req_wdata (req_wdata),
        .ack       (ack_seen),
        .ack_rdata (ack_rdata),
        .ack_err   (ack_err),
        .core_up   (core_seen)
    );

    // The hclk-side core reset asserts asynchronously, so the slave takes it
    // through two more stages and no state register samples it directly. The
    // slave samples the result only at the edge that decides a response,
    // alongside the acknowledge, which has passed two stages as well.
    sync_2ff u_up_hsync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_hrst_n),
        .q     (core_seen)
    );

    sync_2ff u_ack_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // ------------------------------------------------------------------------
    // core_clk side
    // ------------------------------------------------------------------------
    // The handshake's core side runs on the fabric reset, so that a core
    // reset alone still answers every request (with the error bit).
    wire        req_seen;
    wire        core_up;
    wire        hclk_up;
    wire        reg_write;
    wire [31:0] reg_rdata;

    sync_2ff u_req_sync (
        .clk   (core_clk),
        .rst_n (hs_rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // The synchronized core reset asserts asynchronously, so it is taken
    // through a synchronizer before the handshake decides on it.
    sync_2ff u_up_sync (
        .clk   (core_clk),
        .rst_n (hs_rst_n),
        .d     (core_rst_n),
        .q     (core_up)
    );

    // The hclk-side core reset, taken on core_clk. The slave finds a core
    // reset until two hclk edges after core_rst_n rises, later than the core
    // logic may leave it, so the core side refuses an access while this
    // shows the reset.
    sync_2ff u_hup_sync (
        .clk   (core_clk),
        .rst_n (hs_rst_n),
        .d     (core_hrst_n),
        .q     (hclk_up)
    );

    reg_handshake u_handshake (
        .clk       (core_clk),
        .rst_n     (hs_rst_n),
        .req       (req_seen),
        .core_up   (core_up),
        .hclk_up   (hclk_up),
        .req_write (req_write),
        .reg_rdata (reg_rdata),
        .reg_write (reg_write),
        .ack       (ack),
        .ack_rdata (ack_rdata),
        .ack_err   (ack_err)
    );

    reg_file #(
        .LANES           (LANES),
        .LANES_PER_GROUP (LANES_PER_GROUP),
        .BUSY_WIDTH      (BUSY_WIDTH)
    ) u_file (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .write       (reg_write),
        .addr        (req_addr),
        .wdata       (req_wdata),
        .rdata       (reg_rdata),
        .busy        (busy),
        .fill_err    (fill_err),
        .op_err      (op_err),
        .count_err   (count_err),
        .evt_partial (evt_partial),
        .evt_drained (evt_drained),
        .retire      (retire),
        .row         (row),
        .op_stall    (op_stall),
        .fill_stall  (fill_stall)
    );

endmodule
