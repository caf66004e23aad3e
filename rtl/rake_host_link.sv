// ============================================================================
// rake_host_link.sv
// Host packet collection and crossings to and from clk_core
// ============================================================================

module rake_host_link (
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        link_host_rst_n,
  input  logic [15:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        link_core_rst_n,
  input  logic        core_up,
  output logic        host_open,
  output logic        packet_valid,
  output logic [47:0] packet_data,
  input  logic        packet_take,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  output logic        response_full
);

  logic        link_up;
  logic        core_up_host;
  logic        host_down_seen;
  logic        core_open;
  logic        core_open_host;
  logic [1:0]  word_index;
  logic [14:0] header;
  logic [15:0] data_low;
  logic        word_taken;
  logic        header_read;
  logic        packet_end;
  logic        packet_push;
  logic [47:0] packet_entry;
  logic        packet_fifo_full;
  logic        response_ready;
  logic [31:0] response_word;
  logic        output_load;

  // ==========================================================================
  // Packet collection
  // ==========================================================================

  assign word_taken   = host_in_valid && host_in_ready;
  assign header_read  = word_index == 2'd0 && host_in_data[15];
  assign packet_end   = header_read || word_index == 2'd2;
  assign packet_push  = word_taken && packet_end;
  assign packet_entry = word_index == 2'd0 ? {host_in_data, 32'd0} : {1'b0, header, host_in_data, data_low};

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      word_index <= 2'd0;
    end else if (word_taken) begin
      if (packet_end) begin
        word_index <= 2'd0;
      end else begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // Bit 15 of a write header is always 0 and is not kept
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      header   <= '0;
      data_low <= '0;
    end else if (word_taken) begin
      if (word_index == 2'd0) begin
        header <= host_in_data[14:0];
      end
      if (word_index == 2'd1) begin
        data_low <= host_in_data;
      end
    end
  end

  // ==========================================================================
  // Ready after reset
  // ==========================================================================

  rake_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     (core_up),
    .q     (core_up_host)
  );

  // link_up falls with the assertion of rst_core_n and takes ready down at the
  // next clk_host edge. A two-stage synchronizer would miss the three-cycle
  // limit.
  always_ff @(posedge clk_host or negedge link_host_rst_n) begin
    if (!link_host_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  // Ready drops for one cycle after every push, which lets the full flag
  // catch up before the next packet can end.
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_in_ready <= 1'b0;
    end else begin
      host_in_ready <= link_up && core_up_host && !packet_fifo_full && !packet_push;
    end
  end

  // ==========================================================================
  // Link state across the crossing
  // ==========================================================================

  // The core ends of both FIFOs and the bridge share the core reset. A
  // host-side reset reaches them as link_up through a synchronizer and
  // closes them at a clk_core edge, so the bridge never sees a FIFO output
  // change between edges.
  rake_sync #(
    .WIDTH (1)
  ) u_host_open_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_up),
    .q     (host_open)
  );

  // The host ends open only once the core ends have been seen closed and
  // open again since the last link reset. A short host-side reset can end
  // before the core side has noticed it.
  always_ff @(posedge clk_core or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      host_down_seen <= 1'b0;
      core_open      <= 1'b0;
    end else begin
      host_down_seen <= host_down_seen || !host_open;
      core_open      <= host_open && host_down_seen;
    end
  end

  rake_sync #(
    .WIDTH (1)
  ) u_core_open_sync (
    .clk   (clk_host),
    .rst_n (link_host_rst_n),
    .d     (core_open),
    .q     (core_open_host)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  rake_async_fifo #(
    .WIDTH  (48),
    .DEPTH  (4),
    .STAGES (3)
  ) u_packet_fifo (
    .wr_clk   (clk_host),
    .wr_rst_n (link_host_rst_n),
    .wr_open  (core_open_host),
    .wr_valid (packet_push),
    .wr_data  (packet_entry),
    .wr_full  (packet_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_open  (host_open),
    .rd_ready (packet_take),
    .rd_valid (packet_valid),
    .rd_data  (packet_data)
  );

  rake_async_fifo #(
    .WIDTH  (32),
    .DEPTH  (4),
    .STAGES (3)
  ) u_response_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_open  (host_open),
    .wr_valid (response_valid),
    .wr_data  (response_data),
    .wr_full  (response_full),
    .rd_clk   (clk_host),
    .rd_rst_n (link_host_rst_n),
    .rd_open  (core_open_host),
    .rd_ready (output_load),
    .rd_valid (response_ready),
    .rd_data  (response_word)
  );

  // ==========================================================================
  // Response output register
  // ==========================================================================

  assign output_load = !host_out_valid || host_out_ready;

  always_ff @(posedge clk_host or negedge link_host_rst_n) begin
    if (!link_host_rst_n) begin
      host_out_valid <= 1'b0;
      host_out_data  <= '0;
    end else if (output_load) begin
      host_out_valid <= response_ready;
      if (response_ready) begin
        host_out_data <= response_word;
      end
    end
  end

endmodule
