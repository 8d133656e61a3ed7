// ============================================================================
// foe_rotator.v : twiddle rotation of one polarization
// ============================================================================

module foe_rotator (
  input         clk,
  input  [14:0] value_real,
  input  [14:0] value_imag,
  input  [14:0] cosine_digits,
  input  [14:0] sine_digits,
  output [11:0] rotated_real,
  output [11:0] rotated_imag
);

  // Each product is 25 bits, but the rotated sum before scaling stays within
  // 1,534 x 2^11 in magnitude, so it is formed modulo 2^23 and the product
  // bits above bit 22 are dropped.
  localparam VALUE_WIDTH   = 15;
  localparam DIGITS        = 5;
  localparam SHIFT         = 11;
  localparam ROTATED_WIDTH = 12;
  localparam SUM_WIDTH     = SHIFT + ROTATED_WIDTH;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Two products, the rounding constant 1024 and the row offsets of
  // foe_booth_rows make up the constant row.
  function [SUM_WIDTH-1:0] row_bias;
    input integer products;
    integer product;
    integer digit;
    reg [SUM_WIDTH-1:0] offset;
    begin
      row_bias = {{(SUM_WIDTH-SHIFT){1'b0}}, 1'b1, {(SHIFT-1){1'b0}}};
      for (product = 0; product < products; product = product + 1) begin
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin
          offset   = {{(SUM_WIDTH-1){1'b0}}, 1'b1} << (VALUE_WIDTH + 2*digit);
          row_bias = row_bias - offset;
        end
      end
    end
  endfunction

  localparam [SUM_WIDTH-1:0] BIAS = row_bias(2);

  wire [DIGITS*SUM_WIDTH-1:0] real_by_cosine;
  wire [DIGITS*SUM_WIDTH-1:0] imag_by_minus_sine;
  wire [DIGITS*SUM_WIDTH-1:0] real_by_sine;
  wire [DIGITS*SUM_WIDTH-1:0] imag_by_cosine;
  wire [3:0]                  last_negative;

  foe_booth_rows #(
    .VALUE_WIDTH (VALUE_WIDTH),
    .DIGITS      (DIGITS),
    .SUM_WIDTH   (SUM_WIDTH)
  ) u_real_cosine (
    .value         (value_real),
    .digits        (cosine_digits),
    .negate        (1'b0),
    .rows          (real_by_cosine),
    .last_negative (last_negative[0])
  );

  foe_booth_rows #(
    .VALUE_WIDTH (VALUE_WIDTH),
    .DIGITS      (DIGITS),
    .SUM_WIDTH   (SUM_WIDTH)
  ) u_imag_sine (
    .value         (value_imag),
    .digits        (sine_digits),
    .negate        (1'b1),
    .rows          (imag_by_minus_sine),
    .last_negative (last_negative[1])
  );

  foe_booth_rows #(
    .VALUE_WIDTH (VALUE_WIDTH),
    .DIGITS      (DIGITS),
    .SUM_WIDTH   (SUM_WIDTH)
  ) u_real_sine (
    .value         (value_real),
    .digits        (sine_digits),
    .negate        (1'b0),
    .rows          (real_by_sine),
    .last_negative (last_negative[2])
  );

  foe_booth_rows #(
    .VALUE_WIDTH (VALUE_WIDTH),
    .DIGITS      (DIGITS),
    .SUM_WIDTH   (SUM_WIDTH)
  ) u_imag_cosine (
    .value         (value_imag),
    .digits        (cosine_digits),
    .negate        (1'b0),
    .rows          (imag_by_cosine),
    .last_negative (last_negative[3])
  );

  // The last +1 of each product lands on the same bit, so the pair is added
  // into the two free bits of the constant row.
  localparam LAST = 2*DIGITS - 2;

  wire [SUM_WIDTH-1:0] real_last = {{(SUM_WIDTH-2){1'b0}}, last_negative[0] & last_negative[1], last_negative[0] ^ last_negative[1]};
  wire [SUM_WIDTH-1:0] imag_last = {{(SUM_WIDTH-2){1'b0}}, last_negative[2] & last_negative[3], last_negative[2] ^ last_negative[3]};
  wire [SUM_WIDTH-1:0] real_bias = BIAS | (real_last << LAST);
  wire [SUM_WIDTH-1:0] imag_bias = BIAS | (imag_last << LAST);

  // ==========================================================================
  // Multiply and compress
  // ==========================================================================

  wire [SUM_WIDTH-1:0] real_sum;
  wire [SUM_WIDTH-1:0] real_carry;
  wire [SUM_WIDTH-1:0] imag_sum;
  wire [SUM_WIDTH-1:0] imag_carry;

  foe_carry_save_tree #(
    .ROWS  (2*DIGITS + 1),
    .WIDTH (SUM_WIDTH)
  ) u_real_tree (
    .rows  ({real_bias, imag_by_minus_sine, real_by_cosine}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  foe_carry_save_tree #(
    .ROWS  (2*DIGITS + 1),
    .WIDTH (SUM_WIDTH)
  ) u_imag_tree (
    .rows  ({imag_bias, imag_by_cosine, real_by_sine}),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  reg [SUM_WIDTH-1:0] product_real_sum;
  reg [SUM_WIDTH-1:0] product_real_carry;
  reg [SUM_WIDTH-1:0] product_imag_sum;
  reg [SUM_WIDTH-1:0] product_imag_carry;

  always @(posedge clk) begin
    product_real_sum   <= real_sum;
    product_real_carry <= real_carry;
    product_imag_sum   <= imag_sum;
    product_imag_carry <= imag_carry;
  end

  // ==========================================================================
  // Add and scale
  // ==========================================================================

  // The bits below the shift only carry into the kept ones.
  // verilator lint_off UNUSEDSIGNAL
  wire [SUM_WIDTH-1:0] real_total = product_real_sum + product_real_carry;
  wire [SUM_WIDTH-1:0] imag_total = product_imag_sum + product_imag_carry;
  // verilator lint_on UNUSEDSIGNAL

  reg [ROTATED_WIDTH-1:0] scaled_real;
  reg [ROTATED_WIDTH-1:0] scaled_imag;

  always @(posedge clk) begin
    scaled_real <= real_total[SUM_WIDTH-1:SHIFT];
    scaled_imag <= imag_total[SUM_WIDTH-1:SHIFT];
  end

  assign rotated_real = scaled_real;
  assign rotated_imag = scaled_imag;

endmodule
