// ============================================================================
// rake_sym_arbiter.sv
// Round-robin merge of carrier symbols into the output
// ============================================================================

module rake_sym_arbiter (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [3:0]       symbol_valid,
  input  logic [3:0][37:0] symbol_data,
  output logic [3:0]       symbol_take,
  output logic             sym_valid,
  output logic [39:0]      sym_data,
  input  logic             sym_ready
);

  logic [1:0]  last;
  logic [1:0]  grant;
  logic        grant_valid;
  logic [39:0] chosen;
  logic        skid_valid;
  logic [39:0] skid;
  logic        take;
  logic        output_load;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  always_comb begin
    grant       = last;
    grant_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (symbol_valid[2'(last + 2'(offset))]) begin
        grant       = 2'(last + 2'(offset));
        grant_valid = 1'b1;
      end
    end
  end

  // The skid register takes the word granted in the cycle sym_ready falls.
  // The grant then depends on registers only, and sym_ready reaches just the
  // output stage.
  assign take        = grant_valid && !skid_valid;
  assign symbol_take = take ? 4'b0001 << grant : 4'b0000;
  assign chosen      = {grant, symbol_data[grant]};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last <= '0;
    end else if (take) begin
      last <= grant;
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  assign output_load = !sym_valid || sym_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_valid  <= 1'b0;
      sym_data   <= '0;
      skid_valid <= 1'b0;
      skid       <= '0;
    end else if (output_load) begin
      sym_valid  <= skid_valid || take;
      sym_data   <= skid_valid ? skid : chosen;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid       <= chosen;
    end
  end

endmodule
