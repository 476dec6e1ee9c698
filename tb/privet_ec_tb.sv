// Privet-EC top testbench

`timescale 1ns/1ps

module privet_ec_tb;

  import pec_model_pkg::*;

  // Traffic modes
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_ROUND_ROBIN = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_SCRIPT = 3;
  localparam int TRAFFIC_SINGLE = 4;
  localparam int TRAFFIC_REPLAY = 5;

  // Receive sources
  localparam int RECEIVE_ECHO = 0;
  localparam int RECEIVE_FULL_SCALE = 1;
  localparam int RECEIVE_RANDOM = 2;
  localparam int RECEIVE_CONSTANT = 3;
  localparam int RECEIVE_SWEEP = 4;
  localparam int RECEIVE_SUBBAND = 5;

  // Register addresses
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_CTRL = 8'h01;
  localparam int ADDR_STATUS = 8'h02;
  localparam int ADDR_SKIP_COUNT = 8'h03;
  localparam int ADDR_P_MIN = 8'h04;
  localparam int ADDR_P_LOUD = 8'h05;
  localparam int ADDR_MAG_HI = 8'h06;
  localparam int ADDR_MAG_LO = 8'h07;
  localparam int ADDR_GAIN_LIMITS = 8'h08;
  localparam int ADDR_MU_LIMITS = 8'h09;
  localparam int ADDR_GAIN = 8'h40;
  localparam int ADDR_MU = 8'h60;
  localparam int ADDR_POWER = 8'h80;
  localparam int ADDR_MAG = 8'ha0;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;

  // Clock and reset timing
  localparam real REG_PHASE_NS = 1.237;
  localparam real REG_HALF_NS = 20.0;
  localparam real CORE_RESET_NS = 14.6;
  localparam real REG_RESET_NS = 80.0;
  localparam real EDGE_MARGIN_NS = 0.1;
  localparam int MISMATCH_LIMIT = 10;

  // Core cycles over which a reset is swept across one register transfer
  localparam int TRIAL_OFFSETS = 48;

  // Closed-loop run: passes per subband, the passes measured at the end, and the allowed excess
  localparam int LOOP_PASSES = 3000;
  localparam int LOOP_WINDOW = 300;
  localparam real LOOP_MARGIN_DB = 6.0;
  localparam int LOOP_ECHO_TAPS = 10;
  localparam int LOOP_SUBBANDS[4] = '{2, 7, 19, 24};

  typedef struct packed {
    logic valid;
    logic [4:0] subband;
    logic [11:0] i;
    logic [11:0] q;
  } sample_t;

  // Design ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic ds_in_valid;
  logic [4:0] ds_in_subband;
  logic [11:0] ds_in_i;
  logic [11:0] ds_in_q;
  wire ds_out_valid;
  wire [4:0] ds_out_subband;
  wire [11:0] ds_out_i;
  wire [11:0] ds_out_q;
  logic rx_in_valid;
  logic [4:0] rx_in_subband;
  logic [11:0] rx_in_i;
  logic [11:0] rx_in_q;
  wire ec_out_valid;
  wire [4:0] ec_out_subband;
  wire [13:0] ec_out_i;
  wire [13:0] ec_out_q;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  wire reg_ack;
  wire [15:0] reg_rdata;

  privet_ec dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ds_in_valid(ds_in_valid),
    .ds_in_subband(ds_in_subband),
    .ds_in_i(ds_in_i),
    .ds_in_q(ds_in_q),
    .ds_out_valid(ds_out_valid),
    .ds_out_subband(ds_out_subband),
    .ds_out_i(ds_out_i),
    .ds_out_q(ds_out_q),
    .rx_in_valid(rx_in_valid),
    .rx_in_subband(rx_in_subband),
    .rx_in_i(rx_in_i),
    .rx_in_q(rx_in_q),
    .ec_out_valid(ec_out_valid),
    .ec_out_subband(ec_out_subband),
    .ec_out_i(ec_out_i),
    .ec_out_q(ec_out_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Run settings
  pec_model model;
  string test_name;
  int seed;
  real core_period_ns;
  real watchdog_ns;

  // Check counts
  bit differing[string];
  bit checking;
  int mismatches;
  longint core_checks;
  longint reg_checks;

  // Latency and throughput
  longint ds_accept_edges[$];
  longint rx_accept_edges[$];
  real rx_accept_power[$];
  int max_ds_latency;
  int max_rx_latency;
  longint ec_count;
  longint ec_first_edge;
  longint ec_last_edge;
  bit measure_throughput;

  // Echo measurement windows
  real window_rx_power;
  real window_residual_power;
  int window_samples;
  bit window_open;

  // Traffic settings
  int traffic_mode;
  longint traffic_phase;
  int rx_offset;
  bit ds_enabled;
  bit rx_enabled;
  bit quiet[32];
  bit rx_full_scale[32];
  int ds_amplitude;
  bit ds_full_scale;
  int receive_source;
  int noise_amplitude;
  int ds_percent;
  int rx_percent;
  int random_subbands;
  int single_subband;
  int single_rx_period;
  bit steer_by_sign;
  bit ds_sweep;
  int sweep_level;
  int subband_rx_i[32];
  int subband_rx_q[32];
  sample_t script_ds[$];
  sample_t script_rx[$];

  // Echo channel and observed downstream
  real echo_i[32][16];
  real echo_q[32][16];
  int observed_i[32][16];
  int observed_q[32][16];
  int observed_newest[32];

  // Register agent
  int agent_acks;
  int agent_rdata;
  bit register_traffic;
  int register_traffic_done;

  // Outcomes of the register reset trials
  int outcome_landed;
  int outcome_absent;
  int reads_before_reset;

  // Samples accepted at the first edge after readiness, downstream in bit 1
  int first_cycle_samples;

  // Read sent across readiness
  int readiness_value;
  bit readiness_read_done;

  // Prepared input of the closed-loop run, replayed after each reset
  sample_t replay_ds[$];
  real replay_noise_i[$];
  real replay_noise_q[$];
  int replay_full_scale;

  // Residual of the closed-loop run per subband
  bit loop_measuring;
  int loop_passes[32];
  real loop_residual[32];
  int loop_span_passes[32];
  real loop_span_residual[32];
  bit loop_used[32];
  longint loop_ds_edge[32];
  int loop_offset_errors;
  int loop_stray_outputs;

  // Read the clock period
  function automatic real period_from_plusargs();
    real period;
    period = 7.27;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // Generate clk_core
  initial begin
    clk_core = 0;
    core_period_ns = period_from_plusargs();
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Generate clk_reg with an offset that keeps its edges off clk_core edges
  initial begin
    clk_reg = 0;
    #(REG_PHASE_NS);
    forever begin
      clk_reg = 1;
      #(REG_HALF_NS);
      clk_reg = 0;
      #(REG_HALF_NS);
    end
  end

  // Report a failure
  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    mismatches++;
  endfunction

  // Stop after the first few failures
  always @(posedge clk_core)
    if (mismatches >= MISMATCH_LIMIT)
      finish_run();

  // End the run with a verdict
  function automatic void finish_run();
    $display("%s: %0d core checks, %0d register checks, %0d mismatches", test_name, core_checks, reg_checks, mismatches);
    $display("%s: %0d reads delivered, telling their read edge C + 1 from C %0d, C + 2 %0d, C + 3 %0d, C + 4 %0d times",
             test_name, model.reads_delivered, model.reads_telling[0], model.reads_telling[2], model.reads_telling[3],
             model.reads_telling[4]);
    if (mismatches == 0 && (core_checks < 1000 || reg_checks < 20)) begin
      $display("BENCH FAIL too few comparisons");
      mismatches++;
    end
    if (mismatches != 0) begin
      $error("%s failed", test_name);
      $finish;
    end
    if (max_ds_latency > 0)
      $display("FIGURE ds_latency_cycles %0d", max_ds_latency);
    if (max_rx_latency > 0)
      $display("FIGURE rx_latency_cycles %0d", max_rx_latency);
    $display("BENCH PASS");
    $finish;
  endfunction

  // Stop a run that hangs
  initial begin
    watchdog_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0t in %s", $realtime, test_name);
        mismatches = MISMATCH_LIMIT;
        $error("watchdog");
        $finish;
      end
    end
  end

  // Step the model at every edge
  always @(posedge clk_core) begin
    model.core_edge(rst_core_n, test_mode, ds_in_valid, ds_in_subband, $signed(ds_in_i), $signed(ds_in_q),
                    rx_in_valid, rx_in_subband, $signed(rx_in_i), $signed(rx_in_q));
    if (model.ds_accepted)
      ds_accept_edges.push_back(model.edge_count);
    if (model.ready && model.edge_count == model.ready_edge + 1)
      first_cycle_samples = 2 * int'(model.ds_accepted) + int'(model.rx_accepted);
    if (model.rx_accepted) begin
      rx_accept_edges.push_back(model.edge_count);
      rx_accept_power.push_back(real'($signed(rx_in_i)) ** 2 + real'($signed(rx_in_q)) ** 2);
    end
  end

  always @(posedge clk_reg)
    model.reg_edge(rst_reg_n, test_mode, reg_req, reg_we, reg_addr, reg_wdata);

  // Clear the model at once on reset assertion
  always @(negedge rst_core_n) begin
    model.core_reset_assert();
    ds_accept_edges.delete();
    rx_accept_edges.delete();
    rx_accept_power.delete();
    for (int s = 0; s < 32; s++) begin
      observed_newest[s] = 0;
      for (int k = 0; k < 16; k++) begin
        observed_i[s][k] = 0;
        observed_q[s][k] = 0;
      end
    end
  end

  always @(negedge rst_reg_n)
    model.reg_reset_assert();

  // Compare one output field, reporting a lasting difference once
  function automatic void compare_field(string name, longint seen, longint expected, bit register_side);
    if (seen == expected) begin
      differing[name] = 0;
    end
    else if (!differing.exists(name) || !differing[name]) begin
      differing[name] = 1;
      if (register_side)
        fail($sformatf("register cycle %0d at %0t, last capture %s 0x%02h at core edge %0d: %s expected 0x%04h seen 0x%04h",
                       reg_checks, $realtime, model.capture_we ? "write" : "read", model.capture_addr,
                       model.capture_edge, name, expected, seen));
      else
        fail($sformatf("core edge %0d at %0t: %s expected %0d seen %0d", model.edge_count, $realtime, name, expected, seen));
    end
  endfunction

  // Compare core outputs in the middle of each cycle
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      compare_field("ds_out_valid", ds_out_valid, model.ds_out_valid, 0);
      compare_field("ds_out_subband", ds_out_subband, model.ds_out_subband, 0);
      compare_field("ds_out_i", $signed(ds_out_i), model.ds_out_i, 0);
      compare_field("ds_out_q", $signed(ds_out_q), model.ds_out_q, 0);
      compare_field("ec_out_valid", ec_out_valid, model.ec_out_valid, 0);
      compare_field("ec_out_subband", ec_out_subband, model.ec_out_subband, 0);
      compare_field("ec_out_i", $signed(ec_out_i), model.ec_out_i, 0);
      compare_field("ec_out_q", $signed(ec_out_q), model.ec_out_q, 0);
      observe_outputs();
    end
  end

  // Compare register outputs in the middle of each cycle
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_checks++;
      compare_field("reg_ack", reg_ack, model.reg_ack, 1);
      compare_field("reg_rdata", reg_rdata, model.reg_rdata, 1);
    end
  end

  // Measure latency, throughput and residual from the design outputs
  function automatic void observe_outputs();
    int s;
    int latency;
    real rx_power;
    real residual_power;
    if (ds_out_valid === 1'b1) begin
      s = ds_out_subband;
      observed_newest[s] = (observed_newest[s] + 1) % 16;
      observed_i[s][observed_newest[s]] = $signed(ds_out_i);
      observed_q[s][observed_newest[s]] = $signed(ds_out_q);
      if (ds_accept_edges.size() > 0) begin
        latency = int'(model.edge_count - ds_accept_edges.pop_front());
        if (latency > max_ds_latency)
          max_ds_latency = latency;
      end
    end
    if (ec_out_valid === 1'b1) begin
      rx_power = 0.0;
      if (rx_accept_edges.size() > 0) begin
        latency = int'(model.edge_count - rx_accept_edges.pop_front());
        rx_power = rx_accept_power.pop_front();
        if (latency > max_rx_latency)
          max_rx_latency = latency;
      end
      residual_power = (real'($signed(ec_out_i)) / 4.0) ** 2 + (real'($signed(ec_out_q)) / 4.0) ** 2;
      if (window_open) begin
        window_rx_power += rx_power;
        window_residual_power += residual_power;
        window_samples++;
      end
      if (measure_throughput) begin
        if (ec_count == 0)
          ec_first_edge = model.edge_count;
        ec_last_edge = model.edge_count;
        ec_count++;
      end
    end
  endfunction

  // Open and close an echo measurement window
  function automatic void open_window();
    window_rx_power = 0.0;
    window_residual_power = 0.0;
    window_samples = 0;
    window_open = 1;
  endfunction

  function automatic real close_window();
    window_open = 0;
    if (window_residual_power <= 0.0)
      return 99.0;
    return 10.0 * $log10(window_rx_power / window_residual_power);
  endfunction

  // Measure the closed-loop residual of each subband at the east port
  // A pass's receive sample must come 5 edges after its subband's latest downstream sample, so the
  // cancelled sample at r + 14 must come 16 edges after the dithered one at d + 3.
  function automatic void observe_loop();
    int s;
    real energy;
    if (ds_out_valid === 1'b1)
      loop_ds_edge[ds_out_subband] = model.edge_count;
    if (ec_out_valid !== 1'b1)
      return;
    s = ec_out_subband;
    if (!loop_used[s]) begin
      loop_stray_outputs++;
      return;
    end
    if (model.edge_count - loop_ds_edge[s] != 16)
      loop_offset_errors++;
    energy = real'($signed(ec_out_i)) ** 2 + real'($signed(ec_out_q)) ** 2;
    loop_passes[s]++;
    if (loop_passes[s] > LOOP_PASSES - LOOP_WINDOW && loop_passes[s] <= LOOP_PASSES)
      loop_residual[s] += energy;
    loop_span_passes[s]++;
    loop_span_residual[s] += energy;
  endfunction

  always @(negedge clk_core)
    if (loop_measuring)
      observe_loop();

  // Give a mean power in dB
  function automatic real power_db(real sum, int count);
    if (count == 0 || sum <= 0.0)
      return -99.0;
    return 10.0 * $log10(sum / real'(count));
  endfunction

  // Acknowledge handling of the requester
  always @(negedge clk_reg) begin
    if (reg_req === 1'b1 && reg_ack === 1'b1) begin
      agent_rdata = reg_rdata;
      agent_acks++;
      reg_req = 0;
      reg_we = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = 16'($urandom);
    end
  end

  // Draw a value in a range
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Draw a full-scale value
  function automatic int full_scale_value();
    case ($urandom % 4)
      0: return 2047;
      1: return -2048;
      2: return random_range(1800, 2047);
      default: return random_range(-2048, -1800);
    endcase
  endfunction

  // Draw a value of the normalization sweep at its level
  // Subband s sends a nonzero sample once in 1, 2, 4 or 16 samples by s mod 4, so that some regressors
  // hold a single loud sample against a small divisor. Level 12 is full scale, and -2048 in every
  // fourth subband, where 16 such samples reach the largest divisor.
  function automatic int sweep_value(int s);
    int density;
    int value;
    density = (s % 4 == 3) ? 16 : 1 << (s % 4);
    if ($urandom % density != 0)
      return 0;
    if (sweep_level >= 12)
      return (s % 4 == 0) ? -2048 : full_scale_value();
    value = random_range(-(1 << sweep_level), 1 << sweep_level);
    return (value > 2047) ? 2047 : value;
  endfunction

  // Draw a residual of random sign and octave
  function automatic int sweep_residual();
    int octave;
    octave = random_range(0, 11);
    return random_range(-(1 << octave), (1 << octave) - 1);
  endfunction

  // Make a downstream sample
  function automatic sample_t downstream_sample(int s);
    sample_t sample;
    sample.valid = 1;
    sample.subband = 5'(s);
    if (quiet[s]) begin
      sample.i = 0;
      sample.q = 0;
    end
    else if (ds_sweep) begin
      sample.i = 12'(sweep_value(s));
      sample.q = 12'(sweep_value(s));
    end
    else if (ds_full_scale) begin
      sample.i = 12'(full_scale_value());
      sample.q = 12'(full_scale_value());
    end
    else begin
      sample.i = 12'(random_range(-ds_amplitude, ds_amplitude));
      sample.q = 12'(random_range(-ds_amplitude, ds_amplitude));
    end
    return sample;
  endfunction

  // Limit to 12 bits
  function automatic int clip12(real value);
    int rounded;
    rounded = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
    if (rounded > 2047)
      return 2047;
    if (rounded < -2048)
      return -2048;
    return rounded;
  endfunction

  // Make a receive sample from the echo of the observed downstream
  function automatic sample_t receive_sample(int s);
    sample_t sample;
    real sum_i;
    real sum_q;
    int position;
    sample.valid = 1;
    sample.subband = 5'(s);
    if (receive_source == RECEIVE_FULL_SCALE || rx_full_scale[s]) begin
      sample.i = 12'(full_scale_value());
      sample.q = 12'(full_scale_value());
    end
    else if (receive_source == RECEIVE_RANDOM) begin
      sample.i = 12'($urandom);
      sample.q = 12'($urandom);
    end
    else if (receive_source == RECEIVE_CONSTANT) begin
      sample.i = 12'd2047;
      sample.q = 12'd2047;
    end
    else if (receive_source == RECEIVE_SWEEP) begin
      sample.i = 12'(sweep_residual());
      sample.q = 12'(sweep_residual());
    end
    else if (receive_source == RECEIVE_SUBBAND) begin
      sample.i = 12'(subband_rx_i[s]);
      sample.q = 12'(subband_rx_q[s]);
    end
    else begin
      sum_i = 0.0;
      sum_q = 0.0;
      for (int k = 0; k < 16; k++) begin
        position = (observed_newest[s] - k + 16) % 16;
        sum_i += echo_i[s][k] * observed_i[s][position] - echo_q[s][k] * observed_q[s][position];
        sum_q += echo_i[s][k] * observed_q[s][position] + echo_q[s][k] * observed_i[s][position];
      end
      sample.i = 12'(clip12(sum_i + random_range(-noise_amplitude, noise_amplitude)));
      sample.q = 12'(clip12(sum_q + random_range(-noise_amplitude, noise_amplitude)));
    end
    return sample;
  endfunction

  // Draw an echo channel per subband
  function automatic void draw_echo(real strength, real decay);
    real angle;
    real amplitude;
    for (int s = 0; s < 32; s++) begin
      amplitude = strength;
      for (int k = 0; k < 16; k++) begin
        angle = 6.283185307 * real'($urandom % 1000) / 1000.0;
        echo_i[s][k] = amplitude * $cos(angle);
        echo_q[s][k] = amplitude * $sin(angle);
        amplitude = amplitude * decay;
      end
    end
  endfunction

  // Draw a real value, uniform in a range
  function automatic real uniform_real(real low, real high);
    return low + (high - low) * real'(int'($urandom >> 8)) / 16777216.0;
  endfunction

  // Draw a decaying echo per subband, tap k uniform within 0.5 / (1 + k) in I and Q
  function automatic void draw_decaying_echo(int taps);
    real bound;
    for (int s = 0; s < 32; s++) begin
      for (int k = 0; k < 16; k++) begin
        bound = 0.5 / real'(1 + k);
        echo_i[s][k] = (k < taps) ? uniform_real(-bound, bound) : 0.0;
        echo_q[s][k] = (k < taps) ? uniform_real(-bound, bound) : 0.0;
      end
    end
  endfunction

  // Make a receive sample from the echo of the observed downstream and a prepared noise
  function automatic sample_t echo_sample(int s, real noise_i, real noise_q);
    sample_t sample;
    real sum_i;
    real sum_q;
    int position;
    int i;
    int q;
    sum_i = noise_i;
    sum_q = noise_q;
    for (int k = 0; k < 16; k++) begin
      position = (observed_newest[s] - k + 16) % 16;
      sum_i += echo_i[s][k] * observed_i[s][position] - echo_q[s][k] * observed_q[s][position];
      sum_q += echo_i[s][k] * observed_q[s][position] + echo_q[s][k] * observed_i[s][position];
    end
    i = clip12(sum_i);
    q = clip12(sum_q);
    if (i == 2047 || i == -2048 || q == 2047 || q == -2048)
      replay_full_scale++;
    sample.valid = 1;
    sample.subband = 5'(s);
    sample.i = 12'(i);
    sample.q = 12'(q);
    return sample;
  endfunction

  // Drive the sample streams once per cycle
  function automatic void drive_streams();
    sample_t ds_sample;
    sample_t rx_sample;
    longint index;
    ds_sample = sample_t'({1'b0, 29'($urandom)});
    rx_sample = sample_t'({1'b0, 29'($urandom)});
    case (traffic_mode)
      TRAFFIC_ROUND_ROBIN: begin
        if (ds_enabled && traffic_phase % 8 == 0)
          ds_sample = downstream_sample(int'((traffic_phase / 8) % 32));
        index = traffic_phase - rx_offset;
        if (rx_enabled && index >= 0 && index % 8 == 0)
          rx_sample = receive_sample(int'((index / 8) % 32));
      end
      TRAFFIC_RANDOM: begin
        if (ds_enabled && random_range(1, 100) <= ds_percent)
          ds_sample = downstream_sample(random_range(0, random_subbands - 1));
        if (rx_enabled && random_range(1, 100) <= rx_percent)
          rx_sample = receive_sample(random_range(0, random_subbands - 1));
      end
      TRAFFIC_SINGLE: begin
        if (ds_enabled && traffic_phase % 8 == 0 && steer_by_sign && !model.prbs[22])
          ds_sample = downstream_sample((single_subband + 1) % 32);
        else if (ds_enabled && traffic_phase % 8 == 0)
          ds_sample = downstream_sample(single_subband);
        index = traffic_phase - rx_offset;
        if (rx_enabled && index >= 0 && index % single_rx_period == 0)
          rx_sample = receive_sample(single_subband);
      end
      TRAFFIC_SCRIPT: begin
        if (script_ds.size() > 0)
          ds_sample = script_ds.pop_front();
        if (script_rx.size() > 0)
          rx_sample = script_rx.pop_front();
      end
      TRAFFIC_REPLAY: begin
        index = traffic_phase / 8;
        if (ds_enabled && traffic_phase % 8 == 0 && index < replay_ds.size())
          ds_sample = replay_ds[index];
        index = (traffic_phase - rx_offset) / 8;
        if (rx_enabled && traffic_phase >= rx_offset && (traffic_phase - rx_offset) % 8 == 0
            && index < replay_noise_i.size())
          rx_sample = echo_sample(replay_ds[index].subband, replay_noise_i[index], replay_noise_q[index]);
      end
      default: ;
    endcase
    traffic_phase++;
    ds_in_valid = ds_sample.valid;
    ds_in_subband = ds_sample.subband;
    ds_in_i = ds_sample.i;
    ds_in_q = ds_sample.q;
    rx_in_valid = rx_sample.valid;
    rx_in_subband = rx_sample.subband;
    rx_in_i = rx_sample.i;
    rx_in_q = rx_sample.q;
    scan_in = 9'($urandom);
  endfunction

  // Drive inputs a quarter period after each edge
  always @(posedge clk_core) begin
    #(core_period_ns / 4.0);
    drive_streams();
  end

  // Start and stop traffic
  function automatic void start_traffic(int mode);
    traffic_mode = mode;
    traffic_phase = 0;
    ds_enabled = 1;
    rx_enabled = 1;
  endfunction

  // Wait some core cycles, to the middle of a cycle
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(core_period_ns / 8.0);
  endtask

  // Wait until no clock edge is near
  function automatic bit near_edge(real at);
    real half;
    real core_offset;
    real reg_offset;
    half = core_period_ns / 2.0;
    core_offset = at - half * $floor(at / half);
    reg_offset = (at - REG_PHASE_NS) - REG_HALF_NS * $floor((at - REG_PHASE_NS) / REG_HALF_NS);
    return core_offset < EDGE_MARGIN_NS || core_offset > half - EDGE_MARGIN_NS
        || reg_offset < EDGE_MARGIN_NS || reg_offset > REG_HALF_NS - EDGE_MARGIN_NS;
  endfunction

  task automatic wait_clear_of_edges();
    while (near_edge($realtime))
      #0.25;
  endtask

  // Assert and release the resets at their minimum lengths
  task automatic pulse_reset(int kind, real extra_ns);
    wait_clear_of_edges();
    if (kind != RESET_REG)
      rst_core_n = 0;
    if (kind != RESET_CORE)
      rst_reg_n = 0;
    if (kind == RESET_CORE) begin
      #(CORE_RESET_NS + extra_ns);
      wait_clear_of_edges();
      rst_core_n = 1;
    end
    else if (kind == RESET_REG) begin
      #(REG_RESET_NS + extra_ns);
      wait_clear_of_edges();
      rst_reg_n = 1;
    end
    else begin
      #(CORE_RESET_NS + extra_ns);
      wait_clear_of_edges();
      rst_core_n = 1;
      #(REG_RESET_NS - CORE_RESET_NS);
      wait_clear_of_edges();
      rst_reg_n = 1;
    end
  endtask

  // Wait until the core is ready
  // The clear of 256 words starts at the first edge after the release in test mode, where the reset
  // synchronizer is bypassed, and two edges later otherwise.
  task automatic wait_ready();
    int count;
    longint clear_start;
    count = 0;
    while (!(model.ready && rst_core_n === 1'b1)) begin
      @(posedge clk_core);
      count++;
      if (count > 2000) begin
        fail("core never became ready");
        finish_run();
      end
    end
    #(core_period_ns / 8.0);
    clear_start = model.release_edge + (test_mode ? 0 : 2);
    if (model.ready_edge != clear_start + 255)
      fail($sformatf("ready at edge %0d after a release at edge %0d in %s mode", model.ready_edge,
                     model.release_edge, test_mode ? "test" : "function"));
  endtask

  // Carry out one register access as the requester
  task automatic register_access(bit write, int addr, int data, output int rdata);
    int acks_before;
    int count;
    @(negedge clk_reg);
    count = 0;
    while (reg_ack === 1'b1 || reg_req === 1'b1) begin
      @(negedge clk_reg);
      count++;
      if (count > 400) begin
        fail("register port never idle");
        finish_run();
      end
    end
    acks_before = agent_acks;
    reg_we = write;
    reg_addr = 8'(addr);
    reg_wdata = 16'(data);
    reg_req = 1;
    count = 0;
    while (agent_acks == acks_before || reg_ack === 1'b1) begin
      @(negedge clk_reg);
      count++;
      if (count > 400) begin
        fail($sformatf("register access to 0x%02h never acknowledged", addr));
        finish_run();
      end
    end
    rdata = agent_rdata;
  endtask

  task automatic register_write(int addr, int data);
    int ignored;
    register_access(1, addr, data, ignored);
  endtask

  // Read a register and check it against an expected value
  task automatic register_expect(int addr, int expected);
    int value;
    register_access(0, addr, 0, value);
    if (value != expected)
      fail($sformatf("register 0x%02h read 0x%04h, expected 0x%04h", addr, value, expected));
  endtask

  // Send random register reads for a number of core cycles
  task automatic reads_during(int cycles);
    int value;
    int addr;
    longint end_edge;
    end_edge = model.edge_count + cycles;
    while (model.edge_count + 40 < end_edge) begin
      case ($urandom % 6)
        0: addr = ADDR_POWER + random_range(0, 31);
        1: addr = ADDR_MAG + random_range(0, 31);
        2: addr = ADDR_GAIN + random_range(0, 31);
        3: addr = ADDR_MU + random_range(0, 31);
        4: addr = ADDR_STATUS;
        default: addr = random_range(0, 255);
      endcase
      register_access(0, addr, 0, value);
    end
    while (model.edge_count < end_edge)
      core_cycles(1);
  endtask

  // Run random register traffic in the background
  task automatic background_registers();
    int value;
    while (register_traffic) begin
      if ($urandom % 4 == 0)
        register_access(1, random_range(ADDR_P_LOUD, ADDR_MAG_LO), 16'($urandom), value);
      else
        register_access(0, random_range(0, 255), 0, value);
    end
    register_traffic_done++;
  endtask

  // Print the saturation counts of the model
  function automatic void print_saturations();
    $display("%s: saturated taps %0d, residuals %0d, steps %0d, dither %0d, magnitudes %0d",
             test_name, model.saturated_taps, model.saturated_residuals, model.saturated_steps,
             model.saturated_dither, model.saturated_magnitudes);
    $display("%s: correlator updates %0d, skipped %0d, level events %0d, repeats %0d",
             test_name, model.correlator_updates, model.skipped_updates, model.level_events, model.repeats);
  endfunction

  // Set every gain and step size in manual mode
  task automatic set_all_gains(int gain, int step);
    for (int s = 0; s < 32; s++) begin
      register_write(ADDR_GAIN + s, gain);
      register_write(ADDR_MU + s, step);
    end
  endtask

  // Sustained full-rate workload through an echo channel
  task automatic test_workload();
    int rounds;
    real start_db;
    real final_db;
    real rate;
    real traffic_start_ns;
    real traffic_end_ns;
    rounds = 600;
    watchdog_ns = 2.0e6 + rounds * 256.0 * core_period_ns * 1.5;
    register_write(ADDR_MU_LIMITS, 16'h8060);
    register_expect(ADDR_CTRL, 16'h0007);
    draw_echo(0.5, 0.8);
    ds_amplitude = 700;
    noise_amplitude = 2;
    receive_source = RECEIVE_ECHO;
    rx_offset = 5;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    traffic_start_ns = $realtime;
    measure_throughput = 1;
    core_cycles(300);
    open_window();
    core_cycles(256 * 4);
    start_db = close_window();
    $display("workload: echo return loss enhancement at start %0.1f dB", start_db);
    for (int round = 5; round < rounds; round += 50) begin
      open_window();
      reads_during(256 * 50);
      final_db = close_window();
      $display("workload: round %0d of %0d, echo return loss enhancement %0.1f dB over %0d samples",
               round + 50, rounds, final_db, window_samples);
    end
    traffic_mode = TRAFFIC_OFF;
    traffic_end_ns = $realtime;
    core_cycles(40);
    measure_throughput = 0;
    rate = real'(ec_last_edge - ec_first_edge) / real'(ec_count - 1);
    print_saturations();
    $display("FIGURE cycles_per_sample %0.2f", rate);
    $display("FIGURE echo_return_loss_enhancement_db %0.1f", final_db);
    $display("FIGURE workload_start_ns %0.0f", traffic_start_ns);
    $display("FIGURE workload_end_ns %0.0f", traffic_end_ns);
    if (rate > 8.0)
      fail($sformatf("throughput of %0.2f cycles per sample is below the full rate", rate));
    if (final_db < 20.0 || final_db < start_db + 15.0)
      fail($sformatf("echo not cancelled: %0.1f dB at start, %0.1f dB at end", start_db, final_db));
    if (model.level_events == 0)
      fail("the level controller never acted");
  endtask

  // Sweep the offset between the streams
  task automatic test_offsets();
    watchdog_ns = 2.0e6 + 16 * 5 * 256.0 * core_period_ns * 1.5;
    draw_echo(0.5, 0.8);
    ds_amplitude = 1000;
    noise_amplitude = 4;
    receive_source = RECEIVE_ECHO;
    rx_offset = 0;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    for (int offset = 0; offset < 16; offset++) begin
      rx_enabled = 0;
      core_cycles(40);
      rx_offset = offset;
      rx_enabled = 1;
      reads_during(256 * 4);
      $display("offsets: receive stream %0d cycles after downstream, %0d repeats so far", offset, model.repeats);
    end
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    if (model.repeats != 0)
      fail("round robin traffic made repeats");
    print_saturations();
  endtask

  // Quiet subband, full scale and quiet then loud
  task automatic test_saturation();
    real loud_db;
    int value;
    int saturated_reads;
    watchdog_ns = 4.0e6;

    // Run one quiet subband against full-scale receive
    register_write(ADDR_CTRL, 16'h0006);
    register_write(ADDR_GAIN + 20, 1);
    register_write(ADDR_MU + 20, 255);
    draw_echo(0.5, 0.8);
    ds_amplitude = 1000;
    noise_amplitude = 2;
    receive_source = RECEIVE_ECHO;
    quiet[20] = 1;
    rx_full_scale[20] = 1;
    rx_offset = 3;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    reads_during(256 * 30);
    register_expect(ADDR_POWER + 20, 0);
    $display("saturation: quiet subband 20 with full-scale receive done, taps saturated %0d times",
             model.saturated_taps);
    traffic_mode = TRAFFIC_OFF;
    quiet[20] = 0;
    rx_full_scale[20] = 0;
    core_cycles(40);

    // Drive an echo stronger than the taps can hold, with the largest gains and steps
    register_write(ADDR_P_MIN, 0);
    set_all_gains(255, 255);
    ds_full_scale = 0;
    ds_amplitude = 250;
    receive_source = RECEIVE_ECHO;
    draw_echo(5.0, 0.5);
    start_traffic(TRAFFIC_ROUND_ROBIN);
    reads_during(256 * 40);
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    $display("saturation: strong echo done");

    // Drive full scale with the largest gains and steps
    ds_full_scale = 1;
    receive_source = RECEIVE_FULL_SCALE;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    reads_during(256 * 20);
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    $display("saturation: full scale done");
    print_saturations();
    if (model.saturated_taps == 0 || model.saturated_residuals == 0 || model.saturated_dither == 0
        || model.saturated_steps == 0)
      fail("saturation of taps, residuals, steps and dither was not reached");

    // Let one subband fall quiet, then loud again
    register_write(ADDR_P_MIN, 2);
    draw_echo(0.5, 0.8);
    register_write(ADDR_GAIN + 9, 16);
    register_write(ADDR_MU + 9, 255);
    ds_full_scale = 0;
    ds_amplitude = 1000;
    receive_source = RECEIVE_ECHO;
    single_subband = 9;
    single_rx_period = 24;
    rx_offset = 6;
    start_traffic(TRAFFIC_SINGLE);
    core_cycles(8 * 200);
    quiet[9] = 1;
    core_cycles(8 * 400);
    register_access(0, ADDR_POWER + 9, 0, value);
    $display("saturation: subband 9 quiet, power %0d against floor %0d", model.power[9], 256 * model.p_min);
    if (value > 2)
      fail($sformatf("power of the quiet subband did not fall to the floor: 0x%04h", value));
    quiet[9] = 0;
    core_cycles(8 * 900);
    open_window();
    core_cycles(8 * 300);
    loud_db = close_window();
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    $display("saturation: quiet then loud, echo return loss enhancement %0.1f dB at the end", loud_db);
    if (loud_db < 10.0)
      fail($sformatf("residual not bounded after quiet then loud: %0.1f dB", loud_db));

    // Saturate MAG: steer every downstream sample with dither sign 1 to subband 12, so that its
    // 16 integrators all add the same constant residual over windows of 128 updates
    register_write(ADDR_CTRL, 16'h000e);
    register_write(ADDR_MU + 12, 0);
    register_write(ADDR_GAIN + 12, 100);
    register_write(ADDR_GAIN + 13, 100);
    quiet[12] = 1;
    quiet[13] = 1;
    receive_source = RECEIVE_CONSTANT;
    single_subband = 12;
    single_rx_period = 24;
    rx_offset = 6;
    steer_by_sign = 1;
    start_traffic(TRAFFIC_SINGLE);
    core_cycles(24 * 300);
    saturated_reads = 0;
    for (int n = 0; n < 200; n++) begin
      register_access(0, ADDR_MAG + 12, 0, value);
      if (value == 16'hffff)
        saturated_reads++;
    end
    traffic_mode = TRAFFIC_OFF;
    steer_by_sign = 0;
    core_cycles(60);
    $display("saturation: magnitude of subband 12 saturated %0d times, read as 0xFFFF %0d times",
             model.saturated_magnitudes, saturated_reads);
    if (saturated_reads == 0)
      fail("MAG never read saturated");
    print_saturations();
  endtask

  // Name a reset kind
  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_REG: return "register reset";
      default: return "both resets";
    endcase
  endfunction

  // Wait until the accesses after a given acknowledge count are done
  task automatic wait_access_done(int acks_before, int trial);
    int count;
    count = 0;
    while (agent_acks == acks_before || reg_ack === 1'b1 || reg_req === 1'b1) begin
      @(negedge clk_reg);
      count++;
      if (count > 400) begin
        fail($sformatf("trial %0d: access never completed after the reset", trial));
        finish_run();
      end
    end
  endtask

  // One register transfer met by a reset
  task automatic register_reset_trial(int kind, bit write, int delay, int trial);
    int prior;
    int value;
    int reset_value;
    int acks_before;
    int first_rdata;
    int rdata;
    prior = 16'h1000 + trial * 4;
    value = prior + 1;
    reset_value = 16'hffff;
    register_write(ADDR_P_LOUD, prior);

    // Raise the access
    @(negedge clk_reg);
    acks_before = agent_acks;
    reg_we = write;
    reg_addr = ADDR_P_LOUD;
    reg_wdata = 16'(value);
    reg_req = 1;

    // Meet it with the reset after a swept delay
    repeat (delay) @(posedge clk_core);
    #(core_period_ns * 0.3);
    wait_clear_of_edges();
    if (kind == RESET_CORE) begin
      pulse_reset(kind, 0.0);
      wait_access_done(acks_before, trial);
      first_rdata = agent_rdata;

      // Send the read-back while the core clears, so it waits for readiness
      if (!model.ready)
        register_access(0, ADDR_P_LOUD, 0, rdata);
      if (model.first_capture_edge != model.ready_edge + 1)
        fail($sformatf("trial %0d: first access after the core reset captured at edge %0d, ready at %0d",
                       trial, model.first_capture_edge, model.ready_edge));
      if (!write && first_rdata != prior && first_rdata != reset_value)
        fail($sformatf("trial %0d: read met by a core reset returned 0x%04h", trial, first_rdata));
      if (!write && first_rdata == prior)
        reads_before_reset++;
      register_access(0, ADDR_P_LOUD, 0, rdata);
      if (rdata != reset_value && !(write && rdata == value))
        fail($sformatf("trial %0d: after a core reset 0x%02h read 0x%04h", trial, ADDR_P_LOUD, rdata));
      if (rdata == value)
        outcome_landed++;
      else
        outcome_absent++;
    end
    else begin

      // Turn the request into a read-back held through the reset
      reg_we = 0;
      reg_addr = ADDR_P_LOUD;
      reg_req = 1;
      acks_before = agent_acks;
      pulse_reset(kind, 0.0);
      wait_access_done(acks_before, trial);
      rdata = agent_rdata;
      if (kind == RESET_REG && rdata != prior && !(write && rdata == value))
        fail($sformatf("trial %0d: after a register reset 0x%02h read 0x%04h, not whole", trial, ADDR_P_LOUD, rdata));
      if (rdata == value)
        outcome_landed++;
      else
        outcome_absent++;
      if (kind == RESET_BOTH && rdata != reset_value)
        fail($sformatf("trial %0d: after both resets 0x%02h read 0x%04h", trial, ADDR_P_LOUD, rdata));
      if (kind == RESET_BOTH && model.first_capture_edge != model.ready_edge + 1)
        fail($sformatf("trial %0d: first access after both resets captured at edge %0d, ready at %0d",
                       trial, model.first_capture_edge, model.ready_edge));
    end
    wait_ready();
  endtask

  // Resets met by register transfers at every cycle
  task automatic test_register_resets();
    int trial;
    watchdog_ns = 3.0e6;
    trial = 0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int write = 0; write < 2; write++) begin
        outcome_landed = 0;
        outcome_absent = 0;
        reads_before_reset = 0;
        for (int delay = 0; delay < TRIAL_OFFSETS; delay++) begin
          register_reset_trial(kind, write[0], delay, trial);
          trial++;
        end
        if (write)
          $display("register resets: %s met by a write at %0d offsets done, the write landed %0d times and was dropped %0d times",
                   reset_name(kind), TRIAL_OFFSETS, outcome_landed, outcome_absent);
        else if (kind == RESET_CORE)
          $display("register resets: %s met by a read at %0d offsets done, %0d reads returned the value from before the reset",
                   reset_name(kind), TRIAL_OFFSETS, reads_before_reset);
        else
          $display("register resets: %s met by a read at %0d offsets done", reset_name(kind), TRIAL_OFFSETS);
      end
    end
  endtask

  // Send a read while the core clears, unless one is in flight
  task automatic read_across_readiness();
    readiness_value = -1;
    while (register_traffic_done == 0)
      @(negedge clk_reg);
    if (!model.ready)
      register_access(0, ADDR_CTRL, 0, readiness_value);
    readiness_read_done = 1;
  endtask

  // Resets in mid-traffic from random states
  task automatic test_traffic_resets();
    int kind;
    int value;
    watchdog_ns = 3.0e6;
    draw_echo(0.5, 0.8);
    ds_amplitude = 1500;
    noise_amplitude = 8;
    receive_source = RECEIVE_ECHO;
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;

      // Randomize traffic and registers
      ds_percent = random_range(5, 40);
      rx_percent = random_range(5, 40);
      random_subbands = random_range(1, 32);
      rx_offset = random_range(0, 15);
      start_traffic(round % 2 == 0 ? TRAFFIC_ROUND_ROBIN : TRAFFIC_RANDOM);
      register_traffic = 1;
      register_traffic_done = 0;
      fork
        background_registers();
      join_none
      core_cycles(random_range(400, 3000));

      // Reset at a random moment, with traffic running
      #(random_range(0, 7000) * 0.001);
      register_traffic = 0;
      pulse_reset(kind, (round < 3) ? 0.0 : random_range(0, 200) * 1.0);

      // Access in the first cycle after the reset ends
      if (kind == RESET_REG) begin
        register_access(0, ADDR_ID, 0, value);
        if (value != 16'hec10)
          fail($sformatf("ID read 0x%04h after the register reset", value));
        while (register_traffic_done == 0)
          @(negedge clk_reg);
      end
      else begin
        readiness_read_done = 0;
        fork
          read_across_readiness();
        join_none

        // Offer samples at the edges around readiness
        traffic_mode = TRAFFIC_OFF;
        while (!(model.clear_word >= 253 || model.ready))
          core_cycles(1);
        for (int n = 0; n < 5; n++) begin
          script_ds.push_back(downstream_sample(random_range(0, 31)));
          script_rx.push_back(receive_sample(random_range(0, 31)));
        end
        traffic_mode = TRAFFIC_SCRIPT;
        wait_ready();
        core_cycles(8);
        while (!readiness_read_done)
          @(negedge clk_reg);
        if (readiness_value != -1 && readiness_value != 16'h0007)
          fail($sformatf("CTRL read 0x%04h after the core reset", readiness_value));
        if (model.first_capture_edge != model.ready_edge + 1)
          fail($sformatf("register request pending at readiness captured at edge %0d, ready at %0d",
                         model.first_capture_edge, model.ready_edge));
        if (first_cycle_samples != 3)
          fail("samples offered at the first edge after readiness were not both accepted");
        register_expect(ADDR_STATUS, 16'h0003);
      end
      $display("traffic resets: round %0d, %s done at %0t", round, reset_name(kind), $realtime);
    end
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    print_saturations();
  endtask

  // Push a scripted sample at a cycle offset
  function automatic void script_at(bit receive, int cycle, int s, int i, int q);
    sample_t sample;
    sample.valid = 1;
    sample.subband = 5'(s);
    sample.i = 12'(i);
    sample.q = 12'(q);
    if (receive) begin
      while (script_rx.size() <= cycle)
        script_rx.push_back(sample_t'({1'b0, 29'($urandom)}));
      script_rx[cycle] = sample;
    end
    else begin
      while (script_ds.size() <= cycle)
        script_ds.push_back(sample_t'({1'b0, 29'($urandom)}));
      script_ds[cycle] = sample;
    end
  endfunction

  // Drop a downstream sample at a given edge after the next capture
  task automatic drop_after_capture(int margin);
    do
      core_cycles(1);
    while (!model.captured);
    script_at(0, margin - 2, 1, 10, 10);
    script_at(0, margin - 1, 2, 20, 20);
    traffic_mode = TRAFFIC_SCRIPT;
  endtask

  // Find the first core edge after a time, counting edges as the model does
  function automatic longint core_edge_after(real at);
    return longint'($ceil((at - core_period_ns / 2.0) / core_period_ns)) + 1;
  endfunction

  // Clear SKIP_COUNT at its commit edge while a skip is counted margin edges later
  task automatic skip_meets_clear(int margin, output int value);
    real raise_at;
    real request_at;
    longint capture;
    longint counted;
    longint first_edge;
    pulse_reset(RESET_CORE, 0.0);
    wait_ready();
    @(negedge clk_reg);
    raise_at = $realtime + 2.0 * REG_HALF_NS * $ceil(32.0 * core_period_ns / (2.0 * REG_HALF_NS));

    // Predict the capture: port register, request flop, two synchronizer stages
    request_at = raise_at + 3.0 * REG_HALF_NS;
    capture = core_edge_after(request_at) + 2;
    counted = capture + 4 + margin;

    // Schedule three due passes, the third skipped at counted - 1
    core_cycles(1);
    first_edge = model.edge_count + 1;
    for (int n = 0; n < 3; n++)
      script_at(1, int'(counted - 32 - first_edge) + 8 * n, 2 * n, 100, 100);
    traffic_mode = TRAFFIC_SCRIPT;

    // Raise the clearing write exactly at the planned time
    #(raise_at - $realtime);
    reg_we = 1;
    reg_addr = ADDR_SKIP_COUNT;
    reg_wdata = 0;
    reg_req = 1;
    while (reg_req === 1'b1 || reg_ack === 1'b1)
      @(negedge clk_reg);
    if (model.capture_edge != capture)
      fail($sformatf("capture predicted at edge %0d, model captured at %0d", capture, model.capture_edge));
    run_script();
    register_access(0, ADDR_SKIP_COUNT, 0, value);
  endtask

  // Run the script to its end
  task automatic run_script();
    traffic_mode = TRAFFIC_SCRIPT;
    while (script_ds.size() > 0 || script_rx.size() > 0)
      core_cycles(1);
    core_cycles(40);
  endtask

  // Plan an access on a clk_reg falling edge at least 32 core cycles ahead
  // The capture follows the port register, the request flop and two synchronizer stages.
  task automatic plan_access(output real raise_at, output longint capture);
    @(negedge clk_reg);
    raise_at = $realtime + 2.0 * REG_HALF_NS * $ceil(32.0 * core_period_ns / (2.0 * REG_HALF_NS));
    capture = core_edge_after(raise_at + 3.0 * REG_HALF_NS) + 2;
  endtask

  // Raise a planned access at its time and wait for its acknowledge
  task automatic raise_planned(bit write, int addr, int data, real raise_at, longint capture, output int value);
    #(raise_at - $realtime);
    reg_we = write;
    reg_addr = 8'(addr);
    reg_wdata = 16'(data);
    reg_req = 1;
    while (reg_req === 1'b1 || reg_ack === 1'b1)
      @(negedge clk_reg);
    value = agent_rdata;
    if (model.capture_edge != capture)
      fail($sformatf("capture predicted at edge %0d, model captured at %0d", capture, model.capture_edge));
  endtask

  // Count the edges around the read edge that the last read told apart from it
  function automatic void count_telling(ref int telling[5]);
    for (int k = 0; k < 5; k++)
      if (k != 1 && model.held_edge_known[k] && model.held_edge_value[k] != model.held_edge_value[1])
        telling[k]++;
  endfunction

  // Read STATUS and POWER with their change swept over the edges around the read edge C + 1
  // A drop at edge x sets its status bit at x + 1. A downstream sample accepted at d stores its power
  // at d + 5, one edge after the pass sees it. Each sweep holds a read whose value differs at C, at
  // C + 2, at C + 3 and at C + 4 from the one after C + 1, so a read of any other edge fails.
  task automatic read_edge_sweep(ref int telling[5]);
    real raise_at;
    longint capture;
    longint first_edge;
    longint change_edge;
    int value;
    int old_value;
    int new_value;

    // Drop a downstream sample at C - 1 to C + 3
    for (int offset = -1; offset <= 3; offset++) begin
      register_write(ADDR_STATUS, 16'h001f);
      plan_access(raise_at, capture);
      core_cycles(1);
      first_edge = model.edge_count + 1;
      change_edge = capture + offset;
      script_at(0, int'(change_edge - 1 - first_edge), 1, 10, 10);
      script_at(0, int'(change_edge - first_edge), 2, 20, 20);
      traffic_mode = TRAFFIC_SCRIPT;
      raise_planned(0, ADDR_STATUS, 0, raise_at, capture, value);
      run_script();
      count_telling(telling);
      if (value != ((offset <= 0) ? 1 : 0))
        fail($sformatf("STATUS read 0x%04h with a drop at C + %0d", value, offset));
    end
    register_write(ADDR_STATUS, 16'h001f);

    // Accept a loud downstream sample at C - 5 to C - 1
    for (int offset = -5; offset <= -1; offset++) begin
      plan_access(raise_at, capture);
      core_cycles(1);
      first_edge = model.edge_count + 1;
      change_edge = capture + offset;
      old_value = model.read_register(ADDR_POWER + 11);
      script_at(0, int'(change_edge - first_edge), 11, 2000, -2000);
      traffic_mode = TRAFFIC_SCRIPT;
      raise_planned(0, ADDR_POWER + 11, 0, raise_at, capture, value);
      run_script();
      new_value = model.read_register(ADDR_POWER + 11);
      count_telling(telling);
      if (old_value == new_value)
        fail($sformatf("POWER of subband 11 did not change with a sample at C - %0d", -offset));
      if (value != ((offset + 5 <= 1) ? new_value : old_value))
        fail($sformatf("POWER read 0x%04h with a sample at C - %0d, 0x%04h before and 0x%04h after",
                       value, -offset, old_value, new_value));
    end
  endtask

  // Overruns, repeats, register ownership, status and skips
  task automatic test_hazards();
    int value;
    int telling[5];
    int gain_before;
    int subband;
    int previous;
    int latest;
    watchdog_ns = 3.0e6;
    draw_echo(0.5, 0.8);
    ds_amplitude = 1000;
    noise_amplitude = 4;
    receive_source = RECEIVE_ECHO;

    // Meet each level event, at r + 34, with a downstream sample of its subband from r + 31 to r + 35
    register_write(ADDR_CTRL, 16'h0001);
    register_write(ADDR_GAIN_LIMITS, 16'h5050);
    for (int k = 0; k < 5; k++) begin
      script_at(1, 0, 2 * k, 500, 500);
      script_at(0, 31 + k, 2 * k, 0, 0);
      run_script();
    end
    register_write(ADDR_CTRL, 16'h0007);
    register_write(ADDR_GAIN_LIMITS, 16'h4001);
    $display("hazards: level events against downstream samples done");

    // Overrun the downstream stream
    for (int gap = 1; gap <= 8; gap++) begin
      script_at(0, 0, 3, 100, -100);
      script_at(0, gap, 4, 200, -200);
      run_script();
      register_expect(ADDR_STATUS, gap < 8 ? 16'h0001 : 16'h0000);
      register_write(ADDR_STATUS, 16'h001f);
    end
    $display("hazards: downstream overrun done");

    // Overrun the receive stream
    for (int gap = 1; gap <= 8; gap++) begin
      script_at(1, 0, 5, 100, -100);
      script_at(1, gap, 6, 200, -200);
      run_script();
      register_expect(ADDR_STATUS, gap < 8 ? 16'h0002 : 16'h0000);
      register_write(ADDR_STATUS, 16'h001f);
    end
    $display("hazards: receive overrun done");

    // Repeat a subband within and just past 20 cycles
    for (int gap = 8; gap <= 24; gap++) begin
      script_at(1, 0, 7, 300, 301);
      script_at(1, gap, 7, -300, -301);
      script_at(1, gap + 21, 7, 5, 6);
      run_script();
      register_expect(ADDR_STATUS, gap <= 20 ? 16'h0004 : 16'h0000);
      register_write(ADDR_STATUS, 16'h001f);
    end
    $display("hazards: repeats done, %0d repeats", model.repeats);

    // Write gains in automatic mode
    register_access(0, ADDR_GAIN + 5, 0, gain_before);
    register_write(ADDR_GAIN + 5, 16'h00aa);
    register_expect(ADDR_GAIN + 5, gain_before);
    register_expect(ADDR_STATUS, 16'h0008);
    register_write(ADDR_MU + 6, 16'h0055);
    register_write(ADDR_STATUS, 16'h0008);
    register_expect(ADDR_STATUS, 16'h0000);
    $display("hazards: automatic mode writes ignored");

    // Write gains and steps in manual mode under traffic
    register_write(ADDR_CTRL, 16'h0000);
    rx_offset = 6;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    for (int s = 0; s < 32; s++) begin
      register_write(ADDR_GAIN + s, random_range(0, 255));
      register_write(ADDR_MU + s, random_range(0, 255));
    end
    register_access(0, ADDR_STATUS, 0, value);
    if (value[WRITE_IGNORED])
      fail("a manual mode write was flagged as ignored");
    register_write(ADDR_STATUS, 16'h001f);
    register_write(ADDR_GAIN + 31, 16'hff00);
    register_expect(ADDR_GAIN + 31, 16'h0000);
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    $display("hazards: manual mode writes done");

    // Clear status while the same bit sets at the commit edge, or one edge before
    for (int margin = 2; margin <= 3; margin++) begin
      fork
        register_write(ADDR_STATUS, 16'h001f);
        drop_after_capture(margin);
      join
      register_expect(ADDR_STATUS, margin == 3 ? 16'h0001 : 16'h0000);
      register_write(ADDR_STATUS, 16'h001f);
    end
    $display("hazards: status clear against a set at the same edge done, %0d clears met a set", model.status_meetings);

    // Read STATUS and POWER with their change at each edge around the read edge
    for (int k = 0; k < 5; k++)
      telling[k] = 0;
    read_edge_sweep(telling);
    $display("hazards: reads around the read edge done, telling C + 1 from C %0d, C + 2 %0d, C + 3 %0d, C + 4 %0d times",
             telling[0], telling[2], telling[3], telling[4]);
    for (int k = 0; k < 5; k++)
      if (k != 1 && telling[k] == 0)
        fail($sformatf("no read around the read edge told C + 1 from C + %0d", k));

    // Overflow the correlator queue: after a core reset every even subband is due, so even
    // subbands 8 cycles apart fill it, and a random order at full rate follows
    pulse_reset(RESET_CORE, 0.0);
    wait_ready();
    previous = 0;
    latest = 1;
    for (int n = 0; n < 200; n++) begin
      if (n < 16) begin
        subband = 2 * n;
      end
      else begin
        do
          subband = random_range(0, 31);
        while (subband == previous || subband == latest);
      end
      previous = latest;
      latest = subband;
      script_at(0, 8 * n, subband, random_range(-900, 900), random_range(-900, 900));
      script_at(1, 8 * n + 4, subband, random_range(-900, 900), random_range(-900, 900));
    end
    traffic_mode = TRAFFIC_SCRIPT;
    core_cycles(300);
    register_access(0, ADDR_SKIP_COUNT, 0, value);
    if (value == 0)
      fail("the correlator queue never overflowed");
    register_expect(ADDR_STATUS, 16'h0010);
    while (script_rx.size() > 100)
      register_write(ADDR_SKIP_COUNT, 0);
    run_script();
    register_write(ADDR_SKIP_COUNT, 16'h1234);
    register_expect(ADDR_SKIP_COUNT, 16'h0000);
    register_write(ADDR_STATUS, 16'h0010);

    // Count a skip one edge before, at, and after the clearing commit
    for (int margin = -1; margin <= 1; margin++) begin
      skip_meets_clear(margin, value);
      if (value != (margin < 0 ? 0 : 1))
        fail($sformatf("SKIP_COUNT read %0d after a skip counted %0d edges from its clear", value, margin));
    end
    $display("hazards: correlator skips done, %0d skipped, %0d clears met a skip",
             model.skipped_updates, model.skip_meetings);

    // Withdraw a write before its acknowledge, at each cycle of the transfer. This breaks the
    // handshake rule, so only the model's prediction is checked: a read right after may even
    // complete on the withdrawn transfer's acknowledge.
    for (int hold = 1; hold <= 7; hold++) begin
      register_write(ADDR_MAG_HI, 16'h0100 + hold);
      @(negedge clk_reg);
      reg_we = 1;
      reg_addr = ADDR_MAG_HI;
      reg_wdata = 16'h0200 + hold;
      reg_req = 1;
      repeat (hold)
        @(negedge clk_reg);
      reg_req = 0;
      register_access(0, ADDR_MAG_HI, 0, value);
      register_access(0, ADDR_MAG_HI, 0, value);
    end
    $display("hazards: withdrawn writes done");

    // Write and read every register
    for (int addr = 0; addr < 256; addr++)
      register_access(0, addr, 0, value);
    register_expect(ADDR_ID, 16'hec10);
    for (int addr = 0; addr < 256; addr++) begin
      if (addr == ADDR_CTRL)
        register_write(addr, 16'hfff0 | (addr & 1));
      else
        register_write(addr, 16'($urandom));
    end
    for (int addr = 0; addr < 256; addr++)
      register_access(0, addr, 0, value);
    register_expect(ADDR_ID, 16'hec10);
    $display("hazards: every register written and read");

    // Run windows of every length with traffic
    for (int window = 0; window < 8; window++) begin
      register_write(ADDR_CTRL, (window << 1) | 1);
      register_write(ADDR_MAG_HI, random_range(0, 4000));
      register_write(ADDR_MAG_LO, random_range(0, 200));
      register_write(ADDR_P_LOUD, random_range(0, 8000));
      register_write(ADDR_GAIN_LIMITS, 16'hf000 | random_range(0, 255));
      register_write(ADDR_MU_LIMITS, 16'hc000 | random_range(0, 255));
      start_traffic(TRAFFIC_ROUND_ROBIN);
      rx_offset = window;
      core_cycles(256 * 3);
      traffic_mode = TRAFFIC_OFF;
      core_cycles(60);
    end
    $display("hazards: windows 0 to 7 done");
    print_saturations();
  endtask

  // Random traffic, registers and resets
  task automatic test_random();
    int value;
    int action;
    int phases;
    phases = 60;
    watchdog_ns = 2.0e6 + phases * 3000 * core_period_ns;
    draw_echo(random_range(1, 9) * 0.1, 0.8);
    for (int phase = 0; phase < phases; phase++) begin
      ds_amplitude = random_range(0, 2047);
      ds_full_scale = ($urandom % 6 == 0);
      noise_amplitude = random_range(0, 20);
      receive_source = random_range(0, 2);
      ds_percent = random_range(5, 60);
      rx_percent = random_range(5, 60);
      random_subbands = random_range(1, 32);
      rx_offset = random_range(0, 15);
      single_subband = random_range(0, 31);
      single_rx_period = random_range(8, 30);
      for (int s = 0; s < 32; s++) begin
        quiet[s] = ($urandom % 8 == 0);
        rx_full_scale[s] = ($urandom % 16 == 0);
      end
      case (random_range(0, 2))
        0: start_traffic(TRAFFIC_ROUND_ROBIN);
        1: start_traffic(TRAFFIC_RANDOM);
        default: start_traffic(TRAFFIC_SINGLE);
      endcase
      for (int n = 0; n < 30; n++) begin
        action = random_range(0, 19);
        case (action)
          0: register_write(ADDR_CTRL, random_range(0, 15));
          1: register_write(ADDR_P_MIN, random_range(0, 64));
          2: register_write(ADDR_P_LOUD, 16'($urandom));
          3: register_write(ADDR_MAG_HI, random_range(0, 3000));
          4: register_write(ADDR_MAG_LO, random_range(0, 300));
          5: register_write(ADDR_GAIN_LIMITS, 16'($urandom));
          6: register_write(ADDR_MU_LIMITS, 16'($urandom));
          7: register_write(ADDR_GAIN + random_range(0, 31), 16'($urandom));
          8: register_write(ADDR_MU + random_range(0, 31), 16'($urandom));
          9: register_write(ADDR_STATUS, 16'($urandom));
          10: register_write(ADDR_SKIP_COUNT, 16'($urandom));
          default: register_access(0, random_range(0, 255), 0, value);
        endcase
      end
      if ($urandom % 6 == 0) begin
        pulse_reset(random_range(RESET_CORE, RESET_BOTH), random_range(0, 100) * 1.0);
        wait_ready();
      end
      $display("random: phase %0d of %0d done at edge %0d", phase + 1, phases, model.edge_count);
    end
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    print_saturations();
  endtask

  // Sweep the divisor of the step size through every leading-one position
  task automatic test_normalization();
    int steps[8];
    int rounds;
    bit complete;
    steps = '{1, 2, 3, 6, 17, 60, 131, 255};
    rounds = 6;
    watchdog_ns = 2.0e6 + 80 * rounds * 256.0 * core_period_ns;

    // Set manual mode without dither, no floor and a fixed step per subband group
    register_write(ADDR_CTRL, 16'h000e);
    register_write(ADDR_P_MIN, 0);
    for (int s = 0; s < 32; s++) begin
      register_write(ADDR_GAIN + s, (s % 8 == 7) ? 1 : 0);
      register_write(ADDR_MU + s, steps[s / 4]);
    end

    // Raise the downstream level octave by octave, then lower it again
    ds_sweep = 1;
    receive_source = RECEIVE_SWEEP;
    rx_offset = 5;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    for (int step = 0; step < 26; step++) begin
      sweep_level = (step < 13) ? step : 25 - step;
      core_cycles(256 * rounds);
    end
    $display("normalization: level sweep done, %0d steps saturated", model.saturated_steps);

    // Let the floor set the divisor
    for (int k = 0; k < 16; k++) begin
      register_write(ADDR_P_MIN, 1 << k);
      sweep_level = k / 2 + 3;
      core_cycles(256 * rounds);
    end
    register_write(ADDR_P_MIN, 0);
    $display("normalization: floor sweep done");

    // Show earlier tap differences through loud regressors
    sweep_level = 11;
    core_cycles(256 * rounds);
    traffic_mode = TRAFFIC_OFF;
    ds_sweep = 0;
    core_cycles(40);

    // Check that every position met steps of both signs that were shifted without saturation
    complete = 1;
    for (int n = 0; n < 24; n++) begin
      $display("normalization: leading one %0d, %0d steps, %0d with a positive and %0d with a negative residual",
               n, model.normalized_steps[n], model.positive_residuals[n], model.negative_residuals[n]);
      if (model.positive_residuals[n] == 0 || model.negative_residuals[n] == 0)
        complete = 0;
    end
    $display("normalization: divisor set by the power %0d, the floor %0d, the energy %0d, one %0d times",
             model.power_divisors, model.floor_divisors, model.energy_divisors, model.unit_divisors);
    $display("normalization: %0d residuals below 256 and %0d from 4096 up", model.small_residuals, model.large_residuals);
    if (!complete)
      fail("the sweep missed a leading-one position or a residual sign");
    if (model.power_divisors == 0 || model.floor_divisors == 0 || model.energy_divisors == 0 || model.unit_divisors == 0)
      fail("the sweep missed a candidate of the divisor");
    if (model.small_residuals == 0 || model.large_residuals == 0)
      fail("the sweep missed small or large residuals");
    print_saturations();
  endtask

  // Read a register with the edge after its read edge C + 1 planned some edges after the level event
  task automatic read_meets_level(int addr, int margin, output int value, output int old_value, output int new_value);
    real raise_at;
    real request_at;
    longint capture;
    longint after_read;
    longint first_edge;
    pulse_reset(RESET_CORE, 0.0);
    wait_ready();

    // End a window at every update and raise gain and step at every level event
    register_write(ADDR_CTRL, 16'h0001);
    register_write(ADDR_MAG_HI, 0);
    old_value = model.read_register(addr);
    @(negedge clk_reg);
    raise_at = $realtime + 2.0 * REG_HALF_NS * $ceil(32.0 * core_period_ns / (2.0 * REG_HALF_NS));

    // Predict the capture: port register, request flop, two synchronizer stages
    request_at = raise_at + 3.0 * REG_HALF_NS;
    capture = core_edge_after(request_at) + 2;
    after_read = capture + 2;

    // Send subband 0, due after the reset, so that its update is taken at r + 16 and acts at r + 34
    core_cycles(1);
    first_edge = model.edge_count + 1;
    script_at(1, int'(after_read - margin - 34 - first_edge), 0, 1000, -1000);
    traffic_mode = TRAFFIC_SCRIPT;

    // Raise the read exactly at the planned time
    #(raise_at - $realtime);
    reg_we = 0;
    reg_addr = 8'(addr);
    reg_wdata = 0;
    reg_req = 1;
    while (reg_req === 1'b1 || reg_ack === 1'b1)
      @(negedge clk_reg);
    value = agent_rdata;
    if (model.capture_edge != capture)
      fail($sformatf("capture predicted at edge %0d, model captured at %0d", capture, model.capture_edge));
    run_script();
    new_value = model.read_register(addr);
  endtask

  // Magnitudes over all 16 bits, level events of back-to-back updates and reads at the level edge
  task automatic test_levels();
    int value;
    int old_value;
    int new_value;
    int telling[5];
    int mixed_before;
    int events_before;
    int spans;
    int addresses[3];
    int seen_one[32];
    int seen_zero[32];
    bit spanned;
    int sweeps;
    watchdog_ns = 3.0e6;

    // Freeze the taps and fill every history
    register_write(ADDR_CTRL, 16'h000e);
    for (int s = 0; s < 32; s++)
      register_write(ADDR_MU + s, 0);
    ds_amplitude = 1500;
    rx_offset = 3;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    rx_enabled = 0;
    core_cycles(256 * 17);

    // Hold each history and repeat one receive sample per subband. Every integrator then moves by
    // the same residual at each update, so MAG climbs through all 16 bits to its limit.
    ds_enabled = 0;
    for (int s = 0; s < 32; s++) begin
      subband_rx_i[s] = 2047 - 17 * s;
      subband_rx_q[s] = -2048 + 13 * s;
      seen_one[s] = 0;
      seen_zero[s] = 0;
    end
    receive_source = RECEIVE_SUBBAND;
    rx_enabled = 1;
    spanned = 0;
    for (sweeps = 0; sweeps < 60 && !spanned; sweeps++) begin
      spanned = 1;
      for (int s = 0; s < 32; s++) begin
        register_access(0, ADDR_MAG + s, 0, value);
        seen_one[s] |= value;
        seen_zero[s] |= ~value & 16'hffff;
        if (seen_one[s] != 16'hffff || seen_zero[s] != 16'hffff)
          spanned = 0;
      end
    end
    $display("levels: MAG of every subband read over %0d sweeps, %0d magnitudes saturated", sweeps,
             model.saturated_magnitudes);
    if (!spanned)
      fail("MAG reads did not set and clear every bit in every subband");
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);

    // Shift the window counts apart with random receive order, so that back-to-back updates at the
    // full rate end their windows at different updates
    register_write(ADDR_CTRL, 16'h0003);
    register_write(ADDR_MAG_HI, 16'h0100);
    register_write(ADDR_MAG_LO, 16'h0040);
    register_write(ADDR_GAIN_LIMITS, 16'hc004);
    register_write(ADDR_MU_LIMITS, 16'h4002);
    draw_echo(0.5, 0.8);
    ds_amplitude = 800;
    noise_amplitude = 4;
    receive_source = RECEIVE_ECHO;
    ds_percent = 12;
    rx_percent = 9;
    random_subbands = 32;
    start_traffic(TRAFFIC_RANDOM);
    core_cycles(256 * 12);

    // Read MAG, GAIN and MU of every subband at the full rate
    rx_offset = 6;
    start_traffic(TRAFFIC_ROUND_ROBIN);
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int s = 0; s < 32; s++) begin
        register_access(0, ADDR_MAG + s, 0, value);
        register_access(0, ADDR_GAIN + s, 0, value);
        register_access(0, ADDR_MU + s, 0, value);
      end
    end
    traffic_mode = TRAFFIC_OFF;
    core_cycles(60);
    $display("levels: %0d level events, %0d back-to-back updates with mixed window ends", model.level_events,
             model.mixed_windows);
    if (model.mixed_windows < 32)
      fail("fewer than 32 back-to-back updates ended their windows at different updates");

    // Raise gain and step at every window end while back-to-back updates end their windows at
    // different updates. An event that took the window end of the next update would then act where
    // it must not, or miss an action, and the gain shows on the dithered output.
    register_write(ADDR_MAG_HI, 0);
    register_write(ADDR_GAIN_LIMITS, 16'hff00);
    register_write(ADDR_MU_LIMITS, 16'h8000);
    mixed_before = model.mixed_windows;
    events_before = model.level_events;
    start_traffic(TRAFFIC_RANDOM);

    // Run the traffic in spans until both counts are reached, at most four spans. Netlists take the
    // register handshake at other core edges than the RTL, so one span's interleaving and counts differ
    // between them.
    spans = 0;
    do begin
      core_cycles(256 * 12);
      spans++;
    end while (spans < 4 && (model.mixed_windows - mixed_before < 8 || model.level_events - events_before < 8));
    traffic_mode = TRAFFIC_OFF;
    core_cycles(60);
    $display("levels: %0d level events raising gain and step, %0d back-to-back updates with mixed window ends, %0d of 4 spans",
             model.level_events - events_before, model.mixed_windows - mixed_before, spans);
    if (model.mixed_windows - mixed_before < 8 || model.level_events - events_before < 8)
      fail("too few acting level events next to updates with other window ends");

    // Read MAG, GAIN and MU with the read edge C + 1 from T + 15 to T + 19, around the level edge T + 18
    addresses = '{ADDR_MAG, ADDR_GAIN, ADDR_MU};
    for (int k = 0; k < 5; k++)
      telling[k] = 0;
    for (int a = 0; a < 3; a++) begin
      for (int margin = -2; margin <= 2; margin++) begin
        read_meets_level(addresses[a], margin, value, old_value, new_value);
        count_telling(telling);
        if (old_value == new_value)
          fail($sformatf("register 0x%02h did not change at the level event", addresses[a]));
        if (value != ((margin >= 1) ? new_value : old_value))
          fail($sformatf("register 0x%02h read 0x%04h with its read edge at T + %0d, 0x%04h before and 0x%04h after",
                         addresses[a], value, 17 + margin, old_value, new_value));
      end
    end
    $display("levels: reads at the level edge done, telling C + 1 from C %0d, C + 2 %0d, C + 3 %0d, C + 4 %0d times",
             telling[0], telling[2], telling[3], telling[4]);
    for (int k = 0; k < 5; k++)
      if (k != 1 && telling[k] == 0)
        fail($sformatf("no read at the level edge told C + 1 from C + %0d", k));
    print_saturations();
  endtask

  // Enter a mode under both resets and release them at their minimum lengths
  task automatic reset_into_mode(bit mode);
    wait_clear_of_edges();
    rst_core_n = 0;
    rst_reg_n = 0;
    #(CORE_RESET_NS / 2.0);
    test_mode = mode;
    #(CORE_RESET_NS / 2.0);
    wait_clear_of_edges();
    rst_core_n = 1;
    #(REG_RESET_NS - CORE_RESET_NS);
    wait_clear_of_edges();
    rst_reg_n = 1;
  endtask

  // Offer both streams and a read at the edges around readiness
  task automatic check_first_ready_cycle(string name);
    int value;
    bit read_done;
    read_done = 0;
    fork
      begin
        register_access(0, ADDR_CTRL, 0, value);
        read_done = 1;
      end
    join_none
    traffic_mode = TRAFFIC_OFF;
    while (!(model.clear_word >= 252 || model.ready))
      core_cycles(1);
    for (int n = 0; n < 8; n++) begin
      script_ds.push_back(downstream_sample(random_range(0, 31)));
      script_rx.push_back(receive_sample(random_range(0, 31)));
    end
    traffic_mode = TRAFFIC_SCRIPT;
    wait_ready();
    core_cycles(8);
    while (!read_done)
      @(negedge clk_reg);
    if (model.first_capture_edge != model.ready_edge + 1)
      fail($sformatf("%s: read pending at readiness captured at edge %0d, ready at %0d", name,
                     model.first_capture_edge, model.ready_edge));
    if (first_cycle_samples != 3)
      fail($sformatf("%s: samples offered at the first edge after readiness were not both accepted", name));
    register_expect(ADDR_STATUS, 16'h0003);
    register_write(ADDR_STATUS, 16'h001f);
    $display("test mode: %s, release at edge %0d, ready at edge %0d", name, model.release_edge, model.ready_edge);
  endtask

  // Test mode with scan shift off: clock gates held open and reset synchronizers bypassed
  task automatic test_test_mode();
    int value;
    int acks_before;
    int trial;
    watchdog_ns = 3.0e6;
    draw_echo(0.5, 0.8);
    ds_amplitude = 1000;
    noise_amplitude = 4;
    receive_source = RECEIVE_ECHO;
    rx_offset = 3;

    // Enter test mode and check the first ready cycle
    reset_into_mode(1);
    check_first_ready_cycle("both resets into test mode");

    // Run traffic with the gates held open
    start_traffic(TRAFFIC_ROUND_ROBIN);
    reads_during(256 * 12);

    // Reset the core alone in mid-traffic
    pulse_reset(RESET_CORE, 0.0);
    check_first_ready_cycle("core reset in mid-traffic");

    // Reset the register side alone with a read held through the release
    start_traffic(TRAFFIC_ROUND_ROBIN);
    core_cycles(600);
    @(negedge clk_reg);
    while (reg_req === 1'b1 || reg_ack === 1'b1)
      @(negedge clk_reg);
    acks_before = agent_acks;
    wait_clear_of_edges();
    rst_reg_n = 0;
    reg_we = 0;
    reg_addr = ADDR_ID;
    reg_req = 1;
    #(REG_RESET_NS);
    wait_clear_of_edges();
    rst_reg_n = 1;
    wait_access_done(acks_before, 0);
    if (agent_rdata != 16'hec10)
      fail($sformatf("ID read 0x%04h across the register reset in test mode", agent_rdata));
    $display("test mode: register reset in mid-traffic done");

    // Reset both in mid-traffic
    core_cycles(600);
    pulse_reset(RESET_BOTH, 0.0);
    check_first_ready_cycle("both resets in mid-traffic");

    // Meet register transfers with each reset at several offsets
    trial = 0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int delay = 0; delay < TRIAL_OFFSETS; delay += 4) begin
          register_reset_trial(kind, write[0], delay, trial);
          trial++;
        end
      end
    end
    $display("test mode: %0d register transfers met by resets", trial);

    // Return to function mode, where readiness comes two edges later
    reset_into_mode(0);
    check_first_ready_cycle("both resets into function mode");
    start_traffic(TRAFFIC_ROUND_ROBIN);
    reads_during(256 * 4);
    traffic_mode = TRAFFIC_OFF;
    core_cycles(40);
    print_saturations();
  endtask

  // Prepare the closed-loop input: downstream samples to the subbands in turn, and the noise of
  // each receive sample. Four downstream samples more than receive samples give the last receive
  // sample of each subband its downstream sample 5 edges before.
  function automatic void prepare_replay();
    sample_t sample;
    replay_ds.delete();
    replay_noise_i.delete();
    replay_noise_q.delete();
    for (int n = 0; n < 4 * LOOP_PASSES + 4; n++) begin
      sample.valid = 1;
      sample.subband = 5'(LOOP_SUBBANDS[n % 4]);
      sample.i = 12'(random_range(-600, 600));
      sample.q = 12'(random_range(-600, 600));
      replay_ds.push_back(sample);
    end
    for (int n = 0; n < 4 * LOOP_PASSES; n++) begin
      replay_noise_i.push_back(uniform_real(-1.0, 1.0));
      replay_noise_q.push_back(uniform_real(-1.0, 1.0));
    end
  endfunction

  // Find the fewest passes of any closed-loop subband
  function automatic int fewest_loop_passes();
    int fewest;
    fewest = loop_passes[LOOP_SUBBANDS[0]];
    for (int n = 1; n < 4; n++)
      if (loop_passes[LOOP_SUBBANDS[n]] < fewest)
        fewest = loop_passes[LOOP_SUBBANDS[n]];
    return fewest;
  endfunction

  // Replay the prepared input from a reset of both domains and measure the residual of each subband
  // The receive sample n goes to the subband of downstream sample n + 4, 37 - 32 = 5 edges after it.
  task automatic closed_loop_phase(string name, bit automatic_mode, ref real residual_db[32], ref int steps[32],
                                   ref int gains[32]);
    string line;
    int s;
    int control;
    int limits;
    longint first_edge;

    // Reset both domains and wait for the memory clear
    pulse_reset(RESET_BOTH, 0.0);
    wait_ready();
    if (!automatic_mode)
      register_write(ADDR_CTRL, 16'h0006);
    register_access(0, ADDR_CTRL, 0, control);
    register_access(0, ADDR_MU_LIMITS, 0, limits);
    $display("closed_loop: %s, CTRL 0x%04h, MU_LIMITS 0x%04h", name, control, limits);
    for (s = 0; s < 32; s++) begin
      loop_passes[s] = 0;
      loop_residual[s] = 0.0;
      loop_span_passes[s] = 0;
      loop_span_residual[s] = 0.0;
      loop_ds_edge[s] = 0;
    end

    // Offer both streams from edge t0
    rx_offset = 37;
    loop_measuring = 1;
    core_cycles(1);
    start_traffic(TRAFFIC_REPLAY);
    first_edge = model.edge_count + 1;
    $display("closed_loop: %s, traffic from edge %0d", name, first_edge);
    for (int target = 500; target <= LOOP_PASSES; target += 500) begin
      while (fewest_loop_passes() < target)
        core_cycles(8);
      line = "";
      foreach (LOOP_SUBBANDS[n]) begin
        s = LOOP_SUBBANDS[n];
        line = {line, $sformatf(", %0d %0.1f dB", s, power_db(loop_span_residual[s], loop_span_passes[s]))};
        loop_span_passes[s] = 0;
        loop_span_residual[s] = 0.0;
      end
      $display("closed_loop: %s, %0d of %0d passes per subband, residual since the last report%s", name, target,
               LOOP_PASSES, line);
    end
    core_cycles(40);
    traffic_mode = TRAFFIC_OFF;
    loop_measuring = 0;

    // Read the step size and gain that each subband ended with
    foreach (LOOP_SUBBANDS[n]) begin
      s = LOOP_SUBBANDS[n];
      if (loop_passes[s] != LOOP_PASSES)
        fail($sformatf("closed loop: subband %0d made %0d passes, not %0d", s, loop_passes[s], LOOP_PASSES));
      residual_db[s] = power_db(loop_residual[s], LOOP_WINDOW);
      register_access(0, ADDR_MU + s, 0, steps[s]);
      register_access(0, ADDR_GAIN + s, 0, gains[s]);
      $display("closed_loop: %s, subband %0d residual over its last %0d passes %0.1f dB, mu %0d, gain %0d", name, s,
               LOOP_WINDOW, residual_db[s], steps[s], gains[s]);
    end
  endtask

  // Closed level-control loop from reset values against the same input with the reset step held
  task automatic test_closed_loop();
    real closed_db[32];
    real held_db[32];
    int closed_steps[32];
    int held_steps[32];
    int closed_gains[32];
    int held_gains[32];
    real excess;
    real largest;
    int s;
    watchdog_ns = 2.0e6 + 2.0 * (LOOP_PASSES * 32.0 + 2000.0) * core_period_ns * 1.5;

    // Draw the echo and the input once
    draw_decaying_echo(LOOP_ECHO_TAPS);
    prepare_replay();
    foreach (LOOP_SUBBANDS[n])
      loop_used[LOOP_SUBBANDS[n]] = 1;
    $display("closed_loop: %0d downstream and %0d receive samples prepared for subbands 2, 7, 19 and 24",
             replay_ds.size(), replay_noise_i.size());

    // Run from the reset values, then with AUTO at 0
    closed_loop_phase("AUTO 1 from reset values", 1, closed_db, closed_steps, closed_gains);
    closed_loop_phase("AUTO 0 with mu 16 held", 0, held_db, held_steps, held_gains);

    // Check the input that the runs got
    if (replay_full_scale != 0)
      fail($sformatf("closed loop: %0d receive samples at full scale", replay_full_scale));
    if (loop_offset_errors != 0)
      fail($sformatf("closed loop: %0d receive samples not 5 edges after their downstream sample", loop_offset_errors));
    if (loop_stray_outputs != 0)
      fail($sformatf("closed loop: %0d cancelled samples of other subbands", loop_stray_outputs));
    if (model.repeats != 0)
      fail($sformatf("closed loop: %0d repeats", model.repeats));

    // Compare each subband with the held step
    largest = -99.0;
    foreach (LOOP_SUBBANDS[n]) begin
      s = LOOP_SUBBANDS[n];
      excess = closed_db[s] - held_db[s];
      if (excess > largest)
        largest = excess;
      $display("closed_loop: subband %0d, closed loop %0.1f dB at mu %0d, mu 16 held %0.1f dB, difference %0.1f dB", s,
               closed_db[s], closed_steps[s], held_db[s], excess);
      if (excess > LOOP_MARGIN_DB)
        fail($sformatf("closed loop residual of subband %0d is %0.1f dB, %0.1f dB above the %0.1f dB of mu 16 held",
                       s, closed_db[s], excess, held_db[s]));
    end
    $display("closed_loop: largest difference %0.1f dB, allowed %0.1f dB", largest, LOOP_MARGIN_DB);
    $display("FIGURE closed_loop_excess_db %0.1f", largest);
    print_saturations();
  endtask

  // Main sequence
  // Whether this run's +test names the test; a run without +test runs the workload
  function automatic bit run_selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      chosen = "workload";
    return chosen == name;
  endfunction

  // Set the bench up and reset the block, ahead of every test
  task automatic begin_run();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("%s: seed %0d, clk_core period %0.3f ns", test_name, seed, period_from_plusargs());

    // Check the normalization of the model
    if (!check_normalization()) begin
      $display("BENCH FAIL normalization of the model is off");
      $error("normalization");
      $finish;
    end

    // Clear bench state
    model = new();
    checking = 0;
    mismatches = 0;
    core_checks = 0;
    reg_checks = 0;
    max_ds_latency = 0;
    max_rx_latency = 0;
    ec_count = 0;
    ec_first_edge = 0;
    ec_last_edge = 0;
    measure_throughput = 0;
    window_open = 0;
    window_samples = 0;
    window_rx_power = 0.0;
    window_residual_power = 0.0;
    traffic_mode = TRAFFIC_OFF;
    traffic_phase = 0;
    rx_offset = 0;
    ds_enabled = 0;
    rx_enabled = 0;
    ds_amplitude = 500;
    ds_full_scale = 0;
    receive_source = RECEIVE_ECHO;
    noise_amplitude = 0;
    ds_percent = 0;
    rx_percent = 0;
    random_subbands = 32;
    single_subband = 0;
    single_rx_period = 24;
    steer_by_sign = 0;
    ds_sweep = 0;
    sweep_level = 0;
    replay_full_scale = 0;
    loop_measuring = 0;
    loop_offset_errors = 0;
    loop_stray_outputs = 0;
    agent_acks = 0;
    agent_rdata = 0;
    register_traffic = 0;
    register_traffic_done = 0;
    readiness_value = 0;
    readiness_read_done = 0;
    first_cycle_samples = 0;
    for (int s = 0; s < 32; s++) begin
      quiet[s] = 0;
      rx_full_scale[s] = 0;
      subband_rx_i[s] = 0;
      subband_rx_q[s] = 0;
      observed_newest[s] = 0;
      for (int k = 0; k < 16; k++) begin
        echo_i[s][k] = 0.0;
        echo_q[s][k] = 0.0;
        observed_i[s][k] = 0;
        observed_q[s][k] = 0;
      end
    end

    // Drive quiet inputs
    rst_core_n = 1;
    rst_reg_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ds_in_valid = 0;
    ds_in_subband = 0;
    ds_in_i = 0;
    ds_in_q = 0;
    rx_in_valid = 0;
    rx_in_subband = 0;
    rx_in_i = 0;
    rx_in_q = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;

    // Reset both domains after power-up
    #1;
    rst_core_n = 0;
    rst_reg_n = 0;
    checking = 1;
    #100;
    wait_clear_of_edges();
    rst_core_n = 1;
    #20;
    wait_clear_of_edges();
    rst_reg_n = 1;
    wait_ready();
    register_expect(ADDR_ID, 16'hec10);
  endtask

  // Run the selected test, each test in a process of its own
  // The bench compiler inlines every task into the process that calls it, so a single
  // process that called every test compiled to one C++ function of about 160,000 lines,
  // which took most of the bench's build time. A process for each test gives a function
  // for each test.
  initial if (run_selected("workload")) begin
    begin_run();
    test_workload();
    finish_run();
  end

  initial if (run_selected("offsets")) begin
    begin_run();
    test_offsets();
    finish_run();
  end

  initial if (run_selected("saturation")) begin
    begin_run();
    test_saturation();
    finish_run();
  end

  initial if (run_selected("register_resets")) begin
    begin_run();
    test_register_resets();
    finish_run();
  end

  initial if (run_selected("traffic_resets")) begin
    begin_run();
    test_traffic_resets();
    finish_run();
  end

  initial if (run_selected("hazards")) begin
    begin_run();
    test_hazards();
    finish_run();
  end

  initial if (run_selected("random")) begin
    begin_run();
    test_random();
    finish_run();
  end

  initial if (run_selected("normalization")) begin
    begin_run();
    test_normalization();
    finish_run();
  end

  initial if (run_selected("levels")) begin
    begin_run();
    test_levels();
    finish_run();
  end

  initial if (run_selected("test_mode")) begin
    begin_run();
    test_test_mode();
    finish_run();
  end

  initial if (run_selected("closed_loop")) begin
    begin_run();
    test_closed_loop();
    finish_run();
  end

  initial if (!run_selected("workload") &&
               !run_selected("offsets") &&
               !run_selected("saturation") &&
               !run_selected("register_resets") &&
               !run_selected("traffic_resets") &&
               !run_selected("hazards") &&
               !run_selected("random") &&
               !run_selected("normalization") &&
               !run_selected("levels") &&
               !run_selected("test_mode") &&
               !run_selected("closed_loop")) begin
    begin_run();
    fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
