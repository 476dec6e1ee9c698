// History banks

module pec_history #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                clear_active,
  output logic [7:0]          clear_address,
  output logic                core_ready,
  input  logic                write_request,
  input  logic [4:0]          write_subband,
  input  logic [31:0]         write_select,
  input  logic [11:0]         write_i,
  input  logic [11:0]         write_q,
  input  logic                write_sign,
  input  logic                pass_start,
  input  logic [4:0]          pass_subband,
  input  logic [31:0]         pass_select,
  output logic [LANES*25-1:0] regressor_flat,
  output logic [LANES*56-1:0] square_flat
);

  // A subband keeps 8 * LANES positions, interleaved over LANES banks by
  // position modulo LANES, so a pass reads one position from each bank per
  // cycle. LANES = 2 gives the two-bank layout of the specification. The
  // newest position is kept as a word (position / LANES) and a bank.
  localparam int BANK_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [BANK_BITS-1:0] LAST_BANK = BANK_BITS'(LANES - 1);
  localparam int SQUARE_BITS = 28;
  localparam int SQUARE_ROWS = 13;

  logic [31:0][2:0]           newest_word;
  logic [31:0][BANK_BITS-1:0] newest_bank;

  logic [2:0]           current_word;
  logic [BANK_BITS-1:0] current_bank;
  logic [2:0]           next_word;
  logic [BANK_BITS-1:0] next_bank;

  logic                 write_pending;
  logic [4:0]           pending_subband;
  logic [2:0]           pending_word;
  logic [BANK_BITS-1:0] pending_bank;
  logic [31:0]          pending_select;
  logic                 write_lands;
  logic                 landed_valid;
  logic [31:0]          landed_select;
  logic [2:0]           landed_word;
  logic [BANK_BITS-1:0] landed_bank;
  logic                 landed_for_write;
  logic                 landed_for_pass;
  logic [LANES-1:0]     write_held;
  logic [LANES-1:0]     bank_write_enable;
  logic [7:0]           bank_write_address;
  logic [31:0]          bank_write_data;

  logic [2:0]           snapshot_word;
  logic [BANK_BITS-1:0] snapshot_bank;

  logic                            read_active;
  logic                            read_continue;
  logic [2:0]                      read_remaining;
  logic [4:0]                      read_subband;
  logic [LANES-1:0][2:0]           read_word;
  logic [BANK_BITS-1:0]            rotation_read;
  logic [BANK_BITS-1:0]            rotation_macro;
  logic [LANES-1:0][BANK_BITS-1:0] lane_bank;
  logic [LANES-1:0][31:0]          read_data;
  logic [LANES-1:0][24:0]          capture;
  logic [LANES-1:0][6:0]           unused_read_bits;

  logic [LANES-1:0][23:0]                             square_operand;
  logic [LANES-1:0][11:0][2:0]                        square_digits;
  logic [LANES-1:0][SQUARE_ROWS-1:0][SQUARE_BITS-1:0] square_rows;
  logic [LANES-1:0][1:0][SQUARE_BITS-1:0]             square;

  // Count the memory clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= 8'd0;
      core_ready <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // Find the position after the newest one
  // A write that landed at the last edge has not reached the newest-position
  // registers yet, so it is taken from the landed registers.
  assign landed_for_write = landed_valid && (landed_select & write_select) != 32'd0;

  always_comb begin
    current_word = 3'd0;
    current_bank = '0;
    if (landed_for_write) begin
      current_word = landed_word;
      current_bank = landed_bank;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (write_select[k]) begin
          current_word |= newest_word[k];
          current_bank |= newest_bank[k];
        end
      end
    end
    if (current_bank == LAST_BANK) begin
      next_bank = '0;
      next_word = current_word + 3'd1;
    end else begin
      next_bank = current_bank + BANK_BITS'(1);
      next_word = current_word;
    end
  end

  // Hold a write to the word that a pass reads at the same edge
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      write_held[b] = read_active && read_subband == pending_subband && read_word[b] == pending_word;
    end
  end

  assign write_lands = write_pending && !write_held[pending_bank];

  // Register the write address one cycle ahead of the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      pending_subband <= 5'd0;
      pending_word <= 3'd0;
      pending_bank <= '0;
      pending_select <= 32'd0;
    end else begin
      if (write_lands) begin
        write_pending <= 1'b0;
      end
      if (write_request) begin
        write_pending <= 1'b1;
        pending_subband <= write_subband;
        pending_word <= next_word;
        pending_bank <= next_bank;
        pending_select <= write_select;
      end
    end
  end

  // Advance the newest position one edge after the write lands
  // The landed registers follow the pending write at every edge, and only the
  // valid bit records whether it landed, so that the landing decision drives
  // one register and the newest-position enables come from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
      landed_select <= 32'd0;
      landed_word <= 3'd0;
      landed_bank <= '0;
    end else begin
      landed_valid <= write_lands;
      landed_select <= pending_select;
      landed_word <= pending_word;
      landed_bank <= pending_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        newest_word[s] <= 3'd7;
        newest_bank[s] <= LAST_BANK;
      end
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (landed_valid && landed_select[s]) begin
          newest_word[s] <= landed_word;
          newest_bank[s] <= landed_bank;
        end
      end
    end
  end

  // Select the memory clear over the sample write
  assign bank_write_address = clear_active ? clear_address : {pending_subband, pending_word};
  assign bank_write_data = clear_active ? 32'd0 : {7'd0, write_sign, write_q, write_i};

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_write_enable[b] = clear_active || (write_lands && pending_bank == BANK_BITS'(b));
    end
  end

  // Snapshot the newest position, including a write landing now and one
  // that landed at the last edge
  assign landed_for_pass = landed_valid && (landed_select & pass_select) != 32'd0;

  always_comb begin
    snapshot_word = 3'd0;
    snapshot_bank = '0;
    if (write_lands && pending_subband == pass_subband) begin
      snapshot_word = pending_word;
      snapshot_bank = pending_bank;
    end else if (landed_for_pass) begin
      snapshot_word = landed_word;
      snapshot_bank = landed_bank;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (pass_select[k]) begin
          snapshot_word |= newest_word[k];
          snapshot_bank |= newest_bank[k];
        end
      end
    end
  end

  // Step the read addresses, oldest position first
  // Bank b holds the pass's first position in the word after the newest
  // one when b is at or below the newest bank. Between passes the address
  // registers follow the snapshot, so that only the read enable waits for
  // the pass start.
  assign read_continue = read_active && read_remaining != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_remaining <= 3'd0;
      read_subband <= 5'd0;
      read_word <= '0;
      rotation_read <= '0;
    end else begin
      read_active <= pass_start || read_continue;
      if (read_continue) begin
        read_remaining <= read_remaining - 3'd1;
        for (int b = 0; b < LANES; b++) begin
          read_word[b] <= read_word[b] + 3'd1;
        end
      end else begin
        read_remaining <= 3'd7;
        read_subband <= pass_subband;
        for (int b = 0; b < LANES; b++) begin
          read_word[b] <= snapshot_word + 3'(BANK_BITS'(b) <= snapshot_bank);
        end
        rotation_read <= snapshot_bank;
      end
    end
  end

  // History banks
  for (genvar b = 0; b < LANES; b++) begin : gen_bank
    pec_sram_2p_256x32 history_bank (
      .clk(clk),
      .read_enable(read_active),
      .read_address({read_subband, read_word[b]}),
      .read_data(read_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address),
      .write_data(bank_write_data)
    );

    // Capture read data at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[b] <= 25'd0;
      end else begin
        capture[b] <= read_data[b][24:0];
      end
    end

    // Leave the zero bits above the sample unread
    assign unused_read_bits[b] = read_data[b][31:25];
  end

  // Follow the read data with its bank per lane
  // Each lane keeps its own select register, so the swap multiplexers of
  // one lane do not load the select of the other. For two lanes the two
  // registers hold opposite values, which keeps synthesis from merging them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_macro <= '0;
      lane_bank <= '0;
    end else begin
      rotation_macro <= rotation_read;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bank[lane] <= bank_for_lane(rotation_macro, lane);
      end
    end
  end

  // Rotate banks onto lanes
  // Lane L takes the bank (newest bank - L) modulo LANES. The lanes register
  // the result before their multipliers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      regressor_flat[lane*25 +: 25] = capture[lane_bank[lane]];
    end
  end

  // Recode the captured samples for squaring
  // The regressor energy does not depend on the lane order, so it is taken
  // from each bank before the swap, through its own operand register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_operand <= '0;
      square_digits <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        square_operand[b] <= 24'(capture[b]);
        square_digits[b] <= booth_digits_pair(24'(capture[b]));
      end
    end
  end

  // Square into carry-save form
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      square_rows[b] = energy_rows(square_operand[b], square_digits[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        square[b] <= compress(square_rows[b]);
      end
    end
  end

  assign square_flat = square;

  function automatic logic [BANK_BITS-1:0] bank_for_lane(input logic [BANK_BITS-1:0] newest, input int lane);
    if (newest >= BANK_BITS'(lane)) begin
      return newest - BANK_BITS'(lane);
    end else begin
      return newest + BANK_BITS'(LANES - lane);
    end
  endfunction

  // Recode both parts of a complex sample
  function automatic logic [11:0][2:0] booth_digits_pair(input logic [23:0] value);
    return {booth_digits(value[23:12]), booth_digits(value[11:0])};
  endfunction

  // Recode a 12-bit multiplier into radix-4 Booth digits {negative, double, single}
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] multiplier);
    logic [12:0] padded;
    padded = {multiplier, 1'b0};
    for (int i = 0; i < 6; i++) begin
      booth_digits[i] = {padded[2*i + 2],
                         (padded[2*i + 2] & ~padded[2*i + 1] & ~padded[2*i]) | (~padded[2*i + 2] & padded[2*i + 1] & padded[2*i]),
                         padded[2*i + 1] ^ padded[2*i]};
    end
  endfunction

  // Form the Booth rows of I^2 + Q^2
  // Rows 0 to 5 square I and rows 6 to 11 square Q. Row 12 holds the
  // constant that the sign handling leaves over and the last negation
  // corrections of both squares.
  function automatic logic [SQUARE_ROWS-1:0][SQUARE_BITS-1:0] energy_rows(input logic [23:0] sample, input logic [11:0][2:0] digits);
    logic [6:0][SQUARE_BITS-1:0] rows_i;
    logic [6:0][SQUARE_BITS-1:0] rows_q;
    logic [SQUARE_BITS-1:0]      constant;
    rows_i = square_product(sample[11:0], digits[5:0]);
    rows_q = square_product(sample[23:12], digits[11:6]);
    constant = '0;
    for (int i = 0; i < 6; i++) begin
      constant -= SQUARE_BITS'(2) << (12 + 2 * i);
    end
    for (int i = 0; i < 6; i++) begin
      energy_rows[i] = rows_i[i];
      energy_rows[i + 6] = rows_q[i];
    end
    energy_rows[12] = constant | (rows_i[6] ^ rows_q[6]) | ((rows_i[6] & rows_q[6]) << 1);
  endfunction

  // Form the six Booth rows of one square
  // A row carries the inverted sign of its partial product in place of the
  // sign extension. Each row's negation correction goes into a free low bit
  // of the next row, and the last one is returned as row 6.
  function automatic logic [6:0][SQUARE_BITS-1:0] square_product(input logic [11:0] value, input logic [5:0][2:0] digits);
    logic [2:0]             digit;
    logic [12:0]            selected;
    logic [SQUARE_BITS-1:0] correction;
    correction = '0;
    for (int i = 0; i < 6; i++) begin
      digit = digits[i];
      selected = (digit[0] ? {value[11], value} : 13'd0) | (digit[1] ? {value, 1'b0} : 13'd0);
      selected = selected ^ {13{digit[2]}};
      square_product[i] = (SQUARE_BITS'({~selected[12], selected[11:0]}) << (2 * i)) | correction;
      correction = SQUARE_BITS'(digit[2]) << (2 * i);
    end
    square_product[6] = correction;
  endfunction

  // Reduce rows to a sum and carry pair with full adders
  function automatic logic [1:0][SQUARE_BITS-1:0] compress(input logic [SQUARE_ROWS-1:0][SQUARE_BITS-1:0] rows);
    logic [SQUARE_ROWS-1:0][SQUARE_BITS-1:0] work;
    logic [SQUARE_BITS-1:0] a;
    logic [SQUARE_BITS-1:0] b;
    logic [SQUARE_BITS-1:0] c;
    int count;
    int next;
    work = rows;
    count = SQUARE_ROWS;
    while (count > 2) begin
      next = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        a = work[g];
        b = work[g + 1];
        c = work[g + 2];
        work[next] = a ^ b ^ c;
        work[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int g = count - count % 3; g < count; g++) begin
        work[next] = work[g];
        next += 1;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

endmodule
