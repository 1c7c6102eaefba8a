// ============================================================================
// leu_net_memory.v : local banks, import bank and write-back merge
// ============================================================================

module leu_net_memory #(
    parameter LANES = 16
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  read_enable,
    input  [34:0]          read_addr,
    output [319:0]         bank_data,

    input                  result_valid,
    input                  writeback_valid,
    input  [LANES-1:0]     lane_result,
    input  [2*LANES-1:0]   lane_bank,
    input  [6*LANES-1:0]   lane_bit,
    input  [LANES-1:0]     lane_write,
    input  [27:0]          step_write_addr,

    input                  load_write,
    input  [1:0]           load_bank,
    input  [6:0]           load_addr,
    input  [63:0]          load_data,

    input                  import_write,
    input  [6:0]           import_addr,
    input  [63:0]          import_data
);

    // ----------------------------------------------------------------------
    // Destination register
    // ----------------------------------------------------------------------

    // The lanes send their destinations one stage ahead of the results. They
    // are registered here, beside the banks, so that the wire from the lanes
    // and the collision check below each have a cycle of their own.
    reg [2*LANES-1:0] destination_bank_q;
    reg [6*LANES-1:0] destination_bit_q;
    reg [LANES-1:0]   destination_write_q;

    always @(posedge clk) begin
        destination_bank_q  <= lane_bank;
        destination_bit_q   <= lane_bit;
        destination_write_q <= lane_write;
    end

    // ----------------------------------------------------------------------
    // Write register
    // ----------------------------------------------------------------------

    // Destinations are registered in one-hot form, one field at a time with
    // the lanes side by side, so that the merge into the bank write ports is
    // a plain AND-OR. A lane whose bank bit a higher lane also writes is
    // dropped here, which leaves at most one lane on every bit.
    wire [4*LANES-1:0] mask_next;
    wire [4*LANES-1:0] data_next;
    wire [8*LANES-1:0] high_next;
    wire [8*LANES-1:0] low_next;

    genvar lane;
    genvar other;
    genvar index;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [7:0]       target = {destination_bank_q[2*lane +: 2], destination_bit_q[6*lane +: 6]};
            wire [LANES-1:0] claimed;
            wire             kept;

            for (other = 0; other < LANES; other = other + 1) begin : g_other
                if (other > lane) begin : g_higher
                    assign claimed[other] = destination_write_q[other] & {destination_bank_q[2*other +: 2], destination_bit_q[6*other +: 6]} == target;
                end else begin : g_lower
                    assign claimed[other] = 1'b0;
                end
            end

            assign kept = destination_write_q[lane] & ~|claimed;

            for (index = 0; index < 8; index = index + 1) begin : g_index
                if (index < 4) begin : g_bank
                    assign mask_next[LANES*index + lane] = kept & target[7:6] == index;
                    assign data_next[LANES*index + lane] = kept & target[7:6] == index & lane_result[lane];
                end
                assign high_next[LANES*index + lane] = target[5:3] == index;
                assign low_next[LANES*index + lane]  = target[2:0] == index;
            end
        end
    endgenerate

    wire               write_clock;
    reg  [4*LANES-1:0] mask_q;
    reg  [4*LANES-1:0] data_q;
    reg  [8*LANES-1:0] high_q;
    reg  [8*LANES-1:0] low_q;
    reg  [27:0]        write_addr_q;

    leu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock) begin
        mask_q       <= mask_next;
        data_q       <= data_next;
        high_q       <= high_next;
        low_q        <= low_next;
        write_addr_q <= step_write_addr;
    end

    // ----------------------------------------------------------------------
    // Write-back merge
    // ----------------------------------------------------------------------

    // Bit 64 * bank + 8 * high + low of the 256 local bank bits
    wire [255:0] merge_data;
    wire [255:0] merge_mask;
    wire [3:0]   merge_bank;

    genvar bank;
    genvar high;
    genvar low;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_merge
            assign merge_bank[bank] = |mask_q[LANES*bank +: LANES];

            for (high = 0; high < 8; high = high + 1) begin : g_high
                for (low = 0; low < 8; low = low + 1) begin : g_low
                    wire [LANES-1:0] hit = high_q[LANES*high +: LANES] & low_q[LANES*low +: LANES];
                    assign merge_mask[64*bank+8*high+low] = |(mask_q[LANES*bank +: LANES] & hit);
                    assign merge_data[64*bank+8*high+low] = |(data_q[LANES*bank +: LANES] & hit);
                end
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Local banks 0 to 3
    // ----------------------------------------------------------------------

    // The load unit writes only while stopped and the merge only while
    // running or draining, so the load request selects the port.
    wire [3:0]   bank_write;
    wire [255:0] bank_write_data;
    wire [255:0] bank_write_mask;
    wire [27:0]  bank_write_addr;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_port
            assign bank_write[bank]               = load_write ? load_bank == bank : writeback_valid & rst_n & merge_bank[bank];
            assign bank_write_data[64*bank +: 64] = load_write ? load_data : merge_data[64*bank +: 64];
            assign bank_write_mask[64*bank +: 64] = load_write ? {64{1'b1}} : merge_mask[64*bank +: 64];
            assign bank_write_addr[7*bank +: 7]   = load_write ? load_addr : write_addr_q[7*bank +: 7];
        end
    endgenerate

    leu_regfile_128x64 u_bank0 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr[6:0]),
        .read_data    (bank_data[63:0]),
        .write_enable (bank_write[0]),
        .write_addr   (bank_write_addr[6:0]),
        .write_data   (bank_write_data[63:0]),
        .write_mask   (bank_write_mask[63:0])
    );

    leu_regfile_128x64 u_bank1 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr[13:7]),
        .read_data    (bank_data[127:64]),
        .write_enable (bank_write[1]),
        .write_addr   (bank_write_addr[13:7]),
        .write_data   (bank_write_data[127:64]),
        .write_mask   (bank_write_mask[127:64])
    );

    leu_regfile_128x64 u_bank2 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr[20:14]),
        .read_data    (bank_data[191:128]),
        .write_enable (bank_write[2]),
        .write_addr   (bank_write_addr[20:14]),
        .write_data   (bank_write_data[191:128]),
        .write_mask   (bank_write_mask[191:128])
    );

    leu_regfile_128x64 u_bank3 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr[27:21]),
        .read_data    (bank_data[255:192]),
        .write_enable (bank_write[3]),
        .write_addr   (bank_write_addr[27:21]),
        .write_data   (bank_write_data[255:192]),
        .write_mask   (bank_write_mask[255:192])
    );

    // ----------------------------------------------------------------------
    // Import bank 4
    // ----------------------------------------------------------------------

    leu_regfile_128x64 u_bank4 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr[34:28]),
        .read_data    (bank_data[319:256]),
        .write_enable (import_write),
        .write_addr   (import_addr),
        .write_data   (import_data),
        .write_mask   ({64{1'b1}})
    );

endmodule
