// ============================================================================
// leu_tile_tb.sv : self-checking testbench of leu_tile
// ============================================================================

`timescale 1ns / 1ps

module leu_tile_tb;

  localparam int LANES = 16;
  localparam int IDENT_VALUE = LANES | (1 << 8);
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_EVENTS = 64;
  localparam int REPORT_LIMIT = 6;
  localparam real HCLK_HALF_NS = 5.0;
  localparam real HCLK_OFFSET_NS = 3.373;
  localparam real WATCHDOG_NS = 2.0e6;

  // ==========================================================================
  // Record opcodes
  // ==========================================================================

  localparam logic [7:0] OP_LOAD           = 8'h01;
  localparam logic [7:0] OP_REPEAT         = 8'h02;
  localparam logic [7:0] OP_REG_WRITE      = 8'h03;
  localparam logic [7:0] OP_REG_READ       = 8'h04;
  localparam logic [7:0] OP_REG_WAIT       = 8'h05;
  localparam logic [7:0] OP_IDLE           = 8'h06;
  localparam logic [7:0] OP_MESSAGE        = 8'h07;
  localparam logic [7:0] OP_GAPS           = 8'h08;
  localparam logic [7:0] OP_RESET          = 8'h09;
  localparam logic [7:0] OP_PROCEDURE      = 8'h0A;
  localparam logic [7:0] OP_LOAD_LANE_WORD = 8'h0C;
  localparam logic [7:0] OP_SWEEP_SELECTS  = 8'h0D;
  localparam logic [7:0] OP_TIMELINE       = 8'h10;
  localparam logic [7:0] OP_SYNC           = 8'h11;
  localparam logic [7:0] OP_RECEIVE        = 8'h12;
  localparam logic [7:0] OP_TRACE          = 8'h13;
  localparam logic [7:0] OP_TRANSMIT_MASK  = 8'h14;
  localparam logic [7:0] OP_TRANSMIT       = 8'h15;
  localparam logic [7:0] OP_READY          = 8'h16;
  localparam logic [7:0] OP_REG_OP         = 8'h17;
  localparam logic [7:0] OP_RESET_MAIN     = 8'h18;
  localparam logic [7:0] OP_TIMELINE_LOAD  = 8'h1A;
  localparam logic [7:0] OP_RUN_WINDOW     = 8'h1B;
  localparam logic [7:0] OP_TIMELINE_END   = 8'h1F;
  localparam logic [7:0] OP_END            = 8'hFF;

  localparam logic [3:0] CONTROL  = 4'd0;
  localparam logic [3:0] STEPS    = 4'd1;
  localparam logic [3:0] STATUS   = 4'd2;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              hclk = 1'b0;
  logic              hrst_n = 1'b0;
  logic              ld_valid = 1'b0;
  logic [63:0]       ld_data = '0;
  logic              ld_ready;
  logic              sync_start = 1'b0;
  logic              trace_valid;
  logic [LANES-1:0]  trace_result;
  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [3:0]        reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [16:0]       scan_in = '0;
  logic [16:0]       scan_out;

  leu_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data),
    .ld_ready     (ld_ready),
    .sync_start   (sync_start),
    .trace_valid  (trace_valid),
    .trace_result (trace_result),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  real period_ns = 0.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The host clock starts at an odd offset so that its edges walk across the
  // main clock instead of repeating one phase.
  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog expired");
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors = 0;
  int trace_checks = 0;
  int transmit_checks = 0;
  int ready_checks = 0;
  int register_checks = 0;
  int handshake_checks = 0;
  int host_latency_max = 0;
  int unsigned main_cycle = 0;
  int timeline_cycle = 0;

  // Outputs are judged from the first reset of the case on, since the reset
  // case drives random inputs ahead of it.
  bit judging = 1'b0;
  bit in_timeline = 1'b0;

  always @(posedge clk)
    main_cycle <= main_cycle + 1;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT && in_timeline)
      $display("MISMATCH at %0t ps, timeline cycle %0d: %s", $time, timeline_cycle, text);
    else if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0t ps, cycle %0d: %s", $time, main_cycle, text);
  endfunction

  task automatic abort(string text);
    $display("ABORT at %0t ps: %s", $time, text);
    $display("%0d mismatches", errors + 1);
    $display("BENCH FAIL");
    $finish;
    // $finish ends the run only after this time step, so hold the caller
    wait (1'b0);
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // The checks read an unknown handshake output as low, so each must be
  // known whenever outputs are judged.
  always @(negedge clk) begin
    if (judging && $isunknown({ld_ready, trace_valid, link_phy_pkg::tx_valid_seen}))
      mismatch($sformatf("ld_ready %b, trace_valid %b, tx_valid %b", ld_ready, trace_valid,
                         link_phy_pkg::tx_valid_seen));
  end

  always @(negedge hclk) begin
    if (judging && $isunknown(reg_ack))
      mismatch($sformatf("reg_ack %b", reg_ack));
  end

  always @(negedge clk) begin
    if (judging) begin
      if (!trace_valid && trace_result !== '0)
        mismatch($sformatf("trace_result %h while trace_valid is low", trace_result));
      if (!link_phy_pkg::tx_valid_seen && link_phy_pkg::tx_data_seen !== '0)
        mismatch($sformatf("tx_data %h while tx_valid is low", link_phy_pkg::tx_data_seen));
      if (!in_timeline && trace_valid)
        mismatch("trace_valid outside a run");
      if (!in_timeline && link_phy_pkg::tx_valid_seen)
        mismatch("tx_valid outside a run");
    end
  end

  always @(negedge hclk) begin
    if (judging && hrst_n && !reg_ack && reg_rdata !== '0)
      mismatch($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  // reg_ack falls at edge a + 2 of hclk, like the main domain's ports.
  localparam int ACK_RESET_EDGE = 2;

  // rst_n and hrst_n at the last four edges of their clocks, newest in bit
  // 0. Both are driven at falling edges only.
  logic [3:0] rst_n_seen = '1;
  logic [3:0] hrst_n_seen = '1;
  int reset_checks = 0;

  always @(posedge clk)
    rst_n_seen <= {rst_n_seen[2:0], rst_n};

  always @(posedge hclk)
    hrst_n_seen <= {hrst_n_seen[2:0], hrst_n};

  // A reset sampled at edge a holds the ports low after edge a + 2. The PHY
  // shows the tile's tx_valid a cycle late.
  always @(negedge clk) begin
    if (!rst_n_seen[2]) begin
      reset_checks++;
      if (ld_ready)
        mismatch("ld_ready high while rst_n acts");
      if (trace_valid)
        mismatch("trace_valid high while rst_n acts");
    end
    if (!rst_n_seen[3] && link_phy_pkg::tx_valid_seen)
      mismatch("tx_valid high while rst_n acts");
    if (rst_n_seen[2] && !rst_n_seen[3] && !ld_ready)
      mismatch("ld_ready low in the first cycle after rst_n ends");
  end

  always @(negedge hclk) begin
    if (!hrst_n_seen[ACK_RESET_EDGE]) begin
      reset_checks++;
      if (reg_ack)
        mismatch("reg_ack high while hrst_n acts");
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  bit host_busy = 1'b0;
  bit host_acked = 1'b0;
  logic [31:0] host_rdata;
  realtime host_ack_time;

  // One four-phase access. With `now` set the request is raised at once, which
  // must then be at a falling edge of hclk.
  task automatic host_access(input bit write, input logic [3:0] address,
                             input logic [31:0] data, input bit now, input bit at_speed,
                             input int limit, input int hold = 1);
    int count;
    logic [31:0] value;

    host_acked = 1'b0;
    if (!now)
      @(negedge hclk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;

    count = 0;
    while (!reg_ack) begin
      @(negedge hclk);
      count++;
      if (count > limit) begin
        mismatch($sformatf("no reg_ack for address %0d", address));
        reg_req = 1'b0;
        return;
      end
    end
    host_acked = 1'b1;
    host_ack_time = $realtime;
    value = reg_rdata;
    if (at_speed) begin
      handshake_checks++;
      if (count > host_latency_max)
        host_latency_max = count;
      if (count > 8)
        mismatch($sformatf("reg_ack after %0d hclk cycles", count));
    end
    if (write && value !== '0)
      mismatch($sformatf("reg_rdata %h on a write", value));

    // fields may change once reg_ack is high
    for (int k = 0; k < hold; k++) begin
      @(negedge hclk);
      handshake_checks++;
      if (!reg_ack)
        mismatch($sformatf("reg_ack fell while reg_req is high (register %0d, write %b, %0d hclk cycles to reg_ack)",
                           address, write, count));
      else if (reg_rdata !== value)
        mismatch($sformatf("reg_rdata changed from %h to %h while reg_ack is high",
                           value, reg_rdata));
    end
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    host_rdata = value;

    // reg_ack is still high after the edge that samples reg_req low, and
    // falls at the next
    count = 0;
    while (reg_ack) begin
      @(negedge hclk);
      count++;
      if (count > 4) begin
        mismatch("reg_ack did not fall");
        return;
      end
    end
    handshake_checks++;
    if (count != 2)
      mismatch($sformatf("reg_ack fell %0d hclk edges after reg_req", count));
    @(negedge hclk);
  endtask

  task automatic host_claim();
    int count = 0;
    while (host_busy) begin
      @(negedge hclk);
      count++;
      if (count > 2000)
        abort("host port stayed busy");
    end
    host_busy = 1'b1;
  endtask

  task automatic register_write(input logic [3:0] address, input logic [31:0] data);
    host_claim();
    host_access(1'b1, address, data, 1'b0, 1'b1, 12);
    host_busy = 1'b0;
    if (!host_acked)
      abort("register write not acknowledged");
  endtask

  // Reads drop reg_req at the falling edge at which reg_ack is first seen,
  // and writes one cycle later.
  task automatic register_read(input logic [3:0] address, output logic [31:0] value);
    host_claim();
    host_access(1'b0, address, '0, 1'b0, 1'b1, 12, 0);
    host_busy = 1'b0;
    if (!host_acked)
      abort("register read not acknowledged");
    value = host_rdata;
  endtask

  task automatic register_check(input logic [3:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string where);
    logic [31:0] value;
    register_read(address, value);
    register_checks++;
    if (((value ^ expected) & mask) !== '0)
      mismatch($sformatf("%s register %0d read %h, expected %h (mask %h)",
                         where, address, value, expected, mask));
  endtask

  // ==========================================================================
  // Load port
  // ==========================================================================

  int gap_percent = 0;

  // Called at a falling edge of clk; returns at the falling edge after the
  // edge that took the beat.
  task automatic send_beat(input logic [63:0] beat);
    bit taken;
    int count;

    if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
      ld_valid = 1'b0;
      repeat ($urandom_range(3, 1)) @(negedge clk);
    end
    ld_valid = 1'b1;
    ld_data = beat;
    count = 0;
    do begin
      taken = ld_ready;
      @(negedge clk);
      count++;
      if (count > 4000)
        abort("ld_ready stayed low");
    end while (!taken);
    ld_valid = 1'b0;
    ld_data = $urandom;
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [135:0] script [MAX_RECORDS];
  int position = 0;

  function automatic logic [7:0] op_of(int index);
    return script[index][135:128];
  endfunction

  function automatic int field_a(int index);
    return int'(script[index][119:96]);
  endfunction

  function automatic logic [31:0] field_b(int index);
    return script[index][95:64];
  endfunction

  function automatic logic [63:0] field_d(int index);
    return script[index][63:0];
  endfunction

  string message_text = "";

  task automatic show_message(int index);
    logic [95:0] raw;
    int last;
    raw = {field_b(index), field_d(index)};
    last = field_a(index);
    for (int k = 11; k >= 0; k--)
      if (raw[8*k +: 8] != 8'h00)
        message_text = $sformatf("%s%c", message_text, raw[8*k +: 8]);
    if (last[0]) begin
      $display("check: %s", message_text);
      message_text = "";
    end
  endtask

  task automatic send_records(int first, int count);
    for (int index = first; index < first + count; index++) begin
      case (op_of(index))
        OP_LOAD:
          send_beat(field_d(index));
        OP_LOAD_LANE_WORD: begin
          send_beat(script[index][63:0]);
          send_beat(script[index][127:64]);
        end
        default:
          abort($sformatf("record %0d is not a load beat", index));
      endcase
    end
  endtask

  // ==========================================================================
  // Crossbar sweep
  // ==========================================================================

  // Step t of the sweep reads one operand slot of each lane at one select
  // value, as model/make_cases.py lays it out.
  localparam int SWEEP_STEPS = 8 * 320 + 8 * 24;

  function automatic logic [127:0] sweep_select(int lane, int t);
    logic [127:0] word;
    int operand;
    int value;
    int index;
    t = t % SWEEP_STEPS;
    if (t < 8 * 320) begin
      operand = t / 320;
      value = (t % 320 + 20 * lane) % 320;
    end else begin
      operand = (t - 8 * 320) / 24;
      index = (t - 8 * 320) % 24;
      value = 320 + 64 * (index / 8) + 8 * ((index % 8 + lane) % 8) + (index % 8 + 3 * lane) % 8;
    end
    word = '0;
    for (int k = 0; k < 8; k++)
      word[9*k +: 9] = k == operand ? 9'(value) : 9'd511;
    word[72 + operand] = 1'b1;
    return word;
  endfunction

  task automatic send_sweep_selects(int block);
    logic [127:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      send_beat({24'h0, 8'hFF, 8'h0, 8'h0, 4'h0, 4'(lane), 8'h02});
      for (int step = 0; step < 256; step++) begin
        word = sweep_select(lane, 256 * block + step);
        send_beat(word[63:0]);
        send_beat(word[127:64]);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int RESET_CYCLES = 4;
  localparam int POWER_UP_HOST_CYCLES = 6;
  localparam int POWER_UP_MAIN_CYCLES = 8;

  // Power-up order of "Dawn-LEU tile interface", section 11. Both resets are
  // low from time 0, and hrst_n is released at the sixth falling edge of
  // hclk, five and a half cycles after the first rising edge samples it.
  // rst_n follows, so the host side is cleared before the main domain leaves
  // reset.
  task automatic power_up();
    repeat (POWER_UP_HOST_CYCLES) @(negedge hclk);
    hrst_n = 1'b1;
    repeat (POWER_UP_MAIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic randomize_inputs(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ld_valid = $urandom;
      ld_data = {$urandom, $urandom};
      sync_start = $urandom;
      reg_req = $urandom;
      reg_write = $urandom;
      reg_addr = $urandom;
      reg_wdata = $urandom;
      link_phy_pkg::rx_valid_drive = $urandom;
      link_phy_pkg::rx_data_drive = {$urandom, $urandom};
    end
  endtask

  // reg_req is left alone, since only the task that holds the host port
  // drives it.
  task automatic quiet_inputs();
    ld_valid = 1'b0;
    sync_start = 1'b0;
    link_phy_pkg::rx_valid_drive = 1'b0;
    link_phy_pkg::rx_data_drive = '0;
  endtask

  // Host reset of minimum length, then a read in the first hclk cycle after
  // release. Holds the host port while it runs.
  task automatic host_reset_then_read(input bit read, input logic [3:0] address,
                                      input logic [31:0] expected, input logic [31:0] mask);
    @(negedge hclk);
    hrst_n = 1'b0;
    reg_req = 1'b0;
    repeat (RESET_CYCLES) @(negedge hclk);
    hrst_n = 1'b1;
    if (read) begin
      host_access(1'b0, address, '0, 1'b1, 1'b1, 12);
      register_checks++;
      if (!host_acked)
        mismatch("no reg_ack for the read after hrst_n");
      else if (((host_rdata ^ expected) & mask) !== '0)
        mismatch($sformatf("register %0d read %h after hrst_n, expected %h",
                           address, host_rdata, expected));
    end
    host_busy = 1'b0;
  endtask

  task automatic host_read_check(input logic [3:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask);
    host_access(1'b0, address, '0, 1'b0, 1'b1, 12);
    host_busy = 1'b0;
    register_checks++;
    if (!host_acked)
      mismatch("no reg_ack for the read after rst_n");
    else if (((host_rdata ^ expected) & mask) !== '0)
      mismatch($sformatf("register %0d read %h after rst_n, expected %h",
                         address, host_rdata, expected));
  endtask

  // Resets of minimum length. Returns at the falling edge of clk at which
  // rst_n is released, so that the next load beat is offered in the first
  // cycle after it.
  task automatic do_reset(int index);
    int flags;
    logic [3:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    flags = field_a(index);
    address = field_d(index)[35:32];
    expected = field_b(index);
    mask = field_d(index)[31:0];

    if (flags[4])
      randomize_inputs(40);
    else if (host_busy)
      abort("reset while the host port is busy");
    @(negedge clk);
    quiet_inputs();
    reg_req = 1'b0;
    host_busy = 1'b1;
    if (flags[1]) begin
      fork
        host_reset_then_read(flags[5], address, expected, mask);
      join_none
    end
    if (flags[0]) begin
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      judging = 1'b1;
      if (!flags[1]) begin
        if (flags[5]) begin
          fork
            host_read_check(address, expected, mask);
          join_none
        end else begin
          host_busy = 1'b0;
        end
      end
    end else begin
      while (host_busy)
        @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Timeline
  // ==========================================================================

  bit              sync_at        [MAX_CYCLES];
  bit              receive_at     [MAX_CYCLES];
  logic [63:0]     receive_word   [MAX_CYCLES];
  bit              trace_at       [MAX_CYCLES];
  logic [15:0]     trace_value    [MAX_CYCLES];
  logic [15:0]     trace_mask     [MAX_CYCLES];
  bit              transmit_at    [MAX_CYCLES];
  logic [63:0]     transmit_value [MAX_CYCLES];
  logic [63:0]     transmit_mask  [MAX_CYCLES];
  logic [1:0]      ready_at       [MAX_CYCLES];
  bit              reset_at       [MAX_CYCLES];

  int              operation_count;
  int              operation_record [MAX_EVENTS];
  int              load_count;
  int              load_record      [MAX_EVENTS];
  int              operations_open;
  int              window_first;
  int              window_last;
  int              words_seen;

  task automatic timeline_operation(int index);
    int cycle;
    logic [7:0] flags;
    logic [3:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    cycle = field_a(index);
    value = field_b(index);
    flags = field_d(index)[63:56];
    address = field_d(index)[47:44];
    mask = field_d(index)[31:0];

    host_claim();
    if (flags[1]) begin
      host_reset_then_read(1'b1, address, value, mask);
    end else if (flags[0]) begin
      host_access(1'b1, address, value, 1'b0, 1'b1, 12);
      host_busy = 1'b0;
      if (!host_acked)
        mismatch($sformatf("write at timeline cycle %0d not acknowledged", cycle));
      else if (mask != 0 && timeline_cycle > int'(mask))
        abort($sformatf("write at timeline cycle %0d acknowledged at %0d, after %0d",
                        cycle, timeline_cycle, mask));
    end else begin
      host_access(1'b0, address, '0, 1'b0, 1'b1, 12, flags[2] ? 8 : 1);
      host_busy = 1'b0;
      register_checks++;
      if (!host_acked)
        mismatch($sformatf("read at timeline cycle %0d not acknowledged", cycle));
      else if (((host_rdata ^ value) & mask) !== '0)
        mismatch($sformatf("register %0d read %h at timeline cycle %0d, expected %h",
                           address, host_rdata, cycle, value));
    end
    operations_open--;
  endtask

  task automatic check_cycle(int cycle);
    if (trace_at[cycle]) begin
      trace_checks++;
      if (!trace_valid)
        mismatch($sformatf("no trace in timeline cycle %0d", cycle));
      else if (((trace_result ^ trace_value[cycle]) & trace_mask[cycle]) !== '0)
        mismatch($sformatf("trace %h in timeline cycle %0d, expected %h (mask %h)",
                           trace_result, cycle, trace_value[cycle], trace_mask[cycle]));
    end else if (trace_valid) begin
      mismatch($sformatf("unexpected trace %h in timeline cycle %0d", trace_result, cycle));
    end
    if (ready_at[cycle] != 2'd2) begin
      ready_checks++;
      if (ld_ready !== ready_at[cycle][0])
        mismatch($sformatf("ld_ready %b in timeline cycle %0d, expected %b",
                           ld_ready, cycle, ready_at[cycle][0]));
    end

    // the PHY shows at this edge what the tile drove in the cycle before
    if (cycle > 0) begin
      if (transmit_at[cycle - 1]) begin
        transmit_checks++;
        if (!link_phy_pkg::tx_valid_seen)
          mismatch($sformatf("no transmit word in timeline cycle %0d", cycle - 1));
        else if (((link_phy_pkg::tx_data_seen ^ transmit_value[cycle - 1])
                  & transmit_mask[cycle - 1]) !== '0)
          mismatch($sformatf("transmit %h in timeline cycle %0d, expected %h",
                             link_phy_pkg::tx_data_seen, cycle - 1, transmit_value[cycle - 1]));
      end else if (link_phy_pkg::tx_valid_seen) begin
        mismatch($sformatf("unexpected transmit %h in timeline cycle %0d",
                           link_phy_pkg::tx_data_seen, cycle - 1));
      end
    end
    if (link_phy_pkg::tx_valid_seen && cycle - 1 >= window_first && cycle - 1 <= window_last + 9)
      words_seen++;
  endtask

  task automatic run_timeline(int first);
    int length;
    int flags;
    int index;
    int cycle;
    int next_load;
    bit load_taken;
    logic [63:0] pending_mask;
    logic [1:0] ready_value;
    int ready_from;

    length = field_a(first);
    flags = int'(field_b(first));
    if (length + 2 > MAX_CYCLES)
      abort("timeline too long");
    for (int c = 0; c < MAX_CYCLES; c++) begin
      sync_at[c] = 1'b0;
      receive_at[c] = 1'b0;
      trace_at[c] = 1'b0;
      transmit_at[c] = 1'b0;
      ready_at[c] = 2'd2;
      reset_at[c] = 1'b0;
    end
    operation_count = 0;
    load_count = 0;
    window_first = -1;
    window_last = -1;
    pending_mask = '1;
    ready_value = 2'd2;
    ready_from = 0;

    // read the events
    index = first + 1;
    while (op_of(index) != OP_TIMELINE_END) begin
      int a;
      a = field_a(index);
      if (a >= MAX_CYCLES)
        abort($sformatf("record %0d beyond the timeline", index));
      case (op_of(index))
        OP_SYNC:
          for (int c = a; c < a + int'(field_b(index)); c++)
            sync_at[c] = 1'b1;
        OP_RECEIVE: begin
          receive_at[a] = 1'b1;
          receive_word[a] = field_d(index);
        end
        OP_TRACE: begin
          trace_at[a] = 1'b1;
          trace_value[a] = field_d(index)[15:0];
          trace_mask[a] = field_b(index)[15:0];
        end
        OP_TRANSMIT_MASK:
          pending_mask = field_d(index);
        OP_TRANSMIT: begin
          transmit_at[a] = 1'b1;
          transmit_value[a] = field_d(index);
          transmit_mask[a] = pending_mask;
          pending_mask = '1;
        end
        OP_READY: begin
          for (int c = ready_from; c < a; c++)
            ready_at[c] = ready_value;
          ready_value = field_b(index)[1:0];
          ready_from = a;
        end
        OP_RESET_MAIN:
          for (int c = a; c < a + int'(field_b(index)); c++)
            reset_at[c] = 1'b1;
        OP_REG_OP: begin
          if (operation_count == MAX_EVENTS)
            abort("too many register operations");
          operation_record[operation_count++] = index;
        end
        OP_TIMELINE_LOAD: begin
          if (load_count == MAX_EVENTS)
            abort("too many timeline beats");
          load_record[load_count++] = index;
        end
        OP_RUN_WINDOW: begin
          window_first = a;
          window_last = int'(field_b(index));
        end
        default:
          abort($sformatf("record %0d is not a timeline event", index));
      endcase
      index++;
    end
    for (int c = ready_from; c < length; c++)
      ready_at[c] = ready_value;
    position = index + 1;

    in_timeline = 1'b1;
    operations_open = 0;
    words_seen = 0;
    next_load = 0;
    load_taken = 1'b0;
    timeline_cycle = 0;

    // A start written with sync_start held high: cycle 0 is the first cycle
    // with ld_ready low, the cycle before the start is taken.
    if (flags[0]) begin
      sync_start = 1'b1;
      host_claim();
      @(negedge clk);
      fork
        begin
          host_access(1'b1, CONTROL, 32'h1, 1'b0, 1'b1, 12);
          host_busy = 1'b0;
          if (!host_acked)
            mismatch("start not acknowledged");
        end
      join_none
      cycle = 0;
      while (ld_ready) begin
        @(negedge clk);
        cycle++;
        if (cycle > 1000)
          abort("ld_ready did not fall after the start");
      end
    end

    for (cycle = 0; cycle < length; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      timeline_cycle = cycle;

      check_cycle(cycle);

      if (load_taken)
        next_load++;

      // inputs for the next edge
      sync_start = sync_at[cycle + 1];
      link_phy_pkg::rx_valid_drive = receive_at[cycle + 1];
      link_phy_pkg::rx_data_drive = receive_at[cycle + 1] ? receive_word[cycle + 1] : '0;
      rst_n = !reset_at[cycle + 1];
      if (next_load < load_count && field_a(load_record[next_load]) <= cycle + 1) begin
        ld_valid = 1'b1;
        ld_data = field_d(load_record[next_load]);
      end else begin
        ld_valid = 1'b0;
      end
      load_taken = ld_valid && ld_ready;

      for (int k = 0; k < operation_count; k++) begin
        if (field_a(operation_record[k]) == cycle) begin
          automatic int record = operation_record[k];
          operations_open++;
          fork
            timeline_operation(record);
          join_none
        end
      end
    end

    quiet_inputs();
    rst_n = 1'b1;
    cycle = 0;
    while (operations_open != 0 || host_busy) begin
      @(negedge clk);
      cycle++;
      if (cycle > 4000)
        abort("register operations of the timeline did not finish");
    end
    if (next_load + (load_taken ? 1 : 0) < load_count)
      mismatch("load beats of the timeline were not taken");
    in_timeline = 1'b0;
    @(negedge clk);

    if (window_first >= 0) begin
      int cycles;
      cycles = window_last - window_first + 1;
      $display("FIGURE sop_per_cycle %0d", words_seen * 4 * LANES / cycles);
      $display("FIGURE cycles %0d", cycles);
      if (words_seen * 4 * LANES < cycles * LANES)
        mismatch($sformatf("%0d lane results in %0d running cycles", words_seen * 4 * LANES,
                           cycles));
    end
  endtask

  // ==========================================================================
  // Register crossing procedures
  // ==========================================================================

  // Length of one read in clk cycles from reg_req to the end of reg_ack.
  task automatic measure_access(output int cycles);
    host_claim();
    fork
      begin
        host_access(1'b0, 4'd5, '0, 1'b0, 1'b1, 12);
        host_busy = 1'b0;
      end
    join_none
    cycles = 0;
    while (!reg_req)
      @(negedge clk);
    while (host_busy) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // rst_n of minimum length from each clk cycle of an access.
  task automatic main_reset_sweep(input bit write);
    int span;
    int checked = 0;
    logic [31:0] value;
    logic [31:0] steps_value;
    realtime reset_time;

    measure_access(span);
    for (int offset = 0; offset < span + 6; offset++) begin
      steps_value = offset[0] ? 32'h33 : 32'hCC;
      host_claim();
      fork
        begin
          if (write)
            host_access(1'b1, STEPS, steps_value, 1'b0, 1'b0, 60);
          else
            host_access(1'b0, 4'd5, '0, 1'b0, 1'b0, 60);
          host_busy = 1'b0;
        end
      join_none
      @(negedge clk);
      while (!reg_req)
        @(negedge clk);
      repeat (offset) @(negedge clk);
      reset_time = $realtime;
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      while (host_busy)
        @(negedge clk);
      if (!host_acked) begin
        mismatch($sformatf("access not acknowledged, rst_n %0d cycles after reg_req", offset));
        continue;
      end
      if (!write) begin
        checked++;
        if (host_rdata !== IDENT_VALUE)
          mismatch($sformatf("IDENT read %h, rst_n %0d cycles after reg_req", host_rdata,
                             offset));
      end else begin
        register_read(STEPS, value);
        checked++;
        if (host_ack_time < reset_time && value !== 32'hFF)
          mismatch($sformatf("STEPS %h after rst_n that followed its acknowledge", value));
        else if (value !== 32'hFF && value !== steps_value)
          mismatch($sformatf("STEPS %h, rst_n %0d cycles after reg_req", value, offset));
        register_check(STATUS, 32'h0, 32'h0000070F, "after rst_n in a write");
      end
      repeat (6) @(negedge clk);
    end
    register_checks += checked;
    if (write)
      $display("rst_n placed in %0d clk cycles of a %0d-cycle write", span + 6, span);
    else
      $display("rst_n placed in %0d clk cycles of a %0d-cycle read", span + 6, span);
  endtask

  // hrst_n of minimum length from each hclk cycle of a write of STEPS, while
  // the host changes address and data under reset.
  task automatic host_reset_sweep();
    logic [31:0] value;
    int cycles;
    bit acked;

    for (int offset = 0; offset < 14; offset++) begin
      register_write(STEPS, 32'h0F);
      host_claim();
      @(negedge hclk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = STEPS;
      reg_wdata = 32'hF0;
      acked = 1'b0;
      for (int k = 0; k < offset; k++) begin
        @(negedge hclk);
        if (reg_ack)
          acked = 1'b1;
        if (acked)
          reg_req = 1'b0;
      end

      hrst_n = 1'b0;
      reg_req = 1'b0;
      for (int k = 0; k < RESET_CYCLES; k++) begin
        reg_addr = k[0] ? CONTROL : STEPS;
        reg_wdata = 32'h1 | ($urandom & 32'hFFFF_F0F0);
        @(negedge hclk);
      end
      hrst_n = 1'b1;
      reg_addr = '0;
      reg_wdata = '0;

      for (int k = 0; k < 12; k++) begin
        @(negedge hclk);
        handshake_checks++;
        if (reg_ack)
          mismatch($sformatf("reg_ack after hrst_n placed %0d hclk cycles into a write",
                             offset));
      end
      host_busy = 1'b0;

      register_read(STEPS, value);
      register_checks++;
      if (value !== 32'h0F && value !== 32'hF0)
        mismatch($sformatf("STEPS %h after hrst_n %0d cycles into a write", value, offset));
      register_check(STATUS, 32'h0, 32'h0000000F, "after hrst_n in a write");
    end
    $display("hrst_n placed in 14 hclk cycles of a write");
  endtask

  // rst_n once a start has been acknowledged and reg_req is still high.
  task automatic main_reset_after_start();
    int count;
    host_claim();
    @(negedge hclk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = CONTROL;
    reg_wdata = 32'h1;
    count = 0;
    while (!reg_ack) begin
      @(negedge hclk);
      if (++count > 12)
        abort("start not acknowledged");
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) begin
      repeat (150) @(negedge clk);
      sync_start = 1'b1;
      @(negedge clk);
      sync_start = 1'b0;
    end
    @(negedge hclk);
    reg_req = 1'b0;
    count = 0;
    while (reg_ack) begin
      @(negedge hclk);
      if (++count > 6)
        abort("reg_ack did not fall");
    end
    @(negedge hclk);
    host_busy = 1'b0;
    register_check(STATUS, 32'h0, 32'h0000000F, "after rst_n that followed a start");
    handshake_checks++;
    if (!ld_ready)
      mismatch("ld_ready low after rst_n that followed a start");
  endtask

  // hrst_n while reg_ack is high and the host holds reg_req, which must make
  // a new access once the reset ends.
  task automatic host_reset_held_request();
    int count;
    for (int offset = 0; offset < 3; offset++) begin
      host_claim();
      @(negedge hclk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = 4'd5;
      count = 0;
      while (!reg_ack) begin
        @(negedge hclk);
        if (++count > 12)
          abort("read of IDENT not acknowledged");
      end
      repeat (offset) @(negedge hclk);

      hrst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge hclk);
      hrst_n = 1'b1;

      count = 0;
      while (!reg_ack && count <= 16) begin
        @(negedge hclk);
        count++;
      end
      handshake_checks++;
      if (!reg_ack)
        mismatch("no new access for reg_req held through hrst_n");
      else if (reg_rdata !== IDENT_VALUE)
        mismatch($sformatf("IDENT read %h after hrst_n", reg_rdata));
      reg_req = 1'b0;
      count = 0;
      while (reg_ack) begin
        @(negedge hclk);
        if (++count > 4)
          abort("reg_ack did not fall");
      end
      @(negedge hclk);
      host_busy = 1'b0;
    end
    $display("hrst_n placed under a held request at 3 points of reg_ack");
  endtask

  // A start written while a bank packet is offered from each clk cycle
  // around its arrival. The start must wait until the packet's last write
  // has landed, which the load unit makes two edges after the last beat.
  localparam int PACKET_BEATS = 5;
  localparam int PACKET_DELAY = 36;
  localparam int START_OFFSETS = 40;

  task automatic start_against_load();
    logic [63:0] beats [PACKET_BEATS];
    int saved_gaps;
    bit sending;
    bit host_done;
    int cycle;
    int header_edge;
    int last_edge;
    int first_low;
    int beat_count;
    int start_delay;
    int before_packet = 0;
    int held = 0;
    int after_packet = 0;
    logic [31:0] value;

    beats[0] = 64'h0000_0003_007C_0303;
    for (int k = 1; k < PACKET_BEATS; k++)
      beats[k] = 64'h0123_4567_89AB_CDEF ^ (64'(k) << 60);
    saved_gaps = gap_percent;
    gap_percent = 0;

    for (int offset = 0; offset < START_OFFSETS; offset++) begin
      host_claim();
      start_delay = offset;
      sending = 1'b1;
      host_done = 1'b0;
      fork
        begin
          repeat (start_delay) @(negedge clk);
          host_access(1'b1, CONTROL, 32'h1, 1'b0, 1'b1, 12);
          if (!host_acked)
            abort("start not acknowledged");
          do begin
            host_access(1'b0, STATUS, '0, 1'b0, 1'b1, 12);
            value = host_rdata;
          end while (value[1:0] !== 2'd1);
          host_access(1'b1, CONTROL, 32'h2, 1'b0, 1'b1, 12);
          host_done = 1'b1;
        end
        begin
          repeat (PACKET_DELAY) @(negedge clk);
          for (int k = 0; k < PACKET_BEATS; k++)
            send_beat(beats[k]);
          sending = 1'b0;
        end
      join_none

      // beat transfers and the fall of ld_ready, in edges counted from here
      cycle = 0;
      header_edge = -1;
      last_edge = -1;
      first_low = -1;
      beat_count = 0;
      while (sending || !host_done) begin
        // sampled a quarter cycle late, after send_beat has set ld_valid
        @(negedge clk);
        #(period_ns / 4.0);
        cycle++;
        if (cycle > 8000)
          abort("start against a load did not finish");
        if (!ld_ready && first_low < 0)
          first_low = cycle;
        if (ld_valid && ld_ready) begin
          if (beat_count == 0)
            header_edge = cycle + 1;
          if (beat_count == PACKET_BEATS - 1)
            last_edge = cycle + 1;
          beat_count++;
        end
      end
      host_busy = 1'b0;

      handshake_checks++;
      if (first_low < 0)
        mismatch($sformatf("start never taken, offset %0d", offset));
      else if (header_edge > first_low)
        before_packet++;
      else if (first_low < last_edge + 2)
        mismatch($sformatf("start taken with ld_ready low in cycle %0d, packet beats at edges %0d to %0d",
                           first_low, header_edge, last_edge));
      else if (first_low == last_edge + 2)
        held++;
      else
        after_packet++;
      repeat (3) @(negedge clk);
    end
    gap_percent = saved_gaps;
    $display("start against a load: %0d before the packet, %0d held to its end, %0d after it",
             before_packet, held, after_packet);
    if (before_packet == 0 || held == 0 || after_packet == 0)
      mismatch("start against a load did not reach every case");
  endtask

  // ==========================================================================
  // Interpreter
  // ==========================================================================

  string test_name;
  string case_path;
  int seed = 1;

  initial begin
    logic [31:0] value;
    int tries;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_path = test_name == "random" ? $sformatf("tests/cases/random_%0d.hex", seed)
                                      : $sformatf("tests/cases/%s.hex", test_name);
    for (int k = 0; k < MAX_RECORDS; k++)
      script[k] = '0;
    $readmemh(case_path, script);
    if (op_of(0) == 8'h00)
      abort($sformatf("no records in %s", case_path));
    $display("test %s from %s, period %0.3f ns", test_name, case_path, period_ns);

    quiet_inputs();
    power_up();
    @(negedge clk);

    forever begin
      if (position >= MAX_RECORDS)
        abort("case file has no end record");
      case (op_of(position))
        OP_END:
          break;
        OP_LOAD, OP_LOAD_LANE_WORD: begin
          send_records(position, 1);
          position++;
        end
        OP_SWEEP_SELECTS: begin
          send_sweep_selects(field_a(position));
          position++;
        end
        OP_REPEAT: begin
          for (int k = 0; k < field_a(position); k++)
            send_records(position + 1, int'(field_b(position)));
          position += 1 + int'(field_b(position));
        end
        OP_REG_WRITE: begin
          register_write(field_a(position), field_b(position));
          @(negedge clk);
          position++;
        end
        OP_REG_READ: begin
          register_check(field_a(position), field_b(position), field_d(position)[31:0],
                         $sformatf("record %0d", position));
          @(negedge clk);
          position++;
        end
        OP_REG_WAIT: begin
          tries = 0;
          do begin
            register_read(field_a(position), value);
            if (++tries > 40)
              abort($sformatf("register %0d never read %h", field_a(position),
                              field_b(position)));
          end while (((value ^ field_b(position)) & field_d(position)[31:0]) !== '0);
          @(negedge clk);
          position++;
        end
        OP_IDLE: begin
          repeat (field_a(position)) @(negedge clk);
          position++;
        end
        OP_MESSAGE: begin
          show_message(position);
          position++;
        end
        OP_GAPS: begin
          gap_percent = field_a(position);
          position++;
        end
        OP_RESET: begin
          do_reset(position);
          position++;
        end
        OP_PROCEDURE: begin
          case (field_a(position))
            1: main_reset_sweep(1'b0);
            2: main_reset_sweep(1'b1);
            3: host_reset_sweep();
            4: main_reset_after_start();
            5: host_reset_held_request();
            6: start_against_load();
            default: abort("unknown procedure");
          endcase
          @(negedge clk);
          position++;
        end
        OP_TIMELINE:
          run_timeline(position);
        default:
          abort($sformatf("record %0d has opcode %h", position, op_of(position)));
      endcase
    end

    repeat (20) @(negedge clk);
    $display("checked: %0d traces, %0d transmit words, %0d ld_ready cycles, %0d register reads, %0d handshakes (longest %0d hclk cycles), %0d reset cycles",
             trace_checks, transmit_checks, ready_checks, register_checks, handshake_checks,
             host_latency_max, reset_checks);
    if (trace_checks + transmit_checks + register_checks == 0)
      abort("nothing was checked");
    $display("%0d mismatches", errors);
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
