// ============================================================================
// foe_magnitude.v : approximate magnitude of one accumulator word
// ============================================================================

module foe_magnitude (
    input  [63:0] absolute,
    output [16:0] magnitude
);

    // ------------------------------------------------------------------------
    // Polarization X
    // ------------------------------------------------------------------------

    wire [15:0] x_in_phase      = absolute[15:0];
    wire [15:0] x_quadrature    = absolute[31:16];

    wire        x_larger        = x_in_phase >= x_quadrature;
    wire [15:0] x_by_phase      = x_in_phase + {1'b0, x_quadrature[15:1]};
    wire [15:0] x_by_quadrature = x_quadrature + {1'b0, x_in_phase[15:1]};
    wire [15:0] x_magnitude     = x_larger ? x_by_phase : x_by_quadrature;

    // ------------------------------------------------------------------------
    // Polarization Y
    // ------------------------------------------------------------------------

    wire [15:0] y_in_phase      = absolute[47:32];
    wire [15:0] y_quadrature    = absolute[63:48];

    wire        y_larger        = y_in_phase >= y_quadrature;
    wire [15:0] y_by_phase      = y_in_phase + {1'b0, y_quadrature[15:1]};
    wire [15:0] y_by_quadrature = y_quadrature + {1'b0, y_in_phase[15:1]};
    wire [15:0] y_magnitude     = y_larger ? y_by_phase : y_by_quadrature;

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    assign magnitude = {1'b0, x_magnitude} + {1'b0, y_magnitude};

endmodule
