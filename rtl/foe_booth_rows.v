// ============================================================================
// foe_booth_rows.v : Booth partial product rows of one product
// ============================================================================

module foe_booth_rows #(
  parameter VALUE_WIDTH = 15,
  parameter DIGITS      = 5,
  parameter SUM_WIDTH   = 26
) (
  input  [VALUE_WIDTH-1:0]      value,
  input  [3*DIGITS-1:0]         digits,
  input                         negate,
  output [DIGITS*SUM_WIDTH-1:0] rows,
  output                        last_negative
);

  localparam ROW_WIDTH = VALUE_WIDTH + 1;

  // Each row has its sign bit inverted, so it reads as an unsigned number
  // 2^VALUE_WIDTH above its value. The caller adds minus the sum of these
  // offsets as a constant row. The +1 of a negated row rides in the two free
  // bits below the next row, and the caller places the last one.
  genvar digit;

  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : rows_of
      wire                 one      = digits[3*digit];
      wire                 two      = digits[3*digit + 1];
      wire                 negative = digits[3*digit + 2] ^ negate;
      wire [ROW_WIDTH-1:0] single   = {value[VALUE_WIDTH-1], value};
      wire [ROW_WIDTH-1:0] double   = {value, 1'b0};
      wire [ROW_WIDTH-1:0] selected = one ? single : (two ? double : {ROW_WIDTH{1'b0}});
      wire [ROW_WIDTH-1:0] flipped  = selected ^ {ROW_WIDTH{negative}};
      wire [SUM_WIDTH-1:0] widened  = {{(SUM_WIDTH-ROW_WIDTH){1'b0}}, ~flipped[ROW_WIDTH-1], flipped[ROW_WIDTH-2:0]};
      wire [SUM_WIDTH-1:0] placed   = widened << (2*digit);

      if (digit == 0) begin : lowest
        assign rows[0 +: SUM_WIDTH] = placed;
      end
      else begin : upper
        wire [SUM_WIDTH-1:0] increment = {{(SUM_WIDTH-1){1'b0}}, rows_of[digit-1].negative} << (2*digit - 2);

        assign rows[digit*SUM_WIDTH +: SUM_WIDTH] = placed | increment;
      end
    end
  endgenerate

  assign last_negative = rows_of[DIGITS-1].negative;

endmodule
