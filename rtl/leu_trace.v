// ============================================================================
// leu_trace.v : trace output register
// ============================================================================

module leu_trace #(
    parameter LANES = 16
) (
    input              clk,
    input              rst_n_next,
    input              trace_load,
    input  [LANES-1:0] lane_result,
    output             trace_valid,
    output [LANES-1:0] trace_result
);

    // The ports come straight from these flops. The reset and the zero
    // while not valid are taken in their D input, and the flops hold the
    // active-low value so that the inverted output of the ASAP7 flop drives
    // the port.
    wire             trace_take = trace_load & rst_n_next;
    reg              trace_valid_n_q;
    reg  [LANES-1:0] trace_result_n_q;

    always @(posedge clk) begin
        trace_valid_n_q  <= ~trace_take;
        trace_result_n_q <= ~(lane_result & {LANES{trace_take}});
    end

    assign trace_valid  = ~trace_valid_n_q;
    assign trace_result = ~trace_result_n_q;

endmodule
