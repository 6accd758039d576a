// ============================================================================
// tb_protocol_check.sv : port protocol and reset checks of the bench
// ============================================================================

`timescale 1ns / 1ps

module tb_protocol_check (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         op_valid,
    input  logic         op_ready,
    input  logic         fill_tvalid,
    input  logic         fill_tready,
    input  logic         res_tvalid,
    input  logic         res_tready,
    input  logic [511:0] res_tdata,
    input  logic [63:0]  res_tkeep,
    input  logic [18:0]  res_tuser,
    input  logic         res_tlast,
    input  logic         ahb_hreadyout,
    input  logic         ahb_hresp,
    output int           violations
);

    logic held;
    logic [511:0] held_data;
    logic [63:0] held_keep;
    logic [18:0] held_user;
    logic held_last;
    logic core_out_of_reset;

    initial begin
        violations = 0;
        held = 1'b0;
        core_out_of_reset = 1'b0;
    end

    function automatic void violation(input string message);
        violations++;
        $display("BENCH FAIL: [%0t] protocol: %s", $time, message);
        $error("protocol: %s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Core ports
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (op_valid && op_ready) begin
                violation("operation taken during core reset");
            end
            if (fill_tvalid && fill_tready) begin
                violation("fill beat taken during core reset");
            end
            if (res_tvalid && res_tready) begin
                violation("result beat transferred during core reset");
            end
            if (op_ready !== 1'b0 || fill_tready !== 1'b0 || res_tvalid !== 1'b0) begin
                violation("op_ready, fill_tready or res_tvalid is not low during core reset");
            end
            held <= 1'b0;
            core_out_of_reset <= 1'b1;
        end else begin
            // outputs are judged only once the core has been through a reset
            if (core_out_of_reset && $isunknown({op_ready, fill_tready, res_tvalid})) begin
                violation("op_ready, fill_tready or res_tvalid is unknown");
            end

            // result held until taken
            if (held) begin
                if (!res_tvalid) begin
                    violation("res_tvalid fell before its transfer");
                end else if (res_tkeep != held_keep || res_tuser != held_user || res_tlast != held_last) begin
                    violation("res_tkeep, res_tuser or res_tlast changed before the transfer");
                end else begin
                    for (int word = 0; word < 16; word++) begin
                        if (held_keep[4 * word] && res_tdata[32 * word +: 32] != held_data[32 * word +: 32]) begin
                            violation($sformatf("res_tdata word %0d changed before the transfer", word));
                        end
                    end
                end
            end
            held <= res_tvalid && !res_tready;
            held_data <= res_tdata;
            held_keep <= res_tkeep;
            held_user <= res_tuser;
            held_last <= res_tlast;
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    always @(posedge hclk) begin
        if (!hresetn) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                violation("ahb_hreadyout is not high or ahb_hresp not low during fabric reset");
            end
        end else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
            violation("ahb_hreadyout or ahb_hresp is unknown");
        end
    end

endmodule
