// ============================================================================
// rake_bridge.sv
// Packet execution, partition requests and top registers
// ============================================================================

module rake_bridge (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              link_open,
  input  logic              packet_valid,
  input  logic [47:0]       packet_data,
  output logic              packet_take,
  output logic              response_valid,
  output logic [31:0]       response_data,
  input  logic              response_full,
  output logic              core_up,
  output logic [3:0]        cfg_valid,
  input  logic [3:0]        cfg_ready,
  output logic              cfg_write,
  output logic [11:0]       cfg_addr,
  output logic [31:0]       cfg_data,
  input  logic [3:0]        sts_valid,
  input  logic [3:0][31:0]  sts_data,
  input  logic              samples_lost,
  output logic [3:0]        longcode_write,
  input  logic [3:0][31:0]  longcode_read_data
);

  localparam logic [31:0] ID = 32'h52414B45;

  typedef enum logic [1:0] {
    IDLE,
    PARTITION,
    STATUS,
    LOCAL
  } state_t;

  state_t              state;
  logic [2:0]          target;
  logic                respond;
  logic [3:0]          sts_valid_port;
  logic [3:0][31:0]    sts_data_port;
  logic                lost;
  logic [3:0]          partition_up;
  logic                packet_read;
  logic                request_accepted;
  logic                top_target;
  logic                carrier_space;
  logic [1:0]          carrier;
  logic [31:0]         local_read_data;

  // ==========================================================================
  // Packet intake
  // ==========================================================================

  // A read is taken only with room in the response FIFO, because the status
  // port has no ready.
  assign packet_read = packet_data[47];
  assign packet_take = state == IDLE && packet_valid && !(packet_read && response_full);

  assign request_accepted = |(cfg_valid & cfg_ready);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state     <= IDLE;
      target    <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (packet_take) begin
            target    <= packet_data[46:44];
            cfg_write <= !packet_read;
            cfg_addr  <= packet_data[43:32];
            cfg_data  <= packet_data[31:0];
            if (packet_data[46]) begin
              state <= LOCAL;
            end else begin
              state     <= PARTITION;
              cfg_valid <= 4'b0001 << packet_data[45:44];
            end
          end
        end
        PARTITION: begin
          if (request_accepted) begin
            cfg_valid <= '0;
            state     <= cfg_write ? IDLE : STATUS;
          end
        end
        STATUS: begin
          if (sts_valid_port[target[1:0]]) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Cleared while the host side is in reset. The read under way then
  // completes without an answer.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      respond <= 1'b0;
    end else if (!link_open) begin
      respond <= 1'b0;
    end else if (packet_take) begin
      respond <= packet_read;
    end
  end

  // ==========================================================================
  // Partition status capture
  // ==========================================================================

  // A partition first raises cfg_ready when its init sweep is done. Each one
  // is remembered apart because the ready pulses need not line up.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_valid_port <= '0;
      sts_data_port  <= '0;
      partition_up   <= '0;
      core_up        <= 1'b0;
    end else begin
      sts_valid_port <= sts_valid;
      sts_data_port  <= sts_data;
      partition_up   <= partition_up | cfg_ready;
      core_up        <= &partition_up;
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  assign top_target    = target == 3'd4;
  assign carrier_space = cfg_addr[11:7] == 5'd0 && cfg_addr[6:4] != 3'd0 && cfg_addr[6:4] <= 3'd4;
  assign carrier       = cfg_addr[5:4] - 2'd1;

  always_comb begin
    local_read_data = '0;
    if (top_target) begin
      if (cfg_addr == 12'h000) begin
        local_read_data = ID;
      end else if (cfg_addr == 12'h001) begin
        local_read_data = {28'd0, {4{lost}}};
      end else if (carrier_space) begin
        local_read_data = longcode_read_data[carrier];
      end
    end
  end

  always_comb begin
    longcode_write = '0;
    if (state == LOCAL && cfg_write && top_target && carrier_space) begin
      longcode_write[carrier] = 1'b1;
    end
  end

  // One sticky flag serves all four bits because every carrier is flushed
  // together
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost <= 1'b0;
    end else if (samples_lost) begin
      lost <= 1'b1;
    end else if (state == LOCAL && cfg_write && top_target && cfg_addr == 12'h001) begin
      lost <= 1'b0;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_comb begin
    response_valid = 1'b0;
    response_data  = local_read_data;
    if (state == STATUS) begin
      response_valid = respond && sts_valid_port[target[1:0]];
      response_data  = sts_data_port[target[1:0]];
    end else if (state == LOCAL) begin
      response_valid = respond && !cfg_write;
    end
  end

endmodule
