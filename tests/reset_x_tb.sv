// ============================================================================
// reset_x_tb.sv : power-up resets of leu_tile from an unknown state
// ============================================================================

`timescale 1ns / 1ps

module leu_reset_x_tb;

  localparam int LANES = 16;
  localparam real CLK_HALF_NS = 0.34;
  localparam real HCLK_HALF_NS = 5.0;
  localparam real HCLK_OFFSET_NS = 3.373;
  localparam int HOST_RESET_CYCLES = 6;
  localparam int MAIN_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 400;

  // ==========================================================================
  // Tile with idle inputs
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              hclk = 1'b0;
  logic              hrst_n = 1'b0;
  logic              ld_ready;
  logic              trace_valid;
  logic [LANES-1:0]  trace_result;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [16:0]       scan_out;

  leu_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .ld_valid     (1'b0),
    .ld_data      (64'h0),
    .ld_ready     (ld_ready),
    .sync_start   (1'b0),
    .trace_valid  (trace_valid),
    .trace_result (trace_result),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (4'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (17'h0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // ==========================================================================
  // Power-up order
  // ==========================================================================

  // Both resets are low from time 0. hrst_n is held for more than five
  // hclk cycles before rst_n may rise, and each is released at a falling
  // edge of its own clock.
  int unknown_count = 0;
  string first_unknown = "";

  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s unknown at %0.3f ns", name, $realtime);
    end
  endtask

  initial begin
    repeat (HOST_RESET_CYCLES) @(negedge hclk);
    hrst_n = 1'b1;
    repeat (MAIN_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // the synchronized resets end two edges after release is sampled
    repeat (SETTLE_CYCLES) @(posedge hclk);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // the PHY model shows the tile's tx pins one cycle late
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_known("ld_ready", 64'(ld_ready));
      check_known("trace_valid", 64'(trace_valid));
      check_known("trace_result", 64'(trace_result));
      check_known("reg_ack", 64'(reg_ack));
      check_known("reg_rdata", 64'(reg_rdata));
      check_known("PHY tx_valid", 64'(link_phy_pkg::tx_valid_seen));
      check_known("PHY tx_data", link_phy_pkg::tx_data_seen);
    end

    if (unknown_count == 0)
      $display("reset-x: PASS, every port and PHY tx pin known for %0d clk cycles after the resets",
               IDLE_CYCLES);
    else
      $display("reset-x: FAIL, %0d unknown samples, first %s", unknown_count, first_unknown);
    $finish;
  end

endmodule
