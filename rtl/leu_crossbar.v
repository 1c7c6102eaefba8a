// ============================================================================
// leu_crossbar.v : relay registers and operand slot multiplexers
// ============================================================================

module leu_crossbar #(
    parameter LANES = 16
) (
    input                  clk,
    input                  scan_en,
    input                  relay_valid,
    input                  operand_valid,
    input  [319:0]         bank_data,
    input  [72*LANES-1:0]  operand_select,
    output [8*LANES-1:0]   operands
);

    localparam GROUPS = (LANES + 3) / 4;

    genvar group;
    genvar slot;
    genvar bank;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group

            // ----------------------------------------------------------------
            // Relay registers
            // ----------------------------------------------------------------

            // Each group of four lanes gets its own copy of the bank bus, so
            // a relay bit drives 32 slot multiplexers and no more.
            wire        relay_clock;
            wire        operand_clock;
            reg [319:0] relay_q;

            leu_clock_gate u_relay_gate (
                .clk         (clk),
                .enable      (relay_valid),
                .test_enable (scan_en),
                .gated_clk   (relay_clock)
            );

            leu_clock_gate u_operand_gate (
                .clk         (clk),
                .enable      (operand_valid),
                .test_enable (scan_en),
                .gated_clk   (operand_clock)
            );

            always @(posedge relay_clock)
                relay_q <= bank_data;

            // ----------------------------------------------------------------
            // Slot multiplexers
            // ----------------------------------------------------------------

            // Slot index is 8 * lane + operand, and its select sits at 9 *
            // slot in the lanes' select bus.
            for (slot = 32 * group; slot < 32 * group + 32 && slot < 8 * LANES; slot = slot + 1) begin : g_slot
                wire [8:0] select = operand_select[9*slot +: 9];
                wire [4:0] bank_bit;
                wire [4:0] bank_hit;
                reg        operand_q;

                // 64 to 1 inside each bank, then one-hot bank pick
                for (bank = 0; bank < 5; bank = bank + 1) begin : g_bank
                    wire [63:0] word = relay_q[64*bank +: 64];
                    assign bank_bit[bank] = word[select[5:0]];
                    assign bank_hit[bank] = select[8:6] == bank;
                end

                always @(posedge operand_clock)
                    operand_q <= |(bank_bit & bank_hit);

                assign operands[slot] = operand_q;
            end

        end
    endgenerate

endmodule
