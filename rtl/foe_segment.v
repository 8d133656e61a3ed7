// ============================================================================
// foe_segment.v : windowed segment sum of one component
// ============================================================================

module foe_segment (
  input             clk,
  input      [11:0] partial,
  input      [14:0] window_digits,
  input             first,
  input             close,
  output reg [14:0] weighted
);

  // The window weight is constant over a segment, so each partial sum is
  // weighted as it arrives and the products are accumulated. The sum of a
  // segment's products plus 128 then gives V directly in bits 22 to 8.
  localparam PARTIAL_WIDTH = 12;
  localparam PRODUCT_WIDTH = 23;
  localparam DIGITS        = 5;

  // ==========================================================================
  // Weighting
  // ==========================================================================

  function [PRODUCT_WIDTH-1:0] row_bias;
    input integer digits;
    integer digit;
    reg [PRODUCT_WIDTH-1:0] offset;
    begin
      row_bias = {PRODUCT_WIDTH{1'b0}};
      for (digit = 0; digit < digits; digit = digit + 1) begin
        offset   = {{(PRODUCT_WIDTH-1){1'b0}}, 1'b1} << (PARTIAL_WIDTH + 2*digit);
        row_bias = row_bias - offset;
      end
    end
  endfunction

  localparam [PRODUCT_WIDTH-1:0] BIAS = row_bias(DIGITS);

  wire [DIGITS*PRODUCT_WIDTH-1:0] product_rows;
  wire                            last_negative;

  foe_booth_rows #(
    .VALUE_WIDTH (PARTIAL_WIDTH),
    .DIGITS      (DIGITS),
    .SUM_WIDTH   (PRODUCT_WIDTH)
  ) u_rows (
    .value         (partial),
    .digits        (window_digits),
    .negate        (1'b0),
    .rows          (product_rows),
    .last_negative (last_negative)
  );

  wire [PRODUCT_WIDTH-1:0] bias_row = BIAS | ({{(PRODUCT_WIDTH-1){1'b0}}, last_negative} << (2*DIGITS - 2));
  wire [PRODUCT_WIDTH-1:0] product_sum;
  wire [PRODUCT_WIDTH-1:0] product_carry;

  foe_carry_save_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_product (
    .rows  ({bias_row, product_rows}),
    .sum   (product_sum),
    .carry (product_carry)
  );

  reg [PRODUCT_WIDTH-1:0] weighted_sum;
  reg [PRODUCT_WIDTH-1:0] weighted_carry;

  always @(posedge clk) begin
    weighted_sum   <= product_sum;
    weighted_carry <= product_carry;
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  // The running total stays in carry-save form, so the loop is two
  // compressor levels deep and the carry-propagate add moves to the close.
  reg  [PRODUCT_WIDTH-1:0] total_sum;
  reg  [PRODUCT_WIDTH-1:0] total_carry;
  wire [PRODUCT_WIDTH-1:0] rounding      = {{(PRODUCT_WIDTH-8){1'b0}}, 8'd128};
  wire [PRODUCT_WIDTH-1:0] running_sum   = first ? rounding : total_sum;
  wire [PRODUCT_WIDTH-1:0] running_carry = first ? {PRODUCT_WIDTH{1'b0}} : total_carry;
  wire [PRODUCT_WIDTH-1:0] merged_sum;
  wire [PRODUCT_WIDTH-1:0] merged_carry;

  foe_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (PRODUCT_WIDTH)
  ) u_merge (
    .rows  ({running_carry, running_sum, weighted_carry, weighted_sum}),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  always @(posedge clk) begin
    total_sum   <= merged_sum;
    total_carry <= merged_carry;
  end

  // ==========================================================================
  // Close
  // ==========================================================================

  // The bits below 8 only carry into V.
  // verilator lint_off UNUSEDSIGNAL
  wire [PRODUCT_WIDTH-1:0] total = total_sum + total_carry;
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge clk) begin
    if (close) begin
      weighted <= total[PRODUCT_WIDTH-1:8];
    end
  end

endmodule
