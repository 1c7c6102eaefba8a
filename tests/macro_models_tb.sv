// ============================================================================
// macro_models_tb.sv : memory wrapper and PHY model test
// ============================================================================

module macro_models_tb;

  import link_phy_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #5 clk = ~clk;

  int failures = 0;
  int checks   = 0;

  task automatic expect_equal(input string          what,
                              input logic [127:0] seen,
                              input logic [127:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $error("%s: got %h, expected %h", what, seen, wanted);
    end
  endtask

  // Lane SRAM
  logic         ram_enable = 1'b0;
  logic         ram_write  = 1'b0;
  logic [7:0]   ram_addr   = '0;
  logic [127:0] ram_wdata  = '0;
  logic [127:0] ram_rdata;

  leu_sram_256x128 u_lane_sram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // Sequencer SRAM
  logic        step_enable = 1'b0;
  logic        step_write  = 1'b0;
  logic [7:0]  step_addr   = '0;
  logic [63:0] step_wdata  = '0;
  logic [63:0] step_rdata;

  leu_sram_256x64 u_step_sram (
    .clk    (clk),
    .enable (step_enable),
    .write  (step_write),
    .addr   (step_addr),
    .wdata  (step_wdata),
    .rdata  (step_rdata)
  );

  // Bank
  logic        bank_read_enable  = 1'b0;
  logic [6:0]  bank_read_addr    = '0;
  logic [63:0] bank_read_data;
  logic        bank_write_enable = 1'b0;
  logic [6:0]  bank_write_addr   = '0;
  logic [63:0] bank_write_data   = '0;
  logic [63:0] bank_write_mask   = '0;

  leu_regfile_128x64 u_bank (
    .clk          (clk),
    .read_enable  (bank_read_enable),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data),
    .write_enable (bank_write_enable),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data),
    .write_mask   (bank_write_mask)
  );

  // PHY
  logic        tx_valid = 1'b0;
  logic [63:0] tx_data  = '0;
  logic        rx_valid;
  logic [63:0] rx_data;

  link_phy u_phy (
    .clk      (clk),
    .tx_valid (tx_valid),
    .tx_data  (tx_data),
    .rx_valid (rx_valid),
    .rx_data  (rx_data)
  );

  localparam logic [127:0] WORD_A = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  localparam logic [127:0] WORD_B = 128'hdead_beef_0000_ffff_a5a5_5a5a_1357_9bdf;
  localparam logic [63:0]  BANK_OLD  = 64'hf0f0_f0f0_f0f0_f0f0;
  localparam logic [63:0]  BANK_DATA = 64'h1234_5678_9abc_def0;
  localparam logic [63:0]  BANK_MASK = 64'h0000_ffff_0000_00ff;
  localparam logic [63:0]  BANK_NEW  = (BANK_OLD & ~BANK_MASK) | (BANK_DATA & BANK_MASK);

  initial begin
    // Lane SRAM writes
    @(negedge clk);
    ram_enable = 1'b1;
    ram_write  = 1'b1;
    ram_addr   = 8'd3;
    ram_wdata  = WORD_A;
    @(negedge clk);
    ram_addr   = 8'd200;
    ram_wdata  = WORD_B;

    // Lane SRAM reads
    @(negedge clk);
    ram_write = 1'b0;
    ram_addr  = 8'd3;
    @(negedge clk);
    expect_equal("lane read 3", 128'(ram_rdata), 128'(WORD_A));
    ram_addr = 8'd200;
    @(negedge clk);
    expect_equal("lane read 200", 128'(ram_rdata), 128'(WORD_B));

    // Lane SRAM output holds on a write and while disabled
    ram_write = 1'b1;
    ram_addr  = 8'd3;
    ram_wdata = ~WORD_A;
    @(negedge clk);
    expect_equal("lane hold on write", 128'(ram_rdata), 128'(WORD_B));
    ram_enable = 1'b0;
    ram_write  = 1'b0;
    @(negedge clk);
    expect_equal("lane hold while disabled", 128'(ram_rdata), 128'(WORD_B));
    ram_enable = 1'b1;
    @(negedge clk);
    expect_equal("lane overwrite 3", 128'(ram_rdata), 128'(~WORD_A));
    ram_enable = 1'b0;

    // Sequencer SRAM
    step_enable = 1'b1;
    step_write  = 1'b1;
    step_addr   = 8'd255;
    step_wdata  = WORD_A[63:0];
    @(negedge clk);
    step_addr  = 8'd0;
    step_wdata = WORD_B[63:0];
    @(negedge clk);
    step_write = 1'b0;
    step_addr  = 8'd255;
    @(negedge clk);
    expect_equal("step read 255", 128'(step_rdata), 128'(WORD_A[63:0]));
    step_addr = 8'd0;
    @(negedge clk);
    expect_equal("step read 0", 128'(step_rdata), 128'(WORD_B[63:0]));
    step_enable = 1'b0;

    // Bank whole-word write
    bank_write_enable = 1'b1;
    bank_write_addr   = 7'd5;
    bank_write_data   = BANK_OLD;
    bank_write_mask   = '1;
    @(negedge clk);

    // Masked write and read of the same word at one edge
    bank_write_data  = BANK_DATA;
    bank_write_mask  = BANK_MASK;
    bank_read_enable = 1'b1;
    bank_read_addr   = 7'd5;
    @(negedge clk);
    expect_equal("bank same-edge read", 128'(bank_read_data), 128'(BANK_OLD));
    bank_write_enable = 1'b0;
    @(negedge clk);
    expect_equal("bank masked write", 128'(bank_read_data), 128'(BANK_NEW));

    // Bank read data holds while the read port is idle
    bank_read_enable = 1'b0;
    bank_read_addr   = 7'd6;
    @(negedge clk);
    expect_equal("bank hold", 128'(bank_read_data), 128'(BANK_NEW));

    // PHY receive and transmit
    rx_valid_drive = 1'b1;
    rx_data_drive  = WORD_A[127:64];
    tx_valid = 1'b1;
    tx_data  = WORD_B[63:0];
    @(posedge clk);
    #1;
    expect_equal("phy rx_valid", 128'(rx_valid), 128'(1'b1));
    expect_equal("phy rx_data", 128'(rx_data), 128'(WORD_A[127:64]));
    expect_equal("phy tx_valid_seen", 128'(tx_valid_seen), 128'(1'b1));
    expect_equal("phy tx_data_seen", 128'(tx_data_seen), 128'(WORD_B[63:0]));
    @(negedge clk);
    rx_valid_drive = 1'b0;
    rx_data_drive  = '0;
    tx_valid = 1'b0;
    tx_data  = '0;
    @(posedge clk);
    #1;
    expect_equal("phy rx_valid low", 128'(rx_valid), 128'(1'b0));
    expect_equal("phy tx_valid_seen low", 128'(tx_valid_seen), 128'(1'b0));

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "macro model test failed");
    $finish;
  end

endmodule
