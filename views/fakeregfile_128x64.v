// ============================================================================
// fakeregfile_128x64.v : behavioural model of the kit register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Read port
  // A read at the edge that writes the same word returns the old word,
  // because the write below is nonblocking.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // Write port, by bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
  end

endmodule
