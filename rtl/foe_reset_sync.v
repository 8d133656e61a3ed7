// ============================================================================
// foe_reset_sync.v : reset synchronizer and pipelined reset stage
// ============================================================================

module foe_reset_sync (
    input  clk,
    input  rst_n,
    output reset_early,
    output reset
);

    wire rst_n_sync;
    reg  reset_q;

    foe_sync u_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (rst_n_sync)
    );

    assign reset_early = ~rst_n_sync;

    // Pipeline stage
    always @(posedge clk) begin
        reset_q <= reset_early;
    end

    assign reset = reset_q;

endmodule
