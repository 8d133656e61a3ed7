// ============================================================================
// foe_issue.v : load words, events and load requests
// ============================================================================

module foe_issue (
    input              clk,
    input              rst,

    input              result_valid,
    input      [1:0]   result_port,
    input              result_abort,
    input              result_slot,
    input      [5:0]   result_peak,
    input      [16:0]  result_magnitude,
    input      [17:0]  result_frequency,
    input      [11:0]  result_phase_x,
    input      [11:0]  result_phase_y,
    input              result_clamped,

    input      [67:0]  threshold,
    input      [31:0]  burst_tag,
    input      [255:0] burst_start,
    input      [7:0]   burst_epoch,

    input      [3:0]   acc_valid,
    input      [3:0]   acc_last,
    input      [3:0]   load_valid,

    output     [191:0] ld_word,
    output reg [3:0]   ld_valid,
    output reg [3:0]   load_request,

    output reg         event_valid,
    output reg         event_abort,
    output reg [1:0]   event_port,
    output reg [47:0]  event_word,
    output reg [5:0]   event_peak,
    output reg [16:0]  event_magnitude,
    output reg [3:0]   event_tag,
    output reg         event_epoch,
    output reg [31:0]  event_start
);

    // ------------------------------------------------------------------------
    // Load word
    // ------------------------------------------------------------------------

    wire [2:0]  burst     = {result_port, result_slot};
    wire [3:0]  tag       = burst_tag[4*burst +: 4];
    wire [16:0] limit     = threshold[17*result_port +: 17];
    wire        low_level = result_magnitude < limit;
    wire        loaded    = result_valid & ~result_abort;

    wire [47:0] word = {result_clamped, low_level, tag, result_phase_y, result_phase_x, result_frequency};

    // ------------------------------------------------------------------------
    // Shared load word
    // ------------------------------------------------------------------------

    // One register drives the load word of every port, because a partition
    // takes the word only while its own ld_valid is high.
    reg [47:0] load_word;

    always @(posedge clk) begin
        if (rst) begin
            load_word <= 48'd0;
        end else if (loaded) begin
            load_word <= word;
        end
    end

    assign ld_word = {4{load_word}};

    // ------------------------------------------------------------------------
    // Valid and requests per port
    // ------------------------------------------------------------------------

    // The request of a port is held until its partition has shown the load
    // word, so that the port and accumulate clock gates stay open for it.
    reg [3:0] load_seen;

    wire      abort_issued = event_valid & event_abort;

    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire here = loaded & (result_port == port);

            always @(posedge clk) begin
                if (rst) begin
                    ld_valid[port] <= 1'b0;
                end else begin
                    ld_valid[port] <= here;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    load_request[port] <= 1'b0;
                    load_seen[port]    <= 1'b0;
                end else if (acc_valid[port] & acc_last[port]) begin
                    load_request[port] <= 1'b1;
                    load_seen[port]    <= 1'b0;
                end else if (load_seen[port] & ~load_valid[port]) begin
                    load_request[port] <= 1'b0;
                    load_seen[port]    <= 1'b0;
                end else if (abort_issued & (event_port == port)) begin
                    load_request[port] <= 1'b0;
                end else if (load_request[port] & load_valid[port]) begin
                    load_seen[port]    <= 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= result_valid;
        end
    end

    always @(posedge clk) begin
        event_abort     <= result_abort;
        event_port      <= result_port;
        event_word      <= result_abort ? 48'd0 : word;
        event_peak      <= result_abort ? 6'd0 : result_peak;
        event_magnitude <= result_abort ? 17'd0 : result_magnitude;
        event_tag       <= tag;
        event_epoch     <= burst_epoch[burst];
        event_start     <= burst_start[32*burst +: 32];
    end

endmodule
