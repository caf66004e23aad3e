// ============================================================================
// rake_longcode.sv
// Long-code generator and symbol descrambler of one carrier
// ============================================================================

module rake_longcode (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        sample_valid,
  input  logic [2:0]  sample_phase,
  input  logic        sample_flush,
  input  logic        reg_write,
  input  logic [3:0]  reg_offset,
  input  logic [31:0] reg_data,
  output logic [31:0] reg_read_data,
  input  logic        part_valid,
  input  logic [57:0] part_data,
  output logic        part_ready,
  output logic        symbol_valid,
  output logic [37:0] symbol_data,
  input  logic        symbol_take
);

  // Long-code polynomial below x^42, from the NIST report on the cdma2000
  // reverse link (section 3.2)
  localparam logic [41:0] POLYNOMIAL = 42'h00A8E6F04EF;

  function automatic logic [41:0] step(input logic [41:0] state);
    return {state[40:0], 1'b0} ^ (state[41] ? POLYNOMIAL : 42'd0);
  endfunction

  // Negation folds into the rounding adder: -x + 4 = ~x + 5
  function automatic logic [12:0] round_part(input logic [15:0] value, input logic negate);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = ({value[15], value} ^ {17{negate}}) + {14'd0, 2'b10, negate};
    return (!sum[16] && sum[15]) ? 13'h0FFF : sum[15:3];
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [41:0] mask;
  logic [41:0] load_state;
  logic [14:0] reference_delay;
  logic [7:0]  load_window;
  logic        armed;
  logic        running;
  logic [15:0] windows_sent;
  logic [7:0]  windows_missing;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mask            <= '0;
      load_state      <= '0;
      reference_delay <= '0;
      load_window     <= '0;
    end else if (reg_write) begin
      case (reg_offset)
        4'h0: mask[31:0]        <= reg_data;
        4'h1: mask[41:32]       <= reg_data[9:0];
        4'h2: load_state[31:0]  <= reg_data;
        4'h3: load_state[41:32] <= reg_data[9:0];
        4'h4: begin
          reference_delay <= reg_data[14:0];
          load_window     <= reg_data[22:15];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (reg_offset)
      4'h0:    reg_read_data = mask[31:0];
      4'h1:    reg_read_data = {22'd0, mask[41:32]};
      4'h2:    reg_read_data = load_state[31:0];
      4'h3:    reg_read_data = {22'd0, load_state[41:32]};
      4'h4:    reg_read_data = {armed, 8'd0, load_window, reference_delay};
      4'h5:    reg_read_data = {windows_sent, windows_missing, 7'd0, running};
      default: reg_read_data = '0;
    endcase
  end

  // ==========================================================================
  // Carrier chip count
  // ==========================================================================

  logic        aligned;
  logic [14:0] chip;
  logic        chip_strobe;
  logic [14:0] settle;
  logic        chip_start;

  // Restarts with the partition's own count, 130 chips after a flush
  assign chip_start = sample_valid && (sample_phase == 3'd0) && (aligned || (settle == 15'd0));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aligned     <= 1'b0;
      chip        <= '0;
      chip_strobe <= 1'b0;
      settle      <= '0;
    end else if (sample_flush) begin
      aligned     <= 1'b0;
      chip_strobe <= 1'b0;
      settle      <= 15'd16640;
    end else begin
      if (settle != 15'd0) begin
        settle <= settle - 15'd1;
      end
      chip_strobe <= chip_start;
      if (chip_start) begin
        aligned <= 1'b1;
        chip    <= aligned ? chip + 15'd1 : 15'd0;
      end
    end
  end

  // ==========================================================================
  // Generator
  // ==========================================================================

  logic [14:0] reference_chip;
  logic        load_now;
  logic        advance_generator;
  logic [41:0] generator;
  logic [41:0] current_state;
  logic        save_now;
  logic [1:0]  save_slot;

  assign reference_chip    = chip - reference_delay;
  assign load_now          = chip_strobe && armed && reference_chip == {load_window, 7'd0};
  assign advance_generator = load_now || (chip_strobe && running);
  assign current_state     = load_now ? load_state : step(generator);
  assign save_now          = advance_generator && reference_chip[6:0] == 7'd0;
  assign save_slot         = reference_chip[8:7];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      generator <= '0;
    end else if (advance_generator) begin
      generator <= current_state;
    end
  end

  // The chip count restarts at a flush, and the generator stops until armed
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else if (sample_flush) begin
      running <= 1'b0;
    end else if (load_now) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (reg_write && reg_offset == 4'h4) begin
      armed <= reg_data[31];
    end else if (load_now) begin
      armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Saved window states
  // ==========================================================================

  logic [3:0][41:0] saved_state;
  logic [3:0][5:0]  saved_tag;
  logic [3:0]       saved_valid;
  logic [3:0]       saved_stale;
  logic             stale_drop;
  logic [31:0]      bits;
  logic [1:0]       bits_slot;
  logic             bits_present;
  logic             filling;
  logic [6:0]       fill_count;
  logic             fill_done;
  logic             fill_lost;

  assign fill_done = filling && fill_count == 7'd127;
  assign fill_lost = filling && save_now && save_slot == bits_slot;

  // States saved before a flush still serve the windows received before it,
  // which reach the head within the stall allowance of the restart. They
  // are dropped at chip 192 of the restarted count, ahead of the first
  // window of the new count (chip 255 at the earliest). At most two saves
  // can come between, so some slot is still marked then.
  assign stale_drop = chip_strobe && chip == 15'd192 && |saved_stale;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saved_stale <= '0;
    end else if (sample_flush) begin
      saved_stale <= '1;
    end else if (stale_drop) begin
      saved_stale <= '0;
    end else if (save_now) begin
      saved_stale[save_slot] <= 1'b0;
    end
  end

  // A save into the slot being stepped out wins, and the rest of that
  // window then goes out without its bits.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saved_state <= '0;
      saved_tag   <= '0;
      saved_valid <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (save_now && save_slot == 2'(slot)) begin
          saved_state[slot] <= current_state;
          saved_tag[slot]   <= reference_chip[14:9];
          saved_valid[slot] <= 1'b1;
        end else if (filling && bits_slot == 2'(slot)) begin
          saved_state[slot] <= step(saved_state[slot]);
          if (fill_done) begin
            saved_valid[slot] <= 1'b0;
          end
        end else if (stale_drop && saved_stale[slot]) begin
          saved_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Symbol intake
  // ==========================================================================

  logic        age_tick;
  logic [3:0]  port_ticks;
  logic        landed_valid;
  logic [57:0] landed;
  logic [3:0]  landed_ticks;
  logic        held_valid;
  logic [57:0] held;
  logic [3:0]  held_ticks;
  logic        head_valid;
  logic [57:0] head;
  logic [3:0]  head_ticks;
  logic        window_match;
  logic        bit_waiting;
  logic        bits_ready;
  logic        advance;
  logic        arrival;
  logic        held_valid_next;

  function automatic logic [3:0] count_tick(input logic [3:0] ticks, input logic tick);
    return (tick && ticks != 4'd15) ? ticks + 4'd1 : ticks;
  endfunction

  assign age_tick    = chip_strobe && chip[10:0] == 11'd0;
  assign arrival     = part_valid && part_ready;
  assign head_valid  = landed_valid || held_valid;
  assign head        = held_valid ? held : landed;
  assign head_ticks  = held_valid ? held_ticks : landed_ticks;
  assign bits_ready  = window_match && !bit_waiting;
  assign advance     = head_valid && bits_ready && (!symbol_valid || symbol_take);

  always_comb begin
    if (held_valid) begin
      held_valid_next = !advance || landed_valid;
    end else begin
      held_valid_next = landed_valid && !advance;
    end
  end

  // A word's age field stops at the partition's output register, so the
  // ticks that pass while it waits at the port and in the stage are counted
  // here. They are added to the field only at the head, to keep the
  // partition's port register to landed path free of logic.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_ticks <= '0;
    end else if (arrival) begin
      port_ticks <= '0;
    end else if (part_valid) begin
      port_ticks <= count_tick(port_ticks, age_tick);
    end
  end

  // The ready to the partition is a register, so a word may land while the
  // head is stalled. The held register takes it, and ready stays low while
  // that register is full.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      landed_valid <= 1'b0;
      landed       <= '0;
      landed_ticks <= '0;
      held_valid   <= 1'b0;
      held         <= '0;
      held_ticks   <= '0;
      part_ready   <= 1'b0;
    end else begin
      if (!held_valid || advance) begin
        landed_valid <= arrival;
        held         <= landed;
        held_ticks   <= count_tick(landed_ticks, age_tick);
      end else begin
        held_ticks   <= count_tick(held_ticks, age_tick);
      end
      if (arrival) begin
        landed       <= part_data;
        landed_ticks <= count_tick(port_ticks, age_tick);
      end else begin
        landed_ticks <= count_tick(landed_ticks, age_tick);
      end
      held_valid <= held_valid_next;
      part_ready <= !held_valid_next;
    end
  end

  // ==========================================================================
  // Window bits
  // ==========================================================================

  logic       head_first;
  logic [7:0] head_window;
  logic [1:0] head_slot;
  logic [4:0] head_age;
  logic       head_old;
  logic       window_active;
  logic       first_taken;
  logic       window_start;
  logic       saved_hit;

  assign head_first  = head[53];
  assign head_window = head[52:45];
  assign head_slot   = head_window[1:0];
  assign head_age    = {1'b0, head[57:54]} + {1'b0, head_ticks};

  // Eight ticks are at least 112 windows, so a state with the window's
  // index is then either overwritten or saved a lap later.
  assign head_old = head_age >= 5'd8;

  // Only a first word starts a window. A later word continues the window
  // being sent, and starts one without bits only after a reset.
  assign window_match = window_active && (!head_first || first_taken);

  // A start waits out the chip strobe, the only cycle with saves, and its
  // lookup then sees a slot's new contents.
  assign window_start = head_valid && !filling && !window_match && !chip_strobe;
  assign saved_hit    = head_first && !head_old && saved_valid[head_slot] && saved_tag[head_slot] == head_window[7:2];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_active <= 1'b0;
      first_taken   <= 1'b0;
    end else if (window_start) begin
      window_active <= 1'b1;
      first_taken   <= 1'b1;
    end else if (advance) begin
      first_taken   <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bits            <= '0;
      bits_slot       <= '0;
      bits_present    <= 1'b0;
      filling         <= 1'b0;
      fill_count      <= '0;
      windows_sent    <= '0;
      windows_missing <= '0;
    end else if (window_start) begin
      bits_slot    <= head_slot;
      bits_present <= saved_hit;
      filling      <= saved_hit;
      fill_count   <= '0;
      windows_sent <= windows_sent + 16'd1;
      if (!saved_hit) begin
        windows_missing <= windows_missing + 8'd1;
      end
    end else if (fill_lost) begin
      bits_present    <= 1'b0;
      filling         <= 1'b0;
      windows_missing <= windows_missing + 8'd1;
    end else if (filling) begin
      // Slots are at least four chips long, so every fourth chip's bit is kept
      if (fill_count[1:0] == 2'd0) begin
        bits[fill_count[6:2]] <= ^(saved_state[bits_slot] & mask);
      end
      fill_count <= fill_count + 7'd1;
      if (fill_done) begin
        filling <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Descrambling and rounding
  // ==========================================================================

  logic [6:0] low_chips;
  logic [6:0] chip_index;
  logic       negate;

  assign low_chips  = 7'((8'd2 << head[35:33]) - 8'd1);
  assign chip_index = head[42:36] & ~low_chips;
  assign negate     = head[32] && bits_present && bits[chip_index[6:2]];

  // The bits are stepped out in chip order while the window is sent. The
  // readout runs in slot order and a slot needs no later chip than its own,
  // so a flagged symbol waits for its bit at most a few cycles.
  assign bit_waiting = filling && head[32] && chip_index >= fill_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbol_valid <= 1'b0;
      symbol_data  <= '0;
    end else if (advance) begin
      symbol_valid <= 1'b1;
      symbol_data  <= {head[44:36], head[47:45], round_part(head[31:16], negate), round_part(head[15:0], negate)};
    end else if (symbol_take) begin
      symbol_valid <= 1'b0;
    end
  end

endmodule
