// ============================================================================
// foe_top.v : burst-mode frequency offset acquisition engine
// ============================================================================

`include "foe_params.vh"

module foe_top (
    input          clk_core,
    input          clk_mac,
    input          rst_core_n,
    input          rst_mac_n,

    input  [575:0] tap_p0_data,
    input          tap_p0_valid,
    input  [575:0] tap_p1_data,
    input          tap_p1_valid,
    input  [575:0] tap_p2_data,
    input          tap_p2_valid,
    input  [575:0] tap_p3_data,
    input          tap_p3_valid,

    output [47:0]  load_p0_word,
    output         load_p0_valid,
    output [47:0]  load_p1_word,
    output         load_p1_valid,
    output [47:0]  load_p2_word,
    output         load_p2_valid,
    output [47:0]  load_p3_word,
    output         load_p3_valid,

    input          time_sync,

    input  [63:0]  mac_rx_data,
    input          mac_rx_last,
    input          mac_rx_valid,
    output         mac_rx_ready,

    output [63:0]  mac_tx_data,
    output         mac_tx_last,
    output         mac_tx_valid,
    input          mac_tx_ready,

    input          scan_clk,
    input          test_mode,
    input          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [39:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [39:0]  scan_out
);

    localparam ACC_BITS = 48 * `ROTATOR_PAIRS;

    // The flow stitches the top chains, so their outputs are tied low here.
    // Chains 0 to 31 run through the partitions.
    assign scan_out[39:32] = 8'd0;

    // ========================================================================
    // Clock roots and regional gates
    // ========================================================================

    wire       root_clk_core;
    wire       root_clk_mac;
    wire       gclk_p0;
    wire       gclk_p1;
    wire       gclk_p2;
    wire       gclk_p3;
    wire       gclk_acc;
    wire [3:0] port_enable_next;
    wire       acc_enable_next;

    foe_clock_mux u_clk_mux_core (
        .clk_func  (clk_core),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (root_clk_core)
    );

    foe_clock_mux u_clk_mux_mac (
        .clk_func  (clk_mac),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (root_clk_mac)
    );

    foe_clock_gate u_gate_p0 (
        .clk         (root_clk_core),
        .enable_next (port_enable_next[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .gclk        (gclk_p0)
    );

    foe_clock_gate u_gate_p1 (
        .clk         (root_clk_core),
        .enable_next (port_enable_next[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .gclk        (gclk_p1)
    );

    foe_clock_gate u_gate_p2 (
        .clk         (root_clk_core),
        .enable_next (port_enable_next[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .gclk        (gclk_p2)
    );

    foe_clock_gate u_gate_p3 (
        .clk         (root_clk_core),
        .enable_next (port_enable_next[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .gclk        (gclk_p3)
    );

    foe_clock_gate u_gate_acc (
        .clk         (root_clk_core),
        .enable_next (acc_enable_next),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .gclk        (gclk_acc)
    );

    // ========================================================================
    // Resets and crossing flush
    // ========================================================================

    wire       reset_core;
    wire       gate_force;
    wire       served;
    wire       reset_mac;
    wire       mac_reset_early_unused;
    wire       core_stop;
    wire       core_clear;
    wire       mac_stop;
    wire       mac_stop_late;
    wire       mac_clear;

    foe_core_reset u_core_reset (
        .clk        (root_clk_core),
        .rst_core_n (rst_core_n),
        .reset      (reset_core),
        .gate_force (gate_force),
        .served     (served)
    );

    foe_reset_sync u_mac_reset (
        .clk         (root_clk_mac),
        .rst_n       (rst_mac_n),
        .reset_early (mac_reset_early_unused),
        .reset       (reset_mac)
    );

    foe_flush u_flush (
        .clk_core      (root_clk_core),
        .clk_mac       (root_clk_mac),
        .reset_core    (reset_core),
        .reset_mac     (reset_mac),
        .core_stop     (core_stop),
        .core_clear    (core_clear),
        .mac_stop      (mac_stop),
        .mac_stop_late (mac_stop_late),
        .mac_clear     (mac_clear)
    );

    // ========================================================================
    // Receive path
    // ========================================================================

    wire [1:0]  rx_write_count;
    wire [64:0] rx_write_word;
    wire [3:0]  rx_free;
    wire [3:0]  rx_count;
    wire [64:0] rx_head;
    wire        rx_pop;

    foe_mac_rx #(
        .ADDR_BITS (3)
    ) u_mac_rx (
        .clk              (root_clk_mac),
        .reset            (reset_mac),
        .stop             (mac_stop),
        .stop_late        (mac_stop_late),
        .core_stopped     (mac_clear),
        .mac_rx_data      (mac_rx_data),
        .mac_rx_last      (mac_rx_last),
        .mac_rx_valid     (mac_rx_valid),
        .mac_rx_ready     (mac_rx_ready),
        .fifo_free        (rx_free),
        .fifo_write_count (rx_write_count),
        .fifo_write_word  (rx_write_word)
    );

    foe_cross_fifo #(
        .WIDTH     (65),
        .ADDR_BITS (3)
    ) u_rx_fifo (
        .write_clk    (root_clk_mac),
        .write_clear  (mac_clear),
        .write_count  (rx_write_count),
        .write_first  (rx_write_word),
        .write_second (rx_write_word),
        .write_free   (rx_free),
        .read_clk     (root_clk_core),
        .read_clear   (core_clear),
        .read_pop     (rx_pop),
        .read_held    (1'b0),
        .read_count   (rx_count),
        .read_head    (rx_head)
    );

    wire        entry_valid;
    wire [1:0]  entry_port;
    wire        entry_epoch;
    wire [3:0]  entry_tag;
    wire [31:0] entry_start;
    wire        entry_malformed;
    wire        entry_ready;
    wire        write_valid;
    wire [7:0]  write_address;
    wire [30:0] write_data;
    wire        record_valid;
    wire        record_read;
    wire [7:0]  record_address;
    wire        record_grant;

    foe_rx_parser u_parser (
        .clk             (root_clk_core),
        .reset           (core_stop),
        .enable          (served),
        .fifo_count      (rx_count),
        .fifo_head       (rx_head),
        .fifo_pop        (rx_pop),
        .entry_valid     (entry_valid),
        .entry_port      (entry_port),
        .entry_epoch     (entry_epoch),
        .entry_tag       (entry_tag),
        .entry_start     (entry_start),
        .entry_malformed (entry_malformed),
        .entry_ready     (entry_ready),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .record_valid    (record_valid),
        .record_read     (record_read),
        .record_address  (record_address),
        .record_grant    (record_grant)
    );

    // ========================================================================
    // Registers, timer and sequencer
    // ========================================================================

    wire [31:0]  read_data;
    wire         record_drop;
    wire         read_drop;
    wire         entry_drop;
    wire         abort_event;
    wire [31:0]  time_now;
    wire [32:0]  time_plus_start;
    wire [32:0]  time_plus_late;
    wire [32:0]  time_plus_commit;
    wire [32:0]  time_plus_arrival;
    wire         sync_pulse;
    wire         epoch;
    wire         running;
    wire [3:0]   busy;
    wire [3:0]   queue_not_empty;
    wire [123:0] seed;
    wire [67:0]  threshold;

    foe_registers u_registers (
        .clk             (root_clk_core),
        .reset           (reset_core),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_address    (record_address),
        .read_data       (read_data),
        .record_drop     (record_drop),
        .read_drop       (read_drop),
        .entry_drop      (entry_drop),
        .abort_event     (abort_event),
        .time_now        (time_now),
        .epoch           (epoch),
        .running         (running),
        .busy            (busy),
        .queue_not_empty (queue_not_empty),
        .seed            (seed),
        .threshold       (threshold)
    );

    foe_burst_timer u_timer (
        .clk               (root_clk_core),
        .reset             (reset_core),
        .time_sync         (time_sync),
        .sync_pulse        (sync_pulse),
        .time_now          (time_now),
        .time_plus_start   (time_plus_start),
        .time_plus_late    (time_plus_late),
        .time_plus_commit  (time_plus_commit),
        .time_plus_arrival (time_plus_arrival),
        .epoch             (epoch),
        .running           (running)
    );

    wire         error_valid;
    wire [1:0]   error_port;
    wire         error_epoch;
    wire [3:0]   error_tag;
    wire [31:0]  error_start;
    wire [2:0]   error_code;
    wire         error_grant;
    wire [3:0]   ctl_start;
    wire [3:0]   ctl_slot;
    wire [31:0]  burst_tag;
    wire [255:0] burst_start;
    wire [7:0]   burst_epoch;
    wire [3:0]   load_request;
    wire [4*ACC_BITS-1:0] acc_data;
    wire [3:0]   acc_valid;
    wire [11:0]  acc_index;
    wire [3:0]   acc_first;
    wire [3:0]   acc_last;
    wire [3:0]   acc_slot;
    wire [3:0]   acc_abort;

    foe_sequencer u_sequencer (
        .clk               (root_clk_core),
        .reset             (reset_core),
        .gate_force        (gate_force),
        .sync_pulse        (sync_pulse),
        .epoch             (epoch),
        .running           (running),
        .time_plus_start   (time_plus_start),
        .time_plus_late    (time_plus_late),
        .time_plus_commit  (time_plus_commit),
        .time_plus_arrival (time_plus_arrival),
        .entry_valid       (entry_valid),
        .entry_port        (entry_port),
        .entry_epoch       (entry_epoch),
        .entry_tag         (entry_tag),
        .entry_start       (entry_start),
        .entry_malformed   (entry_malformed),
        .entry_ready       (entry_ready),
        .error_valid       (error_valid),
        .error_port        (error_port),
        .error_epoch       (error_epoch),
        .error_tag         (error_tag),
        .error_start       (error_start),
        .error_code        (error_code),
        .error_grant       (error_grant),
        .acc_valid         (acc_valid),
        .acc_last          (acc_last),
        .acc_index         (acc_index),
        .load_request      (load_request),
        .ctl_start         (ctl_start),
        .ctl_slot          (ctl_slot),
        .burst_tag         (burst_tag),
        .burst_start       (burst_start),
        .burst_epoch       (burst_epoch),
        .port_enable_next  (port_enable_next),
        .acc_enable_next   (acc_enable_next),
        .busy              (busy),
        .queue_not_empty   (queue_not_empty)
    );

    // ========================================================================
    // Transmit path
    // ========================================================================

    wire        event_valid;
    wire        event_abort;
    wire [1:0]  event_port;
    wire [47:0] event_word;
    wire [5:0]  event_peak;
    wire [16:0] event_magnitude;
    wire [3:0]  event_tag;
    wire        event_epoch;
    wire [31:0] event_start;
    wire [1:0]  tx_write_count;
    wire [64:0] tx_write_first;
    wire [64:0] tx_write_second;
    wire [4:0]  tx_free;
    wire [4:0]  tx_count;
    wire [64:0] tx_head;
    wire        tx_pop;
    wire        tx_held;

    foe_record_builder u_records (
        .clk               (root_clk_core),
        .reset             (core_stop),
        .event_valid       (event_valid),
        .event_abort       (event_abort),
        .event_port        (event_port),
        .event_word        (event_word),
        .event_peak        (event_peak),
        .event_magnitude   (event_magnitude),
        .event_tag         (event_tag),
        .event_epoch       (event_epoch),
        .event_start       (event_start),
        .error_valid       (error_valid),
        .error_port        (error_port),
        .error_epoch       (error_epoch),
        .error_tag         (error_tag),
        .error_start       (error_start),
        .error_code        (error_code),
        .error_grant       (error_grant),
        .record_valid      (record_valid),
        .record_read       (record_read),
        .record_address    (record_address),
        .read_data         (read_data),
        .record_grant      (record_grant),
        .fifo_free         (tx_free),
        .fifo_write_count  (tx_write_count),
        .fifo_write_first  (tx_write_first),
        .fifo_write_second (tx_write_second),
        .record_drop       (record_drop),
        .read_drop         (read_drop),
        .entry_drop        (entry_drop),
        .abort_event       (abort_event)
    );

    foe_cross_fifo #(
        .WIDTH     (65),
        .ADDR_BITS (4)
    ) u_tx_fifo (
        .write_clk    (root_clk_core),
        .write_clear  (core_clear),
        .write_count  (tx_write_count),
        .write_first  (tx_write_first),
        .write_second (tx_write_second),
        .write_free   (tx_free),
        .read_clk     (root_clk_mac),
        .read_clear   (mac_clear),
        .read_pop     (tx_pop),
        .read_held    (tx_held),
        .read_count   (tx_count),
        .read_head    (tx_head)
    );

    foe_mac_tx #(
        .ADDR_BITS (4)
    ) u_mac_tx (
        .clk          (root_clk_mac),
        .reset        (reset_mac),
        .stop         (mac_stop),
        .core_stopped (mac_clear),
        .mac_tx_data  (mac_tx_data),
        .mac_tx_last  (mac_tx_last),
        .mac_tx_valid (mac_tx_valid),
        .mac_tx_ready (mac_tx_ready),
        .fifo_count   (tx_count),
        .fifo_head    (tx_head),
        .fifo_pop     (tx_pop),
        .fifo_held    (tx_held)
    );

    // ========================================================================
    // Port partitions
    // ========================================================================

    wire [191:0] ld_word;
    wire [3:0]   ld_valid;

    foe_port u_port0 (
        .clk         (gclk_p0),
        .rst         (reset_core),
        .tap_data    (tap_p0_data),
        .tap_valid   (tap_p0_valid),
        .load_word   (load_p0_word),
        .load_valid  (load_p0_valid),
        .ctl_start   (ctl_start[0]),
        .ctl_slot    (ctl_slot[0]),
        .ctl_seed    (seed[0*31 +: 31]),
        .acc_data    (acc_data[0*ACC_BITS +: ACC_BITS]),
        .acc_valid   (acc_valid[0]),
        .acc_index   (acc_index[0*3 +: 3]),
        .acc_first   (acc_first[0]),
        .acc_last    (acc_last[0]),
        .acc_slot    (acc_slot[0]),
        .acc_abort   (acc_abort[0]),
        .ld_in_word  (ld_word[0*48 +: 48]),
        .ld_in_valid (ld_valid[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[0*8 +: 8]),
        .scan_out    (scan_out[0*8 +: 8])
    );

    foe_port u_port1 (
        .clk         (gclk_p1),
        .rst         (reset_core),
        .tap_data    (tap_p1_data),
        .tap_valid   (tap_p1_valid),
        .load_word   (load_p1_word),
        .load_valid  (load_p1_valid),
        .ctl_start   (ctl_start[1]),
        .ctl_slot    (ctl_slot[1]),
        .ctl_seed    (seed[1*31 +: 31]),
        .acc_data    (acc_data[1*ACC_BITS +: ACC_BITS]),
        .acc_valid   (acc_valid[1]),
        .acc_index   (acc_index[1*3 +: 3]),
        .acc_first   (acc_first[1]),
        .acc_last    (acc_last[1]),
        .acc_slot    (acc_slot[1]),
        .acc_abort   (acc_abort[1]),
        .ld_in_word  (ld_word[1*48 +: 48]),
        .ld_in_valid (ld_valid[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1*8 +: 8]),
        .scan_out    (scan_out[1*8 +: 8])
    );

    foe_port u_port2 (
        .clk         (gclk_p2),
        .rst         (reset_core),
        .tap_data    (tap_p2_data),
        .tap_valid   (tap_p2_valid),
        .load_word   (load_p2_word),
        .load_valid  (load_p2_valid),
        .ctl_start   (ctl_start[2]),
        .ctl_slot    (ctl_slot[2]),
        .ctl_seed    (seed[2*31 +: 31]),
        .acc_data    (acc_data[2*ACC_BITS +: ACC_BITS]),
        .acc_valid   (acc_valid[2]),
        .acc_index   (acc_index[2*3 +: 3]),
        .acc_first   (acc_first[2]),
        .acc_last    (acc_last[2]),
        .acc_slot    (acc_slot[2]),
        .acc_abort   (acc_abort[2]),
        .ld_in_word  (ld_word[2*48 +: 48]),
        .ld_in_valid (ld_valid[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[2*8 +: 8]),
        .scan_out    (scan_out[2*8 +: 8])
    );

    foe_port u_port3 (
        .clk         (gclk_p3),
        .rst         (reset_core),
        .tap_data    (tap_p3_data),
        .tap_valid   (tap_p3_valid),
        .load_word   (load_p3_word),
        .load_valid  (load_p3_valid),
        .ctl_start   (ctl_start[3]),
        .ctl_slot    (ctl_slot[3]),
        .ctl_seed    (seed[3*31 +: 31]),
        .acc_data    (acc_data[3*ACC_BITS +: ACC_BITS]),
        .acc_valid   (acc_valid[3]),
        .acc_index   (acc_index[3*3 +: 3]),
        .acc_first   (acc_first[3]),
        .acc_last    (acc_last[3]),
        .acc_slot    (acc_slot[3]),
        .acc_abort   (acc_abort[3]),
        .ld_in_word  (ld_word[3*48 +: 48]),
        .ld_in_valid (ld_valid[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3*8 +: 8]),
        .scan_out    (scan_out[3*8 +: 8])
    );

    // ========================================================================
    // Accumulation and search
    // ========================================================================

    foe_acquire u_acquire (
        .clk             (gclk_acc),
        .rst             (reset_core),
        .acc_data        (acc_data),
        .acc_valid       (acc_valid),
        .acc_index       (acc_index),
        .acc_first       (acc_first),
        .acc_last        (acc_last),
        .acc_slot        (acc_slot),
        .acc_abort       (acc_abort),
        .threshold       (threshold),
        .burst_tag       (burst_tag),
        .burst_start     (burst_start),
        .burst_epoch     (burst_epoch),
        .ld_word         (ld_word),
        .ld_valid        (ld_valid),
        .load_valid      ({load_p3_valid, load_p2_valid, load_p1_valid, load_p0_valid}),
        .load_request    (load_request),
        .event_valid     (event_valid),
        .event_abort     (event_abort),
        .event_port      (event_port),
        .event_word      (event_word),
        .event_peak      (event_peak),
        .event_magnitude (event_magnitude),
        .event_tag       (event_tag),
        .event_epoch     (event_epoch),
        .event_start     (event_start)
    );

    // ========================================================================
    // Clock checks
    // ========================================================================

    // The load word crosses the partition after its burst, so the port's
    // clock and the accumulate clock must pulse in every cycle of its load
    // request. Sampled at the falling edge of the root, a gated clock is high
    // exactly when it pulsed in that cycle.
`ifndef SYNTHESIS
    // The checks start with the first core reset, because the state before
    // it is undefined.
    reg reset_seen = 1'b0;

    always @(posedge root_clk_core) begin
        if (reset_core) begin
            reset_seen <= 1'b1;
        end
    end

    port0_clock_runs: assert property (@(negedge root_clk_core) ~reset_seen | reset_core | ~load_request[0] | gclk_p0)
        else $error("gclk_p0 stopped while the load request of port 0 was high");
    port1_clock_runs: assert property (@(negedge root_clk_core) ~reset_seen | reset_core | ~load_request[1] | gclk_p1)
        else $error("gclk_p1 stopped while the load request of port 1 was high");
    port2_clock_runs: assert property (@(negedge root_clk_core) ~reset_seen | reset_core | ~load_request[2] | gclk_p2)
        else $error("gclk_p2 stopped while the load request of port 2 was high");
    port3_clock_runs: assert property (@(negedge root_clk_core) ~reset_seen | reset_core | ~load_request[3] | gclk_p3)
        else $error("gclk_p3 stopped while the load request of port 3 was high");
    acc_clock_runs: assert property (@(negedge root_clk_core) ~reset_seen | reset_core | ~(|load_request) | gclk_acc)
        else $error("gclk_acc stopped while a load request was high");
`endif

endmodule
