// ============================================================================
// rake_finger_pilot.sv
// Despreader, pilot correlators and chip rounding
// ============================================================================

module rake_finger_pilot (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic [19:0]        sample,
  input  logic               despread,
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

  // The result is kept as the sum u and a sign, d = -u where the I code is
  // -1, which leaves one adder per part in this stage.
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        codes_equal;
  logic [11:0] sum_i;
  logic [11:0] sum_q;
  logic [11:0] part_i;
  logic [11:0] part_q;
  logic        part_negative;

  assign sample_i    = {{2{sample[9]}}, sample[9:0]};
  assign sample_q    = {{2{sample[19]}}, sample[19:10]};
  assign codes_equal = (code_i == code_q);
  assign sum_i       = sample_i + (sample_q ^ {12{!codes_equal}}) + {11'd0, !codes_equal};
  assign sum_q       = sample_q + (sample_i ^ {12{codes_equal}}) + {11'd0, codes_equal};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      part_i        <= 12'd0;
      part_q        <= 12'd0;
      part_negative <= 1'b0;
    end else if (despread) begin
      part_i        <= sum_i;
      part_q        <= sum_q;
      part_negative <= code_i;
    end
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================

  logic [18:0] base_i;
  logic [18:0] base_q;
  logic        subtract;
  logic [18:0] total_i;
  logic [18:0] total_q;

  always_comb begin
    case (target)
      TARGET_ONTIME: begin
        base_i = ontime_i;
        base_q = ontime_q;
      end
      TARGET_AUXILIARY: begin
        base_i = auxiliary_i;
        base_q = auxiliary_q;
      end
      TARGET_EARLY: begin
        base_i = early_i;
        base_q = early_q;
      end
      TARGET_LATE: begin
        base_i = late_i;
        base_q = late_q;
      end
      default: begin
        base_i = 19'd0;
        base_q = 19'd0;
      end
    endcase
    if (restart) begin
      base_i = 19'd0;
      base_q = 19'd0;
    end
  end

  assign subtract = part_negative ^ negate;
  assign total_i  = base_i + ({{7{part_i[11]}}, part_i} ^ {19{subtract}}) + {18'd0, subtract};
  assign total_q  = base_q + ({{7{part_q[11]}}, part_q} ^ {19{subtract}}) + {18'd0, subtract};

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
    end else if (accumulate) begin
      case (target)
        TARGET_ONTIME: begin
          ontime_i <= total_i;
          ontime_q <= total_q;
        end
        TARGET_AUXILIARY: begin
          auxiliary_i <= total_i;
          auxiliary_q <= total_q;
        end
        TARGET_EARLY: begin
          early_i <= total_i;
          early_q <= total_q;
        end
        default: begin
          late_i <= total_i;
          late_q <= total_q;
        end
      endcase
    end
  end

  // ==========================================================================
  // Chip rounding
  // ==========================================================================

  // sign(d) floor((|d| + 4) / 8) equals (d + 4) >>> 3 for d >= 0 and
  // (d + 3) >>> 3 below zero; the sign of d comes from u and the code.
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

  assign chip = {round_chip(part_q, part_negative), round_chip(part_i, part_negative)};

endmodule
