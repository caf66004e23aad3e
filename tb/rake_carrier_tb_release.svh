// ============================================================================
// rake_carrier_tb_release.svh
// Reset release cases of the partition testbench
// ============================================================================

  // ==========================================================================
  // Release constants
  // ==========================================================================

  localparam int release_ready_edge  = 260;
  localparam int release_first_take  = 3;
  localparam int release_slot_wait   = 64;
  localparam int release_case_edges  = 700;
  localparam int release_never       = 1 << 30;
  localparam int release_next        = -(1 << 30);
  localparam int release_in_reset    = -1000;

  localparam logic [11:0] release_f_ctrl   = 12'h000;
  localparam logic [11:0] release_f_timing = 12'h001;
  localparam logic [11:0] release_f_loop   = 12'h002;
  localparam logic [11:0] release_f_state  = 12'h008;
  localparam logic [11:0] release_c_status = 12'h100;
  localparam logic [11:0] release_slot_row = 12'h200;

  // How a case ends
  typedef enum int {
    release_end_idle,
    release_end_open_read,
    release_end_answer
  } release_end_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [23:0] data;
    int          offer;
    int          expect_taken;
    logic [31:0] expected;
    logic [31:0] mask;
    string       what;
  } release_request_t;

  // ==========================================================================
  // Run state
  // ==========================================================================

  real              release_period;
  int               release_shift;
  bit               release_active = 1'b0;
  release_request_t release_requests [$];
  release_request_t release_reads    [$];
  int               release_read_taken [$];
  int               release_sample_edges [$];
  int               release_flush_edges  [$];
  int               release_checks;

  // Outputs are low for as long as rst_core_n is asserted, once it has acted
  always @(negedge clk_core) begin
    if (release_active && rst_core_n === 1'b0 && (cfg_ready !== 1'b0 || sts_valid !== 1'b0 || sym_valid !== 1'b0))
      fail($sformatf("outputs not low in reset: cfg_ready %b sts_valid %b sym_valid %b", cfg_ready, sts_valid, sym_valid));
  end

  function automatic void release_pass(string message);
    release_checks++;
    note($sformatf("check ok: %s", message));
  endfunction

  function automatic bit release_is_slot(logic [11:0] addr);
    return addr[11:7] == 5'b0010_0;
  endfunction

  // ==========================================================================
  // Expected edges
  // ==========================================================================

  // Edges below are counted with test_mode low and move two edges earlier
  // with it high.
  function automatic int release_ready_rise();
    return release_ready_edge - release_shift;
  endfunction

  function automatic int release_expected_take(int offer);
    int first;
    first = release_ready_rise() + 1;
    if (offer <= first) return first;
    return ((offer - first) % 2 == 0) ? offer : offer + 1;
  endfunction

  function automatic bit release_sample_taken(int offer);
    return offer >= 1 && offer >= release_first_take - release_shift;
  endfunction

  // First window F with the chip count still at 0 (specification 2.5)
  function automatic logic [7:0] release_first_window(logic [14:0] delay);
    logic [14:0] chip;
    chip = 15'd0 - delay;
    return 8'(chip[14:7] + ((chip[6:0] <= 7'd110) ? 8'd1 : 8'd2));
  endfunction

  // ==========================================================================
  // Request lists
  // ==========================================================================

  function automatic void release_queue(bit write, logic [11:0] addr, logic [23:0] data, int offer,
                                        logic [31:0] expected = '0, logic [31:0] mask = '1,
                                        string what = "", int expect_taken = 0);
    release_request_t request;
    request.write        = write;
    request.addr         = addr;
    request.data         = data;
    request.offer        = offer;
    request.expect_taken = expect_taken;
    request.expected     = expected;
    request.mask         = mask;
    request.what         = what;
    release_requests.push_back(request);
  endfunction

  function automatic void release_clear_lists();
    release_requests.delete();
    release_reads.delete();
    release_read_taken.delete();
    release_sample_edges.delete();
    release_flush_edges.delete();
  endfunction

  // ==========================================================================
  // Reset assertion
  // ==========================================================================

  // Asserted a fraction of a period after the current time; every output
  // must fall with it, before any clock edge.
  task automatic release_assert(real fraction, string when);
    #(release_period * fraction);
    rst_core_n = 1'b0;
    #0.05;
    if (cfg_ready !== 1'b0 || sts_valid !== 1'b0 || sym_valid !== 1'b0)
      fail($sformatf("%s: outputs not cleared by the assertion: cfg_ready %b sts_valid %b sym_valid %b",
                     when, cfg_ready, sts_valid, sym_valid));
    else
      release_pass($sformatf("%s: outputs fall with the assertion of rst_core_n", when));
  endtask

  // ==========================================================================
  // One release
  // ==========================================================================

  // Steps falling edge by falling edge. The falling edge before rising edge
  // n drives the inputs for edge n and reads the outputs left by edge n - 1.
  // Edge 0 is the last rising edge with rst_core_n low.
  task automatic release_case(string name, int reset_cycles, release_end_t ending);
    int          n;
    int          percent;
    int          ready_from;
    bit          offered;
    bit          taking;
    int          last_taken;
    int          taken_count;
    int          request_total;
    bit          done;
    release_request_t request;

    percent       = 5 + $urandom_range(90);
    ready_from    = release_ready_rise();
    offered       = 1'b0;
    taking        = 1'b0;
    last_taken    = 0;
    taken_count   = 0;
    request_total = release_requests.size();
    done          = 1'b0;
    note($sformatf("%s: release %0d%% of a period after edge 0", name, percent));

    for (n = -reset_cycles; !done; n++) begin
      @(negedge clk_core);

      // Outputs after edge n - 1
      if (n - 1 >= 1) begin
        if (sym_valid !== 1'b0)
          fail($sformatf("%s: sym_valid %b at edge %0d with no finger producing", name, sym_valid, n - 1));

        if (sts_valid === 1'b1) begin
          if (release_reads.size() == 0) begin
            fail($sformatf("%s: sts_valid at edge %0d with no read open (sts_data 0x%08x)", name, n - 1, sts_data));
          end else begin
            request = release_reads.pop_front();
            if (!release_is_slot(request.addr) && n - 1 != release_read_taken[0] + 2)
              fail($sformatf("%s: read of 0x%03x taken at edge %0d answered at edge %0d, expected %0d",
                             name, request.addr, release_read_taken[0], n - 1, release_read_taken[0] + 2));
            if ((sts_data & request.mask) !== (request.expected & request.mask))
              fail($sformatf("%s: %s: read of 0x%03x returns 0x%08x, expected 0x%08x (mask 0x%08x)",
                             name, request.what, request.addr, sts_data, request.expected, request.mask));
            else if (request.what != "")
              release_pass($sformatf("%s: %s: 0x%08x at edge %0d", name, request.what, sts_data, n - 1));
            if (release_is_slot(request.addr)) ready_from = n - 1 + 5;
            void'(release_read_taken.pop_front());
            if (ending == release_end_answer && release_requests.size() == 0 && release_reads.size() == 0) begin
              release_assert(0.05 + 0.4 * $urandom_range(100) / 100.0, $sformatf("%s, sts_valid high", name));
              done = 1'b1;
            end
          end
        end else if (sts_valid !== 1'b0) begin
          fail($sformatf("%s: sts_valid %b at edge %0d", name, sts_valid, n - 1));
        end

        if (release_reads.size() != 0) begin
          if (!release_is_slot(release_reads[0].addr) && n - 1 >= release_read_taken[0] + 2)
            fail($sformatf("%s: read of 0x%03x taken at edge %0d not answered at edge %0d",
                           name, release_reads[0].addr, release_read_taken[0], release_read_taken[0] + 2));
          if (n - 1 > release_read_taken[0] + 2 + release_slot_wait) begin
            fail($sformatf("%s: read of 0x%03x never answered", name, release_reads[0].addr));
            void'(release_reads.pop_front());
            void'(release_read_taken.pop_front());
            ready_from = n;
          end
        end

        // Without an offer cfg_ready is high in every second cycle
        if (!done && cfg_ready !== ((n - 1 >= ready_from) && ((n - 1 - ready_from) % 2 == 0)))
          fail($sformatf("%s: cfg_ready is %b at edge %0d (next rise due at edge %0d)", name, cfg_ready, n - 1, ready_from));
      end
      if (done) break;

      // Transfer at the previous edge
      if (taking) begin
        request = release_requests.pop_front();
        taken_count++;
        if (request.expect_taken != 0 && n - 1 != request.expect_taken)
          fail($sformatf("%s: %s taken at edge %0d, expected edge %0d", name, request.what == "" ? "request" : request.what,
                         n - 1, request.expect_taken));
        else if (request.expect_taken != 0)
          release_pass($sformatf("%s: request offered at edge %0d taken at edge %0d", name, request.offer, n - 1));
        if (!request.write) begin
          release_reads.push_back(request);
          release_read_taken.push_back(n - 1);
        end
        ready_from = (!request.write && release_is_slot(request.addr)) ? release_never : n - 1 + 7;
        last_taken = n - 1;
        offered    = 1'b0;
        taking     = 1'b0;

        // A request taken here is carried out at edge n + 1, so a reset
        // before that edge drops it, and a read is never answered.
        if (ending == release_end_open_read && release_requests.size() == 0) begin
          release_assert(0.05 + 1.35 * $urandom_range(100) / 100.0, $sformatf("%s, request open", name));
          break;
        end
      end

      if (ending == release_end_idle && taken_count == request_total && release_reads.size() == 0
          && n - 1 > release_ready_rise() && cfg_ready === 1'b1) begin
        release_assert(0.05 + 0.4 * $urandom_range(100) / 100.0, $sformatf("%s, cfg_ready high", name));
        break;
      end

      if (n > release_case_edges) begin
        fail($sformatf("%s: not finished by edge %0d, %0d of %0d requests taken", name, n, taken_count, request_total));
        release_assert(0.1, name);
        break;
      end

      // Samples and flushes; other inputs vary while the reset holds
      smp_valid = 1'b0;
      smp_flush = 1'b0;
      smp_data  = {3'($urandom), 40'({$urandom, $urandom})};
      sym_ready = 1'($urandom);
      if (n < 0) begin
        smp_valid = 1'($urandom);
        smp_flush = 1'($urandom);
      end
      foreach (release_sample_edges[i]) begin
        if (release_sample_edges[i] == n) begin
          smp_valid = 1'b1;
          smp_data  = {3'd0, 40'({$urandom, $urandom})};
        end
      end
      foreach (release_flush_edges[i]) if (release_flush_edges[i] == n) smp_flush = 1'b1;

      // Requests stay offered, unchanged, until they are taken
      if (!offered && release_requests.size() != 0) begin
        request = release_requests[0];
        if ((request.offer == release_next && n > last_taken) || (request.offer != release_next && n >= request.offer)) begin
          release_requests[0].offer = n;
          cfg_valid = 1'b1;
          cfg_write = request.write;
          cfg_addr  = request.addr;
          cfg_data  = request.data;
          offered   = 1'b1;
        end
      end
      if (!offered) begin
        cfg_valid = (n < 0) ? 1'($urandom) : 1'b0;
        cfg_write = 1'($urandom);
        cfg_addr  = 12'($urandom);
        cfg_data  = 24'($urandom);
      end
      taking = offered && n >= 1 && cfg_ready === 1'b1;

      // The release may come after the next falling edge, so it runs apart
      // from the steps.
      @(posedge clk_core);
      if (n == 0) begin
        fork
          begin
            #(release_period * percent / 100.0);
            rst_core_n = 1'b1;
          end
        join_none
      end
    end

    cfg_valid = 1'b0;
    smp_valid = 1'b0;
    smp_flush = 1'b0;
    if (release_reads.size() != 0 && ending == release_end_open_read)
      note($sformatf("%s: read of 0x%03x open at the assertion", name, release_reads[0].addr));
    release_clear_lists();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A write offered at the edge and read back as early as the table allows,
  // then finger 0 enabled. A phase-0 sample at the same edge aligns the chip
  // count only from edge 3 on, and the finger shows its first window only
  // with the chip count aligned.
  task automatic release_write_case(int offer);
    logic [15:0] loop_value;
    logic [14:0] delay;
    bit          aligned;
    logic [31:0] state;
    string       name;

    name       = $sformatf("write and sample at edge %0d", offer);
    loop_value = 16'($urandom) | 16'h0001;
    delay      = 15'($urandom);
    aligned    = release_sample_taken(offer);
    state      = aligned ? {20'd0, release_first_window(delay), 4'b1000} : 32'd0;
    release_sample_edges.push_back(offer);
    release_queue(1'b1, release_f_loop, 24'(loop_value), offer == 0 ? release_in_reset : offer, '0, '1, "write of F_LOOP",
                  release_expected_take(offer));
    release_queue(1'b0, release_f_loop, 24'($urandom), release_next, 32'(loop_value), '1, "F_LOOP read back at T + 8");
    release_queue(1'b1, release_f_timing, 24'(delay), release_next);
    release_queue(1'b1, release_f_ctrl, 24'h000001, release_next);
    release_queue(1'b0, release_f_state, 24'($urandom), release_next, state, 32'h0000_0FF9,
                  aligned ? "first window shown" : "no first window without alignment");
    release_case(name, 2 + $urandom_range(6), release_end_idle);
  endtask

  // A read offered at the edge, and a flush with a phase-0 sample on the
  // next edge that can take one. A flush that is taken holds off the
  // alignment for 130 chips, so the finger then shows no first window.
  task automatic release_read_case(int offer);
    bit          flushed;
    logic [31:0] state;
    int          sample_edge;
    logic [14:0] delay;
    string       name;

    name        = $sformatf("read and flush at edge %0d", offer);
    flushed     = release_sample_taken(offer);
    sample_edge = offer + 1;
    if (sample_edge < release_first_take - release_shift) sample_edge = release_first_take - release_shift;
    delay       = 15'($urandom);
    state       = flushed ? 32'd0 : {20'd0, release_first_window(delay), 4'b1000};
    release_flush_edges.push_back(offer);
    release_sample_edges.push_back(sample_edge);
    release_queue(1'b0, release_c_status, 24'($urandom), offer == 0 ? release_in_reset : offer, 32'h0000_0001, '1, "C_STATUS idle",
                  release_expected_take(offer));
    release_queue(1'b1, release_f_timing, 24'(delay), release_next);
    release_queue(1'b1, release_f_ctrl, 24'h000001, release_next);
    release_queue(1'b0, release_f_state, 24'($urandom), release_next, state, 32'h0000_0FF9,
                  flushed ? "no first window after a flush" : "first window, flush ignored");
    release_queue(1'b0, release_c_status, 24'($urandom), release_next, 32'h0000_0000, 32'h0000_0002, "");
    release_case(name, 2 + $urandom_range(6), offer >= 3 ? release_end_answer : release_end_open_read);
  endtask

  // A slot table write taken just before a reset is dropped, and the table
  // keeps the row it held.
  task automatic release_slot_case();
    logic [6:0]  row;
    logic [15:0] kept;
    logic [15:0] dropped;

    row     = 7'($urandom);
    kept    = 16'($urandom);
    dropped = ~kept;
    release_queue(1'b1, release_slot_row + 12'(row), 24'(kept), 0, '0, '1, "", release_expected_take(0));
    release_queue(1'b0, release_slot_row + 12'(row), 24'($urandom), release_next, 32'(kept), '1, "slot row written");
    release_queue(1'b1, release_slot_row + 12'(row), 24'(dropped), release_next);
    release_case("slot row write cut by a reset", 4, release_end_open_read);

    release_queue(1'b0, release_slot_row + 12'(row), 24'($urandom), 0, 32'(kept), '1, "slot row kept through the reset");
    release_queue(1'b1, release_slot_row + 12'(row), 24'(dropped), release_next);
    release_queue(1'b0, release_slot_row + 12'(row), 24'($urandom), release_next, 32'(dropped), '1, "slot row rewritten");
    release_case("slot row after the reset", 4, release_end_idle);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Both modes in turn, or the one given by +test_mode
  task automatic release_run();
    int unsigned seed;
    int          mode;

    if (!$value$plusargs("period_ns=%f", release_period)) release_period = 6.3578;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("test_mode=%d", mode)) begin
      release_mode(mode != 0);
    end else begin
      release_mode(1'b0);
      release_mode(1'b1);
    end
  endtask

  task automatic release_mode(bit mode);
    int offers [$];

    release_shift  = mode ? 2 : 0;
    release_checks = 0;
    release_clear_lists();

    rst_core_n = 1'b0;
    test_mode  = mode;
    scan_en    = 1'b0;
    scan_in    = '0;
    smp_valid  = 1'b0;
    smp_flush  = 1'b0;
    smp_data   = '0;
    cfg_valid  = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_data   = '0;
    sym_ready  = 1'b0;
    note($sformatf("release cases with test_mode %0d", test_mode));

    // A netlist starts from random state, so outputs are judged only after
    // a rising edge has passed in reset.
    repeat (2) @(posedge clk_core);
    release_active = 1'b1;

    // Edges of the release table and the edges either side. At edge 0 the
    // request is held from the assertion on.
    offers = '{0, 1, 2, 3, 4, 258, 259, 260, 261, 262, 263};
    foreach (offers[i]) begin
      if (offers[i] == 0 || offers[i] - release_shift >= 1) begin
        release_write_case(offers[i] == 0 ? 0 : offers[i] - release_shift);
        release_read_case(offers[i] == 0 ? 0 : offers[i] - release_shift);
      end
    end
    release_slot_case();

    repeat (4) @(negedge clk_core);
    release_active = 1'b0;
    note($sformatf("release cases with test_mode %0d done, %0d checks passed", test_mode, release_checks));
  endtask
