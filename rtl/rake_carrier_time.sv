// ============================================================================
// rake_carrier_time.sv
// Carrier chip count, grid and sample register
// ============================================================================

module rake_carrier_time (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic [42:0] smp_data,
  input  logic        smp_flush,
  input  logic        align_allowed,
  output logic        time_valid,
  output logic [14:0] chip_count,
  output logic        window_tick,
  output logic        age_tick,
  output logic        count_start,
  output logic [6:0]  grid,
  output logic        sample_valid,
  output logic [39:0] sample_data,
  output logic [2:0]  sample_phase,
  output logic [159:0] sample_bank,
  output logic [14:0] sample_chip,
  output logic [14:0] reference_i,
  output logic [14:0] reference_q
);

  logic        take;
  logic        align;
  logic        chip_start;
  logic [14:0] settle;

  // After a flush the grid waits 130 chips, the longest that a finger can
  // still run passes of a window received before it, so that no running
  // pass sees the grid jump.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle <= 15'd0;
    end else if (smp_flush) begin
      settle <= 15'd16640;
    end else if (settle != 15'd0) begin
      settle <= settle - 15'd1;
    end
  end

  // Samples before the first phase-0 sample after a reset or flush are ignored
  assign take       = smp_valid && !smp_flush
                      && (time_valid || (align_allowed && (settle == 15'd0) && (smp_data[42:40] == 3'd0)));
  assign align      = take && !time_valid;
  assign chip_start = take && time_valid && (smp_data[42:40] == 3'd0);

  // ==========================================================================
  // Alignment and grid
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_valid <= 1'b0;
      grid       <= 7'd0;
    end else begin
      if (smp_flush) begin
        time_valid <= 1'b0;
      end else if (align) begin
        time_valid <= 1'b1;
      end

      if (align) begin
        grid <= 7'd0;
      end else begin
        grid <= grid + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Sample register
  // ==========================================================================

  // Held until the next sample, so that fingers may read it for a few cycles
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
      sample_data  <= 40'd0;
      sample_phase <= 3'd0;
    end else begin
      sample_valid <= take;
      if (take) begin
        sample_data  <= smp_data[39:0];
        sample_phase <= smp_data[42:40];
      end
    end
  end

  // ==========================================================================
  // Sample bank
  // ==========================================================================

  // The last four samples, one for each phase modulo 4. A finger whose loop
  // moves takes the on-time sample of the next chip from here where it came
  // before the decision. That sample is needed up to 19 cycles after the late
  // sample of chip 127 and is overwritten at least 7 samples after it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_bank <= 160'd0;
    end else if (take) begin
      sample_bank[40 * smp_data[41:40] +: 40] <= smp_data[39:0];
    end
  end

  // ==========================================================================
  // Reference generator
  // ==========================================================================

  // Its index is the chip count t
  rake_pn_gen #(
    .STEPPING    (1'b0)
  ) u_reference (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .run         (1'b1),
    .load        (align),
    .load_index  (15'd0),
    .load_state_i(15'h0001),
    .load_state_q(15'h0001),
    .load_offset (15'd0),
    .advance     (chip_start),
    .index       (chip_count),
    .state_i     (reference_i),
    .state_q     (reference_q),
    .remaining   (),
    .aligned     (),
    .chip_i      (),
    .chip_q      (),
    .next_chip_i (),
    .next_chip_q ()
  );

  assign sample_chip = chip_count;

  // ==========================================================================
  // Window and age ticks
  // ==========================================================================

  // Each tick marks the first cycle of a chip count with its 7 (window) or
  // 11 (age) low bits at zero, the restart after a reset or a flush included.
  logic window_zero_q;
  logic age_zero_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_zero_q <= 1'b1;
      age_zero_q    <= 1'b1;
    end else begin
      window_zero_q <= (chip_count[6:0] == 7'd0);
      age_zero_q    <= (chip_count[10:0] == 11'd0);
    end
  end

  assign window_tick = (chip_count[6:0] == 7'd0) && !window_zero_q;
  assign age_tick    = (chip_count[10:0] == 11'd0) && !age_zero_q;
  assign count_start = align;

endmodule
