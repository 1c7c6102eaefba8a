// ============================================================================
// fakeram_256x128.v : behavioural model of the kit SRAM macro
// ============================================================================

module fakeram_256x128 (
  output reg [127:0]  rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [127:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] memory [0:255];

  // Read port
  // rd_out holds on a write and while ce_in is low. An unknown enable gives
  // an unknown result, so four-state runs show an enable left undriven.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else if (ce_in !== 1'b0 && we_in !== 1'b1)
      rd_out <= {128{1'bx}};
  end

  // Write port
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      memory[addr_in] <= {128{1'bx}};
  end

endmodule
