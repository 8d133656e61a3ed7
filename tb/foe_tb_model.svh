// ============================================================================
// foe_tb_model.svh : acquisition arithmetic and preamble generator of the bench
// ============================================================================

  // ==========================================================================
  // Tables
  // ==========================================================================
  localparam int WINDOW [32] = '{
    1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255,
    255, 250, 241, 227, 209, 188, 165, 141, 115, 91, 68, 47, 29, 15, 6, 1};

  localparam int COSINE_32 [32] = '{
    256, 251, 237, 213, 181, 142, 98, 50, 0, -50, -98, -142, -181, -213, -237,
    -251, -256, -251, -237, -213, -181, -142, -98, -50, 0, 50, 98, 142, 181,
    213, 237, 251};

  localparam int LOG_TABLE [64] = '{
    0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78, 82, 87, 92,
    96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146, 150, 154,
    157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203, 207,
    210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253};

  localparam int ARCTAN [14] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  localparam real PI = 3.14159265358979323846;

  // ==========================================================================
  // Preamble sets
  // ==========================================================================
  localparam int SETS = 64;

  logic [575:0] set_taps      [SETS][256];
  logic [30:0]  set_seed      [SETS];
  int           set_peak      [SETS];
  int           set_magnitude [SETS];
  logic [17:0]  set_frequency [SETS];
  logic [11:0]  set_phase_x   [SETS];
  logic [11:0]  set_phase_y   [SETS];
  bit           set_clamped   [SETS];
  int           set_fraction  [SETS][3];

  int cosine_table [64];
  int sine_table   [64];
  int const_kf     = 0;
  int const_ka     = 0;
  int const_kb     = 0;

  bit     preamble_bits [24576];
  longint segment_re    [2][32];
  longint segment_im    [2][32];
  longint accumulator   [4][48];

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================
  function automatic int signed6(logic [5:0] value);
    return value[5] ? int'(value) - 64 : int'(value);
  endfunction

  function automatic longint modulo(longint value, longint base);
    longint rest;
    rest = value % base;
    return (rest < 0) ? rest + base : rest;
  endfunction

  function automatic longint absolute(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint approximate_magnitude(longint a, longint b);
    longint larger;
    longint smaller;
    larger  = (absolute(a) > absolute(b)) ? absolute(a) : absolute(b);
    smaller = (absolute(a) > absolute(b)) ? absolute(b) : absolute(a);
    return larger + (smaller >>> 1);
  endfunction

  // Log table entry that a power reads, or -1 for a power of 0.
  function automatic int log_fraction(longint power);
    int exponent;
    if (power <= 0) return -1;
    exponent = 0;
    while ((power >>> (exponent + 1)) != 0) exponent++;
    return int'(((power <<< 6) >>> exponent) - 64);
  endfunction

  function automatic longint log_power(longint power);
    int exponent;
    int fraction;
    if (power <= 0) return 0;
    exponent = 0;
    while ((power >>> (exponent + 1)) != 0) exponent++;
    fraction = int'(((power <<< 6) >>> exponent) - 64);
    return 256 * exponent + LOG_TABLE[fraction];
  endfunction

  function automatic int cordic_angle(longint in_i, longint in_q);
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (in_i < 0) begin
      x = -in_i;
      y = -in_q;
      z = 32768;
    end else begin
      x = in_i;
      y = in_q;
      z = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + ARCTAN[i];
      end else begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - ARCTAN[i];
      end
      x = x_next;
    end
    return int'(modulo(z, 65536));
  endfunction

  // ==========================================================================
  // Constants in R
  // ==========================================================================
  function automatic void model_setup();
    /*verilator unroll_disable*/
    for (int m = 0; m < CIRCLE; m++) begin
      cosine_table[m] = int'($floor(256.0 * $cos(2.0 * PI * m / CIRCLE) + 0.5));
      sine_table[m]   = int'($floor(256.0 * $sin(2.0 * PI * m / CIRCLE) + 0.5));
    end
    const_kf = int'($floor(4294967296.0 / (192.0 * CIRCLE) + 0.5));
    const_ka = int'($floor(65536.0 * 6048.5 / (192.0 * CIRCLE) + 0.5));
    const_kb = int'($floor(65536.0 * 15.5 / CIRCLE + 0.5));
  endfunction

  // Tables printed in the specification hold at N = 32 only.
  task automatic model_self_check();
    if (CIRCLE == 32) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 32; m++) begin
        check(cosine_table[m] == COSINE_32[m],
              $sformatf("cosine table entry %0d is %0d, not %0d", m, cosine_table[m], COSINE_32[m]));
        check(sine_table[m] == COSINE_32[(m + 24) % 32],
              $sformatf("sine table entry %0d is %0d", m, sine_table[m]));
      end
      check(const_kf == 699051, $sformatf("KF is %0d", const_kf));
      check(const_ka == 64517, $sformatf("KA is %0d", const_ka));
      check(const_kb == 31744, $sformatf("KB is %0d", const_kb));
    end
    /*verilator unroll_disable*/
    for (int f = 0; f < 64; f++)
      check(LOG_TABLE[f] == int'($floor(256.0 * $ln(1.0 + f / 64.0) / $ln(2.0) + 0.5)),
            $sformatf("log table entry %0d", f));
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++)
      check(WINDOW[k] == int'($floor(256.0 * $pow($sin(PI * (k + 0.5) / 32.0), 2) + 0.5)),
            $sformatf("window entry %0d", k));
  endtask

  // ==========================================================================
  // Preamble bits
  // ==========================================================================
  function automatic void make_preamble_bits(logic [30:0] seed);
    /*verilator unroll_disable*/
    for (int n = 0; n < 31; n++)
      preamble_bits[n] = seed[n];
    /*verilator unroll_disable*/
    for (int n = 31; n < 24576; n++)
      preamble_bits[n] = preamble_bits[n - 31] ^ preamble_bits[n - 28];
  endfunction

  // ==========================================================================
  // Reference acquisition of one set
  // ==========================================================================
  function automatic void model_run(int set);
    longint tap_i;
    longint tap_q;
    longint sign_a;
    longint sign_q;
    longint partial_re;
    longint partial_im;
    longint windowed_re;
    longint windowed_im;
    longint rotated_re;
    longint rotated_im;
    longint magnitude;
    longint best;
    longint power_peak;
    longint power_below;
    longint power_above;
    longint log_peak;
    longint log_below;
    longint log_above;
    longint numerator;
    longint denominator;
    longint offset;
    longint fine;
    longint frequency;
    longint phase;
    int     base;
    int     index;
    int     peak_index;
    int     below;
    int     above;
    int     m;
    int     angle_x;
    int     angle_y;
    bit     clamped;

    // despread and segment sums
    make_preamble_bits(set_seed[set]);
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 32; k++) begin
        segment_re[p][k] = 0;
        segment_im[p][k] = 0;
      end
    /*verilator unroll_disable*/
    for (int c = 0; c < 256; c++)
      for (int p = 0; p < 2; p++) begin
        partial_re = 0;
        partial_im = 0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 24; s++) begin
          base   = 24 * s + 12 * p;
          tap_i  = signed6(set_taps[set][c][base +: 6]);
          tap_q  = signed6(set_taps[set][c][base + 6 +: 6]);
          sign_a = preamble_bits[96 * c + 4 * s + 2 * p] ? -1 : 1;
          sign_q = preamble_bits[96 * c + 4 * s + 2 * p + 1] ? -1 : 1;
          partial_re += sign_a * tap_i + sign_q * tap_q;
          partial_im += sign_a * tap_q - sign_q * tap_i;
        end
        segment_re[p][c / 8] += partial_re;
        segment_im[p][c / 8] += partial_im;
      end

    // window, rotation and accumulation
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++)
      for (int p = 0; p < 2; p++) begin
        windowed_re = (segment_re[p][k] * WINDOW[k] + 128) >>> 8;
        windowed_im = (segment_im[p][k] * WINDOW[k] + 128) >>> 8;
        /*verilator unroll_disable*/
        for (int h = -4 * R; h < 4 * R; h++) begin
          index = h + 4 * R;
          m = int'(modulo(-h * k, CIRCLE));
          rotated_re = (windowed_re * cosine_table[m] - windowed_im * sine_table[m] + 1024) >>> 11;
          rotated_im = (windowed_re * sine_table[m] + windowed_im * cosine_table[m] + 1024) >>> 11;
          if (k == 0) begin
            accumulator[2 * p][index]     = rotated_re;
            accumulator[2 * p + 1][index] = rotated_im;
          end else begin
            accumulator[2 * p][index]     = accumulator[2 * p][index] + rotated_re;
            accumulator[2 * p + 1][index] = accumulator[2 * p + 1][index] + rotated_im;
          end
        end
      end

    // peak search
    best = -1;
    peak_index = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < HYPS; i++) begin
      magnitude = approximate_magnitude(accumulator[0][i], accumulator[1][i])
                + approximate_magnitude(accumulator[2][i], accumulator[3][i]);
      if (magnitude > best) begin
        best = magnitude;
        peak_index = i;
      end
    end
    if (R >= 4) begin
      below = (peak_index + HYPS - 1) % HYPS;
      above = (peak_index + 1) % HYPS;
    end else begin
      below = (peak_index == 0) ? 1 : peak_index - 1;
      above = (peak_index == HYPS - 1) ? HYPS - 2 : peak_index + 1;
    end

    // refine
    power_peak  = 0;
    power_below = 0;
    power_above = 0;
    /*verilator unroll_disable*/
    for (int a = 0; a < 4; a++) begin
      power_peak  += accumulator[a][peak_index] * accumulator[a][peak_index];
      power_below += accumulator[a][below] * accumulator[a][below];
      power_above += accumulator[a][above] * accumulator[a][above];
    end
    set_fraction[set][0] = log_fraction(power_peak);
    set_fraction[set][1] = log_fraction(power_below);
    set_fraction[set][2] = log_fraction(power_above);
    log_peak    = log_power(power_peak);
    log_below   = log_power(power_below);
    log_above   = log_power(power_above);
    numerator   = log_above - log_below;
    denominator = 2 * log_peak - log_below - log_above;
    if (denominator <= 0) begin
      offset  = 0;
      clamped = 1;
    end else if (absolute(numerator) >= denominator) begin
      offset  = (numerator < 0) ? -128 : 128;
      clamped = 1;
    end else begin
      fine    = (absolute(numerator) * 128) / denominator;
      offset  = (numerator < 0) ? -fine : fine;
      clamped = 0;
    end
    fine = 256 * (peak_index - 4 * R) + offset;
    if (R >= 4 && fine < -128 * CIRCLE)
      fine = fine + 256 * CIRCLE;
    frequency = (fine * const_kf + 32768) >>> 16;

    // phase at the first payload symbol
    angle_x = cordic_angle(accumulator[0][peak_index], accumulator[1][peak_index]);
    angle_y = cordic_angle(accumulator[2][peak_index], accumulator[3][peak_index]);
    phase = (fine * const_ka - offset * const_kb + 128) >>> 8;

    set_peak[set]      = peak_index - 4 * R;
    set_magnitude[set] = int'(best);
    set_frequency[set] = frequency[17:0];
    set_phase_x[set]   = 12'(((modulo(angle_x + phase, 65536) + 8) >>> 4) % 4096);
    set_phase_y[set]   = 12'(((modulo(angle_y + phase, 65536) + 8) >>> 4) % 4096);
    set_clamped[set]   = clamped;
  endfunction

  // Expected load word of an acquisition from its set, tag and threshold.
  function automatic logic [47:0] model_word(int set, int tag, int threshold);
    return {set_clamped[set], (set_magnitude[set] < threshold), 4'(tag),
            set_phase_y[set], set_phase_x[set], set_frequency[set]};
  endfunction

  // ==========================================================================
  // Preamble generator
  // ==========================================================================
  // A tone of the given offset (in hypothesis steps) and phases, plus noise.
  function automatic real noise_sample(real level);
    real sum;
    sum = 0.0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      sum += ($urandom_range(20000) - 10000) / 10000.0;
    return sum * level * 0.866;
  endfunction

  function automatic int quantize(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 31) return 31;
    if (rounded < -32) return -32;
    return rounded;
  endfunction

  function automatic void make_set(int set, logic [30:0] seed, real offset, real phase_x,
                                   real phase_y, real amplitude, real noise);
    real angle;
    real symbol_re;
    real symbol_im;
    real out_re;
    real out_im;
    int  n;
    int  base;
    set_seed[set] = seed;
    make_preamble_bits(seed);
    /*verilator unroll_disable*/
    for (int c = 0; c < 256; c++) begin
      set_taps[set][c] = '0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 24; s++)
        for (int p = 0; p < 2; p++) begin
          n                               = 24 * c + s;
          base                            = 24 * s + 12 * p;
          symbol_re                       = preamble_bits[96 * c + 4 * s + 2 * p] ? -1.0 : 1.0;
          symbol_im                       = preamble_bits[96 * c + 4 * s + 2 * p + 1] ? -1.0 : 1.0;
          angle                           = 2.0 * PI * offset * n / 6144.0 + ((p == 0) ? phase_x : phase_y);
          out_re                          = amplitude * (symbol_re * $cos(angle) - symbol_im * $sin(angle)) + noise_sample(noise);
          out_im                          = amplitude * (symbol_re * $sin(angle) + symbol_im * $cos(angle)) + noise_sample(noise);
          set_taps[set][c][base +: 6]     = 6'(quantize(out_re));
          set_taps[set][c][base + 6 +: 6] = 6'(quantize(out_im));
        end
    end
    model_run(set);
  endfunction
