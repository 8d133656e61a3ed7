// ============================================================================
// foe_refine.v : shared refine of captured peaks
// ============================================================================

`include "foe_params.vh"

module foe_refine (
    input          clk,
    input          rst,

    input          select_valid,
    input  [1:0]   select_port,
    input          select_abort,
    input          select_lane,
    input          select_slot,
    output         ready,

    input  [11:0]  capture_position,
    input  [33:0]  capture_magnitude,
    input  [127:0] capture_lower,
    input  [135:0] capture_peak,
    input  [127:0] capture_upper,

    output         result_valid,
    output [1:0]   result_port,
    output         result_abort,
    output         result_slot,
    output [5:0]   result_peak,
    output [16:0]  result_magnitude,
    output [17:0]  result_frequency,
    output [11:0]  result_phase_x,
    output [11:0]  result_phase_y,
    output         result_clamped
);

    localparam       PAIRS      = `ROTATOR_PAIRS;
    localparam       DEPTH      = 20;
    localparam [5:0] HALF_RANGE = 4 * PAIRS;

    // ------------------------------------------------------------------------
    // Stage valid, port and abort
    // ------------------------------------------------------------------------

    // Bit k-1 of each line belongs to stage k. Only valid, port and abort
    // travel with the data. The rest of a result is kept per port below.
    reg [DEPTH-1:0]   valid_line;
    reg [DEPTH-1:0]   abort_line;
    reg [2*DEPTH-1:0] port_line;

    always @(posedge clk) begin
        if (rst) begin
            valid_line <= {DEPTH{1'b0}};
        end else begin
            valid_line <= {valid_line[DEPTH-2:0], select_valid};
        end
    end

    always @(posedge clk) begin
        abort_line <= {abort_line[DEPTH-2:0], select_abort};
        port_line  <= {port_line[2*DEPTH-3:0], select_port};
    end

    // ------------------------------------------------------------------------
    // Capture rate
    // ------------------------------------------------------------------------

    // The power unit takes the three words of a capture in stages 1 to 3, and
    // the CORDIC takes X and Y in stages 1 and 2. A capture is therefore
    // accepted at most every third cycle. Aborts carry no words and can be
    // accepted in any cycle.
    wire       accept = select_valid & ~select_abort;

    reg  [2:0] turn;

    always @(posedge clk) begin
        if (rst) begin
            turn <= 3'd0;
        end else begin
            turn <= {turn[1:0], accept};
        end
    end

    assign ready = ~(turn[0] | turn[1]);

    // ------------------------------------------------------------------------
    // Context per port
    // ------------------------------------------------------------------------

    // A port has at most one acquisition in the refine stage, because its
    // bursts are 256 cycles apart and the stage is 20 cycles deep.
    reg [23:0] context_position;
    reg [67:0] context_magnitude;
    reg [3:0]  context_slot;

    wire [5:0]  selected_position  = select_lane ? capture_position[11:6] : capture_position[5:0];
    wire [16:0] selected_magnitude = select_lane ? capture_magnitude[33:17] : capture_magnitude[16:0];

    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_context
            always @(posedge clk) begin
                if (select_valid & (select_port == port)) begin
                    context_position[6*port +: 6]   <= selected_position;
                    context_magnitude[17*port +: 17] <= selected_magnitude;
                    context_slot[port]              <= select_slot;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stages 1 to 3: selected words
    // ------------------------------------------------------------------------

    reg [63:0] lower_word;
    reg [67:0] peak_word;
    reg [63:0] upper_word;

    always @(posedge clk) begin
        if (accept) begin
            lower_word <= select_lane ? capture_lower[127:64] : capture_lower[63:0];
            peak_word  <= select_lane ? capture_peak[135:68] : capture_peak[67:0];
            upper_word <= select_lane ? capture_upper[127:64] : capture_upper[63:0];
        end
    end

    wire [63:0] power_word = ({64{turn[0]}} & peak_word[63:0]) | ({64{turn[1]}} & lower_word) | ({64{turn[2]}} & upper_word);

    // ------------------------------------------------------------------------
    // Stages 2 to 7: power and logarithm
    // ------------------------------------------------------------------------

    // One power unit and one logarithm serve the peak, the lower and the
    // upper word in turn. The logarithms of the upper word leaves in stage 7,
    // when the two earlier ones have moved one and two places down the line.
    wire [32:0] power;
    wire [13:0] logarithm;

    foe_power u_power (
        .clk      (clk),
        .absolute (power_word),
        .power    (power)
    );

    foe_log2 u_log (
        .clk       (clk),
        .power     (power),
        .logarithm (logarithm)
    );

    reg [13:0] log_earlier;
    reg [13:0] log_earliest;

    always @(posedge clk) begin
        log_earlier  <= logarithm;
        log_earliest <= log_earlier;
    end

    // ------------------------------------------------------------------------
    // Stages 8 to 16: offset
    // ------------------------------------------------------------------------

    wire [8:0] offset;
    wire       clamped;

    foe_interpolate u_interpolate (
        .clk       (clk),
        .log_lower (log_earlier),
        .log_peak  (log_earliest),
        .log_upper (logarithm),
        .offset    (offset),
        .clamped   (clamped)
    );

    // ------------------------------------------------------------------------
    // Stages 2 to 17: phase of the peak word
    // ------------------------------------------------------------------------

    // X enters the CORDIC in stage 1 and Y in stage 2.
    wire [15:0] angle;

    foe_cordic u_cordic (
        .clk                 (clk),
        .in_phase            (turn[0] ? peak_word[15:0] : peak_word[47:32]),
        .quadrature          (turn[0] ? peak_word[31:16] : peak_word[63:48]),
        .in_phase_negative   (turn[0] ? peak_word[64] : peak_word[66]),
        .quadrature_negative (turn[0] ? peak_word[65] : peak_word[67]),
        .angle               (angle)
    );

    // ------------------------------------------------------------------------
    // Stages 17 to 20: frequency and phase fields
    // ------------------------------------------------------------------------

    // The offset leaves stage 16 together with the peak of the same port.
    wire [1:0] offset_port = port_line[2*15 +: 2];
    wire [5:0] offset_peak = context_position[6*offset_port +: 6] - HALF_RANGE;

    foe_extrapolate u_extrapolate (
        .clk       (clk),
        .offset    (offset),
        .peak      (offset_peak),
        .angle     (angle),
        .frequency (result_frequency),
        .phase_x   (result_phase_x),
        .phase_y   (result_phase_y)
    );

    reg [3:0] clamped_line;

    always @(posedge clk) begin
        clamped_line <= {clamped_line[2:0], clamped};
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign result_valid     = valid_line[DEPTH-1];
    assign result_abort     = abort_line[DEPTH-1];
    assign result_port      = port_line[2*DEPTH-1 -: 2];
    assign result_slot      = context_slot[result_port];
    assign result_peak      = context_position[6*result_port +: 6] - HALF_RANGE;
    assign result_magnitude = context_magnitude[17*result_port +: 17];
    assign result_clamped   = clamped_line[3];

endmodule
