// ============================================================================
// foe_despread.v : despread and adder tree of one polarization
// ============================================================================

module foe_despread (
  input          clk,
  input  [287:0] symbols,
  input  [47:0]  signs,
  output [11:0]  real_sum,
  output [11:0]  imag_sum
);

  // Symbol s holds I in bits 12s to 12s+5 and Q above it. Its known symbol
  // is (1-2a) + j(1-2q) with a = signs[2s] and q = signs[2s+1].

  // A negation is an inversion plus one. The inversions are summed in the
  // tree, and the ones of a word are counted beside it and added last, which
  // keeps single-bit operands out of the first stage.

  function automatic [8:0] widen;
    input [5:0] sample;
    begin
      widen = {{3{sample[5]}}, sample};
    end
  endfunction

  genvar pair;
  genvar quad;
  genvar half;

  wire [12*9-1:0]  pair_real;
  wire [12*9-1:0]  pair_imag;
  wire [6*10-1:0]  quad_real;
  wire [6*10-1:0]  quad_imag;
  wire [2*11-1:0]  half_real;
  wire [2*11-1:0]  half_imag;

  generate

    // ========================================================================
    // Products and pair sums
    // ========================================================================

    for (pair = 0; pair < 12; pair = pair + 1) begin : pairs
      wire [8:0] early_i = widen(symbols[24*pair      +: 6]);
      wire [8:0] early_q = widen(symbols[24*pair + 6  +: 6]);
      wire [8:0] late_i  = widen(symbols[24*pair + 12 +: 6]);
      wire [8:0] late_q  = widen(symbols[24*pair + 18 +: 6]);
      wire       early_a = signs[4*pair];
      wire       early_b = signs[4*pair + 1];
      wire       late_a  = signs[4*pair + 2];
      wire       late_b  = signs[4*pair + 3];
      reg  [8:0] real_part;
      reg  [8:0] imag_part;

      always @(posedge clk) begin
        real_part <= (early_i ^ {9{early_a}})
                   + (early_q ^ {9{early_b}})
                   + (late_i  ^ {9{late_a}})
                   + (late_q  ^ {9{late_b}});
        imag_part <= (early_q ^ {9{early_a}})
                   + (early_i ^ {9{~early_b}})
                   + (late_q  ^ {9{late_a}})
                   + (late_i  ^ {9{~late_b}});
      end

      assign pair_real[9*pair +: 9] = real_part;
      assign pair_imag[9*pair +: 9] = imag_part;
    end

    // ========================================================================
    // Four symbols
    // ========================================================================

    for (quad = 0; quad < 6; quad = quad + 1) begin : quads
      wire [8:0] low_real  = pair_real[9*(2*quad)     +: 9];
      wire [8:0] high_real = pair_real[9*(2*quad + 1) +: 9];
      wire [8:0] low_imag  = pair_imag[9*(2*quad)     +: 9];
      wire [8:0] high_imag = pair_imag[9*(2*quad + 1) +: 9];
      reg  [9:0] real_part;
      reg  [9:0] imag_part;

      always @(posedge clk) begin
        real_part <= {low_real[8], low_real} + {high_real[8], high_real};
        imag_part <= {low_imag[8], low_imag} + {high_imag[8], high_imag};
      end

      assign quad_real[10*quad +: 10] = real_part;
      assign quad_imag[10*quad +: 10] = imag_part;
    end

    // ========================================================================
    // Twelve symbols
    // ========================================================================

    for (half = 0; half < 2; half = half + 1) begin : halves
      wire [9:0]  first_real  = quad_real[10*(3*half + 0) +: 10];
      wire [9:0]  second_real = quad_real[10*(3*half + 1) +: 10];
      wire [9:0]  third_real  = quad_real[10*(3*half + 2) +: 10];
      wire [9:0]  first_imag  = quad_imag[10*(3*half + 0) +: 10];
      wire [9:0]  second_imag = quad_imag[10*(3*half + 1) +: 10];
      wire [9:0]  third_imag  = quad_imag[10*(3*half + 2) +: 10];
      reg  [10:0] real_part;
      reg  [10:0] imag_part;

      always @(posedge clk) begin
        real_part <= {first_real[9], first_real} + {second_real[9], second_real} + {third_real[9], third_real};
        imag_part <= {first_imag[9], first_imag} + {second_imag[9], second_imag} + {third_imag[9], third_imag};
      end

      assign half_real[11*half +: 11] = real_part;
      assign half_imag[11*half +: 11] = imag_part;
    end

  endgenerate

  // ==========================================================================
  // Negation count
  // ==========================================================================

  // The real part negates I where a is set and Q where q is set, so it adds
  // A + B ones for A set bits a and B set bits q. The imaginary part negates
  // Q where a is set and I where q is clear, which adds A + 24 - B.
  reg [4:0] a_ones;
  reg [4:0] b_ones;

  integer symbol;

  always @(*) begin
    a_ones = 5'd0;
    b_ones = 5'd0;
    for (symbol = 0; symbol < 24; symbol = symbol + 1) begin
      a_ones = a_ones + {4'd0, signs[2*symbol]};
      b_ones = b_ones + {4'd0, signs[2*symbol + 1]};
    end
  end

  reg [4:0] a_count;
  reg [4:0] b_count;
  reg [5:0] real_ones;
  reg [5:0] imag_ones;
  reg [5:0] real_correction;
  reg [5:0] imag_correction;

  always @(posedge clk) begin
    a_count         <= a_ones;
    b_count         <= b_ones;
    real_ones       <= {1'b0, a_count} + {1'b0, b_count};
    imag_ones       <= {1'b0, a_count} + 6'd24 - {1'b0, b_count};
    real_correction <= real_ones;
    imag_correction <= imag_ones;
  end

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  wire [10:0] low_real  = half_real[10:0];
  wire [10:0] high_real = half_real[21:11];
  wire [10:0] low_imag  = half_imag[10:0];
  wire [10:0] high_imag = half_imag[21:11];
  reg  [11:0] real_total;
  reg  [11:0] imag_total;

  always @(posedge clk) begin
    real_total <= {low_real[10], low_real} + {high_real[10], high_real} + {6'd0, real_correction};
    imag_total <= {low_imag[10], low_imag} + {high_imag[10], high_imag} + {6'd0, imag_correction};
  end

  assign real_sum = real_total;
  assign imag_sum = imag_total;

endmodule
