// ============================================================================
// foe_bank_ram.v : accumulator bank, wrapper of the 64x64 register file
// ============================================================================

module foe_bank_ram (
    input         clk,
    input         read_enable,
    input  [5:0]  read_address,
    output [63:0] read_data,
    input         write_enable,
    input  [5:0]  write_address,
    input  [63:0] write_data
);

    // The flow clocks rclk and wclk ahead of the bank registers for hold.
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
