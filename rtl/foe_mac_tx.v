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
    output               fifo_pop,
    output               fifo_held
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

    // A record that is open, or whose presented word is not its last, when
    // the core side stops is cut. The cut is remembered until the presented
    // word has been taken, however long ready stays low, and then one
    // truncation word closes the record.
    wire cut_set;

    assign open_next = accept ? ~last_q : open_q;
    assign cut_set   = core_stopped & (open_q | (valid_q & ~last_q));
    assign cut_next  = (cut_q | cut_set) & ~(accept & last_q);

    always @(posedge clk) begin
        if (reset) begin
            open_q <= 1'b0;
            cut_q  <= 1'b0;
        end else begin
            open_q <= open_next;
            cut_q  <= cut_next & ~load_truncation;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    assign slot_free       = ~valid_q | accept;
    assign load_truncation = slot_free & cut_next & open_next;
    assign load_fifo       = slot_free & ~load_truncation & ~stop & (fifo_count != {(ADDR_BITS+1){1'b0}});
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

    // ------------------------------------------------------------------------
    // Queue place of the presented word
    // ------------------------------------------------------------------------

    // A word from the FIFO keeps its place in the transmit queue until
    // mac_tx_ready takes it, also while a core reset clears the FIFO. The
    // FIFO reads the flag's next value, so the place is returned in the
    // cycle of the handshake. A truncation word takes no place.
    reg  held_q;
    wire held_next;

    assign held_next = ~reset & (load_fifo | (held_q & ~slot_free));

    always @(posedge clk) begin
        held_q <= held_next;
    end

    assign fifo_held = held_next;

    assign mac_tx_data  = data_q;
    assign mac_tx_last  = last_q;
    assign mac_tx_valid = valid_q;

endmodule
