// Privet-EC reference model

package pec_model_pkg;

  localparam int SUBBANDS = 32;
  localparam int TAPS = 16;
  localparam int SLOTS = 64;

  // Core handshake states
  localparam int CORE_IDLE = 0;
  localparam int CORE_WAIT = 1;
  localparam int CORE_ACK = 2;

  // Register side handshake states
  localparam int PORT_IDLE = 0;
  localparam int PORT_REQUEST = 1;
  localparam int PORT_DONE = 2;
  localparam int PORT_RELEASE = 3;

  // Status bits
  localparam int DS_OVERRUN = 0;
  localparam int RX_OVERRUN = 1;
  localparam int RX_REPEAT = 2;
  localparam int WRITE_IGNORED = 3;
  localparam int CORR_SKIP = 4;

  // Limit to an N-bit signed range
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Round half up and shift right
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // Take the absolute value
  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Find the leading one
  function automatic int leading_one(longint value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (value >= (longint'(1) <<< bit_index))
        position = bit_index;
    return position;
  endfunction

  // Look up the mantissa reciprocal table
  function automatic longint reciprocal(int index);
    return ((longint'(1) <<< 23) / (128 + index) + 1) / 2;
  endfunction

  // Split a divisor into shift and table index
  function automatic void normalize(longint divisor, output int shift, output int index);
    shift = leading_one(divisor);
    if (shift >= 7)
      index = int'(divisor >>> (shift - 7)) - 128;
    else
      index = int'(divisor <<< (7 - shift)) - 128;
  endfunction

  // Check the reciprocal normalization over a sweep of divisors
  function automatic bit check_normalization();
    longint divisor;
    int shift;
    int index;
    real estimate;
    real error;
    real worst;
    int count;
    longint offsets[$];
    worst = 0.0;
    count = 0;
    for (int position = 0; position < 24; position++) begin
      offsets.delete();
      offsets.push_back(0);
      offsets.push_back((longint'(1) <<< position) - 1);
      for (int mantissa = 0; mantissa < 128; mantissa++) begin
        if (position >= 7) begin
          offsets.push_back(longint'(mantissa) <<< (position - 7));
          offsets.push_back(((longint'(mantissa) + 1) <<< (position - 7)) - 1);
        end
        else if (mantissa < (1 << position)) begin
          offsets.push_back(mantissa);
        end
      end
      foreach (offsets[entry]) begin
        divisor = (longint'(1) <<< position) + offsets[entry];
        if (divisor >= (longint'(1) <<< 24))
          continue;
        normalize(divisor, shift, index);
        if (shift != position || index < 0 || index > 127)
          return 0;
        estimate = real'(reciprocal(index)) / (2.0 ** (shift + 15));
        error = estimate * real'(divisor) - 1.0;
        if (error < 0.0)
          error = -error;
        if (error > worst)
          worst = error;
        count++;
      end
    end
    $display("model: normalization check over %0d divisors, largest deviation %0.3f%% (bound 0.8%%)", count, worst * 100.0);
    return worst <= 0.008;
  endfunction

  class pec_model;

    // Core reset synchronizer and readiness
    bit core_reset_sync1;
    bit core_reset_sync2;
    longint edge_count;
    bit ready;
    int clear_word;
    longint ready_edge;
    longint release_edge;
    longint first_capture_edge;

    // Ports and acceptance
    bit ds_last_valid;
    longint ds_last_edge;
    bit rx_last_valid;
    longint rx_last_edge;
    bit pass_valid[SUBBANDS];
    longint pass_edge[SUBBANDS];
    bit ds_pending;
    int ds_pending_subband;
    int ds_pending_i;
    int ds_pending_q;
    bit rx_pending;
    bit rx_pending_repeat;
    int rx_pending_subband;
    int rx_pending_i;
    int rx_pending_q;

    // Dither and per-subband state
    int prbs;
    int gain[SUBBANDS];
    int mu[SUBBANDS];
    longint power[SUBBANDS];
    longint power_stored[SUBBANDS];
    bit power_store_pending;
    int power_store_subband;
    int mag[SUBBANDS];

    // Memories
    int history_i[SUBBANDS][TAPS];
    int history_q[SUBBANDS][TAPS];
    bit history_sign[SUBBANDS][TAPS];
    int newest[SUBBANDS];
    int tap_i[SUBBANDS][TAPS];
    int tap_q[SUBBANDS][TAPS];
    int integrator_i[SUBBANDS][TAPS];
    int integrator_q[SUBBANDS][TAPS];

    // Correlator queue and engine
    bit due[SUBBANDS];
    int window_count[SUBBANDS];
    bit queue_valid;
    int queue_subband;
    int queue_error_i;
    int queue_error_q;
    bit queue_sign[TAPS];
    bit engine_started;
    longint engine_last_access;
    bit engine_window_last;

    // Register file
    bit auto_mode;
    int window_log;
    int status;
    int skip_count;
    int p_min;
    int p_loud;
    int mag_hi;
    int mag_lo;
    int gain_min;
    int gain_max;
    int mu_min;
    int mu_max;
    int status_pending;
    bit skip_pending;
    int status_clear;
    bit skip_clear;

    // Core side of the register handshake
    int core_state;
    longint capture_edge;
    bit capture_we;
    int capture_addr;
    int capture_wdata;
    bit ack;
    int held_rdata;
    int read_edge_value[5];
    bit read_edge_known[5];
    int held_edge_value[5];
    bit held_edge_known[5];
    bit req_sync1;
    bit req_sync2;

    // Scheduled events by edge
    bit slot_out_valid[SLOTS];
    int slot_out_subband[SLOTS];
    int slot_out_i[SLOTS];
    int slot_out_q[SLOTS];
    bit slot_out_sign[SLOTS];
    bit slot_power_valid[SLOTS];
    int slot_power_subband[SLOTS];
    longint slot_power_energy[SLOTS];
    bit slot_ec_valid[SLOTS];
    int slot_ec_subband[SLOTS];
    int slot_ec_i[SLOTS];
    int slot_ec_q[SLOTS];
    bit slot_due_valid[SLOTS];
    int slot_due_subband[SLOTS];
    int slot_due_error_i[SLOTS];
    int slot_due_error_q[SLOTS];
    bit slot_due_sign[SLOTS][TAPS];
    bit slot_level_valid[SLOTS];
    int slot_level_subband[SLOTS];
    int slot_level_mag[SLOTS];
    bit slot_level_last[SLOTS];
    longint slot_level_power[SLOTS];

    // Register clock side
    bit reg_reset_sync1;
    bit reg_reset_sync2;
    bit port_req;
    bit port_we;
    int port_addr;
    int port_wdata;
    bit req_to_core;
    int port_state;
    bit ack_sync1;
    bit ack_sync2;

    // Predicted outputs
    bit ds_out_valid;
    int ds_out_subband;
    int ds_out_i;
    int ds_out_q;
    bit ec_out_valid;
    int ec_out_subband;
    int ec_out_i;
    int ec_out_q;
    bit reg_ack;
    int reg_rdata;

    // Events of the last core edge, for the bench
    bit ds_accepted;
    bit rx_accepted;
    bit captured;
    bit write_ignored;

    // Saturation counts, for the bench
    int saturated_taps;
    int saturated_residuals;
    int saturated_steps;
    int saturated_dither;
    int saturated_magnitudes;
    int skipped_updates;
    int status_meetings;
    int skip_meetings;
    int correlator_updates;
    int level_events;
    int repeats;
    int mixed_windows;

    // Reads that tell the read edge C + 1 from edges C to C + 4, for the bench
    int reads_delivered;
    int reads_telling[5];

    // Normalization of the steps, for the bench
    int normalized_steps[24];
    int positive_residuals[24];
    int negative_residuals[24];
    int small_residuals;
    int large_residuals;
    int power_divisors;
    int floor_divisors;
    int energy_divisors;
    int unit_divisors;

    function new();
      held_rdata = 0;
      saturated_taps = 0;
      saturated_residuals = 0;
      saturated_steps = 0;
      saturated_dither = 0;
      saturated_magnitudes = 0;
      skipped_updates = 0;
      status_meetings = 0;
      skip_meetings = 0;
      correlator_updates = 0;
      level_events = 0;
      repeats = 0;
      mixed_windows = 0;
      reads_delivered = 0;
      for (int k = 0; k < 5; k++) begin
        reads_telling[k] = 0;
        held_edge_value[k] = 0;
        held_edge_known[k] = 0;
      end
      for (int n = 0; n < 24; n++) begin
        normalized_steps[n] = 0;
        positive_residuals[n] = 0;
        negative_residuals[n] = 0;
      end
      small_residuals = 0;
      large_residuals = 0;
      power_divisors = 0;
      floor_divisors = 0;
      energy_divisors = 0;
      unit_divisors = 0;
      edge_count = 0;
      core_reset_assert();
      reg_reset_assert();
    endfunction

    // Clear the core domain at once
    function void core_reset_assert();
      core_reset_sync1 = 0;
      core_reset_sync2 = 0;
      ready = 0;
      clear_word = 0;
      ready_edge = 0;
      release_edge = 0;
      first_capture_edge = 0;
      ds_last_valid = 0;
      ds_last_edge = 0;
      rx_last_valid = 0;
      rx_last_edge = 0;
      ds_pending = 0;
      ds_pending_subband = 0;
      ds_pending_i = 0;
      ds_pending_q = 0;
      rx_pending = 0;
      rx_pending_repeat = 0;
      rx_pending_subband = 0;
      rx_pending_i = 0;
      rx_pending_q = 0;
      prbs = 23'h7fffff;
      for (int s = 0; s < SUBBANDS; s++) begin
        pass_valid[s] = 0;
        pass_edge[s] = 0;
        gain[s] = 16;
        mu[s] = 16;
        power[s] = 0;
        power_stored[s] = 0;
        mag[s] = 0;
        newest[s] = 15;
        due[s] = (s % 2 == 0);
        window_count[s] = 0;
        for (int k = 0; k < TAPS; k++) begin
          history_i[s][k] = 0;
          history_q[s][k] = 0;
          history_sign[s][k] = 0;
          tap_i[s][k] = 0;
          tap_q[s][k] = 0;
          integrator_i[s][k] = 0;
          integrator_q[s][k] = 0;
        end
      end
      power_store_pending = 0;
      power_store_subband = 0;
      queue_valid = 0;
      queue_subband = 0;
      queue_error_i = 0;
      queue_error_q = 0;
      for (int k = 0; k < TAPS; k++)
        queue_sign[k] = 0;
      engine_started = 0;
      engine_last_access = 0;
      engine_window_last = 0;
      auto_mode = 1;
      window_log = 3;
      status = 0;
      skip_count = 0;
      p_min = 16'h0002;
      p_loud = 16'hffff;
      mag_hi = 16'h0400;
      mag_lo = 16'h0040;
      gain_min = 8'h01;
      gain_max = 8'h40;
      mu_min = 8'h10;
      mu_max = 8'h80;
      status_pending = 0;
      skip_pending = 0;
      status_clear = 0;
      skip_clear = 0;
      core_state = CORE_IDLE;
      capture_edge = 0;
      capture_we = 0;
      capture_addr = 0;
      capture_wdata = 0;
      ack = 0;
      for (int k = 0; k < 5; k++) begin
        read_edge_value[k] = 0;
        read_edge_known[k] = 0;
      end
      req_sync1 = 0;
      req_sync2 = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_out_valid[slot] = 0;
        slot_power_valid[slot] = 0;
        slot_ec_valid[slot] = 0;
        slot_due_valid[slot] = 0;
        slot_level_valid[slot] = 0;
      end
      ds_out_valid = 0;
      ds_out_subband = 0;
      ds_out_i = 0;
      ds_out_q = 0;
      ec_out_valid = 0;
      ec_out_subband = 0;
      ec_out_i = 0;
      ec_out_q = 0;
      clear_events();
    endfunction

    // Clear the register clock side at once
    function void reg_reset_assert();
      reg_reset_sync1 = 0;
      reg_reset_sync2 = 0;
      port_req = 0;
      port_we = 0;
      port_addr = 0;
      port_wdata = 0;
      req_to_core = 0;
      port_state = PORT_IDLE;
      ack_sync1 = 0;
      ack_sync2 = 0;
      reg_ack = 0;
      reg_rdata = 0;
    endfunction

    function void clear_events();
      ds_accepted = 0;
      rx_accepted = 0;
      captured = 0;
      write_ignored = 0;
    endfunction

    function int slot_of(longint target);
      return int'(target % SLOTS);
    endfunction

    // Read a register as the port sees it now. POWER[s] is the stored power, which follows P[s] one
    // edge later.
    function int read_register(int addr);
      int s;
      s = addr & 31;
      case (addr >> 5)
        2: return gain[s];
        3: return mu[s];
        4: return int'(power_stored[s] >>> 8) & 16'hffff;
        5: return mag[s];
        default: ;
      endcase
      case (addr)
        8'h00: return 16'hec10;
        8'h01: return (window_log << 1) | int'(auto_mode);
        8'h02: return status;
        8'h03: return skip_count;
        8'h04: return p_min;
        8'h05: return p_loud;
        8'h06: return mag_hi;
        8'h07: return mag_lo;
        8'h08: return (gain_max << 8) | gain_min;
        8'h09: return (mu_max << 8) | mu_min;
        default: return 0;
      endcase
    endfunction

    // Commit a register write
    function void write_register(int addr, int data);
      int s;
      s = addr & 31;
      if ((addr >> 5) == 2 || (addr >> 5) == 3) begin
        if (auto_mode) begin
          write_ignored = 1;
        end
        else if ((addr >> 5) == 2) begin
          gain[s] = data & 8'hff;
        end
        else begin
          mu[s] = data & 8'hff;
        end
        return;
      end
      case (addr)
        8'h01: begin
          auto_mode = data[0];
          window_log = (data >> 1) & 7;
        end
        8'h02: status_clear = data & 5'h1f;
        8'h03: skip_clear = 1;
        8'h04: p_min = data;
        8'h05: p_loud = data;
        8'h06: mag_hi = data;
        8'h07: mag_lo = data;
        8'h08: begin
          gain_min = data & 8'hff;
          gain_max = (data >> 8) & 8'hff;
        end
        8'h09: begin
          mu_min = data & 8'hff;
          mu_max = (data >> 8) & 8'hff;
        end
        default: ;
      endcase
    endfunction

    // Add dither to an accepted downstream sample
    function void inject_dither(longint current);
      int s;
      bit sign;
      int value;
      longint sum_i;
      longint sum_q;
      int slot;
      s = ds_pending_subband;
      sign = prbs[22];
      prbs = ((prbs << 1) | (prbs[22] ^ prbs[17])) & 23'h7fffff;
      value = sign ? -gain[s] : gain[s];
      sum_i = ds_pending_i + value;
      sum_q = ds_pending_q + value;
      if (saturate(sum_i, 12) != sum_i || saturate(sum_q, 12) != sum_q)
        saturated_dither++;
      sum_i = saturate(sum_i, 12);
      sum_q = saturate(sum_q, 12);

      // Schedule the output, the history write and the power update
      slot = slot_of(current + 2);
      slot_out_valid[slot] = 1;
      slot_out_subband[slot] = s;
      slot_out_i[slot] = int'(sum_i);
      slot_out_q[slot] = int'(sum_q);
      slot_out_sign[slot] = sign;
      slot = slot_of(current + 3);
      slot_power_valid[slot] = 1;
      slot_power_subband[slot] = s;
      slot_power_energy[slot] = sum_i * sum_i + sum_q * sum_q;
    endfunction

    // Count which candidate set the divisor
    function void count_divisor(longint divisor, longint energy, longint power_value);
      if (divisor == 256 * longint'(p_min) && divisor > power_value)
        floor_divisors++;
      else if (divisor == (energy >>> 4) && divisor > power_value)
        energy_divisors++;
      else if (divisor == power_value)
        power_divisors++;
      else
        unit_divisors++;
    endfunction

    // Count a step that was shifted without saturation
    function void count_step(int shift, longint residual, longint raw, longint step);
      if (step == 0 || step != raw)
        return;
      normalized_steps[shift]++;
      if (residual > 0)
        positive_residuals[shift]++;
      else
        negative_residuals[shift]++;
      if (magnitude(residual) < 256)
        small_residuals++;
      if (magnitude(residual) >= 4096)
        large_residuals++;
    endfunction

    // Filter, residual and tap update of one pass
    function void run_pass(longint current);
      int s;
      int position;
      int x_i[TAPS];
      int x_q[TAPS];
      bit sign[TAPS];
      longint accumulator_i;
      longint accumulator_q;
      longint energy;
      longint residual_i;
      longint residual_q;
      longint divisor;
      int shift;
      int index;
      longint step_i;
      longint step_q;
      longint raw;
      longint delta_i;
      longint delta_q;
      longint updated;
      int slot;
      s = rx_pending_subband;
      accumulator_i = 0;
      accumulator_q = 0;
      energy = 0;
      for (int k = 0; k < TAPS; k++) begin
        position = (newest[s] - k) & 15;
        x_i[k] = history_i[s][position];
        x_q[k] = history_q[s][position];
        sign[k] = history_sign[s][position];
        accumulator_i += longint'(tap_i[s][k]) * x_i[k] - longint'(tap_q[s][k]) * x_q[k];
        accumulator_q += longint'(tap_i[s][k]) * x_q[k] + longint'(tap_q[s][k]) * x_i[k];
        energy += longint'(x_i[k]) * x_i[k] + longint'(x_q[k]) * x_q[k];
      end

      // Form the residual
      residual_i = 4 * longint'(rx_pending_i) - round_shift(accumulator_i, 12);
      residual_q = 4 * longint'(rx_pending_q) - round_shift(accumulator_q, 12);
      if (saturate(residual_i, 14) != residual_i || saturate(residual_q, 14) != residual_q)
        saturated_residuals++;
      residual_i = saturate(residual_i, 14);
      residual_q = saturate(residual_q, 14);

      // Normalize the step size
      divisor = power[s];
      if (256 * longint'(p_min) > divisor)
        divisor = 256 * longint'(p_min);
      if ((energy >>> 4) > divisor)
        divisor = energy >>> 4;
      if (divisor < 1)
        divisor = 1;
      normalize(divisor, shift, index);
      if (energy != 0)
        count_divisor(divisor, energy, power[s]);
      raw = (longint'(mu[s]) * residual_i * reciprocal(index) + (longint'(1) <<< (shift + 2))) >>> (shift + 3);
      step_i = saturate(raw, 18);
      if (step_i != raw)
        saturated_steps++;
      if (energy != 0)
        count_step(shift, residual_i, raw, step_i);
      raw = (longint'(mu[s]) * residual_q * reciprocal(index) + (longint'(1) <<< (shift + 2))) >>> (shift + 3);
      step_q = saturate(raw, 18);
      if (step_q != raw)
        saturated_steps++;
      if (energy != 0)
        count_step(shift, residual_q, raw, step_q);

      // Update every tap
      for (int k = 0; k < TAPS; k++) begin
        delta_i = round_shift(step_i * x_i[k] + step_q * x_q[k], 12);
        delta_q = round_shift(step_q * x_i[k] - step_i * x_q[k], 12);
        updated = tap_i[s][k] + delta_i;
        if (saturate(updated, 16) != updated)
          saturated_taps++;
        tap_i[s][k] = int'(saturate(updated, 16));
        updated = tap_q[s][k] + delta_q;
        if (saturate(updated, 16) != updated)
          saturated_taps++;
        tap_q[s][k] = int'(saturate(updated, 16));
      end

      // Schedule the output and the due decision
      slot = slot_of(current + 13);
      slot_ec_valid[slot] = 1;
      slot_ec_subband[slot] = s;
      slot_ec_i[slot] = int'(residual_i);
      slot_ec_q[slot] = int'(residual_q);
      slot = slot_of(current + 14);
      slot_due_valid[slot] = 1;
      slot_due_subband[slot] = s;
      slot_due_error_i[slot] = int'(residual_i);
      slot_due_error_q[slot] = int'(residual_q);
      for (int k = 0; k < TAPS; k++)
        slot_due_sign[slot][k] = sign[k];
    endfunction

    // Run one correlator update taken at this edge, with WIN as it stood before the edge
    function void run_update(longint current, int window_before);
      int s;
      bit first;
      bit last;
      longint base;
      longint value;
      longint total;
      int slot;
      s = queue_subband;
      first = (window_count[s] == 0);
      last = (window_count[s] >= (1 << window_before) - 1);
      window_count[s] = last ? 0 : window_count[s] + 1;
      total = 0;
      for (int k = 0; k < TAPS; k++) begin
        base = first ? 0 : integrator_i[s][k];
        value = queue_sign[k] ? base - queue_error_i : base + queue_error_i;
        integrator_i[s][k] = int'(value);
        base = first ? 0 : integrator_q[s][k];
        value = queue_sign[k] ? base - queue_error_q : base + queue_error_q;
        integrator_q[s][k] = int'(value);
        total += magnitude(integrator_i[s][k]) + magnitude(integrator_q[s][k]);
      end
      slot = slot_of(current + 18);
      slot_level_valid[slot] = 1;
      slot_level_subband[slot] = s;
      slot_level_mag[slot] = ((total >>> 8) > 65535) ? 65535 : int'(total >>> 8);
      if ((total >>> 8) > 65535)
        saturated_magnitudes++;
      slot_level_last[slot] = last;
      if (engine_started && current == engine_last_access && last != engine_window_last)
        mixed_windows++;
      engine_window_last = last;
      engine_started = 1;
      engine_last_access = current + 16;
      queue_valid = 0;
      correlator_updates++;
    endfunction

    // Step gain and step size at the end of a window
    function void level_event(int slot);
      int s;
      int new_mag;
      int next_gain;
      int next_mu;
      s = slot_level_subband[slot];
      new_mag = slot_level_mag[slot];
      mag[s] = new_mag;
      if (!slot_level_last[slot] || !auto_mode)
        return;
      level_events++;
      if (int'(slot_level_power[slot] >>> 8) > p_loud)
        next_gain = gain[s] - 1;
      else if (new_mag > mag_hi)
        next_gain = gain[s] + 1;
      else if (new_mag < mag_lo)
        next_gain = gain[s] - 1;
      else
        next_gain = gain[s];
      if (new_mag > mag_hi)
        next_mu = mu[s] + 1;
      else if (new_mag < mag_lo)
        next_mu = mu[s] - 1;
      else
        next_mu = mu[s];
      if (next_gain < gain_min)
        next_gain = gain_min;
      if (next_gain > gain_max)
        next_gain = gain_max;
      if (next_mu < mu_min)
        next_mu = mu_min;
      if (next_mu > mu_max)
        next_mu = mu_max;
      gain[s] = next_gain;
      mu[s] = next_mu;
    endfunction

    // Step the core domain at a rising edge of clk_core. The steps run in an order that gives each
    // read the value that the specification names: whatever is used "as it stands" at the edge
    // before is read ahead of the updates that this edge makes.
    function void core_edge(bit reset_n, bit test_mode,
                            bit ds_valid, int ds_subband, int ds_i, int ds_q,
                            bit rx_valid, int rx_subband, int rx_i, int rx_q);
      int slot;
      bit ready_before;
      bit req_before;
      int next_pending;
      bit next_skip;
      int window_before;
      int s;
      longint waited;
      edge_count++;
      clear_events();
      if (!reset_n) begin
        core_reset_assert();
        return;
      end

      // Release the synchronized reset. In test mode the raw reset bypasses the synchronizer, so the
      // first edge after its release already runs.
      if (!core_reset_sync1)
        release_edge = edge_count;
      if (!core_reset_sync2) begin
        core_reset_sync2 = core_reset_sync1;
        core_reset_sync1 = 1;
        if (!test_mode)
          return;
      end
      slot = slot_of(edge_count);
      ready_before = ready;
      req_before = req_sync2;
      window_before = window_log;
      next_pending = 0;
      next_skip = 0;

      // Keep the read value of each edge from C to C + 4. A read returns the value after edge C + 1,
      // which the state before edge C + 2 holds. The others only tell the bench which reads would
      // have shown a read of another edge.
      waited = edge_count - capture_edge;
      if (!capture_we && waited >= 1 && waited <= 5
          && (core_state == CORE_WAIT || (core_state == CORE_ACK && waited == 5))) begin
        read_edge_value[waited - 1] = read_register(capture_addr);
        read_edge_known[waited - 1] = 1;
      end
      if (core_state == CORE_ACK && waited == 5 && !capture_we) begin
        held_edge_value[4] = read_edge_value[4];
        held_edge_known[4] = 1;
      end

      // Load held read data at the commit
      if (core_state == CORE_WAIT && req_before && waited == 4 && !capture_we) begin
        held_rdata = read_edge_value[1];
        for (int k = 0; k < 4; k++) begin
          held_edge_value[k] = read_edge_value[k];
          held_edge_known[k] = read_edge_known[k];
        end
        held_edge_known[4] = 0;
      end

      // Dither the sample accepted at the last edge
      if (ds_pending)
        inject_dither(edge_count);

      // Land history writes. The one-cycle hold of a write against a pass read is not modelled, since the
      // pass sees exactly the writes landed by r + 1 either way.
      if (slot_out_valid[slot]) begin
        s = slot_out_subband[slot];
        newest[s] = (newest[s] + 1) & 15;
        history_i[s][newest[s]] = slot_out_i[slot];
        history_q[s][newest[s]] = slot_out_q[slot];
        history_sign[s][newest[s]] = slot_out_sign[slot];
      end

      // Run the pass of the sample accepted at the last edge
      if (rx_pending) begin
        if (rx_pending_repeat) begin
          slot_ec_valid[slot_of(edge_count + 13)] = 1;
          slot_ec_subband[slot_of(edge_count + 13)] = rx_pending_subband;
          slot_ec_i[slot_of(edge_count + 13)] = 4 * rx_pending_i;
          slot_ec_q[slot_of(edge_count + 13)] = 4 * rx_pending_q;
        end
        else begin
          run_pass(edge_count);
        end
      end

      // Act on the level event
      if (slot_level_valid[slot]) begin
        level_event(slot);
        slot_level_valid[slot] = 0;
      end

      // Step the core handshake
      case (core_state)
        CORE_IDLE: begin
          if (req_before && ready_before) begin
            capture_we = port_we;
            capture_addr = port_addr;
            capture_wdata = port_wdata;
            capture_edge = edge_count;
            captured = 1;
            for (int k = 0; k < 5; k++)
              read_edge_known[k] = 0;
            if (first_capture_edge == 0)
              first_capture_edge = edge_count;
            core_state = CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (!req_before) begin
            core_state = CORE_IDLE;
          end
          else if (waited == 4) begin
            if (capture_we)
              write_register(capture_addr, capture_wdata);
            ack = 1;
            core_state = CORE_ACK;
          end
        end
        default: begin
          if (!req_before) begin
            ack = 0;
            core_state = CORE_IDLE;
          end
        end
      endcase
      if (write_ignored)
        next_pending |= (1 << WRITE_IGNORED);

      // Keep the power as it stands before this edge for the level event at the next edge
      if (slot_level_valid[slot_of(edge_count + 1)])
        slot_level_power[slot_of(edge_count + 1)] = power[slot_level_subband[slot_of(edge_count + 1)]];

      // Store the power updated at the edge before (d + 5)
      if (power_store_pending) begin
        power_stored[power_store_subband] = power[power_store_subband];
        power_store_pending = 0;
      end

      // Update the power estimate (d + 4)
      if (slot_power_valid[slot]) begin
        s = slot_power_subband[slot];
        power[s] = power[s] + ((slot_power_energy[slot] - power[s]) >>> 4);
        slot_power_valid[slot] = 0;
        power_store_pending = 1;
        power_store_subband = s;
      end

      // Start a queued correlator update
      if (queue_valid && (!engine_started || edge_count >= engine_last_access))
        run_update(edge_count, window_before);

      // Decide the due update
      if (slot_due_valid[slot]) begin
        s = slot_due_subband[slot];
        if (!due[s]) begin
          due[s] = 1;
        end
        else if (!queue_valid) begin
          queue_valid = 1;
          queue_subband = s;
          queue_error_i = slot_due_error_i[slot];
          queue_error_q = slot_due_error_q[slot];
          for (int k = 0; k < TAPS; k++)
            queue_sign[k] = slot_due_sign[slot][k];
          due[s] = 0;
        end
        else begin
          next_pending |= (1 << CORR_SKIP);
          next_skip = 1;
          skipped_updates++;
        end
        slot_due_valid[slot] = 0;
      end

      // Apply status clears, then sets
      if ((status_clear & status_pending) != 0)
        status_meetings++;
      if (skip_clear && skip_pending)
        skip_meetings++;
      status &= ~status_clear;
      status |= status_pending;
      status_clear = 0;
      if (skip_clear)
        skip_count = 0;
      if (skip_pending && skip_count < 16'hffff)
        skip_count++;
      skip_clear = 0;

      // Accept or drop the downstream sample
      ds_pending = 0;
      if (ds_valid && ready_before) begin
        if (!ds_last_valid || edge_count - ds_last_edge >= 8) begin
          ds_pending = 1;
          ds_pending_subband = ds_subband;
          ds_pending_i = ds_i;
          ds_pending_q = ds_q;
          ds_last_valid = 1;
          ds_last_edge = edge_count;
          ds_accepted = 1;
        end
        else begin
          next_pending |= (1 << DS_OVERRUN);
        end
      end

      // Accept or drop the receive sample, and find repeats
      rx_pending = 0;
      if (rx_valid && ready_before) begin
        if (!rx_last_valid || edge_count - rx_last_edge >= 8) begin
          rx_pending = 1;
          rx_pending_subband = rx_subband;
          rx_pending_i = rx_i;
          rx_pending_q = rx_q;
          rx_last_valid = 1;
          rx_last_edge = edge_count;
          rx_accepted = 1;
          rx_pending_repeat = pass_valid[rx_subband] && edge_count - pass_edge[rx_subband] <= 20;
          if (rx_pending_repeat) begin
            next_pending |= (1 << RX_REPEAT);
            repeats++;
          end
          else begin
            pass_valid[rx_subband] = 1;
            pass_edge[rx_subband] = edge_count;
          end
        end
        else begin
          next_pending |= (1 << RX_OVERRUN);
        end
      end
      status_pending = next_pending;
      skip_pending = next_skip;

      // Load the output registers
      ds_out_valid = slot_out_valid[slot];
      if (slot_out_valid[slot]) begin
        ds_out_subband = slot_out_subband[slot];
        ds_out_i = slot_out_i[slot];
        ds_out_q = slot_out_q[slot];
        slot_out_valid[slot] = 0;
      end
      ec_out_valid = slot_ec_valid[slot];
      if (slot_ec_valid[slot]) begin
        ec_out_subband = slot_ec_subband[slot];
        ec_out_i = slot_ec_i[slot];
        ec_out_q = slot_ec_q[slot];
        slot_ec_valid[slot] = 0;
      end

      // Clear one memory word per edge until ready
      if (!ready) begin
        if (clear_word == 255) begin
          ready = 1;
          ready_edge = edge_count;
        end
        clear_word++;
      end

      // Shift the request synchronizer
      req_sync2 = req_sync1;
      req_sync1 = req_to_core;
    endfunction

    // Count the edges that a delivered read tells apart from its read edge C + 1
    function void count_read_edges();
      reads_delivered++;
      for (int k = 0; k < 5; k++)
        if (k != 1 && held_edge_known[k] && held_edge_known[1] && held_edge_value[k] != held_edge_value[1])
          reads_telling[k]++;
    endfunction

    // Step the register clock side at a rising edge of clk_reg
    function void reg_edge(bit reset_n, bit test_mode, bit req, bit we, int addr, int wdata);
      bit req_before;
      bit we_before;
      bit ack_before;
      if (!reset_n) begin
        reg_reset_assert();
        return;
      end

      // Release the synchronized reset, at once in test mode
      if (!reg_reset_sync2) begin
        reg_reset_sync2 = reg_reset_sync1;
        reg_reset_sync1 = 1;
        if (!test_mode)
          return;
      end
      req_before = port_req;
      we_before = port_we;
      ack_before = ack_sync2;

      // Step the handshake
      case (port_state)
        PORT_IDLE: begin
          if (req_before && !ack_before) begin
            req_to_core = 1;
            port_state = PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_before) begin
            req_to_core = 0;
            reg_ack = 1;
            if (!we_before) begin
              reg_rdata = held_rdata;
              count_read_edges();
            end
            port_state = PORT_DONE;
          end
          else if (!req_before) begin
            req_to_core = 0;
            port_state = PORT_RELEASE;
          end
        end
        PORT_DONE: begin
          if (!req_before) begin
            reg_ack = 0;
            port_state = PORT_RELEASE;
          end
        end
        default: begin
          if (!ack_before)
            port_state = PORT_IDLE;
        end
      endcase

      // Load port registers and the acknowledge synchronizer
      ack_sync2 = ack_sync1;
      ack_sync1 = ack;
      port_req = req;
      port_we = we;
      port_addr = addr & 8'hff;
      port_wdata = wdata & 16'hffff;
    endfunction

  endclass

endpackage
