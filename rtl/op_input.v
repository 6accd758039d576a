// ============================================================================
// op_input.v : operation port, decode, credits and broadcast
// ============================================================================

module op_input #(
    parameter GROUPS       = 4,
    parameter STORE_DEPTH  = 8,
    parameter ANN_RESERVE  = 4
) (
    input  wire              clk,
    input  wire              rst_n,

    input  wire              op_valid,
    output reg               op_ready,
    input  wire [95:0]       op_data,

    input  wire [GROUPS-1:0] op_free,
    input  wire [3:0]        ann_free,

    output reg               lane_valid,
    output reg  [95:0]       lane_data,

    output reg               ann_valid,
    output reg  [1:0]        ann_kind,
    output reg               ann_bank,
    output reg  [8:0]        ann_last,

    output reg               op_err,
    output reg               count_err,
    output reg               op_stall,
    output wire              busy
);

    // ------------------------------------------------------------------------
    // Opcodes
    // ------------------------------------------------------------------------
    localparam [3:0] OP_LOAD_X   = 4'd1;
    localparam [3:0] OP_LOAD_CNT = 4'd2;
    localparam [3:0] OP_LOAD_PAR = 4'd3;
    localparam [3:0] OP_COMPUTE  = 4'd4;
    localparam [3:0] OP_FLUSH    = 4'd5;
    localparam [3:0] OP_SETI     = 4'd8;
    localparam [3:0] OP_LOADX    = 4'd9;
    localparam [3:0] OP_MADD     = 4'd10;
    localparam [3:0] OP_STORE    = 4'd11;

    localparam CREDIT_WIDTH = $clog2(STORE_DEPTH + 1);

    // ------------------------------------------------------------------------
    // Port register (west strip)
    // ------------------------------------------------------------------------
    wire take = op_valid & op_ready;

    reg        port_valid;
    reg [95:0] port_data;

    always @(posedge clk) begin
        if (!rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= take;
    end

    // The data register loads whenever the port is ready, so that op_valid
    // drives only port_valid and the credit selects.
    always @(posedge clk) begin
        if (op_ready)
            port_data <= op_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            op_stall <= 1'b0;
        else
            op_stall <= op_valid & ~op_ready;
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    wire [3:0] opcode      = port_data[95:92];
    wire [5:0] field_n     = port_data[5:0];
    wire [8:0] field_e     = port_data[8:0];
    wire       field_bank  = port_data[16];
    wire [8:0] e_minus_one = field_e - 9'd1;

    wire n_in_range = (field_n != 6'd0) & (field_n <= 6'd32);
    wire e_in_range = (field_e != 9'd0) & (field_e <= 9'd256);

    reg decode_lane;
    reg decode_ann;

    always @(*) begin
        decode_lane = 1'b0;
        decode_ann  = 1'b0;
        case (opcode)
            OP_LOAD_X: begin
                decode_lane = 1'b1;
                decode_ann  = 1'b1;
            end
            OP_LOAD_CNT:
                decode_ann = n_in_range;
            OP_LOAD_PAR:
                decode_ann = e_in_range;
            OP_COMPUTE:
                decode_lane = n_in_range;
            OP_FLUSH, OP_SETI, OP_LOADX, OP_MADD, OP_STORE:
                decode_lane = 1'b1;
            default: begin
                decode_lane = 1'b0;
                decode_ann  = 1'b0;
            end
        endcase
    end

    reg [8:0] decode_last;

    always @(*) begin
        case (opcode)
            OP_LOAD_CNT: decode_last = {3'd0, field_n - 6'd1};
            OP_LOAD_PAR: decode_last = {e_minus_one[7:0], 1'b1};
            default:     decode_last = 9'd15;
        endcase
    end

    // ------------------------------------------------------------------------
    // Count queue room
    // ------------------------------------------------------------------------
    // counts_held is the number of count entries announced and not taken by
    // an earlier COMPUTE, which bounds every lane's count queue. A LOAD_CNT
    // that would take it past the queue goes to the fill as a drop
    // announcement, so its beats are taken and nothing is written.
    localparam [6:0] COUNT_QUEUE = 7'd64;
    localparam [1:0] KIND_DROP   = 2'd0;

    reg  [6:0] counts_held;
    wire [6:0] counts_loaded = counts_held + {1'b0, field_n};
    wire [6:0] counts_left   = (counts_held > {1'b0, field_n}) ? counts_held - {1'b0, field_n} : 7'd0;
    wire       count_load    = port_valid & (opcode == OP_LOAD_CNT) & n_in_range;
    wire       count_take    = port_valid & (opcode == OP_COMPUTE) & n_in_range;
    wire       count_over    = counts_loaded > COUNT_QUEUE;

    always @(posedge clk) begin
        if (!rst_n)
            counts_held <= 7'd0;
        else if (count_load & ~count_over)
            counts_held <= counts_loaded;
        else if (count_take)
            counts_held <= counts_left;
    end

    wire send_lane = port_valid & decode_lane;
    wire send_ann  = port_valid & decode_ann;
    wire refund    = port_valid & ~decode_lane;

    // ------------------------------------------------------------------------
    // Broadcast register (middle of the north strip)
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            ann_valid  <= 1'b0;
            op_err     <= 1'b0;
            count_err  <= 1'b0;
        end else begin
            lane_valid <= send_lane;
            ann_valid  <= send_ann;
            op_err     <= port_valid & ~decode_lane & ~decode_ann;
            count_err  <= count_load & count_over;
        end
    end

    always @(posedge clk) begin
        if (send_lane)
            lane_data <= port_data;
    end

    always @(posedge clk) begin
        if (send_ann) begin
            ann_kind <= (count_load & count_over) ? KIND_DROP : opcode[1:0];
            ann_bank <= field_bank;
            ann_last <= decode_last;
        end
    end

    // ------------------------------------------------------------------------
    // Store credits
    // ------------------------------------------------------------------------
    // Every accepted operation takes a credit at the port, and the decode
    // gives it back for operations that never reach the stores. This keeps
    // the opcode off the port-to-ready path. Both outcomes of the port are
    // formed from registers, and op_valid only selects between them.
    reg  [GROUPS-1:0]       free_seen;
    reg  [CREDIT_WIDTH-1:0] credit         [0:GROUPS-1];
    wire [CREDIT_WIDTH-1:0] credit_idle    [0:GROUPS-1];
    wire [CREDIT_WIDTH-1:0] credit_taken   [0:GROUPS-1];
    wire [GROUPS-1:0]       left_idle;
    wire [GROUPS-1:0]       left_taken;
    wire [GROUPS-1:0]       credit_full;

    // free_seen takes no reset, to keep the reset tree off its inputs. The
    // partitions hold op_free low through the core reset.
    always @(posedge clk) begin
        free_seen <= op_free;
    end

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gen_credit
            assign credit_idle[g]  = credit[g]
                                   + {{(CREDIT_WIDTH-1){1'b0}}, refund}
                                   + {{(CREDIT_WIDTH-1){1'b0}}, free_seen[g]};
            assign credit_taken[g] = credit_idle[g] - {{(CREDIT_WIDTH-1){1'b0}}, 1'b1};
            assign left_idle[g]    = credit_idle[g] != {CREDIT_WIDTH{1'b0}};
            assign left_taken[g]   = credit_taken[g] != {CREDIT_WIDTH{1'b0}};
            assign credit_full[g]  = credit[g] == STORE_DEPTH[CREDIT_WIDTH-1:0];

            always @(posedge clk) begin
                if (!rst_n)
                    credit[g] <= STORE_DEPTH[CREDIT_WIDTH-1:0];
                else
                    credit[g] <= take ? credit_taken[g] : credit_idle[g];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // Up to ANN_RESERVE announcements can be past the port and not yet in the
    // fill's queue count (broadcast register, port register, this cycle's and
    // the next cycle's acceptance).
    wire ann_room    = ann_free >= ANN_RESERVE[3:0];
    wire ready_idle  = (&left_idle) & ann_room;
    wire ready_taken = (&left_taken) & ann_room;

    always @(posedge clk) begin
        if (!rst_n)
            op_ready <= 1'b0;
        else
            op_ready <= take ? ready_taken : ready_idle;
    end

    assign busy = port_valid | lane_valid | ann_valid | ~(&credit_full);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n) begin
            for (int i = 0; i < GROUPS; i++)
                assert (credit[i] <= STORE_DEPTH[CREDIT_WIDTH-1:0])
                    else $error("op_input: store credits above %0d in group %0d", STORE_DEPTH, i);
        end
    end

endmodule
