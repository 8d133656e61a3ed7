// ============================================================================
// foe_clock_mux.v : scan clock multiplexer at a clock root
// ============================================================================

module foe_clock_mux (
    input  clk_func,
    input  clk_scan,
    input  test_mode,
    output clk_out
);

    wire func_select;

    // The kit has no 2:1 multiplexer cell, so an AO22 with an inverted select
    // is used. test_mode is static, so the select never changes under a clock.
    INVx2_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (func_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (func_select),
        .B1 (clk_scan),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
