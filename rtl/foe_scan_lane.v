// ============================================================================
// foe_scan_lane.v : scan lane with one-cycle running maximum
// ============================================================================

`include "foe_params.vh"

module foe_scan_lane (
    input                               clk,
    input                               rst,

    input                               start,
    input      [1:0]                    start_port,
    input                               start_readback,
    input                               start_slot,
    output                              free_adders,
    output                              free_readback,

    output                              readback_valid,
    output     [1:0]                    readback_port,
    output                              readback_slot,
    output     [2:0]                    readback_index,

    input      [256*`ROTATOR_PAIRS-1:0] sum_words,
    input      [256*`ROTATOR_PAIRS-1:0] read_words,

    output reg                          capture_full,
    output reg [1:0]                    capture_port,
    output reg                          capture_slot,
    output reg [5:0]                    capture_position,
    output reg [16:0]                   capture_magnitude,
    output reg [63:0]                   capture_lower,
    output reg [67:0]                   capture_peak,
    output reg [63:0]                   capture_upper,
    input                               capture_taken
);

    localparam PAIRS      = `ROTATOR_PAIRS;
    localparam WORD_BITS  = 64 * PAIRS;
    localparam LAST_PLACE = 8 * PAIRS - 1;

    // ------------------------------------------------------------------------
    // Lane occupancy
    // ------------------------------------------------------------------------

    // Read-back words reach the lane one cycle later than words taken from
    // the adders, so a lane frees one cycle earlier for a read-back after
    // an adder scan and one cycle later for an adder scan after a read-back.
    // The count gives the cycles left until the last word of the scan.
    reg [3:0] remaining;

    assign free_adders   = remaining <= 4'd2;
    assign free_readback = remaining <= 4'd3;

    always @(posedge clk) begin
        if (rst) begin
            remaining <= 4'd0;
        end else if (start) begin
            remaining <= start_readback ? 4'd10 : 4'd9;
        end else if (remaining != 4'd0) begin
            remaining <= remaining - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Scan from the adders
    // ------------------------------------------------------------------------

    reg       adders_active;
    reg [2:0] adders_count;
    reg [1:0] adders_port;
    reg       adders_slot;

    always @(posedge clk) begin
        if (rst) begin
            adders_active <= 1'b0;
            adders_count  <= 3'd0;
            adders_port   <= 2'd0;
            adders_slot   <= 1'b0;
        end else if (start & ~start_readback) begin
            adders_active <= 1'b1;
            adders_count  <= 3'd0;
            adders_port   <= start_port;
            adders_slot   <= start_slot;
        end else begin
            adders_active <= adders_active & (adders_count != 3'd7);
            adders_count  <= adders_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Scan by read-back
    // ------------------------------------------------------------------------

    reg       issue_active;
    reg [2:0] issue_count;
    reg [1:0] issue_port;
    reg       issue_slot;

    always @(posedge clk) begin
        if (rst) begin
            issue_active <= 1'b0;
            issue_count  <= 3'd0;
            issue_port   <= 2'd0;
            issue_slot   <= 1'b0;
        end else if (start & start_readback) begin
            issue_active <= 1'b1;
            issue_count  <= 3'd0;
            issue_port   <= start_port;
            issue_slot   <= start_slot;
        end else begin
            issue_active <= issue_active & (issue_count != 3'd7);
            issue_count  <= issue_count + 3'd1;
        end
    end

    assign readback_valid = issue_active;
    assign readback_port  = issue_port;
    assign readback_slot  = issue_slot;
    assign readback_index = issue_count;

    // Bank outputs of the read issued in the previous cycle
    reg                 fetch_valid;
    reg [2:0]           fetch_index;
    reg [1:0]           fetch_port;
    reg                 fetch_slot;
    reg                 hold_valid;
    reg [2:0]           hold_index;
    reg [1:0]           hold_port;
    reg                 hold_slot;
    reg [WORD_BITS-1:0] hold_data;

    wire [WORD_BITS-1:0] read_selected = read_words[WORD_BITS*fetch_port +: WORD_BITS];

    always @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            hold_valid  <= 1'b0;
        end else begin
            fetch_valid <= issue_active;
            hold_valid  <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_index <= issue_count;
        fetch_port  <= issue_port;
        fetch_slot  <= issue_slot;
        hold_index  <= fetch_index;
        hold_port   <= fetch_port;
        hold_slot   <= fetch_slot;
        hold_data   <= read_selected;
    end

    // ------------------------------------------------------------------------
    // Source select
    // ------------------------------------------------------------------------

    // Adder words sit in the port's sum registers one cycle after the count
    // shows their index. The occupancy count keeps the two sources apart.
    reg       source_valid;
    reg [2:0] source_index;
    reg [1:0] source_port;
    reg       source_slot;

    always @(posedge clk) begin
        if (rst) begin
            source_valid <= 1'b0;
        end else begin
            source_valid <= adders_active;
        end
    end

    always @(posedge clk) begin
        source_index <= adders_count;
        source_port  <= adders_port;
        source_slot  <= adders_slot;
    end

    wire [WORD_BITS-1:0] sum_selected = sum_words[WORD_BITS*source_port +: WORD_BITS];

    // ------------------------------------------------------------------------
    // Absolute value stage
    // ------------------------------------------------------------------------

    wire                 word_valid = source_valid | hold_valid;
    wire [2:0]           word_index = hold_valid ? hold_index : source_index;
    wire [1:0]           word_port  = hold_valid ? hold_port : source_port;
    wire                 word_slot  = hold_valid ? hold_slot : source_slot;
    wire [WORD_BITS-1:0] word_data  = hold_valid ? hold_data : sum_selected;

    reg                 absolute_valid;
    reg [2:0]           absolute_index;
    reg [1:0]           absolute_port;
    reg                 absolute_slot;
    reg [WORD_BITS-1:0] absolute_data;
    reg [4*PAIRS-1:0]   absolute_sign;

    always @(posedge clk) begin
        if (rst) begin
            absolute_valid <= 1'b0;
        end else begin
            absolute_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        absolute_index <= word_index;
        absolute_port  <= word_port;
        absolute_slot  <= word_slot;
    end

    genvar field;

    generate
        for (field = 0; field < 4 * PAIRS; field = field + 1) begin : g_field
            wire [15:0] value = word_data[16*field +: 16];

            always @(posedge clk) begin
                absolute_sign[field] <= value[15];
                if (value[15]) begin
                    absolute_data[16*field +: 16] <= 16'd0 - value;
                end else begin
                    absolute_data[16*field +: 16] <= value;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Magnitude stage
    // ------------------------------------------------------------------------

    reg                 rank_valid;
    reg [2:0]           rank_index;
    reg [1:0]           rank_port;
    reg                 rank_slot;
    reg [WORD_BITS-1:0] rank_absolute;
    reg [4*PAIRS-1:0]   rank_sign;
    reg [17*PAIRS-1:0]  rank_magnitude;

    always @(posedge clk) begin
        if (rst) begin
            rank_valid <= 1'b0;
        end else begin
            rank_valid <= absolute_valid;
        end
    end

    always @(posedge clk) begin
        rank_index    <= absolute_index;
        rank_port     <= absolute_port;
        rank_slot     <= absolute_slot;
        rank_absolute <= absolute_data;
        rank_sign     <= absolute_sign;
    end

    genvar pair;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_magnitude
            wire [16:0] magnitude;

            foe_magnitude u_magnitude (
                .absolute  (absolute_data[64*pair +: 64]),
                .magnitude (magnitude)
            );

            always @(posedge clk) begin
                rank_magnitude[17*pair +: 17] <= magnitude;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Running maximum
    // ------------------------------------------------------------------------

    reg [16:0] best_magnitude;
    reg [5:0]  best_position;
    reg [67:0] best_peak;
    reg [63:0] best_lower;
    reg [63:0] best_upper;
    reg        upper_pending;
    reg [63:0] first_word;
    reg [63:0] previous_last;
    reg [1:0]  scan_port;
    reg        scan_slot;
    reg        scan_done;

    wire first_group = rank_index == 3'd0;

    // Word r wins when it beats the running maximum strictly and every earlier
    // word of its group strictly, so the first of equal maxima is kept.
    wire [PAIRS-1:0]       win;
    wire [PAIRS*PAIRS-1:0] beats;

    genvar other;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_rank
            wire [16:0] magnitude = rank_magnitude[17*pair +: 17];

            for (other = 0; other < PAIRS; other = other + 1) begin : g_other
                if (other < pair) begin : g_earlier
                    assign beats[PAIRS*pair+other] = magnitude > rank_magnitude[17*other +: 17];
                end else if (other > pair) begin : g_later
                    assign beats[PAIRS*pair+other] = ~beats[PAIRS*other+pair];
                end else begin : g_self
                    assign beats[PAIRS*pair+other] = 1'b1;
                end
            end

            wire above = first_group | (magnitude > best_magnitude);

            assign win[pair] = rank_valid & above & (&beats[PAIRS*pair +: PAIRS]);
        end
    endgenerate

    wire update = |win;

    // Neighbours of each word in the group, with the last word of the previous
    // group below word 0. Above the last word the next group is waited for.
    wire [WORD_BITS-1:0] lower_of = {rank_absolute[WORD_BITS-65:0], previous_last};
    wire [WORD_BITS-1:0] upper_of = {64'd0, rank_absolute[WORD_BITS-1:64]};

    reg [16:0] chosen_magnitude;
    reg [5:0]  chosen_pair;
    reg [67:0] chosen_peak;
    reg [63:0] chosen_lower;
    reg [63:0] chosen_upper;

    integer index;

    always @(*) begin
        chosen_magnitude = 17'd0;
        chosen_pair      = 6'd0;
        chosen_peak      = 68'd0;
        chosen_lower     = 64'd0;
        chosen_upper     = 64'd0;
        for (index = 0; index < PAIRS; index = index + 1) begin
            if (win[index]) begin
                chosen_magnitude = rank_magnitude[17*index +: 17];
                chosen_pair      = index[5:0];
                chosen_peak      = {rank_sign[4*index +: 4], rank_absolute[64*index +: 64]};
                chosen_lower     = lower_of[64*index +: 64];
                chosen_upper     = upper_of[64*index +: 64];
            end
        end
    end

    wire [5:0] group_base = PAIRS * rank_index;

    always @(posedge clk) begin
        if (update) begin
            best_magnitude <= chosen_magnitude;
            best_position  <= group_base + chosen_pair;
            best_peak      <= chosen_peak;
            best_lower     <= chosen_lower;
            best_upper     <= chosen_upper;
        end else if (upper_pending) begin
            best_upper     <= rank_absolute[63:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            upper_pending <= 1'b0;
            scan_done     <= 1'b0;
        end else begin
            upper_pending <= rank_valid & win[PAIRS-1];
            scan_done     <= rank_valid & (rank_index == 3'd7);
        end
    end

    always @(posedge clk) begin
        if (rank_valid) begin
            previous_last <= rank_absolute[WORD_BITS-1 -: 64];
        end
        if (rank_valid & first_group) begin
            first_word <= rank_absolute[63:0];
            scan_port  <= rank_port;
            scan_slot  <= rank_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // Neighbours beyond either end of the scan are circular when the
    // hypotheses cover the whole circle (R >= 4). Below that the missing
    // neighbour takes the word of the other one.
    wire at_first = best_position == 6'd0;
    wire at_last  = best_position == LAST_PLACE[5:0];

    wire [63:0] wrap_lower = (PAIRS >= 4) ? previous_last : best_upper;
    wire [63:0] wrap_upper = (PAIRS >= 4) ? first_word : best_lower;

    always @(posedge clk) begin
        if (rst) begin
            capture_full <= 1'b0;
        end else if (scan_done) begin
            capture_full <= 1'b1;
        end else if (capture_taken) begin
            capture_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (scan_done) begin
            capture_port      <= scan_port;
            capture_slot      <= scan_slot;
            capture_position  <= best_position;
            capture_magnitude <= best_magnitude;
            capture_peak      <= best_peak;
            capture_lower     <= at_first ? wrap_lower : best_lower;
            capture_upper     <= at_last ? wrap_upper : best_upper;
        end
    end

endmodule
