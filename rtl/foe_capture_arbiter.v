// ============================================================================
// foe_capture_arbiter.v : orders captures and aborts into the refine stage
// ============================================================================

module foe_capture_arbiter (
    input        clk,
    input        rst,

    input  [1:0] capture_full,
    input  [3:0] capture_port,
    input  [1:0] capture_slot,
    output [1:0] capture_taken,

    input  [3:0] abort_start,
    input  [3:0] abort_slot,
    input        refine_ready,

    output       select_valid,
    output [1:0] select_port,
    output       select_abort,
    output       select_lane,
    output       select_slot
);

    // An abort is released when a scan taken from the adders in the same
    // cycle would reach its capture register, which keeps the events of
    // bursts that end together in port order.
    localparam [3:0] ABORT_DELAY = 4'd12;

    // ------------------------------------------------------------------------
    // Requests per port
    // ------------------------------------------------------------------------

    reg  [3:0]  abort_active;
    reg  [3:0]  abort_held_slot;
    reg  [15:0] abort_timer;
    reg  [11:0] age;
    wire [3:0]  abort_ready;
    wire [3:0]  request;
    wire [3:0]  winner;
    wire [3:0]  grant;

    genvar port;
    genvar other;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire [2:0] own_age  = age[3*port +: 3];
            wire       in_lane0 = capture_full[0] & (capture_port[1:0] == port);
            wire       in_lane1 = capture_full[1] & (capture_port[3:2] == port);
            wire [3:0] timer    = abort_timer[4*port +: 4];

            assign abort_ready[port] = abort_active[port] & (timer == 4'd0);
            assign request[port]     = abort_ready[port] | in_lane0 | in_lane1;

            // Older requests first, then the lower port.
            wire [3:0] beaten_by;

            for (other = 0; other < 4; other = other + 1) begin : g_other
                if (other < port) begin : g_lower
                    assign beaten_by[other] = request[other] & (age[3*other +: 3] >= own_age);
                end else if (other > port) begin : g_higher
                    assign beaten_by[other] = request[other] & (age[3*other +: 3] > own_age);
                end else begin : g_self
                    assign beaten_by[other] = 1'b0;
                end
            end

            assign winner[port] = request[port] & ~(|beaten_by);

            always @(posedge clk) begin
                if (rst) begin
                    age[3*port +: 3] <= 3'd0;
                end else if (request[port] & ~grant[port]) begin
                    age[3*port +: 3] <= own_age + {2'b00, own_age != 3'd7};
                end else begin
                    age[3*port +: 3] <= 3'd0;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    abort_active[port]       <= 1'b0;
                    abort_timer[4*port +: 4] <= 4'd0;
                end else if (abort_start[port]) begin
                    abort_active[port]       <= 1'b1;
                    abort_timer[4*port +: 4] <= ABORT_DELAY;
                end else if (timer != 4'd0) begin
                    abort_timer[4*port +: 4] <= timer - 4'd1;
                end else if (grant[port]) begin
                    abort_active[port]       <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (abort_start[port]) begin
                    abort_held_slot[port] <= abort_slot[port];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Refine rate
    // ------------------------------------------------------------------------

    // A capture that wins while the refine stage is busy waits, and so does
    // every younger request behind it, which keeps the events in order.
    wire stall = |(winner & ~abort_ready) & ~refine_ready;

    assign grant = stall ? 4'd0 : winner;

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    assign select_valid     = |grant;
    assign select_port      = {grant[3] | grant[2], grant[3] | grant[1]};
    assign select_abort     = |(grant & abort_ready);
    assign capture_taken[0] = capture_full[0] & grant[capture_port[1:0]];
    assign capture_taken[1] = capture_full[1] & grant[capture_port[3:2]];
    assign select_lane      = capture_taken[1];
    assign select_slot      = select_abort ? abort_held_slot[select_port] : capture_slot[select_lane];

endmodule
