// ============================================================================
// foe_booth_encoder.v : radix-4 Booth digits of a coefficient
// ============================================================================

module foe_booth_encoder #(
  parameter WIDTH = 10
) (
  input  [WIDTH-1:0]         value,
  output [3*(WIDTH/2)-1:0]   digits
);

  // Digit d is {negative, two, one} and weighs 4^d.
  wire [WIDTH:0] extended = {value, 1'b0};

  genvar digit;

  generate
    for (digit = 0; digit < WIDTH / 2; digit = digit + 1) begin : digits_of
      wire below  = extended[2*digit];
      wire middle = extended[2*digit + 1];
      wire above  = extended[2*digit + 2];

      assign digits[3*digit]     = middle ^ below;
      assign digits[3*digit + 1] = (above & ~middle & ~below) | (~above & middle & below);
      assign digits[3*digit + 2] = above;
    end
  endgenerate

endmodule
