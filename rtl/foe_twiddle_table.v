// ============================================================================
// foe_twiddle_table.v : cosine and sine of a phase step
// ============================================================================

module foe_twiddle_table #(
  parameter CIRCLE      = 32,
  parameter PHASE_WIDTH = 5
) (
  input  [PHASE_WIDTH-1:0] phase,
  output [9:0]             cosine,
  output [9:0]             sine
);

  // ==========================================================================
  // Cosine tables
  // ==========================================================================

  // Entry m is floor(256 cos(2 pi m / CIRCLE) + 0.5) for the three circle
  // sizes that the rotator pair count allows.
  function automatic [9:0] cosine_of;
    input [5:0] index;
    begin
      cosine_of = 10'd0;
      if (CIRCLE == 32) begin
        case (index)
          6'd0 :  cosine_of =  10'sd256;
          6'd1 :  cosine_of =  10'sd251;
          6'd2 :  cosine_of =  10'sd237;
          6'd3 :  cosine_of =  10'sd213;
          6'd4 :  cosine_of =  10'sd181;
          6'd5 :  cosine_of =  10'sd142;
          6'd6 :  cosine_of =  10'sd98;
          6'd7 :  cosine_of =  10'sd50;
          6'd8 :  cosine_of =  10'sd0;
          6'd9 :  cosine_of = -10'sd50;
          6'd10:  cosine_of = -10'sd98;
          6'd11:  cosine_of = -10'sd142;
          6'd12:  cosine_of = -10'sd181;
          6'd13:  cosine_of = -10'sd213;
          6'd14:  cosine_of = -10'sd237;
          6'd15:  cosine_of = -10'sd251;
          6'd16:  cosine_of = -10'sd256;
          6'd17:  cosine_of = -10'sd251;
          6'd18:  cosine_of = -10'sd237;
          6'd19:  cosine_of = -10'sd213;
          6'd20:  cosine_of = -10'sd181;
          6'd21:  cosine_of = -10'sd142;
          6'd22:  cosine_of = -10'sd98;
          6'd23:  cosine_of = -10'sd50;
          6'd24:  cosine_of =  10'sd0;
          6'd25:  cosine_of =  10'sd50;
          6'd26:  cosine_of =  10'sd98;
          6'd27:  cosine_of =  10'sd142;
          6'd28:  cosine_of =  10'sd181;
          6'd29:  cosine_of =  10'sd213;
          6'd30:  cosine_of =  10'sd237;
          6'd31:  cosine_of =  10'sd251;
          default: cosine_of = 10'd0;
        endcase
      end
      else if (CIRCLE == 40) begin
        case (index)
          6'd0 :  cosine_of =  10'sd256;
          6'd1 :  cosine_of =  10'sd253;
          6'd2 :  cosine_of =  10'sd243;
          6'd3 :  cosine_of =  10'sd228;
          6'd4 :  cosine_of =  10'sd207;
          6'd5 :  cosine_of =  10'sd181;
          6'd6 :  cosine_of =  10'sd150;
          6'd7 :  cosine_of =  10'sd116;
          6'd8 :  cosine_of =  10'sd79;
          6'd9 :  cosine_of =  10'sd40;
          6'd10:  cosine_of =  10'sd0;
          6'd11:  cosine_of = -10'sd40;
          6'd12:  cosine_of = -10'sd79;
          6'd13:  cosine_of = -10'sd116;
          6'd14:  cosine_of = -10'sd150;
          6'd15:  cosine_of = -10'sd181;
          6'd16:  cosine_of = -10'sd207;
          6'd17:  cosine_of = -10'sd228;
          6'd18:  cosine_of = -10'sd243;
          6'd19:  cosine_of = -10'sd253;
          6'd20:  cosine_of = -10'sd256;
          6'd21:  cosine_of = -10'sd253;
          6'd22:  cosine_of = -10'sd243;
          6'd23:  cosine_of = -10'sd228;
          6'd24:  cosine_of = -10'sd207;
          6'd25:  cosine_of = -10'sd181;
          6'd26:  cosine_of = -10'sd150;
          6'd27:  cosine_of = -10'sd116;
          6'd28:  cosine_of = -10'sd79;
          6'd29:  cosine_of = -10'sd40;
          6'd30:  cosine_of =  10'sd0;
          6'd31:  cosine_of =  10'sd40;
          6'd32:  cosine_of =  10'sd79;
          6'd33:  cosine_of =  10'sd116;
          6'd34:  cosine_of =  10'sd150;
          6'd35:  cosine_of =  10'sd181;
          6'd36:  cosine_of =  10'sd207;
          6'd37:  cosine_of =  10'sd228;
          6'd38:  cosine_of =  10'sd243;
          6'd39:  cosine_of =  10'sd253;
          default: cosine_of = 10'd0;
        endcase
      end
      else if (CIRCLE == 48) begin
        case (index)
          6'd0 :  cosine_of =  10'sd256;
          6'd1 :  cosine_of =  10'sd254;
          6'd2 :  cosine_of =  10'sd247;
          6'd3 :  cosine_of =  10'sd237;
          6'd4 :  cosine_of =  10'sd222;
          6'd5 :  cosine_of =  10'sd203;
          6'd6 :  cosine_of =  10'sd181;
          6'd7 :  cosine_of =  10'sd156;
          6'd8 :  cosine_of =  10'sd128;
          6'd9 :  cosine_of =  10'sd98;
          6'd10:  cosine_of =  10'sd66;
          6'd11:  cosine_of =  10'sd33;
          6'd12:  cosine_of =  10'sd0;
          6'd13:  cosine_of = -10'sd33;
          6'd14:  cosine_of = -10'sd66;
          6'd15:  cosine_of = -10'sd98;
          6'd16:  cosine_of = -10'sd128;
          6'd17:  cosine_of = -10'sd156;
          6'd18:  cosine_of = -10'sd181;
          6'd19:  cosine_of = -10'sd203;
          6'd20:  cosine_of = -10'sd222;
          6'd21:  cosine_of = -10'sd237;
          6'd22:  cosine_of = -10'sd247;
          6'd23:  cosine_of = -10'sd254;
          6'd24:  cosine_of = -10'sd256;
          6'd25:  cosine_of = -10'sd254;
          6'd26:  cosine_of = -10'sd247;
          6'd27:  cosine_of = -10'sd237;
          6'd28:  cosine_of = -10'sd222;
          6'd29:  cosine_of = -10'sd203;
          6'd30:  cosine_of = -10'sd181;
          6'd31:  cosine_of = -10'sd156;
          6'd32:  cosine_of = -10'sd128;
          6'd33:  cosine_of = -10'sd98;
          6'd34:  cosine_of = -10'sd66;
          6'd35:  cosine_of = -10'sd33;
          6'd36:  cosine_of =  10'sd0;
          6'd37:  cosine_of =  10'sd33;
          6'd38:  cosine_of =  10'sd66;
          6'd39:  cosine_of =  10'sd98;
          6'd40:  cosine_of =  10'sd128;
          6'd41:  cosine_of =  10'sd156;
          6'd42:  cosine_of =  10'sd181;
          6'd43:  cosine_of =  10'sd203;
          6'd44:  cosine_of =  10'sd222;
          6'd45:  cosine_of =  10'sd237;
          6'd46:  cosine_of =  10'sd247;
          6'd47:  cosine_of =  10'sd254;
          default: cosine_of = 10'd0;
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // The sine of step m is the cosine of step m + 3/4 circle.
  localparam [6:0] LIMIT    = CIRCLE[6:0];
  localparam [6:0] QUARTERS = LIMIT - (LIMIT >> 2);

  wire [5:0] step_index = {{(6-PHASE_WIDTH){1'b0}}, phase};
  wire [6:0] shifted    = {1'b0, step_index} + QUARTERS;
  wire [5:0] reduced    = shifted[5:0] - LIMIT[5:0];
  wire [5:0] sine_index = (shifted >= LIMIT) ? reduced : shifted[5:0];

  assign cosine = cosine_of(step_index);
  assign sine   = cosine_of(sine_index);

endmodule
