// ============================================================================
// foe_burst_queue.v : burst map queue and gate control of one port
// ============================================================================

module foe_burst_queue (
    input         clk,
    input         reset,

    input         sync_pulse,
    input         epoch,
    input         running,
    input  [32:0] time_plus_start,
    input  [32:0] time_plus_late,
    input  [32:0] time_plus_commit,

    input         entry_epoch,
    input  [3:0]  entry_tag,
    input  [31:0] entry_start,
    input         push,
    output        order_error,
    output        live_full,
    output        space,
    output        not_empty,

    output        drop_request,
    input         drop_grant,
    output        drop_epoch,
    output [3:0]  drop_tag,
    output [31:0] drop_start,
    output [2:0]  drop_code,

    input         acc_valid,
    input         acc_last,
    input  [2:0]  acc_index,
    input         load_request,

    output        ctl_start,
    output        ctl_slot,
    output [7:0]  burst_tag,
    output [63:0] burst_start,
    output [1:0]  burst_epoch,

    output        enable_request,
    output        busy
);

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    // A ring of four entries with three pointers. Entries from drop to head
    // have left the queue and wait for their error record, or were started
    // and only free their place. Entries from head to tail are queued.
    reg  [31:0] start_q   [0:3];
    reg  [3:0]  tag_q     [0:3];
    reg         epoch_q   [0:3];
    reg  [3:0]  report_q;
    reg  [3:0]  expired_q;
    reg  [2:0]  head_q;
    reg  [2:0]  tail_q;
    reg  [2:0]  drop_q;
    wire [2:0]  live_count;
    wire [2:0]  stored_count;
    wire [1:0]  head_index;
    wire [1:0]  tail_index;
    wire [1:0]  drop_index;
    wire [31:0] head_start;
    wire [3:0]  head_tag;
    wire        head_epoch;
    wire        has_head;
    wire        head_current;
    wire        drop_pending;
    wire        drop_advance;
    reg  [3:0]  expire;
    reg  [2:0]  expire_count;
    integer     slot;

    assign head_index   = head_q[1:0];
    assign tail_index   = tail_q[1:0];
    assign drop_index   = drop_q[1:0];
    assign live_count   = tail_q - head_q;
    assign stored_count = tail_q - drop_q;
    assign has_head     = live_count != 3'd0;
    assign head_start   = start_q[head_index];
    assign head_tag     = tag_q[head_index];
    assign head_epoch   = epoch_q[head_index];
    assign head_current = head_epoch == epoch;

    assign live_full = live_count == 3'd4;
    assign space     = stored_count != 3'd4;
    assign not_empty = has_head;

    // ------------------------------------------------------------------------
    // Head checks
    // ------------------------------------------------------------------------

    reg         lead_q;
    reg         ctl_start_q;
    wire        cancel;
    wire [1:0]  cancel_index;
    wire        head_waiting;
    wire        late;
    wire        commit;
    wire        start;
    wire        pre_open;
    wire [32:0] head_time;

    assign head_time    = {1'b0, head_start};
    assign head_waiting = has_head & head_current & running & ~sync_pulse & ~lead_q;
    assign late         = head_waiting & (time_plus_late > head_time);
    assign commit       = head_waiting & ~late & (time_plus_commit >= head_time);
    assign start        = has_head & lead_q & ~sync_pulse & (time_plus_start == head_time);

    // The start is decided in the cycle before T = S at the pins, so a
    // time_sync in that cycle is seen only as sync_pulse in the cycle of the
    // start strobe. The strobe is then withheld and the start undone: the
    // entry, one behind the head, is reported with code 7, and its slot and
    // its count in flight are given back. The late drop needs no such undo,
    // because it acts on the previous cycle's T, whose time_sync is
    // sync_pulse.
    assign cancel       = ctl_start_q & sync_pulse;
    assign cancel_index = head_index - 2'd1;

    // A next-epoch head that must start 16 or 17 cycles into the new epoch
    // keeps the gate open while it waits, because time_sync is seen too late
    // to open the gate 16 cycles ahead.
    assign pre_open = has_head & ~head_current & (head_start[31:1] == 31'd8);

    // At time_sync every queued entry of the ending epoch is dropped. They
    // always stand in front of the next-epoch entries.
    always @(*) begin
        expire_count = 3'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            expire[slot] = sync_pulse & ({1'b0, slot[1:0] - head_index} < live_count) & (epoch_q[slot] == epoch);
            expire_count = expire_count + {2'd0, expire[slot]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lead_q <= 1'b0;
        end else if (sync_pulse | start) begin
            lead_q <= 1'b0;
        end else if (commit) begin
            lead_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and entry flags
    // ------------------------------------------------------------------------

    // Drops wait while sync_pulse is high, so that an undone start is
    // reported before the drop pointer passes it.
    assign drop_pending = (drop_q != head_q) & ~sync_pulse;
    assign drop_request = drop_pending & report_q[drop_index];
    assign drop_advance = drop_pending & (~report_q[drop_index] | drop_grant);

    always @(posedge clk) begin
        if (reset) begin
            head_q <= 3'd0;
            tail_q <= 3'd0;
            drop_q <= 3'd0;
        end else begin
            if (sync_pulse) begin
                head_q <= head_q + expire_count;
            end else if (start | late) begin
                head_q <= head_q + 3'd1;
            end
            if (push) begin
                tail_q <= tail_q + 3'd1;
            end
            if (drop_advance) begin
                drop_q <= drop_q + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (expire[slot]) begin
                report_q[slot]  <= 1'b1;
                expired_q[slot] <= 1'b1;
            end else if (cancel && cancel_index == slot[1:0]) begin
                report_q[slot]  <= 1'b1;
                expired_q[slot] <= 1'b1;
            end else if (late && head_index == slot[1:0]) begin
                report_q[slot]  <= 1'b1;
                expired_q[slot] <= 1'b0;
            end else if (start && head_index == slot[1:0]) begin
                report_q[slot]  <= 1'b0;
            end
            if (push && tail_index == slot[1:0]) begin
                start_q[slot] <= entry_start;
                tag_q[slot]   <= entry_tag;
                epoch_q[slot] <= entry_epoch;
            end
        end
    end

    assign drop_epoch = epoch_q[drop_index];
    assign drop_tag   = tag_q[drop_index];
    assign drop_start = start_q[drop_index];
    assign drop_code  = expired_q[drop_index] ? 3'd7 : 3'd1;

    // ------------------------------------------------------------------------
    // Previous accepted entry
    // ------------------------------------------------------------------------

    reg         prev_valid_q;
    reg         prev_epoch_q;
    reg  [32:0] prev_limit_q;
    wire        entry_current;
    wire        after_next_epoch;
    wire        too_close;

    always @(posedge clk) begin
        if (reset | sync_pulse) begin
            prev_valid_q <= 1'b0;
        end else if (push) begin
            prev_valid_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            prev_epoch_q <= entry_epoch;
            prev_limit_q <= {1'b0, entry_start} + 33'd256;
        end
    end

    assign entry_current    = entry_epoch == epoch;
    assign after_next_epoch = entry_current & (prev_epoch_q != epoch);
    assign too_close        = (entry_epoch == prev_epoch_q) & ({1'b0, entry_start} < prev_limit_q);
    assign order_error      = prev_valid_q & (after_next_epoch | too_close);

    // ------------------------------------------------------------------------
    // Start strobe, slot and burst information
    // ------------------------------------------------------------------------

    reg         ctl_slot_q;
    reg         next_slot_q;
    reg  [3:0]  burst_tag_q   [0:1];
    reg  [31:0] burst_start_q [0:1];
    reg         burst_epoch_q [0:1];

    always @(posedge clk) begin
        if (reset) begin
            ctl_start_q <= 1'b0;
            ctl_slot_q  <= 1'b0;
            next_slot_q <= 1'b0;
        end else begin
            ctl_start_q <= start;
            if (start) begin
                ctl_slot_q  <= next_slot_q;
                next_slot_q <= ~next_slot_q;
            end else if (cancel) begin
                next_slot_q <= ctl_slot_q;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            burst_tag_q[next_slot_q]   <= head_tag;
            burst_start_q[next_slot_q] <= head_start;
            burst_epoch_q[next_slot_q] <= head_epoch;
        end
    end

    assign ctl_start   = ctl_start_q & ~sync_pulse;
    assign ctl_slot    = ctl_slot_q;
    assign burst_tag   = {burst_tag_q[1], burst_tag_q[0]};
    assign burst_start = {burst_start_q[1], burst_start_q[0]};
    assign burst_epoch = {burst_epoch_q[1], burst_epoch_q[0]};

    // ------------------------------------------------------------------------
    // Bursts in flight and gate request
    // ------------------------------------------------------------------------

    reg  [1:0] inflight_q;
    reg  [2:0] hold_q;
    wire [1:0] inflight;
    wire       burst_end;

    assign burst_end = acc_valid & acc_last & (acc_index == 3'd7);
    assign inflight  = inflight_q - {1'b0, cancel};

    always @(posedge clk) begin
        if (reset) begin
            inflight_q <= 2'd0;
        end else begin
            inflight_q <= inflight + {1'b0, start} - {1'b0, burst_end & (inflight != 2'd0)};
        end
    end

    // The gate stays open a few cycles after the last segment, until the
    // load request of the search has had time to rise.
    always @(posedge clk) begin
        if (reset) begin
            hold_q <= 3'd0;
        end else if (burst_end) begin
            hold_q <= 3'd7;
        end else if (hold_q != 3'd0) begin
            hold_q <= hold_q - 3'd1;
        end
    end

    assign enable_request = commit | lead_q | pre_open | (inflight != 2'd0) | acc_valid | load_request | (hold_q != 3'd0);
    assign busy           = (inflight != 2'd0) | load_request;

endmodule
