// ============================================================================
// foe_power_top.sv : workload bench with a VCD window of dut
// ============================================================================
`timescale 1ns/1ps

module foe_power_top;

  foe_tb bench ();

  // --------------------------------------------------------------------------
  // Dump window
  // --------------------------------------------------------------------------
  string dump_file;
  real   from_ns;
  real   to_ns;

  // The run stops at the window's end, because later changes would stretch
  // the window that the timer divides the toggles by.
  initial begin
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER FAIL +power_vcd needs +power_from_ns and +power_to_ns");
        $finish;
      end
      if (to_ns <= from_ns) begin
        $display("POWER FAIL empty window %0.3f to %0.3f ns", from_ns, to_ns);
        $finish;
      end
      $dumpfile(dump_file);
      #(from_ns);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.3f to %0.3f ns in %s", from_ns, to_ns, dump_file);
      $finish;
    end
  end

endmodule

// ============================================================================
// Kit cells in the RTL
// ============================================================================

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
