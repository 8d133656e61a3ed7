// ============================================================================
// foe_mac_tx.v : transmit stream stage in the MAC clock domain
// ============================================================================

module foe_mac_tx #(
    parameter ADDR_BITS = 4
) (
    input                clk,
    input                reset,
    input                stop,
    input                core_stopped,

    output [63:0]        mac_tx_data,
    output               mac_tx_last,
    output               mac_tx_valid,
    input                mac_tx_ready,

    input  [ADDR_BITS:0] fifo_count,
    input  [64:0]        fifo_head,
    output               fifo_pop
);

    localparam [63:0] TRUNCATION_WORD = {8'hFF, 56'd0};

    reg         valid_q;
    reg  [63:0] data_q;
    reg         last_q;
    reg         open_q;
    reg         cut_q;
    wire        accept;
    wire        open_next;
    wire        cut_next;
    wire        slot_free;
    wire        load_truncation;
    wire        load_fifo;

    assign accept = valid_q & mac_tx_ready;

    // ------------------------------------------------------------------------
    // Open record and cut rule
    // ------------------------------------------------------------------------

    // A record still open while the core side is stopped is closed with one
    // truncation word, once the word already presented has been taken.
    assign open_next = accept ? ~last_q : open_q;
    assign cut_next  = (cut_q | core_stopped) & open_next;

    always @(posedge clk) begin
        if (reset) begin
            open_q <= 1'b0;
            cut_q  <= 1'b0;
        end else begin
            open_q <= open_next;
            cut_q  <= cut_next;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    assign slot_free       = ~valid_q | accept;
    assign load_truncation = slot_free & cut_next;
    assign load_fifo       = slot_free & ~cut_next & ~stop & (fifo_count != {(ADDR_BITS+1){1'b0}});
    assign fifo_pop        = load_fifo;

    always @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
            data_q  <= 64'd0;
            last_q  <= 1'b0;
        end else if (load_truncation) begin
            valid_q <= 1'b1;
            data_q  <= TRUNCATION_WORD;
            last_q  <= 1'b1;
        end else if (load_fifo) begin
            valid_q <= 1'b1;
            data_q  <= fifo_head[63:0];
            last_q  <= fifo_head[64];
        end else if (slot_free) begin
            valid_q <= 1'b0;
            data_q  <= 64'd0;
            last_q  <= 1'b0;
        end
    end

    assign mac_tx_data  = data_q;
    assign mac_tx_last  = last_q;
    assign mac_tx_valid = valid_q;

endmodule
