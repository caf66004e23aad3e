// ============================================================================
// rake_async_fifo.sv
// Asynchronous FIFO with Gray-coded pointers
// ============================================================================

module rake_async_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter int STAGES = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open = 1'b1,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open = 1'b1,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  // Full pattern: the two top Gray bits differ, the rest match
  localparam logic [ADDR:0] WRAP = {2'b11, {(ADDR - 1){1'b0}}};

  function automatic logic [ADDR:0] gray_to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [ADDR-1:0] gray_address(input logic [ADDR:0] gray);
    logic [ADDR-1:0] address;
    for (int i = 0; i < ADDR; i++) begin
      address[i] = ^(gray >> i);
    end
    return address;
  endfunction

  function automatic logic [ADDR:0] gray_increment(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    wr_gray_sampled;
  logic [ADDR:0]    wr_gray_synced;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_gray_sampled;
  logic [ADDR:0]    rd_gray_synced;
  logic [ADDR-1:0]  wr_address;
  logic [ADDR-1:0]  rd_address;
  logic             wr_push;
  logic             rd_pop;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // No reset. A reset of the writer must not change a word that the reader
  // may be taking, and no word is read before the pointer that shows it.
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_address] <= wr_data;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  // While wr_open is low the reader is in reset: the side stays full and
  // empties itself at every edge.
  assign wr_address = gray_address(wr_gray);
  assign wr_full    = !wr_open || wr_gray == (rd_gray_synced ^ WRAP);
  assign wr_push    = wr_valid && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (!wr_open) begin
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_gray <= gray_increment(wr_gray);
    end
  end

  rake_sync #(
    .WIDTH (ADDR + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_open ? rd_gray : '0),
    .q     (rd_gray_sampled)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_address = gray_address(rd_gray);
  assign rd_valid   = rd_open && rd_gray != wr_gray_synced;
  assign rd_pop     = rd_valid && rd_ready;
  assign rd_data    = memory[rd_address];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (!rd_open) begin
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_gray <= gray_increment(rd_gray);
    end
  end

  rake_sync #(
    .WIDTH (ADDR + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (rd_open ? wr_gray : '0),
    .q     (wr_gray_sampled)
  );

  // ==========================================================================
  // Third synchronizer stage
  // ==========================================================================

  // A side whose open flag comes from the other side's reset takes three
  // stages. The pointer that the other side's reset clears then arrives one
  // edge after the open flag, which travels two stages, so the side is
  // closed before it can see a pointer caught in the clear.
  if (STAGES > 2) begin : g_third_stage
    logic [ADDR:0] rd_gray_late;
    logic [ADDR:0] wr_gray_late;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        rd_gray_late <= '0;
      end else if (!wr_open) begin
        rd_gray_late <= '0;
      end else begin
        rd_gray_late <= rd_gray_sampled;
      end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        wr_gray_late <= '0;
      end else if (!rd_open) begin
        wr_gray_late <= '0;
      end else begin
        wr_gray_late <= wr_gray_sampled;
      end
    end

    assign rd_gray_synced = rd_gray_late;
    assign wr_gray_synced = wr_gray_late;
  end else begin : g_two_stages
    assign rd_gray_synced = rd_gray_sampled;
    assign wr_gray_synced = wr_gray_sampled;
  end

endmodule
