// ============================================================================
// leu_sequencer.v : step counter, run control and registers
// ============================================================================

module leu_sequencer #(
    parameter LANES = 16
) (
    input             clk,
    input             rst_n,
    input             rst_n_next,

    input             access_valid,
    input             access_write,
    input      [3:0]  access_addr,
    // Register fields end at bit 10.
    // verilator lint_off UNUSEDSIGNAL
    input      [31:0] access_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg [31:0] access_rdata,

    input             sync_start,

    input             load_idle,
    output            load_accept,
    input             load_error,
    input             step_write,
    input      [7:0]  write_addr,
    input      [63:0] write_data,

    input             window_error,
    input             transmit_busy,
    input      [5:0]  receive_index,
    input             receive_parity,
    output            run_start,
    output            link_clear,
    output            running,
    output reg [7:0]  step_count,
    output reg [7:0]  steps_last,
    output reg        cycle_parity,

    output            read_valid,
    output            relay_valid,
    output            operand_valid,
    output            result_valid,
    output            writeback_valid,
    output reg [7:0]  select_addr,
    output reg [7:0]  term_addr,
    output     [34:0] read_addr,
    output     [27:0] step_write_addr,
    output            step_trace,
    output reg [1:0]  step_slot,
    output reg        step_word_last
);

    localparam [1:0] STOPPED  = 2'd0;
    localparam [1:0] ARMED    = 2'd1;
    localparam [1:0] RUNNING  = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    localparam [7:0] LANE_COUNT = LANES;
    localparam [7:0] VERSION    = 8'd1;

    // ----------------------------------------------------------------------
    // Commands
    // ----------------------------------------------------------------------

    reg  [1:0] state;
    reg  [1:0] state_next;
    reg        stopped_n_q;
    reg        start_pending;
    reg        stop_pending;
    reg        stop_q;
    reg        clear_q;
    reg        sync_q;
    reg  [7:1] valid_q;

    wire stopped  = state == STOPPED;
    wire armed    = state == ARMED;
    wire draining = state == DRAINING;

    assign running = state == RUNNING;

    wire control_write = access_valid & access_write & access_addr == 4'd0;
    wire start_command = control_write & access_wdata[0];
    wire stop_command  = control_write & access_wdata[1];
    wire clear_command = control_write & access_wdata[2];
    wire steps_write   = access_valid & access_write & access_addr == 4'd1 & stopped;
    wire status_write  = access_valid & access_write & access_addr == 4'd2;

    // A start goes through start_pending and is taken at the earliest one
    // cycle after its write, so that ld_ready is a single gate after flops.
    // Stop and link clear wait one cycle with it, to keep the order of the
    // command bits of one CONTROL write.
    always @(posedge clk)
        if (!rst_n) begin
            stop_q  <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            stop_q  <= stop_command;
            clear_q <= clear_command;
        end

    // Bits of one CONTROL write act in the order start, stop, link clear,
    // each on the state that the one before it leaves.
    wire start_take   = ~stopped_n_q & start_pending & load_idle;
    wire end_of_cycle = running & step_count == steps_last;
    wire aligned_sync = sync_q & end_of_cycle;
    wire drain_begin  = aligned_sync & (stop_pending | stop_q);
    wire disarm       = stop_q & (armed | start_take);

    assign run_start   = armed & sync_q & ~stop_q;
    assign link_clear  = clear_q & (disarm | stopped & ~start_take);
    assign load_accept = ~stopped_n_q & ~(start_pending & load_idle);

    // ----------------------------------------------------------------------
    // Run state
    // ----------------------------------------------------------------------

    always @(posedge clk)
        if (!rst_n)
            sync_q <= 1'b0;
        else
            sync_q <= sync_start;

    always @(*)
        if (disarm)
            state_next = STOPPED;
        else if (start_take)
            state_next = ARMED;
        else if (run_start)
            state_next = RUNNING;
        else if (drain_begin)
            state_next = DRAINING;
        else if (draining & ~|valid_q & ~transmit_busy)
            state_next = STOPPED;
        else
            state_next = state;

    // stopped_n_q also reads not stopped from the first cycle of a reset to
    // its end, so that ld_ready needs no reset term. It is held active low,
    // so that the inverted output of the ASAP7 flop feeds the one gate
    // before the port.
    always @(posedge clk)
        if (!rst_n) begin
            state       <= STOPPED;
            stopped_n_q <= ~rst_n_next;
        end else begin
            state       <= state_next;
            stopped_n_q <= ~(state_next == STOPPED & rst_n_next);
        end

    always @(posedge clk)
        if (!rst_n)
            start_pending <= 1'b0;
        else
            start_pending <= stopped & (start_pending | start_command) & ~start_take;

    always @(posedge clk)
        if (!rst_n)
            stop_pending <= 1'b0;
        else
            stop_pending <= running & (stop_pending | stop_q) & ~aligned_sync;

    // ----------------------------------------------------------------------
    // Step counter and design cycles
    // ----------------------------------------------------------------------

    reg [31:0] cycles;

    always @(posedge clk)
        if (!rst_n)
            step_count <= 8'd0;
        else if (run_start | end_of_cycle & ~drain_begin)
            step_count <= 8'd0;
        else if (running & ~end_of_cycle)
            step_count <= step_count + 8'd1;

    always @(posedge clk)
        if (!rst_n)
            cycle_parity <= 1'b0;
        else if (link_clear)
            cycle_parity <= 1'b0;
        else if (end_of_cycle)
            cycle_parity <= ~cycle_parity;

    always @(posedge clk)
        if (!rst_n)
            cycles <= 32'd0;
        else if (start_take)
            cycles <= 32'd0;
        else if (end_of_cycle)
            cycles <= cycles + 32'd1;

    always @(posedge clk)
        if (!rst_n)
            steps_last <= 8'd255;
        else if (steps_write)
            steps_last <= access_wdata[7:0];

    // ----------------------------------------------------------------------
    // Sticky errors
    // ----------------------------------------------------------------------

    reg sync_error_q;
    reg window_error_q;
    reg load_error_q;

    always @(posedge clk)
        if (!rst_n)
            sync_error_q <= 1'b0;
        else if (running & sync_q & ~end_of_cycle)
            sync_error_q <= 1'b1;
        else if (status_write & access_wdata[8])
            sync_error_q <= 1'b0;

    always @(posedge clk)
        if (!rst_n)
            window_error_q <= 1'b0;
        else if (window_error)
            window_error_q <= 1'b1;
        else if (status_write & access_wdata[9])
            window_error_q <= 1'b0;

    always @(posedge clk)
        if (!rst_n)
            load_error_q <= 1'b0;
        else if (load_error)
            load_error_q <= 1'b1;
        else if (status_write & access_wdata[10])
            load_error_q <= 1'b0;

    // ----------------------------------------------------------------------
    // Register read
    // ----------------------------------------------------------------------

    always @(*)
        case (access_addr)
            4'd1:    access_rdata = {24'd0, steps_last};
            4'd2:    access_rdata = {21'd0, load_error_q, window_error_q, sync_error_q, 4'd0, stop_pending, start_pending, state};
            4'd3:    access_rdata = {7'd0, receive_parity, 2'd0, receive_index, 7'd0, cycle_parity, step_count};
            4'd4:    access_rdata = cycles;
            4'd5:    access_rdata = {16'd0, VERSION, LANE_COUNT};
            default: access_rdata = 32'd0;
        endcase

    // ----------------------------------------------------------------------
    // Step pipeline
    // ----------------------------------------------------------------------

    // Stage 0 is the step counter itself, valid while running. Stages 1
    // and 5 only carry the chain, as their registers run freely.
    always @(posedge clk)
        if (!rst_n)
            valid_q <= 7'd0;
        else
            valid_q <= {valid_q[6:1], running};

    assign read_valid      = valid_q[2];
    assign relay_valid     = valid_q[3];
    assign operand_valid   = valid_q[4];
    assign result_valid    = valid_q[6];
    assign writeback_valid = valid_q[7];

    wire [63:0] step_word;

    leu_sram_256x64 u_step_sram (
        .clk    (clk),
        .enable (running | step_write),
        .write  (step_write),
        .addr   (step_write ? write_addr : step_count),
        .wdata  (write_data),
        .rdata  (step_word)
    );

    reg [7:0]  step_q1;
    reg [7:0]  step_q3;
    reg        parity_q1;
    reg        parity_q2;
    reg [63:0] step_word_q;
    reg [28:0] step_tail_q3;
    reg [28:0] step_tail_q4;
    reg [28:0] step_tail_q5;
    reg [28:0] step_tail_q6;
    reg [1:0]  slot_q5;
    reg        word_last_q5;

    always @(posedge clk) begin
        step_q1        <= step_count;
        parity_q1      <= cycle_parity;
        select_addr    <= step_q1;
        parity_q2      <= parity_q1;
        step_word_q    <= step_word;
        step_q3        <= select_addr;
        step_tail_q3   <= step_word_q[63:35];
        term_addr      <= step_q3;
        step_tail_q4   <= step_tail_q3;
        step_tail_q5   <= step_tail_q4;
        slot_q5        <= term_addr[1:0];
        word_last_q5   <= term_addr[1:0] == 2'd3 | term_addr == steps_last;
        step_tail_q6   <= step_tail_q5;
        step_slot      <= slot_q5;
        step_word_last <= word_last_q5;
    end

    // The import read flips its top address bit with the step's own
    // design-cycle parity, carried beside the step from issue.
    assign read_addr       = {step_word_q[34] ^ parity_q2, step_word_q[33:0]};
    assign step_write_addr = step_tail_q6[27:0];
    assign step_trace      = step_tail_q6[28];

endmodule
