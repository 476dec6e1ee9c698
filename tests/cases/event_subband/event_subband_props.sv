// Event subband load proof

module event_subband_props (
  input logic       clk_core,
  input logic       rst_core_sync_n,
  input logic       engine_busy,
  input logic [3:0] engine_step,
  input logic [4:0] engine_subband,
  input logic       summing_last,
  input logic [4:0] event_subband
);

  logic       started = 1'b0;
  logic [4:0] inverted_load;
  logic       finished_before;

  // Start from a reset
  always_comb begin
    if (!started) begin
      assume (!rst_core_sync_n);
    end
  end

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // Follow event_subband with its load condition inverted, as mutant 99 does
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      inverted_load <= 5'd0;
    end else if (!(engine_busy & (engine_step == 4'd1))) begin
      inverted_load <= engine_subband;
    end
  end

  // Mark the edge after the last access of an update
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      finished_before <= 1'b0;
    end else begin
      finished_before <= engine_busy & (engine_step == 4'd15);
    end
  end

  // Check both loads where the level controller reads them
  // The controller registers its select from event_subband at every edge and
  // uses it only for the event, so only the value standing in the last step
  // of an update (for the power, gain and step it selects a cycle ahead) and
  // the one after that step's edge (for the event itself) reach a port.
  always_comb begin
    if (started && rst_core_sync_n) begin
      assert (engine_busy || engine_step == 4'd0);
      if (engine_busy && engine_step >= 4'd1) begin
        assert (inverted_load == engine_subband);
      end
      if (engine_busy && engine_step >= 4'd2) begin
        assert (event_subband == engine_subband);
      end
      if (engine_busy && engine_step == 4'd15) begin
        assert (inverted_load == event_subband);
      end
      assert (finished_before == summing_last);
      if (finished_before) begin
        assert (inverted_load == event_subband);
      end
    end
  end

endmodule

bind pec_correlator event_subband_props properties (
  .clk_core(clk_core),
  .rst_core_sync_n(rst_core_sync_n),
  .engine_busy(engine_busy),
  .engine_step(engine_step),
  .engine_subband(engine_subband),
  .summing_last(summing_last),
  .event_subband(event_subband)
);
