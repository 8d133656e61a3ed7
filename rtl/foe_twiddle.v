// ============================================================================
// foe_twiddle.v : twiddle steps and Booth digits per rotator pair
// ============================================================================

`include "foe_params.vh"

module foe_twiddle (
  input                              clk,
  input                              trigger,
  input                              first_segment,
  output reg [30*`ROTATOR_PAIRS-1:0] digits
);

  localparam PAIRS       = `ROTATOR_PAIRS;
  localparam CIRCLE      = (8*PAIRS > 32) ? 8*PAIRS : 32;
  localparam PHASE_WIDTH = (CIRCLE > 32) ? 6 : 5;

  // Pair r sees hypothesis h = R i + r - 4R in cycle i of segment k, at step
  // m = (-h k) mod N = ((4R - r) k - R i k) mod N. Each pair keeps
  // (4R - r) k for the coming segment, and one register keeps R k, so m
  // needs only additions modulo N.

  // ==========================================================================
  // Modular steps
  // ==========================================================================

  function automatic [PHASE_WIDTH-1:0] add_step;
    input [PHASE_WIDTH-1:0] phase;
    input [PHASE_WIDTH-1:0] step;
    reg   [PHASE_WIDTH:0]   total;
    begin
      total    = {1'b0, phase} + {1'b0, step};
      add_step = (total >= CIRCLE) ? total[PHASE_WIDTH-1:0] - CIRCLE[PHASE_WIDTH-1:0] : total[PHASE_WIDTH-1:0];
    end
  endfunction

  function automatic [PHASE_WIDTH-1:0] subtract_step;
    input [PHASE_WIDTH-1:0] phase;
    input [PHASE_WIDTH-1:0] step;
    reg   [PHASE_WIDTH:0]   difference;
    begin
      difference    = {1'b0, phase} - {1'b0, step};
      subtract_step = difference[PHASE_WIDTH] ? difference[PHASE_WIDTH-1:0] + CIRCLE[PHASE_WIDTH-1:0] : difference[PHASE_WIDTH-1:0];
    end
  endfunction

  // ==========================================================================
  // Hypothesis step per segment
  // ==========================================================================

  localparam [PHASE_WIDTH-1:0] PAIR_STEP = PAIRS;

  reg [PHASE_WIDTH-1:0] coming_step;
  reg [PHASE_WIDTH-1:0] step;

  always @(posedge clk) begin
    if (trigger) begin
      if (first_segment) begin
        step        <= {PHASE_WIDTH{1'b0}};
        coming_step <= PAIR_STEP;
      end
      else begin
        step        <= coming_step;
        coming_step <= add_step(coming_step, PAIR_STEP);
      end
    end
  end

  // ==========================================================================
  // Phase per pair
  // ==========================================================================

  genvar pair;

  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
      localparam [PHASE_WIDTH-1:0] SEGMENT_STEP = 4*PAIRS - pair;

      reg  [PHASE_WIDTH-1:0] coming_phase;
      reg  [PHASE_WIDTH-1:0] phase;
      wire [9:0]             cosine;
      wire [9:0]             sine;
      wire [14:0]            cosine_digits;
      wire [14:0]            sine_digits;

      always @(posedge clk) begin
        if (trigger) begin
          if (first_segment) begin
            phase        <= {PHASE_WIDTH{1'b0}};
            coming_phase <= SEGMENT_STEP;
          end
          else begin
            phase        <= coming_phase;
            coming_phase <= add_step(coming_phase, SEGMENT_STEP);
          end
        end
        else begin
          phase <= subtract_step(phase, step);
        end
      end

      foe_twiddle_table #(
        .CIRCLE      (CIRCLE),
        .PHASE_WIDTH (PHASE_WIDTH)
      ) u_table (
        .phase  (phase),
        .cosine (cosine),
        .sine   (sine)
      );

      foe_booth_encoder #(
        .WIDTH (10)
      ) u_cosine_digits (
        .value  (cosine),
        .digits (cosine_digits)
      );

      foe_booth_encoder #(
        .WIDTH (10)
      ) u_sine_digits (
        .value  (sine),
        .digits (sine_digits)
      );

      always @(posedge clk) begin
        digits[30*pair +: 30] <= {sine_digits, cosine_digits};
      end
    end
  endgenerate

endmodule
