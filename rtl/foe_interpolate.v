// ============================================================================
// foe_interpolate.v : parabolic offset from three logarithms
// ============================================================================

module foe_interpolate (
    input            clk,
    input     [13:0] log_lower,
    input     [13:0] log_peak,
    input     [13:0] log_upper,
    output reg [8:0] offset,
    output reg       clamped
);

    // ------------------------------------------------------------------------
    // Numerator and denominator
    // ------------------------------------------------------------------------

    reg        negative;
    reg [13:0] numerator;
    reg [15:0] denominator;

    always @(posedge clk) begin
        negative    <= log_upper < log_lower;
        numerator   <= (log_upper < log_lower) ? log_lower - log_upper : log_upper - log_lower;
        denominator <= {1'b0, log_peak, 1'b0} - {2'b00, log_lower} - {2'b00, log_upper};
    end

    // ------------------------------------------------------------------------
    // Clamp tests and first quotient bit
    // ------------------------------------------------------------------------

    wire        no_maximum = denominator[15] | (denominator == 16'd0);
    wire [14:0] doubled    = {numerator, 1'b0};
    wire [15:0] first_try  = {1'b0, doubled} - denominator;

    reg [7:1]       step_negative;
    reg [7:1]       step_zero;
    reg [7:1]       step_full;
    reg [15*7-1:15] step_divisor;
    reg [15*7-1:15] step_rest;
    reg [7*8-1:7]   step_quotient;

    always @(posedge clk) begin
        step_negative[1]       <= negative;
        step_zero[1]           <= no_maximum;
        step_full[1]           <= ~no_maximum & ({2'b00, numerator} >= denominator);
        step_divisor[15 +: 15] <= denominator[14:0];
        step_rest[15 +: 15]    <= first_try[15] ? doubled : first_try[14:0];
        step_quotient[7 +: 7]  <= {~first_try[15], 6'd0};
    end

    // ------------------------------------------------------------------------
    // Remaining quotient bits
    // ------------------------------------------------------------------------

    // Restoring division, one bit per stage. The remainder stays below the
    // divisor (at most 16,890), so it fits 15 bits and twice it 16 bits.
    genvar step;

    generate
        for (step = 2; step <= 7; step = step + 1) begin : g_step
            wire [14:0] divisor  = step_divisor[15*(step-1) +: 15];
            wire [14:0] rest     = step_rest[15*(step-1) +: 15];
            wire [6:0]  quotient = step_quotient[7*(step-1) +: 7];
            wire        fits;

            always @(posedge clk) begin
                step_negative[step]        <= step_negative[step-1];
                step_zero[step]            <= step_zero[step-1];
                step_full[step]            <= step_full[step-1];
                step_quotient[7*step +: 7] <= quotient | ({6'd0, fits} << (7 - step));
            end

            if (step < 7) begin : g_carry
                wire [15:0] trial = {rest, 1'b0} - {1'b0, divisor};

                assign fits = ~trial[15];

                always @(posedge clk) begin
                    step_divisor[15*step +: 15] <= divisor;
                    step_rest[15*step +: 15]    <= fits ? trial[14:0] : {rest[13:0], 1'b0};
                end
            end else begin : g_last
                assign fits = {rest, 1'b0} >= {1'b0, divisor};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Offset
    // ------------------------------------------------------------------------

    wire [8:0] final_quotient = {2'b00, step_quotient[49 +: 7]};

    always @(posedge clk) begin
        clamped <= step_zero[7] | step_full[7];
        if (step_zero[7]) begin
            offset <= 9'd0;
        end else if (step_full[7] & step_negative[7]) begin
            offset <= 9'h180;
        end else if (step_full[7]) begin
            offset <= 9'h080;
        end else if (step_negative[7]) begin
            offset <= 9'd0 - final_quotient;
        end else begin
            offset <= final_quotient;
        end
    end

endmodule
