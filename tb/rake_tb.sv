// ============================================================================
// rake_tb.sv
// Self-checking top-level testbench of rake_top
// ============================================================================

`timescale 1ns/1ps

module rake_tb;

  import rake_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int WINDOW_CYCLES = 16384;
  localparam int CHIP_TICKS    = 32;
  localparam int WINDOW_TICKS  = 128 * CHIP_TICKS;
  localparam int FINGER_SLOTS  = 12;
  localparam int NONE          = -1000000;
  localparam int OPEN          = 1000000;
  localparam int TOP           = 4;

  // finger registers at 16f
  localparam int F_CTRL     = 'h0;
  localparam int F_TIMING   = 'h1;
  localparam int F_LOOP     = 'h2;
  localparam int F_STATE    = 'h8;
  localparam int F_POSITION = 'h9;
  localparam int F_ENERGY   = 'hA;
  localparam int F_ESTIMATE = 'hB;
  localparam int F_COUNTS   = 'hC;

  // carrier registers
  localparam int C_STATUS = 'h100;
  localparam int C_COUNTS = 'h101;
  localparam int C_CLEAR  = 'h102;
  localparam int SLOT_ROW = 'h200;
  localparam int MASK_ROW = 'h300;

  // top registers, long code of carrier c at 0x010 + 16c
  localparam int TOP_ID      = 'h000;
  localparam int TOP_STATUS  = 'h001;
  localparam int LC_MASK_LO  = 'h0;
  localparam int LC_MASK_HI  = 'h1;
  localparam int LC_STATE_LO = 'h2;
  localparam int LC_STATE_HI = 'h3;
  localparam int LC_CTRL     = 'h4;
  localparam int LC_STATUS   = 'h5;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // The clocks start low, so that no falling edge at time 0 draws from the
  // random stream, whatever state the simulator starts the bench in.
  logic        clk_core = 1'b0;
  logic        clk_smp  = 1'b0;
  logic        clk_host = 1'b0;
  logic        clk_scan = 1'b0;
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

  // ==========================================================================
  // Run settings and results
  // ==========================================================================

  string       test_name;
  string       reset_name;
  int unsigned seed;
  real         core_period;
  int          fingers;
  int          errors;
  int          checks;
  int          symbol_failures;
  int          long_stall;
  bit          bench_started;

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

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0) return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  // nearest full window to a guess with the given low bits
  function automatic int full_window(int guess, int low_bits, int width);
    int span;
    int diff;
    span = 1 << width;
    diff = (low_bits - guess) & (span - 1);
    if (diff >= span / 2) diff -= span;
    return guess + diff;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_smp is exactly four clk_core periods, so a chip is 128 core cycles.
  // With a stretch set, one clk_smp period in that many is 1 ps longer, which
  // walks the sample phase slowly across the core cycle.
  bit  clocks_on;
  int  smp_stretch_every;
  real smp_phase_ns;

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    int periods;
    periods = 0;
    wait (clocks_on);
    #(smp_phase_ns);
    forever begin
      #(2.0 * core_period) clk_smp = 1'b1;
      #(2.0 * core_period) clk_smp = 1'b0;
      periods++;
      if (smp_stretch_every > 0 && periods % smp_stretch_every == 0) #0.001;
    end
  end

  // In the test-mode check clk_host runs at the scan period (40 ns) and
  // clk_scan follows it, so that the host driver stays in step with the
  // design.
  bit  scan_clocking;

  initial begin
    wait (clocks_on);
    forever #(scan_clocking ? 20.0 : 5.0) clk_host = ~clk_host;
  end

  always @(clk_host) if (scan_clocking) clk_scan = clk_host;

  // ==========================================================================
  // Carrier models
  // ==========================================================================

  // model[c] gives the symbols of every window below switch_window[c] and
  // later[c] those from it on; source[c] gives the samples being sent.
  rake_carrier_model model         [4];
  rake_carrier_model later         [4];
  rake_carrier_model source        [4];
  int                switch_window [4];
  longint unsigned   long_code_mask[4];
  int                path_eighths  [4][$];
  int                path_antenna  [4][$];

  function automatic rake_carrier_model model_for(int carrier, int window);
    if (later[carrier] != null && window >= switch_window[carrier]) return later[carrier];
    return model[carrier];
  endfunction

  function automatic rake_carrier_model new_model(int carrier, int unsigned model_seed);
    rake_carrier_model created;
    created = new(carrier, model_seed);
    created.set_long_code(long_code_mask[carrier], 64'h2_5A5A_1234_0001 + 64'(carrier) * 64'h1_0000_7777);
    return created;
  endfunction

  function automatic void new_carrier(int carrier);
    long_code_mask[carrier] = {$urandom, $urandom} & 64'h3FF_FFFF_FFFF;
    model[carrier]          = new_model(carrier, seed * 16 + carrier);
    later[carrier]          = null;
    switch_window[carrier]  = OPEN;
    window_shift[carrier]   = 0;
    source[carrier]         = model[carrier];
    path_eighths[carrier].delete();
    path_antenna[carrier].delete();
  endfunction

  function automatic void add_path(int carrier, int eighths, int antenna, int gain_i, int gain_q);
    model[carrier].add_path(eighths, antenna, gain_i, gain_q);
    path_eighths[carrier].push_back(eighths);
    path_antenna[carrier].push_back(antenna);
  endfunction

  // Three delays on both antennas or on antenna 0, 3.25 and 9.625 chips
  // apart, or 3 and 9 chips apart to keep one sample phase
  function automatic void standard_paths(int carrier, int base, int antennas, bit same_phase = 1'b0);
    int offsets [3];
    offsets = same_phase ? '{0, 24, 72} : '{0, 26, 77};
    for (int i = 0; i < 3; i++) begin
      add_path(carrier, base + offsets[i], 0, 80 - 30 * i, 30 + 10 * i);
      if (antennas > 1) add_path(carrier, base + offsets[i], 1, -40 + 25 * i, 70 - 20 * i);
    end
  endfunction

  // every slot at length 128, descrambled; slot (0, 0) carries the pilot
  function automatic void channels_full(rake_carrier_model target, int amplitude);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 128; k++) begin
        target.add_channel(l, k, 6, 1'b1, (l == 0 && k == 0) ? 0 : amplitude);
      end
    end
  endfunction

  // Each mask set carries every length from 4 to 128, on codes drawn at
  // random from the free part of the code tree. A mask set left out of sets
  // is drawn all the same, so that the later draws do not change.
  function automatic void channels_mixed(rake_carrier_model target, int amplitude, int flag_percent, int reserved_code,
                                         bit [3:0] sets = 4'b1111);
    int lengths [8];
    bit taken [128];
    int length;
    int start;
    int code;
    bit free;
    bit flag;
    int gain;
    lengths = '{4, 8, 16, 32, 64, 128, 128, 64};
    for (int l = 0; l < 4; l++) begin
      foreach (taken[p]) taken[p] = 1'b0;
      if (l == 0) begin
        target.add_channel(0, 0, 6, 1'b1, 0);
        taken[0] = 1'b1;
        if (reserved_code > 0) taken[reserved_code] = 1'b1;
      end
      foreach (lengths[i]) begin
        length = lengths[i];
        start  = $urandom_range(length - 1);
        code   = -1;
        for (int j = 0; j < length && code < 0; j++) begin
          free = 1'b1;
          for (int p = (start + j) % length; p < 128; p += length) if (taken[p]) free = 1'b0;
          if (free) code = (start + j) % length;
        end
        if (code < 0) continue;
        for (int p = code; p < 128; p += length) taken[p] = 1'b1;
        flag = $urandom_range(99) < flag_percent;
        gain = amplitude + $urandom_range(amplitude);
        if (sets[l]) target.add_channel(l, code, $clog2(length) - 1, flag, gain);
      end
    end
  endfunction

  // Every slot on. Each mask set has codes 1 to 3 at length 4 and one code
  // of each length from 8 to 128 in the slots left. The flag is on code 1
  // and on every code from length 8 up, 256 of the 512 slots, and slot
  // (0, 0) carries the pilot.
  function automatic void channels_every_slot(rake_carrier_model target, int amplitude, int first_set = 0);
    int codes        [9];
    int length_codes [9];
    codes        = '{1, 2, 3, 4, 8, 16, 32, 64, 0};
    length_codes = '{1, 1, 1, 2, 3, 4, 5, 6, 6};
    for (int l = first_set; l < 4; l++) begin
      foreach (codes[i]) begin
        target.add_channel(l, codes[i], length_codes[i], i == 0 || i > 2,
                           (l == 0 && codes[i] == 0) ? 0 : amplitude + $urandom_range(amplitude));
      end
    end
  endfunction

  // Codes of random lengths drawn into the free part of each mask set's
  // code tree until about three quarters of its slots are on; slot (0, 0)
  // carries the pilot
  function automatic void channels_random(rake_carrier_model target, int amplitude, int flag_percent);
    bit taken [128];
    int used;
    int length;
    int code;
    bit free;
    for (int l = 0; l < 4; l++) begin
      foreach (taken[p]) taken[p] = 1'b0;
      used = 0;
      if (l == 0) begin
        target.add_channel(0, 0, 6, 1'b1, 0);
        taken[0] = 1'b1;
        used     = 1;
      end
      for (int tries = 0; tries < 200 && used < 96; tries++) begin
        length = 4 << $urandom_range(5);
        code   = $urandom_range(length - 1);
        free   = used + 128 / length <= 100;
        for (int p = code; p < 128; p += length) if (taken[p]) free = 1'b0;
        if (!free) continue;
        for (int p = code; p < 128; p += length) taken[p] = 1'b1;
        used += 128 / length;
        target.add_channel(l, code, $clog2(length) - 1, $urandom_range(99) < flag_percent,
                           amplitude + $urandom_range(amplitude));
      end
    end
  endfunction

  // Flagged slots that are on and that the given bits would negate
  function automatic int negated_slots(rake_carrier_model target, bit [127:0] bits);
    bit [15:0] row;
    int        code;
    int        count;
    count = 0;
    for (int s = 0; s < 512; s++) begin
      row  = target.slot_row(s % 128);
      code = row[4 * (s / 128) +: 3];
      if (code < 1 || code > 6 || !row[4 * (s / 128) + 3]) continue;
      if (bits[(s % 128) & ~((1 << (code + 1)) - 1)]) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  // Phase p of carrier c goes in cycle 4p + c of the chip, or in another
  // order that keeps each carrier's phases in turn (+order): carrier by
  // carrier (8c + p), or phase 0 of every carrier first and then the other
  // phases carrier by carrier. tick counts clk_smp cycles from the first
  // chip sent (32 a chip).
  string  bus_order;
  int     cycle_carrier [CHIP_TICKS];
  int     cycle_phase   [CHIP_TICKS];
  int     carrier_cycle [4][8];

  function automatic void set_bus_order();
    int cycle;
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 8; p++) begin
        if (bus_order == "carrier") cycle = 8 * c + p;
        else if (bus_order == "phase0") cycle = (p == 0) ? c : 4 + 7 * c + p - 1;
        else cycle = 4 * p + c;
        carrier_cycle[c][p]  = cycle;
        cycle_carrier[cycle] = c;
        cycle_phase[cycle]   = p;
      end
    end
  endfunction

  bit     stream_on;
  longint stream_cycle;
  int     tb_chip;
  int     tb_cycle;
  longint tick;
  bit     smp_release_request;
  int     smp_release_chip;

  always @(negedge clk_smp) begin
    int carrier;
    int phase;

    // release rst_smp_n so that its first cycle carries phase 0
    if (smp_release_request && tb_cycle == 0) begin
      rst_smp_n           = 1'b1;
      smp_release_request = 1'b0;
      smp_release_chip    = tb_chip;
    end

    if (stream_on) begin
      carrier       = cycle_carrier[tb_cycle];
      phase         = cycle_phase[tb_cycle];
      if (tb_chip == 0 && tb_cycle == 0) stream_cycle = core_cycle;
      smp_data      = {1'b1, 2'(carrier), 3'(phase), source[carrier].sample(tb_chip, phase)};
      tick          = longint'(tb_chip) * CHIP_TICKS + tb_cycle;
      host.tick_now = tick;
      tb_cycle++;
      if (tb_cycle == CHIP_TICKS) begin
        tb_cycle = 0;
        tb_chip++;
      end
    end else if (!scan_stream_on) begin
      smp_data = '0;
    end
  end

  // With clk_scan clocking the sample domain, one word in four is valid, so
  // that a chip still takes 128 cycles.
  bit scan_stream_on;
  int scan_cycle;

  always @(negedge clk_host) begin
    int slot;
    if (scan_stream_on) begin
      slot = scan_cycle >> 2;
      if ((scan_cycle & 3) == 0) smp_data = {1'b1, 2'(slot & 3), 3'(slot >> 2), 40'd0};
      else smp_data = '0;
      tick          = longint'(tb_chip) * CHIP_TICKS + slot;
      host.tick_now = tick;
      scan_cycle++;
      if (scan_cycle == 4 * CHIP_TICKS) begin
        scan_cycle = 0;
        tb_chip++;
      end
    end
  end

  task automatic start_stream();
    @(posedge clk_smp);
    tb_chip   = 0;
    tb_cycle  = 0;
    stream_on = 1'b1;
    @(negedge clk_smp);
    note("sample stream started");
  endtask

  task automatic wait_chip(int chip);
    while (tb_chip < chip) @(negedge clk_smp);
  endtask

  // ==========================================================================
  // Symbol output
  // ==========================================================================

  longint      core_cycle;
  bit          sym_offer;
  logic [39:0] sym_word;
  bit          sym_held;
  logic [39:0] sym_held_word;
  bit          core_reset_between;
  int          ready_low_percent;
  int          ready_burst_low;

  // received symbols, by carrier and full window
  bit [511:0]  got               [longint];
  int          got_count         [longint];
  realtime     pin_time          [$];
  longint      pin_cycle         [$];
  longint      pin_key           [$];
  realtime     ready_time        [$];
  bit          status_hold;
  longint      first_cycle       [longint];
  longint      window_products   [longint];
  int          window_ref        [4];
  int          allow_low         [4];
  int          allow_high        [4];
  int          symbol_total      [4];
  longint      last_symbol_cycle [4];
  int          discarded_window  [4];
  int          window_shift      [4];
  bit          plain_window      [longint];
  int          hold_from_chip;
  int          hold_to_chip;

  // sym_ready low for stall_cycles once stall_symbols symbols of one window
  // of one carrier have been taken
  bit          stall_armed;
  int          stall_carrier;
  int          stall_window;
  int          stall_symbols;
  int          stall_cycles;
  longint      stall_until;

  // Once jump_count symbols of window jump_from have been taken, the next
  // symbols of the carrier belong to window jump_to. This tells apart two
  // windows with the same low index bits that follow each other directly.
  bit          jump_armed [4];
  int          jump_from  [4];
  int          jump_count [4];
  int          jump_to    [4];

  // sym_ready low for budget_low cycles from budget_from, set anew for each
  // window of budget_spread (its spread in chips)
  bit          budget_on;
  longint      budget_from;
  int          budget_low;
  int          budget_spread [$];
  int          budget_next;
  int          budget_margin;

  function automatic longint key_of(int carrier, int window);
    return longint'(window) * 4 + carrier;
  endfunction

  function automatic int slot_length(rake_carrier_model target, int slot);
    bit [15:0] row;
    int        code;
    row  = target.slot_row(slot % 128);
    code = row[4 * (slot / 128) +: 3];
    return (code >= 1 && code <= 6) ? (1 << (code + 1)) : 0;
  endfunction

  // A window sent without its long-code bits carries the rounded sums as
  // they are.
  function automatic bit expected_word(rake_carrier_model target, int carrier, int window, int slot,
                                       output int value_i, output int value_q);
    int sum_i;
    int sum_q;
    if (!plain_window.exists(key_of(carrier, window))) return target.expected(window, slot, value_i, value_q);
    if (!target.expected_sum(window, slot, sum_i, sum_q)) return 1'b0;
    value_i = int'(floor_div(sum_i + 4, 8));
    value_q = int'(floor_div(sum_q + 4, 8));
    if (value_i > 4095) value_i = 4095;
    if (value_i < -4096) value_i = -4096;
    if (value_q > 4095) value_q = 4095;
    if (value_q < -4096) value_q = -4096;
    return 1'b1;
  endfunction

  function automatic void collect(logic [39:0] word);
    int                carrier;
    int                slot;
    int                window;
    int                value_i;
    int                value_q;
    int                expect_i;
    int                expect_q;
    longint            key;
    rake_carrier_model target;

    if ($isunknown(word)) begin
      symbol_failures++;
      fail($sformatf("symbol word 0x%010x has unknown bits", word));
      return;
    end
    carrier = word[39:38];
    slot    = word[37:29];
    value_i = int'(signed'(word[25:13]));
    value_q = int'(signed'(word[12:0]));
    if (jump_armed[carrier] && got_count.exists(key_of(carrier, jump_from[carrier]))
        && got_count[key_of(carrier, jump_from[carrier])] >= jump_count[carrier]) begin
      window_ref[carrier] = jump_to[carrier];
      jump_armed[carrier] = 1'b0;
    end
    window  = full_window(window_ref[carrier], word[28:26], 3);
    if (window > window_ref[carrier]) window_ref[carrier] = window;
    key     = key_of(carrier, window);

    symbol_total[carrier]++;
    last_symbol_cycle[carrier] = core_cycle;
    if (!got.exists(key)) begin
      got[key]             = '0;
      got_count[key]       = 0;
      first_cycle[key]     = core_cycle;
      window_products[key] = 0;
    end

    if (window < allow_low[carrier] || window > allow_high[carrier]) begin
      symbol_failures++;
      fail($sformatf("symbol of carrier %0d window %0d slot %0d outside the windows allowed now (%0d to %0d)",
                     carrier, window, slot, allow_low[carrier], allow_high[carrier]));
      return;
    end
    if (window == discarded_window[carrier]) begin
      symbol_failures++;
      fail($sformatf("symbol of carrier %0d window %0d slot %0d from a discarded window", carrier, window, slot));
      return;
    end
    if (got[key][slot]) begin
      symbol_failures++;
      fail($sformatf("symbol of carrier %0d window %0d slot %0d delivered twice", carrier, window, slot));
      return;
    end
    got[key][slot] = 1'b1;
    got_count[key]++;
    if (stall_armed && carrier == stall_carrier && window == stall_window && got_count[key] == stall_symbols) begin
      stall_armed = 1'b0;
      stall_until = core_cycle + stall_cycles;
      note($sformatf("sym_ready low for %0d cycles after %0d symbols of carrier %0d window %0d",
                     stall_cycles, stall_symbols, carrier, window));
    end
    pin_time.push_back($realtime);
    pin_cycle.push_back(core_cycle);
    pin_key.push_back(key);

    target = model_for(carrier, window);
    if (!expected_word(target, carrier, window, slot, expect_i, expect_q)) begin
      symbol_failures++;
      fail($sformatf("symbol of carrier %0d window %0d slot %0d (%0d, %0d) where none is expected",
                     carrier, window, slot, value_i, value_q));
    end else if (expect_i != value_i || expect_q != value_q) begin
      symbol_failures++;
      fail($sformatf("symbol of carrier %0d window %0d slot (%0d, %0d), length %0d, is (%0d, %0d), expected (%0d, %0d)",
                     carrier, window, slot / 128, slot % 128, slot_length(target, slot), value_i, value_q, expect_i, expect_q));
    end
    window_products[key] += longint'(slot_length(target, slot)) * target.contributing(window);
  endfunction

  always @(negedge rst_core_n) core_reset_between = 1'b1;

  // Symbols are sampled and sym_ready driven at the falling edge.
  always @(negedge clk_core) begin
    int phase;
    core_cycle++;
    if (sym_offer && rst_core_n && !core_reset_between) collect(sym_word);

    // a word not taken stays offered, unchanged
    if (sym_held && rst_core_n && !core_reset_between && !test_mode
        && (sym_valid !== 1'b1 || sym_data !== sym_held_word))
      fail($sformatf("sym_data 0x%010x withdrawn or changed before it was taken", sym_held_word));
    core_reset_between = 1'b0;

    if (bench_started && !rst_core_n && sym_valid !== 1'b0)
      fail("sym_valid is not low while rst_core_n is asserted");

    phase     = int'(core_cycle % WINDOW_CYCLES);
    sym_ready = !(phase < ready_burst_low) && !($urandom_range(99) < ready_low_percent)
                && !(tb_chip >= hold_from_chip && tb_chip < hold_to_chip) && !status_hold
                && core_cycle >= stall_until
                && !(budget_on && core_cycle >= budget_from && core_cycle < budget_from + budget_low);
    if (sym_ready) ready_time.push_back($realtime);
    sym_offer     = sym_valid === 1'b1 && sym_ready;
    sym_word      = sym_data;
    sym_held      = sym_valid === 1'b1 && !sym_ready;
    sym_held_word = sym_data;
  end

  function automatic int expected_count(int carrier, int window);
    rake_carrier_model target;
    int                count;
    int                value_i;
    int                value_q;
    target = model_for(carrier, window);
    count  = 0;
    for (int s = 0; s < 512; s++) if (target.expected(window, s, value_i, value_q)) count++;
    return count;
  endfunction

  // Waits until every expected symbol of the window has come, or until the
  // window is a whole window overdue. A carrier whose PN positions were
  // moved by whole windows has its windows shifted against the bench's
  // chips by window_shift.
  task automatic wait_complete(int carrier, int window);
    int     need;
    longint key;
    need = expected_count(carrier, window);
    key  = key_of(carrier, window);
    while (!(got_count.exists(key) && got_count[key] >= need)
           && tb_chip < 128 * (window - window_shift[carrier] + 3) + 200) begin
      repeat (64) @(negedge clk_core);
    end
  endtask

  task automatic wait_first_symbol(int carrier, int window);
    while (!got_count.exists(key_of(carrier, window)) && tb_chip < 128 * (window - window_shift[carrier] + 3) + 200) begin
      repeat (16) @(negedge clk_core);
    end
    if (!got_count.exists(key_of(carrier, window)))
      fail($sformatf("no symbol of carrier %0d window %0d", carrier, window));
  endtask

  function automatic void check_windows(int carrier, int first, int last);
    rake_carrier_model target;
    int                expected_total;
    int                missing;
    int                value_i;
    int                value_q;
    longint            key;
    expected_total = 0;
    missing        = 0;
    for (int w = first; w <= last; w++) begin
      target = model_for(carrier, w);
      key    = key_of(carrier, w);
      for (int s = 0; s < 512; s++) begin
        if (!target.expected(w, s, value_i, value_q)) continue;
        expected_total++;
        if (!got.exists(key) || !got[key][s]) begin
          missing++;
          if (missing <= 8) note($sformatf("missing symbol: carrier %0d window %0d slot (%0d, %0d)", carrier, w, s / 128, s % 128));
        end
      end
    end
    if (missing > 0)
      fail($sformatf("carrier %0d windows %0d to %0d: %0d of %0d expected symbols missing", carrier, first, last, missing, expected_total));
    else if (expected_total == 0)
      fail($sformatf("carrier %0d windows %0d to %0d: the model expects no symbol", carrier, first, last));
    else
      pass($sformatf("carrier %0d windows %0d to %0d: all %0d symbols delivered and equal to the model", carrier, first, last, expected_total));
  endfunction

  task automatic expect_quiet(int first, int last, int cycles, string why);
    int counted [4];
    for (int c = first; c <= last; c++) counted[c] = symbol_total[c];
    repeat (cycles) @(negedge clk_core);
    for (int c = first; c <= last; c++) begin
      if (symbol_total[c] != counted[c])
        fail($sformatf("carrier %0d sent %0d symbols %s", c, symbol_total[c] - counted[c], why));
      else
        pass($sformatf("carrier %0d sent no symbol for %0d cycles %s", c, cycles, why));
    end
  endtask

  // ==========================================================================
  // Idle and the words in the top
  // ==========================================================================

  // A carrier that reads idle has handed every word of its last window to
  // the top, which holds up to five of them: three in the carrier's
  // long-code stage and two in the symbol arbiter. C_STATUS is read with
  // sym_ready held low from 32 cycles before the request until the response,
  // so nothing leaves the pins meanwhile, and the top is full whenever the
  // partition still holds a word. The first two words at the pins after the
  // release are then the arbiter's, and the carrier may send at most three
  // more words of the window. They must all arrive within 14 cycles with
  // sym_ready high: the two arbiter words, then each of the three behind at
  // most three words of the other carriers.
  localparam int LONG_CODE_WORDS  = 3;
  localparam int TOP_READY_CYCLES = 2 + 3 * 4;

  realtime status_release;

  task automatic read_status_held(int carrier, output logic [31:0] value);
    status_hold = 1'b1;
    repeat (32) @(negedge clk_core);
    read_register(carrier, C_STATUS, value);
    @(negedge clk_core);
    status_release = $realtime;
    status_hold    = 1'b0;
  endtask

  task automatic check_idle_window(int carrier, int window);
    longint  key;
    int      need;
    int      at_pins;
    int      arbiter_words;
    int      later_words;
    int      seen;
    int      cycles;
    int      waited;
    realtime last_at;

    key     = key_of(carrier, window);
    need    = expected_count(carrier, window);
    waited  = 0;
    while (!(got_count.exists(key) && got_count[key] >= need) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (4 * TOP_READY_CYCLES) @(negedge clk_core);

    at_pins       = 0;
    arbiter_words = 0;
    later_words   = 0;
    seen          = 0;
    last_at       = status_release;
    foreach (pin_time[i]) begin
      if (pin_time[i] <= status_release) begin
        if (pin_key[i] == key) at_pins++;
        continue;
      end
      seen++;
      if (pin_key[i] != key) continue;
      if (seen <= 2) arbiter_words++;
      else later_words++;
      last_at = pin_time[i];
    end
    note($sformatf("carrier %0d idle: %0d words of window %0d at the pins, %0d in the arbiter, %0d after them",
                   carrier, at_pins, window, arbiter_words, later_words));

    if (later_words > LONG_CODE_WORDS)
      fail($sformatf("carrier %0d reads idle with at least %0d words of window %0d still in the partition",
                     carrier, later_words - LONG_CODE_WORDS, window));
    else
      pass($sformatf("carrier %0d: every word of window %0d had left the partition when idle was read", carrier, window));

    if (at_pins + arbiter_words + later_words != need) begin
      fail($sformatf("carrier %0d: %0d of %0d words of window %0d reached the pins", carrier,
                     at_pins + arbiter_words + later_words, need, window));
      return;
    end

    // sym_ready driven at a falling edge serves the rising edge after it
    cycles = 0;
    foreach (ready_time[i]) if (ready_time[i] >= status_release && ready_time[i] < last_at) cycles++;
    if (cycles > TOP_READY_CYCLES)
      fail($sformatf("carrier %0d: the words of window %0d in the top at idle took %0d cycles with sym_ready high, more than %0d",
                     carrier, window, cycles, TOP_READY_CYCLES));
    else
      pass($sformatf("carrier %0d: the words of window %0d in the top at idle reached the pins within %0d cycles with sym_ready high",
                     carrier, window, cycles));
  endtask

  // ==========================================================================
  // Reset and host-link rules
  // ==========================================================================

  realtime host_edge;
  realtime core_release_at;
  bit      core_waiting;
  int      host_edges_since_core_reset;

  always @(posedge clk_host) begin
    host_edge = $realtime;
    if (core_waiting && !rst_core_n) host_edges_since_core_reset++;
  end

  // host_in_ready changes only at clk_host edges, except when rst_host_n clears it
  always @(host_in_ready) begin
    if (bench_started && rst_host_n === 1'b1 && $realtime != host_edge)
      fail($sformatf("host_in_ready changed to %b between clk_host edges", host_in_ready));
  end

  always @(negedge rst_core_n) begin
    if (bench_started) begin
      core_waiting                = 1'b1;
      host_edges_since_core_reset = 0;
    end
  end

  always @(posedge rst_core_n) core_release_at = $realtime;

  always @(negedge clk_host) begin
    if (bench_started) begin
      if (!rst_host_n && host_in_ready !== 1'b0)
        fail("host_in_ready is not low while rst_host_n is asserted");
      if (core_waiting) begin
        if (!rst_core_n && host_edges_since_core_reset >= 3 && host_in_ready !== 1'b0)
          fail("host_in_ready still high three clk_host cycles after rst_core_n was asserted");
        if (rst_core_n && host_in_ready === 1'b1) begin
          if ($realtime < core_release_at + 256.0 * core_period)
            fail("host_in_ready rose before the deskew initialization could have finished");
          else
            pass($sformatf("host_in_ready low from rst_core_n until %0.0f ns after its release",
                           ($realtime - core_release_at)));
          core_waiting = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_windows;

  initial begin
    wait (watchdog_windows > 0);
    #(watchdog_windows * WINDOW_CYCLES * core_period);
    $error("watchdog: test %s still running after %0.1f windows", test_name, watchdog_windows);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic read_register(input int target, input int address, output logic [31:0] value);
    bit ok;
    host.read(target, address, value, ok);
    if (!ok) fail($sformatf("read of target %0d address 0x%03x not answered", target, address));
    else if ($isunknown(value)) fail($sformatf("read of target %0d address 0x%03x returns 0x%08x", target, address, value));
  endtask

  task automatic expect_register(int target, int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(target, address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: target %0d address 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)",
                     what, target, address, value, expected, mask));
    else
      pass($sformatf("%s: target %0d address 0x%03x reads 0x%08x", what, target, address, value & mask));
  endtask

  function automatic int long_code_base(int carrier);
    return 'h010 + 16 * carrier;
  endfunction

  task automatic write_tables(int carrier, rake_carrier_model target);
    for (int p = 0; p < 128; p++) void'(host.write(carrier, SLOT_ROW + p, 32'(target.slot_row(p))));
    for (int r = 0; r < 32; r++) void'(host.write(carrier, MASK_ROW + r, 32'(target.mask_row(r))));
  endtask

  task automatic write_all_tables();
    for (int c = 0; c < 4; c++) write_tables(c, model[c]);
    host.wait_idle();
  endtask

  // Finger count: fingers at or above FINGERS ignore writes and read zero.
  task automatic probe_fingers();
    logic [31:0] value;
    bit          present [FINGER_SLOTS];
    expect_register(TOP, TOP_ID, 32'h5241_4B45, 32'hFFFF_FFFF, "identity");
    for (int f = 0; f < FINGER_SLOTS; f++) void'(host.write(0, 16 * f + F_CTRL, 32'({7'(f + 1), 3'b100})));
    fingers = 0;
    for (int f = 0; f < FINGER_SLOTS; f++) begin
      read_register(0, 16 * f + F_CTRL, value);
      present[f] = value === 32'({7'(f + 1), 3'b100});
      if (!present[f] && value !== 32'd0)
        fail($sformatf("F_CTRL of finger %0d reads 0x%08x, neither the value written nor zero", f, value));
      if (present[f] && fingers == f) fingers = f + 1;
    end
    for (int f = fingers; f < FINGER_SLOTS; f++) begin
      if (present[f]) fail($sformatf("finger %0d answers although finger %0d does not", f, fingers));
    end
    if (fingers < 5 || fingers > 12) fail($sformatf("%0d fingers per carrier, outside 5 to 12", fingers));
    else pass($sformatf("%0d fingers per carrier answer, the rest read zero", fingers));
    for (int f = 0; f < fingers; f++) void'(host.write(0, 16 * f + F_CTRL, 0));
    host.wait_idle();
    $display("FIGURE fingers_per_carrier %0d", fingers);
  endtask

  // ==========================================================================
  // Fingers
  // ==========================================================================

  // Timing registers count from the chip at which the partitions' chip
  // count last restarted (origin, in chips of the bench).
  int        origin;
  int        finger_eighths [4][FINGER_SLOTS];
  bit [10:0] finger_ctrl    [4][FINGER_SLOTS];
  bit [15:0] finger_loop    [4][FINGER_SLOTS];
  int        finger_first   [4][FINGER_SLOTS];

  typedef struct {
    int     carrier;
    int     finger;
    int     packet;
    int     busy_window;
    bit     at_boundary;
    longint boundary_tick;
    bit     to_later;
  } change_t;

  change_t changes [$];

  function automatic bit [17:0] timing_value(int eighths);
    return {3'(eighths & 7), 15'(((eighths >>> 3) - origin) & 32767)};
  endfunction

  function automatic bit [10:0] control_value(bit loop_on, int aux_code, bit aux_pilot, int antenna, bit enable);
    return {loop_on, 7'(aux_code), aux_pilot, 1'(antenna), enable};
  endfunction

  function automatic bit [15:0] loop_value(int ke, int kd, int threshold, int es);
    return {4'(es), 4'(threshold), 4'(kd), 4'(ke)};
  endfunction

  function automatic longint delay_ticks(int carrier, int eighths);
    return longint'(eighths >>> 3) * CHIP_TICKS + carrier_cycle[carrier][eighths & 7];
  endfunction

  // First window of a change taking effect at change_tick, by the rule of
  // 18 chips, or 132 where the window has the parity of one still processed
  function automatic int first_window_at(int carrier, longint change_tick, int eighths, int busy_window);
    longint offset;
    longint start;
    int     window;
    int     need;
    offset = delay_ticks(carrier, eighths);
    window = int'(floor_div(change_tick - offset, WINDOW_TICKS)) + 1;
    forever begin
      start = longint'(window) * WINDOW_TICKS + offset;
      need  = (busy_window != NONE && ((window - busy_window) & 1) == 0) ? 132 : 18;
      if (start - change_tick >= need * CHIP_TICKS) return window;
      window++;
    end
  endfunction

  task automatic prepare_finger(int carrier, int finger, int eighths, bit [15:0] loop);
    finger_eighths[carrier][finger] = eighths;
    finger_loop[carrier][finger]    = loop;
    void'(host.write(carrier, 16 * finger + F_LOOP, 32'(loop)));
    void'(host.write(carrier, 16 * finger + F_TIMING, 32'(timing_value(eighths))));
  endtask

  task automatic enable_finger(int carrier, int finger, bit [10:0] ctrl, bit to_later = 1'b0);
    change_t change;
    finger_ctrl[carrier][finger] = ctrl;
    change.carrier       = carrier;
    change.finger        = finger;
    change.packet        = host.write(carrier, 16 * finger + F_CTRL, 32'(ctrl));
    change.busy_window   = NONE;
    change.at_boundary   = 1'b0;
    change.boundary_tick = 0;
    change.to_later      = to_later;
    changes.push_back(change);
  endtask

  // New timing for a receiving finger: it takes effect at the next boundary,
  // after which the window just received is still processed.
  task automatic retime_finger(int carrier, int finger, int eighths);
    change_t change;
    longint  old_offset;
    int      last_window;
    old_offset  = delay_ticks(carrier, finger_eighths[carrier][finger]);
    last_window = int'(floor_div(tick + 24 - old_offset, WINDOW_TICKS));
    change.carrier       = carrier;
    change.finger        = finger;
    change.packet        = host.write(carrier, 16 * finger + F_TIMING, 32'(timing_value(eighths)));
    change.busy_window   = last_window;
    change.at_boundary   = 1'b1;
    change.boundary_tick = longint'(last_window + 1) * WINDOW_TICKS + old_offset;
    change.to_later      = 1'b0;
    changes.push_back(change);
    model[carrier].disable_finger(finger, last_window);
    note($sformatf("carrier %0d finger %0d moves from %0d to %0d eighths after window %0d",
                   carrier, finger, finger_eighths[carrier][finger], eighths, last_window));
    finger_eighths[carrier][finger] = eighths;
  endtask

  // Disable at the next boundary; returns the last window received
  task automatic disable_finger(int carrier, int finger, output int last_window);
    longint offset;
    offset      = delay_ticks(carrier, finger_eighths[carrier][finger]);
    last_window = int'(floor_div(tick + 24 - offset, WINDOW_TICKS));
    finger_ctrl[carrier][finger][0] = 1'b0;
    void'(host.write(carrier, 16 * finger + F_CTRL, 32'(finger_ctrl[carrier][finger])));
    model[carrier].disable_finger(finger, last_window);
  endtask

  // Reads F_STATE of every pending change, checks the first window against
  // the rule, and hands the finger to the model.
  task automatic settle_fingers();
    change_t           change;
    logic [31:0]       state;
    longint            change_tick;
    int                early;
    int                late;
    int                first;
    rake_carrier_model target;
    while (changes.size() > 0) begin
      change = changes.pop_front();
      host.wait_sent(change.packet);
      change_tick = change.at_boundary ? change.boundary_tick : host.done_tick[change.packet];
      if (change.at_boundary) begin
        while (tick < change.boundary_tick + 2 * CHIP_TICKS) @(negedge clk_smp);
      end
      early = first_window_at(change.carrier, change_tick, finger_eighths[change.carrier][change.finger], change.busy_window);
      late  = first_window_at(change.carrier, change_tick + CHIP_TICKS / 2, finger_eighths[change.carrier][change.finger], change.busy_window);
      read_register(change.carrier, 16 * change.finger + F_STATE, state);
      first = full_window(early, state[11:4], 8);
      if (!state[3]) begin
        fail($sformatf("carrier %0d finger %0d: F_STATE 0x%08x does not show a first window", change.carrier, change.finger, state));
        first = early;
      end else if (first != early && first != late) begin
        fail($sformatf("carrier %0d finger %0d: first window %0d, expected %0d", change.carrier, change.finger, first, early));
        first = early;
      end else if (early != late) begin
        note($sformatf("carrier %0d finger %0d: first window %0d (change near the threshold, %0d or %0d allowed)",
                       change.carrier, change.finger, first, early, late));
      end else begin
        pass($sformatf("carrier %0d finger %0d: first window %0d", change.carrier, change.finger, first));
      end
      finger_first[change.carrier][change.finger] = first;
      target = change.to_later ? later[change.carrier] : model[change.carrier];
      target.set_time_origin(origin);
      target.set_finger(change.finger, finger_ctrl[change.carrier][change.finger],
                        timing_value(finger_eighths[change.carrier][change.finger]),
                        finger_loop[change.carrier][change.finger], first);
    end
  endtask

  function automatic bit [15:0] default_loop();
    return loop_value(1, 2, 4, 8);
  endfunction

  // Finger f takes path f modulo the number of paths, on that path's antenna.
  task automatic prepare_standard(int carrier, int count);
    int path;
    for (int f = 0; f < count; f++) begin
      path = f % path_eighths[carrier].size();
      prepare_finger(carrier, f, path_eighths[carrier][path], default_loop());
    end
  endtask

  task automatic enable_standard(int carrier, int count);
    int path;
    for (int f = 0; f < count; f++) begin
      path = f % path_eighths[carrier].size();
      enable_finger(carrier, f, control_value(1'b0, 0, 1'b0, path_antenna[carrier][path], 1'b1));
    end
  endtask

  function automatic int first_of_carrier(int carrier, int count);
    int first;
    first = OPEN;
    for (int f = 0; f < count; f++) if (finger_first[carrier][f] < first) first = finger_first[carrier][f];
    return first;
  endfunction

  // ==========================================================================
  // Long code
  // ==========================================================================

  logic [31:0] long_code_ctrl [4];

  // The generator is loaded with the state of PN window load_window at bench
  // chip load_chip. A window before the first one with symbols is loaded, so
  // every descrambled window comes from a stepped and saved state.
  task automatic program_long_code(int carrier, int load_window, int load_chip, rake_carrier_model target);
    longint unsigned state;
    int              reference;
    int              base;
    state     = target.long_code_state(load_window);
    reference = (load_chip - origin - 128 * load_window) & 32767;
    base      = long_code_base(carrier);
    void'(host.write(TOP, base + LC_MASK_LO, long_code_mask[carrier][31:0]));
    void'(host.write(TOP, base + LC_MASK_HI, 32'(long_code_mask[carrier][41:32])));
    void'(host.write(TOP, base + LC_STATE_LO, state[31:0]));
    void'(host.write(TOP, base + LC_STATE_HI, 32'(state[41:32])));
    long_code_ctrl[carrier] = {1'b1, 8'h00, 8'(load_window), 15'(reference)};
    void'(host.write(TOP, base + LC_CTRL, long_code_ctrl[carrier]));
  endtask

  task automatic arm_long_codes(int count);
    for (int c = 0; c < 4; c++) program_long_code(c, first_of_carrier(c, count) - 1, tb_chip + 4, model[c]);
    host.wait_idle();
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================

  function automatic int windows_delivered(int carrier);
    int count;
    count = 0;
    foreach (got_count[key]) if ((key & 3) == carrier) count++;
    return count;
  endfunction

  // Drained and sent counts against the windows seen, no overrun, no drop
  task automatic check_counts(int carrier, int drained_base, int sent_base, int count, int late_finger = -1, int missing = 0);
    logic [31:0] value;
    int          seen;
    seen = windows_delivered(carrier);
    read_register(carrier, C_COUNTS, value);
    if (value[31:16] != 0) fail($sformatf("carrier %0d: %0d overruns", carrier, value[31:16]));
    else if (value[15:0] != 16'(drained_base + seen))
      fail($sformatf("carrier %0d: C_COUNTS shows %0d windows drained, %0d delivered", carrier, value[15:0] - drained_base, seen));
    else pass($sformatf("carrier %0d: %0d windows drained, no overrun", carrier, seen));
    read_register(TOP, long_code_base(carrier) + LC_STATUS, value);
    if (value[15:8] != 8'(missing))
      fail($sformatf("carrier %0d: %0d windows sent without their long-code bits, expected %0d", carrier, value[15:8], missing));
    else if (value[31:16] != 16'(sent_base + seen))
      fail($sformatf("carrier %0d: LC_STATUS shows %0d windows sent, %0d delivered", carrier, value[31:16] - sent_base, seen));
    else pass($sformatf("carrier %0d: %0d windows sent, %0d of them without their long-code bits", carrier, seen, missing));
    for (int f = 0; f < count; f++) begin
      if (f == late_finger) continue;
      read_register(carrier, 16 * f + F_COUNTS, value);
      if (value[31:16] != 0) fail($sformatf("carrier %0d finger %0d: %0d dumps dropped", carrier, f, value[31:16]));
    end
  endtask

  // F_POSITION, F_ESTIMATE, F_ENERGY and lock against the model, read in
  // the middle of a window so that no update is near
  task automatic check_finger_state(int carrier, int finger);
    logic [31:0] value;
    int          window;
    int          delay;
    int          energy;
    bit          lock;
    int          estimate_i;
    int          estimate_q;
    bit          skipped;
    window = int'(floor_div(tick - delay_ticks(carrier, finger_eighths[carrier][finger]), WINDOW_TICKS)) - 1;
    if (!model_for(carrier, window).finger_state(finger, window, delay, energy, lock, estimate_i, estimate_q, skipped)) begin
      note($sformatf("carrier %0d finger %0d has no model state for window %0d", carrier, finger, window));
      return;
    end
    expect_register(carrier, 16 * finger + F_POSITION, 32'({3'(delay & 7), 15'(delay >>> 3)}), 32'h3FFFF,
                    $sformatf("carrier %0d finger %0d position after window %0d", carrier, finger, window));
    expect_register(carrier, 16 * finger + F_ESTIMATE, {8'h00, 8'(window), 8'(estimate_q), 8'(estimate_i)}, 32'hFF_FFFF,
                    $sformatf("carrier %0d finger %0d estimate of window %0d", carrier, finger, window));
    expect_register(carrier, 16 * finger + F_ENERGY, 32'(energy & 20'hFFFFF), 32'hFFFFF,
                    $sformatf("carrier %0d finger %0d pilot energy after window %0d", carrier, finger, window));
    expect_register(carrier, 16 * finger + F_STATE, 32'({lock, 1'b0}), 32'h2,
                    $sformatf("carrier %0d finger %0d lock after window %0d", carrier, finger, window));
  endtask

  // Every finger register against the model. Each finger is read between
  // chips 8 and 112 of its own window, away from the loop and estimate
  // updates at the boundary, and while it processes the window before.
  task automatic check_finger_registers(int carrier, int finger);
    longint into;
    int     window;
    int     delay;
    int     energy;
    bit     lock;
    int     estimate_i;
    int     estimate_q;
    bit     skipped;
    string  what;
    do begin
      into   = tick - delay_ticks(carrier, finger_eighths[carrier][finger]);
      window = int'(floor_div(into, WINDOW_TICKS));
      into   = into - longint'(window) * WINDOW_TICKS;
      if (into < 8 * CHIP_TICKS || into > 112 * CHIP_TICKS) @(negedge clk_smp);
    end while (into < 8 * CHIP_TICKS || into > 112 * CHIP_TICKS);
    window--;
    what = $sformatf("carrier %0d finger %0d after window %0d", carrier, finger, window);
    if (!model_for(carrier, window).finger_state(finger, window, delay, energy, lock, estimate_i, estimate_q, skipped)) begin
      fail($sformatf("%s: the model has no state", what));
      return;
    end
    expect_register(carrier, 16 * finger + F_POSITION, 32'({3'(delay & 7), 15'(delay >>> 3)}), 32'h3FFFF,
                    {what, ", position"});
    expect_register(carrier, 16 * finger + F_ESTIMATE, {8'h00, 8'(window), 8'(estimate_q), 8'(estimate_i)},
                    32'hFF_FFFF, {what, ", estimate and its window"});
    expect_register(carrier, 16 * finger + F_ENERGY, 32'(energy & 20'hFFFFF), 32'hFFFFF, {what, ", pilot energy"});
    expect_register(carrier, 16 * finger + F_STATE,
                    32'({8'(window), 1'b1, 8'(finger_first[carrier][finger]), 1'b1, 1'b0, lock, 1'b1}),
                    32'h1F_FFFF, {what, ", state and lock"});
  endtask

  // Skipped passes counted so far against the model's skipped windows
  task automatic check_skips(int carrier, int finger, int last_window, int expected_skips);
    logic [31:0] value;
    int          delay;
    int          energy;
    bit          lock;
    int          estimate_i;
    int          estimate_q;
    bit          skipped;
    int          modelled;
    modelled = 0;
    for (int w = finger_first[carrier][finger]; w <= last_window; w++) begin
      if (model_for(carrier, w).finger_state(finger, w, delay, energy, lock, estimate_i, estimate_q, skipped) && skipped)
        modelled++;
    end
    if (expected_skips >= 0 && modelled != expected_skips)
      fail($sformatf("carrier %0d finger %0d: the model skips %0d passes, the case needs %0d", carrier, finger, modelled, expected_skips));
    expect_register(carrier, 16 * finger + F_COUNTS, 32'(modelled), 32'hFFFF,
                    $sformatf("carrier %0d finger %0d skipped passes up to window %0d", carrier, finger, last_window));
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  task automatic reset_all();
    longint released;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_host_n = 1'b0;
    repeat (8) @(posedge clk_host);
    rst_host_n = 1'b1;
    rst_smp_n  = 1'b1;
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    bench_started = 1'b1;
    $asserton;
    core_waiting  = 1'b1;
    released      = core_cycle;
    while (host_in_ready !== 1'b1 && core_cycle < released + 4000) @(negedge clk_host);
    if (host_in_ready !== 1'b1) fail("host_in_ready never rose after reset");
  endtask

  // Tables, stream, fingers and long code for every carrier, from chip 0
  task automatic start_carriers(int count);
    write_all_tables();
    for (int c = 0; c < 4; c++) prepare_standard(c, count);
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) enable_standard(c, count);
    settle_fingers();
    arm_long_codes(count);
  endtask

  task automatic wait_windows(int first, int last);
    for (int w = first; w <= last; w++) begin
      for (int c = 0; c < 4; c++) wait_complete(c, w + window_shift[c]);
    end
    repeat (600) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    real    rate;
    longint products;
    longint cycles;
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(120);
      channels_full(model[c], 9);
      model[c].set_noise(6);
      standard_paths(c, 8 * (24 + 2 * c) + c, 2);
    end
    start_carriers(fingers);
    wait_windows(0, 0);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 0);
    for (int c = 0; c < 4; c++) check_counts(c, 0, 0, fingers);
    for (int c = 0; c < 4; c++) check_finger_state(c, 0);
    expect_register(TOP, long_code_base(0) + LC_CTRL, 32'h0, 32'h8000_0000, "long code loaded, arm clear");

    // throughput over window 0, from its first symbol to the first of window 1
    rate = 0.0;
    for (int c = 0; c < 4; c++) wait_first_symbol(c, 1);
    for (int c = 0; c < 4; c++) begin
      products = window_products[key_of(c, 0)];
      cycles   = first_cycle[key_of(c, 1)] - first_cycle[key_of(c, 0)];
      note($sformatf("carrier %0d: %0d products in %0d cycles", c, products, cycles));
      if (cycles > 0) rate += real'(products) / real'(cycles);
    end
    $display("FIGURE products_per_cycle %0.3f", rate);
    if (rate < 3.98 * 4 * fingers)
      fail($sformatf("%0.3f products per cycle, below 3.98 per finger of %0d carriers of %0d fingers", rate, 4, fingers));
    else
      pass($sformatf("%0.3f products per cycle, %0.3f per finger", rate, rate / (4 * fingers)));
  endtask

  // ==========================================================================
  // Test: lengths, masks, long code, phase step and saturation
  // ==========================================================================

  task automatic test_lengths();
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_noise(c == 2 ? 0 : 5);
    end

    // lengths 4 to 128 on all mask sets, mixed flags and all flags
    model[0].set_pilot(110);
    channels_mixed(model[0], 40, 50, 0);
    standard_paths(0, 8 * 25 + 3, 2);
    model[3].set_pilot(110);
    channels_mixed(model[3], 40, 100, 0);
    standard_paths(3, 8 * 31 + 6, 2);

    // phase step of a quarter turn from window 1 on
    model[1].set_pilot(110);
    channels_mixed(model[1], 40, 50, 0);
    model[1].set_phase_step(1, 1);
    standard_paths(1, 8 * 27 + 5, 2);

    // full-scale input, chips at plus and minus 127 on a matching channel
    model[2].set_aux_pilot(5, 300);
    model[2].set_saturate(1'b1);
    model[2].add_channel(0, 5, 6, 1'b1, 0);
    model[2].add_channel(1, 3, 6, 1'b0, 0);
    model[2].add_channel(2, 1, 3, 1'b1, 0);
    model[2].add_channel(3, 2, 1, 1'b0, 0);
    add_path(2, 8 * 29 + 2, 0, 100, 0);

    // sym_ready low 9,000 cycles of every window, within the allowance
    ready_burst_low = 9000;

    write_all_tables();
    for (int c = 0; c < 4; c++) begin
      if (c == 2) begin
        for (int f = 0; f < 2; f++) prepare_finger(2, f, path_eighths[2][0], loop_value(0, 2, 4, 12));
      end else begin
        for (int f = 0; f < fingers; f++)
          prepare_finger(c, f, path_eighths[c][f % path_eighths[c].size()], (c == 1) ? loop_value(0, 2, 4, 8) : default_loop());
      end
    end
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) begin
      if (c == 2) begin
        for (int f = 0; f < 2; f++) enable_finger(2, f, control_value(1'b0, 5, 1'b1, 0, 1'b1));
      end else begin
        enable_standard(c, fingers);
      end
    end
    settle_fingers();
    arm_long_codes(fingers);
    wait_windows(0, 1);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 1);
    for (int c = 0; c < 4; c++) check_counts(c, 0, 0, (c == 2) ? 2 : fingers);
  endtask

  // ==========================================================================
  // Tests: each reset alone in mid-traffic
  // ==========================================================================

  task automatic standard_mixed_carriers();
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(110);
      channels_mixed(model[c], 40, 60, 0);
      model[c].set_noise(5);
      standard_paths(c, 8 * (24 + c) + 2 * c, 2);
    end
  endtask

  // Registers that a stream of writes may touch in mid-traffic: the load
  // state of each long code, used only when a load is armed
  function automatic int stream_address(int index);
    return long_code_base(index % 4) + ((index / 4) % 2 == 0 ? LC_STATE_LO : LC_STATE_HI);
  endfunction

  function automatic logic [31:0] stream_mask(int index);
    return ((index / 4) % 2 == 0) ? 32'hFFFF_FFFF : 32'h3FF;
  endfunction

  // Reads back every register of the stream; allowed[i] tells which packets
  // may have taken effect and which must have
  task automatic check_stream(int packets[$], logic [31:0] values[$], int registers, logic [31:0] reset_value[8],
                              bit must[$], bit may[$], string what);
    logic [31:0] value;
    logic [31:0] final_value;
    logic [31:0] maybe_value;
    bit          has_maybe;
    for (int r = 0; r < registers; r++) begin
      final_value = reset_value[r];
      has_maybe   = 1'b0;
      maybe_value = 'x;
      foreach (packets[i]) begin
        if (i % registers != r) continue;
        if (must[i]) begin
          final_value = values[i];
          has_maybe   = 1'b0;
        end else if (may[i]) begin
          maybe_value = values[i];
          has_maybe   = 1'b1;
        end
      end
      read_register(TOP, stream_address(r), value);
      value &= stream_mask(r);
      if (value === (final_value & stream_mask(r)) || (has_maybe && value === (maybe_value & stream_mask(r))))
        pass($sformatf("%s: register 0x%03x holds 0x%08x", what, stream_address(r), value));
      else
        fail($sformatf("%s: register 0x%03x holds 0x%08x, expected 0x%08x", what, stream_address(r), value,
                       final_value & stream_mask(r)));
    end
  endtask

  // With host_first, rst_host_n is tested first, alone, before window 0 is
  // read out.
  task automatic test_reset_core(bit host_first);
    int          packets [$];
    logic [31:0] values  [$];
    bit          must    [$];
    bit          may     [$];
    logic [31:0] zeros   [8];
    realtime     reset_at;
    realtime     release_at;
    int          first;

    standard_mixed_carriers();
    start_carriers(fingers);
    if (host_first) host_reset_checks();
    for (int c = 0; c < 4; c++) wait_complete(c, 0);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 0);
    if (host_first) begin
      repeat (600) @(negedge clk_core);
      for (int c = 0; c < 4; c++) check_counts(c, 0, 0, fingers);
    end

    // a stream of writes that rst_core_n cuts, asserted 2 ns before a clk_host edge
    for (int i = 0; i < 24; i++) begin
      values.push_back($urandom);
      packets.push_back(host.write(TOP, stream_address(i % 8), values[i]));
    end
    host.wait_sent(packets[7]);
    while (!(host.busy && host.sent_words == 1)) @(negedge clk_host);
    #3.0;
    rst_core_n = 1'b0;
    reset_at   = $realtime;
    note("rst_core_n asserted in the middle of a write packet");
    for (int c = 0; c < 4; c++) allow_high[c] = -OPEN;

    // release after the phase-0 samples of the chip, so that the next chip restarts the count
    repeat (40) @(negedge clk_core);
    @(posedge clk_smp);
    while (tb_cycle != 5) @(posedge clk_smp);
    #1.0;
    rst_core_n = 1'b1;
    release_at = $realtime;
    origin     = tb_chip + 1;
    note($sformatf("rst_core_n released, chip count restarts at bench chip %0d", origin));

    host.wait_idle();
    foreach (packets[i]) begin
      must.push_back(!host.cut[packets[i]] && host.done_time[packets[i]] > release_at);
      may.push_back(1'b0);
      if (host.done_time[packets[i]] > reset_at && host.done_time[packets[i]] < release_at)
        note($sformatf("packet %0d was completed while the core was in reset, so it is dropped", i));
    end
    foreach (zeros[r]) zeros[r] = '0;
    check_stream(packets, values, 8, zeros, must, may, "after rst_core_n");

    // everything else back at its reset value
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++) begin
        expect_register(c, 16 * f + F_CTRL, 0, 32'h7FF, "finger disabled by rst_core_n");
        expect_register(c, 16 * f + F_TIMING, 0, 32'h3FFFF, "finger timing cleared by rst_core_n");
      end
      expect_register(c, C_STATUS, 32'h1, 32'hF, "carrier idle after rst_core_n");
      expect_register(c, C_COUNTS, 0, 32'hFFFF_FFFF, "carrier counts cleared by rst_core_n");
      expect_register(TOP, long_code_base(c) + LC_CTRL, 0, 32'hFFFF_FFFF, "long-code control cleared by rst_core_n");
      expect_register(TOP, long_code_base(c) + LC_MASK_LO, 0, 32'hFFFF_FFFF, "long-code mask cleared by rst_core_n");
    end

    // traffic again from the restarted chip count
    write_all_tables();
    for (int c = 0; c < 4; c++) prepare_standard(c, fingers);
    for (int c = 0; c < 4; c++) enable_standard(c, fingers);
    settle_fingers();
    arm_long_codes(fingers);
    for (int c = 0; c < 4; c++) begin
      first         = first_of_carrier(c, fingers);
      allow_low[c]  = first;
      allow_high[c] = OPEN;
      window_ref[c] = first;
    end
    for (int c = 0; c < 4; c++) wait_complete(c, allow_low[c]);
    repeat (600) @(negedge clk_core);
    for (int c = 0; c < 4; c++) check_windows(c, allow_low[c], allow_low[c]);
    for (int c = 0; c < 4; c++) check_counts(c, -windows_delivered(c) + 1, -windows_delivered(c) + 1, fingers);
  endtask

  task automatic test_reset_smp();
    int          packets [$];
    logic [31:0] values  [$];
    bit          must    [$];
    bit          may     [$];
    logic [31:0] zeros   [8];
    int          last_received [4];
    int          window;
    int          first;
    int          flush_chip;
    logic [31:0] value;
    int          sent_before    [4];
    int          missing_before [4];
    int          load_chip      [4];
    int          saved_last;
    bit          stale_hit;

    standard_mixed_carriers();
    write_all_tables();
    for (int c = 0; c < 4; c++) prepare_standard(c, fingers);
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) enable_standard(c, fingers);
    settle_fingers();

    // The long codes load the state of window 2 about 20 chips into the
    // stream, so that their saves run ahead of the fingers and windows 2 and
    // 3 are saved before the flush. Windows 0 and 1 have no saved state.
    for (int c = 0; c < 4; c++) begin
      load_chip[c] = tb_chip + 20;
      program_long_code(c, 2, load_chip[c], model[c]);
      plain_window[key_of(c, 0)] = 1'b1;
      plain_window[key_of(c, 1)] = 1'b1;
    end
    host.wait_idle();

    // flush in the middle of window 1 for every finger
    wait_chip(128 + 80);
    for (int c = 0; c < 4; c++) begin
      last_received[c] = OPEN;
      for (int f = 0; f < fingers; f++) begin
        window = int'(floor_div(tick - delay_ticks(c, finger_eighths[c][f]), WINDOW_TICKS)) - 1;
        if (window < last_received[c]) last_received[c] = window;
      end
    end

    // writes across the sample reset all take effect
    for (int i = 0; i < 8; i++) begin
      values.push_back($urandom);
      packets.push_back(host.write(TOP, stream_address(i), values[i]));
    end
    host.wait_sent(packets[2]);

    // assert in the middle of a chip, so that the restart 130 chips after
    // the flush falls far from every phase-0 sample
    wait_chip(tb_chip + 1);
    while (tb_cycle != CHIP_TICKS / 2) @(negedge clk_smp);
    flush_chip = tb_chip;
    rst_smp_n  = 1'b0;
    note($sformatf("rst_smp_n asserted at bench chip %0d", tb_chip));
    for (int c = 0; c < 4; c++) begin
      allow_high[c] = last_received[c];
      for (int f = 0; f < fingers; f++) model[c].disable_finger(f, last_received[c]);
    end
    repeat (3 * 32) @(negedge clk_smp);
    smp_release_request = 1'b1;
    while (smp_release_request) @(negedge clk_smp);
    origin = flush_chip + 131;
    note($sformatf("rst_smp_n released at bench chip %0d, chip count restarts at bench chip %0d", smp_release_chip, origin));

    // windows already received are still processed and read out
    for (int c = 0; c < 4; c++) wait_complete(c, last_received[c]);
    for (int c = 0; c < 4; c++) check_windows(c, 0, last_received[c]);
    host.wait_idle();
    foreach (packets[i]) begin
      must.push_back(1'b1);
      may.push_back(1'b0);
    end
    foreach (zeros[r]) zeros[r] = '0;
    check_stream(packets, values, 8, zeros, must, may, "across rst_smp_n");

    // no symbol until a finger is programmed again
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++)
        expect_register(c, 16 * f + F_STATE, 32'h4, 32'h5, $sformatf("carrier %0d finger %0d stopped, samples lost", c, f));
    end
    expect_register(TOP, TOP_STATUS, 32'hF, 32'hF, "every carrier marked in TOP_STATUS");
    void'(host.write(TOP, TOP_STATUS, 0));
    expect_register(TOP, TOP_STATUS, 32'h0, 32'hF, "TOP_STATUS cleared by a write");
    expect_quiet(0, 3, 3000, "after the flush with no finger running");

    // traffic again from the restarted chip count
    wait_chip(origin + 2);
    for (int c = 0; c < 4; c++) prepare_standard(c, fingers);
    for (int c = 0; c < 4; c++) enable_standard(c, fingers);
    settle_fingers();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++)
        expect_register(c, 16 * f + F_STATE, 32'h0, 32'h4, $sformatf("carrier %0d finger %0d samples-lost flag cleared", c, f));
    end

    // The long codes are armed again with a load after the first two
    // windows of the new count, which therefore have no saved state. One
    // of them has the index of a window saved before the flush, whose
    // state must not descramble it.
    for (int c = 0; c < 4; c++) begin
      read_register(TOP, long_code_base(c) + LC_STATUS, value);
      sent_before[c]    = value[31:16];
      missing_before[c] = value[15:8];
      first             = first_of_carrier(c, fingers);
      allow_low[c]      = first;
      allow_high[c]     = OPEN;
      window_ref[c]     = first;
      plain_window[key_of(c, first)]     = 1'b1;
      plain_window[key_of(c, first + 1)] = 1'b1;
      saved_last = 2 + (flush_chip - load_chip[c]) / 128;
      stale_hit  = (first >= 2 && first <= saved_last) || (first + 1 >= 2 && first + 1 <= saved_last);
      if (!stale_hit)
        fail($sformatf("carrier %0d: windows %0d and %0d were never saved before the flush (2 to %0d), the case needs one of them",
                       c, first, first + 1, saved_last));
      else
        note($sformatf("carrier %0d: windows %0d and %0d of the new count go out before the long-code load, windows 2 to %0d were saved before the flush",
                       c, first, first + 1, saved_last));
      program_long_code(c, first + 4, origin + 128 * (first + 3) + 80, model[c]);
    end
    host.wait_idle();
    for (int c = 0; c < 4; c++) wait_complete(c, allow_low[c] + 1);
    repeat (600) @(negedge clk_core);
    for (int c = 0; c < 4; c++) begin
      check_windows(c, allow_low[c], allow_low[c] + 1);
      expect_register(TOP, long_code_base(c) + LC_CTRL, 32'h8000_0000, 32'h8000_0000,
                      $sformatf("carrier %0d long code still armed after two windows of the new count", c));
      expect_register(TOP, long_code_base(c) + LC_STATUS, {16'(sent_before[c] + 2), 8'(missing_before[c] + 2), 8'h00},
                      32'hFFFF_FF00, $sformatf("carrier %0d two windows of the new count sent without long-code bits", c));
      read_register(c, C_COUNTS, value);
      if (value[31:16] != 0) fail($sformatf("carrier %0d: %0d overruns", c, value[31:16]));
    end
  endtask

  // Reserved targets and unmapped addresses read zero, and writes to them
  // change nothing. Responses are held off half of the time meanwhile.
  task automatic check_unmapped();
    int holes [4];
    holes = '{'h005, 'h103, 'h280, 'h320};
    host.out_ready_percent = 50;

    void'(host.write(5, long_code_base(0) + LC_MASK_LO, 32'hFFFF_FFFF));
    void'(host.write(7, long_code_base(0) + LC_MASK_HI, 32'hFFFF_FFFF));
    void'(host.write(TOP, 'h002, 32'hFFFF_FFFF));
    void'(host.write(TOP, long_code_base(0) + 'h6, 32'hFFFF_FFFF));
    foreach (holes[i]) void'(host.write(0, holes[i], 32'hFFFF_FFFF));

    for (int target = 5; target < 8; target++)
      expect_register(target, long_code_base(0) + LC_MASK_LO, 0, 32'hFFFF_FFFF, "reserved target");
    expect_register(TOP, 'h002, 0, 32'hFFFF_FFFF, "unmapped top address");
    expect_register(TOP, long_code_base(0) + 'h6, 0, 32'hFFFF_FFFF, "unmapped long-code address");
    foreach (holes[i]) expect_register(0, holes[i], 0, 32'hFFFF_FFFF, "unmapped carrier address");

    expect_register(TOP, long_code_base(0) + LC_MASK_LO, long_code_mask[0][31:0], 32'hFFFF_FFFF,
                    "long-code mask after writes to unmapped addresses");
    expect_register(TOP, long_code_base(0) + LC_MASK_HI, 32'(long_code_mask[0][41:32]), 32'h3FF,
                    "long-code mask after writes to unmapped addresses");
    expect_register(0, C_STATUS, 32'h0, 32'h2, "no table write refused after writes to unmapped addresses");
    expect_register(0, SLOT_ROW, 32'(model[0].slot_row(0)), 32'hFFFF, "slot row 0 after writes to unmapped addresses");
    expect_register(0, MASK_ROW, 32'(model[0].mask_row(0)), 32'hFF_FFFF, "mask row 0 after writes to unmapped addresses");
    expect_register(TOP, long_code_base(0) + LC_CTRL, long_code_ctrl[0], 32'h7F_FFFF,
                    "long-code control after writes to unmapped addresses");
    expect_register(0, F_CTRL, 32'(finger_ctrl[0][0]), 32'h7FF, "finger 0 control after writes to unmapped addresses");
    expect_register(0, F_TIMING, 32'(timing_value(finger_eighths[0][0])), 32'h3FFFF,
                    "finger 0 timing after writes to unmapped addresses");
    expect_register(0, F_LOOP, 32'(finger_loop[0][0]), 32'hFFFF, "finger 0 loop settings after writes to unmapped addresses");
    host.out_ready_percent = 100;
  endtask

  // rst_host_n in mid-traffic at chip 200, before window 0 is read out
  task automatic host_reset_checks();
    int          packets [$];
    logic [31:0] values  [$];
    bit          must    [$];
    bit          may     [$];
    logic [31:0] zeros   [8];
    int          cut_packet;
    int          cut_read;
    int          after_write;
    logic [31:0] after_value;
    realtime     released_at;
    string       skew_tree;
    int          skew_edges;

    wait_chip(200);

    // completed writes, then a read and a write that the reset cuts
    for (int i = 0; i < 8; i++) begin
      values.push_back($urandom);
      packets.push_back(host.write(TOP, stream_address(i), values[i]));
    end
    host.wait_idle();
    repeat (40) @(negedge clk_host);
    cut_read   = host.post_read(TOP, TOP_ID);
    cut_packet = host.write(TOP, stream_address(0), ~values[0]);
    while (!(host.busy && host.current.id == cut_packet && host.sent_words == 2)) @(negedge clk_host);
    #2.0;
    rst_host_n = 1'b0;
    note("rst_host_n asserted after two words of a write packet, with a read in flight");

    // the next packet waits at the port from the first cycle after release
    after_value = $urandom;
    after_write = host.write(TOP, stream_address(1), after_value);
    repeat (6) @(negedge clk_host);
    #1.0;
    rst_host_n  = 1'b1;
    released_at = $realtime;
    host.wait_sent(after_write);
    if (host.done_time[after_write] - released_at > 100.0)
      fail($sformatf("host_in_ready took %0.0f ns to rise after rst_host_n", host.done_time[after_write] - released_at));
    else
      pass("packet offered in the first cycle after rst_host_n is taken");

    values[1] = after_value;
    foreach (packets[i]) begin
      must.push_back(1'b1);
      may.push_back(1'b0);
    end
    foreach (zeros[r]) zeros[r] = '0;
    check_stream(packets, values, 8, zeros, must, may, "after rst_host_n");
    if (!host.cut[cut_read] && !host.answered[cut_read]) fail("the read cut by rst_host_n is still outstanding");
    check_unmapped();
    check_stream(packets, values, 8, zeros, must, may, "after writes to unmapped addresses");
`ifdef RAKE_TB_RESET_SKEW
    // +skew_tree and +skew_edges pick one case, since a case that fails
    // leaves finger 0 of carrier 0 stopped for those after it
    if (!$value$plusargs("skew_tree=%s", skew_tree)) skew_tree = "both";
    if (!$value$plusargs("skew_edges=%d", skew_edges)) skew_edges = -2;
    for (int host_tree_first = 1; host_tree_first >= 0; host_tree_first--) begin
      for (int edges = -1; edges < 5; edges++) begin
        if ((skew_tree == "both" || (skew_tree == "host") == host_tree_first) && (skew_edges == -2 || skew_edges == edges))
          skewed_host_reset_case(host_tree_first, edges);
      end
    end
