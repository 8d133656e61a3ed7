// ============================================================================
// foe_window_table.v : Hann window coefficient of a segment
// ============================================================================

module foe_window_table (
  input      [4:0] segment,
  output reg [7:0] coefficient
);

  // Entry k is floor(256 sin^2(pi (k + 0.5) / 32) + 0.5).
  always @(*) begin
    case (segment)
      5'd0 :   coefficient = 8'd1;
      5'd1 :   coefficient = 8'd6;
      5'd2 :   coefficient = 8'd15;
      5'd3 :   coefficient = 8'd29;
      5'd4 :   coefficient = 8'd47;
      5'd5 :   coefficient = 8'd68;
      5'd6 :   coefficient = 8'd91;
      5'd7 :   coefficient = 8'd115;
      5'd8 :   coefficient = 8'd141;
      5'd9 :   coefficient = 8'd165;
      5'd10:   coefficient = 8'd188;
      5'd11:   coefficient = 8'd209;
      5'd12:   coefficient = 8'd227;
      5'd13:   coefficient = 8'd241;
      5'd14:   coefficient = 8'd250;
      5'd15:   coefficient = 8'd255;
      5'd16:   coefficient = 8'd255;
      5'd17:   coefficient = 8'd250;
      5'd18:   coefficient = 8'd241;
      5'd19:   coefficient = 8'd227;
      5'd20:   coefficient = 8'd209;
      5'd21:   coefficient = 8'd188;
      5'd22:   coefficient = 8'd165;
      5'd23:   coefficient = 8'd141;
      5'd24:   coefficient = 8'd115;
      5'd25:   coefficient = 8'd91;
      5'd26:   coefficient = 8'd68;
      5'd27:   coefficient = 8'd47;
      5'd28:   coefficient = 8'd29;
      5'd29:   coefficient = 8'd15;
      5'd30:   coefficient = 8'd6;
      5'd31:   coefficient = 8'd1;
      default: coefficient = 8'd0;
    endcase
  end

endmodule
