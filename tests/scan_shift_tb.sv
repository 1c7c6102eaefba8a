// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module leu_scan_shift_tb;

  import leu_scan_chains_pkg::*;

  localparam int LANES = 16;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_CYCLES = 50;
  localparam int WINDOW = 64;

  // ==========================================================================
  // Tile in shift mode
  // ==========================================================================

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               ld_ready;
  wire               trace_valid;
  wire [LANES-1:0]   trace_result;
  wire               reg_ack;
  wire [31:0]        reg_rdata;

  leu_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hrst_n       (1'b1),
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
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever #(HALF_PERIOD_NS) clk = ~clk;
  initial forever #(HALF_PERIOD_NS) hclk = ~hclk;

  // ==========================================================================
  // Shift and compare, every chain at once
  // ==========================================================================

  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          first_bad [CHAINS];
  int          latency [CHAINS];
  bit          latency_inverted [CHAINS];
  bit [CHAINS-1:0] done = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int CYCLES = 3 * LENGTH[chain] + EXTRA_CYCLES;

    wire       shift_clk = ON_HCLK[chain] ? hclk : clk;
    bit [30:0] prbs = 31'h2545_F491 ^ 31'(chain);
    bit        sent [CYCLES];
    logic      seen [CYCLES];

    initial begin
      first_bad[chain] = -1;
      latency[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge shift_clk);
        seen[cycle] = scan_out[chain];

        // the bit driven at falling edge n leaves the last of L flops before
        // falling edge n + L, inverted once per flop
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if ($isunknown(seen[cycle]))
            unknowns[chain]++;
          if (seen[cycle] !== (sent[cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        sent[cycle] = prbs[30] ^ prbs[27];
        prbs = {prbs[29:0], sent[cycle]};
        scan_in[chain] = sent[cycle];
      end

      // where the stream came out instead
      if (mismatches[chain] > 0) begin
        for (int delay = 1; delay <= CYCLES - WINDOW && latency[chain] < 0; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            bit match;
            match = 1'b1;
            for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++)
              if (seen[cycle] !== (sent[cycle - delay] ^ polarity[0]))
                match = 1'b0;
            if (match && latency[chain] < 0) begin
              latency[chain] = delay;
              latency_inverted[chain] = polarity[0];
            end
          end
        end
      end
      done[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  initial begin
    int failed;
    int flops;
    string note;

    wait (&done);
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      if (mismatches[chain] == 0 && checked[chain] >= 2 * LENGTH[chain] + EXTRA_CYCLES) begin
        note = "PASS";
      end else begin
        failed++;
        note = $sformatf("FAIL, %0d mismatches (%0d unknown), first at cycle %0d",
                         mismatches[chain], unknowns[chain], first_bad[chain]);
        if (latency[chain] > 0)
          note = {note, $sformatf(", stream out after %0d cycles%s", latency[chain],
                                  latency_inverted[chain] ? " inverted" : "")};
        else
          note = {note, ", stream not found at scan_out"};
      end
      $display("chain %2d %s %4d flops %s %5d cycles checked  %s", chain,
               ON_HCLK[chain] ? "hclk" : "clk ", LENGTH[chain],
               INVERTED[chain] ? "inverted    " : "not inverted", checked[chain], note);
    end

    if (failed == 0) begin
      $display("scan-shift: PASS, %0d chains of %0d flops, each stream known and in order for 2L+%0d cycles after L",
               CHAINS, flops, EXTRA_CYCLES);
    end else begin
      $display("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
