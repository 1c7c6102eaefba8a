// ============================================================================
// leu_link_adapter.v : transmit packing and import bank writes
// ============================================================================

module leu_link_adapter #(
    parameter LANES = 16
) (
    input              clk,
    input              rst_n,
    input              rst_n_next,

    input              result_valid,
    input  [1:0]       result_slot,
    input              result_word_last,
    input  [LANES-1:0] lane_result,
    output             tx_valid,
    output [63:0]      tx_data,
    output             transmit_busy,

    input              rx_valid,
    input  [63:0]      rx_data,
    output             import_write,
    output [6:0]       import_addr,
    output [63:0]      import_data,

    input              run_start,
    input              link_clear,
    input              running,
    input  [7:0]       step_count,
    input  [7:0]       steps_last,
    input              cycle_parity,
    output reg [5:0]   receive_index,
    output reg         receive_parity,
    output             window_error
);

    // ----------------------------------------------------------------------
    // Transmit
    // ----------------------------------------------------------------------

    reg send_q;
    reg tx_valid_n_q;
    reg busy_q;

    always @(posedge clk)
        if (!rst_n)
            send_q <= 1'b0;
        else
            send_q <= result_valid & result_word_last;

    // tx_valid and tx_data come straight from flops placed above the PHY,
    // because the PHY's setup leaves 240 ps for flop, wire and skew. The
    // reset and the zero while not valid are taken in their D input. The
    // flops hold the active-low value, so that the inverted output of the
    // ASAP7 flop drives the pin with no gate after it.
    wire transmit_take = send_q & rst_n_next;

    always @(posedge clk)
        tx_valid_n_q <= ~transmit_take;

    // The sequencer reads its own copy, which keeps the pin's net short.
    always @(posedge clk)
        busy_q <= transmit_take;

    assign transmit_busy = busy_q;
    assign tx_valid      = ~tx_valid_n_q;

    // Step 4m+k fills slot k. Slot 0 also clears the other slots, so a short
    // last word goes out with its unused bits at 0.
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire             load  = result_valid & result_slot == slot;
            wire             clear = result_valid & result_slot == 2'd0;
            reg  [LANES-1:0] pack_q;
            reg  [LANES-1:0] word_n_q;

            always @(posedge clk)
                if (load | clear)
                    pack_q <= lane_result & {LANES{load}};

            always @(posedge clk)
                word_n_q <= ~(pack_q & {LANES{transmit_take}});

            assign tx_data[16*slot +: LANES] = ~word_n_q;

            if (LANES < 16) begin : g_pad
                assign tx_data[16*slot+15 : 16*slot+LANES] = 0;
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Receive
    // ----------------------------------------------------------------------

    reg        rx_valid_q1;
    reg        rx_valid_q2;
    reg [63:0] rx_data_q1;
    reg [63:0] rx_data_q2;
    reg [6:0]  rx_addr_q2;

    always @(posedge clk)
        if (!rst_n) begin
            rx_valid_q1 <= 1'b0;
            rx_valid_q2 <= 1'b0;
        end else begin
            rx_valid_q1 <= rx_valid;
            rx_valid_q2 <= rx_valid_q1;
        end

    always @(posedge clk) begin
        rx_data_q1 <= rx_data;
        rx_data_q2 <= rx_data_q1;
        rx_addr_q2 <= {receive_parity, receive_index};
    end

    // The index wraps after ceil(N/4) words, whose last index is
    // steps_last[7:2].
    wire index_wrap = receive_index == steps_last[7:2];

    always @(posedge clk)
        if (!rst_n)
            receive_index <= 6'd0;
        else if (link_clear | run_start)
            receive_index <= 6'd0;
        else if (rx_valid_q1)
            receive_index <= index_wrap ? 6'd0 : receive_index + 6'd1;

    always @(posedge clk)
        if (!rst_n)
            receive_parity <= 1'b0;
        else if (link_clear)
            receive_parity <= 1'b0;
        else if (rx_valid_q1 & index_wrap)
            receive_parity <= ~receive_parity;

    assign import_write = rx_valid_q2 & rst_n;
    assign import_addr  = rx_addr_q2;
    assign import_data  = rx_data_q2;

    // ----------------------------------------------------------------------
    // Import window check
    // ----------------------------------------------------------------------

    // A word of the other parity was sent one design cycle away, so its age
    // counts N more steps.
    wire [7:0] word_end       = {rx_addr_q2[5:0], 2'b11};
    wire [7:0] word_last_step = word_end > steps_last ? steps_last : word_end;
    wire [8:0] word_age       = {1'b0, step_count} + (rx_addr_q2[6] == cycle_parity ? 9'd0 : {1'b0, steps_last} + 9'd1);
    wire       word_late      = word_age >= {1'b0, word_last_step} + 9'd22;

    assign window_error = rx_valid_q2 & running & steps_last >= 8'd23 & word_late;

endmodule
