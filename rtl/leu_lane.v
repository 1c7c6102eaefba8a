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
    output     [71:0]  operand_select,
    input      [7:0]   operands,

    output reg         result,
    output reg [1:0]   destination_bank,
    output reg [5:0]   destination_bit,
    output reg         destination_write
);

    // ----------------------------------------------------------------------
    // Select SRAM and select register
    // ----------------------------------------------------------------------

    // Bits 127:89 of the select word carry nothing and are not registered.
    // verilator lint_off UNUSEDSIGNAL
    wire [127:0] select_word;
    // verilator lint_on UNUSEDSIGNAL
    wire         select_clock;
    reg  [88:0]  select_q;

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
        select_q <= select_word[88:0];

    assign operand_select = select_q[71:0];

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

    always @(posedge clk) begin
        result            <= |term_true;
        destination_bank  <= bank_q;
        destination_bit   <= bit_q;
        destination_write <= write_q;
    end

endmodule
