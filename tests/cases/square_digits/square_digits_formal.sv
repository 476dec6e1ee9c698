// Square digits equivalence harness

module square_digits_formal #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     write_request,
  input  logic [4:0]               write_subband,
  input  logic [31:0]              write_select,
  input  logic [11:0]              write_i,
  input  logic [11:0]              write_q,
  input  logic                     write_sign,
  input  logic                     pass_start,
  input  logic [4:0]               pass_subband,
  input  logic [31:0]              pass_select,
  input  logic [LANES-1:0][31:0]   bank_data,
  input  logic [LANES*36-1:0]      reset_removed
);

  logic                started = 1'b0;
  logic                original_clear_active;
  logic [7:0]          original_clear_address;
  logic                original_core_ready;
  logic [LANES*25-1:0] original_regressor;
  logic [LANES*56-1:0] original_square;
  logic                mutant_clear_active;
  logic [7:0]          mutant_clear_address;
  logic                mutant_core_ready;
  logic [LANES*25-1:0] mutant_regressor;
  logic [LANES*56-1:0] mutant_square;

  // Drive both histories with the same inputs
  pec_history #(
    .LANES(LANES)
  ) original (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(original_clear_active),
    .clear_address(original_clear_address),
    .core_ready(original_core_ready),
    .write_request(write_request),
    .write_subband(write_subband),
    .write_select(write_select),
    .write_i(write_i),
    .write_q(write_q),
    .write_sign(write_sign),
    .pass_start(pass_start),
    .pass_subband(pass_subband),
    .pass_select(pass_select),
    .regressor_flat(original_regressor),
    .square_flat(original_square)
  );

  pec_history_mutant #(
    .LANES(LANES)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(mutant_clear_active),
    .clear_address(mutant_clear_address),
    .core_ready(mutant_core_ready),
    .write_request(write_request),
    .write_subband(write_subband),
    .write_select(write_select),
    .write_i(write_i),
    .write_q(write_q),
    .write_sign(write_sign),
    .pass_start(pass_start),
    .pass_subband(pass_subband),
    .pass_select(pass_select),
    .reset_removed(reset_removed),
    .regressor_flat(mutant_regressor),
    .square_flat(mutant_square)
  );

  // Return the same read data from bank b of both histories
  for (genvar b = 0; b < LANES; b++) begin : gen_bank
    assign original.gen_bank[b].history_bank.read_data = bank_data[b];
    assign mutant.gen_bank[b].history_bank.read_data = bank_data[b];
  end

  // Start from a reset
  // The reset input stays free after the first step, so every later reset is
  // low at one clock edge at least. In the block the history's reset comes
  // from the core reset synchronizer, which keeps it low until the second
  // clk_core edge after rst_core_n rises, and in test mode it is rst_core_n
  // itself, which lasts two clk_core periods at least (specification, resets).
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Compare the outputs at every cycle
  always_comb begin
    assert (mutant_clear_active == original_clear_active);
    assert (mutant_clear_address == original_clear_address);
    assert (mutant_core_ready == original_core_ready);
    assert (mutant_regressor == original_regressor);
    assert (mutant_square == original_square);
  end

  // Check that both issue the same macro accesses, which the shared read data needs
  always_comb begin
    assert (mutant.read_active == original.read_active);
    assert (mutant.read_subband == original.read_subband);
    assert (mutant.read_word == original.read_word);
    assert (mutant.bank_write_enable == original.bank_write_enable);
    assert (mutant.bank_write_address == original.bank_write_address);
    assert (mutant.bank_write_data == original.bank_write_data);
  end

  // Match every register of the two histories
  // The digits may differ in the first cycle and while the reset is low,
  // where the square register that they feed holds zero.
  always_comb begin
    assert (mutant.newest_word == original.newest_word);
    assert (mutant.newest_bank == original.newest_bank);
    assert (mutant.write_pending == original.write_pending);
    assert (mutant.pending_subband == original.pending_subband);
    assert (mutant.pending_word == original.pending_word);
    assert (mutant.pending_bank == original.pending_bank);
    assert (mutant.pending_select == original.pending_select);
    assert (mutant.landed_valid == original.landed_valid);
    assert (mutant.landed_select == original.landed_select);
    assert (mutant.landed_word == original.landed_word);
    assert (mutant.landed_bank == original.landed_bank);
    assert (mutant.read_remaining == original.read_remaining);
    assert (mutant.rotation_read == original.rotation_read);
    assert (mutant.rotation_macro == original.rotation_macro);
    assert (mutant.lane_bank == original.lane_bank);
    assert (mutant.capture == original.capture);
    assert (mutant.square_operand == original.square_operand);
    assert (mutant.square == original.square);
    if (started && rst_n) begin
      assert (mutant.square_digits == original.square_digits);
    end
  end

endmodule
