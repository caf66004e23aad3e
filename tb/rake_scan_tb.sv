// ============================================================================
// rake_scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module rake_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS      = 8;
  localparam real SCAN_PERIOD = 40.0;

  // Expected flops per chain, +length0= to +length7=
  int          length [CHAINS];
  int          longest;
  int unsigned seed;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk_scan;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef RAKE_SCAN_TOP
  logic [39:0] sym_data;
  logic        sym_valid;
  logic        host_in_ready;
  logic [31:0] host_out_data;
  logic        host_out_valid;

  // Every functional clock is held low, because the clock muxes pass
  // clk_scan to every domain in test mode.
  rake_top dut (
    .clk_core       (1'b0),
    .clk_smp        (1'b0),
    .clk_host       (1'b0),
    .clk_scan       (clk_scan),
    .rst_core_n     (1'b1),
    .rst_smp_n      (1'b1),
    .rst_host_n     (1'b1),
    .smp_data       (46'd0),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_ready      (1'b0),
    .host_in_data   (16'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic        cfg_ready;
  logic        sts_valid;
  logic [31:0] sts_data;
  logic        sym_valid;
  logic [57:0] sym_data;

  // In shift the top passes clk_scan to the partition's clk_core port.
  rake_carrier dut (
    .clk_core   (clk_scan),
    .rst_core_n (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (43'd0),
    .smp_flush  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_ready  (cfg_ready),
    .cfg_write  (1'b0),
    .cfg_addr   (12'd0),
    .cfg_data   (32'd0),
    .sts_valid  (sts_valid),
    .sts_data   (sts_data),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b0),
    .sym_data   (sym_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // The stream of each chain is 256 random bits, then zeros and then ones
  // for as many cycles as the longest chain has flops, then random bits to
  // push the ones out.
  localparam int RANDOM_BITS = 256;

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int unsigned       state [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    logic [CHAINS-1:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= RANDOM_BITS && cycle < RANDOM_BITS + longest) word[chain] = 1'b0;
      else if (cycle >= RANDOM_BITS + longest && cycle < RANDOM_BITS + 2 * longest) word[chain] = 1'b1;
      else word[chain] = next_bit(chain);
    end
    return word;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is sampled at the falling edge, half a
  // period away from the shift edge.
  initial begin
    int cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9E3779B9 ^ (seed * 32'h0100_0193) ^ (chain * 32'h85EB_CA6B);
      if (state[chain] == 0) state[chain] = 1;
    end
    cycles = RANDOM_BITS + 3 * longest;

    clk_scan  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #(SCAN_PERIOD / 2.0);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] word;
      word = pattern(cycle);
      scan_in = word;
      sent.push_back(word);
      #(SCAN_PERIOD / 2.0) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0) clk_scan = 1'b0;
      seen.push_back(scan_out);
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The bit sent in cycle k leaves a chain of length L after the shift edge
  // of cycle k + L - 1. Every output from then on must be known and equal
  // to what was sent. The measured length is the shortest one for which
  // the whole stream matches.
  function automatic bit chain_matches(int chain, int stages);
    for (int cycle = stages - 1; cycle < seen.size(); cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - stages + 1][chain]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Part of the stream that a sent bit belongs to: 0 random, 1 zeros,
  // 2 ones, 3 random
  function automatic int part(int sent_cycle);
    if (sent_cycle < RANDOM_BITS) return 0;
    if (sent_cycle < RANDOM_BITS + longest) return 1;
    if (sent_cycle < RANDOM_BITS + 2 * longest) return 2;
    return 3;
  endfunction

  task automatic check_chains();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong [4];
      int unknown;
      int measured;
      int first_bad;

      wrong     = '{0, 0, 0, 0};
      unknown   = 0;
      first_bad = -1;
      for (int cycle = length[chain] - 1; cycle < seen.size(); cycle++) begin
        int   sent_cycle;
        logic bit_seen;
        sent_cycle = cycle - length[chain] + 1;
        bit_seen   = seen[cycle][chain];
        if ($isunknown(bit_seen)) unknown++;
        if (bit_seen !== sent[sent_cycle][chain]) begin
          wrong[part(sent_cycle)]++;
          if (first_bad < 0) first_bad = cycle;
        end
      end

      measured = -1;
      for (int stages = 1; stages <= seen.size() - 64; stages++) begin
        if (chain_matches(chain, stages)) begin
          measured = stages;
          break;
        end
      end

      if (wrong[0] + wrong[1] + wrong[2] + wrong[3] == 0 && measured == length[chain]) begin
        $display("CHAIN %0d length %0d measured %0d random 0 zeros 0 ones 0 unknown 0 PASS",
                 chain, length[chain], measured);
      end else begin
        failures++;
        $display("CHAIN %0d length %0d measured %0d random %0d zeros %0d ones %0d unknown %0d first_bad_cycle %0d FAIL",
                 chain, length[chain], measured, wrong[0] + wrong[3], wrong[1], wrong[2], unknown, first_bad);
      end
    end

    $display("SHIFT cycles %0d longest %0d", seen.size(), longest);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
  endtask

endmodule
