// ============================================================================
// foe_core_reset.v : core reset, gate force and service delay
// ============================================================================

module foe_core_reset (
    input        clk,
    input        rst_core_n,
    output       reset,
    output       gate_force,
    output       served
);

    // ------------------------------------------------------------------------
    // Synchronizer and pipeline stage
    // ------------------------------------------------------------------------

    // The stage register drives every core reset, in the partitions, in
    // u_acquire and in the control logic. Its fan-out is buffered by the flow.
    wire reset_early;

    foe_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .reset_early (reset_early),
        .reset       (reset)
    );

    // ------------------------------------------------------------------------
    // Gate force
    // ------------------------------------------------------------------------

    // The force follows the synchronizer output and stays on for five cycles
    // after it falls, seven after the first synchronizer stage. That is the
    // reset pipeline budget of six cycles, synchronizer included, plus one.
    // The pipeline in use is three deep, two synchronizer stages and the
    // stage register, because the partitions and u_acquire take rst as it is.
    reg [4:0] force_hold_q;

    always @(posedge clk) begin
        force_hold_q <= {force_hold_q[3:0], reset_early};
    end

    assign gate_force = reset_early | (|force_hold_q);

    // ------------------------------------------------------------------------
    // Service delay
    // ------------------------------------------------------------------------

    reg [5:0] served_count_q;

    always @(posedge clk) begin
        if (reset) begin
            served_count_q <= 6'd0;
        end else if (!served_count_q[5]) begin
            served_count_q <= served_count_q + 6'd1;
        end
    end

    assign served = served_count_q[5];

endmodule
