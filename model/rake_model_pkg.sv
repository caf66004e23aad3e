// ============================================================================
// rake_model_pkg.sv
// Bit-accurate reference model of one carrier
// ============================================================================

package rake_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int              PN_PERIOD      = 32768;
  localparam int              WINDOW_CHIPS   = 128;
  localparam int              MASK_SETS      = 4;
  localparam int              SLOTS          = 512;
  localparam int              MAX_FINGERS    = 16;
  localparam int              MAX_PATHS      = 16;
  localparam int              RING_WINDOWS   = 64;
  localparam int              OPEN_WINDOW    = 32'h7FFF_FFFF;
  localparam longint unsigned LONG_CODE_BITS = 64'h0000_03FF_FFFF_FFFF;
  localparam longint unsigned LONG_CODE_TAPS = 64'h0000_000A_8E6F_04EF;
  localparam int unsigned     TABLES_KEY     = 32'h5A17_C0DE;

  // ==========================================================================
  // Shared tables
  // ==========================================================================

  // A key rather than a flag marks the tables as built, because gate-level
  // runs may start the bench's variables at random values or all ones.
  int unsigned tables_ready = 0;
  bit          pn_i_table [PN_PERIOD];
  bit          pn_q_table [PN_PERIOD];
  bit [1:0]    mask_table [3][WINDOW_CHIPS];

  function automatic void build_tables();
    int unsigned draw;

    // short PN with the inserted zero: entry k + 1 holds m(k)
    for (int k = 0; k < 15; k++) begin
      pn_i_table[k] = 1'b0;
      pn_q_table[k] = 1'b0;
    end
    pn_i_table[15] = 1'b1;
    pn_q_table[15] = 1'b1;
    for (int k = 16; k < PN_PERIOD; k++) begin
      pn_i_table[k] = pn_i_table[k-2] ^ pn_i_table[k-6] ^ pn_i_table[k-7]
                    ^ pn_i_table[k-8] ^ pn_i_table[k-10] ^ pn_i_table[k-15];
      pn_q_table[k] = pn_q_table[k-3] ^ pn_q_table[k-4] ^ pn_q_table[k-5]
                    ^ pn_q_table[k-9] ^ pn_q_table[k-10] ^ pn_q_table[k-11]
                    ^ pn_q_table[k-12] ^ pn_q_table[k-15];
    end

    // These are test masks from a fixed xorshift sequence, not the QOF
    // tables of the cdma2000 standard, so their cross-correlation with the
    // plain Walsh codes is only as small as chance makes it.
    draw = 32'h2545_F491;
    for (int set = 0; set < 3; set++) begin
      for (int n = 0; n < WINDOW_CHIPS; n++) begin
        draw ^= draw << 13;
        draw ^= draw >> 17;
        draw ^= draw << 5;
        mask_table[set][n] = draw[31:30];
      end
    end

    tables_ready = TABLES_KEY;
  endfunction

  // ==========================================================================
  // Codes
  // ==========================================================================

  // PN bit at short-PN index k (any integer, taken modulo 32768)
  function automatic bit pn_i(int k);
    if (tables_ready != TABLES_KEY) build_tables();
    return pn_i_table[k & (PN_PERIOD - 1)];
  endfunction

  function automatic bit pn_q(int k);
    if (tables_ready != TABLES_KEY) build_tables();
    return pn_q_table[k & (PN_PERIOD - 1)];
  endfunction

  // Walsh bit of a code at chip n: 1 stands for the value -1
  function automatic bit walsh(int code, int n);
    return ^(code & n & (WINDOW_CHIPS - 1));
  endfunction

  // QOF mask value at chip n: 0 to 3 for +1, +j, -1, -j
  function automatic bit [1:0] qof_mask(int set, int n);
    if (tables_ready != TABLES_KEY) build_tables();
    if (set <= 0 || set >= MASK_SETS) return 2'd0;
    return mask_table[set-1][n & (WINDOW_CHIPS - 1)];
  endfunction

  // Galois step of the long-code generator
  function automatic longint unsigned long_code_step(longint unsigned state);
    longint unsigned next;
    next = (state << 1) & LONG_CODE_BITS;
    if (state[41]) next ^= LONG_CODE_TAPS;
    return next;
  endfunction

  // Inverse step, for windows before PN index 0
  function automatic longint unsigned long_code_step_back(longint unsigned state);
    longint unsigned prior;
    bit              top;
    top   = state[0];
    prior = top ? (state ^ LONG_CODE_TAPS) : state;
    return (prior >> 1) | (longint'(top) << 41);
  endfunction

  // Absolute window nearest to a reference that has the given 8-bit index
  function automatic int unwrap_window(int index, int near);
    int window;
    window = near + (((index - near) % 256 + 256 + 128) % 256) - 128;
    return window;
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int limit(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int round_chip(int value);
    int absolute;
    absolute = (value < 0) ? -value : value;
    absolute = (absolute + 4) >> 3;
    if (absolute > 127) absolute = 127;
    return (value < 0) ? -absolute : absolute;
  endfunction

  function automatic int magnitude(int re, int im);
    return ((re < 0) ? -re : re) + ((im < 0) ? -im : im);
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  // ==========================================================================
  // Per-window records
  // ==========================================================================

  class rake_finger_window;
    int chip_i [WINDOW_CHIPS];
    int chip_q [WINDOW_CHIPS];
    int estimate_i;
    int estimate_q;
    int delay;
    int energy;
    bit lock;
    bit skipped;
  endclass

  class rake_window_result;
    int fingers;
    bit on      [SLOTS];
    int sum_i   [SLOTS];
    int sum_q   [SLOTS];
    int value_i [SLOTS];
    int value_q [SLOTS];
  endclass

  // One stretch of a finger between two register writes
  class rake_finger_episode;
    int finger;
    int first_window;
    int last_window;
    int antenna;
    bit pilot_aux;
    int aux_code;
    bit loop_on;
    int ke;
    int kd;
    int thr;
    int es;
    int start_delay;

    // progress of the chip-level run
    int next_window;
    int delay;
    int offset;
    bit skip_next;
    int hc_i;
    int hc_q;
    int ha_i;
    int ha_q;
    int ye;
    int yo;
    int yl;
    int held_i;
    int held_q;
    rake_finger_window windows [int];

    function new(int finger, bit [10:0] ctrl, bit [15:0] loop, int delay, int first_window);
      this.finger       = finger;
      this.first_window = first_window;
      this.last_window  = OPEN_WINDOW;
      this.antenna      = int'(ctrl[1]);
      this.pilot_aux    = ctrl[2];
      this.aux_code     = int'(ctrl[9:3]);
      this.loop_on      = ctrl[10];
      this.ke           = int'(loop[3:0]);
      this.kd           = int'(loop[7:4]);
      this.thr          = int'(loop[11:8]);
      this.es           = int'(loop[15:12]);
      this.start_delay  = delay;
      restart();
    endfunction

    function void restart();
      int arrival;
      next_window = first_window;
      delay       = start_delay;
      skip_next   = 1'b0;
      hc_i        = 0;
      hc_q        = 0;
      ha_i        = 0;
      ha_q        = 0;
      ye          = 0;
      yo          = 0;
      yl          = 0;
      held_i      = 0;
      held_q      = 0;
      windows.delete();

      // Offset of the last chip's nominal write from g = 0. It is the same
      // in every chip-queue slot, although slot s starts its passes at g = s.
      arrival = 16 * ((start_delay + 4) & 7);
      offset  = (arrival <= 64) ? arrival : arrival - 128;
    endfunction

    function bit covers(int window);
      return window >= first_window && window <= last_window;
    endfunction
  endclass

  // ==========================================================================
  // Carrier model
  // ==========================================================================

  class rake_carrier_model;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    int              carrier;
    int unsigned     seed;

    int              pilot_amplitude;
    int              aux_pilot_code;
    int              aux_pilot_amplitude;
    int              channel_mask      [$];
    int              channel_code      [$];
    int              channel_length    [$];
    bit              channel_flag      [$];
    int              channel_amplitude [$];
    int              slot_owner        [MASK_SETS][WINDOW_CHIPS];
    bit [3:0]        slot_table        [MASK_SETS][WINDOW_CHIPS];
    bit [7:0]        column_lengths    [MASK_SETS];
    longint unsigned long_code_mask;
    longint unsigned long_code_start;

    int              paths;
    int              path_delay   [MAX_PATHS];
    int              path_antenna [MAX_PATHS];
    int              path_gain_i  [MAX_PATHS];
    int              path_gain_q  [MAX_PATHS];
    int              turned_gain_i[MAX_PATHS];
    int              turned_gain_q[MAX_PATHS];
    bit              phase_on;
    int              phase_window;
    int              phase_turns;
    int              noise_amplitude;
    bit              saturate_on;

    int                 time_origin;
    rake_finger_episode episodes [$];

    // ------------------------------------------------------------------------
    // Caches and scratch
    // ------------------------------------------------------------------------

    rake_window_result result_cache   [int];
    longint unsigned   state_cache    [int];
    bit [127:0]        bit_cache      [int];
    int                state_low;
    int                state_high;

    // Spread chips of recent windows, direct-mapped by window index. A
    // window that was pushed out is simply computed again.
    int ring_window [RING_WINDOWS];
    bit ring_valid  [RING_WINDOWS];
    int ring_re     [RING_WINDOWS][WINDOW_CHIPS];
    int ring_im     [RING_WINDOWS][WINDOW_CHIPS];

    int group_re    [MASK_SETS][8][WINDOW_CHIPS];
    int group_im    [MASK_SETS][8][WINDOW_CHIPS];
    bit group_used  [MASK_SETS][8];
    int work_re     [WINDOW_CHIPS];
    int work_im     [WINDOW_CHIPS];
    int lane_i      [WINDOW_CHIPS];
    int lane_q      [WINDOW_CHIPS];
    int total_i     [SLOTS];
    int total_q     [SLOTS];

    function new(int carrier, int unsigned seed);
      this.carrier         = carrier;
      this.seed            = seed;
      pilot_amplitude      = 0;
      aux_pilot_code       = 0;
      aux_pilot_amplitude  = 0;
      long_code_mask       = 0;
      long_code_start      = 1;
      paths                = 0;
      phase_on             = 1'b0;
      phase_window         = 0;
      phase_turns          = 0;
      noise_amplitude      = 0;
      saturate_on          = 1'b0;
      time_origin          = 0;
      foreach (slot_owner[l, p]) begin
        slot_owner[l][p] = -1;
        slot_table[l][p] = 4'd0;
      end
      foreach (column_lengths[l]) column_lengths[l] = 8'd0;
      forget_long_code();
      forget_signal();
    endfunction

    // ------------------------------------------------------------------------
    // Cache control
    // ------------------------------------------------------------------------

    protected function void forget_signal();
      result_cache.delete();
      foreach (ring_valid[r]) ring_valid[r] = 1'b0;
      foreach (episodes[i]) episodes[i].restart();
    endfunction

    protected function void forget_long_code();
      state_cache.delete();
      bit_cache.delete();
      state_cache[0] = long_code_start & LONG_CODE_BITS;
      state_low      = 0;
      state_high     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Transmitter settings
    // ------------------------------------------------------------------------

    function void set_pilot(int amplitude);
      pilot_amplitude = amplitude;
      forget_signal();
    endfunction

    function void set_aux_pilot(int code, int amplitude);
      aux_pilot_code      = code & (WINDOW_CHIPS - 1);
      aux_pilot_amplitude = amplitude;
      forget_signal();
    endfunction

    // A channel of amplitude 0 turns its slots on without sending anything.
    function void add_channel(int mask_set, int code, int length_code, bit descramble, int amplitude);
      int length;
      int index;
      if (mask_set < 0 || mask_set >= MASK_SETS || length_code < 1 || length_code > 6) begin
        $error("rake_model: channel (%0d, %0d, %0d) out of range", mask_set, code, length_code);
        return;
      end
      length = 1 << (length_code + 1);
      if (code < 0 || code >= length) begin
        $error("rake_model: code %0d too large for length %0d", code, length);
        return;
      end
      for (int p = code; p < WINDOW_CHIPS; p += length) begin
        if (slot_owner[mask_set][p] >= 0) begin
          $error("rake_model: slot (%0d, %0d) already taken", mask_set, p);
          return;
        end
      end

      index = channel_mask.size();
      channel_mask.push_back(mask_set);
      channel_code.push_back(code);
      channel_length.push_back(length_code);
      channel_flag.push_back(descramble);
      channel_amplitude.push_back(amplitude);
      for (int p = code; p < WINDOW_CHIPS; p += length) begin
        slot_owner[mask_set][p] = index;
        slot_table[mask_set][p] = {descramble, 3'(length_code)};
      end
      column_lengths[mask_set][length_code] = 1'b1;
      forget_signal();
    endfunction

    function void set_long_code(longint unsigned mask, longint unsigned state_at_pn0);
      long_code_mask  = mask & LONG_CODE_BITS;
      long_code_start = state_at_pn0 & LONG_CODE_BITS;
      forget_long_code();
      forget_signal();
    endfunction

    // ------------------------------------------------------------------------
    // Channel settings
    // ------------------------------------------------------------------------

    // Gains are in units of 1/128.
    function void add_path(int delay_eighths, int antenna, int gain_i, int gain_q);
      if (paths >= MAX_PATHS) begin
        $error("rake_model: more than %0d paths", MAX_PATHS);
        return;
      end
      path_delay[paths]   = delay_eighths;
      path_antenna[paths] = antenna & 1;
      path_gain_i[paths]  = gain_i;
      path_gain_q[paths]  = gain_q;
      paths++;
      turn_gains();
      forget_signal();
    endfunction

    // Every path turns by quarter_turns times 90 degrees from the first chip
    // of the given PN window on.
    function void set_phase_step(int window, int quarter_turns);
      phase_on     = 1'b1;
      phase_window = window;
      phase_turns  = quarter_turns & 3;
      turn_gains();
      forget_signal();
    endfunction

    protected function void turn_gains();
      int turned;
      for (int path = 0; path < paths; path++) begin
        turned_gain_i[path] = path_gain_i[path];
        turned_gain_q[path] = path_gain_q[path];
        for (int turn = 0; turn < phase_turns; turn++) begin
          turned              = turned_gain_i[path];
          turned_gain_i[path] = -turned_gain_q[path];
          turned_gain_q[path] = turned;
        end
      end
    endfunction

    function void set_noise(int amplitude);
      noise_amplitude = amplitude;
      forget_signal();
    endfunction

    function void set_saturate(bit on);
      saturate_on = on;
      forget_signal();
    endfunction

    // Carrier chip of the testbench's count at which the partition's chip
    // count restarted (after a sample flush). F_TIMING positions count from it.
    function void set_time_origin(int chip);
      time_origin = chip;
    endfunction

    // ------------------------------------------------------------------------
    // Long code
    // ------------------------------------------------------------------------

    function longint unsigned long_code_state(int pn_window);
      longint unsigned state;
      while (state_high < pn_window) begin
        state = state_cache[state_high];
        for (int n = 0; n < WINDOW_CHIPS; n++) state = long_code_step(state);
        state_high++;
        state_cache[state_high] = state;
      end
      while (state_low > pn_window) begin
        state = state_cache[state_low];
        for (int n = 0; n < WINDOW_CHIPS; n++) state = long_code_step_back(state);
        state_low--;
        state_cache[state_low] = state;
      end
      return state_cache[pn_window];
    endfunction

    // Masked bits of one window, chip n in bit n
    function bit [127:0] long_code_bits(int pn_window);
      longint unsigned state;
      bit [127:0]      bits;
      if (bit_cache.exists(pn_window)) return bit_cache[pn_window];
      state = long_code_state(pn_window);
      for (int n = 0; n < WINDOW_CHIPS; n++) begin
        bits[n] = ^(state & long_code_mask);
        state   = long_code_step(state);
      end
      bit_cache[pn_window] = bits;
      return bits;
    endfunction

    function bit long_code_bit(int pn_chip);
      bit [127:0] bits;
      bits = long_code_bits(pn_chip >>> 7);
      return bits[pn_chip & (WINDOW_CHIPS - 1)];
    endfunction

    // ------------------------------------------------------------------------
    // Data symbols
    // ------------------------------------------------------------------------

    // QPSK data bits {Q, I} of a channel's segment, before the long code;
    // a bit of 1 stands for -1
    protected function bit [1:0] channel_bits(int channel, int window, int segment);
      int unsigned hash;
      hash = mix32(seed ^ (32'h9E37_79B9 * (carrier + 1)));
      hash = mix32(hash ^ channel);
      hash = mix32(hash ^ window);
      hash = mix32(hash ^ (segment + 32'h5A00));
      return hash[17:16];
    endfunction

    // Data bits of the channel that owns slot (mask_set, p) in a PN window
    function bit [1:0] data_symbol(int mask_set, int p, int window);
      int channel;
      int length;
      channel = slot_owner[mask_set & 3][p & (WINDOW_CHIPS - 1)];
      if (channel < 0) return 2'b00;
      length = 1 << (channel_length[channel] + 1);
      return channel_bits(channel, window, (p & (WINDOW_CHIPS - 1)) / length);
    endfunction

    // ------------------------------------------------------------------------
    // Transmitter
    // ------------------------------------------------------------------------

    // In-place Walsh-Hadamard transform of work_re and work_im over every
    // segment of the given length. Index k + jL then holds the sum of segment
    // j against Walsh code k. The Walsh matrix is symmetric, so the same
    // transform also spreads slot symbols onto the chips.
    protected function void transform(int length);
      int a;
      int b;
      for (int half = 1; half < length; half *= 2) begin
        for (int base = 0; base < WINDOW_CHIPS; base += 2 * half) begin
          for (int n = base; n < base + half; n++) begin
            a               = work_re[n];
            b               = work_re[n+half];
            work_re[n]      = a + b;
            work_re[n+half] = a - b;
            a               = work_im[n];
            b               = work_im[n+half];
            work_im[n]      = a + b;
            work_im[n+half] = a - b;
          end
        end
      end
    endfunction

    // Ring entry holding the spread chips of a PN window
    protected function int transmit_block(int window);
      int ring;
      ring = window & (RING_WINDOWS - 1);
      if (!ring_valid[ring] || ring_window[ring] != window) fill_ring(ring, window);
      return ring;
    endfunction

    // Spread chips of one PN window, before the channel
    protected function void fill_ring(int ring, int window);
      bit [127:0] bits;
      bit [1:0]   data;
      int         base_re [WINDOW_CHIPS];
      int         base_im [WINDOW_CHIPS];
      int         set_re;
      int         set_im;
      int         length;
      int         slot;
      int         symbol_i;
      int         symbol_q;
      int         ci;
      int         cq;

      bits = long_code_bits(window);

      // symbols into slots, by mask set and length
      foreach (group_used[l, c]) group_used[l][c] = 1'b0;
      foreach (channel_mask[channel]) begin
        int l;
        int c;
        l      = channel_mask[channel];
        c      = channel_length[channel];
        length = 1 << (c + 1);
        if (!group_used[l][c]) begin
          for (int n = 0; n < WINDOW_CHIPS; n++) begin
            group_re[l][c][n] = 0;
            group_im[l][c][n] = 0;
          end
          group_used[l][c] = 1'b1;
        end
        for (int j = 0; j < WINDOW_CHIPS / length; j++) begin
          data     = channel_bits(channel, window, j);
          symbol_i = data[0] ? -channel_amplitude[channel] : channel_amplitude[channel];
          symbol_q = data[1] ? -channel_amplitude[channel] : channel_amplitude[channel];
          if (channel_flag[channel] && bits[j*length]) begin
            symbol_i = -symbol_i;
            symbol_q = -symbol_q;
          end
          slot                 = channel_code[channel] + j * length;
          group_re[l][c][slot] = symbol_i;
          group_im[l][c][slot] = symbol_q;
        end
      end

      // Walsh covers, masks and pilots
      for (int n = 0; n < WINDOW_CHIPS; n++) begin
        base_re[n] = pilot_amplitude + (walsh(aux_pilot_code, n) ? -aux_pilot_amplitude : aux_pilot_amplitude);
        base_im[n] = 0;
      end
      for (int l = 0; l < MASK_SETS; l++) begin
        bit any;
        any = 1'b0;
        for (int n = 0; n < WINDOW_CHIPS; n++) begin
          work_re[n] = 0;
          work_im[n] = 0;
        end
        for (int c = 1; c <= 6; c++) begin
          if (group_used[l][c]) begin
            int keep_re [WINDOW_CHIPS];
            int keep_im [WINDOW_CHIPS];
            keep_re = work_re;
            keep_im = work_im;
            work_re = group_re[l][c];
            work_im = group_im[l][c];
            transform(1 << (c + 1));
            for (int n = 0; n < WINDOW_CHIPS; n++) begin
              work_re[n] += keep_re[n];
              work_im[n] += keep_im[n];
            end
            any = 1'b1;
          end
        end
        if (any) begin
          for (int n = 0; n < WINDOW_CHIPS; n++) begin
            case (qof_mask(l, n))
              2'd0:    begin set_re =  work_re[n]; set_im =  work_im[n]; end
              2'd1:    begin set_re = -work_im[n]; set_im =  work_re[n]; end
              2'd2:    begin set_re = -work_re[n]; set_im = -work_im[n]; end
              default: begin set_re =  work_im[n]; set_im = -work_re[n]; end
            endcase
            base_re[n] += set_re;
            base_im[n] += set_im;
          end
        end
      end

      // complex spreading by cI + j cQ
      for (int n = 0; n < WINDOW_CHIPS; n++) begin
        ci               = pn_i(window * WINDOW_CHIPS + n) ? -1 : 1;
        cq               = pn_q(window * WINDOW_CHIPS + n) ? -1 : 1;
        ring_re[ring][n] = base_re[n] * ci - base_im[n] * cq;
        ring_im[ring][n] = base_re[n] * cq + base_im[n] * ci;
      end

      ring_window[ring] = window;
      ring_valid[ring]  = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Channel and samples
    // ------------------------------------------------------------------------

    protected function int noise(int eighth, int antenna, int part);
      int unsigned hash;
      if (noise_amplitude <= 0) return 0;
      hash = mix32(seed ^ (32'h85EB_CA6B * (carrier + 1)));
      hash = mix32(hash ^ eighth);
      hash = mix32(hash ^ (4 * antenna + part + 32'h00C0_0000));
      return int'(hash % (2 * noise_amplitude + 1)) - noise_amplitude;
    endfunction

    // Sample of an antenna at eighth-chip time tau, as signed parts
    function void sample_value(int tau, int antenna, output int xi, output int xq);
      longint sum_i;
      longint sum_q;
      int     chip;
      int     window;
      int     ring;
      int     n;
      int     gain_i;
      int     gain_q;

      sum_i = 0;
      sum_q = 0;
      for (int path = 0; path < paths; path++) begin
        if (path_antenna[path] != antenna) continue;
        chip   = (tau - path_delay[path]) >>> 3;
        window = chip >>> 7;
        n      = chip & (WINDOW_CHIPS - 1);
        ring   = transmit_block(window);
        if (phase_on && window >= phase_window) begin
          gain_i = turned_gain_i[path];
          gain_q = turned_gain_q[path];
        end else begin
          gain_i = path_gain_i[path];
          gain_q = path_gain_q[path];
        end
        sum_i += longint'(gain_i) * ring_re[ring][n] - longint'(gain_q) * ring_im[ring][n];
        sum_q += longint'(gain_i) * ring_im[ring][n] + longint'(gain_q) * ring_re[ring][n];
      end

      // scale, noise, 10-bit quantizer
      xi = int'((sum_i + 64) >>> 7) + noise(tau, antenna, 0);
      xq = int'((sum_q + 64) >>> 7) + noise(tau, antenna, 1);
      if (saturate_on) begin
        xi = (xi < 0) ? -512 : 511;
        xq = (xq < 0) ? -512 : 511;
      end
      xi = limit(xi, -512, 511);
      xq = limit(xq, -512, 511);
    endfunction

    // Sample bus word {ant1 Q, ant1 I, ant0 Q, ant0 I} at carrier chip t, phase q
    function bit [39:0] sample(int t, int q);
      int       xi;
      int       xq;
      bit [9:0] part [4];
      sample_value(8 * t + q, 0, xi, xq);
      part[0] = xi[9:0];
      part[1] = xq[9:0];
      sample_value(8 * t + q, 1, xi, xq);
      part[2] = xi[9:0];
      part[3] = xq[9:0];
      return {part[3], part[2], part[1], part[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Host table rows
    // ------------------------------------------------------------------------

    function bit [3:0] slot_entry(int mask_set, int p);
      return slot_table[mask_set & 3][p & (WINDOW_CHIPS - 1)];
    endfunction

    function bit [15:0] slot_row(int p);
      bit [15:0] row;
      for (int l = 0; l < MASK_SETS; l++) row[4*l +: 4] = slot_entry(l, p);
      return row;
    endfunction

    function bit [23:0] mask_row(int r);
      bit [23:0] row;
      for (int set = 1; set < MASK_SETS; set++) begin
        for (int m = 0; m < 4; m++) row[8*(set-1) + 2*m +: 2] = qof_mask(set, 4 * r + m);
      end
      return row;
    endfunction

    // ------------------------------------------------------------------------
    // Finger settings
    // ------------------------------------------------------------------------

    // first_window and last_window are PN windows counted from PN index 0
    // of lap 0 (256 per lap), as expected() takes them.
    function void set_finger(int f, bit [10:0] ctrl, bit [17:0] timing, bit [15:0] loop, int first_window);
      rake_finger_episode kept [$];
      rake_finger_episode added;
      int                 position;
      int                 delay;

      if (f < 0 || f >= MAX_FINGERS) begin
        $error("rake_model: finger %0d out of range", f);
        return;
      end
      foreach (episodes[i]) begin
        if (episodes[i].finger == f && episodes[i].last_window >= first_window)
          episodes[i].last_window = first_window - 1;
        if (episodes[i].last_window >= episodes[i].first_window) kept.push_back(episodes[i]);
      end
      episodes = kept;
      result_cache.delete();
      if (!ctrl[0]) return;

      position = (time_origin + int'(timing[14:0])) & (PN_PERIOD - 1);
      delay    = 8 * position + int'(timing[17:15]);
      added    = new(f, ctrl, loop, delay, first_window);
      episodes.push_back(added);
    endfunction

    function void disable_finger(int f, int last_window);
      foreach (episodes[i]) begin
        if (episodes[i].finger == f && episodes[i].last_window > last_window)
          episodes[i].last_window = last_window;
      end
      result_cache.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Finger front end
    // ------------------------------------------------------------------------

    protected function void run_window(rake_finger_episode e);
      rake_finger_window record;
      int window;
      int chip;
      int on_i;
      int on_q;
      int late_i;
      int late_q;
      int early_i;
      int early_q;
      int ci;
      int cq;
      int d_i;
      int d_q;
      int po_i;
      int po_q;
      int pa_i;
      int pa_q;
      int pe_i;
      int pe_q;
      int pl_i;
      int pl_q;
      int difference;
      int move;
      int h_i;
      int h_q;
      int delay;
      int antenna;
      int aux_code;
      int held_i;
      int held_q;
      int chip_i [WINDOW_CHIPS];
      int chip_q [WINDOW_CHIPS];

      window   = e.next_window;
      delay    = e.delay;
      antenna  = e.antenna;
      aux_code = e.aux_code;
      held_i   = e.held_i;
      held_q   = e.held_q;
      record   = new;
      po_i     = 0;
      po_q     = 0;
      pa_i     = 0;
      pa_q     = 0;
      pe_i     = 0;
      pe_q     = 0;
      pl_i     = 0;
      pl_q     = 0;

      // The first window has no held late sample, so the late sample of
      // the chip before it is taken with the new delay.
      if (window == e.first_window)
        sample_value(8 * (window * WINDOW_CHIPS - 1) + delay + 4, antenna, held_i, held_q);

      // chips of the window
      for (int n = 0; n < WINDOW_CHIPS; n++) begin
        chip    = window * WINDOW_CHIPS + n;
        sample_value(8 * chip + delay, antenna, on_i, on_q);
        sample_value(8 * chip + delay + 4, antenna, late_i, late_q);
        early_i = held_i;
        early_q = held_q;
        held_i  = late_i;
        held_q  = late_q;
        ci      = pn_i(chip) ? -1 : 1;
        cq      = pn_q(chip) ? -1 : 1;

        // on time
        d_i       = on_i * ci + on_q * cq;
        d_q       = on_q * ci - on_i * cq;
        chip_i[n] = round_chip(d_i);
        chip_q[n] = round_chip(d_q);
        po_i     += d_i;
        po_q     += d_q;
        if (walsh(aux_code, n)) begin
          pa_i -= d_i;
          pa_q -= d_q;
        end else begin
          pa_i += d_i;
          pa_q += d_q;
        end

        // early and late
        pe_i += early_i * ci + early_q * cq;
        pe_q += early_q * ci - early_i * cq;
        pl_i += late_i * ci + late_q * cq;
        pl_q += late_q * ci - late_i * cq;
      end
      record.chip_i = chip_i;
      record.chip_q = chip_q;
      e.held_i      = held_i;
      e.held_q      = held_q;

      // estimate filters and latch
      e.hc_i           += (po_i - e.hc_i) >>> e.ke;
      e.hc_q           += (po_q - e.hc_q) >>> e.ke;
      e.ha_i           += (pa_i - e.ha_i) >>> e.ke;
      e.ha_q           += (pa_q - e.ha_q) >>> e.ke;
      h_i               = e.pilot_aux ? e.ha_i : e.hc_i;
      h_q               = e.pilot_aux ? e.ha_q : e.hc_q;
      record.estimate_i = limit(h_i >>> e.es, -127, 127);
      record.estimate_q = limit(h_q >>> e.es, -127, 127);

      // loop filters and move
      e.ye       += (magnitude(pe_i, pe_q) - e.ye) >>> e.kd;
      e.yo       += (magnitude(po_i, po_q) - e.yo) >>> e.kd;
      e.yl       += (magnitude(pl_i, pl_q) - e.yl) >>> e.kd;
      difference  = e.yl - e.ye;
      move        = 0;
      if (e.loop_on && 16 * ((difference < 0) ? -difference : difference) > e.thr * e.yo)
        move = (difference > 0) ? 1 : -1;

      record.skipped = e.skip_next;
      record.energy  = e.yo;
      record.lock    = e.yo > e.ye && e.yo > e.yl;
      e.skip_next    = 1'b0;

      // pass grid offset with hysteresis, thresholds counted from g = 0
      if (move != 0) begin
        e.delay  += move;
        e.offset += 16 * move;
        if (e.offset > 80) begin
          e.offset -= 128;
        end else if (e.offset < -80) begin
          e.offset   += 128;
          e.skip_next = 1'b1;
        end
      end
      record.delay = e.delay;

      e.windows[window] = record;
      e.next_window++;
    endfunction

    protected function rake_finger_window finger_window(rake_finger_episode e, int window);
      while (e.next_window <= window) run_window(e);
      return e.windows[window];
    endfunction

    protected function rake_finger_episode episode_of(int f, int window);
      foreach (episodes[i]) begin
        if (episodes[i].finger == f && episodes[i].covers(window)) return episodes[i];
      end
      return null;
    endfunction

    // ------------------------------------------------------------------------
    // Lanes, combiner and descrambler
    // ------------------------------------------------------------------------

    protected function rake_window_result window_result(int window);
      rake_window_result  result;
      rake_finger_episode e;
      rake_finger_window  record;
      bit [127:0]         bits;
      bit [3:0]           entry;
      int                 length;
      int                 slot;
      int                 real_part;
      int                 imag_part;
      int                 value_i;
      int                 value_q;
      int                 estimate_i;
      int                 estimate_q;
      bit                 skipped;

      if (result_cache.exists(window)) return result_cache[window];
      result         = new;
      result.fingers = 0;
      for (int s = 0; s < SLOTS; s++) begin
        total_i[s] = 0;
        total_q[s] = 0;
      end

      // weighted lane sums into the deskew entries, in finger order
      for (int f = 0; f < MAX_FINGERS; f++) begin
        e = episode_of(f, window);
        if (e == null) continue;
        result.fingers++;
        record     = finger_window(e, window);
        lane_i     = record.chip_i;
        lane_q     = record.chip_q;
        estimate_i = record.estimate_i;
        estimate_q = record.estimate_q;
        skipped    = record.skipped;
        for (int l = 0; l < MASK_SETS; l++) begin
          for (int c = 1; c <= 6; c++) begin
            if (!column_lengths[l][c]) continue;
            for (int n = 0; n < WINDOW_CHIPS; n++) begin
              case (qof_mask(l, n))
                2'd0:    begin work_re[n] =  lane_i[n]; work_im[n] =  lane_q[n]; end
                2'd1:    begin work_re[n] =  lane_q[n]; work_im[n] = -lane_i[n]; end
                2'd2:    begin work_re[n] = -lane_i[n]; work_im[n] = -lane_q[n]; end
                default: begin work_re[n] = -lane_q[n]; work_im[n] =  lane_i[n]; end
              endcase
            end
            transform(1 << (c + 1));
            for (int p = 0; p < WINDOW_CHIPS; p++) begin
              entry = slot_table[l][p];
              if (entry[2:0] != 3'(c)) continue;
              if (skipped && p == 0) continue;
              slot          = l * WINDOW_CHIPS + p;
              real_part     = work_re[p] * estimate_i + work_im[p] * estimate_q;
              imag_part     = work_im[p] * estimate_i - work_re[p] * estimate_q;
              total_i[slot] = limit(total_i[slot] + ((real_part + 64) >>> 7), -32768, 32767);
              total_q[slot] = limit(total_q[slot] + ((imag_part + 64) >>> 7), -32768, 32767);
            end
          end
        end
      end

      // descrambling and rounding to 13 bits
      bits = long_code_bits(window);
      for (int s = 0; s < SLOTS; s++) begin
        entry           = slot_table[s / WINDOW_CHIPS][s % WINDOW_CHIPS];
        result.on[s]    = entry[2:0] != 3'd0 && entry[2:0] != 3'd7;
        result.sum_i[s] = total_i[s];
        result.sum_q[s] = total_q[s];
        value_i         = total_i[s];
        value_q         = total_q[s];
        if (result.on[s] && entry[3]) begin
          length = 1 << (entry[2:0] + 1);
          if (bits[(s % WINDOW_CHIPS) & ~(length - 1)]) begin
            value_i = limit(-value_i, -32768, 32767);
            value_q = limit(-value_q, -32768, 32767);
          end
        end
        result.value_i[s] = limit((value_i + 4) >>> 3, -4096, 4095);
        result.value_q[s] = limit((value_q + 4) >>> 3, -4096, 4095);
      end

      result_cache[window] = result;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Expected outcome
    // ------------------------------------------------------------------------

    function bit expected(int window, int slot, output int i13, output int q13);
      rake_window_result result;
      i13    = 0;
      q13    = 0;
      result = window_result(window);
      if (slot < 0 || slot >= SLOTS || result.fingers == 0 || !result.on[slot]) return 1'b0;
      i13 = result.value_i[slot];
      q13 = result.value_q[slot];
      return 1'b1;
    endfunction

    // Deskew sums as the partition sends them, before the descrambler
    function bit expected_sum(int window, int slot, output int i16, output int q16);
      rake_window_result result;
      i16    = 0;
      q16    = 0;
      result = window_result(window);
      if (slot < 0 || slot >= SLOTS || result.fingers == 0 || !result.on[slot]) return 1'b0;
      i16 = result.sum_i[slot];
      q16 = result.sum_q[slot];
      return 1'b1;
    endfunction

    function int contributing(int window);
      int count;
      count = 0;
      for (int f = 0; f < MAX_FINGERS; f++) begin
        if (episode_of(f, window) != null) count++;
      end
      return count;
    endfunction

    // Finger registers after the close of a window: F_POSITION as a delay
    // in eighths (8D + phi), F_ENERGY, lock, the latched estimate and
    // whether pass 0 of that window was skipped
    function bit finger_state(int f, int window, output int delay_eighths, output int energy,
                              output bit lock, output int estimate_i, output int estimate_q,
                              output bit skipped);
      rake_finger_episode e;
      rake_finger_window  record;
      delay_eighths = 0;
      energy        = 0;
      lock          = 1'b0;
      estimate_i    = 0;
      estimate_q    = 0;
      skipped       = 1'b0;
      e             = episode_of(f, window);
      if (e == null) return 1'b0;
      record        = finger_window(e, window);
      delay_eighths = (record.delay - 8 * time_origin) & (8 * PN_PERIOD - 1);
      energy        = record.energy;
      lock          = record.lock;
      estimate_i    = record.estimate_i;
      estimate_q    = record.estimate_q;
      skipped       = record.skipped;
      return 1'b1;
    endfunction

  endclass

endpackage
