// ============================================================================
// rake_carrier.sv
// Carrier partition: fingers, lanes, tables and combiner
// ============================================================================

module rake_carrier #(
    parameter int FINGERS = 5
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        smp_valid,
    input  logic [42:0] smp_data,
    input  logic        smp_flush,
    input  logic        cfg_valid,
    output logic        cfg_ready,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [23:0] cfg_data,
    output logic        sts_valid,
    output logic [31:0] sts_data,
    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [57:0] sym_data,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ========================================================================
    // Port registers
    // ========================================================================

    logic        smp_valid_q;
    logic [42:0] smp_data_q;
    logic        smp_flush_q;
    logic        cfg_valid_q;
    logic        cfg_write_q;
    logic [11:0] cfg_addr_q;
    logic [23:0] cfg_data_q;

    // The partition releases its own reset, so that the release reaches its
    // 9,700 registers within one period from a register beside them.
    logic core_reset_n;

    rake_reset_sync u_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            smp_valid_q <= 1'b0;
            smp_data_q  <= '0;
            smp_flush_q <= 1'b0;
            cfg_valid_q <= 1'b0;
            cfg_write_q <= 1'b0;
            cfg_addr_q  <= '0;
            cfg_data_q  <= '0;
        end else begin
            smp_valid_q <= smp_valid;
            smp_flush_q <= smp_flush;
            if (smp_valid) begin
                smp_data_q <= smp_data;
            end
            cfg_valid_q <= cfg_valid;
            cfg_write_q <= cfg_write;
            cfg_addr_q  <= cfg_addr;
            cfg_data_q  <= cfg_data;
        end
    end

    // Chains are stitched in the layout, so the scan pins are open here.
    logic unused_inputs;

    assign unused_inputs = ^scan_in;
    assign scan_out           = 8'd0;

    // ========================================================================
    // Carrier time
    // ========================================================================

    logic        time_valid;
    logic [14:0] chip_count;
    logic        window_tick;
    logic        age_tick;
    logic        count_start;
    logic [6:0]  grid;
    logic        sample_valid;
    logic [39:0] sample_data;
    logic [2:0]  sample_phase;
    logic [159:0] sample_bank;
    logic [14:0] sample_chip;
    logic [14:0] reference_i;
    logic [14:0] reference_q;

    // The grid restarts only once no finger has passes left to run, because
    // the lanes and queue of a window still processed follow the grid.
    logic        grid_free;

    rake_carrier_time u_time (
        .clk_core     (clk_core),
        .rst_core_n   (core_reset_n),
        .align_allowed(grid_free),
        .smp_valid    (smp_valid_q),
        .smp_data     (smp_data_q),
        .smp_flush    (smp_flush_q),
        .time_valid   (time_valid),
        .chip_count   (chip_count),
        .window_tick  (window_tick),
        .age_tick     (age_tick),
        .count_start  (count_start),
        .grid         (grid),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .sample_phase (sample_phase),
        .sample_bank  (sample_bank),
        .sample_chip  (sample_chip),
        .reference_i  (reference_i),
        .reference_q  (reference_q)
    );

    logic [14:0] unused_sample_chip;

    assign unused_sample_chip = sample_chip;

    // ========================================================================
    // Per-finger signals
    // ========================================================================

    logic [FINGERS-1:0][10:0] ctrl;
    logic [FINGERS-1:0][17:0] timing;
    logic [FINGERS-1:0][15:0] loop;
    logic [FINGERS-1:0]       ctrl_write;
    logic [FINGERS-1:0]       timing_write;

    logic [FINGERS-1:0]       wr_valid;
    logic [FINGERS-1:0]       wr_parity;
    logic [FINGERS-1:0][4:0]  wr_word;
    logic [FINGERS-1:0][63:0] wr_data;
    logic [FINGERS-1:0]       wr_ack;

    logic [FINGERS-1:0]       pass_start;
    logic [FINGERS-1:0][7:0]  pass_window;
    logic [FINGERS-1:0][6:0]  pass_index;
    logic [FINGERS-1:0]       next_valid;
    logic [FINGERS-1:0][7:0]  next_window;
    logic [FINGERS-1:0][6:0]  next_index;

    logic [FINGERS-1:0][7:0]  est0_i;
    logic [FINGERS-1:0][7:0]  est0_q;
    logic [FINGERS-1:0][7:0]  est1_i;
    logic [FINGERS-1:0][7:0]  est1_q;

    logic [FINGERS-1:0]       finger_busy;

    assign grid_free = !(|finger_busy);
    logic [FINGERS-1:0][7:0]  oldest_window;
    logic [FINGERS-1:0]       proc_valid;
    logic [FINGERS-1:0][7:0]  proc_window;
    logic [FINGERS-1:0][6:0]  proc_index;
    logic [FINGERS-1:0]       start_pulse;
    logic [FINGERS-1:0][7:0]  start_window;
    logic [FINGERS-1:0]       skip_pulse;

    logic [FINGERS-1:0]       receiving;
    logic [FINGERS-1:0]       lock;
    logic [FINGERS-1:0]       samples_lost;
    logic [FINGERS-1:0]       first_valid;
    logic [FINGERS-1:0][7:0]  first_window;
    logic [FINGERS-1:0]       processing;
    logic [FINGERS-1:0][17:0] position;
    logic [FINGERS-1:0][19:0] energy;
    logic [FINGERS-1:0][7:0]  est_latest_i;
    logic [FINGERS-1:0][7:0]  est_latest_q;
    logic [FINGERS-1:0][7:0]  est_latest_window;
    logic [FINGERS-1:0][1:0]  est_tag_valid;
    logic [FINGERS-1:0][15:0] est_tag_window;
    logic [FINGERS-1:0][15:0] skipped_count;

    logic [FINGERS-1:0][63:0] chip_word;
    logic [FINGERS-1:0][23:0] mask_word;

    logic [FINGERS-1:0]       lane_slot_req;
    logic [FINGERS-1:0][6:0]  lane_slot_row;
    logic [FINGERS-1:0]       lane_slot_grant;

    logic [4*FINGERS-1:0]        dump_valid;
    logic [4*FINGERS-1:0][7:0]   dump_window;
    logic [4*FINGERS-1:0][6:0]   dump_p;
    logic [4*FINGERS-1:0][14:0]  dump_i;
    logic [4*FINGERS-1:0][14:0]  dump_q;
    logic [4*FINGERS-1:0]        dump_ack;

    logic [15:0]              slot_read_data;
    logic [23:0]              mask_frame_data;

    logic [FINGERS-1:0]       unused_skip_pulse;

    assign unused_skip_pulse = skip_pulse;

    // ========================================================================
    // Fingers and lanes
    // ========================================================================

    // Finger f lives in chip-queue SRAM f mod 3, in slot f / 3.
    for (genvar f = 0; f < FINGERS; f++) begin : g_finger
        rake_finger #(
            .SLOT (f / 3)
        ) u_finger (
            .clk_core          (clk_core),
            .rst_core_n        (core_reset_n),
            .time_valid        (time_valid),
            .chip_count        (chip_count),
            .grid              (grid),
            .sample_valid      (sample_valid),
            .sample_data       (sample_data),
            .sample_phase      (sample_phase),
            .sample_bank       (sample_bank),
            .reference_i       (reference_i),
            .reference_q       (reference_q),
            .smp_flush         (smp_flush_q),
            .ctrl              (ctrl[f]),
            .timing            (timing[f]),
            .loop              (loop[f]),
            .ctrl_write        (ctrl_write[f]),
            .timing_write      (timing_write[f]),
            .wr_valid          (wr_valid[f]),
            .wr_parity         (wr_parity[f]),
            .wr_word           (wr_word[f]),
            .wr_data           (wr_data[f]),
            .wr_ack            (wr_ack[f]),
            .pass_start        (pass_start[f]),
            .pass_window       (pass_window[f]),
            .pass_index        (pass_index[f]),
            .next_valid        (next_valid[f]),
            .next_window       (next_window[f]),
            .next_index        (next_index[f]),
            .est0_i            (est0_i[f]),
            .est0_q            (est0_q[f]),
            .est1_i            (est1_i[f]),
            .est1_q            (est1_q[f]),
            .busy              (finger_busy[f]),
            .oldest_window     (oldest_window[f]),
            .proc_valid        (proc_valid[f]),
            .proc_window       (proc_window[f]),
            .proc_index        (proc_index[f]),
            .start_pulse       (start_pulse[f]),
            .start_window      (start_window[f]),
            .skip_pulse        (skip_pulse[f]),
            .receiving         (receiving[f]),
            .lock              (lock[f]),
            .samples_lost      (samples_lost[f]),
            .first_valid       (first_valid[f]),
            .first_window      (first_window[f]),
            .processing        (processing[f]),
            .position          (position[f]),
            .energy            (energy[f]),
            .est_latest_i      (est_latest_i[f]),
            .est_latest_q      (est_latest_q[f]),
            .est_latest_window (est_latest_window[f]),
            .est_tag_valid     (est_tag_valid[f]),
            .est_tag_window    (est_tag_window[f]),
            .skipped_count     (skipped_count[f])
        );

        rake_lanes #(
            .FINGER (f)
        ) u_lanes (
            .clk_core    (clk_core),
            .rst_core_n  (core_reset_n),
            .scan_en     (scan_en),
            .grid        (grid),
            .pass_start  (pass_start[f]),
            .pass_window (pass_window[f]),
            .pass_index  (pass_index[f]),
            .next_valid  (next_valid[f]),
            .next_index  (next_index[f]),
            .chip_word   (chip_word[f]),
            .mask_word   (mask_word[f]),
            .slot_req    (lane_slot_req[f]),
            .slot_row    (lane_slot_row[f]),
            .slot_grant  (lane_slot_grant[f]),
            .slot_data   (slot_read_data),
            .dump_valid  (dump_valid[4*f +: 4]),
            .dump_window (dump_window[4*f +: 4]),
            .dump_p      (dump_p[4*f +: 4]),
            .dump_i      (dump_i[4*f +: 4]),
            .dump_q      (dump_q[4*f +: 4]),
            .dump_ack    (dump_ack[4*f +: 4])
        );
    end

    // ========================================================================
    // Chip queues
    // ========================================================================

    for (genvar q = 0; q < 3; q++) begin : g_queue
        localparam int SLOTS = (FINGERS - q + 2) / 3;

        logic [SLOTS-1:0]       queue_wr_valid;
        logic [SLOTS-1:0]       queue_wr_parity;
        logic [SLOTS-1:0][4:0]  queue_wr_word;
        logic [SLOTS-1:0][63:0] queue_wr_data;
        logic [SLOTS-1:0]       queue_wr_ack;
        logic [SLOTS-1:0]       queue_pass_parity;
        logic [SLOTS-1:0]       queue_next_parity;
        logic [SLOTS-1:0][63:0] queue_chip_word;
        logic [SLOTS-1:0][23:0] queue_mask_word;

        for (genvar k = 0; k < SLOTS; k++) begin : g_slot
            assign queue_wr_valid[k]    = wr_valid[3*k + q];
            assign queue_wr_parity[k]   = wr_parity[3*k + q];
            assign queue_wr_word[k]     = wr_word[3*k + q];
            assign queue_wr_data[k]     = wr_data[3*k + q];
            assign queue_pass_parity[k] = pass_window[3*k + q][0];
            assign queue_next_parity[k] = next_window[3*k + q][0];
            assign wr_ack[3*k + q]      = queue_wr_ack[k];
            assign chip_word[3*k + q]   = queue_chip_word[k];
            assign mask_word[3*k + q]   = queue_mask_word[k];
        end

        rake_chip_queue #(
            .NFINGERS (SLOTS)
        ) u_queue (
            .clk_core    (clk_core),
            .rst_core_n  (core_reset_n),
            .scan_en     (scan_en),
            .grid        (grid),
            .wr_valid    (queue_wr_valid),
            .wr_parity   (queue_wr_parity),
            .wr_word     (queue_wr_word),
            .wr_data     (queue_wr_data),
            .wr_ack      (queue_wr_ack),
            .pass_parity (queue_pass_parity),
            .next_parity (queue_next_parity),
            .mask_data   (mask_frame_data),
            .chip_word   (queue_chip_word),
            .mask_word   (queue_mask_word)
        );
    end

    // ========================================================================
    // Tables
    // ========================================================================

    logic        slot_write_valid;
    logic [6:0]  slot_write_row;
    logic [15:0] slot_write_data;
    logic        readout_slot_req;
    logic [6:0]  readout_slot_row;
    logic        readout_slot_grant;
    logic        reg_slot_req;
    logic [6:0]  reg_slot_row;
    logic        reg_slot_grant;
    logic        mask_write_valid;
    logic [4:0]  mask_write_row;
    logic [23:0] mask_write_data;
    logic [4:0]  mask_read_row;
    logic [23:0] mask_read_data;

    rake_slot_table #(
        .FINGERS (FINGERS)
    ) u_slot_table (
        .clk_core      (clk_core),
        .rst_core_n    (core_reset_n),
        .scan_en       (scan_en),
        .write_valid   (slot_write_valid),
        .write_row     (slot_write_row),
        .write_data    (slot_write_data),
        .lane_req      (lane_slot_req),
        .lane_row      (lane_slot_row),
        .lane_grant    (lane_slot_grant),
        .readout_req   (readout_slot_req),
        .readout_row   (readout_slot_row),
        .readout_grant (readout_slot_grant),
        .reg_req       (reg_slot_req),
        .reg_row       (reg_slot_row),
        .reg_grant     (reg_slot_grant),
        .read_data     (slot_read_data)
    );

    rake_mask_table u_mask_table (
        .clk_core    (clk_core),
        .rst_core_n  (core_reset_n),
        .scan_en     (scan_en),
        .grid        (grid),
        .write_valid (mask_write_valid),
        .write_row   (mask_write_row),
        .write_data  (mask_write_data),
        .frame_data  (mask_frame_data),
        .reg_row     (mask_read_row),
        .reg_data    (mask_read_data)
    );

    // ========================================================================
    // Combiner
    // ========================================================================

    logic                      init_done;
    logic                      window_open;
    logic                      draining;
    logic                      combiner_idle;
    logic [15:0]               windows_drained;
    logic [15:0]               overruns;
    logic [FINGERS-1:0][15:0]  dropped_count;

    rake_combiner #(
        .FINGERS (FINGERS)
    ) u_combiner (
        .clk_core        (clk_core),
        .rst_core_n      (core_reset_n),
        .dump_valid      (dump_valid),
        .dump_window     (dump_window),
        .dump_p          (dump_p),
        .dump_i          (dump_i),
        .dump_q          (dump_q),
        .dump_ack        (dump_ack),
        .est0_i          (est0_i),
        .est0_q          (est0_q),
        .est1_i          (est1_i),
        .est1_q          (est1_q),
        .est_tag_valid   (est_tag_valid),
        .est_tag_window  (est_tag_window),
        .finger_busy     (finger_busy),
        .oldest_window   (oldest_window),
        .proc_valid      (proc_valid),
        .proc_window     (proc_window),
        .proc_index      (proc_index),
        .start_pulse     (start_pulse),
        .start_window    (start_window),
        .window_tick     (window_tick),
        .age_tick        (age_tick),
        .count_start     (count_start),
        .slot_req        (readout_slot_req),
        .slot_row        (readout_slot_row),
        .slot_grant      (readout_slot_grant),
        .slot_data       (slot_read_data),
        .sym_valid       (sym_valid),
        .sym_data        (sym_data),
        .sym_ready       (sym_ready),
        .count_clear     (timing_write),
        .init_done       (init_done),
        .window_open     (window_open),
        .draining        (draining),
        .combiner_idle   (combiner_idle),
        .windows_drained (windows_drained),
        .overruns        (overruns),
        .dropped_count   (dropped_count)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    rake_carrier_regs #(
        .FINGERS (FINGERS)
    ) u_regs (
        .clk_core          (clk_core),
        .rst_core_n        (core_reset_n),
        .cfg_valid_q       (cfg_valid_q),
        .cfg_write_q       (cfg_write_q),
        .cfg_addr_q        (cfg_addr_q),
        .cfg_data_q        (cfg_data_q),
        .cfg_ready         (cfg_ready),
        .sts_valid         (sts_valid),
        .sts_data          (sts_data),
        .ctrl              (ctrl),
        .timing            (timing),
        .loop              (loop),
        .ctrl_write        (ctrl_write),
        .timing_write      (timing_write),
        .finger_busy       (finger_busy),
        .receiving         (receiving),
        .lock              (lock),
        .samples_lost      (samples_lost),
        .first_valid       (first_valid),
        .first_window      (first_window),
        .processing        (processing),
        .proc_window       (proc_window),
        .position          (position),
        .energy            (energy),
        .est_latest_i      (est_latest_i),
        .est_latest_q      (est_latest_q),
        .est_latest_window (est_latest_window),
        .skipped_count     (skipped_count),
        .init_done         (init_done),
        .window_open       (window_open),
        .draining          (draining),
        .combiner_idle     (combiner_idle),
        .windows_drained   (windows_drained),
        .overruns          (overruns),
        .dropped_count     (dropped_count),
        .slot_write_valid  (slot_write_valid),
        .slot_write_row    (slot_write_row),
        .slot_write_data   (slot_write_data),
        .slot_read_req     (reg_slot_req),
        .slot_read_row     (reg_slot_row),
        .slot_read_grant   (reg_slot_grant),
        .slot_read_data    (slot_read_data),
        .mask_write_valid  (mask_write_valid),
        .mask_write_row    (mask_write_row),
        .mask_write_data   (mask_write_data),
        .mask_read_row     (mask_read_row),
        .mask_read_data    (mask_read_data)
    );

endmodule
