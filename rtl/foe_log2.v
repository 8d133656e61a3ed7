// ============================================================================
// foe_log2.v : base-2 logarithm of power in 1/256 units
// ============================================================================

module foe_log2 (
    input             clk,
    input      [32:0] power,
    output reg [13:0] logarithm
);

    function [7:0] fraction_log;
        input [5:0] fraction;
        begin
            case (fraction)
                6'd0:    fraction_log = 8'd0;
                6'd1:    fraction_log = 8'd6;
                6'd2:    fraction_log = 8'd11;
                6'd3:    fraction_log = 8'd17;
                6'd4:    fraction_log = 8'd22;
                6'd5:    fraction_log = 8'd28;
                6'd6:    fraction_log = 8'd33;
                6'd7:    fraction_log = 8'd38;
                6'd8:    fraction_log = 8'd44;
                6'd9:    fraction_log = 8'd49;
                6'd10:   fraction_log = 8'd54;
                6'd11:   fraction_log = 8'd59;
                6'd12:   fraction_log = 8'd63;
                6'd13:   fraction_log = 8'd68;
                6'd14:   fraction_log = 8'd73;
                6'd15:   fraction_log = 8'd78;
                6'd16:   fraction_log = 8'd82;
                6'd17:   fraction_log = 8'd87;
                6'd18:   fraction_log = 8'd92;
                6'd19:   fraction_log = 8'd96;
                6'd20:   fraction_log = 8'd100;
                6'd21:   fraction_log = 8'd105;
                6'd22:   fraction_log = 8'd109;
                6'd23:   fraction_log = 8'd113;
                6'd24:   fraction_log = 8'd118;
                6'd25:   fraction_log = 8'd122;
                6'd26:   fraction_log = 8'd126;
                6'd27:   fraction_log = 8'd130;
                6'd28:   fraction_log = 8'd134;
                6'd29:   fraction_log = 8'd138;
                6'd30:   fraction_log = 8'd142;
                6'd31:   fraction_log = 8'd146;
                6'd32:   fraction_log = 8'd150;
                6'd33:   fraction_log = 8'd154;
                6'd34:   fraction_log = 8'd157;
                6'd35:   fraction_log = 8'd161;
                6'd36:   fraction_log = 8'd165;
                6'd37:   fraction_log = 8'd169;
                6'd38:   fraction_log = 8'd172;
                6'd39:   fraction_log = 8'd176;
                6'd40:   fraction_log = 8'd179;
                6'd41:   fraction_log = 8'd183;
                6'd42:   fraction_log = 8'd186;
                6'd43:   fraction_log = 8'd190;
                6'd44:   fraction_log = 8'd193;
                6'd45:   fraction_log = 8'd197;
                6'd46:   fraction_log = 8'd200;
                6'd47:   fraction_log = 8'd203;
                6'd48:   fraction_log = 8'd207;
                6'd49:   fraction_log = 8'd210;
                6'd50:   fraction_log = 8'd213;
                6'd51:   fraction_log = 8'd216;
                6'd52:   fraction_log = 8'd220;
                6'd53:   fraction_log = 8'd223;
                6'd54:   fraction_log = 8'd226;
                6'd55:   fraction_log = 8'd229;
                6'd56:   fraction_log = 8'd232;
                6'd57:   fraction_log = 8'd235;
                6'd58:   fraction_log = 8'd238;
                6'd59:   fraction_log = 8'd241;
                6'd60:   fraction_log = 8'd244;
                6'd61:   fraction_log = 8'd247;
                6'd62:   fraction_log = 8'd250;
                default: fraction_log = 8'd253;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Leading one
    // ------------------------------------------------------------------------

    reg [5:0] leading;

    integer position;

    always @(*) begin
        leading = 6'd0;
        for (position = 1; position < 33; position = position + 1) begin
            if (power[position]) begin
                leading = position[5:0];
            end
        end
    end

    reg [5:0]  exponent;
    reg [31:0] held_power;

    always @(posedge clk) begin
        exponent   <= leading;
        held_power <= power[31:0];
    end

    // ------------------------------------------------------------------------
    // Mantissa and table
    // ------------------------------------------------------------------------

    // The six bits below the leading one. Power 2^32 and power 0 both read
    // zeros here, and a zero power gives a logarithm of 0.
    wire [37:0] padded   = {held_power, 6'd0};
    wire [5:0]  fraction = padded[exponent +: 6];

    always @(posedge clk) begin
        logarithm <= {exponent, fraction_log(fraction)};
    end

endmodule