`endif
  endtask

`ifdef RAKE_TB_RESET_SKEW
  // ==========================================================================
  // Skew between the two reset trees of the host-link crossing
  // ==========================================================================

  // rst_host_n reaches the packet FIFO through two reset trees, one timed
  // on clk_host (write side) and one on clk_core (read side and bridge),
  // which fall together in a simulation without delays. Here one tree's
  // net is forced low, and rst_host_n follows after one clk_core edge.
  // This reaches inside the design, so sign-off's bench, which must stay at
  // the ports, leaves it out.
  task automatic skewed_host_reset(bit host_tree_first);
    int waited;
    host.out_reset_seen = 1'b1;
    if (host_tree_first) force dut.link_host_reset_n = 1'b0;
    else force dut.link_core_reset_n = 1'b0;
    @(negedge clk_core);
    rst_host_n = 1'b0;
    #1.0;
    if (host_tree_first) release dut.link_host_reset_n;
    else release dut.link_core_reset_n;
    repeat (6) @(negedge clk_host);
    #1.0;
    rst_host_n = 1'b1;
    waited     = 0;
    while (host_in_ready !== 1'b1 && waited < 100) begin
      @(negedge clk_host);
      waited++;
    end
  endtask

  // A write waits in the packet FIFO behind a read that the bridge cannot
  // take, since the response FIFO is full (edges < 0), or the first tree
  // falls at falling clk_core edge edges + 1 after the clk_host edge that
  // takes the write's last word, so that one of the cases meets the bridge
  // taking it. A waiting write is dropped, one being taken may complete,
  // and no other register may change.
  task automatic skewed_host_reset_case(bit host_tree_first, int edges);
    int          packets [$];
    logic [31:0] values  [$];
    bit          must    [$];
    bit          may     [$];
    logic [31:0] zeros   [8];
    int          last;
    string       what;

    what = $sformatf("%s tree first, %s", host_tree_first ? "host" : "core",
                     (edges < 0) ? "write waiting behind a read" : $sformatf("write taken %0d clk_core edges before", edges));
    foreach (zeros[r]) zeros[r] = '0;
    for (int i = 0; i < 8; i++) begin
      values.push_back($urandom);
      packets.push_back(host.write(TOP, stream_address(i), values[i]));
      must.push_back(1'b1);
      may.push_back(1'b0);
    end
    host.wait_idle();
    repeat (20) @(negedge clk_core);

    if (edges < 0) begin
      host.out_ready_percent = 0;
      repeat (6) void'(host.post_read(TOP, TOP_ID));
    end
    values.push_back($urandom);
    last = host.write(TOP, stream_address(0), values[8]);
    packets.push_back(last);
    must.push_back(1'b0);
    may.push_back(edges >= 0);
    @(posedge clk_host iff (host_in_valid && host_in_ready && host.busy && host.current.id == last && host.sent_words == 2));
    repeat ((edges < 0) ? 8 : edges + 1) @(negedge clk_core);
    skewed_host_reset(host_tree_first);
    host.out_ready_percent = 100;
    note($sformatf("rst_host_n with the %s", what));

    check_stream(packets, values, 8, zeros, must, may, {"after rst_host_n, ", what});
    expect_register(0, F_CTRL, 32'(finger_ctrl[0][0]), 32'h7FF, {"carrier 0 finger 0 control after rst_host_n, ", what});
  endtask
`endif

  task automatic test_reset_host();
    standard_mixed_carriers();
    start_carriers(fingers);
    host_reset_checks();

    // traffic goes on untouched
    wait_windows(0, 0);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 0);
    for (int c = 0; c < 4; c++) check_counts(c, 0, 0, fingers);
  endtask

  // ==========================================================================
  // Test: last chip at the grid boundary, sample phase swept
  // ==========================================================================

  task automatic test_grid();
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(110);
      channels_mixed(model[c], 40, 60, 0);
      model[c].set_noise(5);
      // sample phase 4 puts the last chip's nominal write on g = 0
      standard_paths(c, 8 * (24 + 2 * c) + 4, 2, 1'b1);
    end
    start_carriers(fingers);
    wait_windows(0, 1);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 1);
    for (int c = 0; c < 4; c++) begin
      check_counts(c, 0, 0, fingers);
      for (int f = 0; f < fingers; f++)
        expect_register(c, 16 * f + F_COUNTS, 0, 32'hFFFF, $sformatf("carrier %0d finger %0d skipped no pass at the grid boundary", c, f));
    end
  endtask

  // ==========================================================================
  // Test: table writes while running and while idle
  // ==========================================================================

  task automatic test_tables();
    int          last_window;
    int          first;
    logic [31:0] value;
    int          waited;
    int          rows [4];

    rows = '{0, 5, 64, 127};
    standard_mixed_carriers();
    for (int c = 0; c < 2; c++) begin
      later[c] = new_model(c, seed * 16 + c + 8);
      later[c].set_pilot(110);
      channels_mixed(later[c], 40, 40, 0);
      later[c].set_noise(5);
      for (int i = 0; i < path_eighths[c].size(); i++)
        later[c].add_path(path_eighths[c][i], path_antenna[c][i], 80 - 30 * (i / 2), 30 + 10 * (i / 2));
    end
    ready_low_percent = 25;
    start_carriers(fingers);

    // refused while the fingers run
    wait_chip(60);
    for (int c = 0; c < 2; c++) begin
      void'(host.write(c, SLOT_ROW + 5, 32'(later[c].slot_row(5) ^ 16'h0111)));
      expect_register(c, C_STATUS, 32'h2, 32'h3, $sformatf("carrier %0d slot write refused while running", c));
      expect_register(c, SLOT_ROW + 5, 32'(model[c].slot_row(5)), 32'hFFFF, $sformatf("carrier %0d slot row unchanged", c));
      void'(host.write(c, C_CLEAR, 32'h2));
      expect_register(c, C_STATUS, 32'h0, 32'h2, $sformatf("carrier %0d refused flag cleared", c));
    end

    // disabled at the boundary after window 0
    for (int c = 0; c < 2; c++) begin
      for (int f = 0; f < fingers; f++) disable_finger(c, f, last_window);
      allow_high[c] = last_window;
      note($sformatf("carrier %0d fingers disabled after window %0d", c, last_window));
    end

    // still refused while the last window is processed and drained
    wait_chip(128 + 24 + 60);
    for (int c = 0; c < 2; c++) begin
      void'(host.write(c, MASK_ROW + 3, 32'(later[c].mask_row(3) ^ 24'h00_0F00)));
      expect_register(c, C_STATUS, 32'h2, 32'h3, $sformatf("carrier %0d mask write refused while the last window is processed", c));
      expect_register(c, MASK_ROW + 3, 32'(model[c].mask_row(3)), 32'hFF_FFFF, $sformatf("carrier %0d mask row unchanged", c));
      void'(host.write(c, C_CLEAR, 32'h2));
    end

    // idle only once the last window has left the partition
    for (int c = 0; c < 2; c++) begin
      waited = 0;
      do begin
        read_status_held(c, value);
        if (!value[0]) repeat (16) @(negedge clk_core);
        waited++;
      end while (!value[0] && waited < 500);
      if (!value[0]) fail($sformatf("carrier %0d never became idle", c));
      else check_idle_window(c, allow_high[c]);
    end
    for (int c = 0; c < 2; c++) check_windows(c, 0, allow_high[c]);

    // new tables while idle, read back
    for (int c = 0; c < 2; c++) write_tables(c, later[c]);
    host.wait_idle();
    for (int c = 0; c < 2; c++) begin
      foreach (rows[i]) begin
        int row;
        row = rows[i];
        expect_register(c, SLOT_ROW + row, 32'(later[c].slot_row(row)), 32'hFFFF, $sformatf("carrier %0d slot row %0d written while idle", c, row));
      end
      expect_register(c, MASK_ROW + 3, 32'(later[c].mask_row(3)), 32'hFF_FFFF, $sformatf("carrier %0d mask row 3 written while idle", c));
      expect_register(c, C_STATUS, 32'h1, 32'h3, $sformatf("carrier %0d idle, nothing refused", c));
      source[c] = later[c];
    end

    // tables loaded with every finger off send nothing
    expect_quiet(0, 1, 1500, "with tables loaded and every finger off");

    // the new tables hold from the first window after re-enable
    for (int c = 0; c < 2; c++) begin
      for (int f = 0; f < fingers; f++) begin
        finger_ctrl[c][f][0] = 1'b1;
        enable_finger(c, f, finger_ctrl[c][f], 1'b1);
      end
    end
    settle_fingers();
    for (int c = 0; c < 2; c++) begin
      first            = first_of_carrier(c, fingers);
      switch_window[c] = first;
      allow_low[c]     = first;
      allow_high[c]    = OPEN;
      window_ref[c]    = first;
    end
    for (int c = 0; c < 2; c++) wait_complete(c, switch_window[c]);
    for (int c = 2; c < 4; c++) wait_complete(c, switch_window[0]);
    repeat (600) @(negedge clk_core);
    for (int c = 0; c < 2; c++) check_windows(c, switch_window[c], switch_window[c]);
    for (int c = 2; c < 4; c++) check_windows(c, 0, switch_window[0]);
  endtask

  // ==========================================================================
  // Test: spread, late fingers, re-timing and enable in mid-window
  // ==========================================================================

  task automatic test_spread();
    logic [31:0] value;
    int          drops_early;
    int          late;

    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(110);
      channels_mixed(model[c], 40, 60, 0);
      model[c].set_noise((c == 0 || c == 2) ? 0 : 5);
      standard_paths(c, 8 * (24 + c) + 3 * c, (c == 0 || c == 2) ? 1 : 2);
    end
    // a path 15 chips after finger 1's for its new timing
    add_path(1, path_eighths[1][1] + 8 * 15, path_antenna[1][1], 60, -40);
    late = fingers - 1;

    write_all_tables();
    for (int c = 0; c < 4; c++) prepare_standard(c, fingers);

    // The last finger of carrier 0 sits 200 chips late and that of carrier 2
    // 130 chips late, both on an antenna with no signal, so that what they
    // add is zero and the model can leave them out.
    prepare_finger(0, late, path_eighths[0][0] + 8 * 200, default_loop());
    prepare_finger(2, late, path_eighths[2][0] + 8 * 130, default_loop());
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) enable_standard(c, (c == 3) ? fingers : fingers - 1);
    for (int c = 0; c < 4; c += 2) begin
      finger_ctrl[c][late] = control_value(1'b0, 0, 1'b0, 1, 1'b1);
      void'(host.write(c, 16 * late + F_CTRL, 32'(finger_ctrl[c][late])));
    end
    settle_fingers();
    arm_long_codes(fingers - 1);

    // carrier 1: finger 1 moves 15 chips later, the last finger starts mid-window
    wait_chip(90);
    retime_finger(1, 1, finger_eighths[1][1] + 8 * 15);
    prepare_finger(1, late, path_eighths[1][late % 6], default_loop());
    enable_finger(1, late, control_value(1'b0, 0, 1'b0, path_antenna[1][late % 6], 1'b1));
    settle_fingers();

    wait_windows(0, 1);
    read_register(0, 16 * late + F_COUNTS, value);
    drops_early = value[31:16];
    wait_windows(2, 2);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 2);
    for (int c = 0; c < 4; c++) check_counts(c, 0, 0, fingers, (c == 0 || c == 2) ? late : -1);
    read_register(0, 16 * late + F_COUNTS, value);
    if (drops_early == 0 || value[31:16] <= drops_early)
      fail($sformatf("late finger's dropped dumps do not rise: %0d, then %0d", drops_early, value[31:16]));
    else
      pass($sformatf("late finger's dropped dumps rise: %0d, then %0d", drops_early, value[31:16]));
    read_register(2, 16 * late + F_COUNTS, value);
    if (value[31:16] == 0) fail("the finger 130 chips late dropped no dump");
    else pass($sformatf("the finger 130 chips late dropped %0d dumps", value[31:16]));
  endtask

  // ==========================================================================
  // Test: tracking loop, hunting and walking across the half-grid point
  // ==========================================================================

  task automatic test_loop();
    bit [15:0] loop;
    int        on_time [4];
    int        finger_phase [4];
    int        count;

    // finger phase and where the path lies against its on-time sample
    finger_phase = '{0, 7, 1, 0};
    on_time      = '{3, -3, 6, 0};
    loop         = loop_value(0, 0, 2, 8);
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(120);
      channels_mixed(model[c], 40, 60, 0);
      model[c].set_noise(c == 3 ? 12 : 0);
      add_path(c, 8 * (26 + c) + finger_phase[c] - on_time[c], 0, 90, 20);
      add_path(c, 8 * (26 + c) + finger_phase[c] - on_time[c], 1, -30, 80);
    end
    // carrier 3: a second path one eighth later, so the peak lies between phases
    add_path(3, 8 * 29 + 1, 0, 90, 20);
    add_path(3, 8 * 29 + 1, 1, -30, 80);

    // Fingers 0 to 2 start their passes at g = 0 (slot 0). Carrier 2 also
    // runs finger 3, which starts at g = 1 (slot 1), on finger 1's path and
    // antenna, so that the walk earlier across -80 is made in both slots.
    count = 3;
    write_all_tables();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < count; f++) prepare_finger(c, f, 8 * (26 + c) + finger_phase[c], loop);
    end
    prepare_finger(2, 3, 8 * 28 + finger_phase[2], loop);
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < count; f++) enable_finger(c, f, control_value(1'b1, 0, 1'b0, f & 1, 1'b1));
    end
    enable_finger(2, 3, control_value(1'b1, 0, 1'b0, 1, 1'b1));
    settle_fingers();
    arm_long_codes(count);

    wait_windows(0, 2);
    for (int c = 0; c < 4; c++) begin
      check_finger_state(c, 0);
      check_finger_state(c, 1);
    end
    check_finger_state(2, 3);
    wait_windows(3, 3);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 3);
    check_skips(0, 0, 3, 0);
    check_skips(1, 0, 3, 0);
    check_skips(2, 0, 3, 1);
    check_skips(2, 1, 3, 1);
    check_skips(2, 3, 3, 1);
    check_skips(3, 0, 3, -1);
    for (int c = 0; c < 4; c++) check_finger_state(c, 1);
    check_finger_state(2, 3);
  endtask

  // ==========================================================================
  // Test: every finger tracking, both pilots, registers of every finger
  // ==========================================================================

  // Delay of finger f of carrier c in the fingers run, with the carrier's
  // move by whole windows
  function automatic int fingers_delay(int carrier, int finger);
    return 8 * (24 + 3 * finger + carrier) + (((finger + carrier) & 1) ? 7 : 0) - 8 * 128 * window_shift[carrier];
  endfunction

  // Finger f of carrier c sits 2 eighths after its path at sample phase 0
  // where f + c is even, and 1 eighth after it at phase 7 where it is odd.
  // Both walk later across +80, so the lanes idle one pass, and then hunt
  // between the early and the late sample (offsets -3 and -4). The channels
  // are kept weak, since the masked codes correlate with the pilot by
  // chance and would otherwise steer the loop.
  //
  // Each carrier's PN positions are moved back by whole windows, so that
  // its first window has the index 190, 62, 126 or 254 and its four windows
  // cross 191/192, 63/64, 127/128 and 255/0, the last with the short-PN wrap
  // and its inserted zero. The model counts these windows from PN index 0,
  // so they are negative (-66, -194, -130 and -2).
  task automatic test_fingers();
    bit [15:0] loop;
    int        antenna;
    bit        auxiliary;
    int        aux_code [4];
    int        shift    [4];

    aux_code = '{5, 22, 37, 91};
    shift    = '{-66, -194, -130, -2};
    loop     = loop_value(1, 0, 2, 8);
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      window_shift[c] = shift[c];
      window_ref[c]   = shift[c];
      model[c].set_pilot(110);
      model[c].set_aux_pilot(aux_code[c], 100);
      channels_mixed(model[c], 12, 60, aux_code[c]);
      model[c].set_noise(5);
      for (int f = 0; f < fingers; f++) begin
        add_path(c, fingers_delay(c, f) - (((f + c) & 1) ? 1 : 2), f & 1, 90 - 10 * (f % 3), (f & 2) ? -40 : 30);
      end
    end

    write_all_tables();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++) prepare_finger(c, f, fingers_delay(c, f), loop);
    end
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++) begin
        antenna   = f & 1;
        auxiliary = ((f >> 1) + c) & 1;
        enable_finger(c, f, control_value(1'b1, aux_code[c], auxiliary, antenna, 1'b1));
      end
    end
    settle_fingers();
    arm_long_codes(fingers);

    // registers after windows 2 and 3
    wait_chip(128 * 3 + 8 * 3 + 3 * fingers + 24);
    for (int c = 0; c < 4; c++) for (int f = 0; f < fingers; f++) check_finger_registers(c, f);
    wait_chip(128 * 4 + 8 * 3 + 3 * fingers + 24);
    for (int c = 0; c < 4; c++) for (int f = 0; f < fingers; f++) check_finger_registers(c, f);

    wait_windows(0, 3);
    for (int c = 0; c < 4; c++) check_windows(c, shift[c], shift[c] + 3);
    for (int c = 0; c < 4; c++) begin
      check_counts(c, 0, 0, fingers);
      for (int f = 0; f < fingers; f++) check_skips(c, f, shift[c] + 3, -1);
    end
  endtask

  // ==========================================================================
  // Test: every finger walking later, second case of the fingers run
  // ==========================================================================

  // Each finger starts at sample phase 0, four eighths before its own path,
  // where only its late sample sees the path. The loop then moves it later
  // once a window, seven or eight times, until it hunts between offsets 3
  // and 4. Its late sample comes over 100 cycles later against the grid than
  // at the enable, so the lanes must idle one pass once the measured offset
  // exceeds 88 to keep their reads behind the chip writes. The sample clock
  // is stretched as in the grid run, so the arrivals and the loop's steps
  // shift by one core cycle every few windows. The auxiliary pilot is weaker
  // than the main one, so every estimate and symbol shows which pilot the
  // finger used.
  localparam int WALK_WINDOWS = 10;

  // Stream stopped, every result forgotten and all resets pulsed, so that a
  // run can start a second case from chip 0
  task automatic restart_bench();
    stream_on = 1'b0;
    repeat (600) @(negedge clk_core);
    got.delete();
    got_count.delete();
    first_cycle.delete();
    window_products.delete();
    plain_window.delete();
    pin_time.delete();
    pin_cycle.delete();
    pin_key.delete();
    ready_time.delete();
    for (int c = 0; c < 4; c++) begin
      window_ref[c]        = 0;
      allow_low[c]         = -OPEN;
      allow_high[c]        = OPEN;
      discarded_window[c]  = NONE;
      last_symbol_cycle[c] = 0;
    end
    origin = 0;
    reset_all();
    note("bench restarted for the next case");
  endtask

  function automatic int walk_delay(int carrier, int finger);
    return 8 * (24 + 3 * finger + carrier);
  endfunction

  task automatic test_walk();
    bit [15:0] loop;
    int        aux_code [4];

    aux_code = '{9, 26, 45, 83};
    loop     = loop_value(1, 0, 2, 8);
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(110);
      model[c].set_aux_pilot(aux_code[c], 60);
      channels_mixed(model[c], 12, 60, aux_code[c]);
      model[c].set_noise(5);
      for (int f = 0; f < fingers; f++)
        add_path(c, walk_delay(c, f) + 4, f & 1, 90 - 10 * (f % 3), (f & 2) ? -40 : 30);
    end

    smp_stretch_every = 2;
    write_all_tables();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++) prepare_finger(c, f, walk_delay(c, f), loop);
    end
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < fingers; f++)
        enable_finger(c, f, control_value(1'b1, aux_code[c], (f + c) & 1, f & 1, 1'b1));
    end
    settle_fingers();
    arm_long_codes(fingers);

    wait_windows(0, WALK_WINDOWS - 1);
    for (int c = 0; c < 4; c++) check_windows(c, 0, WALK_WINDOWS - 1);
    for (int c = 0; c < 4; c++) for (int f = 0; f < fingers; f++) check_finger_registers(c, f);
    for (int c = 0; c < 4; c++) begin
      check_counts(c, 0, 0, fingers);
      for (int f = 0; f < fingers; f++) check_skips(c, f, WALK_WINDOWS - 1, 0);
    end
  endtask

  // ==========================================================================
  // Test: output stall budget at spreads of 0, 48 and 95 chips
  // ==========================================================================

  // Every carrier sends all 512 slots at length 128, descrambled, and has
  // two fingers at D (one on each antenna). Window i has the spread S of
  // entry i of the list 0, 48 and 95 chips, through a finger at D + S that
  // is enabled so that its first window is window i. After window i closes,
  // sym_ready is held low for exactly the allowance of specification
  // section 4.3 at that spread, (96 - S) x 128 + 2,048 cycles, from 200
  // cycles after the close. The window closes when its latest finger ends
  // pass 127, at the grid boundary where that finger starts pass 0 of the
  // next window. Every window must be delivered, and none of the windows
  // that start until two windows after the last must be discarded.
  localparam int BUDGET_DELAY  = 8 * 24;
  localparam int BUDGET_OFFSET = 200;

  always @(negedge clk_smp) begin
    int close_chip;
    if (budget_on && budget_next < budget_spread.size()) begin
      close_chip = pass_zero_chip(BUDGET_DELAY + 8 * budget_spread[budget_next], budget_next + 1);
      if (tb_chip >= close_chip - 8) begin
        budget_from = stream_cycle + 128 * longint'(close_chip) + BUDGET_OFFSET;
        budget_low  = (96 - budget_spread[budget_next]) * 128 + 2048 - budget_margin;
        note($sformatf("window %0d at spread %0d closes near chip %0d, sym_ready low for %0d cycles from 200 cycles later",
                       budget_next, budget_spread[budget_next], close_chip, budget_low));
        budget_next++;
      end
    end
  end

  task automatic test_budget();
    int spreads [$];
    int spread;
    int last;
    int enable_chip;

    if ($value$plusargs("spread=%d", spread)) spreads.push_back(spread);
    else spreads = '{0, 48, 95};
    if (!$value$plusargs("budget_margin=%d", budget_margin)) budget_margin = 0;

    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(120);
      channels_full(model[c], 9);
      model[c].set_noise(4);
      add_path(c, BUDGET_DELAY, 0, 80, 30);
      add_path(c, BUDGET_DELAY, 1, -40, 70);
      foreach (spreads[i]) if (spreads[i] > 0) add_path(c, BUDGET_DELAY + 8 * spreads[i], 0, 60 - 10 * i, 20 * i - 30);
    end

    // fingers 0 and 1 at D, and finger 2 + i at D + S of window i
    write_all_tables();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 2; f++) prepare_finger(c, f, BUDGET_DELAY, default_loop());
      foreach (spreads[i]) prepare_finger(c, 2 + i, BUDGET_DELAY + 8 * spreads[i], default_loop());
    end
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) begin
      enable_finger(c, 0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
      enable_finger(c, 1, control_value(1'b0, 0, 1'b0, 1, 1'b1));
      if (spreads[0] > 0) enable_finger(c, 2, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    end
    settle_fingers();
    arm_long_codes(2);
    for (int c = 0; c < 4; c++) begin
      if (first_of_carrier(c, 2) != 0 || (spreads[0] > 0 && finger_first[c][2] != 0))
        fail($sformatf("carrier %0d does not start at window 0 with every finger", c));
    end
    budget_spread = spreads;
    budget_next   = 0;
    budget_on     = 1'b1;

    // The finger of window i is enabled 40 chips after chip 0 of its path in
    // window i - 1, so that its first window is window i.
    for (int i = 1; i < spreads.size(); i++) begin
      enable_chip = 128 * (i - 1) + (BUDGET_DELAY >>> 3) + spreads[i] + 40;
      wait_chip(enable_chip);
      for (int c = 0; c < 4; c++) enable_finger(c, 2 + i, control_value(1'b0, 0, 1'b0, 0, 1'b1));
      settle_fingers();
      for (int c = 0; c < 4; c++) begin
        if (finger_first[c][2 + i] != i)
          fail($sformatf("carrier %0d: the finger at spread %0d starts at window %0d, the case needs %0d", c,
                         spreads[i], finger_first[c][2 + i], i));
      end
    end

    // A window lost to the readout of window i is discarded when the
    // earliest finger starts it, and C_COUNTS counts the overrun then.
    last = spreads.size() - 1;
    for (int c = 0; c < 4; c++) wait_complete(c, last);
    wait_chip(pass_zero_chip(BUDGET_DELAY, last + 2) + 4);
    budget_on = 1'b0;

    // Below a spread of 24 chips the window after the last one closes about
    // when the earliest finger starts the next, so C_COUNTS is read only
    // once that readout is over and every window delivered is also drained.
    if (spreads[last] < 24) for (int c = 0; c < 4; c++) wait_complete(c, last + 1);
    for (int c = 0; c < 4; c++) check_windows(c, 0, last);
    for (int c = 0; c < 4; c++) check_counts(c, 0, 0, 2 + spreads.size());
  endtask

  // ==========================================================================
  // Test: overrun and windows without long-code bits
  // ==========================================================================

  // Bench chip at whose grid boundary a finger starts pass 0 of a window,
  // before any loop move. Pass 0 starts 64 cycles before the last chip's
  // nominal write at sample phase 0, and one chip later at every other phase.
  function automatic int pass_zero_chip(int eighths, int window);
    return (eighths >>> 3) + 128 * window + 127 + ((eighths & 7) != 0 ? 1 : 0);
  endfunction

  // Slots of a pass that are on: pass i works Walsh slot p, the 7-bit
  // reversal of i, in every mask set
  function automatic int pass_slots(rake_carrier_model target, int pass);
    bit [15:0] row;
    int        count;
    row   = target.slot_row(int'({<<{7'(pass)}}));
    count = 0;
    for (int l = 0; l < 4; l++) if (row[4 * l +: 3] != 0 && row[4 * l +: 3] != 7) count++;
    return count;
  endfunction

  // Overrun: sym_ready stays low from before window 0 closes until every
  // finger is well into window 2, which is then discarded on every carrier.
  // The long codes load at the start of window 2, so windows 0 and 1 have
  // no saved state and go out unchanged.
  //
  // Carrier 0 also has its last finger 112 chips after finger 1, on an
  // antenna with no signal, so that every dump it adds is zero. Each window
  // w of that finger is forced closed when finger 1 starts pass 96 of
  // w + 1, which drops its last 16 passes. For window 1 this is the forced
  // close of the next window, because sym_ready is held until after that
  // pass and window 0 is still waiting for readout.
  //
  // Finger 1 is alone on the earliest path of carrier 0 and the others sit
  // 9.6 chips later, so that every forced close comes from a finger other
  // than finger 0. Any finger may force the close, and a second finger on
  // the earliest path would force it in the same cycle and hide a fault.
  // The combiner ORs the close terms in finger order, so finger 1 is used
  // because a break in that chain at finger 1 or later also loses its term.
  //
  // Finger 2 of carrier 0 sits exactly 97 chips after finger 1, in the same
  // chip-queue slot and also on the antenna with no signal. It starts pass
  // 127 of window w as finger 1 starts pass 96 of w + 1, so it is waited for
  // and not cut, and only the forced close at pass 97 drops the dumps of its
  // pass 127. For window 1 this close comes while window 0 still waits for
  // readout.
  task automatic test_overrun();
    int          on_slots [4];
    int          load_chip;
    bit [15:0]   row;
    int          late;
    int          late_eighths;
    int          waited;
    int          earliest;
    int          close_pass;
    int          sure_drops;
    int          boundary_drops;
    int          windows [3];
    logic [31:0] value;

    standard_mixed_carriers();
    new_carrier(0);
    model[0].set_pilot(110);
    channels_mixed(model[0], 40, 60, 0);
    row = model[0].slot_row(127);
    for (int l = 0; l < 4; l++) if (row[4 * l +: 3] == 0) model[0].add_channel(l, 127, 6, 1'b1, 40);
    standard_paths(0, 8 * 24, 1);
    late         = fingers - 1;
    late_eighths = 8 * (24 + 112);
    waited       = 2;
    earliest     = 1;

    write_all_tables();
    for (int c = 1; c < 4; c++) prepare_standard(c, fingers);
    for (int f = 0; f < late; f++) begin
      if (f != waited) prepare_finger(0, f, path_eighths[0][(f == earliest) ? 0 : 2], default_loop());
    end
    prepare_finger(0, waited, path_eighths[0][0] + 8 * 97, default_loop());
    prepare_finger(0, late, late_eighths, default_loop());
    host.wait_idle();
    start_stream();
    for (int c = 0; c < 4; c++) begin
      if (c > 0) enable_standard(c, fingers);
      else for (int f = 0; f < late; f++) if (f != waited) enable_finger(0, f, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    end
    finger_ctrl[0][waited] = control_value(1'b0, 0, 1'b0, 1, 1'b1);
    finger_ctrl[0][late]   = control_value(1'b0, 0, 1'b0, 1, 1'b1);
    void'(host.write(0, 16 * waited + F_CTRL, 32'(finger_ctrl[0][waited])));
    void'(host.write(0, 16 * late + F_CTRL, 32'(finger_ctrl[0][late])));
    settle_fingers();
    read_register(0, 16 * waited + F_STATE, value);
    finger_first[0][waited] = value[3] ? int'(value[11:4]) : NONE;
    for (int c = 0; c < 4; c++) begin
      if (first_of_carrier(c, (c == 0) ? fingers - 1 : fingers) != 0) fail($sformatf("carrier %0d does not start at window 0", c));
      load_chip = origin + 128 * 2 + 4;
      program_long_code(c, 2, load_chip, model[c]);
      plain_window[key_of(c, 0)] = 1'b1;
      plain_window[key_of(c, 1)] = 1'b1;
      discarded_window[c]        = 2;
      on_slots[c]                = 0;
      for (int p = 0; p < 128; p++) begin
        row = model[c].slot_row(p);
        for (int l = 0; l < 4; l++) if (row[4 * l +: 3] != 0 && row[4 * l +: 3] != 7) on_slots[c]++;
      end
    end
    host.wait_idle();
    expect_register(TOP, long_code_base(2) + LC_CTRL, 32'h8000_0000, 32'h8000_0000, "long code armed, not loaded yet");

    // The fingers lie 24 to 37 chips late, so window 0 closes near chip 290
    // and window 2 starts near chip 408. The hold ends two chips after
    // finger 1 of carrier 0 starts pass 96 of window 2.
    hold_from_chip = 250;
    hold_to_chip   = pass_zero_chip(finger_eighths[0][earliest], 2) + 96 + 2;
    wait_windows(0, 1);
    if (tb_chip < hold_to_chip) fail("windows 0 and 1 were read out while sym_ready was held low");
    for (int c = 0; c < 4; c++) check_windows(c, 0, 1);

    // every dump of window 2 dropped and counted, window 3 exact
    for (int c = 0; c < 4; c++) wait_complete(c, 3);
    repeat (600) @(negedge clk_core);
    for (int c = 0; c < 4; c++) begin
      check_windows(c, 3, 3);
      expect_register(c, C_COUNTS, {16'd1, 16'd3}, 32'hFFFF_FFFF,
                      $sformatf("carrier %0d one overrun, windows 0, 1 and 3 drained", c));
      expect_register(TOP, long_code_base(c) + LC_STATUS, {16'd3, 8'd2, 8'd0}, 32'hFFFF_FF00,
                      $sformatf("carrier %0d windows 0 and 1 sent without long-code bits", c));
      for (int f = 0; f < fingers; f++) begin
        if (c == 0 && (f == late || f == waited)) continue;
        expect_register(c, 16 * f + F_COUNTS, {16'(on_slots[c]), 16'd0}, 32'hFFFF_FFFF,
                        $sformatf("carrier %0d finger %0d every dump of window 2 dropped", c, f));
      end
    end

    // Late finger: window 2 whole, and in windows 0, 1 and 3 every pass
    // that starts at or after the forced close. The pass that ends at the
    // close may go either way, because its last dumps meet the close.
    windows        = '{0, 1, 3};
    sure_drops     = on_slots[0];
    boundary_drops = 0;
    foreach (windows[i]) begin
      close_pass = pass_zero_chip(finger_eighths[0][earliest], windows[i] + 1) + 96 - pass_zero_chip(late_eighths, windows[i]);
      for (int pass = close_pass; pass < 128; pass++) sure_drops += pass_slots(model[0], pass);
      boundary_drops += pass_slots(model[0], close_pass - 1);
    end
    wait_chip(pass_zero_chip(late_eighths, 3) + 130);
    read_register(0, 16 * late + F_COUNTS, value);
    if (value[31:16] < sure_drops || value[31:16] > sure_drops + boundary_drops)
      fail($sformatf("carrier 0 late finger dropped %0d dumps, expected %0d to %0d", value[31:16], sure_drops,
                     sure_drops + boundary_drops));
    else
      pass($sformatf("carrier 0 late finger dropped %0d dumps (%0d to %0d allowed), windows 0, 1 and 3 forced closed",
                     value[31:16], sure_drops, sure_drops + boundary_drops));

    // Waited finger: pass 127 of windows 0, 1 and 3, and window 2 whole
    sure_drops = on_slots[0] + 3 * pass_slots(model[0], 127);
    read_register(0, 16 * waited + F_COUNTS, value);
    if (value[31:16] != 16'(sure_drops))
      fail($sformatf("carrier 0 finger %0d dropped %0d dumps, expected %0d: window 2 whole and pass 127 of windows 0, 1 and 3",
                     waited, value[31:16], sure_drops));
    else
      pass($sformatf("carrier 0 finger %0d dropped pass 127 of windows 0, 1 and 3 at their forced closes", waited));
  endtask

  // ==========================================================================
  // Test mode: clk_scan clocks every domain
  // ==========================================================================

  // With test_mode high and scan_en low the block runs on clk_scan alone.
  // Finger 0 of each carrier must find its first window and start
  // receiving from samples taken on clk_scan.
  task automatic check_scan_clocking();
    logic [31:0] value;
    int          packet [4];
    int          early;
    int          late;
    int          first;

    test_mode     = 1'b1;
    scan_clocking = 1'b1;
    reset_all();
    expect_register(TOP, TOP_ID, 32'h5241_4B45, 32'hFFFF_FFFF, "identity with clk_scan clocking");
    for (int c = 0; c < 4; c++) void'(host.write(c, F_TIMING, 32'(timing_value(8 * 24))));
    host.wait_idle();
    @(negedge clk_host);
    scan_stream_on = 1'b1;
    wait_chip(2);
    for (int c = 0; c < 4; c++) packet[c] = host.write(c, F_CTRL, 32'(control_value(1'b0, 0, 1'b0, 0, 1'b1)));
    host.wait_idle();
    for (int c = 0; c < 4; c++) begin
      early = first_window_at(c, host.done_tick[packet[c]], 8 * 24, NONE);
      late  = first_window_at(c, host.done_tick[packet[c]] + CHIP_TICKS / 2, 8 * 24, NONE);
      read_register(c, F_STATE, value);
      first = full_window(early, value[11:4], 8);
      if (!value[3] || (first != early && first != late))
        fail($sformatf("carrier %0d with clk_scan clocking: F_STATE 0x%08x, first window %0d expected", c, value, early));
      else
        pass($sformatf("carrier %0d with clk_scan clocking: first window %0d", c, first));
    end
    wait_chip(24 + 2);
    for (int c = 0; c < 4; c++)
      expect_register(c, F_STATE, 32'h1, 32'h1, $sformatf("carrier %0d finger 0 receiving with clk_scan clocking", c));

    // back to the functional clocks, in reset, asserted away from the
    // falling edge at which the port rules are sampled
    #1.0;
    rst_core_n     = 1'b0;
    rst_smp_n      = 1'b0;
    rst_host_n     = 1'b0;
    scan_stream_on = 1'b0;
    smp_data       = '0;
    repeat (4) @(negedge clk_host);
    test_mode      = 1'b0;
    scan_clocking  = 1'b0;
    clk_scan       = 1'b0;
    tb_chip        = 0;
    tb_cycle       = 0;
    tick           = 0;
  endtask

  // ==========================================================================
  // Test: long code in step, earlier path
  // ==========================================================================

  task automatic test_longcode();
    int     last_window;
    int     latest;
    int     gap_reference;
    int     gaps;
    longint save_cycle;
    longint word_before;
    longint word_after;

    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(110);
      channels_mixed(model[c], 40, 100, 0, (c == 2) ? 4'b1001 : 4'b1111);
      model[c].set_noise(5);
    end
    // carriers 0 and 1: one finger at 30 chips, a second path 10 chips earlier
    for (int c = 0; c < 2; c++) begin
      add_path(c, 8 * 30 + c, 0, 90, 30);
      add_path(c, 8 * 20 + c, 0, 70, -40);
    end
    // carrier 2: fingers near 50 to 60 chips, and a path at 30
    standard_paths(2, 8 * 50 + 2, 2);
    add_path(2, 8 * 60 + 2, 0, 60, 50);
    add_path(2, 8 * 30 + 2, 0, 60, 50);
    standard_paths(3, 8 * 24 + 3, 2);

    write_all_tables();
    prepare_finger(0, 0, path_eighths[0][0], default_loop());
    prepare_finger(1, 0, path_eighths[1][0], default_loop());
    for (int f = 0; f < fingers; f++)
      prepare_finger(2, f, (f == fingers - 1) ? path_eighths[2][6] : path_eighths[2][f % 6], default_loop());
    prepare_standard(3, fingers);
    host.wait_idle();
    start_stream();
    enable_finger(0, 0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    enable_finger(1, 0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    for (int f = 0; f < fingers; f++)
      enable_finger(2, f, control_value(1'b0, 0, 1'b0, (f == fingers - 1) ? 0 : path_antenna[2][f % 6], 1'b1));
    enable_standard(3, fingers);
    settle_fingers();
    for (int c = 0; c < 2; c++) program_long_code(c, first_of_carrier(c, 1) - 1, tb_chip + 4, model[c]);

    // Carrier 2 saves the state of each window two chips after the window
    // closes, in the middle of the 256 slots of mask sets 1 and 2, which
    // are off. Windows 1 to 3 are read out before their states exist and go
    // out unchanged, and each must be counted once, although its own state
    // is saved while no word of it waits in the long-code stage. Window 0,
    // whose latest finger is 6.75 chips later, finds its state saved.
    if (first_of_carrier(2, fingers) != 0) fail("carrier 2 does not start at window 0");
    latest = 0;
    for (int f = 0; f < fingers - 1; f++) if (finger_eighths[2][f] > latest) latest = finger_eighths[2][f];
    gap_reference = pass_zero_chip(latest, 1) + 2;
    program_long_code(2, 0, gap_reference, model[2]);
    for (int w = 1; w <= 3; w++) plain_window[key_of(2, w)] = 1'b1;

    // Carrier 3 runs its long code ahead of its fingers, so that the save of
    // window w + 4 into the register of window w comes 24 chips after w
    // closes. That is well after w has been read out, unless sym_ready is
    // held low meanwhile, which it is for 5,000 cycles (within the allowance
    // of every carrier) after the 100th symbol of window 2. Windows 0 and 1
    // have no saved state and go out unchanged.
    latest = 0;
    for (int f = 0; f < fingers; f++) if (finger_eighths[3][f] > latest) latest = finger_eighths[3][f];
    program_long_code(3, 2, pass_zero_chip(latest, 3) + 24 - 128 * 4, model[3]);
    plain_window[key_of(3, 0)] = 1'b1;
    plain_window[key_of(3, 1)] = 1'b1;
    stall_carrier = 3;
    stall_window  = 2;
    stall_symbols = 100;
    stall_cycles  = 5000;
    stall_armed   = 1'b1;
    host.wait_idle();

    // carrier 0: moved 10 chips earlier, carrier 1: paused, carrier 2: moved 30 chips earlier
    wait_chip(100);
    retime_finger(0, 0, path_eighths[0][1]);
    disable_finger(1, 0, last_window);
    retime_finger(2, fingers - 1, path_eighths[2][7]);
    settle_fingers();
    wait_chip(300);
    finger_ctrl[1][0][0] = 1'b1;
    enable_finger(1, 0, finger_ctrl[1][0]);
    settle_fingers();

    wait_windows(0, 0);
    wait_windows(3, 3);
    for (int c = 0; c < 4; c++) check_windows(c, 0, 0);
    for (int c = 0; c < 4; c++) check_windows(c, 3, 3);
    for (int c = 0; c < 2; c++) begin
      if (got_count.exists(key_of(c, 1)) || got_count.exists(key_of(c, 2)))
        fail($sformatf("carrier %0d sent symbols of a window that no finger received", c));
      else
        pass($sformatf("carrier %0d sent nothing for windows 1 and 2, which no finger received", c));
      check_counts(c, 0, 0, 1);
    end
    for (int c = 2; c < 4; c++) check_windows(c, 1, 2);
    check_counts(2, 0, 0, fingers, -1, 3);
    check_counts(3, 0, 0, fingers, -1, 2);
    if (stall_armed) fail("sym_ready was never held low in window 2 of carrier 3");

    // A save that meets a word of the window in the stage shows nothing, so
    // at least one save must fall in a gap of the window's words at the pins.
    gaps = 0;
    for (int w = 1; w <= 3; w++) begin
      save_cycle  = stream_cycle + 128 * longint'(gap_reference + 128 * w) + 4 * carrier_cycle[2][0];
      word_before = 0;
      word_after  = 0;
      foreach (pin_cycle[i]) begin
        if (pin_key[i] != key_of(2, w)) continue;
        if (pin_cycle[i] < save_cycle) word_before = pin_cycle[i];
        else if (word_after == 0) word_after = pin_cycle[i];
      end
      if (word_before > 0 && word_after > 0 && save_cycle - word_before >= 32 && word_after - save_cycle >= 32) begin
        gaps++;
        note($sformatf("carrier 2 saved the state of window %0d %0d cycles after one word of it and %0d before the next",
                       w, save_cycle - word_before, word_after - save_cycle));
      end else begin
        note($sformatf("carrier 2 saved the state of window %0d outside a gap of its words", w));
      end
    end
    if (gaps == 0) fail("carrier 2 saved no state in a gap of its own window's words, so a second count cannot show");
  endtask

  // ==========================================================================
  // Test: windows held at the head through a long output stall
  // ==========================================================================

  // With +stall=N the long-code run holds windows at the head of their
  // long-code stages for N windows, long enough for the count to come round
  // to their index. That takes minutes, so sign-off's bench check runs the
  // long-code run without it and make long-stall runs it alone.
  //
  // Carrier 0 has a random slot table, about three quarters of the slots
  // on and half of them flagged, and its fingers run throughout. Its long
  // code is loaded at the delay of the earliest path, so each window's
  // state is saved at that window's first chip. sym_ready is low for N
  // windows once 315 symbols of the fingers' first window W have been
  // taken. W + 1 closes in the stall and waits behind W, while the saves of
  // W + 5 and later go into its register, the last of them W + 257 with
  // W + 1's index. The rest of W must carry W's own bits, and W + 1, whose
  // state is gone, must go out unchanged. Every window that starts while W
  // or W + 1 is held is discarded. The next window read out closes a whole
  // window after W + 1 has left, and it and the two after it must carry
  // their own bits. LC_STATUS must count each window once and W + 1 as sent
  // without its bits.
  //
  // Carrier 1 has every slot on, half of them flagged, and its fingers
  // receive W alone. Its long code saves the state of W 16 chips before W
  // closes, so that the state of W + 256 is saved in the stall too, and the
  // rest of W must carry W's own bits. Once W has left, its fingers start
  // again on antenna 1, whose paths are placed so that their first window
  // is W + 256, starting about 40 chips after sym_ready rises. It is the
  // next window read out after W and has W's index, and must carry its own
  // bits and be counted as a window of its own. Its state is read about 60
  // chips before the save of W + 260 replaces it. The fingers are enabled
  // only once W has left, because while a finger is busy the combiner keeps
  // W + 1 as its base window and takes no start with W's index. The paths
  // of antenna 1 are added once W is known, since no finger uses that
  // antenna before.
  localparam int HELD_SYMBOLS = 315;

  function automatic bit arrived(int carrier, int window, int need);
    return got_count.exists(key_of(carrier, window)) && got_count[key_of(carrier, window)] >= need;
  endfunction

  task automatic test_long_stall(int windows);
    int          base;
    int          code_delay;
    int          later_base;
    int          held;
    int          later;
    int          next;
    int          latest;
    int          close_chip;
    int          reference;
    int          last_window;
    int          need;
    int          need_behind;
    int          waited;
    int          save_chip;
    int          enable_chip;
    int          release_chip;
    int          read_chip;
    int          quiet_saves;
    longint      behind_end;
    logic [31:0] value;

    if (windows < 257) begin
      fail($sformatf("a stall of %0d windows ends before the count comes round to the index of the window behind the held one", windows));
      return;
    end
    base = 8 * 24 + 2;
    for (int c = 0; c < 4; c++) new_carrier(c);
    model[0].set_pilot(110);
    channels_random(model[0], 30, 50);
    model[0].set_noise(5);
    standard_paths(0, base, 2);
    model[1].set_pilot(110);
    channels_every_slot(model[1], 30);
    model[1].set_noise(5);
    standard_paths(1, base, 1);

    // carrier 0's long code from window 0, fingers from window 1
    code_delay = base >>> 3;
    write_tables(0, model[0]);
    write_tables(1, model[1]);
    prepare_standard(0, fingers);
    for (int f = 0; f < fingers; f++) prepare_finger(1, f, path_eighths[1][f % 3], default_loop());
    program_long_code(0, 0, code_delay, model[0]);
    host.wait_idle();
    start_stream();
    wait_chip(64);
    enable_standard(0, fingers);
    for (int f = 0; f < fingers; f++) enable_finger(1, f, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    settle_fingers();
    held  = first_of_carrier(0, fingers);
    later = held + 256;
    if (first_of_carrier(1, fingers) != held)
      fail($sformatf("carrier 1 starts at window %0d, carrier 0 at %0d, the case needs one window W", first_of_carrier(1, fingers), held));
    plain_window[key_of(0, held + 1)] = 1'b1;
    if (negated_slots(model[0], model[0].long_code_bits(held + 257)) == 0)
      fail($sformatf("the bits of window %0d negate no symbol of carrier 0, so the case cannot tell them from none", held + 257));

    // carrier 1's long code saves W 16 chips before W closes
    latest = 0;
    for (int f = 0; f < fingers; f++) if (finger_eighths[1][f] > latest) latest = finger_eighths[1][f];
    close_chip = pass_zero_chip(latest, held + 1);
    reference  = close_chip - 16 - 128 * held;
    if (reference + 128 * (held - 1) < tb_chip + 8)
      fail($sformatf("the long code of carrier 1 cannot be loaded before window %0d any more", held));
    program_long_code(1, held - 1, reference + 128 * (held - 1), model[1]);
    later_base = 8 * (close_chip + 42 + 128 * (windows - 256) - 128 * held) + (base & 7);
    for (int i = 0; i < 3; i++) add_path(1, path_eighths[1][i] - base + later_base, 1, -40 + 25 * i, 70 - 20 * i);
    stall_carrier = 0;
    stall_window  = held;
    stall_symbols = HELD_SYMBOLS;
    stall_cycles  = windows * WINDOW_CYCLES;
    stall_armed   = 1'b1;
    host.wait_idle();

    // W is carrier 1's last window received
    wait_chip((latest >>> 3) + 128 * held + 64);
    for (int f = 0; f < fingers; f++) begin
      disable_finger(1, f, last_window);
      if (last_window != held) fail($sformatf("carrier 1 finger %0d stops after window %0d, the case needs %0d", f, last_window, held));
    end
    allow_high[0] = held + 1;
    allow_high[1] = held;
    host.wait_idle();

    // the stall, which must outlast the saves of W + 256 and W + 257
    while (stall_armed && tb_chip < 128 * (held + 3)) @(negedge clk_smp);
    if (stall_armed) begin
      fail($sformatf("sym_ready was never held low in window %0d of carrier 0", held));
      return;
    end
    need = expected_count(1, held);
    if (!got_count.exists(key_of(1, held)) || got_count[key_of(1, held)] >= need)
      fail($sformatf("carrier 1 had none or all of the %0d symbols of window %0d out when sym_ready fell", need, held));
    for (int f = 0; f < fingers; f++) prepare_finger(1, f, path_eighths[1][3 + f % 3], default_loop());
    while (core_cycle < stall_until) @(negedge clk_core);
    release_chip = tb_chip;
    save_chip    = reference + 128 * later;
    if (release_chip <= save_chip)
      fail($sformatf("sym_ready rose at chip %0d, before carrier 1 saved the state of window %0d at chip %0d", release_chip, later, save_chip));
    else
      note($sformatf("sym_ready high again at chip %0d, after carrier 1 saved the state of window %0d at chip %0d", release_chip, later, save_chip));
    save_chip = code_delay + 128 * (held + 257);
    if (release_chip <= save_chip)
      fail($sformatf("sym_ready rose at chip %0d, before carrier 0 saved the state of window %0d at chip %0d", release_chip, held + 257, save_chip));
    else
      note($sformatf("sym_ready high again at chip %0d, after carrier 0 saved the state of window %0d at chip %0d", release_chip, held + 257, save_chip));

    // the rest of W on both carriers, and W + 1 of carrier 0
    need_behind = expected_count(0, held + 1);
    waited      = 0;
    while (!(arrived(1, held, need) && arrived(0, held + 1, need_behind)) && waited < 8000) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (64) @(negedge clk_core);
    behind_end = last_symbol_cycle[0];

    // carrier 0 reads out next the first window that starts after W + 1 has left
    read_chip = tb_chip;
    next      = held + 2;
    while (pass_zero_chip(base, next) <= read_chip) next++;
    if (pass_zero_chip(base, next - 1) >= release_chip)
      fail($sformatf("window %0d of carrier 0 starts after sym_ready rises, so the case cannot tell whether it is read out", next - 1));
    window_ref[0] = next;
    allow_low[0]  = next;
    allow_high[0] = OPEN;

    check_windows(1, held, held);
    check_windows(0, held, held + 1);
    check_counts(1, 0, 0, fingers);

    // carrier 1's fingers again on the paths of antenna 1, first window W + 256
    enable_chip = (later_base >>> 3) + 128 * later - 25;
    if (tb_chip >= enable_chip) fail($sformatf("window %0d was not read out in time for the fingers to start at window %0d", held, later));
    wait_chip(enable_chip);
    for (int f = 0; f < fingers; f++) enable_finger(1, f, control_value(1'b0, 0, 1'b0, 1, 1'b1));
    settle_fingers();
    for (int f = 0; f < fingers; f++) begin
      if (finger_first[1][f] != later)
        fail($sformatf("carrier 1 finger %0d starts again at window %0d, the case needs %0d", f, finger_first[1][f], later));
    end
    window_ref[1] = later;
    allow_low[1]  = later;
    allow_high[1] = OPEN;
    need          = expected_count(1, later);
    wait_chip(pass_zero_chip(later_base + path_eighths[1][5] - path_eighths[1][3], later + 1));
    waited = 0;
    while (!arrived(1, later, need) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (600) @(negedge clk_core);
    check_windows(1, later, later);
    check_counts(1, 0, 0, fingers);

    // carrier 0's windows after the stall, and its long-code counts
    for (int w = next; w <= next + 2; w++) wait_complete(0, w);
    repeat (600) @(negedge clk_core);
    check_windows(0, next, next + 2);
    read_register(TOP, long_code_base(0) + LC_STATUS, value);
    if (value[31:16] != 16'(windows_delivered(0)) || value[15:8] != 8'd1)
      fail($sformatf("carrier 0: LC_STATUS shows %0d windows sent and %0d without their long-code bits, %0d and 1 due",
                     value[31:16], value[15:8], windows_delivered(0)));
    else
      pass($sformatf("carrier 0: %0d windows sent, window %0d without its long-code bits", value[31:16], held + 1));

    // States saved after the count came round to W's index serve no window
    // until a save follows a whole window in which the partition offered
    // nothing. The windows after W + 1 carry their own bits only because
    // such a save comes before the first of them.
    quiet_saves = 0;
    for (int w = held + 2; code_delay + 128 * w < int'((first_cycle[key_of(0, next)] - stream_cycle) / 128) - 1; w++)
      if (code_delay + 128 * w > int'((behind_end - stream_cycle) / 128) + 1) quiet_saves++;
    if (quiet_saves < 2)
      fail($sformatf("carrier 0 sent symbols in every window between windows %0d and %0d, so no marked state was dropped", held + 1, next));
    read_register(0, C_COUNTS, value);
    if (value[15:0] != 16'(windows_delivered(0)) || value[31:16] != 16'(next - held - 2))
      fail($sformatf("carrier 0: C_COUNTS shows %0d windows drained and %0d overruns, %0d and %0d due",
                     value[15:0], value[31:16], windows_delivered(0), next - held - 2));
    else
      pass($sformatf("carrier 0: %0d windows drained, windows %0d to %0d discarded", value[15:0], held + 2, next - 1));
  endtask

  // ==========================================================================
  // Test: a window with the held window's index after the carrier is idle
  // ==========================================================================

  // With +stall=N +idle, carrier 0 has slots 0 to 7 of mask set 0 on at
  // length 128, the odd ones flagged, and one finger on the path at the
  // long code's reference delay. The finger is disabled in the middle of its
  // first window W, and sym_ready falls once four of W's eight symbols have
  // been taken. The other four then fill the symbol arbiter and the
  // long-code stage, the last of them at its head, and the carrier must read
  // idle. The slot table is rewritten with only mask sets 2 and 3 on, and
  // 255.5 windows after W started the finger is enabled again with its
  // timing unchanged, so that its first window W + N has W's index.
  // sym_ready rises once W + N has closed. The rest of W must carry W's own
  // bits. W + N, whose first slot (2, 0) comes after W's last (0, 7), must
  // carry its own bits, because nothing of W was left in the partition when
  // the count came round to W's index, and LC_STATUS must count it as a
  // window of its own.
  // The mask is drawn again until W's bit at chip 0 is 1, so that W's
  // flagged symbols show it.
  task automatic test_idle_stall(int windows);
    int          path;
    int          held;
    int          lap;
    int          last_window;
    int          need;
    int          waited;
    bit [127:0]  bits;
    logic [31:0] value;

    if (windows < 256 || windows % 256 != 0) begin
      fail($sformatf("window W + %0d does not have the index of W", windows));
      return;
    end
    path = 8 * 24 + 2;
    held = 1;
    lap  = held + windows;
    for (int c = 0; c < 4; c++) new_carrier(c);
    bits = model[0].long_code_bits(held);
    while (!bits[0]) begin
      long_code_mask[0] = {$urandom, $urandom} & 64'h3FF_FFFF_FFFF;
      model[0]          = new_model(0, seed * 16);
      bits              = model[0].long_code_bits(held);
    end
    source[0] = model[0];
    model[0].set_pilot(110);
    for (int p = 0; p < 8; p++) model[0].add_channel(0, p, 6, p % 2 == 1, (p == 0) ? 0 : 30 + $urandom_range(30));
    model[0].set_noise(5);
    add_path(0, path, 0, 90, 30);
    later[0] = new_model(0, seed * 16 + 8);
    later[0].set_pilot(110);
    channels_every_slot(later[0], 30, 2);
    later[0].set_noise(5);
    later[0].add_path(path, 0, 90, 30);
    switch_window[0] = lap;
    if (negated_slots(later[0], bits ^ later[0].long_code_bits(lap)) == 0)
      fail($sformatf("the bits of windows %0d and %0d negate the same symbols of carrier 0, so the case cannot tell them apart", held, lap));

    // long code from window 0, the finger from window W = 1
    write_tables(0, model[0]);
    prepare_finger(0, 0, path, default_loop());
    program_long_code(0, 0, path >>> 3, model[0]);
    host.wait_idle();
    start_stream();
    wait_chip(64);
    enable_finger(0, 0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    settle_fingers();
    if (finger_first[0][0] != held) begin
      fail($sformatf("carrier 0 finger 0 starts at window %0d, the case needs %0d", finger_first[0][0], held));
      return;
    end
    stall_carrier = 0;
    stall_window  = held;
    stall_symbols = 4;
    stall_cycles  = (windows + 8) * WINDOW_CYCLES;
    stall_armed   = 1'b1;

    // W is the last window received
    wait_chip((path >>> 3) + 128 * held + 64);
    disable_finger(0, 0, last_window);
    if (last_window != held) fail($sformatf("carrier 0 finger 0 stops after window %0d, the case needs %0d", last_window, held));
    allow_high[0] = held;
    host.wait_idle();
    while (stall_armed && tb_chip < 128 * (held + 3)) @(negedge clk_smp);
    if (stall_armed) begin
      fail($sformatf("sym_ready was never held low in window %0d of carrier 0", held));
      return;
    end

    // idle with four words of W in the top, then the new slot table
    waited = 0;
    do begin
      read_register(0, C_STATUS, value);
      waited++;
    end while (!value[0] && waited < 100);
    if (!value[0])
      fail($sformatf("carrier 0 never reads idle with the rest of window %0d in the top", held));
    else if (got_count[key_of(0, held)] != 4)
      fail($sformatf("carrier 0 reads idle with %0d symbols of window %0d taken, the case needs 4", got_count[key_of(0, held)], held));
    else
      pass($sformatf("carrier 0 reads idle with 4 of the 8 symbols of window %0d in the top", held));
    write_tables(0, later[0]);
    host.wait_idle();
    expect_register(0, C_STATUS, 32'h1, 32'h3, "carrier 0 idle, slot table written and nothing refused");
    expect_register(0, SLOT_ROW + 0, 32'(later[0].slot_row(0)), 32'hFFFF, "carrier 0 slot row 0 written while idle");
    expect_register(0, SLOT_ROW + 64, 32'(later[0].slot_row(64)), 32'hFFFF, "carrier 0 slot row 64 written while idle");
    source[0] = later[0];

    // the finger again half a window before W + N, with its timing unchanged
    wait_chip((path >>> 3) + 128 * (lap - 1) + 64);
    finger_ctrl[0][0][0] = 1'b1;
    enable_finger(0, 0, finger_ctrl[0][0], 1'b1);
    settle_fingers();
    if (finger_first[0][0] != lap)
      fail($sformatf("carrier 0 finger 0 starts again at window %0d, the case needs %0d", finger_first[0][0], lap));

    // sym_ready rises once W + N has closed
    wait_chip(pass_zero_chip(path, lap + 1) + 4);
    expect_register(0, C_STATUS, 32'h8, 32'h9, $sformatf("carrier 0 draining window %0d with sym_ready low", lap));
    need          = expected_count(0, held);
    jump_from[0]  = held;
    jump_count[0] = need;
    jump_to[0]    = lap;
    jump_armed[0] = 1'b1;
    allow_high[0] = lap + 1;
    stall_until   = core_cycle;

    need   = expected_count(0, lap);
    waited = 0;
    while (!arrived(0, lap, need) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    wait_complete(0, lap + 1);
    repeat (600) @(negedge clk_core);
    check_windows(0, held, held);
    check_windows(0, lap, lap + 1);
    check_counts(0, 0, 0, 1);
  endtask

  // ==========================================================================
  // Test: the first window after windows held through a lap
  // ==========================================================================

  // With +stall=N +lap every carrier has a random slot table, about three
  // quarters of the slots on and half of them flagged, and one to five
  // fingers whose latest one sits at chip 100, with a spread under 60
  // chips. Its long code is armed with a reference delay 28 to 34 chips
  // after that finger and loads window 2, so window 1, the fingers' first,
  // goes out unchanged. sym_ready falls once 327 symbols of carrier 0's
  // window 3 have been taken. On every carrier the window at the head then
  // keeps its bits, and the window behind it waits for N windows and goes
  // out unchanged, since it is 8 age ticks old or more.
  //
  // The stall lasts N windows and as many cycles as place carrier 0's next
  // save three chips after sym_ready rises, about 2,000 cycles with these
  // delays, while the held windows are still being sent. That save is the
  // state of the first window each carrier starts after its held ones,
  // which must carry its own bits, as must the two after it. LC_STATUS must
  // count window 1 and the window behind as sent without their bits, and
  // every window once.
  localparam int LAP_SYMBOLS = 327;
  localparam int LAP_LATEST  = 100;

  task automatic test_lap_stall(int windows);
    int          count       [4];
    int          earliest    [4];
    int          latest      [4];
    int          reference   [4];
    int          held        [4];
    int          behind      [4];
    int          held_need   [4];
    int          behind_need [4];
    int          next        [4];
    int          eighths;
    int          last;
    int          need;
    int          sent;
    int          waited;
    int          shown;
    int          release_chip;
    int          read_chip;
    int          save_chip;
    longint      save_cycle;
    longint      behind_end;
    longint      stall_start;
    bit          done;
    logic [31:0] value;

    if (windows < 257) begin
      fail($sformatf("a stall of %0d windows ends before the count comes round to the index of the window behind the held one", windows));
      return;
    end

    // carriers, fingers and paths
    for (int c = 0; c < 4; c++) begin
      new_carrier(c);
      model[c].set_pilot(110);
      channels_random(model[c], 30, 50);
      model[c].set_noise(5);
      count[c]    = 1 + $urandom_range(((fingers < 5) ? fingers : 5) - 1);
      earliest[c] = 8 * LAP_LATEST + 7;
      latest[c]   = 0;
      for (int f = 0; f < count[c]; f++) begin
        eighths = 8 * LAP_LATEST + $urandom_range(7) - ((f == 0) ? 0 : $urandom_range(8 * 59 - 8));
        if (eighths < earliest[c]) earliest[c] = eighths;
        if (eighths > latest[c]) latest[c] = eighths;
        add_path(c, eighths, $urandom_range(1), (f % 2 == 0) ? 80 - 10 * f : -50 + 10 * f, 30 + 10 * f);
      end
      reference[c] = LAP_LATEST + 28 + $urandom_range(6);
    end

    // fingers from window 1, long codes loaded at window 2
    for (int c = 0; c < 4; c++) begin
      write_tables(c, model[c]);
      for (int f = 0; f < count[c]; f++) prepare_finger(c, f, path_eighths[c][f], default_loop());
    end
    host.wait_idle();
    start_stream();
    wait_chip(LAP_LATEST + 20);
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < count[c]; f++) enable_finger(c, f, control_value(1'b0, 0, 1'b0, path_antenna[c][f], 1'b1));
    end
    settle_fingers();
    for (int c = 0; c < 4; c++) begin
      if (first_of_carrier(c, count[c]) != 1)
        fail($sformatf("carrier %0d starts at window %0d, the case needs window 1", c, first_of_carrier(c, count[c])));
      program_long_code(c, 2, reference[c] + 128 * 2, model[c]);
      plain_window[key_of(c, 1)] = 1'b1;
      note($sformatf("carrier %0d: %0d fingers from %0d to %0d eighths, reference delay %0d chips",
                     c, count[c], earliest[c], latest[c], reference[c]));
    end
    if (expected_count(0, 3) < LAP_SYMBOLS + 6)
      fail($sformatf("window 3 of carrier 0 has %0d symbols, too few to leave some in the partition at the stall",
                     expected_count(0, 3)));
    stall_carrier = 0;
    stall_window  = 3;
    stall_symbols = LAP_SYMBOLS;
    stall_cycles  = windows * WINDOW_CYCLES;
    stall_armed   = 1'b1;
    host.wait_idle();

    // The window at the head keeps its bits through the stall. Where a
    // carrier had sent all of its last window, the next one reaches the
    // head early in the stall. With 1 to 5 words left, which the top can
    // hold, it cannot be told which window is at the head.
    while (stall_armed && tb_chip < 128 * 7) @(negedge clk_smp);
    if (stall_armed) begin
      fail("sym_ready was never held low in window 3 of carrier 0");
      return;
    end
    stall_start = stall_until - stall_cycles;
    for (int c = 0; c < 4; c++) begin
      last = window_ref[c];
      need = expected_count(c, last);
      sent = got_count.exists(key_of(c, last)) ? got_count[key_of(c, last)] : 0;
      if (sent > 0 && sent == need) begin
        held[c] = last + 1;
      end else if (sent > 0 && need - sent >= 6) begin
        held[c] = last;
      end else begin
        fail($sformatf("carrier %0d has %0d of the %0d symbols of window %0d out at the stall, so its window at the head is not known",
                       c, sent, need, last));
        return;
      end
      behind[c]      = held[c] + 1;
      held_need[c]   = expected_count(c, held[c]);
      behind_need[c] = expected_count(c, behind[c]);
      allow_high[c]  = behind[c];
      plain_window[key_of(c, behind[c])] = 1'b1;
      note($sformatf("carrier %0d holds window %0d at the head and window %0d behind it", c, held[c], behind[c]));
    end

    // sym_ready rises three chips before carrier 0's first save after N windows
    save_chip   = int'((stall_until - stream_cycle) / 128) + 3;
    save_chip   = reference[0] + 128 * ((save_chip - reference[0] + 127) / 128);
    stall_until = stream_cycle + 128 * longint'(save_chip - 3);
    while (core_cycle < stall_until) @(negedge clk_core);
    release_chip = tb_chip;
    for (int c = 0; c < 4; c++) begin
      if (reference[c] + 128 * (behind[c] + 256) >= release_chip)
        fail($sformatf("sym_ready rose at chip %0d, before carrier %0d saved the state of window %0d", release_chip, c, behind[c] + 256));
    end
    note($sformatf("sym_ready high again at chip %0d, after %0d windows and %0d cycles", release_chip,
                   windows, stall_until - stall_start - longint'(windows) * WINDOW_CYCLES));

    // the rest of the held windows and the windows behind them
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int c = 0; c < 4; c++) if (!arrived(c, held[c], held_need[c]) || !arrived(c, behind[c], behind_need[c])) done = 1'b0;
    end while (!done && waited < 12000);
    repeat (64) @(negedge clk_core);
    read_chip = tb_chip;

    // Each carrier reads out next the first window that starts after its
    // window behind has left. The window before that one must start while
    // the window behind still waits, so that it is surely discarded.
    shown = 0;
    for (int c = 0; c < 4; c++) begin
      next[c] = behind[c] + 1;
      while (pass_zero_chip(earliest[c], next[c]) <= read_chip) next[c]++;
      if (!got_count.exists(key_of(c, behind[c]))
          || pass_zero_chip(earliest[c], next[c] - 1) >= int'((first_cycle[key_of(c, behind[c])] - stream_cycle) / 128))
        fail($sformatf("window %0d of carrier %0d starts after window %0d is sent, so the case cannot tell whether it is read out",
                       next[c] - 1, c, behind[c]));
      behind_end = 0;
      foreach (pin_cycle[i]) if (pin_key[i] == key_of(c, behind[c])) behind_end = pin_cycle[i];
      save_cycle = stream_cycle + 128 * longint'(reference[c] + 128 * next[c]) + 4 * carrier_cycle[c][0];
      if (save_cycle < behind_end - 64) begin
        shown++;
        note($sformatf("carrier %0d saved the state of window %0d %0d cycles from the rise of sym_ready, with window %0d still being sent",
                       c, next[c], save_cycle - stall_until, behind[c]));
      end else begin
        note($sformatf("carrier %0d saved the state of window %0d after window %0d had been sent", c, next[c], behind[c]));
      end
      window_ref[c] = next[c];
      allow_low[c]  = next[c];
      allow_high[c] = OPEN;
    end
    if (shown == 0) fail("no carrier saved the state of its next window while its held windows were sent, so the case shows nothing");
    for (int c = 0; c < 4; c++) check_windows(c, 1, behind[c]);

    // the three windows after the stall, and the counts
    for (int w = 0; w < 3; w++) begin
      for (int c = 0; c < 4; c++) wait_complete(c, next[c] + w);
    end
    repeat (600) @(negedge clk_core);
    for (int c = 0; c < 4; c++) begin
      check_windows(c, next[c], next[c] + 2);
      read_register(TOP, long_code_base(c) + LC_STATUS, value);
      if (value[31:16] != 16'(windows_delivered(c)) || value[15:8] != 8'd2)
        fail($sformatf("carrier %0d: LC_STATUS shows %0d windows sent and %0d without their long-code bits, %0d and 2 due",
                       c, value[31:16], value[15:8], windows_delivered(c)));
      else
        pass($sformatf("carrier %0d: %0d windows sent, windows 1 and %0d without their long-code bits", c, value[31:16], behind[c]));
      read_register(c, C_COUNTS, value);
      if (value[15:0] != 16'(windows_delivered(c)) || value[31:16] != 16'(next[c] - behind[c] - 1))
        fail($sformatf("carrier %0d: C_COUNTS shows %0d windows drained and %0d overruns, %0d and %0d due",
                       c, value[15:0], value[31:16], windows_delivered(c), next[c] - behind[c] - 1));
      else
        pass($sformatf("carrier %0d: %0d windows drained, windows %0d to %0d discarded", c, value[15:0], behind[c] + 1, next[c] - 1));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // The design's assertions wait for the first reset, because a netlist
  // that starts from random state holds its reset synchronizers' state
  // until they are clocked.
  initial $assertoff;

  initial begin
    errors            = 0;
    checks            = 0;
    symbol_failures   = 0;
    bench_started     = 1'b0;
    clocks_on         = 1'b0;
    stream_on         = 1'b0;
    tb_chip           = 0;
    tb_cycle          = 0;
    tick              = 0;
    origin            = 0;
    core_cycle        = 0;
    sym_offer         = 1'b0;
    sym_held          = 1'b0;
    ready_low_percent = 0;
    ready_burst_low   = 0;
    smp_stretch_every = 0;
    smp_phase_ns      = 1.3;
    scan_clocking     = 1'b0;
    scan_stream_on    = 1'b0;
    scan_cycle        = 0;
    hold_from_chip    = 0;
    status_hold       = 1'b0;
    hold_to_chip      = 0;
    stall_armed       = 1'b0;
    stall_until       = 0;
    budget_on         = 1'b0;
    budget_from       = 0;
    budget_low        = 0;
    budget_next       = 0;
    watchdog_windows  = 0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    smp_data          = '0;
    sym_ready         = 1'b1;
    rst_core_n        = 1'b0;
    rst_smp_n         = 1'b0;
    rst_host_n        = 1'b0;
    for (int c = 0; c < 4; c++) begin
      window_ref[c]        = 0;
      allow_low[c]         = -OPEN;
      allow_high[c]        = OPEN;
      symbol_total[c]      = 0;
      last_symbol_cycle[c] = 0;
      switch_window[c]     = OPEN;
      discarded_window[c]  = NONE;
      window_shift[c]      = 0;
      jump_armed[c]        = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.3578;
    if (!$value$plusargs("order=%s", bus_order)) bus_order = "standard";
    if (bus_order != "standard" && bus_order != "carrier" && bus_order != "phase0") begin
      fail($sformatf("unknown sample bus order %s", bus_order));
      bus_order = "standard";
    end
    set_bus_order();
    void'($urandom(seed));
    if (test_name == "grid") smp_stretch_every = 2;
    long_stall = 0;
    if (test_name == "longcode") void'($value$plusargs("stall=%d", long_stall));
    watchdog_windows = (test_name == "fingers") ? 24.0 : (long_stall > 0) ? 16.0 + long_stall : 8.0;
    note($sformatf("test %s, seed %0d, clk_core period %0.4f ns, %s sample bus order", test_name, seed, core_period, bus_order));

    clocks_on = 1'b1;
    if (test_name == "fingers") check_scan_clocking();
    reset_all();
    probe_fingers();

    case (test_name)
      "workload":   test_workload();
      "lengths":    test_lengths();
      "resets": begin
        if (!$value$plusargs("reset=%s", reset_name)) reset_name = "core";
        if (reset_name == "core") test_reset_core(1'b0);
        else if (reset_name == "host,core") test_reset_core(1'b1);
        else if (reset_name == "sample") test_reset_smp();
        else if (reset_name == "host") test_reset_host();
        else fail($sformatf("unknown reset %s", reset_name));
      end
      "grid":       test_grid();
      "tables":     test_tables();
      "spread":     test_spread();
      "loop":       test_loop();
      "longcode": begin
        if (long_stall > 0 && $test$plusargs("idle")) test_idle_stall(long_stall);
        else if (long_stall > 0 && $test$plusargs("lap")) test_lap_stall(long_stall);
        else if (long_stall > 0) test_long_stall(long_stall);
        else test_longcode();
      end
      "fingers": begin
        test_fingers();
        restart_bench();
        test_walk();
      end
      "overrun":    test_overrun();
      "budget":     test_budget();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d checks passed, %0d symbols checked, %0d failures", checks,
                   symbol_total[0] + symbol_total[1] + symbol_total[2] + symbol_total[3], errors + host.errors));
    if (errors == 0 && host.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
