// ============================================================================
// rake_top.sv
// Top level of the four-carrier rake receiver
// ============================================================================

module rake_top (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_host,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_host_n,
  input  logic [45:0] smp_data,
  output logic [39:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic [15:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clock;
  logic sample_clock;
  logic host_clock;

  rake_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  rake_clock_mux u_sample_clock_mux (
    .clk_func (clk_smp),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (sample_clock)
  );

  rake_clock_mux u_host_clock_mux (
    .clk_func (clk_host),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (host_clock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The sample FIFO's write end and the host ends of the host link are
  // reset from the pins of both domains. The core ends of both crossings
  // take the core reset alone, and a sample-side or host-side reset closes
  // them at a clk_core edge instead.
  logic core_reset_n;
  logic link_core_reset_n;
  logic sample_reset_n;
  logic host_reset_n;
  logic link_host_reset_n;

  rake_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rake_reset_sync u_link_core_reset (
    .clk       (core_clock),
    .rst_n_in  (rst_core_n && rst_host_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_reset_n)
  );

  rake_reset_sync u_sample_reset (
    .clk       (sample_clock),
    .rst_n_in  (rst_smp_n && rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (sample_reset_n)
  );

  rake_reset_sync u_host_reset (
    .clk       (host_clock),
    .rst_n_in  (rst_host_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_n)
  );

  rake_reset_sync u_link_host_reset (
    .clk       (host_clock),
    .rst_n_in  (rst_host_n && rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (link_host_reset_n)
  );

  // ==========================================================================
  // Partition port signals
  // ==========================================================================

  logic [3:0]        carrier_smp_valid;
  logic [42:0]       carrier_smp_data;
  logic              carrier_smp_flush;
  logic [3:0]        carrier_cfg_valid;
  logic [3:0]        carrier_cfg_ready;
  logic              carrier_cfg_write;
  logic [11:0]       carrier_cfg_addr;
  logic [31:0]       carrier_cfg_data;
  logic [3:0]        carrier_sts_valid;
  logic [3:0][31:0]  carrier_sts_data;
  logic [3:0]        carrier_sym_valid;
  logic [3:0]        carrier_sym_ready;
  logic [3:0][57:0]  carrier_sym_data;

  // Scan pins stay open until the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]   carrier_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Sample ingress
  // ==========================================================================

  rake_ingress u_ingress (
    .clk_smp       (sample_clock),
    .smp_rst_n     (sample_reset_n),
    .smp_data      (smp_data),
    .clk_core      (core_clock),
    .core_rst_n    (core_reset_n),
    .carrier_valid (carrier_smp_valid),
    .carrier_data  (carrier_smp_data),
    .carrier_flush (carrier_smp_flush)
  );

  // ==========================================================================
  // Host link and bridge
  // ==========================================================================

  logic              packet_valid;
  logic [47:0]       packet_data;
  logic              packet_take;
  logic              response_valid;
  logic [31:0]       response_data;
  logic              response_full;
  logic              host_open;
  logic              core_up;
  logic [3:0]        longcode_write;
  logic [3:0][31:0]  longcode_read_data;

  rake_host_link u_host_link (
    .clk_host        (host_clock),
    .host_rst_n      (host_reset_n),
    .link_host_rst_n (link_host_reset_n),
    .host_in_data    (host_in_data),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .clk_core        (core_clock),
    .core_rst_n      (core_reset_n),
    .link_core_rst_n (link_core_reset_n),
    .core_up         (core_up),
    .host_open       (host_open),
    .packet_valid    (packet_valid),
    .packet_data     (packet_data),
    .packet_take     (packet_take),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_full   (response_full)
  );

  rake_bridge u_bridge (
    .clk_core           (core_clock),
    .core_rst_n         (core_reset_n),
    .link_open          (host_open),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_take        (packet_take),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_full      (response_full),
    .core_up            (core_up),
    .cfg_valid          (carrier_cfg_valid),
    .cfg_ready          (carrier_cfg_ready),
    .cfg_write          (carrier_cfg_write),
    .cfg_addr           (carrier_cfg_addr),
    .cfg_data           (carrier_cfg_data),
    .sts_valid          (carrier_sts_valid),
    .sts_data           (carrier_sts_data),
    .samples_lost       (carrier_smp_flush),
    .longcode_write     (longcode_write),
    .longcode_read_data (longcode_read_data)
  );

  // ==========================================================================
  // Long-code descramblers and symbol output
  // ==========================================================================

  logic [3:0]        symbol_valid;
  logic [3:0][37:0]  symbol_data;
  logic [3:0]        symbol_take;

  for (genvar c = 0; c < 4; c++) begin : g_longcode
    rake_longcode u_longcode (
      .clk_core      (core_clock),
      .core_rst_n    (core_reset_n),
      .sample_valid  (carrier_smp_valid[c]),
      .sample_phase  (carrier_smp_data[42:40]),
      .sample_flush  (carrier_smp_flush),
      .reg_write     (longcode_write[c]),
      .reg_offset    (carrier_cfg_addr[3:0]),
      .reg_data      (carrier_cfg_data),
      .reg_read_data (longcode_read_data[c]),
      .part_valid    (carrier_sym_valid[c]),
      .part_data     (carrier_sym_data[c]),
      .part_ready    (carrier_sym_ready[c]),
      .symbol_valid  (symbol_valid[c]),
      .symbol_data   (symbol_data[c]),
      .symbol_take   (symbol_take[c])
    );
  end

  rake_sym_arbiter u_sym_arbiter (
    .clk_core     (core_clock),
    .core_rst_n   (core_reset_n),
    .symbol_valid (symbol_valid),
    .symbol_data  (symbol_data),
    .symbol_take  (symbol_take),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_ready    (sym_ready)
  );

  // ==========================================================================
  // Carrier partitions
  // ==========================================================================

  rake_carrier u_carrier0 (
    .clk_core   (core_clock),
    .rst_core_n (core_reset_n),
    .smp_valid  (carrier_smp_valid[0]),
    .smp_data   (carrier_smp_data),
    .smp_flush  (carrier_smp_flush),
    .cfg_valid  (carrier_cfg_valid[0]),
    .cfg_ready  (carrier_cfg_ready[0]),
    .cfg_write  (carrier_cfg_write),
    .cfg_addr   (carrier_cfg_addr),
    .cfg_data   (carrier_cfg_data[23:0]),
    .sts_valid  (carrier_sts_valid[0]),
    .sts_data   (carrier_sts_data[0]),
    .sym_valid  (carrier_sym_valid[0]),
    .sym_ready  (carrier_sym_ready[0]),
    .sym_data   (carrier_sym_data[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (carrier_scan_out[0])
  );

  rake_carrier u_carrier1 (
    .clk_core   (core_clock),
    .rst_core_n (core_reset_n),
    .smp_valid  (carrier_smp_valid[1]),
    .smp_data   (carrier_smp_data),
    .smp_flush  (carrier_smp_flush),
    .cfg_valid  (carrier_cfg_valid[1]),
    .cfg_ready  (carrier_cfg_ready[1]),
    .cfg_write  (carrier_cfg_write),
    .cfg_addr   (carrier_cfg_addr),
    .cfg_data   (carrier_cfg_data[23:0]),
    .sts_valid  (carrier_sts_valid[1]),
    .sts_data   (carrier_sts_data[1]),
    .sym_valid  (carrier_sym_valid[1]),
    .sym_ready  (carrier_sym_ready[1]),
    .sym_data   (carrier_sym_data[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (carrier_scan_out[1])
  );

  rake_carrier u_carrier2 (
    .clk_core   (core_clock),
    .rst_core_n (core_reset_n),
    .smp_valid  (carrier_smp_valid[2]),
    .smp_data   (carrier_smp_data),
    .smp_flush  (carrier_smp_flush),
    .cfg_valid  (carrier_cfg_valid[2]),
    .cfg_ready  (carrier_cfg_ready[2]),
    .cfg_write  (carrier_cfg_write),
    .cfg_addr   (carrier_cfg_addr),
    .cfg_data   (carrier_cfg_data[23:0]),
    .sts_valid  (carrier_sts_valid[2]),
    .sts_data   (carrier_sts_data[2]),
    .sym_valid  (carrier_sym_valid[2]),
    .sym_ready  (carrier_sym_ready[2]),
    .sym_data   (carrier_sym_data[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (carrier_scan_out[2])
  );

  rake_carrier u_carrier3 (
    .clk_core   (core_clock),
    .rst_core_n (core_reset_n),
    .smp_valid  (carrier_smp_valid[3]),
    .smp_data   (carrier_smp_data),
    .smp_flush  (carrier_smp_flush),
    .cfg_valid  (carrier_cfg_valid[3]),
    .cfg_ready  (carrier_cfg_ready[3]),
    .cfg_write  (carrier_cfg_write),
    .cfg_addr   (carrier_cfg_addr),
    .cfg_data   (carrier_cfg_data[23:0]),
    .sts_valid  (carrier_sts_valid[3]),
    .sts_data   (carrier_sts_data[3]),
    .sym_valid  (carrier_sym_valid[3]),
    .sym_ready  (carrier_sym_ready[3]),
    .sym_data   (carrier_sym_data[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (carrier_scan_out[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = 8'd0;

endmodule
