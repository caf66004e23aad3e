// ============================================================================
// rake_ingress.sv
// Sample capture, crossing to clk_core and carrier routing
// ============================================================================

module rake_ingress (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic [45:0] smp_data,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [3:0]  carrier_valid,
  output logic [42:0] carrier_data,
  output logic        carrier_flush
);

  logic        fifo_valid;
  logic [44:0] fifo_data;
  logic        smp_up;
  logic        smp_running;
  logic        smp_running_previous;

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  // The full flag is left open. The bus is never held off, and the core side
  // drains a word every cycle, which the sample rate cannot outrun.
  // The core end takes the core reset alone. A sample-domain reset closes it
  // at a clk_core edge through the synchronized running flag, one edge ahead
  // of the write pointer that the reset clears, which takes three stages.
  /* verilator lint_off PINCONNECTEMPTY */
  rake_async_fifo #(
    .WIDTH  (45),
    .DEPTH  (8),
    .STAGES (3)
  ) u_fifo (
    .wr_clk   (clk_smp),
    .wr_rst_n (smp_rst_n),
    .wr_valid (smp_data[45]),
    .wr_data  (smp_data[44:0]),
    .wr_full  (),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_open  (smp_running),
    .rd_ready (1'b1),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Partition port registers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carrier_valid <= '0;
    end else begin
      carrier_valid <= fifo_valid ? 4'b0001 << fifo_data[44:43] : 4'b0000;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carrier_data <= '0;
    end else if (fifo_valid) begin
      carrier_data <= fifo_data[42:0];
    end
  end

  // ==========================================================================
  // Sample-domain reset seen from clk_core
  // ==========================================================================

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_up <= 1'b0;
    end else begin
      smp_up <= 1'b1;
    end
  end

  rake_sync #(
    .WIDTH (1)
  ) u_smp_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (smp_up),
    .q     (smp_running)
  );

  // Flush on the falling edge only. A core reset alone sends none.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_running_previous <= 1'b0;
      carrier_flush        <= 1'b0;
    end else begin
      smp_running_previous <= smp_running;
      carrier_flush        <= smp_running_previous && !smp_running;
    end
  end

endmodule
