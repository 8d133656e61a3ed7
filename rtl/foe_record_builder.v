// ============================================================================
// foe_record_builder.v : transmit record builder and drop accounting
// ============================================================================

module foe_record_builder (
    input         clk,
    input         reset,

    input         event_valid,
    input         event_abort,
    input  [1:0]  event_port,
    input  [47:0] event_word,
    input  [5:0]  event_peak,
    input  [16:0] event_magnitude,
    input  [3:0]  event_tag,
    input         event_epoch,
    input  [31:0] event_start,

    input         error_valid,
    input  [1:0]  error_port,
    input         error_epoch,
    input  [3:0]  error_tag,
    input  [31:0] error_start,
    input  [2:0]  error_code,
    output        error_grant,

    input         record_valid,
    input         record_read,
    input  [7:0]  record_address,
    input  [31:0] read_data,
    output        record_grant,

    input  [4:0]  fifo_free,
    output [1:0]  fifo_write_count,
    output [64:0] fifo_write_first,
    output [64:0] fifo_write_second,

    output        record_drop,
    output        read_drop,
    output        entry_drop,
    output        abort_event
);

    localparam [7:0] TYPE_RESULT = 8'h01;
    localparam [7:0] TYPE_READ   = 8'h03;
    localparam [7:0] TYPE_ERROR  = 8'h04;
    localparam [3:0] CODE_ABORT  = 4'd5;
    localparam [3:0] CODE_PACKET = 4'd4;

    reg         dropped_q;
    wire        pick_event;
    wire        pick_error;
    wire        pick_parser;
    wire        picked;
    wire        two_words;
    wire        fits;
    wire        queue;
    reg  [63:0] first_word;
    wire [63:0] result_second;
    reg  [1:0]  write_count_q;
    reg  [64:0] write_first_q;
    reg  [64:0] write_second_q;

    // ------------------------------------------------------------------------
    // Source selection
    // ------------------------------------------------------------------------

    // One record per cycle. Search events never wait, so they go first and
    // are dropped if the queue has no room. Sequencer errors and parser
    // records wait for a free cycle, in that order.

    // The FIFO's free count already takes off the word presented on the
    // transmit port (foe_mac_tx keeps its place until it is taken), so a
    // record is queued whenever its words fit in the count.
    assign pick_event  = event_valid;
    assign pick_error  = ~event_valid & error_valid & ~reset;
    assign pick_parser = ~event_valid & ~error_valid & record_valid & ~reset;
    assign picked      = pick_event | pick_error | pick_parser;
    assign two_words   = pick_event & ~event_abort;
    assign fits        = fifo_free - write_count_q >= (two_words ? 5'd2 : 5'd1);
    assign queue       = picked & fits & ~reset;

    assign error_grant  = pick_error;
    assign record_grant = pick_parser;

    // ------------------------------------------------------------------------
    // Record words
    // ------------------------------------------------------------------------

    always @(*) begin
        if (pick_event && !event_abort) begin
            first_word = {TYPE_RESULT, event_port, event_epoch, dropped_q, event_tag, event_word};
        end else if (pick_event) begin
            first_word = {TYPE_ERROR, event_port, event_epoch, dropped_q, event_tag, 4'd0, CODE_ABORT, 8'd0, event_start};
        end else if (pick_error) begin
            first_word = {TYPE_ERROR, error_port, error_epoch, dropped_q, error_tag, 4'd0, 1'b0, error_code, 8'd0, error_start};
        end else if (record_read) begin
            first_word = {TYPE_READ, 3'd0, dropped_q, 4'd0, record_address, 8'd0, read_data};
        end else begin
            first_word = {TYPE_ERROR, 3'd0, dropped_q, 4'd0, 4'd0, CODE_PACKET, 8'd0, 32'd0};
        end
    end

    assign result_second = {2'd0, event_peak, 7'd0, event_magnitude, event_start};

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    // Records reach the FIFO one cycle after they are queued, because the
    // register read and the source selection can't share a cycle with the
    // FIFO's slot decode across the north band. The free count lags by that
    // cycle, so the words in this register are taken off it.
    always @(posedge clk) begin
        if (reset) begin
            write_count_q <= 2'd0;
        end else begin
            write_count_q <= queue ? (two_words ? 2'd2 : 2'd1) : 2'd0;
        end
    end

    always @(posedge clk) begin
        write_first_q  <= {~two_words, first_word};
        write_second_q <= {1'b1, result_second};
    end

    assign fifo_write_count  = write_count_q;
    assign fifo_write_first  = write_first_q;
    assign fifo_write_second = write_second_q;

    // ------------------------------------------------------------------------
    // Dropped flag and counters
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset | queue) begin
            dropped_q <= 1'b0;
        end else if (picked) begin
            dropped_q <= 1'b1;
        end
    end

    // Results that arrive while a reset flushes the transmit path are lost
    // with the records already queued, and like them are not counted.
    assign record_drop = (pick_event | pick_error | (pick_parser & ~record_read)) & ~queue & ~reset;
    assign read_drop   = pick_parser & record_read & ~queue;
    assign entry_drop  = pick_error | (pick_parser & ~record_read);
    assign abort_event = pick_event & event_abort;

endmodule
