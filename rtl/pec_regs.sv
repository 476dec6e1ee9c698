// Register port and register file

module pec_regs (
  input  logic             clk_reg,
  input  logic             rst_reg_sync_n,
  input  logic             clk_core,
  input  logic             rst_core_sync_n,
  input  logic             core_ready,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             reg_ack,
  output logic [15:0]      reg_rdata,
  output logic             ctrl_auto,
  output logic [2:0]       ctrl_win,
  output logic [15:0]      p_min,
  output logic [15:0]      p_loud,
  output logic [15:0]      mag_hi,
  output logic [15:0]      mag_lo,
  output logic [7:0]       gain_min,
  output logic [7:0]       gain_max,
  output logic [7:0]       mu_min,
  output logic [7:0]       mu_max,
  input  logic             ds_overrun_set,
  input  logic             rx_overrun_set,
  input  logic             rx_repeat_set,
  input  logic             corr_skip_set,
  output logic             subband_write_valid,
  output logic             subband_write_is_mu,
  output logic [4:0]       subband_write_index,
  output logic [7:0]       subband_write_data,
  input  logic [255:0]     gain_flat,
  input  logic [255:0]     mu_flat,
  input  logic [32*24-1:0] power_stored_flat,
  input  logic [511:0]     magnitude_flat
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_DONE,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  port_state_t port_state;
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;
  logic        request;
  logic        ack_seen;

  core_state_t core_state;
  logic        request_seen;
  logic        core_ack;
  logic [1:0]  wait_count;
  logic        captured_we;
  logic [7:0]  captured_addr;
  logic [2:0]  address_group;
  logic [4:0]  address_index;
  logic [15:0] captured_wdata;
  logic        commit_due;
  logic        commit;
  logic        commit_write;
  logic        commit_read;
  logic        subband_select;
  logic        subband_armed;
  logic        write_ignored;
  logic [31:0] read_index;
  logic        read_config;
  logic        read_gain;
  logic        read_mu;
  logic        read_power;
  logic        read_magnitude;
  logic [15:0] config_value;
  logic [7:0]  gain_value;
  logic [7:0]  mu_value;
  logic [15:0] power_value;
  logic [15:0] magnitude_value;
  logic [15:0] config_pick;
  logic [7:0]  gain_pick;
  logic [7:0]  mu_pick;
  logic [15:0] power_pick;
  logic [15:0] magnitude_pick;
  logic [15:0] read_value;
  logic [15:0] read_stage;
  logic [15:0] read_hold;

  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [15:0] skip_count;

  // Register the port pins
  always_ff @(posedge clk_reg or negedge rst_reg_sync_n) begin
    if (!rst_reg_sync_n) begin
      port_req <= 1'b0;
      port_we <= 1'b0;
      port_addr <= 8'd0;
      port_wdata <= 16'd0;
    end else begin
      port_req <= reg_req;
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Synchronize the acknowledge into clk_reg
  pec_sync ack_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_sync_n),
    .d(core_ack),
    .q(ack_seen)
  );

  // Run the clk_reg side of the handshake
  always_ff @(posedge clk_reg or negedge rst_reg_sync_n) begin
    if (!rst_reg_sync_n) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_req & ~ack_seen) begin
            request <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            if (!port_we) begin
              reg_rdata <= read_hold;
            end
            port_state <= PORT_DONE;
          end else if (!port_req) begin
            request <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end
        PORT_DONE: begin
          if (!port_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Synchronize the request into clk_core
  pec_sync request_sync (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .d(request),
    .q(request_seen)
  );

  // Commit four edges after capture if the request stayed
  // The edge of the commit is known a cycle ahead, so only the synchronized
  // request is left to decide it in its own cycle.
  assign commit = commit_due & request_seen;
  assign commit_write = commit & captured_we;
  assign commit_read = commit & ~captured_we;

  // Run the clk_core side of the handshake
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      wait_count <= 2'd0;
      commit_due <= 1'b0;
    end else begin
      commit_due <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen & core_ready) begin
            wait_count <= 2'd0;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (commit) begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            wait_count <= wait_count + 2'd1;
            commit_due <= wait_count == 2'd2;
          end
        end
        default: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request fields once the request is seen
  // The fields cross from clk_reg without a synchronizer. The requester holds
  // them from its request to its acknowledge, so they are stable here.
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) & request_seen & core_ready) begin
      captured_we <= port_we;
      captured_addr <= port_addr;
      captured_wdata <= port_wdata;
    end
  end

  // Decode the read address ahead of the commit
  // The captured address stands from the capture, at least three edges
  // before the commit, so the decoded selects are registered and only the
  // values themselves pass through the multiplexer in the commit cycle.
  assign address_group = captured_addr[7:5];
  assign address_index = captured_addr[4:0];

  always_ff @(posedge clk_core) begin
    read_index <= 32'd1 << address_index;
    read_config <= address_group == 3'd0;
    read_gain <= address_group == 3'd2;
    read_mu <= address_group == 3'd3;
    read_power <= address_group == 3'd4;
    read_magnitude <= address_group == 3'd5;
  end

  // Select the addressed register for a read, in two registered stages
  // The selects stand from C + 1. At C + 2 each group's 32-way selection is
  // registered, at C + 3 the groups are combined, and the commit at C + 4
  // loads the held read data from there. A read so returns the register's
  // value as it stood after edge C + 1. The power is read from the stored
  // subband registers, which take a new power one edge after the pass unit
  // sees it. The selections reach across the die, and a register read has
  // many core cycles inside its handshake, so none of them shares a cycle
  // with the commit.
  always_comb begin
    config_value = 16'd0;
    gain_value = 8'd0;
    mu_value = 8'd0;
    power_value = 16'd0;
    magnitude_value = 16'd0;
    for (int s = 0; s < 32; s++) begin
      gain_value |= read_index[s] ? gain_flat[s*8 +: 8] : 8'd0;
      mu_value |= read_index[s] ? mu_flat[s*8 +: 8] : 8'd0;
      power_value |= read_index[s] ? power_stored_flat[s*24+8 +: 16] : 16'd0;
      magnitude_value |= read_index[s] ? magnitude_flat[s*16 +: 16] : 16'd0;
    end
    config_value |= read_index[0] ? 16'hEC10 : 16'd0;
    config_value |= read_index[1] ? {12'd0, ctrl_win, ctrl_auto} : 16'd0;
    config_value |= read_index[2] ? {11'd0, status} : 16'd0;
    config_value |= read_index[3] ? skip_count : 16'd0;
    config_value |= read_index[4] ? p_min : 16'd0;
    config_value |= read_index[5] ? p_loud : 16'd0;
    config_value |= read_index[6] ? mag_hi : 16'd0;
    config_value |= read_index[7] ? mag_lo : 16'd0;
    config_value |= read_index[8] ? {gain_max, gain_min} : 16'd0;
    config_value |= read_index[9] ? {mu_max, mu_min} : 16'd0;
  end

  always_ff @(posedge clk_core) begin
    config_pick <= read_config ? config_value : 16'd0;
    gain_pick <= read_gain ? gain_value : 8'd0;
    mu_pick <= read_mu ? mu_value : 8'd0;
    power_pick <= read_power ? power_value : 16'd0;
    magnitude_pick <= read_magnitude ? magnitude_value : 16'd0;
  end

  assign read_value = config_pick | {8'd0, gain_pick} | {8'd0, mu_pick} | power_pick | magnitude_pick;

  always_ff @(posedge clk_core) begin
    read_stage <= read_value;
  end

  // Hold the read data for clk_reg
  // This register has no reset, so an acknowledge that survives a core reset
  // still returns the value read before it.
  always_ff @(posedge clk_core) begin
    if (commit_read) begin
      read_hold <= read_stage;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ctrl_auto <= 1'b1;
      ctrl_win <= 3'd3;
      p_min <= 16'h0002;
      p_loud <= 16'hFFFF;
      mag_hi <= 16'h0400;
      mag_lo <= 16'h0040;
      gain_min <= 8'h01;
      gain_max <= 8'h40;
      // Floor the step at its reset value, below which most tap updates round to zero
      mu_min <= 8'h10;
      mu_max <= 8'h80;
    end else if (commit_write) begin
      case (captured_addr)
        8'h01: begin
          ctrl_auto <= captured_wdata[0];
          ctrl_win <= captured_wdata[3:1];
        end
        8'h04: p_min <= captured_wdata;
        8'h05: p_loud <= captured_wdata;
        8'h06: mag_hi <= captured_wdata;
        8'h07: mag_lo <= captured_wdata;
        8'h08: begin
          gain_min <= captured_wdata[7:0];
          gain_max <= captured_wdata[15:8];
        end
        8'h09: begin
          mu_min <= captured_wdata[7:0];
          mu_max <= captured_wdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Pass gain and step size writes to the level controller
  // AUTO changes only at a commit, so it stands from the capture to the
  // commit of a transfer and the write condition can be registered ahead.
  assign subband_select = captured_addr[7:6] == 2'b01;

  always_ff @(posedge clk_core) begin
    subband_armed <= captured_we & subband_select & ~ctrl_auto;
  end

  assign subband_write_valid = commit & subband_armed;
  assign subband_write_is_mu = captured_addr[5];
  assign subband_write_index = address_index;
  assign subband_write_data = captured_wdata[7:0];

  // Flag a write that the controller owns
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      write_ignored <= 1'b0;
    end else begin
      write_ignored <= commit_write & subband_select & ctrl_auto;
    end
  end

  // Set and clear the sticky status bits
  assign status_set = {corr_skip_set, write_ignored, rx_repeat_set, rx_overrun_set, ds_overrun_set};
  assign status_clear = (commit_write & (captured_addr == 8'h02)) ? captured_wdata[4:0] : 5'd0;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Count skipped updates, saturating
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      skip_count <= 16'd0;
    end else if (commit_write & (captured_addr == 8'h03)) begin
      skip_count <= {15'd0, corr_skip_set};
    end else if (corr_skip_set & (skip_count != 16'hFFFF)) begin
      skip_count <= skip_count + 16'd1;
    end
  end

endmodule
