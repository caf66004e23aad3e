// ============================================================================
// rake_carrier_tb.sv
// Reset release at the carrier partition's own ports
// ============================================================================

`timescale 1ns/1ps

module rake_carrier_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int READY_EDGE      = 260;
  localparam int FINGERS         = 5;
  localparam int ANSWER_CYCLES   = 16;
  localparam int SAMPLE_CYCLES   = 16;
  localparam int WATCHDOG_CYCLES = 120000;

  localparam logic [11:0] F_CTRL   = 12'h000;
  localparam logic [11:0] F_TIMING = 12'h001;
  localparam logic [11:0] F_LOOP   = 12'h002;
  localparam logic [11:0] F_STATE  = 12'h008;
  localparam logic [11:0] C_STATUS = 12'h100;
  localparam logic [11:0] SLOT_ROW = 12'h200;
  localparam logic [11:0] MASK_ROW = 12'h300;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        smp_valid;
  logic [42:0] smp_data;
  logic        smp_flush;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [23:0] cfg_data;
  logic        sts_valid;
  logic [31:0] sts_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [52:0] sym_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rake_carrier dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_flush  (smp_flush),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .sts_valid  (sts_valid),
    .sts_data   (sts_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings and results
  // ==========================================================================

  int unsigned seed;
  int          phase_percent;
  real         core_period;
  int          errors;
  int          checks;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void pass(string message);
    checks++;
    $display("[%0t] check ok: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // ==========================================================================
  // Clock and edge count
  // ==========================================================================

  bit     clock_on;
  longint cycle;

  initial begin
    clk_core = 1'b0;
    wait (clock_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Edge 1 is the first rising edge after rst_core_n rises.
  int edges;

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n === 1'b1) edges++;
  end

  always @(negedge rst_core_n) edges = 0;

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [23:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          shadow;
    string       what;
  } request_t;

  request_t requests [$];
  request_t reads    [$];
  int       taken_edge;
  int       taken_count;
  bit       offer_now;
  bit       taken_now;
  bit       cfg_offered;
  int       answer_wait;

  // Registers that the traffic touches, as written since the last reset
  logic [10:0] ctrl_shadow   [FINGERS];
  logic [17:0] timing_shadow [FINGERS];
  logic [15:0] loop_shadow   [FINGERS];

  function automatic void clear_shadows();
    for (int f = 0; f < FINGERS; f++) begin
      ctrl_shadow[f]   = '0;
      timing_shadow[f] = '0;
      loop_shadow[f]   = '0;
    end
  endfunction

  function automatic logic [31:0] shadow_value(logic [11:0] addr);
    int f;
    f = int'(addr[7:4]);
    if (addr[11:8] != 4'h0 || f >= FINGERS) return 32'd0;
    case (addr[3:0])
      4'h0:    return 32'(ctrl_shadow[f]);
      4'h1:    return 32'(timing_shadow[f]);
      4'h2:    return 32'(loop_shadow[f]);
      default: return 32'd0;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [23:0] data);
    int f;
    f = int'(addr[7:4]);
    if (addr[11:8] != 4'h0 || f >= FINGERS) return;
    case (addr[3:0])
      4'h0: ctrl_shadow[f]   = data[10:0];
      4'h1: timing_shadow[f] = data[17:0];
      4'h2: loop_shadow[f]   = data[15:0];
      default: ;
    endcase
  endfunction

  task automatic queue_write(logic [11:0] addr, logic [23:0] data);
    request_t request;
    request.write    = 1'b1;
    request.addr     = addr;
    request.data     = data;
    request.expected = '0;
    request.mask     = '0;
    request.shadow   = 1'b0;
    request.what     = "";
    requests.push_back(request);
  endtask

  // The expected value is taken from the shadows when the read is taken,
  // unless use_shadow is clear.
  task automatic queue_read(logic [11:0] addr, string what, logic [31:0] expected = '0,
                            logic [31:0] mask = '1, bit use_shadow = 1'b1);
    request_t request;
    request.write    = 1'b0;
    request.addr     = addr;
    request.data     = 24'($urandom);
    request.expected = expected;
    request.mask     = mask;
    request.shadow   = use_shadow;
    request.what     = what;
    requests.push_back(request);
  endtask

  task automatic wait_idle();
    while (requests.size() != 0 || reads.size() != 0 || cfg_offered) @(negedge clk_core);
  endtask

  // Inputs change and outputs are sampled at the falling edge. A transfer
  // decided there is confirmed at the rising edge unless a reset came in
  // between.
  always @(posedge clk_core) taken_now = offer_now && rst_core_n === 1'b1;

  always @(negedge clk_core) begin
    request_t request;
    logic [31:0] expected;

    if (taken_now) begin
      request     = requests.pop_front();
      taken_edge  = edges;
      taken_count++;
      if (request.write) begin
        apply_write(request.addr, request.data);
      end else begin
        if (request.shadow) request.expected = shadow_value(request.addr);
        reads.push_back(request);
      end
      cfg_offered = 1'b0;
      taken_now   = 1'b0;
    end

    // read responses, judged from the first rising edge on
    if (cycle != 0 && sts_valid === 1'b1) begin
      if (reads.size() == 0) begin
        fail($sformatf("sts_valid with no read outstanding (sts_data 0x%08x)", sts_data));
      end else begin
        request = reads.pop_front();
        if ((sts_data & request.mask) !== (request.expected & request.mask))
          fail($sformatf("%s: read of 0x%03x returns 0x%08x, expected 0x%08x (mask 0x%08x)",
                         request.what, request.addr, sts_data, request.expected, request.mask));
        else if (request.what != "")
          pass($sformatf("%s: read of 0x%03x returns 0x%08x", request.what, request.addr, sts_data));
      end
      answer_wait = 0;
    end else if (cycle != 0 && sts_valid !== 1'b0) begin
      fail("sts_valid unknown");
    end else if (reads.size() != 0) begin
      answer_wait++;
      if (answer_wait > ANSWER_CYCLES)
        fail($sformatf("read of 0x%03x not answered within %0d cycles", reads[0].addr, ANSWER_CYCLES));
    end

    // a request stays offered, unchanged, until it is taken
    if (!cfg_offered && requests.size() != 0) begin
      cfg_valid   = 1'b1;
      cfg_write   = requests[0].write;
      cfg_addr    = requests[0].addr;
      cfg_data    = requests[0].data;
      cfg_offered = 1'b1;
    end else if (!cfg_offered) begin
      cfg_valid = 1'b0;
      cfg_write = 1'(($urandom));
      cfg_addr  = 12'($urandom);
      cfg_data  = 24'($urandom);
    end
    offer_now = cfg_valid && cfg_ready === 1'b1 && rst_core_n === 1'b1;
  end

  // ==========================================================================
  // Reset rules
  // ==========================================================================

  // No port accepts or offers anything from the assertion of rst_core_n
  // until cfg_ready rises at edge READY_EDGE. cfg_ready must then rise at
  // exactly that edge.
  bit  release_watch;
  bit  symbols_expected;

  // Outputs are judged from the first rising edge on, since a four-state
  // simulator sees a falling edge at time 0, before the reset has acted.
  always @(negedge clk_core) begin
    if (cycle != 0 && (rst_core_n !== 1'b1 || (release_watch && edges < READY_EDGE))) begin
      if (cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready is %b at edge %0d after the release, before edge %0d", cfg_ready, edges, READY_EDGE));
      if (sts_valid !== 1'b0)
        fail($sformatf("sts_valid is %b at edge %0d, while the partition is in reset or initializing", sts_valid, edges));
      if (sym_valid !== 1'b0)
        fail($sformatf("sym_valid is %b at edge %0d, while the partition is in reset or initializing", sym_valid, edges));
    end
    if (release_watch && rst_core_n === 1'b1 && edges == READY_EDGE) begin
      release_watch = 1'b0;
      if (cfg_ready !== 1'b1) begin
        fail($sformatf("cfg_ready is %b at edge %0d after the release, expected high", cfg_ready, edges));
      end else begin
        pass($sformatf("cfg_ready rises at edge %0d after the release", edges));
      end
    end
    if (!symbols_expected && sym_valid === 1'b1 && rst_core_n === 1'b1 && !release_watch)
      fail("sym_valid with no finger enabled since the last reset");
  end

  // Outputs fall with the assertion itself, not at a clock edge
  task automatic assert_reset();
    rst_core_n = 1'b0;

    // a request taken at the edge just before is lost with the reset
    if (taken_now) begin
      void'(requests.pop_front());
      taken_now   = 1'b0;
      cfg_offered = 1'b0;
    end
    offer_now = 1'b0;
    #0.05;
    if (cfg_ready !== 1'b0 || sts_valid !== 1'b0 || sym_valid !== 1'b0)
      fail($sformatf("outputs not cleared by the assertion of rst_core_n: cfg_ready %b sts_valid %b sym_valid %b",
                     cfg_ready, sts_valid, sym_valid));
    else
      pass("cfg_ready, sts_valid and sym_valid low at the assertion of rst_core_n");
    reads.delete();
    answer_wait      = 0;
    symbols_expected = 1'b0;
    clear_shadows();
  endtask

  // Release at the given fraction of the period after a rising edge
  task automatic release_reset(int percent);
    @(posedge clk_core);
    #(core_period * percent / 100.0);
    release_watch = 1'b1;
    rst_core_n    = 1'b1;
    note($sformatf("rst_core_n released %0d%% of a period after a rising edge", percent));
  endtask

  // The request offered through reset is taken at the first edge that can
  // take one, edge READY_EDGE + 1.
  task automatic expect_first_transfer(string what);
    int count;
    count = taken_count;
    while (taken_count == count) @(negedge clk_core);
    if (taken_edge != READY_EDGE + 1)
      fail($sformatf("%s taken at edge %0d after the release, expected edge %0d", what, taken_edge, READY_EDGE + 1));
    else
      pass($sformatf("%s taken at edge %0d after the release", what, taken_edge));
  endtask

  // ==========================================================================
  // Sample port
  // ==========================================================================

  // A stream sends phase p of each chip every SAMPLE_CYCLES cycles, in order.
  // A probe offers one phase-0 sample at chosen edges after the release.
  bit stream_on;
  int stream_count;
  int probe_edges [$];

  always @(negedge clk_core) begin
    smp_flush = 1'b0;
    smp_valid = 1'b0;
    smp_data  = {3'($urandom), 40'({$urandom, $urandom})};
    if (stream_on) begin
      if (stream_count % SAMPLE_CYCLES == 0) begin
        smp_valid = 1'b1;
        smp_data  = {3'((stream_count / SAMPLE_CYCLES) % 8), 40'({$urandom, $urandom})};
      end
      stream_count++;
    end else if (rst_core_n === 1'b0 || release_watch) begin
      foreach (probe_edges[i]) begin
        if (probe_edges[i] == edges + 1 && (rst_core_n === 1'b1 || probe_edges[i] == 1)) begin
          smp_valid = 1'b1;
          smp_data  = {3'd0, 40'({$urandom, $urandom})};
        end
      end
    end
  end

  // ==========================================================================
  // Symbol port
  // ==========================================================================

  bit          sym_held;
  logic [52:0] sym_held_word;
  int          symbols;

  always @(negedge clk_core) begin
    if (sym_held && rst_core_n === 1'b1 && (sym_valid !== 1'b1 || sym_data !== sym_held_word))
      fail($sformatf("sym_data 0x%014x withdrawn or changed before it was taken", sym_held_word));
    if (sym_valid === 1'b1 && sym_ready) symbols++;
    sym_ready     = ($urandom_range(99) < 70);
    sym_held      = sym_valid === 1'b1 && !sym_ready && rst_core_n === 1'b1;
    sym_held_word = sym_data;
  end

  always @(negedge rst_core_n) sym_held = 1'b0;

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (clock_on);
    #(WATCHDOG_CYCLES * core_period);
    $error("watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  function automatic int random_percent();
    return 5 + $urandom_range(90);
  endfunction

  task automatic random_traffic(int count);
    int          f;
    int          pick;
    logic [11:0] base;
    repeat (count) begin
      f    = $urandom_range(FINGERS - 1);
      base = 12'(16 * f);
      pick = $urandom_range(5);
      case (pick)
        0, 1: queue_write(base + F_LOOP, 24'($urandom));
        2:    queue_read(base + F_LOOP, "");
        3:    queue_read(base + F_CTRL, "");
        4:    queue_read(base + F_TIMING, "");
        default: queue_read(12'(16 * (FINGERS + $urandom_range(15 - FINGERS))) + F_LOOP, "", '0, '1, 1'b0);
      endcase
    end
  endtask

  // Power-on release. The probe offers a phase-0 sample at edges 1 and 2,
  // where the port registers are still in reset, so time must stay
  // unaligned and finger 0 must not find its first window.
  task automatic step_power_on();
    logic [15:0] loop_value;
    note("step 1: power-on release");
    loop_value = 16'($urandom) | 16'h0001;
    probe_edges = '{1, 2};
    queue_write(F_LOOP, 24'(loop_value));
    repeat (20) @(negedge clk_core);
    release_reset(phase_percent);
    expect_first_transfer("write of finger 0 F_LOOP offered through reset");
    queue_read(F_LOOP, "first-cycle write read back", 32'(loop_value), '1, 1'b0);
    queue_write(F_TIMING, 24'h000040);
    queue_write(F_CTRL, 24'h000001);
    wait_idle();
    repeat (40) @(negedge clk_core);
    queue_read(F_STATE, "no first window from samples offered in reset", 32'd0, 32'h0000_0009, 1'b0);
    wait_idle();
    probe_edges.delete();
  endtask

  // Reset alone with no traffic. The probe offers a phase-0 sample at edge
  // 3, the first that the port registers take, so finger 0 must find its
  // first window once enabled. The first request is a read that must show
  // the reset value.
  task automatic step_quiet_reset();
    note("step 2: reset alone, no traffic");
    @(negedge clk_core);
    #(core_period * random_percent() / 100.0);
    assert_reset();
    probe_edges = '{3};
    queue_read(F_LOOP, "first-cycle read after reset", 32'd0, '1, 1'b0);
    repeat (3 + $urandom_range(20)) @(negedge clk_core);
    release_reset(random_percent());
    expect_first_transfer("read of finger 0 F_LOOP offered through reset");
    queue_read(F_CTRL, "F_CTRL reset value", 32'd0, '1, 1'b0);
    queue_write(F_TIMING, 24'h000040);
    queue_write(F_CTRL, 24'h000001);
    wait_idle();
    repeat (40) @(negedge clk_core);
    queue_read(F_STATE, "first window known from the sample at edge 3", 32'h0000_0008, 32'h0000_0008, 1'b0);
    wait_idle();
    probe_edges.delete();
  endtask

  // Reset in mid-traffic: samples, register traffic and symbols running.
  task automatic step_busy_reset();
    int symbols_before;
    note("step 3: reset in mid-traffic");
    queue_write(F_CTRL, 24'h000000);
    wait_idle();
    stream_on = 1'b1;
    for (int p = 0; p < 128; p++) queue_write(SLOT_ROW + 12'(p), 24'h000006);
    for (int r = 0; r < 32; r++) queue_write(MASK_ROW + 12'(r), 24'($urandom));
    queue_read(C_STATUS, "tables written while idle", 32'd0, 32'h0000_0002, 1'b0);
    for (int f = 0; f < FINGERS; f++) begin
      queue_write(12'(16 * f) + F_LOOP, 24'h002222);
      queue_write(12'(16 * f) + F_TIMING, 24'(8 * f));
      queue_write(12'(16 * f) + F_CTRL, 24'h000001);
    end
    symbols_expected = 1'b1;
    wait_idle();

    symbols_before = symbols;
    while (symbols == symbols_before) begin
      random_traffic(4);
      wait_idle();
    end
    note($sformatf("symbols flowing after %0d cycles", cycle));

    // Assert the reset before the next rising edge while a symbol is held
    // and, where the traffic allows, a read is open.
    random_traffic(60);
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(negedge clk_core);
      if (sym_held && (reads.size() != 0 || wait_cycles >= 60)) break;
    end
    #(core_period * (1 + $urandom_range(45)) / 100.0);
    note($sformatf("rst_core_n asserted with sym_valid %b, cfg_ready %b, %0d reads open and %0d requests queued",
                   sym_valid, cfg_ready, reads.size(), requests.size()));
    assert_reset();
    repeat (2 + $urandom_range(30)) @(negedge clk_core);
    release_reset(random_percent());
    expect_first_transfer("request offered through the mid-traffic reset");
    symbols_before = symbols;
    random_traffic(40);
    for (int f = 0; f < FINGERS; f++) queue_read(12'(16 * f) + F_CTRL, "F_CTRL reset after mid-traffic reset", 32'd0, '1, 1'b0);
    wait_idle();
    repeat (2000) @(negedge clk_core);
    if (symbols != symbols_before) fail("symbols taken after the mid-traffic reset with every finger reset");
    else pass("no symbol after the mid-traffic reset");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_core_n       = 1'b0;
    smp_valid        = 1'b0;
    smp_data         = '0;
    smp_flush        = 1'b0;
    cfg_valid        = 1'b0;
    cfg_write        = 1'b0;
    cfg_addr         = '0;
    cfg_data         = '0;
    sym_ready        = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    clear_shadows();

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phase=%d", phase_percent)) phase_percent = 50;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.3578;
    void'($urandom(seed));
    note($sformatf("seed %0d, release phase %0d%%, clk_core period %0.4f ns", seed, phase_percent, core_period));
    clock_on = 1'b1;

    step_power_on();
    step_quiet_reset();
    step_busy_reset();

    note($sformatf("%0d checks passed, %0d requests taken, %0d symbols, %0d failures",
                   checks, taken_count, symbols, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
