// ============================================================================
// leu_program_load.v : program load stream decoder
// ============================================================================

module leu_program_load #(
  parameter LANES  = 16,
  parameter GROUPS = (LANES + 3) / 4
) (
  input                   clk,
  input                   rst_n,
  input                   rst_n_next,
  input                   scan_en,
  input                   ld_valid,
  input  [63:0]           ld_data,
  output                  ld_ready,
  input                   accept,
  output                  idle,
  output                  load_error,

  output [LANES-1:0]      term_write,
  output [LANES-1:0]      select_write,
  output [8*GROUPS-1:0]   lane_write_addr,
  output [128*GROUPS-1:0] lane_write_data,

  output                  step_write,
  output                  bank_write,
  output [1:0]            write_bank,
  output [7:0]            memory_write_addr,
  output [63:0]           memory_write_data
);

  localparam TARGET_STEP   = 4'd0;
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
  reg         idle_q;
  reg  [63:0] low_data_q;
  reg  [63:0] high_data_q;
  wire        low_clk;
  wire        high_clk;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  assign ld_ready = accept;

  wire beat = ld_valid & ld_ready;
  wire header = beat & ~active_q;
  wire data_beat = beat & active_q;
  wire word_done = data_beat & (~two_beat_q | high_half_q);
  wire last_word = (remaining_q == 8'd0);
  wire active_next = header | (active_q & ~(word_done & last_word));
  wire write_next = word_done & ~discard_q;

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
      idle_q <= 1'b1;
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
      write_valid_q <= write_next;
      load_error_q <= header & header_reserved;
      idle_q <= ~active_next & ~write_next & ~write_valid_q;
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
  // Write copies
  // ==========================================================================

  // Each group of four lanes gets its own registered copy of the write, and
  // so does the link band (sequencer SRAM and banks). A write then reaches
  // its memory one edge after write_valid_q, and no net crosses the tile and
  // fans out to the SRAM pins in the same cycle.
  wire lane_target = (target_q == TARGET_TERM[1:0]) | (target_q == TARGET_SELECT[1:0]);
  wire memory_target = ~lane_target;
  wire write_take = write_valid_q & rst_n_next;

  reg  [LANES-1:0] term_write_q;
  reg  [LANES-1:0] select_write_q;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_write
      always @(posedge clk) begin
        term_write_q[lane] <= write_take & target_q == TARGET_TERM[1:0] & lane_q == lane;
        select_write_q[lane] <= write_take & target_q == TARGET_SELECT[1:0] & lane_q == lane;
      end
    end
  endgenerate

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      wire         group_clk;
      reg  [7:0]   address_copy_q;
      reg  [127:0] data_copy_q;

      leu_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (write_valid_q & lane_target & lane_q[3:2] == group),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        address_copy_q <= address_q;
        data_copy_q <= {high_data_q, low_data_q};
      end

      assign lane_write_addr[8*group +: 8] = address_copy_q;
      assign lane_write_data[128*group +: 128] = data_copy_q;
    end
  endgenerate

  // link band copy
  wire        memory_clk;
  reg         step_write_q;
  reg         bank_write_q;
  reg  [1:0]  bank_copy_q;
  reg  [7:0]  memory_address_q;
  reg  [63:0] memory_data_q;

  always @(posedge clk) begin
    step_write_q <= write_take & target_q == TARGET_STEP[1:0];
    bank_write_q <= write_take & target_q == TARGET_BANK[1:0];
  end

  leu_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (write_valid_q & memory_target),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always @(posedge memory_clk) begin
    bank_copy_q <= lane_q[1:0];
    memory_address_q <= address_q;
    memory_data_q <= low_data_q;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // idle_q follows the copies too, so that a start is never taken while a
  // copied write is still to be made.
  assign idle = idle_q;
  assign load_error = load_error_q;
  assign term_write = term_write_q;
  assign select_write = select_write_q;
  assign step_write = step_write_q;
  assign bank_write = bank_write_q;
  assign write_bank = bank_copy_q;
  assign memory_write_addr = memory_address_q;
  assign memory_write_data = memory_data_q;

endmodule
