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
    input  [168*LANES-1:0] operand_select,
    output [8*LANES-1:0]   operands
);

    localparam PAIRS = (LANES + 1) / 2;

    genvar pair;
    genvar slot;
    genvar bank;
    genvar high;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair

            // ----------------------------------------------------------------
            // Relay registers
            // ----------------------------------------------------------------

            // Each pair of neighbouring lanes gets its own copy of the bank
            // bus, so a relay bit drives 16 slot multiplexers over two pods.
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

            // Slot index is 8 * lane + operand, and its one-hot select sits at
            // 21 * slot in the lanes' select bus.
            for (slot = 16 * pair; slot < 16 * pair + 16 && slot < 8 * LANES; slot = slot + 1) begin : g_slot
                wire [20:0] pick      = operand_select[21*slot +: 21];
                wire [4:0]  bank_pick = pick[20:16];
                wire [7:0]  high_pick = pick[15:8];
                wire [7:0]  low_pick  = pick[7:0];
                wire [39:0] byte_bit;
                wire [4:0]  bank_bit;
                reg         operand_q;

                // bit within each byte, byte within each bank, then bank
                for (bank = 0; bank < 5; bank = bank + 1) begin : g_bank
                    for (high = 0; high < 8; high = high + 1) begin : g_byte
                        assign byte_bit[8*bank+high] = |(relay_q[64*bank+8*high +: 8] & low_pick);
                    end
                    assign bank_bit[bank] = |(byte_bit[8*bank +: 8] & high_pick);
                end

                always @(posedge operand_clock)
                    operand_q <= |(bank_bit & bank_pick);

                assign operands[slot] = operand_q;
            end

        end
    endgenerate

endmodule
