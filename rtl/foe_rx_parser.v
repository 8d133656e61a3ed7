// ============================================================================
// foe_rx_parser.v : receive stream packet parser
// ============================================================================

module foe_rx_parser (
    input         clk,
    input         reset,
    input         enable,

    input  [3:0]  fifo_count,
    input  [64:0] fifo_head,
    output        fifo_pop,

    output        entry_valid,
    output [1:0]  entry_port,
    output        entry_epoch,
    output [3:0]  entry_tag,
    output [31:0] entry_start,
    output        entry_malformed,
    input         entry_ready,

    output        write_valid,
    output [7:0]  write_address,
    output [30:0] write_data,

    output        record_valid,
    output        record_read,
    output [7:0]  record_address,
    input         record_grant
);

    localparam [1:0] STATE_HEADER = 2'd0;
    localparam [1:0] STATE_MAP    = 2'd1;
    localparam [1:0] STATE_WRITE  = 2'd2;
    localparam [1:0] STATE_DROP   = 2'd3;

    localparam [1:0] KIND_ENTRY   = 2'd0;
    localparam [1:0] KIND_WRITE   = 2'd1;
    localparam [1:0] KIND_READ    = 2'd2;
    localparam [1:0] KIND_ERROR   = 2'd3;

    localparam [7:0] TYPE_MAP     = 8'h01;
    localparam [7:0] TYPE_WRITE   = 8'h02;
    localparam [7:0] TYPE_READ    = 8'h03;

    reg  [1:0]  state_q;
    reg  [7:0]  address_q;
    reg         out_valid_q;
    reg  [1:0]  out_kind_q;
    reg  [1:0]  out_port_q;
    reg         out_epoch_q;
    reg  [3:0]  out_tag_q;
    reg  [31:0] out_data_q;
    reg  [7:0]  out_address_q;
    reg         out_malformed_q;
    wire [63:0] word;
    wire        last;
    wire [7:0]  word_type;
    wire        map_header;
    wire        write_header;
    wire        read_header;
    wire        entry_reserved;
    wire        data_reserved;
    wire        consumed;
    reg  [1:0]  state_next;
    reg         emit;
    reg  [1:0]  emit_kind;
    reg  [7:0]  emit_address;
    reg         address_load;
    reg         address_step;

    // ------------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------------

    assign word      = fifo_head[63:0];
    assign last      = fifo_head[64];
    assign word_type = word[63:56];

    assign map_header     = (word_type == TYPE_MAP) & (word[55:0] == 56'd0) & ~last;
    assign write_header   = (word_type == TYPE_WRITE) & (word[55:48] == 8'd0) & (word[39:0] == 40'd0) & ~last;
    assign read_header    = (word_type == TYPE_READ) & (word[55:48] == 8'd0) & (word[39:0] == 40'd0) & last;
    assign entry_reserved = (word[63:56] != 8'd0) | word[52] | (word[47:32] != 16'd0);
    assign data_reserved  = word[63:32] != 32'd0;

    // A word is taken only while the output register is empty. Every other
    // cycle is enough to stay ahead of the MAC clock.
    assign fifo_pop = enable & ~reset & (fifo_count != 4'd0) & ~out_valid_q;

    always @(*) begin
        state_next   = state_q;
        emit         = 1'b0;
        emit_kind    = KIND_ERROR;
        emit_address = address_q;
        address_load = 1'b0;
        address_step = 1'b0;
        case (state_q)
            STATE_HEADER: begin
                if (map_header) begin
                    state_next = STATE_MAP;
                end else if (write_header) begin
                    state_next   = STATE_WRITE;
                    address_load = 1'b1;
                end else if (read_header) begin
                    emit         = 1'b1;
                    emit_kind    = KIND_READ;
                    emit_address = word[47:40];
                end else begin
                    emit       = 1'b1;
                    state_next = last ? STATE_HEADER : STATE_DROP;
                end
            end
            STATE_MAP: begin
                emit       = 1'b1;
                emit_kind  = KIND_ENTRY;
                state_next = last ? STATE_HEADER : STATE_MAP;
            end
            STATE_WRITE: begin
                emit = 1'b1;
                if (data_reserved) begin
                    state_next = last ? STATE_HEADER : STATE_DROP;
                end else begin
                    emit_kind    = KIND_WRITE;
                    address_step = 1'b1;
                    state_next   = last ? STATE_HEADER : STATE_WRITE;
                end
            end
            default: begin
                state_next = last ? STATE_HEADER : STATE_DROP;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // State and output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state_q <= STATE_HEADER;
        end else if (fifo_pop) begin
            state_q <= state_next;
        end
    end

    always @(posedge clk) begin
        if (fifo_pop && address_load) begin
            address_q <= word[47:40];
        end else if (fifo_pop && address_step) begin
            address_q <= address_q + 8'd1;
        end
    end

    assign consumed = out_valid_q & ((out_kind_q == KIND_WRITE) | ((out_kind_q == KIND_ENTRY) & entry_ready) | (out_kind_q[1] & record_grant));

    always @(posedge clk) begin
        if (reset) begin
            out_valid_q <= 1'b0;
        end else if (fifo_pop) begin
            out_valid_q <= emit;
        end else if (consumed) begin
            out_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fifo_pop) begin
            out_kind_q      <= emit_kind;
            out_port_q      <= word[55:54];
            out_epoch_q     <= word[53];
            out_tag_q       <= word[51:48];
            out_data_q      <= word[31:0];
            out_address_q   <= emit_address;
            out_malformed_q <= entry_reserved;
        end
    end

    assign entry_valid     = out_valid_q & (out_kind_q == KIND_ENTRY);
    assign entry_port      = out_port_q;
    assign entry_epoch     = out_epoch_q;
    assign entry_tag       = out_tag_q;
    assign entry_start     = out_data_q;
    assign entry_malformed = out_malformed_q;

    assign write_valid   = out_valid_q & (out_kind_q == KIND_WRITE);
    assign write_address = out_address_q;
    assign write_data    = out_data_q[30:0];

    assign record_valid   = out_valid_q & out_kind_q[1];
    assign record_read    = out_kind_q == KIND_READ;
    assign record_address = out_address_q;

endmodule
