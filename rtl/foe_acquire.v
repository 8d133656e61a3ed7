// ============================================================================
// foe_acquire.v : accumulation, search and load word issue
// ============================================================================

`include "foe_params.vh"

module foe_acquire (
    input                                 clk,
    input                                 rst,

    input      [4*48*`ROTATOR_PAIRS-1:0]  acc_data,
    input      [3:0]                      acc_valid,
    input      [11:0]                     acc_index,
    input      [3:0]                      acc_first,
    input      [3:0]                      acc_last,
    input      [3:0]                      acc_slot,
    input      [3:0]                      acc_abort,

    input      [67:0]                     threshold,
    input      [31:0]                     burst_tag,
    input      [255:0]                    burst_start,
    input      [7:0]                      burst_epoch,

    output     [191:0]                    ld_word,
    output     [3:0]                      ld_valid,
    input      [3:0]                      load_valid,
    output     [3:0]                      load_request,

    output                                event_valid,
    output                                event_abort,
    output     [1:0]                      event_port,
    output     [47:0]                     event_word,
    output     [5:0]                      event_peak,
    output     [16:0]                     event_magnitude,
    output     [3:0]                      event_tag,
    output                                event_epoch,
    output     [31:0]                     event_start
);

    localparam PAIRS     = `ROTATOR_PAIRS;
    localparam DATA_BITS = 48 * PAIRS;
    localparam WORD_BITS = 64 * PAIRS;

    // ------------------------------------------------------------------------
    // Accumulation, one block of R banks per port
    // ------------------------------------------------------------------------

    wire [3:0]             in_valid;
    wire [11:0]            in_index;
    wire [3:0]             in_last;
    wire [3:0]             in_slot;
    wire [3:0]             in_abort;
    wire [4*WORD_BITS-1:0] sum_words;
    wire [4*WORD_BITS-1:0] read_words;

    wire [3:0]  readback_valid;
    wire [3:0]  readback_slot;
    wire [11:0] readback_index;

    foe_accumulate u_accumulate_p0 (
        .clk            (clk),
        .rst            (rst),
        .acc_data       (acc_data[0*DATA_BITS +: DATA_BITS]),
        .acc_valid      (acc_valid[0]),
        .acc_index      (acc_index[2:0]),
        .acc_first      (acc_first[0]),
        .acc_last       (acc_last[0]),
        .acc_slot       (acc_slot[0]),
        .acc_abort      (acc_abort[0]),
        .readback_valid (readback_valid[0]),
        .readback_slot  (readback_slot[0]),
        .readback_index (readback_index[2:0]),
        .in_valid       (in_valid[0]),
        .in_index       (in_index[2:0]),
        .in_last        (in_last[0]),
        .in_slot        (in_slot[0]),
        .in_abort       (in_abort[0]),
        .sum_words      (sum_words[0*WORD_BITS +: WORD_BITS]),
        .read_words     (read_words[0*WORD_BITS +: WORD_BITS])
    );

    foe_accumulate u_accumulate_p1 (
        .clk            (clk),
        .rst            (rst),
        .acc_data       (acc_data[1*DATA_BITS +: DATA_BITS]),
        .acc_valid      (acc_valid[1]),
        .acc_index      (acc_index[5:3]),
        .acc_first      (acc_first[1]),
        .acc_last       (acc_last[1]),
        .acc_slot       (acc_slot[1]),
        .acc_abort      (acc_abort[1]),
        .readback_valid (readback_valid[1]),
        .readback_slot  (readback_slot[1]),
        .readback_index (readback_index[5:3]),
        .in_valid       (in_valid[1]),
        .in_index       (in_index[5:3]),
        .in_last        (in_last[1]),
        .in_slot        (in_slot[1]),
        .in_abort       (in_abort[1]),
        .sum_words      (sum_words[1*WORD_BITS +: WORD_BITS]),
        .read_words     (read_words[1*WORD_BITS +: WORD_BITS])
    );

    foe_accumulate u_accumulate_p2 (
        .clk            (clk),
        .rst            (rst),
        .acc_data       (acc_data[2*DATA_BITS +: DATA_BITS]),
        .acc_valid      (acc_valid[2]),
        .acc_index      (acc_index[8:6]),
        .acc_first      (acc_first[2]),
        .acc_last       (acc_last[2]),
        .acc_slot       (acc_slot[2]),
        .acc_abort      (acc_abort[2]),
        .readback_valid (readback_valid[2]),
        .readback_slot  (readback_slot[2]),
        .readback_index (readback_index[8:6]),
        .in_valid       (in_valid[2]),
        .in_index       (in_index[8:6]),
        .in_last        (in_last[2]),
        .in_slot        (in_slot[2]),
        .in_abort       (in_abort[2]),
        .sum_words      (sum_words[2*WORD_BITS +: WORD_BITS]),
        .read_words     (read_words[2*WORD_BITS +: WORD_BITS])
    );

    foe_accumulate u_accumulate_p3 (
        .clk            (clk),
        .rst            (rst),
        .acc_data       (acc_data[3*DATA_BITS +: DATA_BITS]),
        .acc_valid      (acc_valid[3]),
        .acc_index      (acc_index[11:9]),
        .acc_first      (acc_first[3]),
        .acc_last       (acc_last[3]),
        .acc_slot       (acc_slot[3]),
        .acc_abort      (acc_abort[3]),
        .readback_valid (readback_valid[3]),
        .readback_slot  (readback_slot[3]),
        .readback_index (readback_index[11:9]),
        .in_valid       (in_valid[3]),
        .in_index       (in_index[11:9]),
        .in_last        (in_last[3]),
        .in_slot        (in_slot[3]),
        .in_abort       (in_abort[3]),
        .sum_words      (sum_words[3*WORD_BITS +: WORD_BITS]),
        .read_words     (read_words[3*WORD_BITS +: WORD_BITS])
    );

    // ------------------------------------------------------------------------
    // Lane assignment
    // ------------------------------------------------------------------------

    wire [1:0] lane_free_adders;
    wire [1:0] lane_free_readback;
    wire [1:0] lane_start;
    wire [3:0] lane_port;
    wire [1:0] lane_readback;
    wire [1:0] lane_slot;
    wire [3:0] abort_start;

    foe_lane_arbiter u_lane_arbiter (
        .clk                (clk),
        .rst                (rst),
        .port_valid         (in_valid),
        .port_index         (in_index),
        .port_last          (in_last),
        .port_slot          (in_slot),
        .port_abort         (in_abort),
        .lane_free_adders   (lane_free_adders),
        .lane_free_readback (lane_free_readback),
        .lane_start         (lane_start),
        .lane_port          (lane_port),
        .lane_readback      (lane_readback),
        .lane_slot          (lane_slot),
        .abort_start        (abort_start)
    );

    // ------------------------------------------------------------------------
    // Scan lanes
    // ------------------------------------------------------------------------

    wire [1:0] lane_readback_valid;
    wire [3:0] lane_readback_port;
    wire [1:0] lane_readback_slot;
    wire [5:0] lane_readback_index;

    wire [1:0]   capture_full;
    wire [3:0]   capture_port;
    wire [1:0]   capture_slot;
    wire [11:0]  capture_position;
    wire [33:0]  capture_magnitude;
    wire [127:0] capture_lower;
    wire [135:0] capture_peak;
    wire [127:0] capture_upper;
    wire [1:0]   capture_taken;

    foe_scan_lane u_lane0 (
        .clk               (clk),
        .rst               (rst),
        .start             (lane_start[0]),
        .start_port        (lane_port[1:0]),
        .start_readback    (lane_readback[0]),
        .start_slot        (lane_slot[0]),
        .free_adders       (lane_free_adders[0]),
        .free_readback     (lane_free_readback[0]),
        .readback_valid    (lane_readback_valid[0]),
        .readback_port     (lane_readback_port[1:0]),
        .readback_slot     (lane_readback_slot[0]),
        .readback_index    (lane_readback_index[2:0]),
        .sum_words         (sum_words),
        .read_words        (read_words),
        .capture_full      (capture_full[0]),
        .capture_port      (capture_port[1:0]),
        .capture_slot      (capture_slot[0]),
        .capture_position  (capture_position[5:0]),
        .capture_magnitude (capture_magnitude[16:0]),
        .capture_lower     (capture_lower[63:0]),
        .capture_peak      (capture_peak[67:0]),
        .capture_upper     (capture_upper[63:0]),
        .capture_taken     (capture_taken[0])
    );

    foe_scan_lane u_lane1 (
        .clk               (clk),
        .rst               (rst),
        .start             (lane_start[1]),
        .start_port        (lane_port[3:2]),
        .start_readback    (lane_readback[1]),
        .start_slot        (lane_slot[1]),
        .free_adders       (lane_free_adders[1]),
        .free_readback     (lane_free_readback[1]),
        .readback_valid    (lane_readback_valid[1]),
        .readback_port     (lane_readback_port[3:2]),
        .readback_slot     (lane_readback_slot[1]),
        .readback_index    (lane_readback_index[5:3]),
        .sum_words         (sum_words),
        .read_words        (read_words),
        .capture_full      (capture_full[1]),
        .capture_port      (capture_port[3:2]),
        .capture_slot      (capture_slot[1]),
        .capture_position  (capture_position[11:6]),
        .capture_magnitude (capture_magnitude[33:17]),
        .capture_lower     (capture_lower[127:64]),
        .capture_peak      (capture_peak[135:68]),
        .capture_upper     (capture_upper[127:64]),
        .capture_taken     (capture_taken[1])
    );

    // ------------------------------------------------------------------------
    // Read-back requests to the banks
    // ------------------------------------------------------------------------

    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_readback
            wire from_lane0 = lane_readback_valid[0] & (lane_readback_port[1:0] == port);
            wire from_lane1 = lane_readback_valid[1] & (lane_readback_port[3:2] == port);

            assign readback_valid[port]        = from_lane0 | from_lane1;
            assign readback_slot[port]         = from_lane0 ? lane_readback_slot[0] : lane_readback_slot[1];
            assign readback_index[3*port +: 3] = from_lane0 ? lane_readback_index[2:0] : lane_readback_index[5:3];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Capture order
    // ------------------------------------------------------------------------

    wire       select_valid;
    wire [1:0] select_port;
    wire       select_abort;
    wire       select_lane;
    wire       select_slot;
    wire       refine_ready;

    foe_capture_arbiter u_capture_arbiter (
        .clk           (clk),
        .rst           (rst),
        .capture_full  (capture_full),
        .capture_port  (capture_port),
        .capture_slot  (capture_slot),
        .capture_taken (capture_taken),
        .abort_start   (abort_start),
        .abort_slot    (in_slot),
        .refine_ready  (refine_ready),
        .select_valid  (select_valid),
        .select_port   (select_port),
        .select_abort  (select_abort),
        .select_lane   (select_lane),
        .select_slot   (select_slot)
    );

    // ------------------------------------------------------------------------
    // Refine
    // ------------------------------------------------------------------------

    wire        result_valid;
    wire [1:0]  result_port;
    wire        result_abort;
    wire        result_slot;
    wire [5:0]  result_peak;
    wire [16:0] result_magnitude;
    wire [17:0] result_frequency;
    wire [11:0] result_phase_x;
    wire [11:0] result_phase_y;
    wire        result_clamped;

    foe_refine u_refine (
        .clk               (clk),
        .rst               (rst),
        .select_valid      (select_valid),
        .select_port       (select_port),
        .select_abort      (select_abort),
        .select_lane       (select_lane),
        .select_slot       (select_slot),
        .ready             (refine_ready),
        .capture_position  (capture_position),
        .capture_magnitude (capture_magnitude),
        .capture_lower     (capture_lower),
        .capture_peak      (capture_peak),
        .capture_upper     (capture_upper),
        .result_valid      (result_valid),
        .result_port       (result_port),
        .result_abort      (result_abort),
        .result_slot       (result_slot),
        .result_peak       (result_peak),
        .result_magnitude  (result_magnitude),
        .result_frequency  (result_frequency),
        .result_phase_x    (result_phase_x),
        .result_phase_y    (result_phase_y),
        .result_clamped    (result_clamped)
    );

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    foe_issue u_issue (
        .clk              (clk),
        .rst              (rst),
        .result_valid     (result_valid),
        .result_port      (result_port),
        .result_abort     (result_abort),
        .result_slot      (result_slot),
        .result_peak      (result_peak),
        .result_magnitude (result_magnitude),
        .result_frequency (result_frequency),
        .result_phase_x   (result_phase_x),
        .result_phase_y   (result_phase_y),
        .result_clamped   (result_clamped),
        .threshold        (threshold),
        .burst_tag        (burst_tag),
        .burst_start      (burst_start),
        .burst_epoch      (burst_epoch),
        .acc_valid        (acc_valid),
        .acc_last         (acc_last),
        .load_valid       (load_valid),
        .ld_word          (ld_word),
        .ld_valid         (ld_valid),
        .load_request     (load_request),
        .event_valid      (event_valid),
        .event_abort      (event_abort),
        .event_port       (event_port),
        .event_word       (event_word),
        .event_peak       (event_peak),
        .event_magnitude  (event_magnitude),
        .event_tag        (event_tag),
        .event_epoch      (event_epoch),
        .event_start      (event_start)
    );

endmodule
