// ============================================================================
// foe_registers.v : configuration and status registers
// ============================================================================

`include "foe_params.vh"

module foe_registers (
    input          clk,
    input          reset,

    input          write_valid,
    input  [7:0]   write_address,
    input  [30:0]  write_data,
    input  [7:0]   read_address,
    output [31:0]  read_data,

    input          record_drop,
    input          read_drop,
    input          entry_drop,
    input          abort_event,

    input  [31:0]  time_now,
    input          epoch,
    input          running,
    input  [3:0]   busy,
    input  [3:0]   queue_not_empty,

    output [123:0] seed,
    output [67:0]  threshold
);

    localparam [31:0] DESIGN_ID  = 32'h464F4500 + `ROTATOR_PAIRS;
    localparam [30:0] SEED_RESET = 31'h5A5A5A5A;

    // ------------------------------------------------------------------------
    // Seeds and thresholds
    // ------------------------------------------------------------------------

    reg [30:0] seed_q      [0:3];
    reg [16:0] threshold_q [0:3];
    integer    port;

    always @(posedge clk) begin
        for (port = 0; port < 4; port = port + 1) begin
            if (reset) begin
                seed_q[port]      <= SEED_RESET + port[30:0];
                threshold_q[port] <= 17'd0;
            end else if (write_valid && write_address == 8'h04 + port[7:0]) begin
                seed_q[port]      <= write_data[30:0];
            end else if (write_valid && write_address == 8'h08 + port[7:0]) begin
                threshold_q[port] <= write_data[16:0];
            end
        end
    end

    assign seed      = {seed_q[3], seed_q[2], seed_q[1], seed_q[0]};
    assign threshold = {threshold_q[3], threshold_q[2], threshold_q[1], threshold_q[0]};

    // ------------------------------------------------------------------------
    // Drop and abort counters
    // ------------------------------------------------------------------------

    // A write clears a counter. An increment in the same cycle still counts,
    // so the counter then reads 1.
    reg  [15:0] counter_q [0:3];
    wire [3:0]  increment;
    integer     index;

    assign increment = {abort_event, entry_drop, read_drop, record_drop};

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (reset) begin
                counter_q[index] <= 16'd0;
            end else if (write_valid && write_address == 8'h10 + index[7:0]) begin
                counter_q[index] <= {15'd0, increment[index]};
            end else if (increment[index] && counter_q[index] != 16'hFFFF) begin
                counter_q[index] <= counter_q[index] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (read_address)
            8'h00:   read_value = DESIGN_ID;
            8'h04:   read_value = {1'b0, seed_q[0]};
            8'h05:   read_value = {1'b0, seed_q[1]};
            8'h06:   read_value = {1'b0, seed_q[2]};
            8'h07:   read_value = {1'b0, seed_q[3]};
            8'h08:   read_value = {15'd0, threshold_q[0]};
            8'h09:   read_value = {15'd0, threshold_q[1]};
            8'h0A:   read_value = {15'd0, threshold_q[2]};
            8'h0B:   read_value = {15'd0, threshold_q[3]};
            8'h10:   read_value = {16'd0, counter_q[0]};
            8'h11:   read_value = {16'd0, counter_q[1]};
            8'h12:   read_value = {16'd0, counter_q[2]};
            8'h13:   read_value = {16'd0, counter_q[3]};
            8'h14:   read_value = time_now;
            8'h15:   read_value = {22'd0, queue_not_empty, busy, running, epoch};
            default: read_value = 32'd0;
        endcase
    end

    assign read_data = read_value;

endmodule
