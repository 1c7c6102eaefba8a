// ============================================================================
// leu_tile.v : Dawn-LEU logic evaluation tile
// ============================================================================

module leu_tile #(
    parameter LANES = 16
) (
    input              clk,
    input              rst_n,
    input              hclk,
    input              hrst_n,

    input              ld_valid,
    input  [63:0]      ld_data,
    output             ld_ready,

    input              sync_start,
    output             trace_valid,
    output [LANES-1:0] trace_result,

    input              reg_req,
    input              reg_write,
    input  [3:0]       reg_addr,
    input  [31:0]      reg_wdata,
    output             reg_ack,
    output [31:0]      reg_rdata,

    input              scan_en,
    input              scan_mode,
    input  [16:0]      scan_in,
    output [16:0]      scan_out
);

    // The chains are stitched in the layout.
    assign scan_out = scan_in;

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    wire main_rst_n;
    wire main_rst_n_next;
    wire host_rst_n;
    wire host_rst_n_next;

    leu_reset_sync u_main_reset_sync (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_out  (main_rst_n),
        .rst_n_next (main_rst_n_next)
    );

    leu_reset_sync u_host_reset_sync (
        .clk        (hclk),
        .rst_n_in   (hrst_n),
        .scan_mode  (scan_mode),
        .rst_n_out  (host_rst_n),
        .rst_n_next (host_rst_n_next)
    );

    // ----------------------------------------------------------------------
    // Register port
    // ----------------------------------------------------------------------

    wire        access_valid;
    wire        access_write;
    wire [3:0]  access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    leu_register_port u_register_port (
        .hclk         (hclk),
        .hrst_n       (host_rst_n),
        .hrst_n_next  (host_rst_n_next),
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    // ----------------------------------------------------------------------
    // Program load
    // ----------------------------------------------------------------------

    localparam GROUPS = (LANES + 3) / 4;

    wire                  load_accept;
    wire                  load_idle;
    wire                  load_error;
    wire [LANES-1:0]      term_write;
    wire [LANES-1:0]      select_write;
    wire [8*GROUPS-1:0]   lane_write_addr;
    wire [128*GROUPS-1:0] lane_write_data;
    wire                  step_write;
    wire                  bank_write;
    wire [1:0]            write_bank;
    wire [7:0]            memory_write_addr;
    wire [63:0]           memory_write_data;

    leu_program_load #(
        .LANES (LANES)
    ) u_program_load (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .rst_n_next        (main_rst_n_next),
        .scan_en           (scan_en),
        .ld_valid          (ld_valid),
        .ld_data           (ld_data),
        .ld_ready          (ld_ready),
        .accept            (load_accept),
        .idle              (load_idle),
        .load_error        (load_error),
        .term_write        (term_write),
        .select_write      (select_write),
        .lane_write_addr   (lane_write_addr),
        .lane_write_data   (lane_write_data),
        .step_write        (step_write),
        .bank_write        (bank_write),
        .write_bank        (write_bank),
        .memory_write_addr (memory_write_addr),
        .memory_write_data (memory_write_data)
    );

    // ----------------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------------

    wire        window_error;
    wire        transmit_busy;
    wire [5:0]  receive_index;
    wire        receive_parity;
    wire        run_start;
    wire        link_clear;
    wire        running;
    wire [7:0]  step_count;
    wire [7:0]  steps_last;
    wire        cycle_parity;
    wire        read_valid;
    wire        relay_valid;
    wire        operand_valid;
    wire        result_valid;
    wire        writeback_valid;
    wire [7:0]  select_addr;
    wire [7:0]  term_addr;
    wire [34:0] read_addr;
    wire [27:0] step_write_addr;
    wire        step_trace;
    wire [1:0]  step_slot;
    wire        step_word_last;

    leu_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .rst_n_next      (main_rst_n_next),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .sync_start      (sync_start),
        .load_idle       (load_idle),
        .load_accept     (load_accept),
        .load_error      (load_error),
        .step_write      (step_write),
        .write_addr      (memory_write_addr),
        .write_data      (memory_write_data),
        .window_error    (window_error),
        .transmit_busy   (transmit_busy),
        .receive_index   (receive_index),
        .receive_parity  (receive_parity),
        .run_start       (run_start),
        .link_clear      (link_clear),
        .running         (running),
        .step_count      (step_count),
        .steps_last      (steps_last),
        .cycle_parity    (cycle_parity),
        .read_valid      (read_valid),
        .relay_valid     (relay_valid),
        .operand_valid   (operand_valid),
        .result_valid    (result_valid),
        .writeback_valid (writeback_valid),
        .select_addr     (select_addr),
        .term_addr       (term_addr),
        .read_addr       (read_addr),
        .step_write_addr (step_write_addr),
        .step_trace      (step_trace),
        .step_slot       (step_slot),
        .step_word_last  (step_word_last)
    );

    // ----------------------------------------------------------------------
    // Net memory and crossbar
    // ----------------------------------------------------------------------

    wire [319:0]         bank_data;
    wire [168*LANES-1:0] operand_select;
    wire [8*LANES-1:0]   operands;
    wire [LANES-1:0]     lane_result;
    wire [2*LANES-1:0]   lane_bank;
    wire [6*LANES-1:0]   lane_bit;
    wire [LANES-1:0]     lane_write;
    wire                 import_write;
    wire [6:0]           import_addr;
    wire [63:0]          import_data;

    leu_net_memory #(
        .LANES (LANES)
    ) u_net_memory (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .scan_en         (scan_en),
        .read_enable     (read_valid),
        .read_addr       (read_addr),
        .bank_data       (bank_data),
        .result_valid    (result_valid),
        .writeback_valid (writeback_valid),
        .lane_result     (lane_result),
        .lane_bank       (lane_bank),
        .lane_bit        (lane_bit),
        .lane_write      (lane_write),
        .step_write_addr (step_write_addr),
        .load_write      (bank_write),
        .load_bank       (write_bank),
        .load_addr       (memory_write_addr[6:0]),
        .load_data       (memory_write_data),
        .import_write    (import_write),
        .import_addr     (import_addr),
        .import_data     (import_data)
    );

    leu_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk            (clk),
        .scan_en        (scan_en),
        .relay_valid    (relay_valid),
        .operand_valid  (operand_valid),
        .bank_data      (bank_data),
        .operand_select (operand_select),
        .operands       (operands)
    );

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            leu_lane u_lane (
                .clk               (clk),
                .scan_en           (scan_en),
                .select_write      (select_write[lane]),
                .term_write        (term_write[lane]),
                .write_addr        (lane_write_addr[8*(lane/4) +: 8]),
                .write_data        (lane_write_data[128*(lane/4) +: 128]),
                .select_read       (read_valid),
                .select_addr       (select_addr),
                .select_valid      (relay_valid),
                .operand_valid     (operand_valid),
                .term_addr         (term_addr),
                .operand_select    (operand_select[168*lane +: 168]),
                .operands          (operands[8*lane +: 8]),
                .result            (lane_result[lane]),
                .destination_bank  (lane_bank[2*lane +: 2]),
                .destination_bit   (lane_bit[6*lane +: 6]),
                .destination_write (lane_write[lane])
            );
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Link
    // ----------------------------------------------------------------------

    wire        tx_valid;
    wire [63:0] tx_data;
    wire        rx_valid;
    wire [63:0] rx_data;

    leu_link_adapter #(
        .LANES (LANES)
    ) u_link_adapter (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .rst_n_next       (main_rst_n_next),
        .result_valid     (result_valid),
        .result_slot      (step_slot),
        .result_word_last (step_word_last),
        .lane_result      (lane_result),
        .tx_valid         (tx_valid),
        .tx_data          (tx_data),
        .transmit_busy    (transmit_busy),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .import_write     (import_write),
        .import_addr      (import_addr),
        .import_data      (import_data),
        .run_start        (run_start),
        .link_clear       (link_clear),
        .running          (running),
        .step_count       (step_count),
        .steps_last       (steps_last),
        .cycle_parity     (cycle_parity),
        .receive_index    (receive_index),
        .receive_parity   (receive_parity),
        .window_error     (window_error)
    );

    link_phy u_phy (
        .clk      (clk),
        .tx_valid (tx_valid),
        .tx_data  (tx_data),
        .rx_valid (rx_valid),
        .rx_data  (rx_data)
    );

    // ----------------------------------------------------------------------
    // Trace
    // ----------------------------------------------------------------------

    leu_trace #(
        .LANES (LANES)
    ) u_trace (
        .clk          (clk),
        .rst_n_next   (main_rst_n_next),
        .trace_load   (result_valid & step_trace),
        .lane_result  (lane_result),
        .trace_valid  (trace_valid),
        .trace_result (trace_result)
    );

endmodule
