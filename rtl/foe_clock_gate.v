// ============================================================================
// foe_clock_gate.v : regional clock gate with its enable register
// ============================================================================

module foe_clock_gate (
    input  clk,
    input  enable_next,
    input  test_mode,
    input  scan_en,
    output gclk
);

    reg  enable_q;
    wire test_enable;

    // The enable is registered here, beside the gate, because its path to the
    // gate loses the whole insertion delay below the gate.
    always @(posedge clk) begin
        enable_q <= enable_next;
    end

    assign test_enable = test_mode | scan_en;

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable_q),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
