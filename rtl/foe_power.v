// ============================================================================
// foe_power.v : exact power of one accumulator word
// ============================================================================

module foe_power (
    input             clk,
    input      [63:0] absolute,
    output reg [32:0] power
);

    // ------------------------------------------------------------------------
    // Partial products and first reduction
    // ------------------------------------------------------------------------

    // Each square is folded: a^2 is the sum of a_i 2^(2i) and, for i < j, of
    // a_i a_j 2^(i+j+1). Row i holds the bit a_i and the products of a_i with
    // the bits above it. The 16 rows of a square are reduced to two, and the
    // eight rows of the word are registered.
    reg [8*33-1:0] partial;

    genvar part;
    genvar position;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            wire [15:0]      value = absolute[16*part +: 16];
            wire [16*33-1:0] rows;
            wire [32:0]      sum;
            wire [32:0]      carry;

            for (position = 0; position < 16; position = position + 1) begin : g_row
                wire [32:0] products = {17'd0, (value >> (position + 1)) & {16{value[position]}}};
                wire [32:0] diagonal = {32'd0, value[position]};

                assign rows[33*position +: 33] = (products << (2 * position + 2)) | (diagonal << (2 * position));
            end

            foe_carry_save_tree #(
                .ROWS  (16),
                .WIDTH (33)
            ) u_square (
                .rows  (rows),
                .sum   (sum),
                .carry (carry)
            );

            always @(posedge clk) begin
                partial[66*part +: 66] <= {carry, sum};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sum of squares
    // ------------------------------------------------------------------------

    wire [32:0] total_sum;
    wire [32:0] total_carry;

    foe_carry_save_tree #(
        .ROWS  (8),
        .WIDTH (33)
    ) u_total (
        .rows  (partial),
        .sum   (total_sum),
        .carry (total_carry)
    );

    always @(posedge clk) begin
        power <= total_sum + total_carry;
    end

endmodule
