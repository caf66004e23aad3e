// ============================================================================
// rake_pn_gen.sv
// Short PN pair generator with catch-up stepping
// ============================================================================

module rake_pn_gen #(
  parameter bit STEPPING = 1'b1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        run,
  input  logic        load,
  input  logic [14:0] load_index,
  input  logic [14:0] load_state_i,
  input  logic [14:0] load_state_q,
  input  logic [14:0] load_offset,
  input  logic        advance,
  output logic [14:0] index,
  output logic [14:0] state_i,
  output logic [14:0] state_q,
  output logic [14:0] remaining,
  output logic        aligned,
  output logic        chip_i,
  output logic        chip_q,
  output logic        next_chip_i,
  output logic        next_chip_q
);

  // ==========================================================================
  // Recurrences
  // ==========================================================================

  // The state holds m(j) in bit 0 up to m(j+14) in bit 14, where j is one
  // less than the index. Index 0 is the inserted zero and shares the state
  // of index 32767.
  localparam logic [14:0] FORWARD_TAPS_I  = 15'h23A1;
  localparam logic [14:0] BACKWARD_TAPS_I = 15'h51D0;
  localparam logic [14:0] FORWARD_TAPS_Q  = 15'h1C79;
  localparam logic [14:0] BACKWARD_TAPS_Q = 15'h4E3C;
  localparam logic [14:0] INDEX_ZERO_STATE = 15'h0001;

  function automatic logic [14:0] step_forward(input logic [14:0] state, input logic [14:0] taps);
    step_forward = {^(state & taps), state[14:1]};
  endfunction

  function automatic logic [14:0] step_backward(input logic [14:0] state, input logic [14:0] taps);
    step_backward = {state[13:0], ^(state & taps)};
  endfunction

  function automatic logic [14:0] jump_forward(input logic [14:0] state, input logic [14:0] taps);
    logic [14:0] value;
    value = state;
    for (int step = 0; step < 8; step++) begin
      value = step_forward(value, taps);
    end
    jump_forward = value;
  endfunction

  function automatic logic [14:0] jump_backward(input logic [14:0] state, input logic [14:0] taps);
    logic [14:0] value;
    value = state;
    for (int step = 0; step < 8; step++) begin
      value = step_backward(value, taps);
    end
    jump_backward = value;
  endfunction

  // ==========================================================================
  // Step choice
  // ==========================================================================

  logic        hold_at_wrap;
  logic        wrap_ahead;
  logic        wrap_behind;
  logic        do_single;
  logic        do_forward8;
  logic        do_backward8;
  logic [4:0]  index_step;

  assign hold_at_wrap = &index;
  assign wrap_ahead   = &index[14:3];
  assign wrap_behind  = (index[14:4] == 11'd0) && (!index[3] || (index[2:0] == 3'd0));

  generate
    if (STEPPING) begin : g_catch_up
      logic        behind;
      logic        ahead;
      logic        far_ahead;
      logic [4:0]  offset_step;
      logic [14:0] remaining_reg;

      assign behind    = remaining_reg[14];
      assign ahead     = !behind && (remaining_reg != 15'd0);
      assign far_ahead = (remaining_reg[13:4] != 10'd0) || (remaining_reg[3] && (remaining_reg[2:0] != 3'd0))
                         || (remaining_reg[3] && !wrap_ahead);

      assign do_forward8  = run && ahead && far_ahead;
      assign do_backward8 = run && behind;
      assign do_single    = run && ((ahead && !far_ahead) || (!ahead && !behind && advance));

      // Remaining offset moves against the generator and with the target
      always_comb begin
        offset_step = {4'd0, advance};
        if (do_forward8) begin
          offset_step = wrap_ahead ? 5'(advance) - 5'd9 : 5'(advance) - 5'd8;
        end else if (do_backward8) begin
          offset_step = wrap_behind ? 5'(advance) + 5'd9 : 5'(advance) + 5'd8;
        end else if (do_single) begin
          offset_step = 5'(advance) - 5'd1;
        end
      end

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          remaining_reg <= 15'd0;
        end else if (load) begin
          remaining_reg <= load_offset;
        end else if (run) begin
          remaining_reg <= remaining_reg + {{10{offset_step[4]}}, offset_step};
        end
      end

      assign remaining = remaining_reg;
      assign aligned   = (remaining_reg == 15'd0);
    end else begin : g_reference
      assign do_forward8  = 1'b0;
      assign do_backward8 = 1'b0;
      assign do_single    = run && advance;
      assign remaining    = 15'd0;
      assign aligned      = 1'b1;
    end
  endgenerate

  always_comb begin
    index_step = 5'd1;
    if (do_forward8) begin
      index_step = wrap_ahead ? 5'd9 : 5'd8;
    end else if (do_backward8) begin
      index_step = wrap_behind ? 5'h17 : 5'h18;
    end
  end

  // ==========================================================================
  // Generator registers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      index   <= 15'd0;
      state_i <= INDEX_ZERO_STATE;
      state_q <= INDEX_ZERO_STATE;
    end else if (load) begin
      index   <= load_index;
      state_i <= load_state_i;
      state_q <= load_state_q;
    end else if (do_forward8) begin
      index   <= index + {{10{index_step[4]}}, index_step};
      state_i <= jump_forward(state_i, FORWARD_TAPS_I);
      state_q <= jump_forward(state_q, FORWARD_TAPS_Q);
    end else if (do_backward8) begin
      index   <= index + {{10{index_step[4]}}, index_step};
      state_i <= jump_backward(state_i, BACKWARD_TAPS_I);
      state_q <= jump_backward(state_q, BACKWARD_TAPS_Q);
    end else if (do_single) begin
      index <= index + 15'd1;
      if (!hold_at_wrap) begin
        state_i <= step_forward(state_i, FORWARD_TAPS_I);
        state_q <= step_forward(state_q, FORWARD_TAPS_Q);
      end
    end
  end

  // ==========================================================================
  // Chip values
  // ==========================================================================

  assign chip_i      = (index != 15'd0) && state_i[0];
  assign chip_q      = (index != 15'd0) && state_q[0];
  assign next_chip_i = !hold_at_wrap && state_i[1];
  assign next_chip_q = !hold_at_wrap && state_q[1];

endmodule
