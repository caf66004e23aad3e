// ============================================================================
// rake_mask_table.sv
// QOF mask table latch array and its read ports
// ============================================================================

module rake_mask_table (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic [6:0]  grid,

    // Write port
    input  logic        write_valid,
    input  logic [4:0]  write_row,
    input  logic [23:0] write_data,

    // Read ports
    output logic [23:0] frame_data,
    input  logic [4:0]  reg_row,
    output logic [23:0] reg_data
);

    // ------------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------------
    logic [31:0][23:0] row_value;

    // A row's latches are open while its gated clock is high, in the first
    // half of the cycle after write_valid, so write_data must stay unchanged
    // through that cycle.
    for (genvar r = 0; r < 32; r++) begin : g_row
        logic row_clock;

        rake_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (write_valid && write_row == 5'(r)),
            .test_enable (scan_en),
            .gated_clk   (row_clock)
        );

        rake_latch #(
            .WIDTH (24)
        ) u_latch (
            .gate (row_clock),
            .data (write_data),
            .q    (row_value[r])
        );
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------
    // The three chip queues read the same word index in every cycle, the
    // one that their SRAMs read in the previous cycle, so they share one
    // port. Its data is registered in the queues with the chip word.
    logic [4:0] frame_row;

    assign frame_row = grid[6:2] - 5'(grid[1:0] == 2'd0);
    assign frame_data = row_value[frame_row];

    // Register reads, registered by the reader
    assign reg_data = row_value[reg_row];

endmodule
