// ============================================================================
// foe_cordic.v : phase of one polarization by vectoring CORDIC
// ============================================================================

module foe_cordic (
    input         clk,
    input  [15:0] in_phase,
    input  [15:0] quadrature,
    input         in_phase_negative,
    input         quadrature_negative,
    output [15:0] angle
);

    localparam STEPS = 14;

    function [15:0] arctangent;
        input integer step;
        begin
            case (step)
                0:       arctangent = 16'd8192;
                1:       arctangent = 16'd4836;
                2:       arctangent = 16'd2555;
                3:       arctangent = 16'd1297;
                4:       arctangent = 16'd651;
                5:       arctangent = 16'd326;
                6:       arctangent = 16'd163;
                7:       arctangent = 16'd81;
                8:       arctangent = 16'd41;
                9:       arctangent = 16'd20;
                10:      arctangent = 16'd10;
                11:      arctangent = 16'd5;
                12:      arctangent = 16'd3;
                default: arctangent = 16'd1;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Start vector
    // ------------------------------------------------------------------------

    // Inputs are absolute values with signs. A negative I turns the vector by
    // half a turn, so x starts at |I| and y at Q or -Q.
    wire [17:0] quadrature_wide = {2'b00, quadrature};

    reg  [17:0] start_x;
    reg  [17:0] start_y;
    reg  [15:0] start_z;

    always @(posedge clk) begin
        start_x <= {2'b00, in_phase};
        start_y <= (in_phase_negative ^ quadrature_negative) ? 18'd0 - quadrature_wide : quadrature_wide;
        start_z <= in_phase_negative ? 16'h8000 : 16'h0000;
    end

    // ------------------------------------------------------------------------
    // Iterations
    // ------------------------------------------------------------------------

    // x and y need 18 bits: the vector grows by the CORDIC gain of 1.65 from
    // at most 46,341, plus one unit of truncation per step. The last step
    // turns z only, so the step before it keeps just the sign of y.
    wire [18*(STEPS-1)-1:0] chain_x;
    wire [18*(STEPS-1)-1:0] chain_y;
    wire [16*(STEPS+1)-1:0] chain_z;
    wire [STEPS-1:0]        chain_down;

    assign chain_x[17:0] = start_x;
    assign chain_y[17:0] = start_y;
    assign chain_z[15:0] = start_z;

    genvar step;

    generate
        for (step = 0; step < STEPS; step = step + 1) begin : g_step
            wire [15:0] z = chain_z[16*step +: 16];

            reg  [15:0] next_z;

            always @(posedge clk) begin
                next_z <= chain_down[step] ? z + arctangent(step) : z - arctangent(step);
            end

            assign chain_z[16*(step+1) +: 16] = next_z;

            if (step < STEPS - 1) begin : g_vector
                wire signed [17:0] x         = chain_x[18*step +: 18];
                wire signed [17:0] y         = chain_y[18*step +: 18];
                wire signed [17:0] x_shifted = x >>> step;

                assign chain_down[step] = ~y[17];

                if (step < STEPS - 2) begin : g_next
                    wire signed [17:0] y_shifted = y >>> step;

                    reg         [17:0] next_x;
                    reg         [17:0] next_y;

                    always @(posedge clk) begin
                        next_x <= chain_down[step] ? x + y_shifted : x - y_shifted;
                        next_y <= chain_down[step] ? y - x_shifted : y + x_shifted;
                    end

                    assign chain_x[18*(step+1) +: 18] = next_x;
                    assign chain_y[18*(step+1) +: 18] = next_y;
                end else begin : g_sign
                    reg next_down;

                    always @(posedge clk) begin
                        next_down <= chain_down[step] ? (y >= x_shifted) : (y >= -x_shifted);
                    end

                    assign chain_down[step+1] = next_down;
                end
            end
        end
    endgenerate

    assign angle = chain_z[16*STEPS +: 16];

endmodule
