// ============================================================================
// rake_latch.sv
// Row of transparent-high latches
// ============================================================================

module rake_latch #(
    parameter int WIDTH = 1
) (
    input  logic             gate,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] q
);

    // Mapped to the kit's latch (sg13g2_dlhq_1) by synthesis. The tables
    // have no reset: the host writes every row that a finger uses.
    always_latch begin
        if (gate) begin
            q = data;
        end
    end

endmodule
