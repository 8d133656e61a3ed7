// ============================================================================
// foe_sync.v : two-flop synchronizer for foreign signals
// ============================================================================

module foe_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] async_in,
    output [WIDTH-1:0] sync_out
);

    // Every bit has its own first stage. A bus is passed only when at most
    // one of its bits changes at a time, as in a Gray-coded pointer.
    reg [WIDTH-1:0] stage1_q;
    reg [WIDTH-1:0] stage2_q;

    always @(posedge clk) begin
        stage1_q <= async_in;
        stage2_q <= stage1_q;
    end

    assign sync_out = stage2_q;

endmodule
