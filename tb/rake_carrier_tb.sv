// ============================================================================
// rake_carrier_tb.sv
// Self-checking testbench of the carrier partition
// ============================================================================

`timescale 1ns/1ps

module rake_carrier_tb;

  import rake_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int WINDOW_CYCLES = 16384;
  localparam int CHIP_CYCLES   = 128;
  localparam int FINGERS       = 5;
  localparam int FINGER_SLOTS  = 16;
  localparam int NONE          = -1000000;
  localparam int OPEN          = 1000000;
  localparam int READY_EDGE    = 260;
  localparam int SLOT_WAIT     = 2048;

  localparam int F_CTRL     = 'h0;
  localparam int F_TIMING   = 'h1;
  localparam int F_LOOP     = 'h2;
  localparam int F_STATE    = 'h8;
  localparam int F_POSITION = 'h9;
  localparam int F_ENERGY   = 'hA;
  localparam int F_ESTIMATE = 'hB;
  localparam int F_COUNTS   = 'hC;
  localparam int C_STATUS   = 'h100;
  localparam int C_COUNTS   = 'h101;
  localparam int C_CLEAR    = 'h102;
  localparam int SLOT_ROW   = 'h200;
  localparam int MASK_ROW   = 'h300;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core = 1'b0;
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
  logic [57:0] sym_data;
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

  string       test_name;
  string       reset_name;
  int unsigned seed;
  real         core_period = 6.3578;
  int          errors = 0;
  int          checks = 0;
  int          fingers;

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

  `include "rake_carrier_tb_release.svh"

  // ==========================================================================
  // Clock, edges and reset
  // ==========================================================================

  bit     clock_on = 1'b0;
  longint cycle;
  longint release_cycle;
  bit     reset_seen;

  initial begin
    wait (clock_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Edge n after a release is cycle - release_cycle, edge 1 being the first
  // rising edge after rst_core_n rises.
  always @(posedge rst_core_n) release_cycle = cycle;

  function automatic longint edge_now();
    return cycle - release_cycle;
  endfunction

  // ==========================================================================
  // Carrier model
  // ==========================================================================

  // model gives the symbols of every window below switch_window and later
  // those from it on; source gives the samples being sent.
  rake_carrier_model model;
  rake_carrier_model later;
  rake_carrier_model source;
  int                switch_window;
  int                path_eighths [$];
  int                path_antenna [$];

  function automatic rake_carrier_model model_for(int window);
    if (later != null && window >= switch_window) return later;
    return model;
  endfunction

  function automatic void new_carrier();
    model         = new(0, seed * 16);
    later         = null;
    switch_window = OPEN;
    source        = model;
    path_eighths.delete();
    path_antenna.delete();
  endfunction

  function automatic void add_path(int eighths, int antenna, int gain_i, int gain_q);
    model.add_path(eighths, antenna, gain_i, gain_q);
    path_eighths.push_back(eighths);
    path_antenna.push_back(antenna);
  endfunction

  // Three delays on both antennas or on antenna 0, 3.25 and 9.625 chips
  // apart, or 3 and 9 chips apart to keep one sample phase
  function automatic void standard_paths(int base, int antennas, bit same_phase = 1'b0);
    int offsets [3];
    offsets = same_phase ? '{0, 24, 72} : '{0, 26, 77};
    for (int i = 0; i < 3; i++) begin
      add_path(base + offsets[i], 0, 80 - 30 * i, 30 + 10 * i);
      if (antennas > 1) add_path(base + offsets[i], 1, -40 + 25 * i, 70 - 20 * i);
    end
  endfunction

  // every slot at length 128; slot (0, 0) carries the pilot
  function automatic void channels_full(rake_carrier_model target, int amplitude);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 128; k++) target.add_channel(l, k, 6, k[0], (l == 0 && k == 0) ? 0 : amplitude);
    end
  endfunction

  // Each mask set carries every length from 4 to 128, on codes drawn at
  // random from the free part of the code tree.
  function automatic void channels_mixed(rake_carrier_model target, int amplitude, int flag_percent, int reserved_code);
    int lengths [8];
    bit taken [128];
    int length;
    int start;
    int code;
    bit free;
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
        target.add_channel(l, code, $clog2(length) - 1, $urandom_range(99) < flag_percent,
                           amplitude + $urandom_range(amplitude));
      end
    end
  endfunction

  // ==========================================================================
  // Sample port
  // ==========================================================================

  // Sample s (phase s mod 8 of bench chip s / 8) is offered at stream cycle
  // 16 s plus a jitter of 0 to jitter_max cycles, as the top's crossing
  // delivers it, or at phase_cycle of its phase within the chip for another
  // order of the bus words. stream_cycle counts falling edges from the first
  // sample.
  int     phase_cycle [8] = '{0, 16, 32, 48, 64, 80, 96, 112};
  bit     stream_on;
  longint stream_cycle;
  longint sample_index;
  int     sample_jitter;
  int     jitter_max;
  bit     flush_request;
  longint flush_cycle;
  longint flush_at = -1;
  bit     flushed;
  bit     drive_on;
  bit     filler_on = 1'b1;

  always @(negedge clk_core) if (drive_on) begin
    smp_valid = 1'b0;
    smp_flush = 1'b0;
    if (filler_on) smp_data = {3'($urandom), 40'({$urandom, $urandom})};
    if (flush_request || (stream_on && stream_cycle == flush_at)) begin
      smp_flush     = 1'b1;
      flush_request = 1'b0;
      flush_cycle   = stream_cycle;
      flushed       = 1'b1;
    end
    if (stream_on) begin
      if (stream_cycle == CHIP_CYCLES * (sample_index / 8) + phase_cycle[sample_index % 8] + sample_jitter) begin
        smp_valid = 1'b1;
        smp_data  = {3'(sample_index % 8), source.sample(int'(sample_index / 8), int'(sample_index % 8))};
        sample_index++;
        sample_jitter = $urandom_range(jitter_max);
      end
      stream_cycle++;
    end
  end

  function automatic int bench_chip();
    return int'(stream_cycle / CHIP_CYCLES);
  endfunction

  task automatic start_stream();
    @(negedge clk_core);
    stream_cycle  = 0;
    sample_index  = 0;
    sample_jitter = 0;
    stream_on     = 1'b1;
    note("sample stream started");
  endtask

  task automatic wait_chip(int chip);
    while (bench_chip() < chip) @(negedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [23:0] data;
    bit          table_taken;
    longint      taken;
  } request_t;

  request_t        requests   [$];
  request_t        open_reads [$];
  int              next_id;
  bit              done       [int];
  longint          done_tick  [int];
  longint          done_edge  [int];
  bit              answered   [int];
  logic [31:0]     answer     [int];
  bit              offer_now;
  bit              taken_now;
  bit              cfg_offered;
  longint          ready_due;
  int              cfg_gap_percent;
  int              slot_wait_longest = 0;

  // Registers as written since the last reset, and the tables as written
  // since power-on
  logic [10:0] ctrl_shadow   [FINGER_SLOTS];
  logic [17:0] timing_shadow [FINGER_SLOTS];
  logic [15:0] loop_shadow   [FINGER_SLOTS];
  logic [15:0] slot_shadow   [128];
  logic [23:0] mask_shadow   [32];

  function automatic void clear_shadows();
    for (int f = 0; f < FINGER_SLOTS; f++) begin
      ctrl_shadow[f]   = '0;
      timing_shadow[f] = '0;
      loop_shadow[f]   = '0;
    end
  endfunction

  function automatic bit is_slot_row(logic [11:0] addr);
    return addr[11:7] == 5'b00100;
  endfunction

  function automatic bit is_mask_row(logic [11:0] addr);
    return addr[11:5] == 7'b0011000;
  endfunction

  function automatic void apply_write(request_t request);
    int f;
    f = int'(request.addr[7:4]);
    if (request.addr[11:8] == 4'h0 && f < FINGERS) begin
      case (request.addr[3:0])
        4'h0:    ctrl_shadow[f]   = request.data[10:0];
        4'h1:    timing_shadow[f] = request.data[17:0];
        4'h2:    loop_shadow[f]   = request.data[15:0];
        default: ;
      endcase
    end
    if (request.table_taken && is_slot_row(request.addr)) slot_shadow[request.addr[6:0]] = request.data[15:0];
    if (request.table_taken && is_mask_row(request.addr)) mask_shadow[request.addr[4:0]] = request.data[23:0];
  endfunction

  // table_taken tells whether a table write must be accepted (carrier idle)
  function automatic int post_write(int addr, logic [23:0] data, bit table_taken = 1'b1);
    request_t request;
    request.id          = next_id++;
    request.write       = 1'b1;
    request.addr        = 12'(addr);
    request.data        = data;
    request.table_taken = table_taken;
    request.taken       = 0;
    requests.push_back(request);
    return request.id;
  endfunction

  function automatic int post_read(int addr);
    request_t request;
    request.id          = next_id++;
    request.write       = 1'b0;
    request.addr        = 12'(addr);
    request.data        = 24'($urandom);
    request.table_taken = 1'b0;
    request.taken       = 0;
    requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_taken(int id);
    while (!done.exists(id)) @(negedge clk_core);
  endtask

  task automatic wait_idle();
    while (requests.size() != 0 || open_reads.size() != 0 || cfg_offered) @(negedge clk_core);
  endtask

  task automatic read_register(input int addr, output logic [31:0] value);
    int     id;
    longint posted;
    id     = post_read(addr);
    posted = cycle;
    while (!answered.exists(id) && cycle < posted + 4000 && rst_core_n === 1'b1) @(negedge clk_core);
    if (!answered.exists(id)) begin
      fail($sformatf("read of 0x%03x not answered", addr));
      value = 'x;
      return;
    end
    value = answer[id];
    answer.delete(id);
    answered.delete(id);
    if ($isunknown(value)) fail($sformatf("read of 0x%03x returns 0x%08x", addr, value));
  endtask

  task automatic expect_register(int addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, addr, value, expected, mask));
    else
      pass($sformatf("%s: 0x%03x reads 0x%08x", what, addr, value & mask));
  endtask

  // Registers that hold what was written: finger settings and table rows
  task automatic expect_written(int addr, string what);
    int          f;
    logic [31:0] expected;
    f        = (addr >> 4) & 15;
    expected = 32'd0;
    if (addr < 'h100 && f < FINGERS) begin
      case (addr & 15)
        F_CTRL:   expected = 32'(ctrl_shadow[f]);
        F_TIMING: expected = 32'(timing_shadow[f]);
        F_LOOP:   expected = 32'(loop_shadow[f]);
        default:  ;
      endcase
    end
    if (is_slot_row(12'(addr))) expected = 32'(slot_shadow[addr & 127]);
    if (is_mask_row(12'(addr))) expected = 32'(mask_shadow[addr & 31]);
    expect_register(addr, expected, 32'hFFFF_FFFF, what);
  endtask

  always @(posedge clk_core) begin
    cycle++;
    taken_now = offer_now && rst_core_n === 1'b1;
  end

  // Inputs change and outputs are sampled at the falling edge. A request
  // taken at edge T is answered at edge T + 2 (a slot row later), and
  // cfg_ready rises again at T + 7, or 5 edges after a slot row's answer.
  // Unoffered, cfg_ready is high every second cycle.
  always @(negedge clk_core) if (drive_on) begin : cfg_port
    request_t request;

    if (taken_now) begin
      request       = requests.pop_front();
      request.taken = cycle;
      done[request.id]      = 1'b1;
      done_tick[request.id] = stream_cycle;
      done_edge[request.id] = edge_now();
      if (request.write) begin
        apply_write(request);
        ready_due = cycle + 7;
      end else begin
        open_reads.push_back(request);
        ready_due = is_slot_row(request.addr) ? OPEN : cycle + 7;
      end
      cfg_offered = 1'b0;
      taken_now   = 1'b0;
    end

    if (reset_seen && rst_core_n === 1'b1) begin
      if (sts_valid === 1'b1) begin
        if (open_reads.size() == 0) begin
          fail($sformatf("sts_valid with no read open (sts_data 0x%08x)", sts_data));
        end else begin
          request = open_reads.pop_front();
          if (!is_slot_row(request.addr) && cycle != request.taken + 2)
            fail($sformatf("read of 0x%03x taken at cycle %0d answered at %0d", request.addr, request.taken, cycle));
          if (is_slot_row(request.addr)) begin
            ready_due = cycle + 5;
            if (cycle - request.taken > slot_wait_longest) slot_wait_longest = int'(cycle - request.taken);
          end
          answered[request.id] = 1'b1;
          answer[request.id]   = sts_data;
        end
      end else if (sts_valid !== 1'b0) begin
        fail("sts_valid unknown");
      end
      if (open_reads.size() != 0) begin
        if (!is_slot_row(open_reads[0].addr) && cycle > open_reads[0].taken + 2)
          fail($sformatf("read of 0x%03x not answered at edge T + 2", open_reads[0].addr));
        if (is_slot_row(open_reads[0].addr) && cycle > open_reads[0].taken + SLOT_WAIT) begin
          fail($sformatf("slot row read 0x%03x not answered within %0d cycles", open_reads[0].addr, SLOT_WAIT));
          void'(open_reads.pop_front());
        end
      end
      if (ready_due != OPEN && ready_due != NONE && cfg_ready !== (cycle >= ready_due))
        fail($sformatf("cfg_ready is %b at cycle %0d, next rise due at %0d", cfg_ready, cycle, ready_due));
      if (ready_due == NONE && cfg_ready === 1'b1) begin
        if (edge_now() != READY_EDGE && test_mode === 1'b0)
          fail($sformatf("cfg_ready first high at edge %0d after the release, expected %0d", edge_now(), READY_EDGE));
        ready_due = cycle;
      end
    end

    // a request stays offered, unchanged, until it is taken
    if (!cfg_offered && requests.size() != 0 && $urandom_range(99) >= cfg_gap_percent) begin
      cfg_valid   = 1'b1;
      cfg_write   = requests[0].write;
      cfg_addr    = requests[0].addr;
      cfg_data    = requests[0].data;
      cfg_offered = 1'b1;
    end else if (!cfg_offered) begin
      cfg_valid = 1'b0;
      if (filler_on) begin
        cfg_write = 1'($urandom);
        cfg_addr  = 12'($urandom);
        cfg_data  = 24'($urandom);
      end
    end
    offer_now = cfg_valid && cfg_ready === 1'b1 && rst_core_n === 1'b1;
    if (reset_seen && rst_core_n === 1'b1 && cfg_ready === 1'b1 && ready_due != OPEN && ready_due != NONE && !offer_now)
      ready_due = cycle + 2;
  end

  // ==========================================================================
  // Symbol port
  // ==========================================================================

  bit          sym_offer;
  logic [57:0] sym_word;
  bit          sym_held;
  logic [57:0] sym_held_word;
  bit          reset_between;
  int          ready_low_percent;
  int          ready_burst_low;
  int          hold_from_chip;
  int          hold_to_chip;

  bit [511:0]  got             [int];
  int          got_count       [int];
  longint      first_cycle     [int];
  longint      window_products [int];
  int          window_ref;
  int          allow_low;
  int          allow_high;
  int          discarded_window;
  int          symbol_total = 0;
  int          last_window;
  int          last_slot;

  // Window fields of the word. Every window but one held through a stall
  // lives for less than 2,048 chips, so it meets one age tick at most, and
  // one more where the chip count restarts after a flush.
  int          word_window;
  int          word_age;
  int          age_limit       [int];
  int          window_age      [int];

  // A window with two allowed outcomes: the model's, or alternative's
  rake_carrier_model alternative;
  int                either_window = NONE;
  int                either_model;
  int                either_alternative;

  function automatic int length_of(bit [3:0] entry);
    return (entry[2:0] >= 1 && entry[2:0] <= 6) ? (1 << (entry[2:0] + 1)) : 0;
  endfunction

  function automatic void either_symbol(rake_carrier_model target, int window, int slot, int value_i, int value_q);
    int model_i;
    int model_q;
    int other_i;
    int other_q;
    bit model_match;
    bit other_match;
    model_match = target.expected_sum(window, slot, model_i, model_q) && model_i == value_i && model_q == value_q;
    other_match = alternative.expected_sum(window, slot, other_i, other_q) && other_i == value_i && other_q == value_q;
    if (model_match) either_model++;
    if (other_match) either_alternative++;
    if (!model_match && !other_match)
      fail($sformatf("symbol of window %0d slot (%0d, %0d) is (%0d, %0d), expected (%0d, %0d) or (%0d, %0d)",
                     window, slot / 128, slot % 128, value_i, value_q, model_i, model_q, other_i, other_q));
  endfunction

  function automatic void collect(logic [57:0] word);
    int                slot;
    int                window;
    int                age;
    int                age_most;
    bit                first_due;
    int                value_i;
    int                value_q;
    int                expect_i;
    int                expect_q;
    bit [3:0]          entry;
    rake_carrier_model target;

    if ($isunknown(word)) begin
      fail($sformatf("symbol word 0x%015x has unknown bits", word));
      return;
    end
    slot    = int'(word[44:36]);
    value_i = int'(signed'(word[31:16]));
    value_q = int'(signed'(word[15:0]));
    window  = full_window(window_ref, int'(word[52:45]), 8);
    age     = int'(word[57:54]);
    if (window > window_ref) window_ref = window;
    symbol_total++;

    // first flag and age
    first_due = window != word_window;
    if (word[53] !== first_due)
      fail($sformatf("symbol of window %0d slot %0d has first flag %b, due %b", window, slot, word[53], first_due));
    if (!first_due && age < word_age)
      fail($sformatf("symbol of window %0d slot %0d has age %0d after %0d", window, slot, age, word_age));
    age_most = age_limit.exists(window) ? age_limit[window] : flushed ? 2 : 1;
    if (age > age_most)
      fail($sformatf("symbol of window %0d slot %0d has age %0d, at most %0d allowed", window, slot, age, age_most));
    word_window        = window;
    word_age           = age;
    window_age[window] = age;

    if (window < last_window || (window == last_window && slot <= last_slot))
      fail($sformatf("symbol of window %0d slot %0d after window %0d slot %0d", window, slot, last_window, last_slot));
    last_window = window;
    last_slot   = slot;

    if (!got.exists(window)) begin
      got[window]             = '0;
      got_count[window]       = 0;
      first_cycle[window]     = cycle;
      window_products[window] = 0;
    end
    if (window < allow_low || window > allow_high) begin
      fail($sformatf("symbol of window %0d slot %0d outside the windows allowed now (%0d to %0d)",
                     window, slot, allow_low, allow_high));
      return;
    end
    if (window == discarded_window) begin
      fail($sformatf("symbol of window %0d slot %0d from a discarded window", window, slot));
      return;
    end
    if (got[window][slot]) begin
      fail($sformatf("symbol of window %0d slot %0d delivered twice", window, slot));
      return;
    end
    got[window][slot] = 1'b1;
    got_count[window]++;

    target = model_for(window);
    entry  = target.slot_entry(slot / 128, slot % 128);
    if (word[35:32] !== {entry[2:0], entry[3]})
      fail($sformatf("symbol of window %0d slot %0d carries length code %0d flag %b, expected %0d and %b",
                     window, slot, word[35:33], word[32], entry[2:0], entry[3]));
    if (window == either_window) begin
      either_symbol(target, window, slot, value_i, value_q);
    end else if (!target.expected_sum(window, slot, expect_i, expect_q))
      fail($sformatf("symbol of window %0d slot %0d (%0d, %0d) where none is expected", window, slot, value_i, value_q));
    else if (expect_i != value_i || expect_q != value_q)
      fail($sformatf("symbol of window %0d slot (%0d, %0d), length %0d, is (%0d, %0d), expected (%0d, %0d)",
                     window, slot / 128, slot % 128, length_of(entry), value_i, value_q, expect_i, expect_q));
    window_products[window] += longint'(length_of(entry)) * target.contributing(window);
  endfunction

  always @(negedge rst_core_n) reset_between = 1'b1;

  always @(negedge clk_core) if (drive_on) begin : sym_port
    int phase;
    if (reset_between) word_window = NONE;
    if (sym_offer && rst_core_n === 1'b1 && !reset_between) collect(sym_word);

    if (sym_held && rst_core_n === 1'b1 && !reset_between && (sym_valid !== 1'b1 || sym_data !== sym_held_word))
      fail($sformatf("sym_data 0x%015x withdrawn or changed before it was taken", sym_held_word));
    if (reset_seen && rst_core_n === 1'b1 && sym_valid !== 1'b0 && sym_valid !== 1'b1) fail("sym_valid unknown");
    reset_between = 1'b0;

    phase     = int'(stream_cycle % WINDOW_CYCLES);
    sym_ready = !(stream_on && phase < ready_burst_low) && !($urandom_range(99) < ready_low_percent)
                && !(bench_chip() >= hold_from_chip && bench_chip() < hold_to_chip);
    sym_offer     = reset_seen && sym_valid === 1'b1 && sym_ready;
    sym_word      = sym_data;
    sym_held      = reset_seen && sym_valid === 1'b1 && !sym_ready;
    sym_held_word = sym_data;
  end

  function automatic int expected_count(int window);
    rake_carrier_model target;
    int                count;
    int                value_i;
    int                value_q;
    target = model_for(window);
    count  = 0;
    for (int s = 0; s < 512; s++) if (target.expected_sum(window, s, value_i, value_q)) count++;
    return count;
  endfunction

  // Waits until every expected symbol of the window has come, or until it
  // is a whole window overdue.
  task automatic wait_complete(int window, int shift = 0);
    int need;
    need = expected_count(window);
    while (!(got_count.exists(window) && got_count[window] >= need) && bench_chip() < 128 * (window - shift + 3) + 200)
      wait_cycles(64);
  endtask

  task automatic wait_first_symbol(int window);
    while (!got_count.exists(window) && bench_chip() < 128 * (window + 3) + 200) wait_cycles(16);
    if (!got_count.exists(window)) fail($sformatf("no symbol of window %0d", window));
  endtask

  function automatic void check_windows(int first, int last);
    rake_carrier_model target;
    int                expected_total;
    int                missing;
    int                value_i;
    int                value_q;
    expected_total = 0;
    missing        = 0;
    for (int w = first; w <= last; w++) begin
      target = model_for(w);
      for (int s = 0; s < 512; s++) begin
        if (!target.expected_sum(w, s, value_i, value_q)) continue;
        expected_total++;
        if (!got.exists(w) || !got[w][s]) begin
          missing++;
          if (missing <= 8) note($sformatf("missing symbol: window %0d slot (%0d, %0d)", w, s / 128, s % 128));
        end
      end
    end
    if (missing > 0)
      fail($sformatf("windows %0d to %0d: %0d of %0d expected symbols missing", first, last, missing, expected_total));
    else if (expected_total == 0)
      fail($sformatf("windows %0d to %0d: the model expects no symbol", first, last));
    else
      pass($sformatf("windows %0d to %0d: all %0d symbols delivered and equal to the model", first, last, expected_total));
  endfunction

  task automatic expect_quiet(int cycles, string why);
    int counted;
    counted = symbol_total;
    wait_cycles(cycles);
    if (symbol_total != counted) fail($sformatf("%0d symbols sent %s", symbol_total - counted, why));
    else pass($sformatf("no symbol for %0d cycles %s", cycles, why));
  endtask

  // ==========================================================================
  // Reset rules
  // ==========================================================================

  // Outputs are low while rst_core_n is asserted, judged once it has acted
  always @(negedge clk_core) begin
    if (reset_seen && rst_core_n === 1'b0 && (cfg_ready !== 1'b0 || sts_valid !== 1'b0 || sym_valid !== 1'b0))
      fail($sformatf("outputs not low in reset: cfg_ready %b sts_valid %b sym_valid %b", cfg_ready, sts_valid, sym_valid));
  end

  // Outputs fall with the assertion itself, not at a clock edge. A request
  // taken at the edge just before is dropped, and open reads are never
  // answered.
  task automatic assert_reset();
    rst_core_n = 1'b0;
    if (taken_now) begin
      request_t dropped;
      dropped = requests.pop_front();
      note($sformatf("request for 0x%03x taken just before the reset is dropped", dropped.addr));
      taken_now   = 1'b0;
      cfg_offered = 1'b0;
    end
    offer_now = 1'b0;
    #0.05;
    reset_seen = 1'b1;
    if (cfg_ready !== 1'b0 || sts_valid !== 1'b0 || sym_valid !== 1'b0)
      fail($sformatf("outputs not cleared by the assertion of rst_core_n: cfg_ready %b sts_valid %b sym_valid %b",
                     cfg_ready, sts_valid, sym_valid));
    if (open_reads.size() != 0) note($sformatf("%0d reads open at the assertion, never answered", open_reads.size()));
    open_reads.delete();
    ready_due = NONE;
    clear_shadows();
  endtask

  // Released a fraction of the period after a rising edge
  task automatic release_reset(int percent);
    @(posedge clk_core);
    #(core_period * percent / 100.0);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint started;
    started = cycle;
    while (cfg_ready !== 1'b1 && cycle < started + 1000) @(negedge clk_core);
    if (cfg_ready !== 1'b1) fail("cfg_ready never rose after the release");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_windows = 0.0;

  initial begin
    wait (watchdog_windows > 0);
    #(watchdog_windows * WINDOW_CYCLES * core_period);
    $error("watchdog: test %s still running after %0.1f windows", test_name, watchdog_windows);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Tables and finger count
  // ==========================================================================

  task automatic write_tables(rake_carrier_model target);
    for (int p = 0; p < 128; p++) void'(post_write(SLOT_ROW + p, 24'(target.slot_row(p))));
    for (int r = 0; r < 32; r++) void'(post_write(MASK_ROW + r, target.mask_row(r)));
    wait_idle();
  endtask

  // Fingers at or above FINGERS ignore writes and read zero.
  task automatic probe_fingers();
    logic [31:0] value;
    bit          present [FINGER_SLOTS];
    for (int f = 0; f < FINGER_SLOTS; f++) void'(post_write(16 * f + F_CTRL, 24'({7'(f + 1), 3'b100})));
    fingers = 0;
    for (int f = 0; f < FINGER_SLOTS; f++) begin
      read_register(16 * f + F_CTRL, value);
      present[f] = value === 32'({7'(f + 1), 3'b100});
      if (!present[f] && value !== 32'd0)
        fail($sformatf("F_CTRL of finger %0d reads 0x%08x, neither the value written nor zero", f, value));
      if (present[f] && fingers == f) fingers = f + 1;
    end
    for (int f = fingers; f < FINGER_SLOTS; f++) if (present[f]) fail($sformatf("finger %0d answers beyond %0d", f, fingers));
    if (fingers != FINGERS) fail($sformatf("%0d fingers answer, %0d are built", fingers, FINGERS));
    else pass($sformatf("%0d fingers answer, the rest read zero", fingers));
    for (int f = 0; f < FINGER_SLOTS; f++) void'(post_write(16 * f + F_CTRL, 0));
    wait_idle();
    $display("FIGURE fingers_per_carrier %0d", fingers);
  endtask

  // ==========================================================================
  // Fingers
  // ==========================================================================

  // Timing registers count from the bench chip at which the partition's chip
  // count last restarted.
  int        origin;
  int        finger_eighths [FINGER_SLOTS];
  bit [10:0] finger_ctrl    [FINGER_SLOTS];
  bit [15:0] finger_loop    [FINGER_SLOTS];
  int        finger_first   [FINGER_SLOTS];

  typedef struct {
    int     finger;
    int     id;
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

  function automatic bit [15:0] default_loop();
    return loop_value(1, 2, 4, 8);
  endfunction

  function automatic longint delay_ticks(int eighths);
    return longint'(eighths >>> 3) * CHIP_CYCLES + phase_cycle[eighths & 7];
  endfunction

  // First window of a change taking effect at change_tick: chip 0 at least
  // 18 chips later, or 132 where the window has the parity of one still
  // processed
  function automatic int first_window_at(longint change_tick, int eighths, int busy_window);
    longint offset;
    longint start;
    int     window;
    int     need;
    offset = delay_ticks(eighths);
    window = int'(floor_div(change_tick - offset, WINDOW_CYCLES)) + 1;
    forever begin
      start = longint'(window) * WINDOW_CYCLES + offset;
      need  = (busy_window != NONE && ((window - busy_window) & 1) == 0) ? 132 : 18;
      if (start - change_tick >= need * CHIP_CYCLES) return window;
      window++;
    end
  endfunction

  task automatic prepare_finger(int finger, int eighths, bit [15:0] loop);
    finger_eighths[finger] = eighths;
    finger_loop[finger]    = loop;
    void'(post_write(16 * finger + F_LOOP, 24'(loop)));
    void'(post_write(16 * finger + F_TIMING, 24'(timing_value(eighths))));
  endtask

  task automatic enable_finger(int finger, bit [10:0] ctrl, bit to_later = 1'b0);
    change_t change;
    finger_ctrl[finger]  = ctrl;
    change.finger        = finger;
    change.id            = post_write(16 * finger + F_CTRL, 24'(ctrl));
    change.busy_window   = NONE;
    change.at_boundary   = 1'b0;
    change.boundary_tick = 0;
    change.to_later      = to_later;
    changes.push_back(change);
  endtask

  // New timing for a receiving finger: it takes effect at the next boundary,
  // after which the window just received is still processed.
  task automatic retime_finger(int finger, int eighths);
    change_t change;
    longint  old_offset;
    int      last_received;
    old_offset    = delay_ticks(finger_eighths[finger]);
    last_received = int'(floor_div(stream_cycle + 16 - old_offset, WINDOW_CYCLES));
    change.finger        = finger;
    change.id            = post_write(16 * finger + F_TIMING, 24'(timing_value(eighths)));
    change.busy_window   = last_received;
    change.at_boundary   = 1'b1;
    change.boundary_tick = longint'(last_received + 1) * WINDOW_CYCLES + old_offset;
    change.to_later      = 1'b0;
    changes.push_back(change);
    model.disable_finger(finger, last_received);
    note($sformatf("finger %0d moves from %0d to %0d eighths after window %0d", finger, finger_eighths[finger],
                   eighths, last_received));
    finger_eighths[finger] = eighths;
  endtask

  // Disable at the next boundary; returns the last window received
  task automatic disable_finger(int finger, output int last_received);
    longint offset;
    offset        = delay_ticks(finger_eighths[finger]);
    last_received = int'(floor_div(stream_cycle + 16 - offset, WINDOW_CYCLES));
    finger_ctrl[finger][0] = 1'b0;
    void'(post_write(16 * finger + F_CTRL, 24'(finger_ctrl[finger])));
    model.disable_finger(finger, last_received);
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
      wait_taken(change.id);
      change_tick = change.at_boundary ? change.boundary_tick : done_tick[change.id] + 2;
      if (change.at_boundary) while (stream_cycle < change.boundary_tick + 2 * CHIP_CYCLES) @(negedge clk_core);
      early = first_window_at(change_tick, finger_eighths[change.finger], change.busy_window);
      late  = first_window_at(change_tick + CHIP_CYCLES / 2, finger_eighths[change.finger], change.busy_window);
      read_register(16 * change.finger + F_STATE, state);
      first = full_window(early, int'(state[11:4]), 8);
      if (!state[3]) begin
        fail($sformatf("finger %0d: F_STATE 0x%08x does not show a first window", change.finger, state));
        first = early;
      end else if (first != early && first != late) begin
        fail($sformatf("finger %0d: first window %0d, expected %0d", change.finger, first, early));
        first = early;
      end else begin
        pass($sformatf("finger %0d: first window %0d", change.finger, first));
      end
      finger_first[change.finger] = first;
      target = change.to_later ? later : model;
      target.set_time_origin(origin);
      target.set_finger(change.finger, finger_ctrl[change.finger], timing_value(finger_eighths[change.finger]),
                        finger_loop[change.finger], first);
    end
  endtask

  // Finger f takes path f modulo the number of paths, on that path's antenna.
  task automatic prepare_standard(int count);
    for (int f = 0; f < count; f++) prepare_finger(f, path_eighths[f % path_eighths.size()], default_loop());
  endtask

  task automatic enable_standard(int count);
    for (int f = 0; f < count; f++)
      enable_finger(f, control_value(1'b0, 0, 1'b0, path_antenna[f % path_eighths.size()], 1'b1));
  endtask

  function automatic int first_of(int count);
    int first;
    first = OPEN;
    for (int f = 0; f < count; f++) if (finger_first[f] < first) first = finger_first[f];
    return first;
  endfunction

  task automatic start_fingers(int count);
    write_tables(model);
    prepare_standard(count);
    wait_idle();
    start_stream();
    enable_standard(count);
    settle_fingers();
  endtask

  task automatic wait_windows(int first, int last, int shift = 0);
    for (int w = first; w <= last; w++) wait_complete(w, shift);
    wait_cycles(600);
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================

  function automatic int windows_delivered();
    return got_count.size();
  endfunction

  task automatic check_counts(int drained_base, int count, int late_finger = -1);
    logic [31:0] value;
    int          seen;
    seen = windows_delivered();
    read_register(C_COUNTS, value);
    if (value[31:16] != 0) fail($sformatf("%0d overruns", value[31:16]));
    else if (value[15:0] != 16'(drained_base + seen))
      fail($sformatf("C_COUNTS shows %0d windows drained, %0d delivered", value[15:0] - drained_base, seen));
    else pass($sformatf("%0d windows drained, no overrun", seen));
    for (int f = 0; f < count; f++) begin
      if (f == late_finger) continue;
      read_register(16 * f + F_COUNTS, value);
      if (value[31:16] != 0) fail($sformatf("finger %0d: %0d dumps dropped", f, value[31:16]));
    end
  endtask

  // One field of a status register
  task automatic expect_field(int addr, int low, int width, int due, string what);
    logic [31:0] value;
    int          seen;
    read_register(addr, value);
    seen = int'((value >> low) & ((32'd1 << width) - 1));
    if (seen != due)
      fail($sformatf("%s: 0x%03x bits %0d:%0d read %0d, due %0d", what, addr, low + width - 1, low, seen, due));
    else
      pass($sformatf("%s: 0x%03x bits %0d:%0d read %0d", what, addr, low + width - 1, low, seen));
  endtask

  // Every finger register against the model, read between chips 8 and 112
  // of the finger's own window, away from the updates at the boundary
  task automatic check_finger_registers(int finger, bit full_state = 1'b1);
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
      into   = stream_cycle - delay_ticks(finger_eighths[finger]);
      window = int'(floor_div(into, WINDOW_CYCLES));
      into   = into - longint'(window) * WINDOW_CYCLES;
      if (into < 8 * CHIP_CYCLES || into > 112 * CHIP_CYCLES) @(negedge clk_core);
    end while (into < 8 * CHIP_CYCLES || into > 112 * CHIP_CYCLES);
    window--;
    what = $sformatf("finger %0d after window %0d", finger, window);
    if (!model_for(window).finger_state(finger, window, delay, energy, lock, estimate_i, estimate_q, skipped)) begin
      fail($sformatf("%s: the model has no state", what));
      return;
    end
    expect_register(16 * finger + F_POSITION, 32'({3'(delay & 7), 15'(delay >>> 3)}), 32'hFFFF_FFFF, {what, ", position"});
    expect_register(16 * finger + F_ESTIMATE, {8'h00, 8'(window), 8'(estimate_q), 8'(estimate_i)}, 32'hFFFF_FFFF,
                    {what, ", estimate and its window"});
    expect_register(16 * finger + F_ENERGY, 32'(energy & 20'hFFFFF), 32'hFFFF_FFFF, {what, ", pilot energy"});
    if (full_state)
      expect_register(16 * finger + F_STATE, 32'({8'(window), 1'b1, 8'(finger_first[finger]), 1'b1, 1'b0, lock, 1'b1}),
                      32'hFFFF_FFFF, {what, ", state and lock"});
    else
      expect_register(16 * finger + F_STATE, 32'({lock, 1'b0}), 32'h2, {what, ", lock"});
  endtask

  task automatic check_skips(int finger, int last, int expected_skips, output int modelled);
    logic [31:0] value;
    int          delay;
    int          energy;
    bit          lock;
    int          estimate_i;
    int          estimate_q;
    bit          skipped;
    modelled = 0;
    for (int w = finger_first[finger]; w <= last; w++) begin
      if (model_for(w).finger_state(finger, w, delay, energy, lock, estimate_i, estimate_q, skipped) && skipped)
        modelled++;
    end
    if (expected_skips >= 0 && modelled != expected_skips)
      fail($sformatf("finger %0d: the model skips %0d passes, the case needs %0d", finger, modelled, expected_skips));
    expect_register(16 * finger + F_COUNTS, 32'(modelled), 32'hFFFF, $sformatf("finger %0d skipped passes up to window %0d", finger, last));
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  task automatic reset_all();
    rst_core_n = 1'b0;
    wait_cycles(4);
    reset_seen = 1'b1;
    $asserton;
    wait_cycles(4);
    release_reset(10 + $urandom_range(80));
    wait_ready();
    clear_shadows();
  endtask

  task automatic standard_mixed();
    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(5);
    standard_paths(8 * 24 + 2, 2);
  endtask

  // Mid-traffic register traffic: reads of finger settings and of rows
  task automatic register_traffic(int count);
    int f;
    repeat (count) begin
      f = $urandom_range(FINGER_SLOTS - 1);
      case ($urandom_range(4))
        0:       expect_written(16 * f + F_LOOP, "finger loop settings");
        1:       expect_written(16 * f + F_CTRL, "finger control");
        2:       expect_written(16 * f + F_TIMING, "finger timing");
        3:       expect_written(SLOT_ROW + $urandom_range(127), "slot row while running");
        default: expect_written(MASK_ROW + $urandom_range(31), "mask row while running");
      endcase
    end
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    real    rate;
    longint products;
    longint cycles;
    new_carrier();
    model.set_pilot(120);
    channels_full(model, 9);
    model.set_noise(6);
    standard_paths(8 * 24 + 1, 2);
    start_fingers(fingers);
    wait_windows(0, 0);
    check_windows(0, 0);
    check_counts(0, fingers);
    check_finger_registers(0);

    // throughput over window 0, from its first symbol to the first of window 1
    wait_first_symbol(1);
    products = window_products[0];
    cycles   = first_cycle[1] - first_cycle[0];
    note($sformatf("%0d products in %0d cycles", products, cycles));
    rate = (cycles > 0) ? real'(products) / real'(cycles) : 0.0;
    $display("FIGURE products_per_cycle %0.3f", rate);
    if (rate < 3.98 * fingers)
      fail($sformatf("%0.3f products per cycle, below 3.98 per finger of %0d fingers", rate, fingers));
    else
      pass($sformatf("%0.3f products per cycle, %0.3f per finger", rate, rate / fingers));
    wait_windows(1, 1);
    check_windows(1, 1);

    // a sample flush ends the run, so that every input pin has toggled
    flush_request = 1'b1;
    wait_cycles(200);
    for (int f = 0; f < fingers; f++)
      expect_register(16 * f + F_STATE, 32'h4, 32'h5, $sformatf("finger %0d stopped by the flush", f));
  endtask

  // ==========================================================================
  // Test: lengths 4 to 128, masks, flags and a phase step
  // ==========================================================================

  task automatic test_lengths();
    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 50, 0);
    model.set_noise(5);
    model.set_phase_step(1, 1);
    standard_paths(8 * 27 + 5, 2);
    ready_burst_low = 9000;
    cfg_gap_percent = 50;
    start_fingers(fingers);
    wait_chip(100);
    register_traffic(20);

    // slot rows read while the readout holds the shared read port
    wait_first_symbol(0);
    for (int i = 0; i < 24; i++) begin
      expect_written(SLOT_ROW + $urandom_range(127), "slot row read during the readout");
      wait_cycles($urandom_range(3));
    end
    wait_windows(0, 1);
    check_windows(0, 1);
    check_counts(0, fingers);
  endtask

  // ==========================================================================
  // Test: last chip at the grid boundary, crossing jitter
  // ==========================================================================

  task automatic test_grid();
    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(5);
    // sample phase 4 puts the last chip's nominal write on g = 0
    standard_paths(8 * 26 + 4, 2, 1'b1);
    jitter_max        = 3;
    ready_low_percent = 20;
    start_fingers(fingers);
    wait_windows(0, 1);
    check_windows(0, 1);
    check_counts(0, fingers);
    for (int f = 0; f < fingers; f++)
      expect_register(16 * f + F_COUNTS, 0, 32'hFFFF, $sformatf("finger %0d skipped no pass at the grid boundary", f));
  endtask

  // ==========================================================================
  // Test: table writes while running and while idle
  // ==========================================================================

  task automatic test_tables();
    int          last_received;
    int          first;
    logic [31:0] value;
    int          waited;

    standard_mixed();
    later = new(0, seed * 16 + 8);
    later.set_pilot(110);
    channels_mixed(later, 40, 40, 0);
    later.set_noise(5);
    for (int i = 0; i < path_eighths.size(); i++)
      later.add_path(path_eighths[i], path_antenna[i], 80 - 30 * (i / 2), 30 + 10 * (i / 2));
    ready_low_percent = 25;
    start_fingers(fingers);

    // refused while the fingers run, and slot rows read through the shared port
    wait_chip(60);
    void'(post_write(SLOT_ROW + 5, 24'(later.slot_row(5) ^ 16'h0111), 1'b0));
    expect_register(C_STATUS, 32'h2, 32'h3, "slot write refused while running");
    for (int p = 0; p < 128; p += 9) expect_written(SLOT_ROW + p, "slot row read while the lanes run");
    void'(post_write(MASK_ROW + 3, later.mask_row(3) ^ 24'h00_0F00, 1'b0));
    expect_written(MASK_ROW + 3, "mask row unchanged by a refused write");
    void'(post_write(C_CLEAR, 24'h1));
    expect_register(C_STATUS, 32'h2, 32'h2, "refused flag kept by C_CLEAR bit 0");
    void'(post_write(C_CLEAR, 24'h2));
    expect_register(C_STATUS, 32'h0, 32'h2, "refused flag cleared");

    // disabled at the boundary after window 0
    for (int f = 0; f < fingers; f++) disable_finger(f, last_received);
    allow_high = last_received;
    note($sformatf("fingers disabled after window %0d", last_received));

    // still refused while the last window is processed
    wait_chip(128 + 24 + 60);
    void'(post_write(MASK_ROW + 3, later.mask_row(3) ^ 24'h00_0F00, 1'b0));
    expect_register(C_STATUS, 32'h2, 32'h3, "mask write refused while the last window is processed");
    expect_written(MASK_ROW + 3, "mask row unchanged");
    void'(post_write(C_CLEAR, 24'h2));

    // idle only once the last window has left
    waited = 0;
    do begin
      read_register(C_STATUS, value);
      if (!value[0]) wait_cycles(16);
      waited++;
    end while (!value[0] && waited < 2000);
    if (!value[0]) fail("carrier never became idle");
    else if (!got_count.exists(allow_high) || got_count[allow_high] != expected_count(allow_high))
      fail($sformatf("idle read before every word of window %0d had left", allow_high));
    else pass($sformatf("idle once window %0d had left", allow_high));
    check_windows(0, allow_high);

    // new tables while idle, read back
    write_tables(later);
    for (int p = 0; p < 128; p += 7) expect_written(SLOT_ROW + p, "slot row written while idle");
    for (int r = 0; r < 32; r += 5) expect_written(MASK_ROW + r, "mask row written while idle");
    expect_register(C_STATUS, 32'h1, 32'hF, "idle, nothing refused");
    source = later;

    expect_quiet(1500, "with tables loaded and every finger off");

    // the new tables hold from the first window after re-enable
    for (int f = 0; f < fingers; f++) begin
      finger_ctrl[f][0] = 1'b1;
      enable_finger(f, finger_ctrl[f], 1'b1);
    end
    settle_fingers();
    first         = first_of(fingers);
    switch_window = first;
    allow_low     = first;
    allow_high    = OPEN;
    window_ref    = first;
    wait_complete(first);
    wait_cycles(600);
    check_windows(first, first);
  endtask

  // ==========================================================================
  // Test: spread, late finger, re-timing and enable in mid-window
  // ==========================================================================

  task automatic test_spread();
    logic [31:0] value;
    int          drops_early;
    int          late;

    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(0);
    standard_paths(8 * 24 + 3, 1);
    // a path 15 chips after finger 1's for its new timing
    add_path(path_eighths[1] + 8 * 15, 0, 60, -40);
    late = fingers - 1;
    ready_low_percent = 10;

    write_tables(model);
    prepare_standard(fingers - 1);

    // The last finger sits 200 chips late on an antenna with no signal, so
    // that it adds zero and the model can leave it out.
    prepare_finger(late, path_eighths[0] + 8 * 200, default_loop());
    wait_idle();
    start_stream();
    enable_standard(fingers - 2);
    finger_ctrl[late] = control_value(1'b0, 0, 1'b0, 1, 1'b1);
    void'(post_write(16 * late + F_CTRL, 24'(finger_ctrl[late])));
    settle_fingers();

    // finger 1 moves 15 chips later, finger 3 starts in mid-window
    wait_chip(90);
    retime_finger(1, finger_eighths[1] + 8 * 15);
    enable_finger(fingers - 2, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    settle_fingers();

    wait_windows(0, 1);
    read_register(16 * late + F_COUNTS, value);
    drops_early = value[31:16];
    wait_windows(2, 2);
    check_windows(0, 2);
    check_counts(0, fingers, late);
    read_register(16 * late + F_COUNTS, value);
    if (drops_early == 0 || value[31:16] <= drops_early)
      fail($sformatf("late finger's dropped dumps do not rise: %0d, then %0d", drops_early, value[31:16]));
    else
      pass($sformatf("late finger's dropped dumps rise: %0d, then %0d", drops_early, value[31:16]));
  endtask

  // ==========================================================================
  // Test: tracking loop walking across the half-grid point
  // ==========================================================================

  // Fingers 0 to 2 (slot 0) and 3 (slot 1) sit at phase 1 with the path 6
  // eighths earlier, so they walk earlier across -80 and skip a pass.
  // Finger 4 sits at phase 7 with its path 3 eighths later and walks later
  // across +80, so its lanes idle one pass.
  // Fingers 3 and 4 select the auxiliary pilot with code 0, whose Walsh
  // value is +1 at every chip, so HA follows HC and their estimates weight
  // the symbols at full size; the fingers run selects it on fingers 1 and 2
  // with code 37. Between the two runs every finger index but 0 has its
  // auxiliary filter weighting symbols.
  task automatic test_loop();
    bit [15:0] loop;
    int        count;
    int        skips;
    loop = loop_value(0, 0, 2, 8);
    new_carrier();
    model.set_pilot(120);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(0);
    add_path(8 * 28 + 1 - 6, 0, 90, 20);
    add_path(8 * 28 + 1 - 6, 1, -30, 80);
    add_path(8 * 60 + 7 + 3, 0, 70, -20);
    add_path(8 * 60 + 7 + 3, 1, 30, 60);
    ready_low_percent = 15;

    write_tables(model);
    for (int f = 0; f < 4; f++) prepare_finger(f, 8 * 28 + 1, loop);
    prepare_finger(4, 8 * 60 + 7, loop_value(2, 1, 9, 4));
    wait_idle();
    start_stream();
    for (int f = 0; f < 4; f++) enable_finger(f, control_value(1'b1, 0, f == 3, f & 1, 1'b1));
    enable_finger(4, control_value(1'b1, 0, 1'b1, 0, 1'b1));
    settle_fingers();

    wait_windows(0, 2);
    for (int f = 0; f < fingers; f++) check_finger_registers(f, 1'b0);
    wait_windows(3, 5);
    check_windows(0, 5);
    // pass 0 of window 6 has started by now, so its skip counts too
    skips = 0;
    for (int f = 0; f < fingers; f++) begin
      check_skips(f, 6, -1, count);
      if (f < 4) skips += count;
    end
    if (skips == 0) fail("no finger walked across -80 and skipped a pass");
    else pass($sformatf("%0d skipped passes in the fingers that walk earlier", skips));
    for (int f = 0; f < fingers; f++) check_finger_registers(f, 1'b0);
  endtask

  // ==========================================================================
  // Test: every finger tracking, both pilots, across the PN wrap
  // ==========================================================================

  // PN positions are moved back by two windows, so the first window has the
  // index 254 and the run crosses 255/0 with the short-PN wrap. The model
  // counts these windows from PN index 0, so they are negative.
  int shift;

  function automatic int fingers_delay(int finger);
    return 8 * (24 + 3 * finger) + ((finger & 1) ? 7 : 0) - 8 * 128 * shift;
  endfunction

  task automatic test_fingers();
    int        skips;
    bit [15:0] loop;
    int        aux_code;
    int        holes [4];
    aux_code   = 37;
    shift      = -2;
    window_ref = shift;
    loop       = loop_value(1, 0, 2, 8);
    new_carrier();
    model.set_pilot(110);
    model.set_aux_pilot(aux_code, 100);
    channels_mixed(model, 12, 60, aux_code);
    model.set_noise(5);
    for (int f = 0; f < fingers; f++)
      add_path(fingers_delay(f) - ((f & 1) ? 1 : 2), f & 1, 90 - 10 * (f % 3), (f & 2) ? -40 : 30);

    // unmapped addresses read zero and writes to them change nothing
    holes = '{'h00D, 'h103, 'h280, 'h320};
    foreach (holes[i]) void'(post_write(holes[i], 24'hFFFFFF));
    foreach (holes[i]) expect_register(holes[i], 0, 32'hFFFF_FFFF, "unmapped address");
    expect_register(C_STATUS, 32'h1, 32'hF, "idle, nothing refused after writes to unmapped addresses");

    write_tables(model);
    for (int f = 0; f < fingers; f++) prepare_finger(f, fingers_delay(f), loop);
    wait_idle();
    start_stream();
    for (int f = 0; f < fingers; f++)
      enable_finger(f, control_value(1'b1, aux_code, (((f + 1) >> 1) & 1), f & 1, 1'b1));
    settle_fingers();
    for (int f = 0; f < fingers; f++) expect_written(16 * f + F_LOOP, "loop settings");

    wait_chip(128 * 3 + 8 * 3 + 3 * fingers + 24);
    for (int f = 0; f < fingers; f++) check_finger_registers(f);
    wait_windows(shift, shift + 3, shift);
    check_windows(shift, shift + 3);
    check_counts(0, fingers);
    for (int f = 0; f < fingers; f++) check_skips(f, shift + 3, -1, skips);
  endtask

  // ==========================================================================
  // Test: overrun
  // ==========================================================================

  // Pass 0 of a window starts at the grid boundary 64 cycles before the last
  // chip's nominal write at sample phase 0, one chip later at other phases.
  function automatic int pass_zero_chip(int eighths, int window);
    return (eighths >>> 3) + 128 * window + 127 + ((eighths & 7) != 0 ? 1 : 0);
  endfunction

  function automatic int pass_slots(rake_carrier_model target, int pass);
    bit [15:0] row;
    int        count;
    row   = target.slot_row(int'({<<{7'(pass)}}));
    count = 0;
    for (int l = 0; l < 4; l++) if (row[4 * l +: 3] != 0 && row[4 * l +: 3] != 7) count++;
    return count;
  endfunction

  // sym_ready stays low from before window 0 closes until the earliest
  // finger is well into window 2, which is then discarded. The last finger
  // sits 112 chips after finger 3 on an antenna with no signal, so each of
  // its windows is forced closed when finger 3 starts pass 96 of the next.
  // Finger 3 alone is on the earliest path, so that no other finger forces
  // the close in the same cycle.
  task automatic test_overrun();
    int          on_slots;
    int          late;
    int          late_eighths;
    int          earliest;
    int          close_pass;
    int          sure_drops;
    int          boundary_drops;
    int          windows [3];
    logic [31:0] value;
    bit [15:0]   row;

    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(5);
    standard_paths(8 * 24, 1);
    late         = fingers - 1;
    late_eighths = 8 * (24 + 112);
    earliest     = 3;

    write_tables(model);
    for (int f = 0; f < late; f++) prepare_finger(f, path_eighths[(f == earliest) ? 0 : 2], default_loop());
    prepare_finger(late, late_eighths, default_loop());
    wait_idle();
    start_stream();
    for (int f = 0; f < late; f++) enable_finger(f, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    finger_ctrl[late] = control_value(1'b0, 0, 1'b0, 1, 1'b1);
    void'(post_write(16 * late + F_CTRL, 24'(finger_ctrl[late])));
    settle_fingers();
    if (first_of(late) != 0) fail("the carrier does not start at window 0");
    discarded_window = 2;
    on_slots = 0;
    for (int p = 0; p < 128; p++) begin
      row = model.slot_row(p);
      for (int l = 0; l < 4; l++) if (row[4 * l +: 3] != 0 && row[4 * l +: 3] != 7) on_slots++;
    end

    hold_from_chip = 250;
    hold_to_chip   = pass_zero_chip(finger_eighths[earliest], 2) + 96 + 2;
    wait_windows(0, 1);
    if (bench_chip() < hold_to_chip) fail("windows 0 and 1 were read out while sym_ready was held low");
    check_windows(0, 1);
    expect_register(C_STATUS, 32'h0, 32'h1, "not idle with fingers running");

    // every dump of window 2 dropped and counted, window 3 exact
    wait_complete(3);
    wait_cycles(600);
    check_windows(3, 3);
    expect_register(C_COUNTS, {16'd1, 16'd3}, 32'hFFFF_FFFF, "one overrun, windows 0, 1 and 3 drained");
    for (int f = 0; f < late; f++)
      expect_register(16 * f + F_COUNTS, {16'(on_slots), 16'd0}, 32'hFFFF_FFFF,
                      $sformatf("finger %0d every dump of window 2 dropped", f));

    // Late finger: window 2 whole, and in windows 0, 1 and 3 every pass that
    // starts at or after the forced close. The pass that ends at the close
    // may go either way.
    windows        = '{0, 1, 3};
    sure_drops     = on_slots;
    boundary_drops = 0;
    foreach (windows[i]) begin
      close_pass = pass_zero_chip(finger_eighths[earliest], windows[i] + 1) + 96 - pass_zero_chip(late_eighths, windows[i]);
      for (int pass = close_pass; pass < 128; pass++) sure_drops += pass_slots(model, pass);
      boundary_drops += pass_slots(model, close_pass - 1);
    end
    wait_chip(pass_zero_chip(late_eighths, 3) + 130);
    read_register(16 * late + F_COUNTS, value);
    if (value[31:16] < sure_drops || value[31:16] > sure_drops + boundary_drops)
      fail($sformatf("late finger dropped %0d dumps, expected %0d to %0d", value[31:16], sure_drops, sure_drops + boundary_drops));
    else
      pass($sformatf("late finger dropped %0d dumps (%0d to %0d allowed)", value[31:16], sure_drops, sure_drops + boundary_drops));
  endtask

  // ==========================================================================
  // Test: core reset in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    int          first;
    int          id;
    int          pending;
    logic [31:0] value;

    standard_mixed();
    ready_low_percent = 30;
    start_fingers(fingers);
    wait_complete(0);
    check_windows(0, 0);

    // a read taken and open, a symbol held, and a request offered
    wait_chip(200);
    while (sym_valid !== 1'b1) @(negedge clk_core);
    ready_low_percent = 100;
    wait_idle();
    id = post_read(16 * 2 + F_LOOP);
    wait_taken(id);
    pending = post_write(16 * 1 + F_LOOP, 24'h00ABCD);
    #(core_period * 0.2);
    note($sformatf("rst_core_n asserted with sym_valid %b, %0d reads open", sym_valid, open_reads.size()));
    assert_reset();
    allow_high = -OPEN;
    wait_cycles(20);
    ready_low_percent = 30;

    // released after the phase-0 sample of a chip, so that the next chip
    // restarts the count
    while (stream_cycle % CHIP_CYCLES != 20) @(negedge clk_core);
    release_reset(30);
    origin = bench_chip() + 1;
    note($sformatf("rst_core_n released, chip count restarts at bench chip %0d", origin));
    wait_taken(pending);
    if (done_edge[pending] != READY_EDGE + 1)
      fail($sformatf("write offered through the reset taken at edge %0d, expected %0d", done_edge[pending], READY_EDGE + 1));
    else
      pass($sformatf("write offered through the reset taken at edge %0d", done_edge[pending]));
    if (answered.exists(id)) fail("the read open at the assertion was answered");
    expect_written(16 * 1 + F_LOOP, "write in the first cycle after the reset");

    // every register back at its reset value
    for (int f = 0; f < fingers; f++) begin
      expect_written(16 * f + F_CTRL, "finger control reset");
      expect_written(16 * f + F_TIMING, "finger timing reset");
      if (f != 1) expect_written(16 * f + F_LOOP, "finger loop reset");
      expect_register(16 * f + F_STATE, 0, 32'hFFFF_FFFF, "finger state reset");
      expect_register(16 * f + F_POSITION, 0, 32'hFFFF_FFFF, "finger position reset");
      expect_register(16 * f + F_ENERGY, 0, 32'hFFFF_FFFF, "finger energy reset");
      expect_register(16 * f + F_ESTIMATE, 0, 32'hFFFF_FFFF, "finger estimate reset");
      expect_register(16 * f + F_COUNTS, 0, 32'hFFFF_FFFF, "finger counts reset");
    end
    expect_register(C_STATUS, 32'h1, 32'hFFFF_FFFF, "carrier idle after the reset");
    expect_register(C_COUNTS, 0, 32'hFFFF_FFFF, "carrier counts reset");

    // the tables keep their contents
    for (int p = 0; p < 128; p++) expect_written(SLOT_ROW + p, "slot row kept through the reset");
    for (int r = 0; r < 32; r++) expect_written(MASK_ROW + r, "mask row kept through the reset");
    expect_quiet(2000, "after the reset with no finger enabled");

    // traffic again from the restarted chip count
    got.delete();
    got_count.delete();
    last_window = NONE;
    prepare_standard(fingers);
    enable_standard(fingers);
    settle_fingers();
    first      = first_of(fingers);
    allow_low  = first;
    allow_high = OPEN;
    window_ref = first;
    wait_complete(first);
    wait_cycles(600);
    check_windows(first, first);
    check_counts(0, fingers);
    read_register(C_STATUS, value);
  endtask

  // ==========================================================================
  // Test: sample flush in mid-window
  // ==========================================================================

  // A flush stops every receiving finger with its samples-lost flag set,
  // abandons the window being received and keeps the one already received.
  // The chip count restarts at the first phase-0 sample 130 chips or more
  // after the flush.
  task automatic test_reset_flush();
    int          last_received;
    int          first;
    int          flush_chip;
    logic [31:0] value;

    standard_mixed();
    ready_low_percent = 20;
    start_fingers(fingers);

    wait_chip(128 + 80);
    last_received = OPEN;
    for (int f = 0; f < fingers; f++) begin
      first = int'(floor_div(stream_cycle - delay_ticks(finger_eighths[f]), WINDOW_CYCLES)) - 1;
      if (first < last_received) last_received = first;
    end
    while (stream_cycle % CHIP_CYCLES != 64) @(negedge clk_core);
    flush_chip    = bench_chip();
    flush_request = 1'b1;
    @(negedge clk_core);
    allow_high = last_received;
    for (int f = 0; f < fingers; f++) model.disable_finger(f, last_received);
    origin = flush_chip + 131;
    note($sformatf("smp_flush at bench chip %0d, chip count restarts at bench chip %0d", flush_chip, origin));

    wait_complete(last_received);
    wait_cycles(600);
    check_windows(0, last_received);
    for (int f = 0; f < fingers; f++)
      expect_register(16 * f + F_STATE, 32'h4, 32'h5, $sformatf("finger %0d stopped, samples lost", f));
    expect_quiet(3000, "after the flush with no finger running");
    read_register(C_COUNTS, value);
    if (value[15:0] != 16'(last_received + 1)) fail($sformatf("C_COUNTS shows %0d windows drained", value[15:0]));

    // traffic again from the restarted chip count
    wait_chip(origin + 2);
    prepare_standard(fingers);
    enable_standard(fingers);
    settle_fingers();
    for (int f = 0; f < fingers; f++)
      expect_register(16 * f + F_STATE, 32'h0, 32'h4, $sformatf("finger %0d samples-lost flag cleared", f));
    first      = first_of(fingers);
    allow_low  = first;
    allow_high = OPEN;
    window_ref = first;
    wait_complete(first);
    wait_cycles(600);
    check_windows(first, first);
    read_register(C_COUNTS, value);
    if (value[31:16] != 0) fail($sformatf("%0d overruns", value[31:16]));
  endtask

  // ==========================================================================
  // Test: changes, flushes and far fingers at window boundaries
  // ==========================================================================

  // Every part starts from a core reset and a new sample stream, so that
  // the parts do not depend on one another.
  task automatic new_part(string name);
    note($sformatf("part: %s", name));
    if (stream_on) begin
      wait_idle();
      stream_on = 1'b0;
      assert_reset();
      wait_cycles(8);
      release_reset(10 + $urandom_range(80));
      wait_ready();
    end
    got.delete();
    got_count.delete();
    first_cycle.delete();
    window_products.delete();
    changes.delete();
    last_window      = NONE;
    last_slot        = 0;
    window_ref       = 0;
    allow_low        = -OPEN;
    allow_high       = OPEN;
    discarded_window = NONE;
    either_window    = NONE;
    alternative      = null;
    flushed          = 1'b0;
    age_limit.delete();
    window_age.delete();
    hold_from_chip   = 0;
    hold_to_chip     = 0;
    origin           = 0;
    flush_at         = -1;
    phase_cycle      = '{0, 16, 32, 48, 64, 80, 96, 112};
  endtask

  // Stream cycle of a finger's sample of chip k at the given phase
  function automatic longint sample_tick(int eighths, int chip, int phase);
    int carrier_chip;
    carrier_chip = (eighths >>> 3) + chip + ((phase < (eighths & 7)) ? 1 : 0);
    return longint'(carrier_chip) * CHIP_CYCLES + phase_cycle[phase];
  endfunction

  function automatic int late_phase(int eighths);
    return ((eighths & 7) + 4) & 7;
  endfunction

  // Fingers on one delay, every slot on, disabled in the middle of window
  // F + 1. The disable takes effect at the next boundary, a few cycles
  // after pass 127 of window F has ended, and both windows must still come
  // out whole.
  task automatic part_disable(int phase, int count);
    int last_received;
    int first;

    new_part($sformatf("%0d fingers at phase %0d disabled at a boundary", count, phase));
    new_carrier();
    model.set_pilot(110);
    channels_full(model, 9);
    model.set_noise(4);
    add_path(8 * 24 + phase, 0, 90, 30);
    add_path(8 * 24 + phase, 1, -40, 70);
    write_tables(model);
    for (int f = 0; f < count; f++) prepare_finger(f, 8 * 24 + phase, default_loop());
    wait_idle();
    start_stream();
    for (int f = 0; f < count; f++) enable_finger(f, control_value(1'b0, 0, 1'b0, f & 1, 1'b1));
    settle_fingers();
    first = first_of(count);

    wait_chip(24 + 128 * (first + 1) + 64);
    for (int f = 0; f < count; f++) disable_finger(f, last_received);
    if (last_received != first + 1) fail($sformatf("disable written in window %0d, not in %0d", last_received, first + 1));
    allow_high = last_received;
    wait_delivered(last_received, 300);
    wait_cycles(600);
    check_windows(first, last_received);
    check_counts(0, count);
    for (int f = 0; f < count; f++)
      expect_register(16 * f + F_STATE, 32'h0, 32'h1001, $sformatf("finger %0d stopped after window %0d", f, last_received));
  endtask

  // Finger A at phase 0, B 96 chips later at phase 0 and C 95 chips later
  // at phase 4, all in chip-queue slot 0 with every slot on. All three are
  // disabled in A's window w + 1, so that w is the last window of B and C.
  // Their pass 127 of w ends in the cycle in which A starts pass 96 of
  // w + 1, and w must still come out with their last dumps.
  task automatic part_spread_stop();
    int eighths [3];
    int last    [3];
    int first;
    int w;

    new_part("fingers 96 and 95 chips apart stopped after their last window");
    new_carrier();
    model.set_pilot(110);
    channels_full(model, 9);
    model.set_noise(4);
    eighths = '{8 * 24, 8 * (24 + 96), 8 * (24 + 95) + 4};
    for (int f = 0; f < 3; f++) add_path(eighths[f], f & 1, 90 - 20 * f, 30 + 15 * f);
    write_tables(model);
    for (int f = 0; f < 3; f++) prepare_finger(f, eighths[f], default_loop());
    wait_idle();
    start_stream();
    for (int f = 0; f < 3; f++) enable_finger(f, control_value(1'b0, 0, 1'b0, f & 1, 1'b1));
    settle_fingers();
    first = first_of(3);
    if (finger_first[1] != first || finger_first[2] != first) fail("the three fingers do not start in one window");
    w = first + 1;
    for (int f = 1; f < 3; f++)
      if (pass_zero_chip(eighths[f], w) + 128 != pass_zero_chip(eighths[0], w + 1) + 96)
        fail($sformatf("finger %0d does not end pass 127 of window %0d as A starts pass 96 of the next", f, w));

    // between A's boundary before w + 1 and that of B and C
    wait_chip(24 + 128 * (w + 1) + 48);
    for (int f = 0; f < 3; f++) disable_finger(f, last[f]);
    if (last[0] != w + 1 || last[1] != w || last[2] != w)
      fail($sformatf("disables written in windows %0d, %0d and %0d, not in %0d, %0d and %0d",
                     last[0], last[1], last[2], w + 1, w, w));
    allow_high = w + 1;
    wait_delivered(w + 1, 300);
    wait_cycles(600);
    check_windows(first, w + 1);
    check_counts(0, 3);
  endtask

  // A new timing carried out between the on-time and the late sample of
  // chip 0 of the finger's first window F acts at the boundary before F, so
  // F is not received, no window is processed, and the first window follows
  // from the new timing without the 132-chip parity rule.
  task automatic part_first_chip();
    longint      on_time;
    longint      change_tick;
    int          first;
    int          moved;
    int          early;
    int          late;
    int          id;
    logic [31:0] state;

    new_part("new timing in the first chip of the first window");
    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(4);
    standard_paths(8 * 24 + 2, 1);
    write_tables(model);
    prepare_finger(0, path_eighths[0], default_loop());
    wait_idle();
    start_stream();
    enable_finger(0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    settle_fingers();
    first = finger_first[0];
    moved = path_eighths[2];

    on_time = sample_tick(finger_eighths[0], 128 * first, finger_eighths[0] & 7);
    wait_idle();
    while (stream_cycle < on_time + 24) @(negedge clk_core);
    id = post_write(F_TIMING, 24'(timing_value(moved)));
    wait_taken(id);
    change_tick = done_tick[id] + 2;
    if (change_tick <= on_time || change_tick >= sample_tick(finger_eighths[0], 128 * first, late_phase(finger_eighths[0])))
      fail($sformatf("the write acts at stream cycle %0d, outside chip 0 of window %0d", change_tick, first));
    early = first_window_at(change_tick, moved, NONE);
    late  = first_window_at(change_tick + CHIP_CYCLES / 2, moved, NONE);
    model.disable_finger(0, first - 1);
    finger_eighths[0] = moved;

    // at once, and still nothing processed two chips later
    read_register(F_STATE, state);
    if (state[0] || state[12] || !state[3] || (state[11:4] != 8'(early) && state[11:4] != 8'(late)))
      fail($sformatf("F_STATE 0x%08x after the write, expected first window %0d, not receiving, no window processed", state, early));
    else
      pass($sformatf("window %0d not received, first window now %0d", first, state[11:4]));
    finger_first[0] = full_window(early, int'(state[11:4]), 8);
    while (stream_cycle < change_tick + 2 * CHIP_CYCLES) @(negedge clk_core);
    expect_register(F_STATE, {19'd0, 8'(finger_first[0]), 1'b1, 3'd0}, 32'h0000_1FFD,
                    "still no window received or processed two chips after the write");

    model.set_finger(0, finger_ctrl[0], timing_value(moved), finger_loop[0], finger_first[0]);
    allow_low = finger_first[0];
    wait_delivered(finger_first[0], 500);
    wait_cycles(600);
    check_windows(finger_first[0], finger_first[0]);
    check_counts(0, 1);
  endtask

  // Two fingers 96 chips apart on one sample phase, every slot on: the
  // forced close must not cut the late finger's last pass.
  task automatic part_spread();
    new_part("fingers 96 chips apart");
    new_carrier();
    model.set_pilot(110);
    channels_full(model, 9);
    model.set_noise(4);
    add_path(8 * 24 + 3, 0, 90, 30);
    add_path(8 * (24 + 96) + 3, 0, 60, -50);
    start_fingers(2);
    if (finger_first[0] != finger_first[1]) fail("the two fingers do not start in one window");
    wait_delivered(finger_first[0], 600);
    wait_cycles(600);
    check_windows(finger_first[0], finger_first[0]);
    check_counts(0, 2);
  endtask

  // Other legal orders of the bus words within a chip change the arrival of
  // each phase, but not the symbols. Every finger sits at phase 0.
  task automatic part_order(int cycles [8]);
    new_part($sformatf("phases at cycles %p of the chip", cycles));
    phase_cycle = cycles;
    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(5);
    standard_paths(8 * 24, 2, 1'b1);
    start_fingers(fingers);
    wait_windows(0, 1);
    check_windows(0, 1);
    check_counts(0, fingers);
  endtask

  // Phase q of every chip after chip 0 in cycle 16q + 4r, with r (0 to 3)
  // drawn afresh for each chip and phase. The driver adds 0 to 2 cycles, so
  // each sample also comes a cycle early or late. Runs until disabled.
  task automatic redraw_order();
    longint sent;
    int     phase;
    sent = 0;
    forever begin
      @(posedge clk_core);
      while (sent < sample_index) begin
        phase              = int'(sent % 8);
        phase_cycle[phase] = 16 * phase + 4 * $urandom_range(3) - 1;
        sent++;
      end
    end
  endtask

  // An order of the bus words that changes from chip to chip must not change
  // the symbols. Fingers sit at random phases up to 60 chips apart, and
  // those of chip-queue slot 3 (f / 3 = 3, built from 10 fingers on) at
  // phase 7, whose on-time sample then falls on either side of the slot's
  // write cycle. Chip 0's phase-0 sample starts the grid, so it is sent at
  // cycle 0 and later samples reach 13 cycles past their standard place.
  task automatic part_redrawn_order();
    int first;
    int last;
    int jitter_saved;

    new_part("order redrawn in every chip");
    new_carrier();
    model.set_pilot(110);
    channels_mixed(model, 40, 60, 0);
    model.set_noise(5);
    for (int f = 0; f < fingers; f++)
      add_path(8 * (24 + $urandom_range(60)) + ((f / 3 == 3) ? 7 : $urandom_range(7)), f & 1,
               40 + $urandom_range(50), $urandom_range(80) - 40);
    phase_cycle[0] = 0;
    for (int q = 1; q < 8; q++) phase_cycle[q] = 16 * q + 4 * $urandom_range(3) - 1;
    jitter_saved = jitter_max;
    jitter_max   = 2;

    write_tables(model);
    prepare_standard(fingers);
    wait_idle();
    start_stream();
    fork
      redraw_order();
    join_none
    enable_standard(fingers);
    settle_fingers();

    first = first_of(fingers);
    last  = first;
    for (int f = 0; f < fingers; f++) if (finger_first[f] > last) last = finger_first[f];
    wait_windows(first, last);
    disable fork;
    jitter_max = jitter_saved;
    check_windows(first, last);
    check_counts(0, fingers);
  endtask

  // Signal of the flush part: fingers A and B before the flushes, and A and
  // B again after the count restarts
  localparam int FLUSH_A     = 40;
  localparam int FLUSH_B     = 22;
  localparam int FLUSH_MOVED = FLUSH_A + 500;

  // Every slot on. Mask sets 1 to 3 run codes of length 4, 8 and 16, so that
  // pass 0 dumps long before the window's estimate is latched.
  function automatic void flush_signal(rake_carrier_model target);
    target.set_pilot(110);
    for (int k = 0; k < 128; k++) target.add_channel(0, k, 6, 1'b0, (k == 0) ? 0 : 9);
    for (int k = 0; k < 4; k++) target.add_channel(1, k, 1, 1'b0, 12);
    for (int k = 0; k < 8; k++) target.add_channel(2, k, 2, 1'b0, 11);
    for (int k = 0; k < 16; k++) target.add_channel(3, k, 3, 1'b0, 10);
    target.set_noise(4);
    target.add_path(8 * FLUSH_A + 5, 0, 90, 30);
    target.add_path(8 * FLUSH_B + 2, 1, -40, 70);
    target.add_path(8 * FLUSH_MOVED, 0, 70, -60);
    target.add_path(8 * (FLUSH_MOVED - 20) + 2, 1, 50, 60);
  endfunction

  function automatic int restart_chip(longint flush_tick);
    return int'((flush_tick + 130 * CHIP_CYCLES + CHIP_CYCLES) / CHIP_CYCLES);
  endfunction

  // Finger A at phase 5 and B 18 chips earlier. smp_flush is taken three
  // edges after A's late sample of chip 127 of window w, while A starts
  // pass 0 of w and latches its estimate: w may come out whole, or without
  // A's dumps, which are then dropped and counted. Both fingers are then
  // disabled, and after the restart A is enabled so that its first window W
  // has the index of its newest estimate from before the flush. W must be
  // weighted by the new estimate. A second flush falls inside pass 0 of
  // A's window W + 1 while A still receives it, and W + 1 comes out
  // without A.
  task automatic part_flushes();
    int          w;
    int          newest;
    int          enable_chip;
    int          drops;
    int          total;
    int          pass_zero;
    longint      late_tick;
    logic [31:0] value;

    new_part("flushes at the last chip");
    new_carrier();
    flush_signal(model);
    alternative = new(0, seed * 16);
    flush_signal(alternative);
    write_tables(model);
    prepare_finger(0, 8 * FLUSH_A + 5, default_loop());
    prepare_finger(1, 8 * FLUSH_B + 2, default_loop());
    wait_idle();
    start_stream();
    enable_finger(0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    enable_finger(1, control_value(1'b0, 0, 1'b0, 1, 1'b1));
    settle_fingers();
    alternative.set_time_origin(origin);
    for (int f = 0; f < 2; f++)
      alternative.set_finger(f, finger_ctrl[f], timing_value(finger_eighths[f]), finger_loop[f], finger_first[f]);

    // first flush just after A's last sample of w
    w         = finger_first[0] + 1;
    late_tick = sample_tick(finger_eighths[0], 128 * w + 127, late_phase(finger_eighths[0]));
    flush_at  = late_tick + 3;
    model.disable_finger(0, w);
    model.disable_finger(1, w);
    alternative.disable_finger(0, w - 1);
    alternative.disable_finger(1, w);
    either_window      = w;
    either_model       = 0;
    either_alternative = 0;
    allow_high         = w;
    while (stream_cycle <= flush_at) @(negedge clk_core);
    flush_at = -1;
    origin   = restart_chip(flush_cycle);
    note($sformatf("smp_flush three edges after A's late sample of chip 127 of window %0d", w));

    wait_delivered(w, 300);
    wait_cycles(600);
    check_windows(first_of(2), w);
    total = expected_count(w);
    read_register(F_COUNTS, value);
    drops = int'(value[31:16]);
    if (either_model == total && drops == 0)
      pass($sformatf("window %0d whole, no dump of A dropped", w));
    else if (either_alternative == total && drops > 0 && drops <= total)
      pass($sformatf("window %0d without A, %0d of A's dumps dropped", w, drops));
    else
      fail($sformatf("window %0d: %0d of %0d symbols whole, %0d without A, %0d of A's dumps dropped",
                     w, either_model, total, either_alternative, drops));
    either_window = NONE;
    expect_register(16 + F_COUNTS, 32'h0, 32'hFFFF_0000, "no dump of B dropped");
    for (int f = 0; f < 2; f++)
      expect_register(16 * f + F_STATE, 32'h4, 32'h1005, $sformatf("finger %0d stopped by the flush, samples lost", f));

    // both off; A's newest estimate is of w - 1 or w
    read_register(F_ESTIMATE, value);
    newest = full_window(w, int'(value[23:16]), 8);
    if (newest != w && newest != w - 1) fail($sformatf("A's newest estimate is of window %0d, after window %0d", newest, w));
    for (int f = 0; f < 2; f++) begin
      finger_ctrl[f][0] = 1'b0;
      void'(post_write(16 * f + F_CTRL, 24'(finger_ctrl[f])));
    end
    expect_register(C_STATUS, 32'h1, 32'h5, "carrier idle after the flush with both fingers off");

    // A again, its first window W with the index of that estimate
    enable_chip = FLUSH_MOVED + 128 * newest - 100;
    if (enable_chip < origin + 2) fail($sformatf("enable at chip %0d comes before the restart at %0d", enable_chip, origin));
    wait_chip(enable_chip - 1);
    for (int window = newest; window <= w; window++) begin
      got.delete(window);
      got_count.delete(window);
    end
    last_window = NONE;
    window_ref  = newest;
    allow_low   = newest;
    allow_high  = OPEN;
    prepare_finger(0, 8 * FLUSH_MOVED, default_loop());
    prepare_finger(1, 8 * (FLUSH_MOVED - 20) + 2, default_loop());
    enable_finger(0, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    enable_finger(1, control_value(1'b0, 0, 1'b0, 1, 1'b1));
    settle_fingers();
    if (finger_first[0] != newest) fail($sformatf("A starts at window %0d, not at %0d", finger_first[0], newest));

    // second flush inside pass 0 of W + 1, before A's late sample of chip 127
    late_tick = sample_tick(finger_eighths[0], 128 * (newest + 1) + 127, late_phase(finger_eighths[0]));
    flush_at  = late_tick - phase_cycle[4] + 30;
    model.disable_finger(0, newest);
    model.disable_finger(1, newest + 1);
    allow_high = newest + 1;
    wait_delivered(newest, 500);
    check_windows(newest, newest);
    while (stream_cycle <= flush_at) @(negedge clk_core);
    flush_at = -1;
    note($sformatf("smp_flush in pass 0 of window %0d", newest + 1));
    wait_delivered(newest + 1, 300);
    wait_cycles(600);
    check_windows(newest + 1, newest + 1);
    pass_zero = pass_slots(model, 0);
    expect_register(F_COUNTS, {16'(pass_zero), 16'd0}, 32'hFFFF_0000,
                    $sformatf("A's %0d dumps of pass 0 of window %0d dropped", pass_zero, newest + 1));
    expect_register(16 + F_COUNTS, 32'h0, 32'hFFFF_0000, "no dump of B dropped");
    read_register(C_COUNTS, value);
    if (value[31:16] != 0) fail($sformatf("%0d overruns", value[31:16]));
  endtask

  // +part=NAME runs one part alone
  task automatic test_boundaries();
    string part;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part == "all" || part == "disable") begin
      part_disable(3, 1);
      part_disable(4, fingers);
      part_disable(5, fingers);
    end
    if (part == "all" || part == "first") part_first_chip();
    if (part == "all" || part == "flushes") part_flushes();
    if (part == "all" || part == "stop") part_spread_stop();
    if (part == "all" || part == "spread") part_spread();
    if (part == "all" || part == "order") begin
      part_order('{0, 4, 8, 12, 16, 20, 24, 28});
      part_order('{0, 88, 92, 96, 100, 104, 108, 112});
      part_redrawn_order();
    end
  endtask

  // ==========================================================================
  // Test: long output stalls
  // ==========================================================================

  // Waits for every expected symbol of a window, for at most the given time
  task automatic wait_delivered(int window, int chips);
    int     need;
    longint deadline;
    need     = expected_count(window);
    deadline = stream_cycle + longint'(chips) * CHIP_CYCLES;
    while (!(got_count.exists(window) && got_count[window] >= need) && stream_cycle < deadline) wait_cycles(64);
  endtask

  function automatic int stall_windows(int fallback = 130);
    int stall;
    if (!$value$plusargs("stall=%d", stall)) stall = fallback;
    return stall;
  endfunction

  // A window held through a stall of N windows opens at most a window
  // before the fall or after it, and its last word is loaded within two
  // windows of the release. It lives between N - 1 and N + 3 windows, so it
  // meets at least floor(N / 16) - 1 ticks and at most floor((N + 3) / 16) + 1.
  function automatic int held_age_least(int stall);
    return (stall / 16 - 1 < 15) ? stall / 16 - 1 : 15;
  endfunction

  function automatic int held_age_most(int stall);
    return ((stall + 3) / 16 + 1 < 15) ? (stall + 3) / 16 + 1 : 15;
  endfunction

  function automatic void hold_window(int window, int stall);
    age_limit[window] = held_age_most(stall);
  endfunction

  function automatic void check_held_age(int window, int stall);
    if (!window_age.exists(window))
      fail($sformatf("window %0d held through the stall has no word", window));
    else if (window_age[window] < held_age_least(stall))
      fail($sformatf("window %0d held through %0d windows ends at age %0d, at least %0d due", window, stall,
                     window_age[window], held_age_least(stall)));
    else
      pass($sformatf("window %0d held through %0d windows ends at age %0d", window, stall, window_age[window]));
  endfunction

  // One finger with 33 slots on, more than the readout can move into the
  // output queue, so that window F stays in readout. sym_ready is low from
  // the start of the finger's second window for +stall windows (130 unless
  // given): the finger runs past F + 128, and every window started after
  // F + 1 is discarded and counted. With +stall=258, F + 257, which has the
  // index of F + 1, is processed during the stall too. F and F + 1 must
  // come out as they were.
  task automatic stall_finger_running(int stall);
    int          first;
    int          release_window;
    int          started;
    int          on_slots;
    int          into;
    bit [15:0]   row;

    new_carrier();
    model.set_pilot(110);
    model.add_channel(0, 0, 6, 1'b0, 0);
    model.add_channel(0, 5, 3, 1'b1, 50);
    model.add_channel(1, 3, 3, 1'b0, 60);
    model.add_channel(2, 14, 3, 1'b1, 40);
    model.add_channel(3, 9, 3, 1'b0, 70);
    model.set_noise(4);
    add_path(8 * 20 + 2, 0, 90, -30);
    on_slots = 0;
    for (int p = 0; p < 128; p++) begin
      row = model.slot_row(p);
      for (int l = 0; l < 4; l++) if (row[4 * l +: 3] != 0 && row[4 * l +: 3] != 7) on_slots++;
    end
    start_fingers(1);
    first          = finger_first[0];
    release_window = first + 1 + stall;
    window_ref     = first;
    allow_low      = first;
    allow_high     = first + 1;
    hold_from_chip = (path_eighths[0] >>> 3) + 128 * (first + 1);
    hold_to_chip   = (path_eighths[0] >>> 3) + 128 * release_window + 64;
    hold_window(first, stall);
    hold_window(first + 1, stall);
    note($sformatf("first window %0d, sym_ready low from chip %0d to chip %0d", first, hold_from_chip, hold_to_chip));

    // still running 130 windows on, every later start counted
    wait_chip((path_eighths[0] >>> 3) + 128 * (first + 130) + 10);
    check_finger_registers(0);
    into    = bench_chip() - (path_eighths[0] >>> 3);
    started = into / 128 - 1;
    if (into % 128 > 120) fail("C_COUNTS read too close to a pass boundary");
    expect_register(C_COUNTS, {16'(started - first - 1), 16'd0}, 32'hFFFF_FFFF,
                    $sformatf("windows %0d to %0d discarded while window %0d waits", first + 2, started, first));

    // F and F + 1 as they were, then the first window started after the stall
    wait_chip(hold_to_chip);
    wait_delivered(first, 40);
    wait_delivered(first + 1, 40);
    check_windows(first, first + 1);
    check_held_age(first, stall);
    check_held_age(first + 1, stall);
    check_finger_registers(0);
    expect_register(C_COUNTS, {16'(release_window - first - 2), 16'd2}, 32'hFFFF_FFFF,
                    $sformatf("windows %0d to %0d discarded, two drained", first + 2, release_window - 1));
    window_ref = release_window;
    allow_low  = release_window;
    allow_high = OPEN;
    wait_delivered(release_window, 300);
    check_windows(release_window, release_window);
    expect_register(C_COUNTS, {16'(release_window - first - 2), 16'd3}, 32'hFFFF_FFFF, "three windows drained");
    expect_register(F_COUNTS, {16'(on_slots * (release_window - first - 2)), 16'd0}, 32'hFFFF_FFFF,
                    "every dump of the discarded windows dropped");
  endtask

  // Every slot on at length 128, one finger at phase 0. sym_ready falls
  // once +fall symbols of window X have been taken (32 unless given), and
  // the finger is disabled in the next cycle. Up to about 80 symbols the
  // write comes before chip 0 of X + 2, so X + 1 is the last window and
  // nothing starts for the whole stall. From about 180 on, X + 2 is
  // received too and discarded. Counts in between meet chip 0 of X + 2,
  // where the bench's last window may differ from the partition's. The
  // finger is enabled again +enable chips before the release (192 unless
  // given), so that its first window F starts while X is still read out
  // and is discarded. Below about 145 chips F starts after X + 1 has left
  // and is read out. From about 275 F + 1 starts in the stall as well,
  // which the run refuses.
  task automatic stall_finger_off(int stall);
    int          x;
    int          fall;
    int          lead;
    int          last_received;
    int          first;
    int          read_first;
    int          discards;
    int          taken;
    bit          early;
    longint      fall_tick;
    longint      start_tick;
    longint      release_tick;
    longint      offset;
    string       discarded;

    if (!$value$plusargs("fall=%d", fall)) fall = 32;
    if (!$value$plusargs("enable=%d", lead)) lead = 192;
    new_part($sformatf("finger off through a stall of %0d windows", stall));
    new_carrier();
    model.set_pilot(110);
    channels_full(model, 9);
    model.set_noise(4);
    add_path(8 * 20, 0, 90, -30);
    start_fingers(1);
    x          = finger_first[0];
    offset     = delay_ticks(finger_eighths[0]);
    window_ref = x;
    allow_low  = x;
    allow_high = x + 1;

    // fall in the readout of X, disable in the next cycle
    while (!(got_count.exists(x) && got_count[x] >= fall) && bench_chip() < 128 * (x + 3) + 200)
      @(negedge clk_core);
    if (!got_count.exists(x) || got_count[x] < fall || got_count[x] >= 512) begin
      fail($sformatf("window %0d: %0d of 512 symbols taken when sym_ready was to fall, due %0d and some left",
                     x, got_count.exists(x) ? got_count[x] : 0, fall));
      return;
    end
    ready_low_percent = 100;
    taken             = got_count[x];
    hold_window(x, stall);
    hold_window(x + 1, stall);
    fall_tick         = stream_cycle;
    release_tick      = fall_tick + longint'(stall) * WINDOW_CYCLES;
    disable_finger(0, last_received);
    if (last_received != x + 1 && last_received != x + 2)
      fail($sformatf("finger disabled in window %0d, due in %0d or %0d", last_received, x + 1, x + 2));
    note($sformatf("sym_ready low from cycle %0d for %0d windows, %0d symbols of window %0d taken, last window %0d",
                   fall_tick, stall, taken, x, last_received));

    // enabled again with its timing unchanged
    while (stream_cycle < release_tick - longint'(lead) * CHIP_CYCLES) @(negedge clk_core);
    finger_ctrl[0][0] = 1'b1;
    enable_finger(0, finger_ctrl[0]);
    settle_fingers();

    // Pass 0 of F comes up to 120 cycles after its chip 127, and X still
    // needs 504 - taken cycles after the release. F must start before X has
    // left and F + 1 after X + 1 has, or F itself after X + 1.
    first      = finger_first[0];
    start_tick = offset + longint'(first + 1) * WINDOW_CYCLES - CHIP_CYCLES;
    early      = start_tick + 120 <= release_tick + 504 - taken;
    if (early ? (start_tick + WINDOW_CYCLES < release_tick + 2048) : (start_tick < release_tick + 2048))
      fail($sformatf("window %0d starts at cycle %0d, neither while window %0d is read out nor after window %0d has left",
                     first, start_tick, x, x + 1));
    read_first = early ? first + 1 : first;
    discards   = (last_received == x + 2) + early;
    if (last_received == x + 2 && early) discarded = $sformatf("windows %0d and %0d", x + 2, first);
    else if (last_received == x + 2)     discarded = $sformatf("window %0d", x + 2);
    else if (early)                      discarded = $sformatf("window %0d", first);
    else                                 discarded = "no window";

    while (stream_cycle < release_tick) @(negedge clk_core);
    ready_low_percent = 0;
    expect_field(C_COUNTS, 16, 16, discards,
                 $sformatf("C_COUNTS overruns at the release (%s discarded)", discarded));
    expect_field(C_COUNTS, 0, 16, 0, $sformatf("C_COUNTS windows drained at the release, window %0d held", x));

    // X and X + 1 as they were
    wait_delivered(x, 40);
    wait_delivered(x + 1, 40);
    check_windows(x, x);
    check_windows(x + 1, x + 1);
    check_held_age(x, stall);
    check_held_age(x + 1, stall);

    // every later window read out
    window_ref       = read_first;
    allow_low        = read_first;
    allow_high       = OPEN;
    discarded_window = early ? first : NONE;
    wait_delivered(read_first, 300);
    wait_delivered(read_first + 1, 200);
    wait_cycles(600);
    check_windows(read_first, read_first);
    check_windows(read_first + 1, read_first + 1);
    expect_field(C_COUNTS, 16, 16, discards,
                 $sformatf("C_COUNTS overruns after window %0d (%s discarded, counted once)", read_first + 1, discarded));
    expect_field(C_COUNTS, 0, 16, 4,
                 $sformatf("C_COUNTS windows drained, %0d, %0d, %0d and %0d", x, x + 1, read_first, read_first + 1));
    expect_field(F_COUNTS, 16, 16, 512 * discards,
                 $sformatf("F_COUNTS dropped dumps (512 for each window discarded, %s)", discarded));
    expect_field(F_COUNTS, 0, 16, 0, "F_COUNTS skipped passes");
  endtask

  // Every slot on at length 128, half of them flagged, and one finger whose
  // window 141 comes about 150 chips after the start. The finger is disabled
  // in 141, its last window, and sym_ready falls at chip 30 of 142, while 141
  // is processed, so 141 closes and is held. Once its passes have ended the
  // finger is enabled again step chips later, with first window 142, and
  // sym_ready rises at chip 4 of the new timing's 143, after 142 has started
  // beside the held 141. 142 must open as the next window and come out after
  // 141 (specification 4.2).
  task automatic stall_restart(int finger, int phase, int position, int step, int disable_chip);
    int          held;
    int          last_received;
    int          eighths;
    int          moved;
    int          polls;
    logic [31:0] state;

    new_part($sformatf("finger %0d enabled again %0d chips later beside its held last window", finger, step));
    new_carrier();
    model.set_pilot(110);
    channels_full(model, 9);
    model.set_noise(4);
    eighths = 8 * position + phase;
    moved   = eighths + 8 * step;
    add_path(eighths, 0, 90, -30);
    add_path(moved, 0, -40, 70);

    write_tables(model);
    prepare_finger(finger, eighths, default_loop());
    wait_idle();
    start_stream();
    enable_finger(finger, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    settle_fingers();
    held = full_window(finger_first[finger], 141, 8);
    if (finger_first[finger] != held - 1) begin
      fail($sformatf("finger %0d starts at index %0d, the case needs 140", finger, finger_first[finger] & 255));
      return;
    end
    window_ref     = held - 1;
    allow_low      = held - 1;
    allow_high     = OPEN;
    hold_from_chip = position + 128 * (held + 1) + 30;
    hold_to_chip   = position + step + 128 * (held + 2) + 4;
    note($sformatf("window %0d (index 141) held, sym_ready low from chip %0d to chip %0d", held, hold_from_chip,
                   hold_to_chip));

    // last window 141
    wait_chip(position + 128 * held + disable_chip);
    disable_finger(finger, last_received);
    if (last_received != held)
      fail($sformatf("finger %0d disabled in window %0d, due in %0d", finger, last_received, held));

    // 140 read out, 141 processed and then held
    wait_chip(hold_from_chip);
    if (!got_count.exists(held - 1) || got_count[held - 1] != expected_count(held - 1))
      fail($sformatf("window %0d not read out when sym_ready fell", held - 1));
    polls = 0;
    do begin
      read_register(16 * finger + F_STATE, state);
      polls++;
    end while (state[12] === 1'b1 && bench_chip() < hold_to_chip);
    if (polls < 2) fail($sformatf("finger %0d not processing window %0d when sym_ready fell", finger, held));
    wait_cycles(200);
    if (got_count.exists(held)) fail($sformatf("window %0d read out before the restart", held));

    // enabled again, first window 142
    finger_eighths[finger] = moved;
    void'(post_write(16 * finger + F_TIMING, 24'(timing_value(moved))));
    finger_ctrl[finger][0] = 1'b1;
    enable_finger(finger, finger_ctrl[finger]);
    settle_fingers();
    if (finger_first[finger] != held + 1)
      fail($sformatf("finger %0d starts again at window %0d, the case needs %0d", finger, finger_first[finger], held + 1));

    // 141, 142 and 143 whole, nothing discarded
    wait_chip(hold_to_chip);
    wait_delivered(held, 40);
    wait_delivered(held + 1, 300);
    wait_delivered(held + 2, 200);
    wait_cycles(600);
    for (int w = held - 1; w <= held + 2; w++) check_windows(w, w);
    expect_field(C_COUNTS, 16, 16, 0, "C_COUNTS overruns after the restart");
    expect_field(C_COUNTS, 0, 16, 4, $sformatf("C_COUNTS windows drained, %0d to %0d", held - 1, held + 2));
    expect_field(16 * finger + F_COUNTS, 16, 16, 0, "F_COUNTS dropped dumps after the restart");
    expect_field(16 * finger + F_COUNTS, 0, 16, 0, "F_COUNTS skipped passes after the restart");
  endtask

  // Finger 1 at D = 169, phase 1, and finger 4 at D = 216, phase 3, 47
  // chips behind, with every slot on at length 128 and flags drawn at
  // random. sym_ready falls with 33 words of window X left, so X + 1 closes
  // and is held beside it, and the fingers start X + 2 to X + 1 + N in the
  // stall (+stall=N, 257 unless given), each discarded once. sym_ready rises
  // 300 cycles before the late finger starts X + 1 + N. X needs about 35 of
  // them to leave, so it retires between the two fingers' starts of that
  // window. At N = 257, X + 1 is 255 windows old by then and the newest
  // discard has the index of X + 2, so X's retire places it in X's slot
  // ahead of the late finger's start of it. That start must add nothing,
  // and every window after the stall must come out, past the next window
  // with the newest discard's index.
  task automatic stall_late_finger(int stall);
    int     lead;
    int     late;
    int     lead_eighths;
    int     late_eighths;
    int     x;
    int     newest;
    int     lap;
    int     last;
    int     left;
    int     dropped;
    longint lead_start;
    longint late_start;
    longint release_tick;

    new_part($sformatf("late finger through a stall of %0d windows", stall));
    if (stall < 1) begin
      fail($sformatf("a stall of %0d windows discards nothing", stall));
      return;
    end
    new_carrier();
    model.set_pilot(110);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 128; k++) model.add_channel(l, k, 6, 1'($urandom), (l == 0 && k == 0) ? 0 : 9);
    end
    model.set_noise(4);
    lead         = 1;
    late         = 4;
    lead_eighths = 8 * 169 + 1;
    late_eighths = 8 * 216 + 3;
    add_path(lead_eighths, 0, 90, -30);
    add_path(late_eighths, 1, -40, 70);

    write_tables(model);
    prepare_finger(lead, lead_eighths, default_loop());
    prepare_finger(late, late_eighths, default_loop());
    wait_idle();
    start_stream();
    enable_finger(lead, control_value(1'b0, 0, 1'b0, 0, 1'b1));
    enable_finger(late, control_value(1'b0, 0, 1'b0, 1, 1'b1));
    settle_fingers();
    x = finger_first[lead];
    if (finger_first[late] != x) begin
      fail($sformatf("fingers %0d and %0d start at windows %0d and %0d, not in one window", lead, late, x,
                     finger_first[late]));
      return;
    end
    newest       = x + 1 + stall;
    lap          = newest + 256;
    last         = lap + 2;
    lead_start   = longint'(pass_zero_chip(lead_eighths, newest)) * CHIP_CYCLES;
    late_start   = longint'(pass_zero_chip(late_eighths, newest)) * CHIP_CYCLES;
    release_tick = late_start - 300;
    window_ref   = x;
    allow_low    = x;
    allow_high   = x + 1;

    // fall in the readout of X
    while (!(got_count.exists(x) && got_count[x] >= 512 - 33) && bench_chip() < 128 * (x + 4)) @(negedge clk_core);
    ready_low_percent = 100;
    wait_cycles(4);
    left = got_count.exists(x) ? 512 - got_count[x] : 512;
    if (left < 20 || left > 60 || got_count.exists(x + 1)) begin
      fail($sformatf("window %0d has %0d of 512 words left when sym_ready falls, 20 to 60 due", x, left));
      return;
    end
    hold_window(x, stall);
    hold_window(x + 1, stall);
    note($sformatf("sym_ready low at bench chip %0d with %0d words of window %0d left", bench_chip(), left, x));

    // every start of the stall counted, X still held
    while (stream_cycle < release_tick - 200) @(negedge clk_core);
    expect_field(C_COUNTS, 16, 16, stall, $sformatf("C_COUNTS overruns before the release, windows %0d to %0d discarded",
                                                    x + 2, newest));
    expect_field(C_COUNTS, 0, 16, 0, $sformatf("C_COUNTS windows drained before the release, window %0d held", x));
    if (stream_cycle >= release_tick || lead_start >= release_tick - 200)
      fail($sformatf("release at cycle %0d not between the fingers' starts of window %0d at %0d and %0d", release_tick,
                     newest, lead_start, late_start));
    while (stream_cycle < release_tick) @(negedge clk_core);
    ready_low_percent = 0;
    note($sformatf("sym_ready high at cycle %0d, the fingers start window %0d at cycles %0d and %0d", stream_cycle,
                   newest, lead_start, late_start));

    // X gone before the late finger's start
    while (!(got_count.exists(x) && got_count[x] >= 512) && stream_cycle < late_start) @(negedge clk_core);
    if (!got_count.exists(x) || got_count[x] < 512) begin
      fail($sformatf("window %0d not read out before the late finger's start of window %0d at cycle %0d", x, newest,
                     late_start));
      return;
    end
    note($sformatf("last word of window %0d taken at cycle %0d, %0d cycles before the late finger's start", x,
                   stream_cycle, late_start - stream_cycle));
    expect_field(C_COUNTS, 0, 16, 1, $sformatf("C_COUNTS windows drained once window %0d has left", x));
    if (stream_cycle >= late_start)
      fail($sformatf("windows drained read at cycle %0d, after the late finger's start", stream_cycle));

    // X and X + 1 as they were
    wait_delivered(x + 1, 40);
    wait_cycles(600);
    check_windows(x, x);
    check_windows(x + 1, x + 1);
    check_held_age(x, stall);
    check_held_age(x + 1, stall);

    // five windows after the release
    window_ref       = newest + 1;
    allow_low        = newest + 1;
    allow_high       = OPEN;
    discarded_window = newest;
    for (int w = newest + 1; w <= newest + 5; w++) wait_delivered(w, 300);
    wait_cycles(600);
    check_windows(newest + 1, newest + 5);
    expect_field(C_COUNTS, 16, 16, stall, $sformatf("C_COUNTS overruns after window %0d, windows %0d to %0d counted once",
                                                    newest + 5, x + 2, newest));
    expect_field(C_COUNTS, 0, 16, 7, $sformatf("C_COUNTS windows drained, %0d, %0d and %0d to %0d", x, x + 1, newest + 1,
                                               newest + 5));

    // on through the next lap of the index
    for (int w = newest + 6; w <= last; w++) wait_delivered(w, 300);
    wait_cycles(600);
    check_windows(newest + 6, lap - 1);
    check_windows(lap, lap);
    check_windows(lap + 1, last);
    expect_field(C_COUNTS, 16, 16, stall, $sformatf("C_COUNTS overruns after window %0d", last));
    expect_field(C_COUNTS, 0, 16, 2 + last - newest,
                 $sformatf("C_COUNTS windows drained, %0d, %0d and %0d to %0d", x, x + 1, newest + 1, last));
    dropped = (512 * stall) & 16'hFFFF;
    expect_field(16 * lead + F_COUNTS, 16, 16, dropped,
                 $sformatf("F_COUNTS of finger %0d, 512 dumps dropped in each of windows %0d to %0d", lead, x + 2, newest));
    expect_field(16 * late + F_COUNTS, 16, 16, dropped,
                 $sformatf("F_COUNTS of finger %0d, 512 dumps dropped in each of windows %0d to %0d", late, x + 2, newest));
    expect_field(16 * lead + F_COUNTS, 0, 16, 0, $sformatf("F_COUNTS of finger %0d, skipped passes", lead));
    expect_field(16 * late + F_COUNTS, 0, 16, 0, $sformatf("F_COUNTS of finger %0d, skipped passes", late));
  endtask

  // The late part runs a lap of the window index beyond its stall
  function automatic real stalls_watchdog();
    string part;
    if ($value$plusargs("part=%s", part) && part == "late") return real'(stall_windows(257)) + 320.0;
    return 2.0 * stall_windows() + 60.0;
  endfunction

  // +part=running, off or restart runs one part alone. The late part runs
  // only by name, because it takes several million cycles. Idle inputs stay
  // unchanged in this run, which almost halves its time.
  task automatic test_stalls();
    string part;
    if (!$value$plusargs("part=%s", part)) part = "all";
    filler_on = 1'b0;
    if (part == "all" || part == "running") stall_finger_running(stall_windows());
    if (part == "all" || part == "off") stall_finger_off(stall_windows());
    if (part == "all" || part == "restart") begin
      stall_restart(0, 0, 14873, 229, 64);
      stall_restart(3, 5, 14880, 170, 45);
    end
    if (part == "late") stall_late_finger(stall_windows(257));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // The design's assertions wait for the first reset, because a netlist that
  // starts from random state holds its synchronizer until it is clocked.
  initial $assertoff;

  initial begin
    fingers           = FINGERS;
    cycle             = 0;
    release_cycle     = 0;
    reset_seen        = 1'b0;
    stream_on         = 1'b0;
    stream_cycle      = 0;
    sample_index      = 0;
    sample_jitter     = 0;
    jitter_max        = 0;
    flush_request     = 1'b0;
    flush_cycle       = 0;
    drive_on          = 1'b0;
    next_id           = 0;
    offer_now         = 1'b0;
    taken_now         = 1'b0;
    cfg_offered       = 1'b0;
    ready_due         = NONE;
    cfg_gap_percent   = 0;
    sym_offer         = 1'b0;
    sym_held          = 1'b0;
    reset_between     = 1'b0;
    ready_low_percent = 0;
    ready_burst_low   = 0;
    hold_from_chip    = 0;
    hold_to_chip      = 0;
    window_ref        = 0;
    allow_low         = -OPEN;
    allow_high        = OPEN;
    discarded_window  = NONE;
    last_window       = NONE;
    last_slot         = 0;
    word_window       = NONE;
    word_age          = 0;
    flushed           = 1'b0;
    origin            = 0;
    shift             = 0;
    rst_core_n        = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    smp_valid         = 1'b0;
    smp_flush         = 1'b0;
    smp_data          = '0;
    cfg_valid         = 1'b0;
    cfg_write         = 1'b0;
    cfg_addr          = '0;
    cfg_data          = '0;
    sym_ready         = 1'b0;
    requests.delete();
    open_reads.delete();
    clear_shadows();
    foreach (slot_shadow[p]) slot_shadow[p] = 'x;
    foreach (mask_shadow[r]) mask_shadow[r] = 'x;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.3578;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period));
    clock_on = 1'b1;

    if (test_name == "release") begin
      watchdog_windows = 4.0;
      release_run();
    end else begin
      case (test_name)
        "stalls":     watchdog_windows = stalls_watchdog();
        "boundaries": watchdog_windows = 60.0;
        "resets":     watchdog_windows = 16.0;
        default:      watchdog_windows = 8.0;
      endcase
      drive_on         = 1'b1;
      reset_all();
      probe_fingers();
      case (test_name)
        "workload": test_workload();
        "lengths":  test_lengths();
        "grid":     test_grid();
        "tables":   test_tables();
        "spread":   test_spread();
        "loop":     test_loop();
        "fingers":  test_fingers();
        "overrun":  test_overrun();
        "stalls":   test_stalls();
        "boundaries": test_boundaries();
        "resets": begin
          if (!$value$plusargs("reset=%s", reset_name)) reset_name = "both";
          if (reset_name == "core" || reset_name == "both") test_reset_core();
          if (reset_name == "both") new_part("sample flush");
          if (reset_name == "flush" || reset_name == "both") test_reset_flush();
          if (reset_name != "core" && reset_name != "flush" && reset_name != "both")
            fail($sformatf("unknown reset %s", reset_name));
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    note($sformatf("slot row reads answered at most %0d cycles after they were taken", slot_wait_longest));
    note($sformatf("%0d checks passed, %0d symbols checked, %0d failures", checks, symbol_total, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
