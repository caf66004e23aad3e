// ============================================================================
// rake_chip_queue.sv
// Chip queue SRAM frame, finger writes and lane words
// ============================================================================

module rake_chip_queue #(
    parameter int NFINGERS = 2
) (
    input  logic                      clk_core,
    input  logic                      rst_core_n,
    input  logic                      scan_en,
    input  logic [6:0]                grid,

    // Finger writes, by slot
    input  logic [NFINGERS-1:0]       wr_valid,
    input  logic [NFINGERS-1:0]       wr_parity,
    input  logic [NFINGERS-1:0][4:0]  wr_word,
    input  logic [NFINGERS-1:0][63:0] wr_data,
    output logic [NFINGERS-1:0]       wr_ack,

    // Window parity of the running and of the next pass, by slot
    input  logic [NFINGERS-1:0]       pass_parity,
    input  logic [NFINGERS-1:0]       next_parity,

    // Mask table row of the word on the SRAM output
    input  logic [23:0]               mask_data,

    // Words to the lanes, by slot
    output logic [NFINGERS-1:0][63:0] chip_word,
    output logic [NFINGERS-1:0][23:0] mask_word
);

    // ------------------------------------------------------------------------
    // Slots padded to four
    // ------------------------------------------------------------------------
    logic [3:0]       slot_wr_valid;
    logic [3:0]       slot_wr_parity;
    logic [3:0][4:0]  slot_wr_word;
    logic [3:0][63:0] slot_wr_data;
    logic [3:0]       slot_pass_parity;
    logic [3:0]       slot_next_parity;

    for (genvar s = 0; s < 4; s++) begin : g_pad
        if (s < NFINGERS) begin : g_used
            assign slot_wr_valid[s] = wr_valid[s];
            assign slot_wr_parity[s] = wr_parity[s];
            assign slot_wr_word[s] = wr_word[s];
            assign slot_wr_data[s] = wr_data[s];
            assign slot_pass_parity[s] = pass_parity[s];
            assign slot_next_parity[s] = next_parity[s];
        end
        else begin : g_empty
            assign slot_wr_valid[s] = 1'b0;
            assign slot_wr_parity[s] = 1'b0;
            assign slot_wr_word[s] = '0;
            assign slot_wr_data[s] = '0;
            assign slot_pass_parity[s] = 1'b0;
            assign slot_next_parity[s] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------
    // The SRAM inputs hold slot s's access in the cycles with grid mod 4 = s,
    // word j in the cycle 4j after that slot's pass start.
    logic [6:0] grid_ahead;
    logic [1:0] slot_ahead;
    logic [4:0] word_ahead;
    logic       read_parity;
    logic       read_wanted;
    logic       write_wanted;
    logic [1:0] write_slot;

    assign grid_ahead = grid + 7'd1;
    assign slot_ahead = grid_ahead[1:0];
    assign word_ahead = grid_ahead[6:2];
    assign read_parity = (word_ahead == 5'd0) ? slot_next_parity[slot_ahead] : slot_pass_parity[slot_ahead];

    if (NFINGERS == 4) begin : g_booked
        // Each slot writes in its own word-31 cycle, since word 31 is held
        // in registers and never read from the SRAM.
        assign read_wanted = word_ahead != 5'd31;
        assign write_slot = slot_ahead;
        assign write_wanted = word_ahead == 5'd31 && slot_wr_valid[slot_ahead] && slot_wr_word[slot_ahead] != 5'd31;
    end
    else begin : g_spare
        // Frame cycle 3 takes the writes, lowest slot first
        assign read_wanted = slot_ahead < 2'(NFINGERS);
        assign write_slot = slot_wr_valid[0] ? 2'd0 : (slot_wr_valid[1] ? 2'd1 : 2'd2);
        assign write_wanted = slot_ahead == 2'd3 && slot_wr_valid != 4'd0;
    end

    // ------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] sram_rdata;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_addr <= '0;
        end
        else begin
            sram_enable <= read_wanted || write_wanted;
            sram_write <= write_wanted;
            sram_addr <= write_wanted ? {write_slot, slot_wr_parity[write_slot], slot_wr_word[write_slot]} : {slot_ahead, read_parity, word_ahead};
        end
    end

    // Write data comes straight from the finger, which holds it until wr_ack
    assign sram_wdata = slot_wr_data[sram_addr[7:6]];

    rake_sram_sp256x64 u_sram (
        .clk    (clk_core),
        .enable (sram_enable),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .rdata  (sram_rdata)
    );

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------
    for (genvar s = 0; s < NFINGERS; s++) begin : g_slot
        logic        word_due;
        logic        mask_clock;
        logic [63:0] read_word;
        logic [23:0] read_mask;

        // The slot's read is on the SRAM output in this cycle
        assign word_due = grid[1:0] == 2'(s + 1);

        rake_clock_gate u_mask_gate (
            .clk         (clk_core),
            .enable      (word_due),
            .test_enable (scan_en),
            .gated_clk   (mask_clock)
        );

        always_ff @(posedge mask_clock or negedge rst_core_n) begin
            if (!rst_core_n) begin
                read_mask <= '0;
            end
            else begin
                read_mask <= mask_data;
            end
        end

        assign mask_word[s] = read_mask;

        if (NFINGERS == 4) begin : g_held
            logic             word_clock;
            logic [1:0]       held_clock;
            logic [1:0][63:0] held_word;
            logic [1:0]       held_select;
            logic             held_write;
            logic [4:0]       word_behind;
            logic             last_due;

            // Word 31 of each window parity
            assign held_write = slot_wr_valid[s] && slot_wr_word[s] == 5'd31;

            for (genvar p = 0; p < 2; p++) begin : g_parity
                rake_clock_gate u_held_gate (
                    .clk         (clk_core),
                    .enable      (held_write && slot_wr_parity[s] == 1'(p)),
                    .test_enable (scan_en),
                    .gated_clk   (held_clock[p])
                );

                always_ff @(posedge held_clock[p] or negedge rst_core_n) begin
                    if (!rst_core_n) begin
                        held_word[p] <= '0;
                    end
                    else begin
                        held_word[p] <= slot_wr_data[s];
                    end
                end
            end

            // Word 31 of the pass is due from the SRAM output
            assign word_behind = grid[6:2] - 5'(grid[1:0] == 2'd0);
            assign last_due = word_behind == 5'd31;

            // SRAM word, loaded for words 0 to 30
            rake_clock_gate u_word_gate (
                .clk         (clk_core),
                .enable      (word_due && !last_due),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always_ff @(posedge word_clock or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    read_word <= '0;
                end
                else begin
                    read_word <= sram_rdata;
                end
            end

            // Held word in place of word 31, switched with the mask word
            always_ff @(posedge mask_clock or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    held_select <= '0;
                end
                else if (last_due) begin
                    held_select <= slot_pass_parity[s] ? 2'b10 : 2'b01;
                end
                else begin
                    held_select <= 2'b00;
                end
            end

            assign chip_word[s] = held_select[1] ? held_word[1] : (held_select[0] ? held_word[0] : read_word);
            assign wr_ack[s] = held_write || (sram_write && sram_addr[7:6] == 2'(s));
        end
        else begin : g_direct
            always_ff @(posedge mask_clock or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    read_word <= '0;
                end
                else begin
                    read_word <= sram_rdata;
                end
            end

            assign chip_word[s] = read_word;
            assign wr_ack[s] = sram_write && sram_addr[7:6] == 2'(s);
        end
    end

endmodule
