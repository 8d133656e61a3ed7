// ============================================================================
// foe_mac_rx.v : receive stream stage in the MAC clock domain
// ============================================================================

module foe_mac_rx #(
    parameter ADDR_BITS = 3
) (
    input                clk,
    input                reset,
    input                stop,
    input                stop_late,
    input                core_stopped,

    input  [63:0]        mac_rx_data,
    input                mac_rx_last,
    input                mac_rx_valid,
    output               mac_rx_ready,

    input  [ADDR_BITS:0] fifo_free,
    output [1:0]         fifo_write_count,
    output [64:0]        fifo_write_word
);

    localparam [ADDR_BITS+1:0] DEPTH = 1 << ADDR_BITS;

    reg         ready_q;
    reg         keep_q;
    reg  [63:0] data_q;
    reg         last_q;
    reg         open_q;
    reg         drop_q;
    wire        accept;
    wire        open_next;
    wire        drop_next;
    wire        room;
    wire        write;
    wire [ADDR_BITS+1:0] used;
    wire [ADDR_BITS+1:0] committed;

    assign accept = mac_rx_valid & ready_q;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (accept) begin
            data_q <= mac_rx_data;
            last_q <= mac_rx_last;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            keep_q <= 1'b0;
        end else begin
            keep_q <= accept & ~drop_q;
        end
    end

    // ------------------------------------------------------------------------
    // Open packet and cut rule
    // ------------------------------------------------------------------------

    // A packet that is open while the core side is stopped has lost its head,
    // so its words are accepted and dropped up to and including its last word.
    assign open_next = accept ? ~mac_rx_last : open_q;
    assign drop_next = (drop_q | core_stopped) & open_next;

    always @(posedge clk) begin
        if (reset) begin
            open_q <= 1'b0;
            drop_q <= 1'b0;
        end else begin
            open_q <= open_next;
            drop_q <= drop_next;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO write and ready
    // ------------------------------------------------------------------------

    // Ready is registered, so room is kept for the word in the input register
    // and for one more word accepted while the new ready takes effect.
    assign write     = keep_q & ~stop;
    assign used      = DEPTH - {1'b0, fifo_free};
    assign committed = used + {{(ADDR_BITS+1){1'b0}}, keep_q} + {{(ADDR_BITS+1){1'b0}}, ready_q};
    assign room      = committed < DEPTH;

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= room & ~stop & ~stop_late;
        end
    end

    assign mac_rx_ready     = ready_q;
    assign fifo_write_count = {1'b0, write};
    assign fifo_write_word  = {last_q, data_q};

endmodule
