// ============================================================================
// foe_burst_timer.v : burst timer, epoch and time_sync register
// ============================================================================

module foe_burst_timer (
    input         clk,
    input         reset,
    input         time_sync,
    output        sync_pulse,
    output [31:0] time_now,
    output [32:0] time_plus_start,
    output [32:0] time_plus_late,
    output [32:0] time_plus_commit,
    output [32:0] time_plus_arrival,
    output        epoch,
    output        running
);

    // The internal count runs one cycle behind T at the pins because
    // time_sync is registered first. Every comparison in the sequencer is
    // made against the offsets below, which already include that cycle.
    localparam [32:0] START_OFFSET   = 33'd2;
    localparam [32:0] LATE_OFFSET    = 33'd16;
    localparam [32:0] COMMIT_OFFSET  = 33'd18;
    localparam [32:0] ARRIVAL_OFFSET = 33'd19;

    reg         sync_q;
    reg         running_q;
    reg         epoch_q;
    reg  [31:0] time_q;
    reg  [32:0] start_q;
    reg  [32:0] late_q;
    reg  [32:0] commit_q;
    reg  [32:0] arrival_q;
    wire        restart;
    wire        advance;

    // ------------------------------------------------------------------------
    // time_sync register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            sync_q <= 1'b0;
        end else begin
            sync_q <= time_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Count and epoch
    // ------------------------------------------------------------------------

    // The offset copies restart with T, also when T wraps, so they stay T
    // plus a constant without a 32-bit adder in front of the comparators.
    assign advance = running_q & ~sync_q;
    assign restart = sync_q | (running_q & (&time_q));

    always @(posedge clk) begin
        if (reset) begin
            running_q <= 1'b0;
            epoch_q   <= 1'b0;
            time_q    <= 32'd0;
            start_q   <= START_OFFSET;
            late_q    <= LATE_OFFSET;
            commit_q  <= COMMIT_OFFSET;
            arrival_q <= ARRIVAL_OFFSET;
        end else begin
            if (sync_q) begin
                running_q <= 1'b1;
                epoch_q   <= ~epoch_q;
            end
            if (restart) begin
                time_q    <= 32'd0;
                start_q   <= START_OFFSET;
                late_q    <= LATE_OFFSET;
                commit_q  <= COMMIT_OFFSET;
                arrival_q <= ARRIVAL_OFFSET;
            end else if (advance) begin
                time_q    <= time_q + 32'd1;
                start_q   <= start_q + 33'd1;
                late_q    <= late_q + 33'd1;
                commit_q  <= commit_q + 33'd1;
                arrival_q <= arrival_q + 33'd1;
            end
        end
    end

    assign sync_pulse        = sync_q;
    assign time_now          = time_q;
    assign time_plus_start   = start_q;
    assign time_plus_late    = late_q;
    assign time_plus_commit  = commit_q;
    assign time_plus_arrival = arrival_q;
    assign epoch             = epoch_q;
    assign running           = running_q;

endmodule
