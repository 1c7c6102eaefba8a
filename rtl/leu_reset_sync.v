// ============================================================================
// leu_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module leu_reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out,
  output rst_n_next
);

  // Assertion passes through every stage as well as release, because ASAP7
  // has no scan flop with an asynchronous reset. The logic behind
  // rst_n_out enters reset three edges after rst_n_in falls.
  reg stage1_q;
  reg stage2_q;
  reg stage3_q;

  always @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // rst_n_next is the value that rst_n_out takes at the next edge. Port
  // flops take it into their D input, so they are already 0 in the first
  // cycle in which rst_n_out is low, with no gate after them.
  assign rst_n_out  = scan_mode ? rst_n_in : stage3_q;
  assign rst_n_next = scan_mode ? rst_n_in : stage2_q;

endmodule
