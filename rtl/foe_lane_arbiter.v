// ============================================================================
// foe_lane_arbiter.v : assigns finished scans to the two lanes
// ============================================================================

module foe_lane_arbiter (
    input         clk,
    input         rst,

    input  [3:0]  port_valid,
    input  [11:0] port_index,
    input  [3:0]  port_last,
    input  [3:0]  port_slot,
    input  [3:0]  port_abort,

    input  [1:0]  lane_free_adders,
    input  [1:0]  lane_free_readback,
    output [1:0]  lane_start,
    output [3:0]  lane_port,
    output [1:0]  lane_readback,
    output [1:0]  lane_slot,

    output [3:0]  abort_start
);

    function [2:0] encode;
        input [7:0] onehot;
        integer     position;
        begin
            encode = 3'd0;
            for (position = 0; position < 8; position = position + 1) begin
                if (onehot[position]) begin
                    encode = position[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    reg  [3:0] pending;
    reg  [3:0] pending_slot;

    wire [3:0] arrival;
    wire [3:0] readback;

    // The read-back of a slot starts in the cycle after the port shows the end
    // of its last segment or no segment at all. The next eight cycles are then
    // idle or a first segment, in which the port does not read its banks.
    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire first_word = port_index[3*port +: 3] == 3'd0;
            wire final_word = port_index[3*port +: 3] == 3'd7;
            wire last_start = port_valid[port] & port_last[port] & first_word;
            wire window     = ~port_valid[port] | (port_last[port] & final_word);

            assign arrival[port]     = last_start & ~port_abort[port];
            assign abort_start[port] = last_start & port_abort[port];
            assign readback[port]    = pending[port] & window;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------

    // Waiting read-backs rank ahead of new arrivals, lower ports first. A
    // read-back prefers a lane that is not yet free for an adder scan.
    wire [7:0] request = {arrival, readback};

    reg  [7:0] grant_lane0;
    reg  [7:0] grant_lane1;
    reg        taken_lane0;
    reg        taken_lane1;
    reg        fits_lane0;
    reg        fits_lane1;
    reg        spare_lane1;

    integer position;

    always @(*) begin
        grant_lane0 = 8'd0;
        grant_lane1 = 8'd0;
        taken_lane0 = 1'b0;
        taken_lane1 = 1'b0;
        for (position = 0; position < 8; position = position + 1) begin
            fits_lane0  = ~taken_lane0 & ((position < 4) ? lane_free_readback[0] : lane_free_adders[0]);
            fits_lane1  = ~taken_lane1 & ((position < 4) ? lane_free_readback[1] : lane_free_adders[1]);
            spare_lane1 = (position < 4) & fits_lane1 & ~lane_free_adders[1] & lane_free_adders[0];
            if (request[position] & fits_lane0 & ~spare_lane1) begin
                grant_lane0[position] = 1'b1;
                taken_lane0           = 1'b1;
            end else if (request[position] & fits_lane1) begin
                grant_lane1[position] = 1'b1;
                taken_lane1           = 1'b1;
            end
        end
    end

    wire [7:0] granted = grant_lane0 | grant_lane1;

    wire [2:0] choice_lane0 = encode(grant_lane0);
    wire [2:0] choice_lane1 = encode(grant_lane1);

    assign lane_start    = {|grant_lane1, |grant_lane0};
    assign lane_port     = {choice_lane1[1:0], choice_lane0[1:0]};
    assign lane_readback = {~choice_lane1[2], ~choice_lane0[2]};
    assign lane_slot[0]  = choice_lane0[2] ? port_slot[choice_lane0[1:0]] : pending_slot[choice_lane0[1:0]];
    assign lane_slot[1]  = choice_lane1[2] ? port_slot[choice_lane1[1:0]] : pending_slot[choice_lane1[1:0]];

    // ------------------------------------------------------------------------
    // Waiting read-backs
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            pending      <= 4'd0;
            pending_slot <= 4'd0;
        end else begin
            pending      <= (pending & ~granted[3:0]) | (arrival & ~granted[7:4]);
            pending_slot <= (arrival & port_slot) | (~arrival & pending_slot);
        end
    end

endmodule
