// ============================================================================
// foe_preamble.v : parallel generator of the known preamble bits
// ============================================================================

module foe_preamble (
  input             clk,
  input             start,
  input      [30:0] seed,
  output reg [95:0] bits
);

  // ==========================================================================
  // Jump-ahead masks
  // ==========================================================================

  // Returns which of b[0] to b[30] are XORed to give b[position] under
  // b[n] = b[n-31] xor b[n-28]. The window holds the masks of the last 31
  // bits, oldest in the lowest slot.
  function [30:0] tap_mask;
    input integer position;
    reg   [31*31-1:0] window;
    reg   [30:0]      newest;
    integer           n;
    begin
      for (n = 0; n < 31; n = n + 1)
        window[31*n +: 31] = 31'd1 << n;
      tap_mask = window[31*(position % 31) +: 31];
      for (n = 31; n <= position; n = n + 1) begin
        newest   = window[0 +: 31] ^ window[31*3 +: 31];
        window   = {newest, window[31*31-1:31]};
        tap_mask = newest;
      end
    end
  endfunction

  // ==========================================================================
  // Next word
  // ==========================================================================

  // A start loads b[0] to b[95] from the seed. Every other cycle advances by
  // 96 bits from the last 31 bits of the current word.
  wire [30:0] history = bits[95:65];
  wire [95:0] next_bits;

  genvar index;

  generate
    for (index = 0; index < 96; index = index + 1) begin : next_of
      localparam [30:0] START_MASK = tap_mask(index);
      localparam [30:0] STEP_MASK  = tap_mask(index + 31);

      assign next_bits[index] = start ? ^(seed & START_MASK) : ^(history & STEP_MASK);
    end
  endgenerate

  always @(posedge clk) begin
    bits <= next_bits;
  end

endmodule
