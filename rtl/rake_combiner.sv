// ============================================================================
// rake_combiner.sv
// Dump weighting, deskew queue, window closing and readout
// ============================================================================

module rake_combiner #(
    parameter int FINGERS = 5
) (
    input  logic                             clk_core,
    input  logic                             rst_core_n,

    input  logic [4*FINGERS-1:0]             dump_valid,
    input  logic [4*FINGERS-1:0][7:0]        dump_window,
    input  logic [4*FINGERS-1:0][6:0]        dump_p,
    input  logic [4*FINGERS-1:0][14:0]       dump_i,
    input  logic [4*FINGERS-1:0][14:0]       dump_q,
    output logic [4*FINGERS-1:0]             dump_ack,

    input  logic [FINGERS-1:0][7:0]          est0_i,
    input  logic [FINGERS-1:0][7:0]          est0_q,
    input  logic [FINGERS-1:0][7:0]          est1_i,
    input  logic [FINGERS-1:0][7:0]          est1_q,
    input  logic [FINGERS-1:0][1:0]          est_tag_valid,
    input  logic [FINGERS-1:0][15:0]         est_tag_window,

    input  logic [FINGERS-1:0]               finger_busy,
    input  logic [FINGERS-1:0][7:0]          oldest_window,
    input  logic [FINGERS-1:0]               proc_valid,
    input  logic [FINGERS-1:0][7:0]          proc_window,
    input  logic [FINGERS-1:0][6:0]          proc_index,
    input  logic [FINGERS-1:0]               start_pulse,
    input  logic [FINGERS-1:0][7:0]          start_window,
    input  logic                             window_tick,
    input  logic                             age_tick,
    input  logic                             count_start,

    output logic                             slot_req,
    output logic [6:0]                       slot_row,
    input  logic                             slot_grant,
    input  logic [15:0]                      slot_data,

    output logic                             sym_valid,
    output logic [57:0]                      sym_data,
    input  logic                             sym_ready,

    input  logic [FINGERS-1:0]               count_clear,
    output logic                             init_done,
    output logic                             window_open,
    output logic                             draining,
    output logic                             combiner_idle,
    output logic [15:0]                      windows_drained,
    output logic [15:0]                      overruns,
    output logic [FINGERS-1:0][15:0]         dropped_count
);

    localparam int DUMPS       = 4 * FINGERS;
    localparam int FIFO_DEPTH  = 4;
    localparam int QUEUE_LIMIT = 3;

    localparam logic [7:0] AGE_LIMIT = 8'd255;

    localparam logic [1:0] EMPTY   = 2'd0;
    localparam logic [1:0] OPEN    = 2'd1;
    localparam logic [1:0] CLOSED  = 2'd2;
    localparam logic [1:0] DISCARD = 2'd3;

    // ========================================================================
    // Deskew SRAMs
    // ========================================================================

    logic [3:0]        sram_rd_en;
    logic [7:0]        sram_rd_addr;
    logic [3:0][31:0]  sram_rd_data;
    logic [3:0]        sram_wr_en;
    logic [7:0]        sram_wr_addr;
    logic [31:0]       sram_wr_data;

    for (genvar l = 0; l < 4; l++) begin : g_deskew
        rake_sram_tp256x32 u_sram (
            .clk     (clk_core),
            .rd_en   (sram_rd_en[l]),
            .rd_addr (sram_rd_addr),
            .rd_data (sram_rd_data[l]),
            .wr_en   (sram_wr_en[l]),
            .wr_addr (sram_wr_addr),
            .wr_data (sram_wr_data)
        );
    end

    // ========================================================================
    // Window state
    // ========================================================================

    // Slot b holds window base_window when b equals its parity, else the next.
    logic              base_valid;
    logic [7:0]        base_window;
    logic [7:0]        base_index;
    logic [1:0][1:0]   slot_state;
    logic              discard_valid;
    logic [7:0]        discard_window;
    logic              idle_seen;
    logic              age_unknown;
    logic [1:0][7:0]   window_age;
    logic              event_q;

    logic              base_parity;
    logic [7:0]        next_index;
    logic              accept_base;
    logic              accept_next;

    assign base_index  = base_window;
    assign base_parity = base_window[0];
    assign next_index  = base_index + 8'd1;
    assign accept_base = base_valid && (slot_state[base_parity] == OPEN);
    assign accept_next = base_valid && (slot_state[~base_parity] == OPEN);

    // ========================================================================
    // Finger report registers
    // ========================================================================

    // A finger's busy flag and oldest window come from logic over its pass
    // state, so they are registered before any use. Acting one cycle later
    // is safe, because a finger reports a later window only when it will make
    // no more dumps for the earlier ones.
    logic [FINGERS-1:0]      busy_q;
    logic [FINGERS-1:0][7:0] oldest_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            busy_q   <= '0;
            oldest_q <= '0;
        end else begin
            busy_q   <= finger_busy;
            oldest_q <= oldest_window;
        end
    end

    // ========================================================================
    // Dump arbiter
    // ========================================================================

    logic [DUMPS-1:0]  grant_q;
    logic [DUMPS-1:0]  round_mask_q;
    logic [DUMPS-1:0]  eligible;
    logic [DUMPS-1:0]  eligible_above;
    logic [DUMPS-1:0]  grant;

    logic [DUMPS-1:0]  estimate_ready;
    logic [DUMPS-1:0]  abandoned;
    logic [DUMPS-1:0]  dump_cut;
    logic [DUMPS-1:0]  refused_q;
    logic [1:0][FINGERS-1:0] cut_q;

    // A dump of pass 0 can come up to about 100 cycles before the estimate
    // of its window is latched, so it waits for it. A dump whose finger has
    // moved past its window without that estimate, or has been cut from its
    // window, is taken and dropped.
    always_comb begin
        for (int k = 0; k < DUMPS; k++) begin
            logic       parity;
            logic [7:0] past;
            parity            = dump_window[k][0];
            past              = oldest_q[k/4] - dump_window[k];
            estimate_ready[k] = est_tag_valid[k/4][parity] && ((parity ? est_tag_window[k/4][15:8] : est_tag_window[k/4][7:0]) == dump_window[k]);
            abandoned[k]      = !busy_q[k/4] || (!past[7] && (past != 8'd0));
            dump_cut[k]       = cut_q[parity][k/4];
        end
    end

    // Bit k of the result is set where a bit below k is set in the word
    function automatic logic [DUMPS-1:0] set_below(input logic [DUMPS-1:0] word);
        logic [DUMPS-1:0] spread;
        spread = word << 1;
        for (int distance = 1; distance < DUMPS; distance = 2 * distance) begin
            spread = spread | (spread << distance);
        end
        set_below = spread;
    endfunction

    logic [DUMPS-1:0]  base_dump;
    logic [DUMPS-1:0]  eligible_base;
    logic [DUMPS-1:0]  below_base;
    logic [DUMPS-1:0]  below_above;
    logic [DUMPS-1:0]  below_all;
    logic [DUMPS-1:0]  round_mask;

    always_comb begin
        for (int k = 0; k < DUMPS; k++) begin
            base_dump[k] = dump_window[k] == base_index;
        end
    end

    assign eligible       = dump_valid & ~grant_q & (estimate_ready | abandoned);
    assign eligible_base  = eligible & base_dump;
    assign eligible_above = eligible & round_mask_q;
    assign below_base     = set_below(eligible_base);
    assign below_above    = set_below(eligible_above);
    assign below_all      = set_below(eligible);

    // Dumps of the base window go first, since its close waits for them and
    // the output stall allowance counts from the last finger's pass
    // boundary. Otherwise the lowest eligible dump above the last grant, else
    // the lowest of all. The next mask holds the dumps above the one granted.
    always_comb begin
        if (|eligible_base) begin
            grant      = eligible_base & ~below_base;
            round_mask = below_base;
        end else if (|eligible_above) begin
            grant      = eligible_above & ~below_above;
            round_mask = below_above;
        end else begin
            grant      = eligible & ~below_all;
            round_mask = below_all;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            grant_q      <= '0;
            refused_q    <= '0;
            round_mask_q <= '0;
        end else begin
            grant_q   <= grant;
            refused_q <= grant & (~estimate_ready | dump_cut);
            if (|grant) begin
                round_mask_q <= round_mask;
            end
        end
    end

    assign dump_ack = grant_q;

    // ========================================================================
    // Taken dump and acceptance
    // ========================================================================

    logic              take_valid;
    logic [7:0]        take_window;
    logic [6:0]        take_p;
    logic [14:0]       take_i;
    logic [14:0]       take_q;
    logic [3:0]        take_lane;
    logic [FINGERS-1:0] take_finger;
    logic [7:0]        take_est_i;
    logic [7:0]        take_est_q;
    logic              take_accept;

    always_comb begin
        take_window = '0;
        take_p      = '0;
        take_i      = '0;
        take_q      = '0;
        take_lane   = '0;
        take_finger = '0;
        for (int k = 0; k < DUMPS; k++) begin
            take_window     = take_window | (dump_window[k] & {8{grant_q[k]}});
            take_p          = take_p | (dump_p[k] & {7{grant_q[k]}});
            take_i          = take_i | (dump_i[k] & {15{grant_q[k]}});
            take_q          = take_q | (dump_q[k] & {15{grant_q[k]}});
            take_lane[k%4]  = take_lane[k%4] | grant_q[k];
            take_finger[k/4] = take_finger[k/4] | grant_q[k];
        end
    end

    assign take_valid = |grant_q;

    // Estimate of the dump's own window parity
    always_comb begin
        take_est_i = '0;
        take_est_q = '0;
        for (int f = 0; f < FINGERS; f++) begin
            if (take_window[0]) begin
                take_est_i = take_est_i | (est1_i[f] & {8{take_finger[f]}});
                take_est_q = take_est_q | (est1_q[f] & {8{take_finger[f]}});
            end else begin
                take_est_i = take_est_i | (est0_i[f] & {8{take_finger[f]}});
                take_est_q = take_est_q | (est0_q[f] & {8{take_finger[f]}});
            end
        end
    end

    assign take_accept = !(|refused_q)
                      && ((accept_base && (take_window == base_index))
                       || (accept_next && (take_window == next_index)));

    // ========================================================================
    // Readout fetch
    // ========================================================================

    logic [9:0]        fetch_index;
    logic [9:0]        issue_index;
    logic              fetch_arriving_q;
    logic [1:0]        fetch_lane_q;
    logic [3:0][3:0]   queue_entry;
    logic [1:0]        queue_head;
    logic [1:0]        queue_tail;
    logic [2:0]        queue_count;
    logic              drain_active;
    logic [3:0]        arriving_entry;
    logic [3:0]        head_entry;
    logic              head_emit;
    logic              credit_ok;
    logic              readout_enter;
    logic              update_enter;
    logic              drain_reset;

    assign drain_active = base_valid && (slot_state[base_parity] == CLOSED);

    assign slot_req = drain_active
                   && !fetch_index[9]
                   && ((queue_count + {2'b00, fetch_arriving_q}) < 3'(QUEUE_LIMIT));
    assign slot_row = fetch_index[6:0];

    always_comb begin
        case (fetch_lane_q)
            2'd0:    arriving_entry = slot_data[3:0];
            2'd1:    arriving_entry = slot_data[7:4];
            2'd2:    arriving_entry = slot_data[11:8];
            default: arriving_entry = slot_data[15:12];
        endcase
    end
    assign head_entry     = queue_entry[queue_head];
    assign head_emit      = (head_entry[2:0] != 3'd0) && (head_entry[2:0] != 3'd7);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fetch_index      <= '0;
            issue_index      <= '0;
            fetch_arriving_q <= 1'b0;
            fetch_lane_q     <= '0;
            queue_entry      <= '0;
            queue_head       <= '0;
            queue_tail       <= '0;
            queue_count      <= '0;
        end else if (drain_reset) begin
            fetch_index      <= '0;
            issue_index      <= '0;
            fetch_arriving_q <= 1'b0;
            queue_head       <= '0;
            queue_tail       <= '0;
            queue_count      <= '0;
        end else begin
            fetch_arriving_q <= slot_req && slot_grant;
            if (slot_req && slot_grant) begin
                fetch_index  <= fetch_index + 10'd1;
                fetch_lane_q <= fetch_index[8:7];
            end

            if (fetch_arriving_q) begin
                queue_entry[queue_tail] <= arriving_entry;
                queue_tail              <= queue_tail + 2'd1;
            end

            if (readout_enter) begin
                queue_head  <= queue_head + 2'd1;
                issue_index <= issue_index + 10'd1;
            end

            queue_count <= queue_count + {2'b00, fetch_arriving_q} - {2'b00, readout_enter};
        end
    end

    // ========================================================================
    // Pipeline entry
    // ========================================================================

    // Updates never wait, so the readout takes only the cycles they leave.
    logic              a_valid;
    logic              a_readout;
    logic              a_emit;
    logic [1:0]        a_lane;
    logic [7:0]        a_address;
    logic [3:0]        a_entry;
    logic [14:0]       b_si;
    logic [14:0]       b_sq;
    logic [7:0]        b_ei;
    logic [7:0]        b_eq;
    logic [1:0]        take_lane_code;

    logic              r_valid;
    logic              r_readout;
    logic              r_emit;
    logic [1:0]        r_lane;
    logic [7:0]        r_address;
    logic [3:0]        r_entry;

    logic              d_valid;
    logic              d_readout;
    logic              d_emit;
    logic [1:0]        d_lane;
    logic [7:0]        d_address;
    logic [3:0]        d_entry;

    logic [2:0]        emit_in_flight;
    logic [2:0]        fifo_count_now;

    assign take_lane_code = {take_lane[3] | take_lane[2], take_lane[3] | take_lane[1]};

    assign update_enter   = take_valid && take_accept;
    assign emit_in_flight = {2'b00, a_valid & a_emit} + {2'b00, r_valid & r_emit} + {2'b00, d_valid & d_emit};
    assign credit_ok      = (fifo_count_now + emit_in_flight) < 3'(FIFO_DEPTH);
    assign readout_enter  = drain_active
                         && !issue_index[9]
                         && (queue_count != 3'd0)
                         && !update_enter
                         && (!head_emit || credit_ok);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sram_rd_en <= '0;
            a_readout  <= 1'b0;
            a_emit     <= 1'b0;
            a_lane     <= '0;
            a_address  <= '0;
            a_entry    <= '0;
            b_si       <= '0;
            b_sq       <= '0;
            b_ei       <= '0;
            b_eq       <= '0;
        end else begin
            a_readout <= !update_enter;
            a_emit    <= !update_enter && head_emit;
            a_entry   <= head_entry;
            if (update_enter) begin
                sram_rd_en <= take_lane;
                a_lane     <= take_lane_code;
                a_address  <= {take_window[0], take_p};
                b_si       <= take_i;
                b_sq       <= take_q;
                b_ei       <= take_est_i;
                b_eq       <= take_est_q;
            end else begin
                sram_rd_en <= readout_enter ? (4'd1 << issue_index[8:7]) : 4'd0;
                a_lane     <= issue_index[8:7];
                a_address  <= {base_parity, issue_index[6:0]};
            end
        end
    end

    assign a_valid = |sram_rd_en;
    assign sram_rd_addr = a_address;

    // ========================================================================
    // Complex weighting
    // ========================================================================

    // The rounding constant 64 is added in the first stage with the products
    // ii and qi, so that the second stage adds two words.
    logic signed [22:0] product_ii;
    logic signed [22:0] product_qq;
    logic signed [22:0] product_qi;
    logic signed [22:0] product_iq;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [23:0] real_sum;
    logic signed [23:0] imag_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [16:0] weighted_i;
    logic signed [16:0] weighted_q;

    assign real_sum = product_ii + product_qq;
    assign imag_sum = product_qi - product_iq;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            product_ii <= '0;
            product_qq <= '0;
            product_qi <= '0;
            product_iq <= '0;
            weighted_i <= '0;
            weighted_q <= '0;
        end else begin
            product_ii <= $signed(b_si) * $signed(b_ei) + 23'sd64;
            product_qq <= $signed(b_sq) * $signed(b_eq);
            product_qi <= $signed(b_sq) * $signed(b_ei) + 23'sd64;
            product_iq <= $signed(b_si) * $signed(b_eq);
            weighted_i <= real_sum[23:7];
            weighted_q <= imag_sum[23:7];
        end
    end

    // ========================================================================
    // Read-modify-write
    // ========================================================================

    // Read data is taken every cycle with nothing in front of the register,
    // because the SRAM's clock-to-output leaves no room for an enable.
    logic [3:0][31:0]  read_data_q;
    logic              d_hit_write;
    logic              d_hit_second;
    logic              d_hit_third;
    logic              w_valid;
    logic [1:0]        w_lane;
    logic [9:0]        w_key;
    logic [31:0]       w_data;
    logic              x_valid;
    logic [9:0]        x_key;
    logic [31:0]       x_data;
    logic [31:0]       y_data;
    logic [9:0]        r_key;
    logic [9:0]        d_key;
    logic              hit_write;
    logic              hit_second;
    logic              hit_third;
    logic [31:0]       current_value;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;
    logic [15:0]       saturated_i;
    logic [15:0]       saturated_q;
    logic [31:0]       write_value;

    logic [8:0]        init_count;

    assign r_key = {r_lane, r_address};
    assign d_key = {d_lane, d_address};

    // The write registers double as the first forwarding stage.
    assign w_key  = {w_lane, sram_wr_addr};
    assign w_data = sram_wr_data;

    // Forwarding distances 1, 2 and 3 as seen from the sum cycle
    assign hit_write  = d_valid && (d_key == r_key);
    assign hit_second = w_valid && (w_key == r_key);
    assign hit_third  = x_valid && (x_key == r_key);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            r_valid      <= 1'b0;
            r_readout    <= 1'b0;
            r_emit       <= 1'b0;
            r_lane       <= '0;
            r_address    <= '0;
            r_entry      <= '0;
            d_valid      <= 1'b0;
            d_readout    <= 1'b0;
            d_emit       <= 1'b0;
            d_lane       <= '0;
            d_address    <= '0;
            d_entry      <= '0;
            d_hit_write  <= 1'b0;
            d_hit_second <= 1'b0;
            d_hit_third  <= 1'b0;
            read_data_q  <= '0;
        end else begin
            r_valid      <= a_valid;
            r_readout    <= a_readout;
            r_emit       <= a_emit;
            r_lane       <= a_lane;
            r_address    <= a_address;
            r_entry      <= a_entry;
            d_valid      <= r_valid;
            d_readout    <= r_readout;
            d_emit       <= r_emit;
            d_lane       <= r_lane;
            d_address    <= r_address;
            d_entry      <= r_entry;
            d_hit_write  <= hit_write;
            d_hit_second <= hit_second && !hit_write;
            d_hit_third  <= hit_third && !hit_second && !hit_write;
            read_data_q  <= sram_rd_data;
        end
    end

    always_comb begin
        if (d_hit_write) begin
            current_value = w_data;
        end else if (d_hit_second) begin
            current_value = x_data;
        end else if (d_hit_third) begin
            current_value = y_data;
        end else begin
            current_value = read_data_q[d_lane];
        end
    end

    assign sum_i = $signed({{2{current_value[31]}}, current_value[31:16]}) + $signed({weighted_i[16], weighted_i});
    assign sum_q = $signed({{2{current_value[15]}}, current_value[15:0]})  + $signed({weighted_q[16], weighted_q});

    always_comb begin
        if (sum_i > 18'sd32767) begin
            saturated_i = 16'h7FFF;
        end else if (sum_i < -18'sd32768) begin
            saturated_i = 16'h8000;
        end else begin
            saturated_i = sum_i[15:0];
        end
        if (sum_q > 18'sd32767) begin
            saturated_q = 16'h7FFF;
        end else if (sum_q < -18'sd32768) begin
            saturated_q = 16'h8000;
        end else begin
            saturated_q = sum_q[15:0];
        end
    end

    // A readout clears its entry, so later updates forward a zero.
    assign write_value = d_readout ? 32'd0 : {saturated_i, saturated_q};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            w_valid      <= 1'b0;
            w_lane       <= '0;
            x_valid      <= 1'b0;
            x_key        <= '0;
            x_data       <= '0;
            y_data       <= '0;
            sram_wr_en   <= '0;
            sram_wr_addr <= '0;
            sram_wr_data <= '0;
            init_count   <= '0;
        end else begin
            w_valid <= d_valid;
            w_lane  <= d_lane;
            x_valid <= w_valid;
            x_key   <= w_key;
            x_data  <= w_data;
            y_data  <= x_data;
            if (!init_count[8]) begin
                sram_wr_en   <= 4'hF;
                sram_wr_addr <= init_count[7:0];
                sram_wr_data <= '0;
                init_count   <= init_count + 9'd1;
            end else begin
                sram_wr_en   <= d_valid ? (4'd1 << d_lane) : 4'd0;
                sram_wr_addr <= d_address;
                sram_wr_data <= write_value;
            end
        end
    end

    // The last sweep write leaves at the edge after init_count reaches 256.
    logic init_settled;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            init_settled <= 1'b0;
        end else begin
            init_settled <= init_count[8];
        end
    end

    assign init_done = init_settled;

    // ========================================================================
    // Symbol FIFO and output
    // ========================================================================

    // The port drives sym_valid and sym_data from registers. The ready from
    // the top selects the next word into them, so a word leaves the FIFO
    // in the cycle of its transfer.
    logic [FIFO_DEPTH-1:0][53:0] fifo_word;
    logic [FIFO_DEPTH-1:0][3:0]  fifo_age;
    logic [1:0]        fifo_head;
    logic [1:0]        fifo_tail;
    logic [2:0]        fifo_count;
    logic              output_load;
    logic              fifo_pop;
    logic              fifo_push;
    logic [53:0]       push_word;
    logic [3:0]        push_age;
    logic              first_pending;

    // Age fields saturate at 15 and keep counting ticks while queued
    function automatic logic [3:0] aged(input logic [3:0] age, input logic tick);
        aged = (tick && (age != 4'd15)) ? age + 4'd1 : age;
    endfunction

    assign output_load    = !sym_valid || sym_ready;
    assign fifo_pop       = output_load && (fifo_count != 3'd0);
    assign fifo_count_now = fifo_count - {2'b00, fifo_pop};

    assign fifo_push = d_valid && d_readout && d_emit;
    assign push_word = {first_pending, base_index, d_lane, d_address[6:0], d_entry[2:0], d_entry[3], current_value};
    assign push_age  = aged(window_age[base_parity][7:4], age_tick);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fifo_word     <= '0;
            fifo_age      <= '0;
            fifo_head     <= '0;
            fifo_tail     <= '0;
            fifo_count    <= '0;
            first_pending <= 1'b1;
            sym_valid     <= 1'b0;
            sym_data      <= '0;
        end else begin
            fifo_count <= fifo_count_now + {2'b00, fifo_push};
            for (int e = 0; e < FIFO_DEPTH; e++) begin
                fifo_age[e] <= aged(fifo_age[e], age_tick);
            end
            if (fifo_push) begin
                fifo_word[fifo_tail] <= push_word;
                fifo_age[fifo_tail]  <= push_age;
                fifo_tail            <= fifo_tail + 2'd1;
            end
            if (drain_reset) begin
                first_pending <= 1'b1;
            end else if (fifo_push) begin
                first_pending <= 1'b0;
            end
            if (output_load) begin
                sym_valid <= (fifo_count != 3'd0);
            end
            if (fifo_pop) begin
                sym_data  <= {aged(fifo_age[fifo_head], age_tick), fifo_word[fifo_head]};
                fifo_head <= fifo_head + 2'd1;
            end
        end
    end

    // ========================================================================
    // Finger reports
    // ========================================================================

    // Flags are taken against the base of the previous cycle, so no event is
    // judged in the cycle after another.
    logic [FINGERS-1:0] past_base_q;
    logic [FINGERS-1:0] past_next_q;
    logic              force_base_q;
    logic              force_next_q;
    logic [FINGERS-1:0] start_pending;
    logic [FINGERS-1:0][7:0] start_held;
    logic [FINGERS-1:0][7:0] oldest_distance;
    logic [FINGERS-1:0][7:0] proc_distance;
    logic [FINGERS-1:0] late_base;
    logic [FINGERS-1:0] late_next;
    logic              cut_base;
    logic              cut_next;
    logic              force_base;
    logic              force_next;

    // A window is cut when a finger starts pass 96 of the window after it.
    // Fingers still in an earlier pass of it then lose their dumps and stop
    // holding it open, while fingers that have finished it deliver their last
    // dumps. Pass 127 counts as finished, because the pass boundary of a later
    // chip-queue slot comes up to three cycles after. A finger that runs no
    // pass, because it has stopped or idles after a loop move, is judged by
    // its pass count, which moves on from its last pass. The close is forced
    // one pass later.
    always_comb begin
        cut_base   = 1'b0;
        cut_next   = 1'b0;
        force_base = 1'b0;
        force_next = 1'b0;
        for (int f = 0; f < FINGERS; f++) begin
            logic ahead;
            logic final_pass;
            logic cut_pass;
            logic force_pass;
            oldest_distance[f] = oldest_q[f] - base_index;
            proc_distance[f]   = proc_window[f] - base_index;
            ahead              = proc_valid[f] && !proc_distance[f][7];
            final_pass         = (proc_index[f] == 7'd127);
            cut_pass           = (proc_index[f] >= 7'd96);
            force_pass         = (proc_index[f] >= 7'd97);
            cut_base           = cut_base || (ahead && ((proc_distance[f] >= 8'd2) || ((proc_distance[f] == 8'd1) && cut_pass)));
            cut_next           = cut_next || (ahead && ((proc_distance[f] >= 8'd3) || ((proc_distance[f] == 8'd2) && cut_pass)));
            force_base         = force_base || (ahead && ((proc_distance[f] >= 8'd2) || ((proc_distance[f] == 8'd1) && force_pass)));
            force_next         = force_next || (ahead && ((proc_distance[f] >= 8'd3) || ((proc_distance[f] == 8'd2) && force_pass)));
            late_base[f]       = proc_distance[f][7] || ((proc_distance[f] == 8'd0) && !final_pass);
            late_next[f]       = proc_distance[f][7] || (proc_distance[f] == 8'd0) || ((proc_distance[f] == 8'd1) && !final_pass);
        end
    end

    // Cut flags are kept by slot parity, so that they still fit the window
    // that a slot holds in the cycle after the base moves on.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            past_base_q  <= '0;
            past_next_q  <= '0;
            force_base_q <= 1'b0;
            force_next_q <= 1'b0;
            cut_q        <= '0;
        end else begin
            force_base_q <= force_base;
            force_next_q <= force_next;
            for (int f = 0; f < FINGERS; f++) begin
                past_base_q[f] <= !busy_q[f] || (!oldest_distance[f][7] && (oldest_distance[f] >= 8'd1));
                past_next_q[f] <= !busy_q[f] || (!oldest_distance[f][7] && (oldest_distance[f] >= 8'd2));
            end
            for (int b = 0; b < 2; b++) begin
                if (b == int'(base_parity)) begin
                    cut_q[b] <= late_base & {FINGERS{cut_base}};
                end else begin
                    cut_q[b] <= late_next & {FINGERS{cut_next}};
                end
            end
        end
    end

    // ========================================================================
    // Window events
    // ========================================================================

    logic [1:0]        pending_parity;
    logic              close_base;
    logic              close_next;
    logic              readout_in_flight;
    logic [FINGERS-1:0] start_pick;
    logic [7:0]        start_value;
    logic [7:0]        start_distance;
    logic [7:0]        start_correction;
    logic [9:0]        start_judged;
    logic              start_one;
    logic              start_ahead;
    logic              start_behind;
    logic              start_unbounded;
    logic              placed_valid;
    logic [7:0]        placed_window;
    logic              newest_valid;
    logic [7:0]        newest_window;
    logic [7:0]        discard_distance;
    logic [7:0]        base_age;

    logic              next_base_valid;
    logic [7:0]        next_base_window;
    logic [1:0][1:0]   next_slot_state;
    logic              next_discard_valid;
    logic [7:0]        next_discard_window;
    logic [1:0]        age_clear;
    logic [1:0]        age_copy;
    logic              base_set;
    logic              event_now;
    logic              retire_drained;
    logic              count_overrun;
    logic              take_start;

    always_comb begin
        pending_parity = '0;
        for (int k = 0; k < DUMPS; k++) begin
            pending_parity[dump_window[k][0]] = pending_parity[dump_window[k][0]] | (dump_valid[k] && !dump_cut[k]);
        end
    end

    // Once every finger has been idle, an open window has no dumps to come,
    // whatever distance a finger's report shows after it starts again.
    assign close_base = (((&(past_base_q | cut_q[base_parity])) || idle_seen) && !pending_parity[base_parity]) || force_base_q;
    assign close_next = (((&(past_next_q | cut_q[~base_parity])) || idle_seen) && !pending_parity[~base_parity]) || force_next_q;

    assign readout_in_flight = (a_valid && a_readout) || (r_valid && r_readout) || (d_valid && d_readout);

    // Lowest pending finger first
    always_comb begin
        logic earlier;
        earlier     = 1'b0;
        start_value = '0;
        for (int f = 0; f < FINGERS; f++) begin
            start_pick[f] = start_pending[f] && !earlier;
            earlier       = earlier || start_pending[f];
            start_value   = start_value | (start_held[f] & {8{start_pick[f]}});
        end
    end

    // Start judgment
    //
    // The base's age A counts the windows since it opened, so a start with
    // the base's timing is A windows on. A finger whose delay differs from
    // that of the base's fingers by less than half the short-PN period
    // (16,384 chips, 128 windows) starts within 128 windows of that, and the
    // one distance with the start's 8-bit offset in that range is exact.
    // From an age of 255 windows on, every start is at least two windows on.
    assign base_age          = window_age[base_parity];
    assign start_distance    = start_value - base_index;
    assign start_correction  = start_distance - base_age;
    assign start_judged      = {2'b00, base_age} + {{2{start_correction[7]}}, start_correction};
    assign start_one         = (start_judged == 10'd1);
    assign start_behind      = start_judged[9] || (start_judged == 10'd0);
    assign start_ahead       = !start_behind && !start_one;
    assign start_unbounded   = age_unknown || (base_age == AGE_LIMIT);

    // The newest discarded window: the one that waits for its slot, or else
    // the one already placed in a slot (the next slot's where both are).
    // Any start at or before it is a later finger's start of a window
    // already discarded.
    assign placed_valid      = base_valid && ((slot_state[0] == DISCARD) || (slot_state[1] == DISCARD));
    assign placed_window     = (slot_state[~base_parity] == DISCARD) ? next_index : base_index;
    assign newest_valid      = discard_valid || placed_valid;
    assign newest_window     = discard_valid ? discard_window : placed_window;
    assign discard_distance  = start_value - newest_window;

    always_comb begin
        next_base_valid     = base_valid;
        next_base_window    = base_window;
        next_slot_state     = slot_state;
        next_discard_valid  = discard_valid;
        next_discard_window = discard_window;
        age_clear           = 2'b00;
        age_copy            = 2'b00;
        base_set            = 1'b0;
        event_now           = 1'b0;
        retire_drained      = 1'b0;
        count_overrun       = 1'b0;
        take_start          = 1'b0;
        drain_reset         = 1'b0;

        if (!event_q && init_done) begin
            if (base_valid
                && (((slot_state[base_parity] == CLOSED) && issue_index[9] && !readout_in_flight)
                    || ((slot_state[base_parity] == DISCARD) && close_base)
                    || ((slot_state[base_parity] == EMPTY) && (slot_state[~base_parity] != EMPTY)))) begin
                // Retire or pass over the base window
                event_now        = 1'b1;
                retire_drained   = (slot_state[base_parity] == CLOSED);
                drain_reset      = 1'b1;
                next_base_window = next_index;
                if (discard_valid && (discard_window == base_index + 8'd2)) begin
                    next_slot_state[base_parity] = DISCARD;
                    next_discard_valid           = 1'b0;
                    age_clear[base_parity]       = 1'b1;
                end else begin
                    next_slot_state[base_parity] = EMPTY;
                end
                // An unopened next window takes the base's age
                if (slot_state[~base_parity] == EMPTY) begin
                    age_copy[~base_parity] = 1'b1;
                end
            end else if (base_valid && (slot_state[base_parity] == OPEN) && close_base) begin
                event_now                    = 1'b1;
                next_slot_state[base_parity] = CLOSED;
            end else if (base_valid && (slot_state[~base_parity] == OPEN) && close_next) begin
                event_now                     = 1'b1;
                next_slot_state[~base_parity] = CLOSED;
            end else if (base_valid && (slot_state == {EMPTY, EMPTY}) && discard_valid) begin
                event_now                          = 1'b1;
                next_base_window                   = discard_window;
                next_slot_state                    = {EMPTY, EMPTY};
                next_slot_state[discard_window[0]] = DISCARD;
                age_clear[discard_window[0]]       = 1'b1;
                next_discard_valid                 = 1'b0;
            end else if (|start_pending) begin
                event_now  = 1'b1;
                take_start = 1'b1;
                if (!base_valid
                    || ((slot_state == {EMPTY, EMPTY}) && (idle_seen || start_unbounded || !start_judged[9]))) begin
                    // With no window held, a start sets the window index
                    next_base_valid                 = 1'b1;
                    next_base_window                = start_value;
                    next_slot_state                 = {EMPTY, EMPTY};
                    next_slot_state[start_value[0]] = OPEN;
                    age_clear[start_value[0]]       = 1'b1;
                    base_set                        = 1'b1;
                end else if (slot_state == {EMPTY, EMPTY}) begin
                    // A late start of a window already retired is ignored
                end else if (start_one && !start_unbounded) begin
                    if (slot_state[~base_parity] == EMPTY) begin
                        next_slot_state[~base_parity] = OPEN;
                        age_clear[~base_parity]       = 1'b1;
                    end
                end else if (start_ahead || start_unbounded) begin
                    // Window w+2 or later while w is still held is discarded
                    // whole, once. A later finger's start of the newest
                    // discarded window, or of one before it, adds nothing,
                    // whether that discard still waits or has been placed.
                    if (!newest_valid || (!discard_distance[7] && (discard_distance != 8'd0))) begin
                        count_overrun       = 1'b1;
                        next_discard_valid  = 1'b1;
                        next_discard_window = start_value;
                    end
                end
            end else if (base_valid && (slot_state == {EMPTY, EMPTY}) && !(|busy_q)) begin
                event_now          = 1'b1;
                next_base_valid    = 1'b0;
                next_discard_valid = 1'b0;
            end
        end

        // Discards made before every finger went idle are dropped, because a
        // finger that starts again can report a window that reads as behind
        // them, and a discarded slot would then wait for it a whole lap.
        if (idle_seen && !(|start_pending)) begin
            next_discard_valid = 1'b0;
            for (int b = 0; b < 2; b++) begin
                if (next_slot_state[b] == DISCARD) begin
                    next_slot_state[b] = EMPTY;
                end
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            base_valid     <= 1'b0;
            base_window    <= '0;
            slot_state     <= {EMPTY, EMPTY};
            discard_valid  <= 1'b0;
            discard_window <= '0;
            idle_seen      <= 1'b0;
            age_unknown    <= 1'b0;
            window_age     <= '0;
            event_q        <= 1'b0;
            start_pending  <= '0;
            start_held     <= '0;
        end else begin
            base_valid     <= next_base_valid;
            base_window    <= next_base_window;
            slot_state     <= next_slot_state;
            discard_valid  <= next_discard_valid;
            discard_window <= next_discard_window;
            event_q        <= event_now;
            // No finger busy since the last start
            if (take_start) begin
                idle_seen <= 1'b0;
            end else if (!(|busy_q) && !(|start_pending)) begin
                idle_seen <= 1'b1;
            end

            // The held windows' ages say nothing of starts on a restarted count
            if (count_start) begin
                age_unknown <= 1'b1;
            end else if (base_set) begin
                age_unknown <= 1'b0;
            end

            // Windows since each slot's window opened. A discarded slot
            // counts from its placement, since its window started with the
            // newest discard and the slot's own count belongs to an older
            // window.
            for (int b = 0; b < 2; b++) begin
                if (age_clear[b]) begin
                    window_age[b] <= '0;
                end else if (age_copy[b]) begin
                    window_age[b] <= window_age[1 - b];
                end else if (window_tick && (window_age[b] != AGE_LIMIT)) begin
                    window_age[b] <= window_age[b] + 8'd1;
                end
            end

            for (int f = 0; f < FINGERS; f++) begin
                if (start_pulse[f]) begin
                    start_pending[f] <= 1'b1;
                    start_held[f]    <= start_window[f];
                end else if (take_start && start_pick[f]) begin
                    start_pending[f] <= 1'b0;
                end
            end
        end
    end

    assign window_open   = base_valid && ((slot_state[0] == OPEN) || (slot_state[1] == OPEN));
    assign draining      = base_valid && ((slot_state[0] == CLOSED) || (slot_state[1] == CLOSED));
    assign combiner_idle = (!base_valid || (slot_state == {EMPTY, EMPTY}))
                        && (fifo_count == 3'd0)
                        && !sym_valid
                        && !d_valid
                        && !r_valid
                        && !a_valid;

    // ========================================================================
    // Counters
    // ========================================================================

    logic [FINGERS-1:0] drop_now;
    logic [FINGERS-1:0] drop_q;

    assign drop_now = take_valid && !take_accept ? take_finger : '0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            windows_drained <= '0;
            overruns        <= '0;
            dropped_count   <= '0;
            drop_q          <= '0;
        end else begin
            drop_q <= drop_now;
            if (retire_drained) begin
                windows_drained <= windows_drained + 16'd1;
            end
            if (count_overrun) begin
                overruns <= overruns + 16'd1;
            end
            for (int f = 0; f < FINGERS; f++) begin
                if (count_clear[f]) begin
                    dropped_count[f] <= '0;
                end else if (drop_q[f]) begin
                    dropped_count[f] <= dropped_count[f] + 16'd1;
                end
            end
        end
    end

endmodule
