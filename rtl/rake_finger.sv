// ============================================================================
// rake_finger.sv
// Finger timing, chip words and pass schedule
// ============================================================================

module rake_finger #(
  parameter int SLOT = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Carrier time
  input  logic        time_valid,
  input  logic [14:0] chip_count,
  input  logic [6:0]  grid,
  input  logic        sample_valid,
  input  logic [39:0] sample_data,
  input  logic [2:0]  sample_phase,
  input  logic [159:0] sample_bank,
  input  logic [14:0] reference_i,
  input  logic [14:0] reference_q,
  input  logic        smp_flush,

  // Registers
  input  logic [10:0] ctrl,
  input  logic [17:0] timing,
  input  logic [15:0] loop,
  input  logic        ctrl_write,
  input  logic        timing_write,

  // Chip queue
  output logic        wr_valid,
  output logic        wr_parity,
  output logic [4:0]  wr_word,
  output logic [63:0] wr_data,
  input  logic        wr_ack,

  // Pass schedule
  output logic        pass_start,
  output logic [7:0]  pass_window,
  output logic [6:0]  pass_index,
  output logic        next_valid,
  output logic [7:0]  next_window,
  output logic [6:0]  next_index,

  // Estimates
  output logic [7:0]  est0_i,
  output logic [7:0]  est0_q,
  output logic [7:0]  est1_i,
  output logic [7:0]  est1_q,

  // Combiner reports
  output logic        busy,
  output logic [7:0]  oldest_window,
  output logic        proc_valid,
  output logic [7:0]  proc_window,
  output logic [6:0]  proc_index,
  output logic        start_pulse,
  output logic [7:0]  start_window,
  output logic        skip_pulse,

  // Status
  output logic        receiving,
  output logic        lock,
  output logic        samples_lost,
  output logic        first_valid,
  output logic [7:0]  first_window,
  output logic        processing,
  output logic [17:0] position,
  output logic [19:0] energy,
  output logic [7:0]  est_latest_i,
  output logic [7:0]  est_latest_q,
  output logic [7:0]  est_latest_window,
  output logic [1:0]  est_tag_valid,
  output logic [15:0] est_tag_window,
  output logic [15:0] skipped_count
);

  // ==========================================================================
  // Applied settings
  // ==========================================================================

  logic        run_enable;
  logic        antenna;
  logic        pilot_select;
  logic [6:0]  auxiliary_code;
  logic        loop_enable;
  logic [14:0] delay;
  logic [3:0]  offset;

  // offset is O / 16 as a 4-bit signed value. Its low three bits are the late
  // sample phase, and the on-time phase is that plus 4.
  logic [2:0]  phase_late;
  logic [2:0]  phase_ontime;

  assign phase_late   = offset[2:0];
  assign phase_ontime = {!offset[2], offset[1:0]};
  assign position     = {phase_ontime, delay};

  // ==========================================================================
  // Generator
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_IDLE    = 3'd0,
    SEQ_ONTIME1 = 3'd1,
    SEQ_ONTIME2 = 3'd2,
    SEQ_LATE1   = 3'd3,
    SEQ_LATE2   = 3'd4
  } sequence_t;

  sequence_t   sequence_state;
  logic        apply_now;
  logic [1:0]  apply_phase;
  logic [14:0] chip_index;
  logic [14:0] remaining;
  logic        aligned;
  logic        code_i;
  logic        code_q;
  logic        next_code_i;
  logic        next_code_q;
  logic [2:0]  new_phase_late;
  logic        passed_late;
  logic [14:0] start_offset;
  logic [6:0]  chip_in_window;
  logic [7:0]  window_now;
  logic [7:0]  window_before;

  assign chip_in_window = chip_index[6:0];
  assign window_now     = chip_index[14:7];
  assign window_before  = window_now - 8'd1;

  // The first chip is the one whose late sample comes next
  assign new_phase_late = timing[17:15] ^ 3'd4;
  assign passed_late    = (sample_phase >= new_phase_late);
  assign start_offset   = {14'd0, passed_late} - {14'd0, timing[17]} - timing[14:0];

  rake_pn_gen #(
    .STEPPING    (1'b1)
  ) u_generator (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .run         (run_enable),
    .load        (apply_now && ctrl[0]),
    .load_index  (chip_count),
    .load_state_i(reference_i),
    .load_state_q(reference_q),
    .load_offset (start_offset),
    .advance     (sequence_state == SEQ_LATE2),
    .index       (chip_index),
    .state_i     (),
    .state_q     (),
    .remaining   (remaining),
    .aligned     (aligned),
    .chip_i      (code_i),
    .chip_q      (code_q),
    .next_chip_i (next_code_i),
    .next_chip_q (next_code_q)
  );

  // ==========================================================================
  // Sample sequence
  // ==========================================================================

  logic        arrival_ontime;
  logic        arrival_late;
  logic        ontime_hold;
  logic        late_hold;
  logic        bank_take;
  logic [39:0] bank_sample;
  logic [39:0] sample_word;

  // While the loop decides, the on-time sample of chip 0 is held off. It is
  // taken from the bank after the decision where it came before. A late
  // sample waits for the on-time sample of its chip, because after a move
  // later the next sample of the new late phase belongs to chip 127.
  assign arrival_ontime = run_enable && !apply_now
                          && ((sample_valid && !ontime_hold && (sample_phase == phase_ontime)) || bank_take);
  assign arrival_late   = sample_valid && run_enable && !apply_now && !late_hold && (sample_phase == phase_late);
  assign bank_sample    = sample_bank[40 * phase_ontime[1:0] +: 40];
  assign sample_word    = bank_take ? bank_sample : sample_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sequence_state <= SEQ_IDLE;
    end else if (arrival_ontime) begin
      sequence_state <= SEQ_ONTIME1;
    end else if (arrival_late) begin
      sequence_state <= SEQ_LATE1;
    end else begin
      case (sequence_state)
        SEQ_ONTIME1: sequence_state <= SEQ_ONTIME2;
        SEQ_LATE1:   sequence_state <= SEQ_LATE2;
        default:     sequence_state <= SEQ_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Despreading and pilot correlators
  // ==========================================================================

  logic               despread;
  logic               accumulate;
  logic [1:0]         target;
  logic               restart;
  logic               walsh_negate;
  logic [15:0]        rounded_chip;
  logic signed [18:0] ontime_i;
  logic signed [18:0] ontime_q;
  logic signed [18:0] auxiliary_i;
  logic signed [18:0] auxiliary_q;
  logic signed [18:0] early_i;
  logic signed [18:0] early_q;
  logic signed [18:0] late_i;
  logic signed [18:0] late_q;

  // The early result of chip k + 1 is the late sample of chip k despread with
  // the next chip's code (recode), so no early sample is held.
  assign despread     = arrival_ontime || arrival_late;
  assign accumulate   = (sequence_state != SEQ_IDLE);
  assign walsh_negate = (sequence_state == SEQ_ONTIME2) && (^(auxiliary_code & chip_in_window));

  always_comb begin
    case (sequence_state)
      SEQ_ONTIME2: target = 2'd1;
      SEQ_LATE2:   target = 2'd2;
      SEQ_LATE1:   target = 2'd3;
      default:     target = 2'd0;
    endcase
  end

  assign restart = (sequence_state == SEQ_LATE2) ? (chip_in_window == 7'd127) : (chip_in_window == 7'd0);

  rake_finger_pilot u_pilot (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .sample     (antenna ? sample_word[39:20] : sample_word[19:0]),
    .despread   (despread),
    .recode     (sequence_state == SEQ_LATE1),
    .code_i     ((sequence_state == SEQ_LATE1) ? next_code_i : code_i),
    .code_q     ((sequence_state == SEQ_LATE1) ? next_code_q : code_q),
    .accumulate (accumulate),
    .target     (target),
    .restart    (restart),
    .negate     (walsh_negate),
    .ontime_i   (ontime_i),
    .ontime_q   (ontime_q),
    .auxiliary_i(auxiliary_i),
    .auxiliary_q(auxiliary_q),
    .early_i    (early_i),
    .early_q    (early_q),
    .late_i     (late_i),
    .late_q     (late_q),
    .chip       (rounded_chip)
  );

  // ==========================================================================
  // Estimates and loop
  // ==========================================================================

  logic loop_busy;
  logic deciding;
  logic early_ready;
  logic move_request;
  logic move_later;
  logic [7:0] est_window;
  logic       est_latched;

  // The correlators add one cycle after each update, so the loop reads the
  // early sums one cycle after the early update of chip 127. No change can
  // apply in that cycle: the chip index is 127 while receiving, and the time
  // is not valid after a flush.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      early_ready <= 1'b0;
    end else begin
      early_ready <= receiving && (sequence_state == SEQ_LATE2) && (chip_in_window == 7'd126);
    end
  end

  // A flush in the cycle of the last late sample abandons the window, as the
  // flush branch below decides, so its estimate is never latched
  logic start_late;

  assign start_late = receiving && !smp_flush && (sequence_state == SEQ_LATE2) && (chip_in_window == 7'd127);

  rake_finger_loop u_loop (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clear       (apply_now),
    .start_early (early_ready),
    .start_late  (start_late),
    .window      (window_before),
    .pilot_select(pilot_select),
    .loop_enable (loop_enable),
    .loop        (loop),
    .ontime_i    (ontime_i),
    .ontime_q    (ontime_q),
    .auxiliary_i (auxiliary_i),
    .auxiliary_q (auxiliary_q),
    .early_i     (early_i),
    .early_q     (early_q),
    .late_i      (late_i),
    .late_q      (late_q),
    .busy        (loop_busy),
    .deciding    (deciding),
    .move_request(move_request),
    .move_later  (move_later),
    .lock        (lock),
    .energy      (energy),
    .est0_i      (est0_i),
    .est0_q      (est0_q),
    .est1_i      (est1_i),
    .est1_q      (est1_q),
    .est_window  (est_window),
    .est_latched (est_latched)
  );


  assign est_latest_window = est_window;
  assign est_latest_i      = est_window[0] ? est1_i : est0_i;
  assign est_latest_q      = est_window[0] ? est1_q : est0_q;

  // ==========================================================================
  // Change control
  // ==========================================================================

  logic       pending;
  logic       started;
  logic       synced;
  logic       old_mode;
  logic       new_begun;
  logic [7:0] last_window;
  logic [2:0] first_extra;
  logic       start_receiving;
  logic       first_receiving;

  // A change waits for the window boundary while receiving, and for the
  // loop to close the window just received
  assign apply_now = pending && time_valid && !smp_flush && (apply_phase == 2'd0)
                     && (sequence_state == SEQ_IDLE) && !loop_busy
                     && (!receiving || (chip_in_window == 7'd0));

  assign start_receiving = arrival_ontime && first_valid && !receiving && !started && aligned
                           && (apply_phase == 2'd0) && (chip_index == {first_window, 7'd0});

  // Receiving the first window, which leaves no window received before it.
  // Once a pass has begun the index is not compared, because it repeats
  // every 256 windows.
  assign first_receiving = receiving && !new_begun && (window_now == first_window);

  // First window: chip 0 at least 18 chips ahead, or 132 where its parity
  // is that of a window still being processed. The target chip is index plus
  // remaining, and its window is summed over two cycles, the upper bits first
  // and then the carry of the chip bits together with the step.
  logic [7:0]  first_low;
  logic [7:0]  first_chip;
  logic [7:0]  first_upper;
  logic [1:0]  first_step;

  assign first_low   = {1'b0, chip_index[6:0]} + {1'b0, remaining[6:0]};
  assign first_chip  = {chip_index[7] ^ remaining[7] ^ first_low[7], first_low[6:0]};
  assign first_upper = chip_index[14:7] + remaining[14:7];

  always_comb begin
    if (first_chip[6:0] <= 7'd110) begin
      first_step = (old_mode && (!first_chip[7] == last_window[0])) ? 2'd2 : 2'd1;
    end else begin
      first_step = (old_mode && (first_chip[7] == last_window[0]) && (first_chip[6:0] > 7'd124)) ? 2'd3 : 2'd2;
    end
  end

  // ==========================================================================
  // Loop moves
  // ==========================================================================

  logic       adjust_pending;
  logic       adjust_idle;
  logic       adjust_then_skip;
  logic       adjust_tag;
  logic       move_now;
  logic [3:0] offset_later;
  logic [3:0] offset_earlier;
  logic [2:0] ontime_distance;
  logic [2:0] arrived_distance;

  // Applied at the decision, between the late sample of chip 127 and the
  // on-time sample of chip 0 at the new phase
  assign move_now       = move_request && !pending;
  assign offset_later   = offset + 4'd1;
  assign offset_earlier = offset - 4'd1;

  // Phases after the late one: the new on-time phase and the newest sample
  always_comb begin
    ontime_distance = 3'd4;
    if (move_now) begin
      ontime_distance = move_later ? 3'd5 : 3'd3;
    end
  end

  assign arrived_distance = sample_phase - phase_late;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ontime_hold <= 1'b0;
      late_hold   <= 1'b0;
      bank_take   <= 1'b0;
    end else begin
      bank_take <= 1'b0;
      if (apply_now || smp_flush || arrival_ontime) begin
        late_hold <= 1'b0;
      end else if (start_late && loop_enable) begin
        late_hold <= 1'b1;
      end

      if (apply_now || smp_flush) begin
        ontime_hold <= 1'b0;
      end else if (start_late && loop_enable) begin
        ontime_hold <= 1'b1;
      end else if (deciding) begin
        ontime_hold <= 1'b0;
        bank_take   <= ontime_hold && (arrived_distance >= ontime_distance);
      end
    end
  end

  // ==========================================================================
  // Pass schedule
  // ==========================================================================

  logic        running;
  logic        skipped;
  logic        previous_running;
  logic [6:0]  pass_cycle;
  logic        boundary;
  logic        adjust_here;
  logic        idle_here;
  logic        skip_here;
  logic [14:0] next_pass;
  logic        old_valid;
  logic        new_valid;
  logic [7:0]  upper_window;
  logic        next_past_last;
  logic        resync;
  logic        resync_later;
  logic [14:0] resync_pass;
  logic        measure_pending;
  logic        measure;
  logic [2:0]  measure_passes;
  logic [9:0]  measure_pending_shift;
  logic [9:0]  measure_offset;
  logic        measure_idle;
  logic        adjust_left;
  logic        skip_left;

  // Window order within half the index range
  function automatic logic is_before(input logic [7:0] first, input logic [7:0] second);
    is_before = ((first - second) & 8'h80) != 8'd0;
  endfunction

  assign pass_cycle  = grid - 7'(SLOT);
  assign boundary    = (pass_cycle == 7'd127);
  assign adjust_here = adjust_pending && (pass_index == 7'd127) && (adjust_tag == pass_window[0]);
  assign idle_here   = adjust_here && adjust_idle;
  assign skip_here   = adjust_here && !adjust_idle;

  always_comb begin
    next_pass = {pass_window, pass_index} + (skip_here ? 15'd2 : 15'd1);
    if (idle_here) begin
      next_pass = {pass_window, pass_index};
    end
  end

  assign next_window    = next_pass[14:7];
  assign next_index     = next_pass[6:0];
  assign upper_window   = receiving ? window_now : last_window;
  assign old_valid      = (next_window == last_window) || (running && (next_window == pass_window));
  assign new_valid      = synced && started && (new_begun || !is_before(next_window, first_window))
                          && !is_before(upper_window, next_window);
  assign next_past_last = is_before(last_window, next_window);
  assign next_valid     = !idle_here && (old_mode ? old_valid : new_valid);

  // The pass number of this period, taken when the late sample of chip k
  // arrives: pass = k - 127, less one where the sample comes 72 cycles or more
  // into the pass. The arrival is used rather than the nominal time because a
  // carrier's samples may come anywhere in the chip. In the boundary cycle
  // the number is that of the next pass.
  assign resync       = arrival_late && !old_mode && !synced && first_valid
                        && aligned && (apply_phase == 2'd0);
  assign resync_later = (pass_cycle >= 7'd72) && !boundary;
  assign resync_pass  = chip_index - 15'd127 - {14'd0, resync_later};

  // After a loop move the offset of the late sample from g = 0 is measured
  // again at its arrival (its pass is k - 127 where the offset is 0), with
  // the shift of an adjustment still pending. The lanes idle one pass where
  // it exceeds 88, which in the standard order is where O exceeds 80. Skips
  // still follow O, which moves by 16 for each eighth of a chip, so that a
  // skip loses the same symbols in every order of the sample words.
  assign measure        = measure_pending && arrival_late;
  assign measure_passes = pass_index[2:0] - chip_index[2:0] - 3'd1;
  assign adjust_left    = adjust_pending && (!adjust_here || adjust_then_skip);
  assign skip_left      = adjust_left && (!adjust_idle || adjust_then_skip);

  always_comb begin
    measure_pending_shift = 10'd0;
    if (adjust_pending && !adjust_idle) begin
      measure_pending_shift = 10'd128;
    end else if (adjust_pending && !adjust_then_skip) begin
      measure_pending_shift = -10'd128;
    end
  end

  assign measure_offset = {measure_passes, pass_cycle} + 10'(SLOT) + measure_pending_shift;
  assign measure_idle   = measure && ($signed(measure_offset) > 10'sd88);

  assign pass_start   = running && (pass_cycle == 7'd0);
  assign start_pulse  = pass_start && ((pass_index == 7'd0) || skipped);
  assign start_window = pass_window;
  assign skip_pulse   = pass_start && skipped;
  assign proc_valid   = running;
  assign proc_window  = pass_window;
  assign proc_index   = pass_index;
  assign processing   = running;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_enable           <= 1'b0;
      antenna              <= 1'b0;
      pilot_select         <= 1'b0;
      auxiliary_code       <= 7'd0;
      loop_enable          <= 1'b0;
      delay                <= 15'd0;
      offset               <= 4'd4;
      pending              <= 1'b0;
      apply_phase          <= 2'd0;
      first_extra          <= 3'd0;
      first_valid          <= 1'b0;
      first_window         <= 8'd0;
      receiving            <= 1'b0;
      started              <= 1'b0;
      synced               <= 1'b0;
      old_mode             <= 1'b0;
      new_begun            <= 1'b0;
      last_window          <= 8'd0;
      samples_lost         <= 1'b0;
      adjust_pending       <= 1'b0;
      adjust_idle          <= 1'b0;
      adjust_then_skip     <= 1'b0;
      adjust_tag           <= 1'b0;
      measure_pending      <= 1'b0;
      pass_window          <= 8'd0;
      pass_index           <= 7'd0;
      running              <= 1'b0;
      skipped              <= 1'b0;
      previous_running     <= 1'b0;
    end else begin

      // Host writes
      if (ctrl_write || timing_write) begin
        samples_lost <= 1'b0;
      end

      // Apply a change
      if (apply_now) begin
        run_enable     <= ctrl[0];
        antenna        <= ctrl[1];
        pilot_select   <= ctrl[2];
        auxiliary_code <= ctrl[9:3];
        loop_enable    <= ctrl[10];
        delay          <= timing[14:0];
        offset         <= {new_phase_late > 3'd4, new_phase_late};
        if (receiving && !first_receiving) begin
          last_window <= window_before;
        end
        old_mode     <= old_mode || (started && !first_receiving);
        started      <= 1'b0;
        receiving    <= 1'b0;
        synced       <= 1'b0;
        new_begun    <= 1'b0;
        first_valid  <= 1'b0;
        apply_phase  <= ctrl[0] ? 2'd1 : 2'd0;
      end else if (apply_phase == 2'd1) begin
        first_window <= first_upper;
        first_extra  <= {1'b0, first_step} + {2'd0, first_low[7]};
        apply_phase  <= 2'd2;
      end else if (apply_phase == 2'd2) begin
        first_window <= first_window + {5'd0, first_extra};
        first_valid  <= 1'b1;
        apply_phase  <= 2'd0;
      end

      if (start_receiving) begin
        receiving <= 1'b1;
        started   <= 1'b1;
      end

      // Loop moves
      if (move_now) begin
        if (move_later) begin
          if (phase_late == 3'd3) begin
            delay <= delay + 15'd1;
          end
          if (offset_later == 4'd6) begin
            offset <= 4'b1110;
          end else begin
            offset <= offset_later;
          end
        end else begin
          if (phase_late == 3'd4) begin
            delay <= delay - 15'd1;
          end
          if (offset_earlier == 4'b1010) begin
            offset           <= 4'd2;
            adjust_pending   <= 1'b1;
            adjust_idle      <= 1'b0;
            adjust_then_skip <= 1'b0;
            adjust_tag       <= !chip_index[7];
          end else begin
            offset <= offset_earlier;
          end
        end
      end

      // Pass boundary
      if (boundary) begin
        pass_window      <= next_window;
        pass_index       <= next_index;
        running          <= next_valid;
        skipped          <= skip_here;
        previous_running <= running;
        if (adjust_here) begin
          adjust_pending   <= adjust_then_skip;
          adjust_idle      <= 1'b0;
          adjust_then_skip <= 1'b0;
        end
        if (old_mode && next_past_last) begin
          old_mode <= 1'b0;
        end
        if (!old_mode && started && !receiving && next_past_last) begin
          started <= 1'b0;
        end
        if (next_valid && !old_mode) begin
          new_begun <= 1'b1;
        end
      end

      // Measurement after a move. An idle that it finds goes before a skip
      // still pending.
      if (apply_now || smp_flush || measure) begin
        measure_pending <= 1'b0;
      end else if (move_now) begin
        measure_pending <= 1'b1;
      end
      if (measure_idle) begin
        adjust_pending   <= 1'b1;
        adjust_idle      <= 1'b1;
        adjust_then_skip <= skip_left;
        if (!adjust_left) begin
          adjust_tag <= !chip_index[7];
        end
      end

      if (resync) begin
        pass_window    <= resync_pass[14:7];
        pass_index     <= resync_pass[6:0];
        synced         <= 1'b1;
        adjust_pending <= 1'b0;
      end

      // Sample flush stops the finger and abandons the window being received
      if (smp_flush) begin
        if (run_enable) begin
          samples_lost <= 1'b1;
        end
        run_enable   <= 1'b0;
        pending      <= 1'b0;
        apply_phase  <= 2'd0;
        receiving    <= 1'b0;
        if (receiving) begin
          if (old_mode || first_receiving) begin
            started <= 1'b0;
          end else begin
            last_window <= window_before;
          end
        end
      end else if (apply_now) begin
        pending <= 1'b0;
      end

      if (ctrl_write || timing_write) begin
        pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Chip words
  // ==========================================================================

  // A word can wait up to a chip for its write, so the next word's first
  // chip may come before it. That chip waits in lead_chip and enters the
  // word when the write is taken.
  logic [15:0] lead_chip;
  logic        lead_chip_now;
  logic        word_waiting;

  assign lead_chip_now = (sequence_state == SEQ_ONTIME1) && (chip_in_window[1:0] == 2'd0);
  assign word_waiting  = wr_valid && !wr_ack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_data    <= 64'd0;
      wr_valid   <= 1'b0;
      wr_word    <= 5'd0;
      wr_parity  <= 1'b0;
      lead_chip  <= 16'd0;
    end else begin
      if (lead_chip_now) begin
        lead_chip <= rounded_chip;
      end
      if (lead_chip_now && !word_waiting) begin
        wr_data[15:0] <= rounded_chip;
      end else if (wr_ack) begin
        wr_data[15:0] <= lead_chip;
      end
      if (sequence_state == SEQ_ONTIME1) begin
        if (chip_in_window[1:0] == 2'd1) begin
          wr_data[31:16] <= rounded_chip;
        end
        if (chip_in_window[1:0] == 2'd2) begin
          wr_data[47:32] <= rounded_chip;
        end
        if (chip_in_window[1:0] == 2'd3) begin
          wr_data[63:48] <= rounded_chip;
        end
      end
      if (wr_ack) begin
        wr_valid <= 1'b0;
      end
      if (receiving && (sequence_state == SEQ_ONTIME2) && (chip_in_window[1:0] == 2'd3)) begin
        wr_valid  <= 1'b1;
        wr_word   <= chip_in_window[6:2];
        wr_parity <= chip_index[7];
      end
    end
  end

  // ==========================================================================
  // Skipped passes
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skipped_count <= 16'd0;
    end else if (timing_write) begin
      skipped_count <= 16'd0;
    end else if (skip_pulse) begin
      skipped_count <= skipped_count + 16'd1;
    end
  end

  // ==========================================================================
  // Combiner reports
  // ==========================================================================

  logic       tail;
  logic       current_valid;
  logic [7:0] current_window;
  logic       old_pending_valid;
  logic       first_pending_valid;
  logic       new_pending_valid;
  logic [7:0] older_a;
  logic [7:0] older_b;
  logic       older_a_valid;
  logic       older_b_valid;

  function automatic logic [7:0] older(input logic [7:0] first, input logic [7:0] second);
    older = is_before(first, second) ? first : second;
  endfunction

  // The previous pass's dumps reach the lanes' registers within 8 cycles
  assign tail                = previous_running && (pass_cycle < 7'd8);
  assign current_valid       = tail || running;
  assign current_window      = (tail && (pass_index <= 7'd1)) ? pass_window - 8'd1 : pass_window;
  assign old_pending_valid   = old_mode && !running;
  assign first_pending_valid = first_valid && (run_enable || started) && !new_begun;
  assign new_pending_valid   = started && new_begun && !running && !old_mode;

  assign older_a_valid = current_valid || old_pending_valid;
  assign older_a       = (current_valid && old_pending_valid) ? older(current_window, last_window)
                         : (current_valid ? current_window : last_window);
  assign older_b_valid = first_pending_valid || new_pending_valid;
  assign older_b       = first_pending_valid ? first_window : next_window;

  assign busy          = older_a_valid || older_b_valid || run_enable;
  assign oldest_window = (older_a_valid && older_b_valid) ? older(older_a, older_b)
                         : (older_a_valid ? older_a : older_b);

  // ==========================================================================
  // Estimate tags
  // ==========================================================================

  // Window tags of the two estimate registers. A change restarts the
  // filters, so both tags turn stale. A stale tag still serves the dumps of
  // windows received before the change, which may wait in the lanes and the
  // combiner well after the change, and is cleared when the first pass
  // after the change starts, because a new window can reuse its index.

  logic [7:0] tag_even;
  logic [7:0] tag_odd;
  logic [1:0] tag_stale;
  logic       new_pass;

  assign new_pass = pass_start && !old_mode;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      est_tag_valid <= 2'b00;
      tag_stale     <= 2'b00;
      tag_even      <= 8'd0;
      tag_odd       <= 8'd0;
    end else begin
      if (est_latched && !window_before[0]) begin
        est_tag_valid[0] <= 1'b1;
        tag_stale[0]     <= 1'b0;
        tag_even         <= window_before;
      end else if (apply_now) begin
        tag_stale[0] <= 1'b1;
      end else if (new_pass && tag_stale[0]) begin
        est_tag_valid[0] <= 1'b0;
        tag_stale[0]     <= 1'b0;
      end

      if (est_latched && window_before[0]) begin
        est_tag_valid[1] <= 1'b1;
        tag_stale[1]     <= 1'b0;
        tag_odd          <= window_before;
      end else if (apply_now) begin
        tag_stale[1] <= 1'b1;
      end else if (new_pass && tag_stale[1]) begin
        est_tag_valid[1] <= 1'b0;
        tag_stale[1]     <= 1'b0;
      end
    end
  end

  assign est_tag_window = {tag_odd, tag_even};

endmodule
