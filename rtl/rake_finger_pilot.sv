// ============================================================================
// rake_finger_pilot.sv
// Despreader, pilot correlators and chip rounding
// ============================================================================

module rake_finger_pilot (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic [19:0]        sample,
  input  logic               despread,
  input  logic               recode,
  input  logic               code_i,
  input  logic               code_q,
  input  logic               accumulate,
  input  logic [1:0]         target,
  input  logic               restart,
  input  logic               negate,
  output logic signed [18:0] ontime_i,
  output logic signed [18:0] ontime_q,
  output logic signed [18:0] auxiliary_i,
  output logic signed [18:0] auxiliary_q,
  output logic signed [18:0] early_i,
  output logic signed [18:0] early_q,
  output logic signed [18:0] late_i,
  output logic signed [18:0] late_q,
  output logic [15:0]        chip
);

  localparam logic [1:0] TARGET_ONTIME    = 2'd0;
  localparam logic [1:0] TARGET_AUXILIARY = 2'd1;
  localparam logic [1:0] TARGET_EARLY     = 2'd2;
  localparam logic [1:0] TARGET_LATE      = 2'd3;

  // ==========================================================================
  // Despreader
  // ==========================================================================

  // The sample is kept as the two sums xI + xQ and xI - xQ, placed by the
  // codes, and a sign per part: dI = +-part_i and dQ = +-part_q. The codes
  // only steer the sums, so no code logic lies in front of an adder.
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [11:0] sum_plus;
  logic [11:0] sum_minus;
  logic        codes_equal;
  logic [11:0] part_i;
  logic [11:0] part_q;
  logic        negative_i;
  logic        negative_q;
  logic        swapped;

  assign sample_i    = {{2{sample[9]}}, sample[9:0]};
  assign sample_q    = {{2{sample[19]}}, sample[19:10]};
  assign sum_plus    = sample_i + sample_q;
  assign sum_minus   = sample_i - sample_q;
  assign codes_equal = (code_i == code_q);

  // The early result reuses the late sample with the next chip's codes. It
  // changes the signs only, and swaps the parts where the codes' equality
  // changes (swapped).
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      part_i     <= 12'd0;
      part_q     <= 12'd0;
      negative_i <= 1'b0;
      negative_q <= 1'b0;
      swapped    <= 1'b0;
    end else if (despread) begin
      part_i     <= codes_equal ? sum_plus : sum_minus;
      part_q     <= codes_equal ? sum_minus : sum_plus;
      negative_i <= code_i;
      negative_q <= code_i ^ codes_equal;
      swapped    <= 1'b0;
    end else if (recode) begin
      negative_i <= code_i;
      negative_q <= code_i ^ codes_equal;
      swapped    <= swapped ^ negative_i ^ negative_q ^ codes_equal;
    end
  end

  // ==========================================================================
  // Correlator update stage
  // ==========================================================================

  // Each update is registered here and added in the next cycle, which the
  // parts allow because the finger's next sample comes tens of cycles later.
  // A restart selects no base, so the sum starts from zero.
  logic [3:0]  update;
  logic [3:0]  base_select;
  logic        update_swap;
  logic        subtract_i;
  logic        subtract_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      update      <= 4'd0;
      base_select <= 4'd0;
      update_swap <= 1'b0;
      subtract_i  <= 1'b0;
      subtract_q  <= 1'b0;
    end else begin
      update      <= accumulate ? (4'd1 << target) : 4'd0;
      base_select <= (accumulate && !restart) ? (4'd1 << target) : 4'd0;
      update_swap <= swapped;
      subtract_i  <= negative_i ^ negate;
      subtract_q  <= negative_q ^ negate;
    end
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================

  logic [18:0]        base_i;
  logic [18:0]        base_q;
  logic signed [18:0] operand_i;
  logic signed [18:0] operand_q;
  logic [18:0]        total_i;
  logic [18:0]        total_q;

  assign base_i = (ontime_i    & {19{base_select[TARGET_ONTIME]}})
                | (auxiliary_i & {19{base_select[TARGET_AUXILIARY]}})
                | (early_i     & {19{base_select[TARGET_EARLY]}})
                | (late_i      & {19{base_select[TARGET_LATE]}});
  assign base_q = (ontime_q    & {19{base_select[TARGET_ONTIME]}})
                | (auxiliary_q & {19{base_select[TARGET_AUXILIARY]}})
                | (early_q     & {19{base_select[TARGET_EARLY]}})
                | (late_q      & {19{base_select[TARGET_LATE]}});

  assign operand_i = 19'($signed(update_swap ? part_q : part_i));
  assign operand_q = 19'($signed(update_swap ? part_i : part_q));
  assign total_i   = subtract_i ? base_i - operand_i : base_i + operand_i;
  assign total_q   = subtract_q ? base_q - operand_q : base_q + operand_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ontime_i    <= 19'sd0;
      ontime_q    <= 19'sd0;
      auxiliary_i <= 19'sd0;
      auxiliary_q <= 19'sd0;
      early_i     <= 19'sd0;
      early_q     <= 19'sd0;
      late_i      <= 19'sd0;
      late_q      <= 19'sd0;
    end else begin
      if (update[TARGET_ONTIME]) begin
        ontime_i <= total_i;
        ontime_q <= total_q;
      end
      if (update[TARGET_AUXILIARY]) begin
        auxiliary_i <= total_i;
        auxiliary_q <= total_q;
      end
      if (update[TARGET_EARLY]) begin
        early_i <= total_i;
        early_q <= total_q;
      end
      if (update[TARGET_LATE]) begin
        late_i <= total_i;
        late_q <= total_q;
      end
    end
  end

  // ==========================================================================
  // Chip rounding
  // ==========================================================================

  // sign(d) floor((|d| + 4) / 8) equals (d + 4) >>> 3 for d >= 0 and
  // (d + 3) >>> 3 below zero. It is read only after an on-time despread,
  // when the parts are not swapped.
  function automatic logic [7:0] round_chip(input logic [11:0] part, input logic negative);
    logic        below_zero;
    logic [8:0]  scaled;
    below_zero = part[11] ^ negative;
    scaled     = 9'(((part ^ {12{negative}}) + {11'd0, negative} + {11'd0, !below_zero} + 12'd3) >> 3);
    if (!scaled[8] && (scaled[7:0] == 8'd128)) begin
      round_chip = 8'd127;
    end else if (scaled[8] && (scaled[7:0] == 8'd128)) begin
      round_chip = 8'h81;
    end else begin
      round_chip = scaled[7:0];
    end
  endfunction

  assign chip = {round_chip(part_q, negative_q), round_chip(part_i, negative_i)};

endmodule
