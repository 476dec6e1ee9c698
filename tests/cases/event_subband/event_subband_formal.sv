// Event subband proof harness

module event_subband_formal (
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        test_enable,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic [2:0]  ctrl_win,
  input  logic        update_valid,
  input  logic [4:0]  update_subband,
  input  logic [13:0] update_error_i,
  input  logic [13:0] update_error_q,
  input  logic [15:0] update_signs,
  output logic [4:0]  event_subband
);

  // Leave every input free after the reset
  pec_correlator correlator (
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
    .corr_skip_set(),
    .event_valid(),
    .event_subband(event_subband),
    .event_magnitude(),
    .event_window_last()
  );

endmodule
