// Privet-EC subband echo canceller

module privet_ec #(
  parameter int LANES = 2
) (
  input  logic        ds_in_valid,
  input  logic [4:0]  ds_in_subband,
  input  logic [11:0] ds_in_i,
  input  logic [11:0] ds_in_q,
  output logic        ds_out_valid,
  output logic [4:0]  ds_out_subband,
  output logic [11:0] ds_out_i,
  output logic [11:0] ds_out_q,
  input  logic        rx_in_valid,
  input  logic [4:0]  rx_in_subband,
  input  logic [11:0] rx_in_i,
  input  logic [11:0] rx_in_q,
  output logic        ec_out_valid,
  output logic [4:0]  ec_out_subband,
  output logic [13:0] ec_out_i,
  output logic [13:0] ec_out_q,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic rst_core_sync_n;
  logic rst_reg_sync_n;
  logic test_enable;

  logic       clear_active;
  logic [7:0] clear_address;
  logic       core_ready;

  logic       ds_overrun_set;
  logic       rx_overrun_set;
  logic       rx_repeat_set;
  logic       corr_skip_set;

  logic        accepted_valid;
  logic [4:0]  accepted_subband;
  logic [31:0] accepted_select;
  logic        dithered_valid;
  logic [4:0]  dithered_subband;
  logic [11:0] dithered_i;
  logic [11:0] dithered_q;
  logic [17:0] dithered_digits_i;
  logic [17:0] dithered_digits_q;
  logic        dithered_sign;

  logic [255:0] gain_flat;
  logic [255:0] mu_flat;
  logic [767:0] power_flat;
  logic [767:0] power_stored_flat;
  logic [511:0] magnitude_flat;

  logic                 pass_start;
  logic [4:0]           pass_subband;
  logic [31:0]          pass_select;
  logic [LANES*25-1:0]  regressor_flat;
  logic [LANES*56-1:0]  square_flat;
  logic [LANES-1:0]     regressor_sign;
  logic                 lane_clock_enable;
  logic                 tap_read_enable;
  logic [7:0]           tap_read_address;
  logic                 tap_write_enable;
  logic [7:0]           tap_write_address;
  logic [LANES*132-1:0] estimate_flat;
  logic                 step_load;
  logic [17:0]          step_next_i;
  logic [17:0]          step_next_q;

  logic               update_valid;
  logic [4:0]         update_subband;
  logic [13:0]        update_error_i;
  logic [13:0]        update_error_q;
  logic [8*LANES-1:0] update_signs;

  logic        event_valid;
  logic [4:0]  event_subband;
  logic [15:0] event_magnitude;
  logic        event_window_last;

  logic       ctrl_auto;
  logic [2:0] ctrl_win;
  logic [15:0] p_min;
  logic [15:0] p_loud;
  logic [15:0] mag_hi;
  logic [15:0] mag_lo;
  logic [7:0]  gain_min;
  logic [7:0]  gain_max;
  logic [7:0]  mu_min;
  logic [7:0]  mu_max;

  logic       subband_write_valid;
  logic       subband_write_is_mu;
  logic [4:0] subband_write_index;
  logic [7:0] subband_write_data;

  logic [8:0] unused_scan_in;

  // Synchronize the resets
  pec_reset_sync core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_sync_n)
  );

  pec_reset_sync reg_reset_sync (
    .clk(clk_reg),
    .rst_n_in(rst_reg_n),
    .test_mode(test_mode),
    .rst_n_out(rst_reg_sync_n)
  );

  // Hold the clock gates open in test
  assign test_enable = test_mode | scan_en;

  // Leave the scan ports to scan insertion
  assign scan_out = 9'd0;
  assign unused_scan_in = scan_in;

  // Dither injector
  pec_dither dither (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .core_ready(core_ready),
    .ds_in_valid(ds_in_valid),
    .ds_in_subband(ds_in_subband),
    .ds_in_i(ds_in_i),
    .ds_in_q(ds_in_q),
    .ds_out_valid(ds_out_valid),
    .ds_out_subband(ds_out_subband),
    .ds_out_i(ds_out_i),
    .ds_out_q(ds_out_q),
    .ds_overrun_set(ds_overrun_set),
    .gain_flat(gain_flat),
    .accepted_valid(accepted_valid),
    .accepted_subband(accepted_subband),
    .accepted_select(accepted_select),
    .dithered_valid(dithered_valid),
    .dithered_subband(dithered_subband),
    .dithered_i(dithered_i),
    .dithered_q(dithered_q),
    .dithered_digits_i(dithered_digits_i),
    .dithered_digits_q(dithered_digits_q),
    .dithered_sign(dithered_sign)
  );

  // Power estimator
  pec_power power_estimator (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .accepted_valid(accepted_valid),
    .accepted_select(accepted_select),
    .dithered_valid(dithered_valid),
    .dithered_subband(dithered_subband),
    .dithered_i(dithered_i),
    .dithered_q(dithered_q),
    .dithered_digits_i(dithered_digits_i),
    .dithered_digits_q(dithered_digits_q),
    .power_flat(power_flat),
    .power_stored_flat(power_stored_flat)
  );

  // History banks and memory clear
  pec_history #(
    .LANES(LANES)
  ) history (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .core_ready(core_ready),
    .write_request(accepted_valid),
    .write_subband(accepted_subband),
    .write_select(accepted_select),
    .write_i(dithered_i),
    .write_q(dithered_q),
    .write_sign(dithered_sign),
    .pass_start(pass_start),
    .pass_subband(pass_subband),
    .pass_select(pass_select),
    .regressor_flat(regressor_flat),
    .square_flat(square_flat)
  );

  // Tap lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign regressor_sign[lane] = regressor_flat[lane*25 + 24];

    pec_lane #(
      .STEP_INVERTED(lane % 2 == 1)
    ) tap_lane (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .test_enable(test_enable),
      .clock_enable(lane_clock_enable),
      .clear_active(clear_active),
      .clear_address(clear_address),
      .tap_read_enable(tap_read_enable),
      .tap_read_address(tap_read_address),
      .tap_write_enable(tap_write_enable),
      .tap_write_address(tap_write_address),
      .regressor(regressor_flat[lane*25 +: 24]),
      .step_load(step_load),
      .step_next_i(step_next_i),
      .step_next_q(step_next_q),
      .estimate_flat(estimate_flat[lane*132 +: 132])
    );
  end

  // Pass engine
  pec_pass #(
    .LANES(LANES)
  ) pass (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .core_ready(core_ready),
    .rx_in_valid(rx_in_valid),
    .rx_in_subband(rx_in_subband),
    .rx_in_i(rx_in_i),
    .rx_in_q(rx_in_q),
    .ec_out_valid(ec_out_valid),
    .ec_out_subband(ec_out_subband),
    .ec_out_i(ec_out_i),
    .ec_out_q(ec_out_q),
    .rx_overrun_set(rx_overrun_set),
    .rx_repeat_set(rx_repeat_set),
    .mu_flat(mu_flat),
    .power_flat(power_flat),
    .p_min(p_min),
    .pass_start(pass_start),
    .pass_subband(pass_subband),
    .pass_select(pass_select),
    .regressor_sign(regressor_sign),
    .square_flat(square_flat),
    .lane_clock_enable(lane_clock_enable),
    .tap_read_enable(tap_read_enable),
    .tap_read_address(tap_read_address),
    .tap_write_enable(tap_write_enable),
    .tap_write_address(tap_write_address),
    .estimate_flat(estimate_flat),
    .step_load(step_load),
    .step_next_i(step_next_i),
    .step_next_q(step_next_q),
    .update_valid(update_valid),
    .update_subband(update_subband),
    .update_error_i(update_error_i),
    .update_error_q(update_error_q),
    .update_signs(update_signs)
  );

  // Dither correlator
  pec_correlator #(
    .LANES(LANES)
  ) correlator (
    .clk_core(clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .test_enable(test_enable),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .ctrl_win(ctrl_win),
    .update_valid(update_valid),
    .update_subband(update_subband),
    .update_error_i(update_error_i),
    .update_error_q(update_error_q),
    .update_signs(update_signs),
    .corr_skip_set(corr_skip_set),
    .event_valid(event_valid),
    .event_subband(event_subband),
    .event_magnitude(event_magnitude),
    .event_window_last(event_window_last)
  );

  // Level controller
  pec_level level (
    .clk_core(clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .event_valid(event_valid),
    .event_subband(event_subband),
    .event_magnitude(event_magnitude),
    .event_window_last(event_window_last),
    .ctrl_auto(ctrl_auto),
    .p_loud(p_loud),
    .mag_hi(mag_hi),
    .mag_lo(mag_lo),
    .gain_min(gain_min),
    .gain_max(gain_max),
    .mu_min(mu_min),
    .mu_max(mu_max),
    .power_flat(power_flat),
    .subband_write_valid(subband_write_valid),
    .subband_write_is_mu(subband_write_is_mu),
    .subband_write_index(subband_write_index),
    .subband_write_data(subband_write_data),
    .gain_flat(gain_flat),
    .mu_flat(mu_flat),
    .magnitude_flat(magnitude_flat)
  );

  // Register port
  pec_regs regs (
    .clk_reg(clk_reg),
    .rst_reg_sync_n(rst_reg_sync_n),
    .clk_core(clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .core_ready(core_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctrl_auto(ctrl_auto),
    .ctrl_win(ctrl_win),
    .p_min(p_min),
    .p_loud(p_loud),
    .mag_hi(mag_hi),
    .mag_lo(mag_lo),
    .gain_min(gain_min),
    .gain_max(gain_max),
    .mu_min(mu_min),
    .mu_max(mu_max),
    .ds_overrun_set(ds_overrun_set),
    .rx_overrun_set(rx_overrun_set),
    .rx_repeat_set(rx_repeat_set),
    .corr_skip_set(corr_skip_set),
    .subband_write_valid(subband_write_valid),
    .subband_write_is_mu(subband_write_is_mu),
    .subband_write_index(subband_write_index),
    .subband_write_data(subband_write_data),
    .gain_flat(gain_flat),
    .mu_flat(mu_flat),
    .power_stored_flat(power_stored_flat),
    .magnitude_flat(magnitude_flat)
  );

endmodule
