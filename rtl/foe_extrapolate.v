// ============================================================================
// foe_extrapolate.v : frequency field and payload phases
// ============================================================================

`include "foe_params.vh"

module foe_extrapolate (
    input             clk,
    input      [8:0]  offset,
    input      [5:0]  peak,
    input      [15:0] angle,
    output reg [17:0] frequency,
    output reg [11:0] phase_x,
    output reg [11:0] phase_y
);

    localparam PAIRS   = `ROTATOR_PAIRS;
    localparam CIRCLE  = (8 * PAIRS > 32) ? 8 * PAIRS : 32;

    // Rounded constants of the acquisition arithmetic, written so that every
    // intermediate fits a 32-bit integer.
    localparam KF      = ((1 << 27) + 3 * CIRCLE) / (6 * CIRCLE);
    localparam KA      = (12097 * 1024 + 3 * CIRCLE) / (6 * CIRCLE);
    localparam KB      = (31 * 65536 + CIRCLE) / (2 * CIRCLE);

    localparam signed [15:0] WRAP_BELOW = -128 * CIRCLE;
    localparam        [13:0] WRAP_STEP  = 256 * CIRCLE;

    // Constant products are summed as one row per set bit of the constant.
    function integer ones;
        input integer value;
        integer position;
        begin
            ones = 0;
            for (position = 0; position < 31; position = position + 1) begin
                ones = ones + ((value >> position) & 1);
            end
        end
    endfunction

    function integer set_bit;
        input integer value;
        input integer rank;
        integer position;
        integer seen;
        begin
            set_bit = 0;
            seen    = 0;
            for (position = 0; position < 31; position = position + 1) begin
                if (((value >> position) & 1) != 0) begin
                    if (seen == rank) begin
                        set_bit = position;
                    end
                    seen = seen + 1;
                end
            end
        end
    endfunction

    localparam KF_ONES = ones(KF);
    localparam KA_ONES = ones(KA);
    localparam KB_ONES = ones(KB);

    // ------------------------------------------------------------------------
    // Offset in 1/256 hypothesis steps
    // ------------------------------------------------------------------------

    wire        [15:0] coarse  = {{2{peak[5]}}, peak, 8'd0};
    wire        [15:0] fine    = {{7{offset[8]}}, offset};
    wire signed [15:0] plain   = coarse + fine;
    wire        [13:0] wrapped = plain[13:0] + WRAP_STEP;

    reg [13:0] total;
    reg [8:0]  negative_offset;

    always @(posedge clk) begin
        negative_offset <= 9'd0 - offset;
        if ((PAIRS >= 4) && (plain < WRAP_BELOW)) begin
            total <= wrapped;
        end else begin
            total <= plain[13:0];
        end
    end

    // ------------------------------------------------------------------------
    // Products in carry-save form
    // ------------------------------------------------------------------------

    // F KF + 2^15 for the frequency, and F KA - d KB + 128 modulo 2^24 for
    // the phase advance.
    localparam FREQUENCY_ROWS = KF_ONES + 1;
    localparam PHASE_ROWS     = KA_ONES + KB_ONES + 1;

    wire [33:0] total_wide    = {{20{total[13]}}, total};
    wire [23:0] total_short   = {{10{total[13]}}, total};
    wire [23:0] negative_wide = {{15{negative_offset[8]}}, negative_offset};

    wire [34*FREQUENCY_ROWS-1:0] frequency_rows;
    wire [24*PHASE_ROWS-1:0]     phase_rows;

    assign frequency_rows[34*KF_ONES +: 34]        = 34'd32768;
    assign phase_rows[24*(KA_ONES+KB_ONES) +: 24] = 24'd128;

    genvar rank;

    generate
        for (rank = 0; rank < KF_ONES; rank = rank + 1) begin : g_frequency
            assign frequency_rows[34*rank +: 34] = total_wide << set_bit(KF, rank);
        end

        for (rank = 0; rank < KA_ONES; rank = rank + 1) begin : g_advance
            assign phase_rows[24*rank +: 24] = total_short << set_bit(KA, rank);
        end

        for (rank = 0; rank < KB_ONES; rank = rank + 1) begin : g_correction
            assign phase_rows[24*(KA_ONES+rank) +: 24] = negative_wide << set_bit(KB, rank);
        end
    endgenerate

    wire [33:0] frequency_sum;
    wire [33:0] frequency_carry;
    wire [23:0] phase_sum;
    wire [23:0] phase_carry;

    foe_carry_save_tree #(
        .ROWS  (FREQUENCY_ROWS),
        .WIDTH (34)
    ) u_frequency_rows (
        .rows  (frequency_rows),
        .sum   (frequency_sum),
        .carry (frequency_carry)
    );

    foe_carry_save_tree #(
        .ROWS  (PHASE_ROWS),
        .WIDTH (24)
    ) u_phase_rows (
        .rows  (phase_rows),
        .sum   (phase_sum),
        .carry (phase_carry)
    );

    reg [2*34-1:0] frequency_pair;
    reg [2*24-1:0] phase_pair;

    always @(posedge clk) begin
        frequency_pair <= {frequency_carry, frequency_sum};
        phase_pair     <= {phase_carry, phase_sum};
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    // The bits below each field only carry into it.
    wire [17:0] frequency_rounded;
    wire [15:0] frequency_unused;
    wire [15:0] advance_rounded;
    wire [7:0]  advance_unused;

    assign {frequency_rounded, frequency_unused} = frequency_pair[33:0] + frequency_pair[67:34];
    assign {advance_rounded, advance_unused}     = phase_pair[23:0] + phase_pair[47:24];

    reg [17:0] frequency_field;
    reg [15:0] phase_advance;

    always @(posedge clk) begin
        frequency_field <= frequency_rounded;
        phase_advance   <= advance_rounded;
    end

    // The angle of X arrives with the offset and that of Y one cycle later.
    // Both are picked from a short line when the phase advance is ready.
    reg [47:0] angle_line;

    always @(posedge clk) begin
        angle_line <= {angle_line[31:0], angle};
    end

    wire [15:0] held_angle_x = angle_line[47:32];
    wire [15:0] held_angle_y = angle_line[31:16];

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    wire [11:0] field_x;
    wire [3:0]  field_x_unused;
    wire [11:0] field_y;
    wire [3:0]  field_y_unused;

    assign {field_x, field_x_unused} = held_angle_x + phase_advance + 16'd8;
    assign {field_y, field_y_unused} = held_angle_y + phase_advance + 16'd8;

    always @(posedge clk) begin
        frequency <= frequency_field;
        phase_x   <= field_x;
        phase_y   <= field_y;
    end

endmodule
