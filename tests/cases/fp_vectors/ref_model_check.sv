// ============================================================================
// ref_model_check.sv : reference model FP32 against the exact vectors
// ============================================================================

`timescale 1ns / 1ps

module ref_model_check;

    ref_model model ();

    logic [31:0] words [4 * 4096];
    int failures;
    int checked;
    string path;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/fp_vectors/fma_vectors.hex";
        end
        for (int index = 0; index < 4 * 4096; index++) begin
            words[index] = 32'hFFFF_FFFF;
        end
        $readmemh(path, words);

        failures = 0;
        checked = 0;
        for (int index = 0; index < 4096; index++) begin
            logic [31:0] result;
            // No result of the model is 0xFFFFFFFF, so it marks the end of the file
            if (words[4 * index + 3] == 32'hFFFF_FFFF) begin
                break;
            end
            result = model.fp_fma(words[4 * index], words[4 * index + 1], words[4 * index + 2]);
            checked++;
            if (result !== words[4 * index + 3]) begin
                failures++;
                $error("fma(%h, %h, %h) = %h, expected %h", words[4 * index], words[4 * index + 1],
                       words[4 * index + 2], result, words[4 * index + 3]);
            end
        end

        $display("%0d vectors, %0d failures", checked, failures);
        if (checked == 0 || failures != 0) begin
            $display("MODEL FAIL");
        end else begin
            $display("MODEL PASS");
        end
        $finish;
    end

endmodule
