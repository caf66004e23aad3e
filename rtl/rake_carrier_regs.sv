// ============================================================================
// rake_carrier_regs.sv
// Partition register map, table writes and status reads
// ============================================================================

module rake_carrier_regs #(
    parameter int FINGERS = 5
) (
    input  logic                       clk_core,
    input  logic                       rst_core_n,

    input  logic                       cfg_valid_q,
    input  logic                       cfg_write_q,
    input  logic [11:0]                cfg_addr_q,
    input  logic [23:0]                cfg_data_q,
    output logic                       cfg_ready,
    output logic                       sts_valid,
    output logic [31:0]                sts_data,

    output logic [FINGERS-1:0][10:0]   ctrl,
    output logic [FINGERS-1:0][17:0]   timing,
    output logic [FINGERS-1:0][15:0]   loop,
    output logic [FINGERS-1:0]         ctrl_write,
    output logic [FINGERS-1:0]         timing_write,

    input  logic [FINGERS-1:0]         finger_busy,
    input  logic [FINGERS-1:0]         receiving,
    input  logic [FINGERS-1:0]         lock,
    input  logic [FINGERS-1:0]         samples_lost,
    input  logic [FINGERS-1:0]         first_valid,
    input  logic [FINGERS-1:0][7:0]    first_window,
    input  logic [FINGERS-1:0]         processing,
    input  logic [FINGERS-1:0][7:0]    proc_window,
    input  logic [FINGERS-1:0][17:0]   position,
    input  logic [FINGERS-1:0][19:0]   energy,
    input  logic [FINGERS-1:0][7:0]    est_latest_i,
    input  logic [FINGERS-1:0][7:0]    est_latest_q,
    input  logic [FINGERS-1:0][7:0]    est_latest_window,
    input  logic [FINGERS-1:0][15:0]   skipped_count,

    input  logic                       init_done,
    input  logic                       window_open,
    input  logic                       draining,
    input  logic                       combiner_idle,
    input  logic [15:0]                windows_drained,
    input  logic [15:0]                overruns,
    input  logic [FINGERS-1:0][15:0]   dropped_count,

    output logic                       slot_write_valid,
    output logic [6:0]                 slot_write_row,
    output logic [15:0]                slot_write_data,
    output logic                       slot_read_req,
    output logic [6:0]                 slot_read_row,
    input  logic                       slot_read_grant,
    input  logic [15:0]                slot_read_data,

    output logic                       mask_write_valid,
    output logic [4:0]                 mask_write_row,
    output logic [23:0]                mask_write_data,
    output logic [4:0]                 mask_read_row,
    input  logic [23:0]                mask_read_data
);

    typedef enum logic [2:0] {
        IDLE         = 3'd0,
        EXECUTE      = 3'd1,
        SLOT_REQUEST = 3'd2,
        SLOT_DATA    = 3'd3,
        SETTLE       = 3'd4
    } state_t;

    state_t       state;
    logic         ready_was;
    logic         accepted;
    logic         request_write;
    logic [11:0]  request_addr;
    logic [23:0]  request_data;
    logic [1:0]   settle_count;
    logic         refused;

    // ========================================================================
    // Address decode
    // ========================================================================

    logic         finger_space;
    logic [3:0]   finger_index;
    logic [3:0]   finger_register;
    logic         finger_present;
    logic         slot_space;
    logic         mask_space;
    logic         carrier_idle;

    assign finger_space    = (request_addr[11:8] == 4'h0);
    assign finger_index    = request_addr[7:4];
    assign finger_register = request_addr[3:0];
    assign finger_present  = finger_space && (finger_index < 4'(FINGERS));
    assign slot_space      = (request_addr[11:7] == 5'b0010_0);
    assign mask_space      = (request_addr[11:5] == 7'b0011_000);

    assign carrier_idle = init_done && combiner_idle && !(|finger_busy);

    assign slot_write_row  = request_addr[6:0];
    assign slot_write_data = request_data[15:0];
    assign slot_read_row   = request_addr[6:0];
    assign slot_read_req   = (state == SLOT_REQUEST);
    assign mask_write_row  = request_addr[4:0];
    assign mask_write_data = request_data[23:0];
    assign mask_read_row   = request_addr[4:0];

    // ========================================================================
    // Read data
    // ========================================================================

    logic [FINGERS-1:0][31:0] finger_word;
    logic [31:0]              read_word;

    always_comb begin
        for (int f = 0; f < FINGERS; f++) begin
            case (finger_register)
                4'h0:    finger_word[f] = {21'd0, ctrl[f]};
                4'h1:    finger_word[f] = {14'd0, timing[f]};
                4'h2:    finger_word[f] = {16'd0, loop[f]};
                4'h8:    finger_word[f] = {11'd0, proc_window[f], processing[f], first_window[f], first_valid[f],
                                           samples_lost[f], lock[f], receiving[f]};
                4'h9:    finger_word[f] = {14'd0, position[f]};
                4'hA:    finger_word[f] = {12'd0, energy[f]};
                4'hB:    finger_word[f] = {8'd0, est_latest_window[f], est_latest_q[f], est_latest_i[f]};
                4'hC:    finger_word[f] = {dropped_count[f], skipped_count[f]};
                default: finger_word[f] = 32'd0;
            endcase
        end
    end

    always_comb begin
        read_word = 32'd0;
        if (finger_space) begin
            for (int f = 0; f < FINGERS; f++) begin
                if (finger_index == 4'(f)) begin
                    read_word = finger_word[f];
                end
            end
        end else if (request_addr == 12'h100) begin
            read_word = {28'd0, draining, window_open, refused, carrier_idle};
        end else if (request_addr == 12'h101) begin
            read_word = {overruns, windows_drained};
        end else if (mask_space) begin
            read_word = {8'd0, mask_read_data};
        end
    end

    // ========================================================================
    // Request sequence
    // ========================================================================

    // Ready is high for one cycle at a time, so the registered request shows
    // whether that cycle made a transfer before ready can rise again.
    assign accepted = cfg_valid_q && ready_was;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state            <= IDLE;
            ready_was        <= 1'b0;
            cfg_ready        <= 1'b0;
            request_write    <= 1'b0;
            request_addr     <= '0;
            request_data     <= '0;
            settle_count     <= '0;
            sts_valid        <= 1'b0;
            sts_data         <= '0;
            slot_write_valid <= 1'b0;
            mask_write_valid <= 1'b0;
            refused          <= 1'b0;
        end else begin
            ready_was        <= cfg_ready;
            cfg_ready        <= init_done && (state == IDLE) && !accepted && !cfg_ready;
            sts_valid        <= 1'b0;
            slot_write_valid <= 1'b0;
            mask_write_valid <= 1'b0;

            case (state)
                IDLE: begin
                    if (accepted) begin
                        request_write <= cfg_write_q;
                        request_addr  <= cfg_addr_q;
                        request_data  <= cfg_data_q;
                        state         <= EXECUTE;
                    end
                end

                EXECUTE: begin
                    settle_count <= '1;
                    state        <= SETTLE;
                    if (request_write) begin
                        if (slot_space || mask_space) begin
                            if (!carrier_idle) begin
                                refused <= 1'b1;
                            end else if (slot_space) begin
                                slot_write_valid <= 1'b1;
                            end else begin
                                mask_write_valid <= 1'b1;
                            end
                        end else if ((request_addr == 12'h102) && request_data[1]) begin
                            refused <= 1'b0;
                        end
                    end else if (slot_space) begin
                        state <= SLOT_REQUEST;
                    end else begin
                        sts_valid <= 1'b1;
                        sts_data  <= read_word;
                    end
                end

                SLOT_REQUEST: begin
                    if (slot_read_grant) begin
                        state <= SLOT_DATA;
                    end
                end

                SLOT_DATA: begin
                    sts_valid <= 1'b1;
                    sts_data  <= {16'd0, slot_read_data};
                    state     <= SETTLE;
                end

                SETTLE: begin
                    // Gives a finger time to show busy after an enable, and a
                    // table row time to close its latches, before the next request.
                    settle_count <= settle_count - 2'd1;
                    if (settle_count == 2'd0) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Finger registers
    // ========================================================================

    logic write_finger;

    assign write_finger = (state == EXECUTE) && request_write && finger_present;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ctrl         <= '0;
            timing       <= '0;
            loop         <= '0;
            ctrl_write   <= '0;
            timing_write <= '0;
        end else begin
            ctrl_write   <= '0;
            timing_write <= '0;
            for (int f = 0; f < FINGERS; f++) begin
                if (write_finger && (finger_index == 4'(f))) begin
                    if (finger_register == 4'h0) begin
                        ctrl[f]       <= request_data[10:0];
                        ctrl_write[f] <= 1'b1;
                    end
                    if (finger_register == 4'h1) begin
                        timing[f]       <= request_data[17:0];
                        timing_write[f] <= 1'b1;
                    end
                    if (finger_register == 4'h2) begin
                        loop[f] <= request_data[15:0];
                    end
                end
            end
        end
    end

endmodule
