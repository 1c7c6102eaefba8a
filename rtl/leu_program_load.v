// ============================================================================
// leu_program_load.v : program load stream decoder
// ============================================================================

module leu_program_load (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ld_valid,
  input  [63:0]  ld_data,
  output         ld_ready,
  input          accept,
  output         idle,
  output         write_valid,
  output [1:0]   write_target,
  output [3:0]   write_lane,
  output [7:0]   write_addr,
  output [127:0] write_data,
  output         load_error
);

  localparam TARGET_TERM   = 4'd1;
  localparam TARGET_SELECT = 4'd2;
  localparam TARGET_BANK   = 4'd3;

  reg         active_q;
  reg         two_beat_q;
  reg         discard_q;
  reg         high_half_q;
  reg  [1:0]  target_q;
  reg  [3:0]  lane_q;
  reg  [7:0]  address_q;
  reg  [7:0]  remaining_q;
  reg         write_valid_q;
  reg         load_error_q;
  reg  [63:0] low_data_q;
  reg  [63:0] high_data_q;
  wire        low_clk;
  wire        high_clk;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  assign ld_ready = rst_n & accept;

  wire beat = ld_valid & ld_ready;
  wire header = beat & ~active_q;
  wire data_beat = beat & active_q;
  wire word_done = data_beat & (~two_beat_q | high_half_q);
  wire last_word = (remaining_q == 8'd0);

  // header fields
  wire [3:0] header_target = ld_data[3:0];
  wire       header_bank = (header_target == TARGET_BANK);
  wire       header_two_beat = (header_target == TARGET_TERM) | (header_target == TARGET_SELECT);
  wire       header_reserved = (header_target[3:2] != 2'd0) | (header_bank & (ld_data[11:10] != 2'd0));

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      two_beat_q <= 1'b0;
      discard_q <= 1'b0;
      high_half_q <= 1'b0;
      target_q <= 2'd0;
      remaining_q <= 8'd0;
      write_valid_q <= 1'b0;
      load_error_q <= 1'b0;
    end else begin
      if (header) begin
        active_q <= 1'b1;
        two_beat_q <= header_two_beat;
        discard_q <= header_reserved;
        target_q <= header_target[1:0];
        remaining_q <= ld_data[39:32];
      end else if (word_done) begin
        active_q <= ~last_word;
        remaining_q <= remaining_q - 8'd1;
      end
      if (data_beat) begin
        high_half_q <= two_beat_q & ~high_half_q;
      end
      write_valid_q <= word_done & ~discard_q;
      load_error_q <= header & header_reserved;
    end
  end

  // A bank takes write_addr[6:0], so its words wrap at 128 without a
  // separate counter.
  always @(posedge clk) begin
    if (header) begin
      lane_q <= ld_data[11:8];
      address_q <= ld_data[23:16];
    end else if (write_valid_q) begin
      address_q <= address_q + 8'd1;
    end
  end

  // ==========================================================================
  // Data assembly
  // ==========================================================================

  // low half or single-beat word
  leu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (data_beat & ~discard_q & ~high_half_q),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always @(posedge low_clk) begin
    low_data_q <= ld_data;
  end

  // high half of a lane word
  leu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (data_beat & high_half_q),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always @(posedge high_clk) begin
    high_data_q <= ld_data;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign idle = ~active_q & ~write_valid_q;
  assign write_valid = write_valid_q;
  assign write_target = target_q;
  assign write_lane = lane_q;
  assign write_addr = address_q;
  assign write_data = {high_data_q, low_data_q};
  assign load_error = load_error_q;

endmodule
