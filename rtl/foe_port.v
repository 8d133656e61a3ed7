// ============================================================================
// foe_port.v : port partition of the acquisition engine
// ============================================================================

`include "foe_params.vh"

module foe_port (
  input                              clk,
  input                              rst,

  // Front-end tap and load word, south side
  input      [575:0]                 tap_data,
  input                              tap_valid,
  output reg [47:0]                  load_word,
  output reg                         load_valid,

  // Burst control
  input                              ctl_start,
  input                              ctl_slot,
  input      [30:0]                  ctl_seed,

  // Accumulate bus
  output reg [48*`ROTATOR_PAIRS-1:0] acc_data,
  output reg                         acc_valid,
  output reg [2:0]                   acc_index,
  output reg                         acc_first,
  output reg                         acc_last,
  output reg                         acc_slot,
  output reg                         acc_abort,

  // Load word from the search
  input      [47:0]                  ld_in_word,
  input                              ld_in_valid,

  // Scan, stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input                              test_mode,
  input                              scan_en,
  input      [7:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output     [7:0]                   scan_out
);

  localparam PAIRS   = `ROTATOR_PAIRS;
  localparam SYMBOLS = 24;

  assign scan_out = 8'd0;

  // ==========================================================================
  // Tap registers
  // ==========================================================================

  reg [575:0] tap_sample;
  reg         tap_sample_valid;

  always @(posedge clk) begin
    tap_sample       <= tap_data;
    tap_sample_valid <= tap_valid;
  end

  // ==========================================================================
  // Preamble word count
  // ==========================================================================

  // A start while a preamble is running restarts the count, the generator and
  // the abort flag, so the open segment of the old burst is dropped and its
  // last segment never appears on the accumulate bus. The sequencer never
  // issues such a start.
  reg       tap_live;
  reg [7:0] tap_word;
  reg       tap_slot;

  always @(posedge clk) begin
    if (rst) begin
      tap_live <= 1'b0;
      tap_word <= 8'd0;
    end
    else if (ctl_start) begin
      tap_live <= 1'b1;
      tap_word <= 8'd0;
    end
    else if (tap_live) begin
      tap_live <= (tap_word != 8'd255);
      tap_word <= tap_word + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (ctl_start) begin
      tap_slot <= ctl_slot;
    end
  end

  wire [95:0] preamble_bits;

  foe_preamble u_preamble (
    .clk   (clk),
    .start (ctl_start),
    .seed  (ctl_seed),
    .bits  (preamble_bits)
  );

  // ==========================================================================
  // Despread and adder tree
  // ==========================================================================

  wire [SYMBOLS*12-1:0] symbols_x;
  wire [SYMBOLS*12-1:0] symbols_y;
  wire [SYMBOLS*2-1:0]  signs_x;
  wire [SYMBOLS*2-1:0]  signs_y;

  genvar symbol;

  generate
    for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1) begin : fields
      assign symbols_x[12*symbol +: 12] = tap_sample[24*symbol      +: 12];
      assign symbols_y[12*symbol +: 12] = tap_sample[24*symbol + 12 +: 12];
      assign signs_x[2*symbol +: 2]     = preamble_bits[4*symbol     +: 2];
      assign signs_y[2*symbol +: 2]     = preamble_bits[4*symbol + 2 +: 2];
    end
  endgenerate

  wire [11:0] partial_x_real;
  wire [11:0] partial_x_imag;
  wire [11:0] partial_y_real;
  wire [11:0] partial_y_imag;

  foe_despread u_despread_x (
    .clk      (clk),
    .symbols  (symbols_x),
    .signs    (signs_x),
    .real_sum (partial_x_real),
    .imag_sum (partial_x_imag)
  );

  foe_despread u_despread_y (
    .clk      (clk),
    .symbols  (symbols_y),
    .signs    (signs_y),
    .real_sum (partial_y_real),
    .imag_sum (partial_y_imag)
  );

  // Word tags follow the four tree stages. A word is bad when its tap was
  // invalid, and stays bad for the rest of the burst.
  reg [3:0]  tree_live;
  reg [31:0] tree_word;
  reg [3:0]  tree_slot;
  reg [3:0]  tree_bad;

  wire first_bad = ~tap_sample_valid | ((tap_word != 8'd0) & tree_bad[0]);

  always @(posedge clk) begin
    if (rst) begin
      tree_live <= 4'd0;
    end
    else begin
      tree_live <= {tree_live[2:0], tap_live};
    end
  end

  always @(posedge clk) begin
    tree_word <= {tree_word[23:0], tap_word};
    tree_slot <= {tree_slot[2:0], tap_slot};
    tree_bad  <= {tree_bad[2:0], first_bad};
  end

  wire [4:0] third_segment = tree_word[19 +: 5];
  wire       last_live     = tree_live[3];
  wire [7:0] last_word     = tree_word[24 +: 8];
  wire       last_slot     = tree_slot[3];
  wire       last_bad      = tree_bad[3];

  // ==========================================================================
  // Window and segment sums
  // ==========================================================================

  wire [7:0]  window_coefficient;
  wire [14:0] window_code;
  reg  [14:0] window_digits;

  foe_window_table u_window (
    .segment     (third_segment),
    .coefficient (window_coefficient)
  );

  foe_booth_encoder #(
    .WIDTH (10)
  ) u_window_digits (
    .value  ({2'b00, window_coefficient}),
    .digits (window_code)
  );

  always @(posedge clk) begin
    window_digits <= window_code;
  end

  reg       weight_first;
  reg       weight_close;
  reg [4:0] weight_segment;
  reg       weight_slot;
  reg       weight_bad;

  always @(posedge clk) begin
    if (rst) begin
      weight_close <= 1'b0;
    end
    else begin
      weight_close <= last_live & (last_word[2:0] == 3'd7);
    end
  end

  always @(posedge clk) begin
    weight_first   <= (last_word[2:0] == 3'd0);
    weight_segment <= last_word[7:3];
    weight_slot    <= last_slot;
    weight_bad     <= last_bad;
  end

  // The carry-save total of a segment is complete one cycle after its last
  // word is weighted, and its close follows in the next cycle.
  reg       total_close;
  reg [4:0] total_segment;
  reg       total_slot;
  reg       total_bad;

  always @(posedge clk) begin
    if (rst) begin
      total_close <= 1'b0;
    end
    else begin
      total_close <= weight_close;
    end
  end

  always @(posedge clk) begin
    total_segment <= weight_segment;
    total_slot    <= weight_slot;
    total_bad     <= weight_bad;
  end

  wire [14:0] weighted_x_real;
  wire [14:0] weighted_x_imag;
  wire [14:0] weighted_y_real;
  wire [14:0] weighted_y_imag;

  foe_segment u_segment_x_real (
    .clk           (clk),
    .partial       (partial_x_real),
    .window_digits (window_digits),
    .first         (weight_first),
    .close         (total_close),
    .weighted      (weighted_x_real)
  );

  foe_segment u_segment_x_imag (
    .clk           (clk),
    .partial       (partial_x_imag),
    .window_digits (window_digits),
    .first         (weight_first),
    .close         (total_close),
    .weighted      (weighted_x_imag)
  );

  foe_segment u_segment_y_real (
    .clk           (clk),
    .partial       (partial_y_real),
    .window_digits (window_digits),
    .first         (weight_first),
    .close         (total_close),
    .weighted      (weighted_y_real)
  );

  foe_segment u_segment_y_imag (
    .clk           (clk),
    .partial       (partial_y_imag),
    .window_digits (window_digits),
    .first         (weight_first),
    .close         (total_close),
    .weighted      (weighted_y_imag)
  );

  // ==========================================================================
  // Hypothesis sequence
  // ==========================================================================

  // The weighted sums of a segment are held for the 8 cycles of its
  // hypotheses, and the next segment closes in the cycle after the last one.
  reg       hold_live;
  reg [2:0] hold_index;
  reg [4:0] hold_segment;
  reg       hold_slot;
  reg       hold_bad;

  always @(posedge clk) begin
    if (rst) begin
      hold_live  <= 1'b0;
      hold_index <= 3'd0;
    end
    else if (total_close) begin
      hold_live  <= 1'b1;
      hold_index <= 3'd0;
    end
    else if (hold_live) begin
      hold_live  <= (hold_index != 3'd7);
      hold_index <= hold_index + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (total_close) begin
      hold_segment <= total_segment;
      hold_slot    <= total_slot;
      hold_bad     <= total_bad;
    end
  end

  // ==========================================================================
  // Twiddles
  // ==========================================================================

  // The phase of hypothesis 0 is set two cycles before the held sums appear,
  // so the digits of hypothesis i are registered in cycle i of the hold.
  wire [30*PAIRS-1:0] twiddle_digits;

  foe_twiddle u_twiddle (
    .clk           (clk),
    .trigger       (weight_close),
    .first_segment (weight_segment == 5'd0),
    .digits        (twiddle_digits)
  );

  // ==========================================================================
  // Rotator pairs
  // ==========================================================================

  wire [48*PAIRS-1:0] rotated;

  genvar pair;

  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
      wire [14:0] cosine_digits = twiddle_digits[30*pair      +: 15];
      wire [14:0] sine_digits   = twiddle_digits[30*pair + 15 +: 15];

      foe_rotator u_rotator_x (
        .clk           (clk),
        .value_real    (weighted_x_real),
        .value_imag    (weighted_x_imag),
        .cosine_digits (cosine_digits),
        .sine_digits   (sine_digits),
        .rotated_real  (rotated[48*pair      +: 12]),
        .rotated_imag  (rotated[48*pair + 12 +: 12])
      );

      foe_rotator u_rotator_y (
        .clk           (clk),
        .value_real    (weighted_y_real),
        .value_imag    (weighted_y_imag),
        .cosine_digits (cosine_digits),
        .sine_digits   (sine_digits),
        .rotated_real  (rotated[48*pair + 24 +: 12]),
        .rotated_imag  (rotated[48*pair + 36 +: 12])
      );
    end
  endgenerate

  // Hypothesis tags follow the two rotator stages.
  reg [1:0] rotate_live;
  reg [5:0] rotate_index;
  reg [1:0] rotate_first;
  reg [1:0] rotate_last;
  reg [1:0] rotate_slot;
  reg [1:0] rotate_bad;

  always @(posedge clk) begin
    if (rst) begin
      rotate_live <= 2'd0;
    end
    else begin
      rotate_live <= {rotate_live[0], hold_live};
    end
  end

  always @(posedge clk) begin
    rotate_index <= {rotate_index[2:0], hold_index};
    rotate_first <= {rotate_first[0], hold_segment == 5'd0};
    rotate_last  <= {rotate_last[0], hold_segment == 5'd31};
    rotate_slot  <= {rotate_slot[0], hold_slot};
    rotate_bad   <= {rotate_bad[0], hold_bad};
  end

  // ==========================================================================
  // Accumulate bus registers
  // ==========================================================================

  // Data and tags hold between hypotheses, so the bus is never unknown after
  // reset and does not toggle outside a preamble.
  always @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_data  <= {48*PAIRS{1'b0}};
      acc_index <= 3'd0;
      acc_first <= 1'b0;
      acc_last  <= 1'b0;
      acc_slot  <= 1'b0;
      acc_abort <= 1'b0;
    end
    else begin
      acc_valid <= rotate_live[1];
      if (rotate_live[1]) begin
        acc_data  <= rotated;
        acc_index <= rotate_index[5:3];
        acc_first <= rotate_first[1];
        acc_last  <= rotate_last[1];
        acc_slot  <= rotate_slot[1];
        acc_abort <= rotate_bad[1];
      end
    end
  end

  // ==========================================================================
  // Load word feedthrough
  // ==========================================================================

  // One register at the north edge and one at the south pins.
  reg [47:0] load_word_north;
  reg        load_valid_north;

  always @(posedge clk) begin
    if (ld_in_valid) begin
      load_word_north <= ld_in_word;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      load_valid_north <= 1'b0;
      load_valid       <= 1'b0;
      load_word        <= 48'd0;
    end
    else begin
      load_valid_north <= ld_in_valid;
      load_valid       <= load_valid_north;
      if (load_valid_north) begin
        load_word <= load_word_north;
      end
    end
  end

endmodule
