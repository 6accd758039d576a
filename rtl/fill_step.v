// ============================================================================
// fill_step.v : fill sequencing for one outcome of the port
// ============================================================================

module fill_step (
    input  wire       take,
    input  wire       tlast,

    input  wire       cur_valid,
    input  wire [1:0] cur_kind,
    input  wire       cur_bank,
    input  wire [8:0] cur_last,
    input  wire [8:0] cur_index,
    input  wire       pad_mode,
    input  wire       drop_mode,

    input  wire       queue_empty,
    input  wire [1:0] head_kind,
    input  wire       head_bank,

    input  wire       x_hold,
    input  wire       x_hold_later,
    input  wire       x_lanes_waiting,
    input  wire       count_ok,
    input  wire [1:0] released_unclaimed,

    output reg        write_port,
    output reg        write_pad,
    output wire       count_write,
    output wire       bank_claim,
    output wire       x_load,
    output wire       pop,
    output reg        length_err,
    output reg        pad_next,
    output reg        drop_next,
    output wire       cur_valid_next,
    output wire [1:0] kind_next,
    output wire       bank_next,
    output wire [8:0] index_next,
    output reg        ready_base,
    output wire       ready_if_written,
    output wire       ready_if_unwritten
);

    localparam [1:0] KIND_DROP  = 2'd0;
    localparam [1:0] KIND_X     = 2'd1;
    localparam [1:0] KIND_COUNT = 2'd2;
    localparam [1:0] KIND_PAIR  = 2'd3;

    wire at_last = cur_index == cur_last;
    wire pad_go  = ~x_hold & ((cur_kind != KIND_COUNT) | count_ok);

    // ------------------------------------------------------------------------
    // Beat sequence
    // ------------------------------------------------------------------------
    reg       end_ann;
    reg [8:0] step_index;

    always @(*) begin
        write_port = 1'b0;
        write_pad  = 1'b0;
        end_ann    = 1'b0;
        length_err = 1'b0;
        pad_next   = pad_mode;
        drop_next  = drop_mode;
        step_index = cur_index;

        if (drop_mode) begin
            if (take & tlast)
                drop_next = 1'b0;
        end else if (cur_valid & ~pad_mode) begin
            if (take) begin
                write_port = 1'b1;
                if (at_last) begin
                    end_ann = 1'b1;
                    if (!tlast) begin
                        length_err = 1'b1;
                        drop_next  = 1'b1;
                    end
                end else begin
                    step_index = cur_index + 9'd1;
                    if (tlast) begin
                        length_err = 1'b1;
                        pad_next   = 1'b1;
                    end
                end
            end
        end else if (cur_valid & pad_mode) begin
            if (pad_go) begin
                write_pad = 1'b1;
                if (at_last) begin
                    end_ann  = 1'b1;
                    pad_next = 1'b0;
                end else begin
                    step_index = cur_index + 9'd1;
                end
            end
        end
    end

    wire write = write_port | write_pad;

    assign count_write = write & (cur_kind == KIND_COUNT);
    assign bank_claim  = write_port & (cur_kind == KIND_PAIR) & (cur_index == 9'd0);
    assign x_load      = write & (cur_kind == KIND_X);

    // ------------------------------------------------------------------------
    // Next announcement
    // ------------------------------------------------------------------------
    assign pop            = (end_ann | ~cur_valid) & ~queue_empty;
    assign cur_valid_next = (cur_valid & ~end_ann) | pop;
    assign kind_next      = pop ? head_kind : cur_kind;
    assign bank_next      = pop ? head_bank : cur_bank;
    assign index_next     = pop ? 9'd0 : step_index;

    // ------------------------------------------------------------------------
    // Ready for the next cycle
    // ------------------------------------------------------------------------
    // The first x beat waits for every lane at LOAD_X, the first pair beat
    // for every lane to release the bank, and every count beat for room in
    // every lane. The lanes' room arrives late, so only the conditions under
    // which it decides are formed here, and fill_dist applies it last.
    wire x_hold_next   = x_load | x_hold_later;
    wire released_next = released_unclaimed[bank_next] & ~(bank_claim & (cur_bank == bank_next));
    wire count_next    = ~drop_next & cur_valid_next & ~pad_next & ~x_hold_next & (kind_next == KIND_COUNT);

    assign ready_if_written   = count_next & count_write;
    assign ready_if_unwritten = count_next & ~count_write;

    always @(*) begin
        if (drop_next)
            ready_base = 1'b1;
        else if (~cur_valid_next | pad_next | x_hold_next)
            ready_base = 1'b0;
        else begin
            case (kind_next)
                KIND_X:    ready_base = (index_next != 9'd0) | x_lanes_waiting;
                KIND_PAIR: ready_base = (index_next != 9'd0) | released_next;
                KIND_DROP: ready_base = 1'b1;
                default:   ready_base = 1'b0;
            endcase
        end
    end

endmodule
