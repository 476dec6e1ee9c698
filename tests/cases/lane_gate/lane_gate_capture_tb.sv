// Lane clock gate capture test

`timescale 1ns/1ps

module lane_gate_capture_tb;

  localparam int LANES = 2;
  localparam int PATTERNS = 4;
  localparam int MIN_CHANGED_BITS = 200;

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

  integer changed_bits [LANES];
  integer wrong_bits [LANES];
  integer total_changed;
  integer total_wrong;
  integer unknown_lanes;
  integer pattern;
  integer wait_cycles;
  bit lane_clock_seen;

  event load_pattern;
  event sample_inputs;
  event judge_capture;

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

  // Run both clocks at the shift period, with edges apart
  initial begin
    clk_core = 0;
    forever #25 clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 0;
    #7.5;
    forever #25 clk_reg = ~clk_reg;
  end

  // Reach into each lane
  // The RTL has no scan chains, so this structural test loads the lane
  // registers directly, as a shift would, and reads them after one capture
  // edge. It is not a port-level test and is not part of the bench.
  for (genvar lane = 0; lane < LANES; lane++) begin : probe
    logic [31:0]       tap_capture;
    logic [11:0]       regressor_i;
    logic [11:0]       regressor_q;
    logic [31:0]       tap_for_i;
    logic [31:0]       tap_for_q_inverted;
    logic [13:0][23:0] regressor_delay;
    logic [15:0][31:0] tap_delay;
    logic [967:0]      loaded;
    logic [967:0]      expected;
    logic [967:0]      captured;

    // Load a random pattern, as the last shift would leave it
    always @(load_pattern) begin
      tap_capture = $urandom;
      regressor_i = $urandom;
      regressor_q = $urandom;
      tap_for_i = $urandom;
      tap_for_q_inverted = $urandom;
      for (int k = 0; k < 14; k++)
        regressor_delay[k] = $urandom;
      for (int k = 0; k < 16; k++)
        tap_delay[k] = $urandom;
      force dut.gen_lane[lane].tap_lane.tap_capture = tap_capture;
      force dut.gen_lane[lane].tap_lane.regressor_i = regressor_i;
      force dut.gen_lane[lane].tap_lane.regressor_q = regressor_q;
      force dut.gen_lane[lane].tap_lane.tap_for_i = tap_for_i;
      force dut.gen_lane[lane].tap_lane.tap_for_q_inverted = tap_for_q_inverted;
      force dut.gen_lane[lane].tap_lane.regressor_delay = regressor_delay;
      force dut.gen_lane[lane].tap_lane.tap_delay = tap_delay;
      #0.1;
      release dut.gen_lane[lane].tap_lane.tap_capture;
      release dut.gen_lane[lane].tap_lane.regressor_i;
      release dut.gen_lane[lane].tap_lane.regressor_q;
      release dut.gen_lane[lane].tap_lane.tap_for_i;
      release dut.gen_lane[lane].tap_lane.tap_for_q_inverted;
      release dut.gen_lane[lane].tap_lane.regressor_delay;
      release dut.gen_lane[lane].tap_lane.tap_delay;
      loaded = {tap_capture, regressor_q, regressor_i, tap_for_i, tap_for_q_inverted, regressor_delay, tap_delay};
    end

    // Form each register's D from the loaded values and the lane inputs
    always @(sample_inputs) begin
      expected = {dut.gen_lane[lane].tap_lane.tap_read_data,
                  dut.gen_lane[lane].tap_lane.regressor[23:12],
                  dut.gen_lane[lane].tap_lane.regressor[11:0],
                  dut.gen_lane[lane].tap_lane.tap_capture,
                  ~dut.gen_lane[lane].tap_lane.tap_capture,
                  {dut.gen_lane[lane].tap_lane.regressor_delay[12:0],
                   dut.gen_lane[lane].tap_lane.regressor_q, dut.gen_lane[lane].tap_lane.regressor_i},
                  {dut.gen_lane[lane].tap_lane.tap_delay[14:0], dut.gen_lane[lane].tap_lane.tap_for_i}};
      if ((^expected) === 1'bx) begin
        unknown_lanes += 1;
        $display("lane gate: lane %0d has unknown D bits before capture %0d", lane, pattern);
      end
    end

    // Count the bits that must change and the ones that missed their D
    always @(judge_capture) begin
      captured = {dut.gen_lane[lane].tap_lane.tap_capture,
                  dut.gen_lane[lane].tap_lane.regressor_q,
                  dut.gen_lane[lane].tap_lane.regressor_i,
                  dut.gen_lane[lane].tap_lane.tap_for_i,
                  dut.gen_lane[lane].tap_lane.tap_for_q_inverted,
                  dut.gen_lane[lane].tap_lane.regressor_delay,
                  dut.gen_lane[lane].tap_lane.tap_delay};
      changed_bits[lane] = 0;
      wrong_bits[lane] = 0;
      for (int b = 0; b < 968; b++) begin
        if (expected[b] !== loaded[b])
          changed_bits[lane] += 1;
        if (captured[b] !== expected[b])
          wrong_bits[lane] += 1;
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    total_changed = 0;
    total_wrong = 0;
    unknown_lanes = 0;
    lane_clock_seen = 0;

    // Power up in test mode with every input known and both resets high
    test_mode = 1;
    scan_en = 0;
    scan_in = 0;
    rst_core_n = 1;
    rst_reg_n = 1;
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

    // Assert both resets for two shift periods, then wait out the memory clear
    #60;
    rst_core_n = 0;
    rst_reg_n = 0;
    #100;
    rst_core_n = 1;
    rst_reg_n = 1;
    $display("lane gate: resets released at %0t in test mode, scan_en low", $realtime);
    wait_cycles = 0;
    while (dut.history.core_ready !== 1'b1 && wait_cycles < 300) begin
      @(posedge clk_core);
      wait_cycles += 1;
    end
    if (dut.history.core_ready !== 1'b1) begin
      $display("LANE-GATE FAIL: core not ready after %0d cycles", wait_cycles);
      $fatal(1, "no ready");
    end

    // Run one pass so that the tap bank drives known read data
    @(posedge clk_core);
    #5;
    ds_in_valid = 1;
    ds_in_subband = 5;
    ds_in_i = 12'h2a5;
    ds_in_q = 12'hd3c;
    rx_in_valid = 1;
    rx_in_subband = 5;
    rx_in_i = 12'h155;
    rx_in_q = 12'h0aa;
    @(posedge clk_core);
    #5;
    ds_in_valid = 0;
    rx_in_valid = 0;
    wait_cycles = 0;
    while (!(dut.lane_clock_enable === 1'b0 && lane_clock_seen) && wait_cycles < 100) begin
      @(posedge clk_core);
      wait_cycles += 1;
      if (dut.lane_clock_enable === 1'b1)
        lane_clock_seen = 1;
    end
    if (!lane_clock_seen || dut.lane_clock_enable !== 1'b0) begin
      $display("LANE-GATE FAIL: no pass opened and closed the lane clocks within %0d cycles", wait_cycles);
      $fatal(1, "no pass");
    end
    repeat (4) @(posedge clk_core);
    $display("lane gate: pass ended at %0t, lane clock enable low", $realtime);

    // Shift, load a pattern, and capture with scan_en low and no pass in flight
    for (pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1;
      repeat (3) @(posedge clk_core);
      #5;
      scan_en = 0;
      @(negedge clk_core);
      #1;
      -> load_pattern;
      #20;
      -> sample_inputs;
      #1;
      if (dut.lane_clock_enable !== 1'b0) begin
        $display("LANE-GATE FAIL: a pass is in flight at capture %0d", pattern);
        $fatal(1, "pass in flight");
      end
      @(posedge clk_core);
      #1;
      -> judge_capture;
      #1;
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane gate: capture %0d lane %0d, %0d of 968 bits change, %0d missed their D",
                 pattern, lane, changed_bits[lane], wrong_bits[lane]);
        total_changed += changed_bits[lane];
        total_wrong += wrong_bits[lane];
      end
    end

    // Judge
    if (unknown_lanes != 0) begin
      $display("LANE-GATE FAIL: %0d captures had unknown D bits", unknown_lanes);
      $fatal(1, "unknown inputs");
    end
    if (total_changed < MIN_CHANGED_BITS * PATTERNS * LANES) begin
      $display("LANE-GATE FAIL: only %0d bits changed, the loaded patterns did not test the capture", total_changed);
      $fatal(1, "weak patterns");
    end
    if (total_wrong != 0) begin
      $display("LANE-GATE FAIL: %0d register bits missed the capture edge", total_wrong);
      $fatal(1, "capture missed");
    end
    $display("LANE-GATE PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("LANE-GATE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
