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
  localparam int  CHECK_CYCLES = 2000;
  localparam int  READY_CYCLES = 1500;

  // Reads of ID, C_STATUS of carrier 0 and F_STATE of carrier 3 finger 0
  localparam logic [15:0] READ_ID       = 16'hC000;
  localparam logic [15:0] READ_C_STATUS = 16'h8100;
  localparam logic [15:0] READ_F_STATE  = 16'hB008;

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

  initial begin
    clk_scan       = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    sym_ready      = 1'b1;
    host_out_ready = 1'b1;
    rst_core_n     = 1'b0;
    rst_smp_n      = 1'b0;
    rst_host_n     = 1'b0;

    #(CHECK_FROM);
    checking = 1'b1;

    #(RESET_NS - CHECK_FROM);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_host_n = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk_core);
    finished = 1'b1;
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Phase p of carrier c in cycle 4p + c of each chip, with random antenna
  // samples, as the interface specification orders them.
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
    end
  end

  // ==========================================================================
  // Host reads
  // ==========================================================================

  int requests;
  int responses;

  // Ready changes only at a rising edge, so its value at the falling edge
  // tells whether the next rising edge takes the word.
  task automatic send_word(logic [15:0] word);
    logic ready;
    @(negedge clk_host);
    host_in_data  = word;
    host_in_valid = 1'b1;
    forever begin
      ready = host_in_ready;
      @(posedge clk_host);
      if (ready === 1'b1) break;
      @(negedge clk_host);
    end
    @(negedge clk_host);
    host_in_valid = 1'b0;
    host_in_data  = '0;
  endtask

  initial begin
    int waited;
    host_in_data  = '0;
    host_in_valid = 1'b0;
    requests      = 0;
    wait (rst_host_n === 1'b1 && rst_core_n === 1'b1);

    waited = 0;
    while (host_in_ready !== 1'b1 && waited < READY_CYCLES) begin
      @(negedge clk_host);
      waited++;
    end
    if (host_in_ready !== 1'b1) begin
      $display("host_in_ready still low %0d clk_host cycles after reset", READY_CYCLES);
    end else begin
      send_word(READ_ID);
      send_word(READ_C_STATUS);
      send_word(READ_F_STATE);
      requests = 3;
    end
  end

  always @(negedge clk_host) begin
    if (checking && host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      responses++;
      $display("[%0t] response %0d: %h", $time, responses, host_out_data);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their own clock. A data bus
  // is checked only while its valid is high.
  //
  // scan_out is checked only while rst_core_n is asserted. With scan_en low
  // it shows the last flip-flop of each chain, and some of those are data
  // registers, such as a lane's chip register, that load SRAM read data
  // which stays unknown until the SRAM is written. The tester reads
  // scan_out only in shift.
  localparam int SIGNALS = 6;

  string names [SIGNALS] = '{"sym_valid", "sym_data", "host_in_ready",
                             "host_out_valid", "host_out_data", "scan_out_in_reset"};

  // Control outputs must be sampled; the data outputs are judged only
  // while their valid is high, which a short run may never reach.
  bit    control [SIGNALS] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
  int    checks [SIGNALS];
  int    unknown [SIGNALS];

  function automatic void check(int index, logic [63:0] value);
    checks[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= 5) $display("[%0t] %s unknown: %0b", $time, names[index], value);
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking && !finished) begin
      check(0, 64'(sym_valid));
      if (sym_valid === 1'b1) check(1, 64'(sym_data));
      if (rst_core_n === 1'b0) check(5, 64'(scan_out));
    end
  end

  always @(negedge clk_host) begin
    if (checking && !finished) begin
      check(2, 64'(host_in_ready));
      check(3, 64'(host_out_valid));
      if (host_out_valid === 1'b1) check(4, 64'(host_out_data));
    end
  end

  initial begin
    int failures;
    wait (finished);
    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      string verdict;
      if (unknown[index] != 0 || (control[index] && checks[index] == 0)) begin
        verdict = "FAIL";
        failures++;
      end else begin
        verdict = checks[index] == 0 ? "NONE" : "PASS";
      end
      $display("SIGNAL %s checks %0d unknown %0d %s", names[index], checks[index], unknown[index], verdict);
    end
    $display("RESPONSES %0d of %0d", responses, requests);
    if (requests == 0 || responses != requests) begin
      failures++;
      $display("host reads not all answered");
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d checks failed", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
