// ============================================================================
// rake_xcheck_tb.sv
// Known control outputs of rake_top after reset
// ============================================================================

`timescale 1ns/1ps

module rake_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 6.3578;
  localparam real SMP_PERIOD  = 25.4313;
  localparam real HOST_PERIOD = 10.0;

  localparam real RESET_NS     = 400.0;
  localparam real CHECK_FROM   = 100.0;
  localparam int  READY_CYCLES = 1500;
  localparam int  RUN_LIMIT    = 48000;
  localparam int  TAIL_CYCLES  = 64;

  // Chip 0 of a finger's first window comes FIRST_LEAD chips after its
  // timing is written. The rule asks for 18, and the margin covers the
  // bench's chip count running up to a chip ahead of the carrier's, which
  // would otherwise push the first window, and the run, 128 chips later.
  localparam int FIRST_LEAD = 24;
  localparam int LOAD_LEAD  = 8;

  // Every slot of every mask set is on, so a window sends 512 symbols
  localparam int WINDOW_SYMBOLS = 512;

  // Targets and registers
  localparam int TOP         = 4;
  localparam int ID          = 'h000;
  localparam int LC_BASE     = 'h010;
  localparam int LC_MASK_LO  = 'h0;
  localparam int LC_MASK_HI  = 'h1;
  localparam int LC_STATE_LO = 'h2;
  localparam int LC_STATE_HI = 'h3;
  localparam int LC_CTRL     = 'h4;
  localparam int LC_STATUS   = 'h5;
  localparam int F_CTRL      = 'h0;
  localparam int F_TIMING    = 'h1;
  localparam int F_LOOP      = 'h2;
  localparam int F_STATE     = 'h8;
  localparam int C_STATUS    = 'h100;
  localparam int SLOT_ROW    = 'h200;
  localparam int MASK_ROW    = 'h300;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core;
  logic        clk_smp;
  logic        clk_host;
  logic        clk_scan;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_host_n;
  logic [45:0] smp_data;
  logic [39:0] sym_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [15:0] host_in_data;
  logic        host_in_valid;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rake_top dut (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .clk_host       (clk_host),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_host_n     (rst_host_n),
    .smp_data       (smp_data),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The first edges are staggered so that no two clocks rise together.
  initial begin
    clk_core = 1'b0;
    #1.1;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_smp = 1'b0;
    #2.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_host = 1'b0;
    #3.7;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
  end

  // ==========================================================================
  // Resets and static inputs
  // ==========================================================================

  bit checking;
  bit finished;
  int core_cycles;

  initial begin
    clk_scan   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    sym_ready  = 1'b1;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_host_n = 1'b0;

    #(CHECK_FROM);
    checking = 1'b1;

    #(RESET_NS - CHECK_FROM);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_host_n = 1'b1;
  end

  always @(posedge clk_core) if (rst_core_n === 1'b1) core_cycles++;

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Phase p of carrier c in cycle 4p + c of each chip, with random antenna
  // samples, as the interface specification orders them.
  int chip;

  initial begin
    int unsigned value;
    int          cycle;
    smp_data = '0;
    value    = 32'h2545_F491;
    cycle    = 0;
    wait (rst_smp_n === 1'b1);
    forever begin
      @(negedge clk_smp);
      value ^= value << 13;
      value ^= value >> 17;
      value ^= value << 5;
      smp_data = {1'b1, 2'(cycle % 4), 3'((cycle / 4) % 8), value[19:0], value[31:12]};
      cycle++;
      chip = cycle / 32;
    end
  end

  // ==========================================================================
  // Host link
  // ==========================================================================

  rake_tb_host host (
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .rst_core_n     (rst_core_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready)
  );

  int requests;
  int responses;
  int failures;

  task automatic read_register(input int target, input int address, output logic [31:0] value);
    bit ok;
    requests++;
    host.read(target, address, value, ok);
    if (ok) begin
      responses++;
      $display("[%0t] read %0d 0x%03x: %h", $time, target, address, value);
    end
  endtask

  // Slot entries cycle through the six length codes with the descramble
  // flag on every other slot, and the masks take every value.
  function automatic logic [15:0] slot_row(int carrier, int p);
    logic [15:0] row;
    for (int l = 0; l < 4; l++) row[4 * l +: 4] = {1'((p + l) & 1), 3'(1 + (p + l + carrier) % 6)};
    return row;
  endfunction

  function automatic logic [23:0] mask_row(int carrier, int r);
    return 24'(32'h9C63_5A1E * (r + 1) + 32'(carrier) * 32'h0101_0101);
  endfunction

  // ==========================================================================
  // Channel
  // ==========================================================================

  // One finger on each carrier, on antenna 0 with its loop off, and the
  // carrier's long code loaded in the window before the finger's first.
  int          first_window [4];
  bit          configured;
  logic [31:0] value;

  task automatic start_channel();
    int delay;
    int load_window;
    int reference;
    int base;

    for (int p = 0; p < 128; p++)
      for (int c = 0; c < 4; c++) void'(host.write(c, SLOT_ROW + p, 32'(slot_row(c, p))));
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 4; c++) void'(host.write(c, MASK_ROW + r, 32'(mask_row(c, r))));
    host.wait_idle();

    for (int c = 0; c < 4; c++) begin
      delay = (chip + FIRST_LEAD) % 128;
      void'(host.write(c, F_LOOP, 32'h0000_8421));
      void'(host.write(c, F_TIMING, 32'(delay)));
      void'(host.write(c, F_CTRL, 32'h0000_0001));
    end
    host.wait_idle();

    for (int c = 0; c < 4; c++) begin
      read_register(c, F_STATE, value);
      first_window[c] = value[11:4];
      if (value[3] !== 1'b1) begin
        failures++;
        $display("carrier %0d: F_STATE 0x%08x shows no first window", c, value);
      end
    end

    for (int c = 0; c < 4; c++) begin
      load_window = (first_window[c] + 255) % 256;
      reference   = (chip + LOAD_LEAD - 128 * load_window) & 32767;
      base        = LC_BASE + 16 * c;
      void'(host.write(TOP, base + LC_MASK_LO, 32'h5A3C_96E1 ^ 32'(c)));
      void'(host.write(TOP, base + LC_MASK_HI, 32'h0000_02B7));
      void'(host.write(TOP, base + LC_STATE_LO, 32'h1357_9BDF + 32'(c)));
      void'(host.write(TOP, base + LC_STATE_HI, 32'h0000_0164));
      void'(host.write(TOP, base + LC_CTRL, {1'b1, 8'h00, 8'(load_window), 15'(reference)}));
    end
    host.wait_idle();
    configured = 1'b1;
  endtask

  // Reads of ID, C_STATUS of carrier 0 and F_STATE of carrier 3 finger 0
  // before the channel, then the channel, and the long-code status of every
  // carrier once each has sent its first window.
  int symbols [4];

  function automatic bit all_sent();
    foreach (symbols[c]) if (symbols[c] < WINDOW_SYMBOLS) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int waited;
    wait (rst_host_n === 1'b1 && rst_core_n === 1'b1);

    waited = 0;
    while (host_in_ready !== 1'b1 && waited < READY_CYCLES) begin
      @(negedge clk_host);
      waited++;
    end
    if (host_in_ready !== 1'b1) begin
      failures++;
      $display("host_in_ready still low %0d clk_host cycles after reset", READY_CYCLES);
    end else begin
      read_register(TOP, ID, value);
      read_register(0, C_STATUS, value);
      read_register(3, F_STATE, value);
      start_channel();
    end

    while (!all_sent() && core_cycles < RUN_LIMIT) @(negedge clk_core);
    if (configured) begin
      for (int c = 0; c < 4; c++) begin
        read_register(TOP, LC_BASE + 16 * c + LC_STATUS, value);
        $display("LONGCODE carrier %0d windows %0d without bits %0d", c, value[31:16], value[15:8]);
        if (value[31:16] == 0 || value[15:8] != 0) begin
          failures++;
          $display("carrier %0d: long code not applied to its windows", c);
        end
      end
    end
    repeat (TAIL_CYCLES) @(negedge clk_core);
    finished = 1'b1;
  end

  // Watchdog
  // A host link that stops taking words would hold the channel set-up
  // forever, so the run is cut and failed once the limit is well past.
  initial begin
    wait (core_cycles >= RUN_LIMIT + 4000);
    if (!finished) begin
      failures++;
      $display("run stalled: %0d clk_core cycles after reset", core_cycles);
      finished = 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their own clock. A data bus
  // is checked only while its valid is high. Every signal must be checked
  // at least once, or the run failed to reach what it is meant to judge.
  //
  // scan_out is checked only while rst_core_n is asserted. With scan_en low
  // it shows the last flip-flop of each chain, and some of those are data
  // registers, such as a lane's chip register, that load SRAM read data
  // which stays unknown until the SRAM is written. The tester reads
  // scan_out only in shift.
  localparam int SIGNALS = 6;

  string names [SIGNALS] = '{"sym_valid", "sym_data", "host_in_ready",
                             "host_out_valid", "host_out_data", "scan_out_in_reset"};
  int    checks [SIGNALS];
  int    unknown [SIGNALS];

  function automatic void check(int index, logic [63:0] value);
    checks[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= 5) $display("[%0t] %s unknown: %0b", $time, names[index], value);
    end
  endfunction

  // sym_ready is low in every fourth cycle, so that the arbiter's skid
  // register carries symbols too. A symbol is counted at its transfer.
  always @(negedge clk_core) begin
    logic ready;
    ready = core_cycles % 4 != 1;
    if (checking && !finished) begin
      check(0, 64'(sym_valid));
      if (sym_valid === 1'b1) begin
        check(1, 64'(sym_data));
        if (ready && !$isunknown(sym_data[39:38])) symbols[sym_data[39:38]]++;
      end
      if (rst_core_n === 1'b0) check(5, 64'(scan_out));
    end
    sym_ready = ready;
  end

  always @(negedge clk_host) begin
    if (checking && !finished) begin
      check(2, 64'(host_in_ready));
      check(3, 64'(host_out_valid));
      if (host_out_valid === 1'b1) check(4, 64'(host_out_data));
    end
  end

  initial begin
    wait (finished);
    for (int index = 0; index < SIGNALS; index++) begin
      string verdict;
      verdict = (unknown[index] != 0 || checks[index] == 0) ? "FAIL" : "PASS";
      failures += verdict == "FAIL";
      $display("SIGNAL %s checks %0d unknown %0d %s", names[index], checks[index], unknown[index], verdict);
    end
    for (int c = 0; c < 4; c++) begin
      $display("SYMBOLS carrier %0d first window %0d sent %0d of %0d", c, first_window[c], symbols[c], WINDOW_SYMBOLS);
      if (symbols[c] < WINDOW_SYMBOLS) failures++;
    end
    $display("RESPONSES %0d of %0d", responses, requests);
    if (requests == 0 || responses != requests) begin
      failures++;
      $display("host reads not all answered");
    end
    $display("RUN %0d clk_core cycles after reset", core_cycles);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d checks failed", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
