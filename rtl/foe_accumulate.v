// ============================================================================
// foe_accumulate.v : banks and read-add-write of one port
// ============================================================================

`include "foe_params.vh"

module foe_accumulate (
    input                              clk,
    input                              rst,

    input      [48*`ROTATOR_PAIRS-1:0] acc_data,
    input                              acc_valid,
    input      [2:0]                   acc_index,
    input                              acc_first,
    input                              acc_last,
    input                              acc_slot,
    input                              acc_abort,

    input                              readback_valid,
    input                              readback_slot,
    input      [2:0]                   readback_index,

    output reg                         in_valid,
    output reg [2:0]                   in_index,
    output reg                         in_last,
    output reg                         in_slot,
    output reg                         in_abort,

    output reg [64*`ROTATOR_PAIRS-1:0] sum_words,
    output     [64*`ROTATOR_PAIRS-1:0] read_words
);

    localparam PAIRS = `ROTATOR_PAIRS;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg                in_first;
    reg [48*PAIRS-1:0] in_data;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_index <= 3'd0;
            in_first <= 1'b0;
            in_last  <= 1'b0;
            in_slot  <= 1'b0;
            in_abort <= 1'b0;
        end else begin
            in_valid <= acc_valid;
            in_index <= acc_index;
            in_first <= acc_first;
            in_last  <= acc_last;
            in_slot  <= acc_slot;
            in_abort <= acc_abort;
        end
    end

    always @(posedge clk) begin
        in_data <= acc_data;
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // A read-back of the finished slot only runs while the port is idle or in
    // its first segment, so it never meets an accumulate read.
    wire       read_enable  = readback_valid | (in_valid & ~in_first);
    wire [5:0] read_address = readback_valid ? {2'b00, readback_slot, readback_index} : {2'b00, in_slot, in_index};

    // ------------------------------------------------------------------------
    // Add stage
    // ------------------------------------------------------------------------

    reg                add_valid;
    reg                add_first;
    reg                add_slot;
    reg [2:0]          add_index;
    reg [48*PAIRS-1:0] add_data;

    always @(posedge clk) begin
        if (rst) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        add_first <= in_first;
        add_slot  <= in_slot;
        add_index <= in_index;
        add_data  <= in_data;
    end

    // ------------------------------------------------------------------------
    // Sum stage and write port
    // ------------------------------------------------------------------------

    reg       sum_valid;
    reg       sum_slot;
    reg [2:0] sum_index;

    always @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= add_valid;
        end
    end

    always @(posedge clk) begin
        sum_slot  <= add_slot;
        sum_index <= add_index;
    end

    // ------------------------------------------------------------------------
    // Banks and saturating adders
    // ------------------------------------------------------------------------

    genvar pair;
    genvar part;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair

            foe_bank_ram u_bank (
                .clk           (clk),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_words[64*pair +: 64]),
                .write_enable  (sum_valid),
                .write_address ({2'b00, sum_slot, sum_index}),
                .write_data    (sum_words[64*pair +: 64])
            );

            for (part = 0; part < 4; part = part + 1) begin : g_part
                wire [11:0] rotated  = add_data[48*pair+12*part +: 12];
                wire [15:0] previous = read_words[64*pair+16*part +: 16];
                wire [16:0] total    = {previous[15], previous} + {{5{rotated[11]}}, rotated};
                wire        overflow = total[16] ^ total[15];
                wire [15:0] clipped  = overflow ? {total[16], {15{~total[16]}}} : total[15:0];

                always @(posedge clk) begin
                    if (add_first) begin
                        sum_words[64*pair+16*part +: 16] <= {{4{rotated[11]}}, rotated};
                    end else begin
                        sum_words[64*pair+16*part +: 16] <= clipped;
                    end
                end
            end

        end
    endgenerate

endmodule
