// ============================================================================
// leu_lane.v : one evaluation lane with its two SRAMs
// ============================================================================

module leu_lane (
    input              clk,
    input              scan_en,

    input              select_write,
    input              term_write,
    input      [7:0]   write_addr,
    input      [127:0] write_data,

    input              select_read,
    input      [7:0]   select_addr,
    input              select_valid,
    input              operand_valid,
    input      [7:0]   term_addr,
    output     [167:0] operand_select,
    input      [7:0]   operands,

    output reg         result,
    output     [1:0]   destination_bank,
    output     [5:0]   destination_bit,
    output             destination_write
);

    // ----------------------------------------------------------------------
    // Select SRAM and select register
    // ----------------------------------------------------------------------

    // Bits 127:89 of the select word carry nothing and are not registered.
    // verilator lint_off UNUSEDSIGNAL
    wire [127:0] select_word;
    // verilator lint_on UNUSEDSIGNAL
    wire         select_clock;
    reg  [88:72] select_q;

    leu_sram_256x128 u_select_sram (
        .clk    (clk),
        .enable (select_read | select_write),
        .write  (select_write),
        .addr   (select_write ? write_addr : select_addr),
        .wdata  (write_data),
        .rdata  (select_word)
    );

    leu_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
    );

    always @(posedge select_clock)
        select_q <= select_word[88:72];

    // Each 9-bit select is registered as a one-hot bank pick and two one-hot
    // halves of the bit index, 21 bits an operand, so that the slot
    // multiplexers are plain AND-OR trees. A select from 320 to 511 picks no
    // bank and reads 0.
    genvar operand;
    genvar index;
    generate
        for (operand = 0; operand < 8; operand = operand + 1) begin : g_operand
            wire [8:0]  select = select_word[9*operand +: 9];
            wire [4:0]  bank_pick;
            wire [7:0]  high_pick;
            wire [7:0]  low_pick;
            reg  [20:0] pick_q;

            for (index = 0; index < 8; index = index + 1) begin : g_index
                if (index < 5) begin : g_bank
                    assign bank_pick[index] = select[8:6] == index;
                end
                assign high_pick[index] = select[5:3] == index;
                assign low_pick[index]  = select[2:0] == index;
            end

            always @(posedge select_clock)
                pick_q <= {bank_pick, high_pick, low_pick};

            assign operand_select[21*operand +: 21] = pick_q;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Operand stage
    // ----------------------------------------------------------------------

    wire       operand_clock;
    reg  [7:0] term_enable_q;
    reg  [1:0] bank_q;
    reg  [5:0] bit_q;
    reg        write_q;

    leu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clock)
    );

    always @(posedge operand_clock) begin
        term_enable_q <= select_q[79:72];
        bank_q        <= select_q[81:80];
        bit_q         <= select_q[87:82];
        write_q       <= select_q[88];
    end

    // The destination leaves the lane a stage ahead of the result and is
    // registered again beside the banks.
    assign destination_bank  = bank_q;
    assign destination_bit   = bit_q;
    assign destination_write = write_q;

    // ----------------------------------------------------------------------
    // Term SRAM
    // ----------------------------------------------------------------------

    wire [127:0] term_word;

    leu_sram_256x128 u_term_sram (
        .clk    (clk),
        .enable (operand_valid | term_write),
        .write  (term_write),
        .addr   (term_write ? write_addr : term_addr),
        .wdata  (write_data),
        .rdata  (term_word)
    );

    // ----------------------------------------------------------------------
    // Sum of products
    // ----------------------------------------------------------------------

    wire [7:0] term_true;

    genvar term;
    generate
        for (term = 0; term < 8; term = term + 1) begin : g_term
            wire [7:0] literal_enable   = term_word[16*term +: 8];
            wire [7:0] literal_polarity = term_word[16*term+8 +: 8];
            wire [7:0] literal_false    = literal_enable & ~(operands ^ literal_polarity);
            assign term_true[term] = term_enable_q[term] & ~|literal_false;
        end
    endgenerate

    always @(posedge clk)
        result <= |term_true;

endmodule
