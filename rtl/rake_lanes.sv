// ============================================================================
// rake_lanes.sv
// Four correlator lanes of one finger
// ============================================================================

module rake_lanes #(
    parameter int FINGER = 0
) (
    input  logic             clk_core,
    // The checks at the end sample the reset
    /* verilator lint_off SYNCASYNCNET */
    input  logic             rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic             scan_en,
    input  logic [6:0]       grid,

    // Pass schedule
    input  logic             pass_start,
    input  logic [7:0]       pass_window,
    input  logic [6:0]       pass_index,
    input  logic             next_valid,
    input  logic [6:0]       next_index,

    // Chip queue
    input  logic [63:0]      chip_word,
    input  logic [23:0]      mask_word,

    // Slot table
    output logic             slot_req,
    output logic [6:0]       slot_row,
    input  logic             slot_grant,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]      slot_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Dump registers
    output logic [3:0]       dump_valid,
    output logic [3:0][7:0]  dump_window,
    output logic [3:0][6:0]  dump_p,
    output logic [3:0][14:0] dump_i,
    output logic [3:0][14:0] dump_q,
    input  logic [3:0]       dump_ack
);

    localparam int SLOT = FINGER / 3;

    // Each finger reads the slot table at its own grid cycle, 56 to 64
    // cycles before its pass, so lane requests never meet.
    localparam logic [6:0] FETCH_GRID = 7'(64 + SLOT + 4 * (FINGER % 3));

    function automatic logic [6:0] reversed(input logic [6:0] value);
        for (int b = 0; b < 7; b++) begin
            reversed[b] = value[6 - b];
        end
    endfunction

    // Chips per segment less one, zero for a slot that is off
    function automatic logic [6:0] span_of(input logic [2:0] code);
        case (code)
            3'd1:    span_of = 7'h03;
            3'd2:    span_of = 7'h07;
            3'd3:    span_of = 7'h0f;
            3'd4:    span_of = 7'h1f;
            3'd5:    span_of = 7'h3f;
            3'd6:    span_of = 7'h7f;
            default: span_of = 7'h00;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Chip position
    // ------------------------------------------------------------------------
    // The chip queue holds word j in the cycles 4j + 2 to 4j + 5 after
    // pass_start, and chip n is worked from the chip register in cycle n + 3.
    logic [6:0] chip_index;
    logic [6:0] chip_ahead;
    logic       boundary;
    logic       tag_edge;

    assign chip_index = grid - 7'(SLOT + 3);
    assign chip_ahead = grid - 7'(SLOT + 2);
    assign boundary = grid == 7'(SLOT + 1);

    // Dumps loaded from here to chip 0 of the next pass belong to the old one
    assign tag_edge = chip_index == 7'd126 || chip_index == 7'd127 || chip_index == 7'd0;

    // ------------------------------------------------------------------------
    // Slot table prefetch
    // ------------------------------------------------------------------------
    logic        fetch_clock;
    logic [11:0] fetched_code;

    assign slot_req = next_valid && grid == FETCH_GRID;
    assign slot_row = reversed(next_index);

    rake_clock_gate u_fetch_gate (
        .clk         (clk_core),
        .enable      (grid == FETCH_GRID + 7'd1),
        .test_enable (scan_en),
        .gated_clk   (fetch_clock)
    );

    always_ff @(posedge fetch_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fetched_code <= '0;
        end
        else begin
            fetched_code <= {slot_data[14:12], slot_data[10:8], slot_data[6:4], slot_data[2:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Pass registers
    // ------------------------------------------------------------------------
    // Loaded one cycle before the lanes finish the old pass, because the
    // lane flags are computed a chip ahead.
    logic             started;
    logic             pass_clock;
    logic [3:0][2:0]  current_code;
    logic [7:0]       current_window;
    logic [6:0]       current_p;
    logic [7:0]       previous_window;
    logic [6:0]       previous_p;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            started <= 1'b0;
        end
        else begin
            started <= pass_start;
        end
    end

    rake_clock_gate u_pass_gate (
        .clk         (clk_core),
        .enable      (boundary),
        .test_enable (scan_en),
        .gated_clk   (pass_clock)
    );

    always_ff @(posedge pass_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            current_code <= '0;
            current_window <= '0;
            current_p <= '0;
            previous_window <= '0;
            previous_p <= '0;
        end
        else begin
            current_code <= started ? fetched_code : '0;
            current_window <= pass_window;
            current_p <= reversed(pass_index);
            previous_window <= current_window;
            previous_p <= current_p;
        end
    end

    // ------------------------------------------------------------------------
    // Chip register
    // ------------------------------------------------------------------------
    logic [3:0][15:0]      chips;
    logic [2:0][3:0][1:0]  mask_values;
    logic [1:0]            chip_slot;
    logic [7:0]            chip_i;
    logic [7:0]            chip_q;
    logic [2:0][1:0]       chip_mask;

    assign chips = chip_word;
    assign mask_values = mask_word;
    assign chip_slot = chip_ahead[1:0];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            chip_i <= '0;
            chip_q <= '0;
            chip_mask <= '0;
        end
        else begin
            chip_i <= chips[chip_slot][7:0];
            chip_q <= chips[chip_slot][15:8];
            chip_mask[0] <= mask_values[0][chip_slot];
            chip_mask[1] <= mask_values[1][chip_slot];
            chip_mask[2] <= mask_values[2][chip_slot];
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [6:0]  span;
        logic        in_segment_ahead;
        logic        accumulate;
        logic        first;
        logic        last;
        logic        walsh;
        logic [1:0]  mask_value;
        logic        swap;
        logic        negate_i;
        logic        negate_q;
        logic [7:0]  source_i;
        logic [7:0]  source_q;
        logic [14:0] addend_i;
        logic [14:0] addend_q;
        logic [14:0] base_i;
        logic [14:0] base_q;
        logic        accumulate_clock;
        logic [14:0] accumulator_i;
        logic [14:0] accumulator_q;
        logic        pending;
        logic        transfer;
        logic        dump_clock;
        logic        dump_full;
        logic        dump_previous;
        logic [14:0] dump_sum_i;
        logic [14:0] dump_sum_q;

        // Flags for the next chip
        assign span = span_of(current_code[l]);
        assign in_segment_ahead = span != 7'd0 && ((chip_ahead ^ current_p) & ~span) == 7'd0;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                accumulate <= 1'b0;
                first <= 1'b0;
                last <= 1'b0;
                walsh <= 1'b0;
            end
            else begin
                accumulate <= in_segment_ahead;
                first <= in_segment_ahead && (chip_ahead & span) == 7'd0;
                last <= in_segment_ahead && (chip_ahead & span) == span;
                walsh <= ^(chip_ahead & current_p & span);
            end
        end

        // Mask value, conjugated, with the Walsh sign as a rotation
        if (l == 0) begin : g_plain
            assign mask_value = 2'd0;
        end
        else begin : g_masked
            assign mask_value = chip_mask[l - 1];
        end

        assign swap = mask_value[0];
        assign negate_i = mask_value[1] ^ walsh;
        assign negate_q = mask_value[1] ^ mask_value[0] ^ walsh;
        assign source_i = swap ? chip_q : chip_i;
        assign source_q = swap ? chip_i : chip_q;
        assign addend_i = {{7{source_i[7]}}, source_i} ^ {15{negate_i}};
        assign addend_q = {{7{source_q[7]}}, source_q} ^ {15{negate_q}};
        assign base_i = first ? 15'd0 : accumulator_i;
        assign base_q = first ? 15'd0 : accumulator_q;

        // Accumulator
        rake_clock_gate u_accumulate_gate (
            .clk         (clk_core),
            .enable      (accumulate),
            .test_enable (scan_en),
            .gated_clk   (accumulate_clock)
        );

        always_ff @(posedge accumulate_clock or negedge rst_core_n) begin
            if (!rst_core_n) begin
                accumulator_i <= '0;
                accumulator_q <= '0;
            end
            else begin
                accumulator_i <= base_i + addend_i + 15'(negate_i);
                accumulator_q <= base_q + addend_q + 15'(negate_q);
            end
        end

        // Dump register
        // A finished sum waits in the accumulator while the dump register
        // is full. That holds as long as every dump is acknowledged within
        // 120 cycles, which is also what the old-pass tag relies on.
        assign transfer = pending && !dump_full;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                pending <= 1'b0;
                dump_full <= 1'b0;
                dump_previous <= 1'b0;
            end
            else begin
                pending <= last || (pending && !transfer);
                dump_full <= transfer || (dump_full && !dump_ack[l]);
                dump_previous <= tag_edge || (dump_previous && !transfer);
            end
        end

        rake_clock_gate u_dump_gate (
            .clk         (clk_core),
            .enable      (transfer),
            .test_enable (scan_en),
            .gated_clk   (dump_clock)
        );

        always_ff @(posedge dump_clock or negedge rst_core_n) begin
            if (!rst_core_n) begin
                dump_sum_i <= '0;
                dump_sum_q <= '0;
            end
            else begin
                dump_sum_i <= accumulator_i;
                dump_sum_q <= accumulator_q;
            end
        end

        assign dump_valid[l] = dump_full;
        assign dump_i[l] = dump_sum_i;
        assign dump_q[l] = dump_sum_q;
        assign dump_window[l] = dump_previous ? previous_window : current_window;
        assign dump_p[l] = dump_previous ? previous_p : current_p;

        // A finished sum must never be overwritten before it is dumped
        assert property (@(posedge clk_core) disable iff (!rst_core_n) !(accumulate && pending && dump_full));
    end

    // ------------------------------------------------------------------------
    // Schedule checks
    // ------------------------------------------------------------------------
    assert property (@(posedge clk_core) disable iff (!rst_core_n) slot_req |-> slot_grant);
    assert property (@(posedge clk_core) disable iff (!rst_core_n) pass_start |-> grid == 7'(SLOT));

endmodule
