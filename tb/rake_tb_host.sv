// ============================================================================
// rake_tb_host.sv
// Host-link packet driver and response monitor
// ============================================================================

`timescale 1ns/1ps

module rake_tb_host (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        rst_core_n,
  output logic [15:0] host_in_data,
  output logic        host_in_valid,
  input  logic        host_in_ready,
  input  logic [31:0] host_out_data,
  input  logic        host_out_valid,
  output logic        host_out_ready
);

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    logic [15:0] words [3];
    int          length;
    bit          is_read;
    int          id;
  } packet_t;

  packet_t     queue [$];
  packet_t     current;
  int          sent_words;
  bit          busy;

  // per packet: chip tick of the last word, cut by a reset, read result
  longint      done_tick [int];
  realtime     done_time [int];
  bit          cut       [int];
  bit          answered  [int];
  logic [31:0] answer    [int];
  int          reads_open [$];
  int          next_id;

  int          errors;
  int          out_ready_percent;
  longint      tick_now;
  bit          host_reset_seen;
  bit          core_reset_seen;
  int          start_edges;

  // sampled at the previous falling edge
  bit          in_offer;
  bit          out_offer;
  logic [31:0] out_word;
  bit          out_held;
  logic [31:0] out_held_word;
  bit          out_reset_seen;

  initial begin
    host_in_data      = '0;
    host_in_valid     = 1'b0;
    host_out_ready    = 1'b1;
    busy              = 1'b0;
    next_id           = 0;
    errors            = 0;
    out_ready_percent = 100;
    tick_now          = 0;
    in_offer          = 1'b0;
    out_offer         = 1'b0;
    out_held          = 1'b0;
    out_reset_seen    = 1'b0;
    host_reset_seen   = 1'b0;
    core_reset_seen   = 1'b0;
    start_edges       = 0;
  end

  function automatic void fail(string message);
    errors++;
    $error("host link: %s", message);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset of either side drops every read that has not been answered.
  function automatic void drop_reads(string reason);
    foreach (reads_open[i]) begin
      cut[reads_open[i]] = 1'b1;
      $display("[%0t] host link: read %0d dropped by %s", $time, reads_open[i], reason);
    end
    reads_open.delete();
  endfunction

  always @(negedge rst_host_n) begin
    host_reset_seen = 1'b1;
    out_reset_seen  = 1'b1;
    drop_reads("rst_host_n");
  end

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    out_reset_seen  = 1'b1;
    drop_reads("rst_core_n");
  end

  // ==========================================================================
  // Word driver and response monitor
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // away from the rising edge that makes the transfer.
  always @(negedge clk_host) begin
    bit taken;
    bit answer_taken;

    // word offered at the last falling edge
    taken = in_offer && rst_host_n && !host_reset_seen;
    if (taken) begin
      sent_words++;
      if (sent_words == 1 && current.is_read) begin
        // a read taken while the core is in reset is never carried out
        if (rst_core_n) reads_open.push_back(current.id);
        else cut[current.id] = 1'b1;
      end
      if (sent_words == current.length) begin
        done_tick[current.id] = tick_now;
        done_time[current.id] = $realtime;
        busy                  = 1'b0;
      end
    end

    // a host reset cuts the packet being sent
    if (!rst_host_n || host_reset_seen) begin
      if (busy && sent_words > 0) begin
        cut[current.id] = 1'b1;
        busy            = 1'b0;
        $display("[%0t] host link: packet %0d cut after %0d words by rst_host_n", $time, current.id, sent_words);
      end
      host_reset_seen = rst_host_n ? 1'b0 : 1'b1;
    end

    // next word
    if (!busy && queue.size() > 0) begin
      current    = queue.pop_front();
      sent_words = 0;
      busy       = 1'b1;
    end
    if (busy) begin
      host_in_data  = current.words[sent_words];
      host_in_valid = 1'b1;
    end else begin
      host_in_valid = 1'b0;
    end
    in_offer = host_in_valid && host_in_ready;

    // a response not taken stays offered, unchanged
    if (out_held && !out_reset_seen && rst_host_n && rst_core_n
        && (host_out_valid !== 1'b1 || host_out_data !== out_held_word))
      fail($sformatf("response 0x%08x withdrawn or changed before it was taken", out_held_word));

    // response offered at the last falling edge
    answer_taken = out_offer && rst_host_n && rst_core_n && !core_reset_seen;
    if (answer_taken) begin
      if (reads_open.size() == 0) begin
        fail($sformatf("response 0x%08x with no read outstanding", out_word));
      end else begin
        int id;
        id           = reads_open.pop_front();
        answer[id]   = out_word;
        answered[id] = 1'b1;
      end
    end
    core_reset_seen = 1'b0;

    // No response while either side is in reset. The first reset is
    // judged from the fourth edge on, since a netlist that starts from
    // random state needs its reset synchronizers clocked before it acts.
    if (start_edges < 4) start_edges++;
    if ((!rst_host_n || !rst_core_n) && host_out_valid === 1'b1 && start_edges >= 4)
      fail("host_out_valid high during reset");

    host_out_ready = ($urandom_range(99) < out_ready_percent);
    out_offer      = host_out_valid === 1'b1 && host_out_ready;
    out_word       = host_out_data;
    out_held       = host_out_valid === 1'b1 && !host_out_ready;
    out_held_word  = host_out_data;
    out_reset_seen = 1'b0;
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [15:0] header(bit read, int target, int address);
    return {read, 3'(target), 12'(address)};
  endfunction

  // Posted write: queued and sent in order, returns the packet number
  function automatic int write(int target, int address, logic [31:0] data);
    packet_t packet;
    packet.words[0] = header(1'b0, target, address);
    packet.words[1] = data[15:0];
    packet.words[2] = data[31:16];
    packet.length   = 3;
    packet.is_read  = 1'b0;
    packet.id       = next_id++;
    cut[packet.id]  = 1'b0;
    queue.push_back(packet);
    return packet.id;
  endfunction

  function automatic int post_read(int target, int address);
    packet_t packet;
    packet.words[0]     = header(1'b1, target, address);
    packet.length       = 1;
    packet.is_read      = 1'b1;
    packet.id           = next_id++;
    cut[packet.id]      = 1'b0;
    answered[packet.id] = 1'b0;
    queue.push_back(packet);
    return packet.id;
  endfunction

  function automatic bit sent(int id);
    return done_tick.exists(id) || cut[id];
  endfunction

  task automatic wait_sent(int id);
    while (!sent(id)) @(negedge clk_host);
  endtask

  task automatic wait_idle();
    while (busy || queue.size() > 0) @(negedge clk_host);
  endtask

  // Blocking read; ok is 0 when a reset dropped it or it timed out
  task automatic read(input int target, input int address, output logic [31:0] data, output bit ok);
    int id;
    int waited;
    id     = post_read(target, address);
    waited = 0;
    while (!answered[id] && !cut[id] && waited < 4000) begin
      @(negedge clk_host);
      waited++;
    end
    ok   = answered[id];
    data = ok ? answer[id] : 'x;
    if (!ok && !cut[id]) fail($sformatf("no response to read of target %0d address 0x%03x", target, address));
  endtask

endmodule
