// ============================================================================
// leu_trace.v : trace output register
// ============================================================================

module leu_trace #(
    parameter LANES = 16
) (
    input              clk,
    input              rst_n,
    input              trace_load,
    input  [LANES-1:0] lane_result,
    output             trace_valid,
    output [LANES-1:0] trace_result
);

    reg             trace_valid_q;
    reg [LANES-1:0] trace_result_q;

    always @(posedge clk)
        if (!rst_n)
            trace_valid_q <= 1'b0;
        else
            trace_valid_q <= trace_load;

    always @(posedge clk)
        if (trace_load)
            trace_result_q <= lane_result;

    // Both outputs fall in the first cycle of a reset, before the register
    // itself is cleared.
    assign trace_valid  = trace_valid_q & rst_n;
    assign trace_result = trace_result_q & {LANES{trace_valid}};

endmodule
