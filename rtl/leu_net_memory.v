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
    // Write register
    // ----------------------------------------------------------------------

    wire               write_clock;
    reg  [LANES-1:0]   result_q;
    reg  [2*LANES-1:0] bank_q;
    reg  [6*LANES-1:0] bit_q;
    reg  [LANES-1:0]   write_q;
    reg  [27:0]        write_addr_q;

    leu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock) begin
        result_q     <= lane_result;
        bank_q       <= lane_bank;
        bit_q        <= lane_bit;
        write_q      <= lane_write;
        write_addr_q <= step_write_addr;
    end

    // ----------------------------------------------------------------------
    // Write-back merge
    // ----------------------------------------------------------------------

    // Target index 64 * bank + bit addresses the 256 local bank bits.
    wire [256*LANES-1:0] lane_target;
    wire [4*LANES-1:0]   lane_bank_write;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [7:0] target = {bank_q[2*lane +: 2], bit_q[6*lane +: 6]};
            assign lane_target[256*lane +: 256] = {255'd0, write_q[lane]} << target;
            assign lane_bank_write[4*lane +: 4] = {3'd0, write_q[lane]} << bank_q[2*lane +: 2];
        end
    endgenerate

    // Walk the lanes from the top down and keep only bits that no higher
    // lane has claimed. Both sums are OR chains, so synthesis can balance
    // them, where a priority multiplexer chain would stay 16 deep.
    reg [255:0] merge_data;
    reg [255:0] merge_mask;
    reg [3:0]   merge_bank;
    integer     index;

    always @(*) begin
        merge_data = 256'd0;
        merge_mask = 256'd0;
        merge_bank = 4'd0;
        for (index = LANES - 1; index >= 0; index = index - 1) begin
            merge_data = merge_data | (lane_target[256*index +: 256] & ~merge_mask & {256{result_q[index]}});
            merge_mask = merge_mask | lane_target[256*index +: 256];
            merge_bank = merge_bank | lane_bank_write[4*index +: 4];
        end
    end

    // ----------------------------------------------------------------------
    // Local banks 0 to 3
    // ----------------------------------------------------------------------

    // The load unit writes only while stopped and the merge only while
    // running or draining, so the load request selects the port.
    wire [3:0]   bank_write;
    wire [255:0] bank_write_data;
    wire [255:0] bank_write_mask;
    wire [27:0]  bank_write_addr;

    genvar bank;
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
