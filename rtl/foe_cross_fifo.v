// ============================================================================
// foe_cross_fifo.v : Gray-pointer FIFO between two clock domains
// ============================================================================

module foe_cross_fifo #(
    parameter WIDTH     = 65,
    parameter ADDR_BITS = 3
) (
    input                  write_clk,
    input                  write_clear,
    input  [1:0]           write_count,
    input  [WIDTH-1:0]     write_first,
    input  [WIDTH-1:0]     write_second,
    output [ADDR_BITS:0]   write_free,

    input                  read_clk,
    input                  read_clear,
    input                  read_pop,
    input                  read_held,
    output [ADDR_BITS:0]   read_count,
    output [WIDTH-1:0]     read_head
);

    localparam               DEPTH    = 1 << ADDR_BITS;
    localparam               PTR_BITS = ADDR_BITS + 1;
    localparam [ADDR_BITS:0] CAPACITY = 1 << ADDR_BITS;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0]     memory_q [0:DEPTH-1];
    reg  [PTR_BITS-1:0]  write_ptr_q;
    reg  [PTR_BITS-1:0]  publish_ptr_q;
    reg  [PTR_BITS-1:0]  publish_gray_q;
    reg  [PTR_BITS-1:0]  free_q;
    reg  [PTR_BITS-1:0]  read_gray_q;
    wire [PTR_BITS-1:0]  write_ptr_next;
    wire [PTR_BITS-1:0]  write_ptr_kept;
    wire [PTR_BITS-1:0]  publish_ptr_next;
    wire [PTR_BITS-1:0]  read_gray_sync;
    wire [PTR_BITS-1:0]  read_seen_next;
    wire [ADDR_BITS-1:0] write_slot_second;
    wire [WIDTH-1:0]     even_word;
    wire [WIDTH-1:0]     odd_word;
    integer              index;

    foe_sync #(
        .WIDTH (PTR_BITS)
    ) u_sync_read_ptr (
        .clk      (write_clk),
        .async_in (read_gray_q),
        .sync_out (read_gray_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < PTR_BITS; bit_index = bit_index + 1) begin : g_read_bin
            assign read_seen_next[bit_index] = ^read_gray_sync[PTR_BITS-1:bit_index];
        end
    endgenerate

    assign write_slot_second = write_ptr_q[ADDR_BITS-1:0] + 1'b1;
    assign write_ptr_next    = write_ptr_q + {{(PTR_BITS-2){1'b0}}, write_count};
    assign write_ptr_kept    = write_clear ? {PTR_BITS{1'b0}} : write_ptr_next;

    // Storage
    // The two words of a write always land in slots of opposite parity, so
    // the word order is resolved once per parity and not in every slot.
    assign even_word = write_ptr_q[0] ? write_second : write_first;
    assign odd_word  = write_ptr_q[0] ? write_first : write_second;

    always @(posedge write_clk) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            if ((write_count != 2'd0 && write_ptr_q[ADDR_BITS-1:0] == index[ADDR_BITS-1:0]) ||
                (write_count == 2'd2 && write_slot_second == index[ADDR_BITS-1:0])) begin
                memory_q[index] <= index[0] ? odd_word : even_word;
            end
        end
    end

    // The published pointer moves one step per cycle, so a two-word write
    // still changes one bit of the Gray code at a time.
    assign publish_ptr_next = publish_ptr_q + {{(PTR_BITS-1){1'b0}}, publish_ptr_q != write_ptr_q};

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_ptr_q    <= {PTR_BITS{1'b0}};
            publish_ptr_q  <= {PTR_BITS{1'b0}};
            publish_gray_q <= {PTR_BITS{1'b0}};
        end else begin
            write_ptr_q    <= write_ptr_kept;
            publish_ptr_q  <= publish_ptr_next;
            publish_gray_q <= publish_ptr_next ^ (publish_ptr_next >> 1);
        end
    end

    // The free count is registered, so a writer compares a flop output.
    always @(posedge write_clk) begin
        free_q <= CAPACITY - (write_ptr_kept - read_seen_next);
    end

    assign write_free = free_q;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [PTR_BITS-1:0]  read_ptr_q;
    reg  [PTR_BITS-1:0]  write_seen_q;
    wire [PTR_BITS-1:0]  write_gray_sync;
    wire [PTR_BITS-1:0]  write_seen_next;
    wire [PTR_BITS-1:0]  read_ptr_next;
    wire [PTR_BITS-1:0]  read_ptr_kept;
    wire [PTR_BITS-1:0]  release_ptr_next;

    foe_sync #(
        .WIDTH (PTR_BITS)
    ) u_sync_write_ptr (
        .clk      (read_clk),
        .async_in (publish_gray_q),
        .sync_out (write_gray_sync)
    );

    generate
        for (bit_index = 0; bit_index < PTR_BITS; bit_index = bit_index + 1) begin : g_write_bin
            assign write_seen_next[bit_index] = ^write_gray_sync[PTR_BITS-1:bit_index];
        end
    endgenerate

    assign read_ptr_next = read_ptr_q + {{(PTR_BITS-1){1'b0}}, read_pop};
    assign read_ptr_kept = read_clear ? {PTR_BITS{1'b0}} : read_ptr_next;
    assign read_count    = write_seen_q - read_ptr_q;
    assign read_head     = memory_q[read_ptr_q[ADDR_BITS-1:0]];

    // The pointer returned to the writer counts a place free only when the
    // reader has let its word go. read_held is the reader's flag for the next
    // cycle: a popped word that it still presents keeps its place, also
    // across a clear, in which case the returned pointer stands one below 0.
    // A pop and a release each move the returned pointer by at most one, and
    // never in opposite directions, so it keeps a one-bit Gray step.
    assign release_ptr_next = read_ptr_kept - {{(PTR_BITS-1){1'b0}}, read_held};

    always @(posedge read_clk) begin
        read_ptr_q  <= read_ptr_kept;
        read_gray_q <= release_ptr_next ^ (release_ptr_next >> 1);
    end

    always @(posedge read_clk) begin
        write_seen_q <= write_seen_next;
    end

endmodule
