// ============================================================================
// foe_flush.v : crossing flush handshake between core and MAC
// ============================================================================

module foe_flush (
    input  clk_core,
    input  clk_mac,
    input  reset_core,
    input  reset_mac,
    output core_stop,
    output core_clear,
    output mac_stop,
    output mac_stop_late,
    output mac_clear
);

    // A reset of either domain stops both sides of the crossing FIFOs. Each
    // side clears its own pointers only while the other side is seen stopped,
    // so a pointer never jumps under a reader or writer that still uses it.
    // The MAC side learns of a MAC reset only through the core's echo, which
    // keeps the handshake free of a loop that could hold both sides stopped.

    wire mac_reset_seen;
    wire mac_stop_seen;
    wire core_stop_seen;
    reg  core_stop_q;
    reg  mac_stop_q;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    foe_sync u_sync_mac_reset (
        .clk      (clk_core),
        .async_in (reset_mac),
        .sync_out (mac_reset_seen)
    );

    foe_sync u_sync_mac_stop (
        .clk      (clk_core),
        .async_in (mac_stop_q),
        .sync_out (mac_stop_seen)
    );

    assign core_stop  = reset_core | mac_reset_seen;
    assign core_clear = core_stop & mac_stop_seen;

    always @(posedge clk_core) begin
        core_stop_q <= core_stop;
    end

    // ------------------------------------------------------------------------
    // MAC side
    // ------------------------------------------------------------------------

    foe_sync u_sync_core_stop (
        .clk      (clk_mac),
        .async_in (core_stop_q),
        .sync_out (core_stop_seen)
    );

    assign mac_stop  = reset_mac | core_stop_seen;
    assign mac_clear = core_stop_seen;

    always @(posedge clk_mac) begin
        mac_stop_q <= mac_stop;
    end

    assign mac_stop_late = mac_stop_q;

endmodule
