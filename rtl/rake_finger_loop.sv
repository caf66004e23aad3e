// ============================================================================
// rake_finger_loop.sv
// Estimate filters, delay-locked loop and latched estimates
// ============================================================================

module rake_finger_loop (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               clear,
  input  logic               start_early,
  input  logic               start_late,
  input  logic [7:0]         window,
  input  logic               pilot_select,
  input  logic               loop_enable,
  input  logic [15:0]        loop,
  input  logic signed [18:0] ontime_i,
  input  logic signed [18:0] ontime_q,
  input  logic signed [18:0] auxiliary_i,
  input  logic signed [18:0] auxiliary_q,
  input  logic signed [18:0] early_i,
  input  logic signed [18:0] early_q,
  input  logic signed [18:0] late_i,
  input  logic signed [18:0] late_q,
  output logic               busy,
  output logic               deciding,
  output logic               move_request,
  output logic               move_later,
  output logic               lock,
  output logic [19:0]        energy,
  output logic [7:0]         est0_i,
  output logic [7:0]         est0_q,
  output logic [7:0]         est1_i,
  output logic [7:0]         est1_q,
  output logic [7:0]         est_window,
  output logic               est_latched
);

  // ==========================================================================
  // Steps
  // ==========================================================================

  typedef enum logic [4:0] {
    STEP_IDLE      = 5'd0,
    STEP_E_SUM     = 5'd1,
    STEP_E_DIFF    = 5'd2,
    STEP_E_FILTER  = 5'd3,
    STEP_O_SUM     = 5'd4,
    STEP_O_DIFF    = 5'd5,
    STEP_O_FILTER  = 5'd6,
    STEP_L_SUM     = 5'd7,
    STEP_L_DIFF    = 5'd8,
    STEP_L_FILTER  = 5'd9,
    STEP_HI_DIFF   = 5'd10,
    STEP_HI_FILTER = 5'd11,
    STEP_HQ_DIFF   = 5'd12,
    STEP_HQ_FILTER = 5'd13,
    STEP_PRODUCT0  = 5'd14,
    STEP_PRODUCT1  = 5'd15,
    STEP_PRODUCT2  = 5'd16,
    STEP_PRODUCT3  = 5'd17,
    STEP_LATER     = 5'd18,
    STEP_EARLIER   = 5'd19,
    STEP_LOCK_E    = 5'd20,
    STEP_LOCK_L    = 5'd21,
    STEP_LATCH     = 5'd22
  } step_t;

  step_t step;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= STEP_IDLE;
    end else if (clear) begin
      step <= STEP_IDLE;
    end else if (start_early) begin
      step <= STEP_E_SUM;
    end else if (start_late) begin
      step <= STEP_O_SUM;
    end else if ((step == STEP_E_FILTER) || (step == STEP_LATCH)) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step_t'(step + 5'd1);
    end
  end

  assign busy = (step != STEP_IDLE);

  // ==========================================================================
  // Arithmetic unit
  // ==========================================================================

  logic [3:0] estimate_shift;
  logic [3:0] loop_shift;
  logic [3:0] threshold;
  logic [3:0] scale_shift;

  assign estimate_shift = loop[3:0];
  assign loop_shift     = loop[7:4];
  assign threshold      = loop[11:8];
  assign scale_shift    = loop[15:12];

  logic [19:0]        filter_early;
  logic [19:0]        filter_ontime;
  logic [19:0]        filter_late;
  logic signed [18:0] channel_i;
  logic signed [18:0] channel_q;
  logic signed [21:0] work;
  logic               later;

  logic signed [18:0] pilot_i;
  logic signed [18:0] pilot_q;
  logic [3:0]         shift;
  logic signed [21:0] work_shifted;
  logic [21:0]        work_halved;
  logic [21:0]        operand_a;
  logic [21:0]        operand_b;
  logic [21:0]        operand_c;
  logic               carry;
  logic [21:0]        result;

  assign pilot_i      = pilot_select ? auxiliary_i : ontime_i;
  assign pilot_q      = pilot_select ? auxiliary_q : ontime_q;
  assign shift        = ((step == STEP_HI_FILTER) || (step == STEP_HQ_FILTER)) ? estimate_shift : loop_shift;
  assign work_shifted = work >>> shift;
  assign work_halved  = {1'b0, work[21:1]};

  // |I| + |Q| as (I xor s) + (Q xor s) plus both sign bits
  function automatic logic [21:0] magnitude_part(input logic [18:0] part);
    magnitude_part = {3'd0, part ^ {19{part[18]}}};
  endfunction

  function automatic logic [21:0] sign_pair(input logic first_sign, input logic second_sign);
    sign_pair = {20'd0, first_sign & second_sign, first_sign ^ second_sign};
  endfunction

  always_comb begin
    operand_a = 22'd0;
    operand_b = 22'd0;
    operand_c = 22'd0;
    carry     = 1'b0;
    case (step)
      STEP_E_SUM: begin
        operand_a = magnitude_part(early_i);
        operand_b = magnitude_part(early_q);
        operand_c = sign_pair(early_i[18], early_q[18]);
      end
      STEP_O_SUM: begin
        operand_a = magnitude_part(ontime_i);
        operand_b = magnitude_part(ontime_q);
        operand_c = sign_pair(ontime_i[18], ontime_q[18]);
      end
      STEP_L_SUM: begin
        operand_a = magnitude_part(late_i);
        operand_b = magnitude_part(late_q);
        operand_c = sign_pair(late_i[18], late_q[18]);
      end
      STEP_E_DIFF: begin
        operand_a = work;
        operand_b = ~{2'd0, filter_early};
        carry     = 1'b1;
      end
      STEP_O_DIFF: begin
        operand_a = work;
        operand_b = ~{2'd0, filter_ontime};
        carry     = 1'b1;
      end
      STEP_L_DIFF: begin
        operand_a = work;
        operand_b = ~{2'd0, filter_late};
        carry     = 1'b1;
      end
      STEP_E_FILTER: begin
        operand_a = {2'd0, filter_early};
        operand_b = work_shifted;
      end
      STEP_O_FILTER: begin
        operand_a = {2'd0, filter_ontime};
        operand_b = work_shifted;
      end
      STEP_L_FILTER: begin
        operand_a = {2'd0, filter_late};
        operand_b = work_shifted;
      end
      STEP_HI_DIFF: begin
        operand_a = {{3{pilot_i[18]}}, pilot_i};
        operand_b = ~{{3{channel_i[18]}}, channel_i};
        carry     = 1'b1;
      end
      STEP_HQ_DIFF: begin
        operand_a = {{3{pilot_q[18]}}, pilot_q};
        operand_b = ~{{3{channel_q[18]}}, channel_q};
        carry     = 1'b1;
      end
      STEP_HI_FILTER: begin
        operand_a = {{3{channel_i[18]}}, channel_i};
        operand_b = work_shifted;
      end
      STEP_HQ_FILTER: begin
        operand_a = {{3{channel_q[18]}}, channel_q};
        operand_b = work_shifted;
      end

      // THR x YO / 16 by halving sums, which keeps the floor exact
      STEP_PRODUCT0: begin
        operand_b = threshold[0] ? {2'd0, filter_ontime} : 22'd0;
      end
      STEP_PRODUCT1: begin
        operand_a = work_halved;
        operand_b = threshold[1] ? {2'd0, filter_ontime} : 22'd0;
      end
      STEP_PRODUCT2: begin
        operand_a = work_halved;
        operand_b = threshold[2] ? {2'd0, filter_ontime} : 22'd0;
      end
      STEP_PRODUCT3: begin
        operand_a = work_halved;
        operand_b = threshold[3] ? {2'd0, filter_ontime} : 22'd0;
      end

      // YL - YE - limit - 1 >= 0, then the same with YE and YL exchanged
      STEP_LATER: begin
        operand_a = {2'd0, filter_late};
        operand_b = ~{2'd0, filter_early};
        operand_c = ~work_halved;
        carry     = 1'b1;
      end
      STEP_EARLIER: begin
        operand_a = {2'd0, filter_early};
        operand_b = ~{2'd0, filter_late};
        operand_c = ~work_halved;
        carry     = 1'b1;
      end
      STEP_LOCK_E: begin
        operand_a = {2'd0, filter_ontime};
        operand_b = ~{2'd0, filter_early};
      end
      STEP_LOCK_L: begin
        operand_a = {2'd0, filter_ontime};
        operand_b = ~{2'd0, filter_late};
      end
      default: begin
      end
    endcase
  end

  assign result = operand_a + operand_b + operand_c + {21'd0, carry};

  // ==========================================================================
  // Filters and flags
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      work          <= 22'sd0;
      filter_early  <= 20'd0;
      filter_ontime <= 20'd0;
      filter_late   <= 20'd0;
      channel_i     <= 19'sd0;
      channel_q     <= 19'sd0;
      later         <= 1'b0;
      lock          <= 1'b0;
    end else if (clear) begin
      work          <= 22'sd0;
      filter_early  <= 20'd0;
      filter_ontime <= 20'd0;
      filter_late   <= 20'd0;
      channel_i     <= 19'sd0;
      channel_q     <= 19'sd0;
      later         <= 1'b0;
      lock          <= 1'b0;
    end else begin
      case (step)
        STEP_E_SUM, STEP_O_SUM, STEP_L_SUM,
        STEP_E_DIFF, STEP_O_DIFF, STEP_L_DIFF,
        STEP_HI_DIFF, STEP_HQ_DIFF,
        STEP_PRODUCT0, STEP_PRODUCT1, STEP_PRODUCT2, STEP_PRODUCT3: begin
          work <= result;
        end
        STEP_E_FILTER: begin
          filter_early <= result[19:0];
        end
        STEP_O_FILTER: begin
          filter_ontime <= result[19:0];
        end
        STEP_L_FILTER: begin
          filter_late <= result[19:0];
        end
        STEP_HI_FILTER: begin
          channel_i <= result[18:0];
        end
        STEP_HQ_FILTER: begin
          channel_q <= result[18:0];
        end
        STEP_LATER: begin
          later <= !result[21];
        end
        STEP_LOCK_E: begin
          lock <= !result[21];
        end
        STEP_LOCK_L: begin
          lock <= lock && !result[21];
        end
        default: begin
        end
      endcase
    end
  end

  assign deciding     = (step == STEP_EARLIER);
  assign move_request = deciding && loop_enable && (later || !result[21]);
  assign move_later   = later;
  assign energy       = filter_ontime;

  // ==========================================================================
  // Latched estimates
  // ==========================================================================

  function automatic logic [7:0] scale_estimate(input logic signed [18:0] value, input logic [3:0] amount);
    logic signed [18:0] scaled;
    scaled = value >>> amount;
    if (scaled > 19'sd127) begin
      scale_estimate = 8'd127;
    end else if (scaled < -19'sd127) begin
      scale_estimate = 8'h81;
    end else begin
      scale_estimate = scaled[7:0];
    end
  endfunction

  logic [7:0] latch_i;
  logic [7:0] latch_q;

  assign latch_i     = scale_estimate(channel_i, scale_shift);
  assign latch_q     = scale_estimate(channel_q, scale_shift);
  assign est_latched = (step == STEP_LATCH);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      est0_i     <= 8'd0;
      est0_q     <= 8'd0;
      est1_i     <= 8'd0;
      est1_q     <= 8'd0;
      est_window <= 8'd0;
    end else if (step == STEP_LATCH) begin
      est_window <= window;
      if (window[0]) begin
        est1_i <= latch_i;
        est1_q <= latch_q;
      end else begin
        est0_i <= latch_i;
        est0_q <= latch_q;
      end
    end
  end

endmodule
