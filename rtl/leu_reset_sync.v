// ============================================================================
// leu_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module leu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  // Assertion passes through both stages as well as release, because ASAP7
  // has no scan flop with an asynchronous reset. The logic behind this
  // synchronizer enters reset two edges after rst_n_in falls.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
