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

    // Mapped to the kit's resettable latch (sg13g2_dlhrq_1) by synthesis
    always_latch begin
        if (!rst_n) begin
            q <= '0;
        end else if (gate) begin
            q <= data;
        end
    end

endmodule
