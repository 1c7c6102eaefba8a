// ============================================================================
// leu_register_port.v : host register access across hclk and clk
// ============================================================================

module leu_register_port (
  input         hclk,
  input         hrst_n,
  input         hrst_n_next,
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reg_req,
  input         reg_write,
  input  [3:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        access_valid,
  output        access_write,
  output [3:0]  access_addr,
  output [31:0] access_wdata,
  input  [31:0] access_rdata
);

  reg         request_sampled_q;
  reg         host_request_q;
  reg         ack_q;
  reg         write_q;
  reg  [3:0]  addr_q;
  reg  [31:0] wdata_q;
  reg  [31:0] host_rdata_q;
  wire        main_ack_sync;
  wire        capture_clk;
  wire        host_rdata_clk;

  reg         main_ack_q;
  reg  [31:0] main_rdata_q;
  wire        request_sync;
  wire        main_rdata_clk;

  // ==========================================================================
  // Host side (hclk)
  // ==========================================================================

  // request decode
  wire host_idle = ~host_request_q & ~main_ack_sync & ~ack_q;
  wire capture = hrst_n & reg_req & host_idle;
  wire ack_seen = host_request_q & main_ack_sync;
  wire read_done = ack_seen & ~write_q;

  // handshake
  // reg_ack takes the reset a cycle early, so that it falls at the same edge
  // as the rest of the host side.
  always @(posedge hclk) begin
    if (!hrst_n) begin
      request_sampled_q <= 1'b0;
      host_request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_sampled_q <= reg_req;
      host_request_q <= capture | (host_request_q & ~main_ack_sync);
      ack_q <= (ack_seen | (ack_q & request_sampled_q)) & hrst_n_next;
    end
  end

  // The request fields have no reset and are not captured during a host
  // reset. An access that the main domain has still to make then uses the
  // fields it was given.
  leu_clock_gate u_capture_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // read data to host
  leu_clock_gate u_host_rdata_gate (
    .clk         (hclk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (host_rdata_clk)
  );

  always @(posedge host_rdata_clk) begin
    host_rdata_q <= main_rdata_q;
  end

  leu_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (main_ack_q),
    .q     (main_ack_sync)
  );

  assign reg_ack = ack_q;
  assign reg_rdata = host_rdata_q & {32{ack_q & ~write_q}};

  // ==========================================================================
  // Main side (clk)
  // ==========================================================================

  // The request synchronizer is kept out of the main reset. main_ack_q then
  // follows the request through a main reset, and an access that was made
  // before the reset is not made again after it.
  leu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_request_q),
    .q     (request_sync)
  );

  // access and acknowledge
  assign access_valid = rst_n & request_sync & ~main_ack_q;

  always @(posedge clk) begin
    main_ack_q <= request_sync & (main_ack_q | rst_n);
  end

  // read data capture
  leu_clock_gate u_main_rdata_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (main_rdata_clk)
  );

  always @(posedge main_rdata_clk) begin
    main_rdata_q <= access_rdata;
  end

  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

endmodule
