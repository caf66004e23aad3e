// ============================================================================
// rake_slot_table.sv
// Slot table latch array with its shared read port
// ============================================================================

module rake_slot_table #(
    parameter int FINGERS = 5
) (
    input  logic                    clk_core,
    input  logic                    rst_core_n,
    input  logic                    scan_en,

    // Write port
    input  logic                    write_valid,
    input  logic [6:0]              write_row,
    input  logic [15:0]             write_data,

    // Read requests
    input  logic [FINGERS-1:0]      lane_req,
    input  logic [FINGERS-1:0][6:0] lane_row,
    output logic [FINGERS-1:0]      lane_grant,
    input  logic                    readout_req,
    input  logic [6:0]              readout_row,
    output logic                    readout_grant,
    input  logic                    reg_req,
    input  logic [6:0]              reg_row,
    output logic                    reg_grant,
    output logic [15:0]             read_data
);

    // ------------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------------
    logic [127:0][15:0] row_value;

    // A row's latches are open while its gated clock is high, in the first
    // half of the cycle after write_valid, so write_data must stay unchanged
    // through that cycle.
    for (genvar r = 0; r < 128; r++) begin : g_row
        logic row_clock;

        rake_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (write_valid && write_row == 7'(r)),
            .test_enable (scan_en),
            .gated_clk   (row_clock)
        );

        rake_latch #(
            .WIDTH (16)
        ) u_latch (
            .gate (row_clock),
            .data (write_data),
            .q    (row_value[r])
        );
    end

    // ------------------------------------------------------------------------
    // Read arbiter
    // ------------------------------------------------------------------------
    // Fixed priority: lanes (lowest finger first), then the readout, then
    // register reads. A lane is granted in the cycle it asks, because every
    // finger asks at its own grid cycle and no two fingers share one. The
    // lane requests of a grid period fill at most FINGERS cycles, so the
    // readout waits at most FINGERS cycles. A register read waits for those
    // and for every cycle in which the readout asks.
    logic [6:0] read_row;

    assign lane_grant = lane_req & ~(lane_req - 1'b1);
    assign readout_grant = readout_req && lane_req == '0;
    assign reg_grant = reg_req && !readout_req && lane_req == '0;

    always_comb begin
        read_row = reg_row;
        if (readout_req) begin
            read_row = readout_row;
        end
        for (int f = FINGERS - 1; f >= 0; f--) begin
            if (lane_req[f]) begin
                read_row = lane_row[f];
            end
        end
    end

    // Read data register
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_data <= '0;
        end
        else begin
            read_data <= row_value[read_row];
        end
    end

endmodule
