// ============================================================================
// foe_sequencer.v : burst sequencer with per-port queues and gate enables
// ============================================================================

module foe_sequencer (
    input          clk,
    input          reset,
    input          gate_force,

    input          sync_pulse,
    input          epoch,
    input          running,
    input  [32:0]  time_plus_start,
    input  [32:0]  time_plus_late,
    input  [32:0]  time_plus_commit,
    input  [32:0]  time_plus_arrival,

    input          entry_valid,
    input  [1:0]   entry_port,
    input          entry_epoch,
    input  [3:0]   entry_tag,
    input  [31:0]  entry_start,
    input          entry_malformed,
    output         entry_ready,

    output         error_valid,
    output [1:0]   error_port,
    output         error_epoch,
    output [3:0]   error_tag,
    output [31:0]  error_start,
    output [2:0]   error_code,
    input          error_grant,

    input  [3:0]   acc_valid,
    input  [3:0]   acc_last,
    input  [11:0]  acc_index,
    input  [3:0]   load_request,

    output [3:0]   ctl_start,
    output [3:0]   ctl_slot,
    output [31:0]  burst_tag,
    output [255:0] burst_start,
    output [7:0]   burst_epoch,

    output [3:0]   port_enable_next,
    output         acc_enable_next,
    output [3:0]   busy,
    output [3:0]   queue_not_empty
);

    // ------------------------------------------------------------------------
    // Port queues
    // ------------------------------------------------------------------------

    wire [3:0]   push;
    wire [3:0]   order_error;
    wire [3:0]   live_full;
    wire [3:0]   space;
    wire [3:0]   drop_request;
    wire [3:0]   drop_grant;
    wire [3:0]   drop_epoch;
    wire [15:0]  drop_tag;
    wire [127:0] drop_start;
    wire [11:0]  drop_code;
    wire [3:0]   enable_request;
    reg          held_valid_q;
    reg          held_checked_q;
    reg  [1:0]   held_port_q;
    reg          held_epoch_q;
    reg  [3:0]   held_tag_q;
    reg  [31:0]  held_start_q;
    reg          held_malformed_q;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_queue
            foe_burst_queue u_queue (
                .clk              (clk),
                .reset            (reset),
                .sync_pulse       (sync_pulse),
                .epoch            (epoch),
                .running          (running),
                .time_plus_start  (time_plus_start),
                .time_plus_late   (time_plus_late),
                .time_plus_commit (time_plus_commit),
                .entry_epoch      (held_epoch_q),
                .entry_tag        (held_tag_q),
                .entry_start      (held_start_q),
                .push             (push[port]),
                .order_error      (order_error[port]),
                .live_full        (live_full[port]),
                .space            (space[port]),
                .not_empty        (queue_not_empty[port]),
                .drop_request     (drop_request[port]),
                .drop_grant       (drop_grant[port]),
                .drop_epoch       (drop_epoch[port]),
                .drop_tag         (drop_tag[port*4 +: 4]),
                .drop_start       (drop_start[port*32 +: 32]),
                .drop_code        (drop_code[port*3 +: 3]),
                .acc_valid        (acc_valid[port]),
                .acc_last         (acc_last[port]),
                .acc_index        (acc_index[port*3 +: 3]),
                .load_request     (load_request[port]),
                .ctl_start        (ctl_start[port]),
                .ctl_slot         (ctl_slot[port]),
                .burst_tag        (burst_tag[port*8 +: 8]),
                .burst_start      (burst_start[port*64 +: 64]),
                .burst_epoch      (burst_epoch[port*2 +: 2]),
                .enable_request   (enable_request[port]),
                .busy             (busy[port])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arrival check
    // ------------------------------------------------------------------------

    // An entry is taken into a holding register, checked in the next cycle
    // and acted on in the cycle after, so the 33-bit comparisons and the
    // queue writes sit in different cycles. The check is repeated when the
    // action has to wait or time_sync comes between. An entry is late unless
    // it is checked 19 cycles of T before its start, which leaves the three
    // cycles of this pipeline and the gate enable register ahead of the 16.
    reg [2:0]  held_code_q;
    reg [2:0]  arrival_code;
    wire       arrival_current;
    wire       arrival_late;
    wire       arrival_check;
    wire       arrival_open;
    wire       arrival_drop;
    wire       arrival_push;
    wire       arrival_done;
    wire       dead_pending;
    wire       error_free;
    reg        error_valid_q;
    reg [1:0]  error_port_q;
    reg        error_epoch_q;
    reg [3:0]  error_tag_q;
    reg [31:0] error_start_q;
    reg [2:0]  error_code_q;
    reg [1:0]  dead_port;
    wire       dead_load;

    assign entry_ready = ~held_valid_q;

    always @(posedge clk) begin
        if (entry_valid && !held_valid_q) begin
            held_port_q      <= entry_port;
            held_epoch_q     <= entry_epoch;
            held_tag_q       <= entry_tag;
            held_start_q     <= entry_start;
            held_malformed_q <= entry_malformed;
        end
    end

    // Code order when several apply: malformed, no time base, late, order,
    // full.
    assign arrival_current = held_epoch_q == epoch;
    assign arrival_late    = arrival_current & (time_plus_arrival >= {1'b0, held_start_q});

    always @(*) begin
        if (held_malformed_q) begin
            arrival_code = 3'd4;
        end else if (!running) begin
            arrival_code = 3'd6;
        end else if (arrival_late) begin
            arrival_code = 3'd1;
        end else if (order_error[held_port_q]) begin
            arrival_code = 3'd2;
        end else if (live_full[held_port_q]) begin
            arrival_code = 3'd3;
        end else begin
            arrival_code = 3'd0;
        end
    end

    // Arrivals wait while a queue still holds dropped entries, so error
    // records leave in the order in which their entries were dropped.
    assign dead_pending  = |drop_request;
    assign error_free    = ~error_valid_q | error_grant;
    assign arrival_check = held_valid_q & ~held_checked_q;
    assign arrival_open  = held_valid_q & held_checked_q & ~sync_pulse & ~dead_pending;
    assign arrival_drop  = arrival_open & (held_code_q != 3'd0) & error_free;
    assign arrival_push  = arrival_open & (held_code_q == 3'd0) & space[held_port_q];
    assign arrival_done  = arrival_drop | arrival_push;

    always @(posedge clk) begin
        if (reset) begin
            held_valid_q   <= 1'b0;
            held_checked_q <= 1'b0;
        end else begin
            if (arrival_done) begin
                held_valid_q <= 1'b0;
            end else if (entry_valid) begin
                held_valid_q <= 1'b1;
            end
            held_checked_q <= arrival_check & ~sync_pulse;
        end
    end

    always @(posedge clk) begin
        if (arrival_check) begin
            held_code_q <= arrival_code;
        end
    end

    assign push = {4{arrival_push}} & (4'b0001 << held_port_q);

    // ------------------------------------------------------------------------
    // Error record register
    // ------------------------------------------------------------------------

    always @(*) begin
        if (drop_request[0]) begin
            dead_port = 2'd0;
        end else if (drop_request[1]) begin
            dead_port = 2'd1;
        end else if (drop_request[2]) begin
            dead_port = 2'd2;
        end else begin
            dead_port = 2'd3;
        end
    end

    assign dead_load  = error_free & dead_pending;
    assign drop_grant = {4{dead_load}} & (4'b0001 << dead_port);

    always @(posedge clk) begin
        if (reset) begin
            error_valid_q <= 1'b0;
        end else if (dead_load | arrival_drop) begin
            error_valid_q <= 1'b1;
        end else if (error_grant) begin
            error_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (dead_load) begin
            error_port_q  <= dead_port;
            error_epoch_q <= drop_epoch[dead_port];
            error_tag_q   <= drop_tag[dead_port*4 +: 4];
            error_start_q <= drop_start[dead_port*32 +: 32];
            error_code_q  <= drop_code[dead_port*3 +: 3];
        end else if (arrival_drop) begin
            error_port_q  <= held_port_q;
            error_epoch_q <= held_epoch_q;
            error_tag_q   <= held_tag_q;
            error_start_q <= held_start_q;
            error_code_q  <= held_code_q;
        end
    end

    assign error_valid = error_valid_q;
    assign error_port  = error_port_q;
    assign error_epoch = error_epoch_q;
    assign error_tag   = error_tag_q;
    assign error_start = error_start_q;
    assign error_code  = error_code_q;

    // ------------------------------------------------------------------------
    // Gate enables
    // ------------------------------------------------------------------------

    assign port_enable_next = {4{gate_force}} | enable_request;
    assign acc_enable_next  = gate_force | (|enable_request);

endmodule
