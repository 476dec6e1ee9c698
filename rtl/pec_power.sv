// Power estimator

module pec_power (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accepted_valid,
  input  logic [31:0]  accepted_select,
  input  logic         dithered_valid,
  input  logic [4:0]   dithered_subband,
  input  logic [11:0]  dithered_i,
  input  logic [11:0]  dithered_q,
  input  logic [17:0]  dithered_digits_i,
  input  logic [17:0]  dithered_digits_q,
  output logic [767:0] power_flat,
  output logic [767:0] power_stored_flat
);

  localparam int SUM_BITS = 28;
  localparam int ROWS = 15;

  logic [31:0][23:0] power;

  logic [23:0]                   power_selected;
  logic [23:0]                   power_before;
  logic [ROWS-1:0][SUM_BITS-1:0] rows;
  logic                          sum_valid;
  logic [4:0]                    sum_subband;
  logic [1:0][SUM_BITS-1:0]      sum_pair;
  logic [4:0]                    low_sum;
  logic [1:0][23:0]              sum_high;
  logic                          sum_carry;
  logic [23:0]                   latest_power;
  logic [31:0]                   latest_select;

  // Fetch the old power a cycle early
  // The previous sample of the subband updated it at least four edges ago.
  always_comb begin
    power_selected = 24'd0;
    for (int k = 0; k < 32; k++) begin
      if (accepted_select[k]) begin
        power_selected |= power[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_before <= 24'd0;
    end else if (accepted_valid) begin
      power_before <= power_selected;
    end
  end

  // Gather the squares and 15 P as rows
  // P + ((q - P) >>> 4) equals (15 P + q) >>> 4 exactly, and 15 P enters as
  // 16 P plus the complement of P plus one. P never exceeds the largest
  // square, 2^23, so the sum fits in 28 bits.
  always_comb begin
    rows = square_rows(dithered_i, dithered_digits_i, dithered_q, dithered_digits_q);
    rows[12][0] = 1'b1;
    rows[13] = SUM_BITS'(power_before) << 4;
    rows[14] = ~SUM_BITS'(power_before);
  end

  // Reduce the rows to carry-save form at d + 3
  // Only bits 27:4 of the sum are kept, so the four low columns, which the
  // adders finish early, are resolved here into their carry.
  assign sum_pair = compress(rows);
  assign low_sum = {1'b0, sum_pair[0][3:0]} + {1'b0, sum_pair[1][3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_subband <= 5'd0;
      sum_high <= '0;
      sum_carry <= 1'b0;
    end else begin
      sum_valid <= dithered_valid;
      sum_subband <= dithered_subband;
      sum_high <= {sum_pair[1][27:4], sum_pair[0][27:4]};
      sum_carry <= low_sum[4];
    end
  end

  // Leak towards the new power at d + 4
  // The new power lands in one register beside the adder and passes into
  // the subband's register at the next edge. Until then the output takes
  // it from there, so the subband's power is still seen updated at d + 4,
  // and the sum drives one register instead of 32.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_power <= 24'd0;
      latest_select <= 32'd0;
    end else if (sum_valid) begin
      latest_power <= sum_high[0] + sum_high[1] + 24'(sum_carry);
      latest_select <= 32'd1 << sum_subband;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (latest_select[k]) begin
          power[k] <= latest_power;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      power_flat[k*24 +: 24] = latest_select[k] ? latest_power : power[k];
    end
  end

  // The register read takes the stored powers alone, without the bypass, so
  // that its selection starts from the subband registers and not from the
  // adder's register beside the pass unit (see the register unit).
  assign power_stored_flat = power;

  // Form the Booth rows of I^2 + Q^2
  // Digits are {negative, double, single}. Rows 0 to 5 square I and rows 6
  // to 11 square Q. Row 12 holds the constant that the sign handling leaves
  // over and the last negation corrections of both squares.
  function automatic logic [ROWS-1:0][SUM_BITS-1:0] square_rows(input logic [11:0] sample_i, input logic [17:0] digits_i,
                                                                 input logic [11:0] sample_q, input logic [17:0] digits_q);
    logic [6:0][SUM_BITS-1:0] rows_i;
    logic [6:0][SUM_BITS-1:0] rows_q;
    logic [SUM_BITS-1:0]      constant;
    rows_i = square_product(sample_i, digits_i);
    rows_q = square_product(sample_q, digits_q);
    constant = '0;
    for (int i = 0; i < 6; i++) begin
      constant -= SUM_BITS'(2) << (12 + 2 * i);
    end
    square_rows = '0;
    for (int i = 0; i < 6; i++) begin
      square_rows[i] = rows_i[i];
      square_rows[i + 6] = rows_q[i];
    end
    square_rows[12] = constant | (rows_i[6] ^ rows_q[6]) | ((rows_i[6] & rows_q[6]) << 1);
  endfunction

  // Form the six Booth rows of one square
  // A row carries the inverted sign of its partial product in place of the
  // sign extension. Each row's negation correction goes into a free low bit
  // of the next row, and the last one is returned as row 6.
  function automatic logic [6:0][SUM_BITS-1:0] square_product(input logic [11:0] value, input logic [17:0] digits);
    logic [2:0]          digit;
    logic [12:0]         selected;
    logic [SUM_BITS-1:0] correction;
    correction = '0;
    for (int i = 0; i < 6; i++) begin
      digit = digits[3*i +: 3];
      selected = (digit[0] ? {value[11], value} : 13'd0) | (digit[1] ? {value, 1'b0} : 13'd0);
      selected = selected ^ {13{digit[2]}};
      square_product[i] = (SUM_BITS'({~selected[12], selected[11:0]}) << (2 * i)) | correction;
      correction = SUM_BITS'(digit[2]) << (2 * i);
    end
    square_product[6] = correction;
  endfunction

  // Reduce rows to a sum and carry pair with full adders
  function automatic logic [1:0][SUM_BITS-1:0] compress(input logic [ROWS-1:0][SUM_BITS-1:0] rows_in);
    logic [ROWS-1:0][SUM_BITS-1:0] work;
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] c;
    int count;
    int next;
    work = rows_in;
    count = ROWS;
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
