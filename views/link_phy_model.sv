// ============================================================================
// link_phy_model.sv : link PHY model driven by the testbench
// ============================================================================

// The testbench plays the partner tile through these variables. It sets the
// drive values at the falling edge of clk, and reads the seen values after a
// rising edge.
package link_phy_pkg;
  logic        rx_valid_drive = 1'b0;
  logic [63:0] rx_data_drive  = '0;
  logic        tx_valid_seen  = 1'b0;
  logic [63:0] tx_data_seen   = '0;
endpackage

module link_phy (
  input             clk,
  input             tx_valid,
  input      [63:0] tx_data,
  output reg        rx_valid,
  output reg [63:0] rx_data
);

  import link_phy_pkg::*;

  // Receive
  always @(posedge clk) begin
    rx_valid <= rx_valid_drive;
    rx_data  <= rx_data_drive;
  end

  // Transmit sample
  always @(posedge clk) begin
    tx_valid_seen <= tx_valid;
    tx_data_seen  <= tx_data;
  end

endmodule
