// ============================================================================
// rake_latch.sv
// Row of resettable transparent-high latches
// ============================================================================

module rake_latch #(
    parameter int WIDTH = 1
) (
    input  logic             rst_n,
    input  logic             gate,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] q
);

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
        sg13g2_dlhrq_1 u_cell (
            .D       (data[b]),
            .GATE    (gate),
            .RESET_B (rst_n),
            .Q       (q[b])
        );
    end

endmodule
