// ============================================================================
// reset_x_tb.v : four-state outputs of foe_top after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam CORE_HALF  = 0.444;
    localparam MAC_HALF   = 1.280;
    localparam RESET_NS   = 128.0;
    localparam IDLE       = 64;
    localparam START      = 32'd320;
    localparam TAP_LEAD   = 8;
    localparam TAP_TAIL   = 8;
    localparam LOAD_WAIT  = 200;
    localparam DRAIN      = 64;
    localparam RX_WAIT    = 1000;
    localparam THRESHOLD  = 32'h0000_0005;
    localparam MAX_REPORT = 20;

    reg clk_core = 1'b0;
    reg clk_mac  = 1'b0;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(MAC_HALF)  clk_mac  = ~clk_mac;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          rst_core_n   = 1'b0;
    reg          rst_mac_n    = 1'b0;
    reg  [575:0] tap_data [0:3];
    reg  [3:0]   tap_valid    = 4'd0;
    reg          time_sync    = 1'b0;
    reg  [63:0]  mac_rx_data  = 64'd0;
    reg          mac_rx_last  = 1'b0;
    reg          mac_rx_valid = 1'b0;
    reg          mac_tx_ready = 1'b0;

    wire [47:0]  load_word [0:3];
    wire [3:0]   load_valid;
    wire         mac_rx_ready;
    wire [63:0]  mac_tx_data;
    wire         mac_tx_last;
    wire         mac_tx_valid;
    wire [39:0]  scan_out;

    foe_top u_dut (
        .clk_core      (clk_core),
        .clk_mac       (clk_mac),
        .rst_core_n    (rst_core_n),
        .rst_mac_n     (rst_mac_n),
        .tap_p0_data   (tap_data[0]),
        .tap_p0_valid  (tap_valid[0]),
        .tap_p1_data   (tap_data[1]),
        .tap_p1_valid  (tap_valid[1]),
        .tap_p2_data   (tap_data[2]),
        .tap_p2_valid  (tap_valid[2]),
        .tap_p3_data   (tap_data[3]),
        .tap_p3_valid  (tap_valid[3]),
        .load_p0_word  (load_word[0]),
        .load_p0_valid (load_valid[0]),
        .load_p1_word  (load_word[1]),
        .load_p1_valid (load_valid[1]),
        .load_p2_word  (load_word[2]),
        .load_p2_valid (load_valid[2]),
        .load_p3_word  (load_word[3]),
        .load_p3_valid (load_valid[3]),
        .time_sync     (time_sync),
        .mac_rx_data   (mac_rx_data),
        .mac_rx_last   (mac_rx_last),
        .mac_rx_valid  (mac_rx_valid),
        .mac_rx_ready  (mac_rx_ready),
        .mac_tx_data   (mac_tx_data),
        .mac_tx_last   (mac_tx_last),
        .mac_tx_valid  (mac_tx_valid),
        .mac_tx_ready  (mac_tx_ready),
        .scan_clk      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Four-state checks
    // ------------------------------------------------------------------------

    // Every output is checked. The interface makes load_pN_word 0 after a
    // core reset, mac_tx_data and mac_tx_last 0 while mac_tx_valid is low,
    // and scan_out 0 in functional mode, so no output bit may be unknown.
    reg     checking = 1'b0;
    integer unknown_core = 0;
    integer unknown_mac  = 0;
    integer samples_core = 0;
    integer samples_mac  = 0;
    integer reported     = 0;
    integer port;

    task report_unknown;
        input [8*16-1:0] name;
        input [63:0]     value;
        input integer    width;
        begin
            if (reported < MAX_REPORT && width == 1) begin
                $display("reset_x: %t  %0s = %b", $realtime, name, value[0]);
            end else if (reported < MAX_REPORT) begin
                $display("reset_x: %t  %0s = %h", $realtime, name, value);
            end
            reported = reported + 1;
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            samples_core = samples_core + 1;
            for (port = 0; port < 4; port = port + 1) begin
                if (^load_valid[port] === 1'bx) begin
                    unknown_core = unknown_core + 1;
                    report_unknown(port == 0 ? "load_p0_valid" : port == 1 ? "load_p1_valid" :
                                   port == 2 ? "load_p2_valid" : "load_p3_valid", load_valid[port], 1);
                end
                if (^load_word[port] === 1'bx) begin
                    unknown_core = unknown_core + 1;
                    report_unknown(port == 0 ? "load_p0_word" : port == 1 ? "load_p1_word" :
                                   port == 2 ? "load_p2_word" : "load_p3_word", load_word[port], 48);
                end
            end
            if (^scan_out === 1'bx) begin
                unknown_core = unknown_core + 1;
                report_unknown("scan_out", scan_out, 40);
            end
        end
    end

    always @(negedge clk_mac) begin
        if (checking) begin
            samples_mac = samples_mac + 1;
            if (^mac_rx_ready === 1'bx) begin
                unknown_mac = unknown_mac + 1;
                report_unknown("mac_rx_ready", mac_rx_ready, 1);
            end
            if (^mac_tx_valid === 1'bx) begin
                unknown_mac = unknown_mac + 1;
                report_unknown("mac_tx_valid", mac_tx_valid, 1);
            end
            if (^mac_tx_last === 1'bx) begin
                unknown_mac = unknown_mac + 1;
                report_unknown("mac_tx_last", mac_tx_last, 1);
            end
            if (^mac_tx_data === 1'bx) begin
                unknown_mac = unknown_mac + 1;
                report_unknown("mac_tx_data", mac_tx_data, 64);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Traffic monitors
    // ------------------------------------------------------------------------

    integer     load_pulses  [0:3];
    integer     results      = 0;
    integer     responses    = 0;
    integer     tx_words     = 0;
    reg         record_start = 1'b1;
    reg  [31:0] read_value   = 32'hxxxx_xxxx;

    initial begin
        for (port = 0; port < 4; port = port + 1) begin
            load_pulses[port] = 0;
        end
    end

    always @(negedge clk_core) begin
        if (checking) begin
            if (load_valid[0] === 1'b1) load_pulses[0] = load_pulses[0] + 1;
            if (load_valid[1] === 1'b1) load_pulses[1] = load_pulses[1] + 1;
            if (load_valid[2] === 1'b1) load_pulses[2] = load_pulses[2] + 1;
            if (load_valid[3] === 1'b1) load_pulses[3] = load_pulses[3] + 1;
        end
    end

    // mac_tx_ready is held high, so every cycle with mac_tx_valid is a word.
    always @(negedge clk_mac) begin
        if (checking && mac_tx_valid === 1'b1 && mac_tx_ready) begin
            tx_words = tx_words + 1;
            if (record_start && mac_tx_data[63:56] == 8'h01) begin
                results = results + 1;
            end
            if (record_start && mac_tx_data[63:56] == 8'h03) begin
                responses  = responses + 1;
                read_value = mac_tx_data[31:0];
            end
            record_start = mac_tx_last;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer core_edges = 0;
    integer sync_edge  = -1;
    integer timer;
    integer word;
    integer lane;
    integer seed = 1;

    always @(posedge clk_core) begin
        core_edges <= core_edges + 1;
    end

    // The timer reads 0 in the cycle after the one in which time_sync is
    // high, and a preamble starts in the cycle in which it equals START.
    // Valid is held a few cycles longer on each side, where taps are ignored.
    always @(negedge clk_core) begin
        timer = (sync_edge < 0) ? -1 : core_edges - sync_edge - 1;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (timer >= START - TAP_LEAD && timer < START + 256 + TAP_TAIL) begin
                tap_valid[lane] = 1'b1;
                for (word = 0; word < 18; word = word + 1) begin
                    tap_data[lane][32*word +: 32] = $random(seed);
                end
            end else begin
                tap_valid[lane] = 1'b0;
                tap_data[lane]  = 576'd0;
            end
        end
    end

    // One word of the receive stream, held until mac_rx_ready takes it.
    task rx_word;
        input [63:0] data;
        input        last;
        reg          taken;
        integer      waited;
        begin
            @(negedge clk_mac);
            mac_rx_data  = data;
            mac_rx_last  = last;
            mac_rx_valid = 1'b1;
            taken        = 1'b0;
            waited       = 0;
            while (!taken) begin
                #(MAC_HALF - 0.1);
                taken = (mac_rx_ready === 1'b1);
                @(negedge clk_mac);
                waited = waited + 1;
                if (waited > RX_WAIT) begin
                    $display("reset_x: FAIL  mac_rx_ready stayed low for %0d clk_mac cycles", RX_WAIT);
                    $fatal(1);
                end
            end
            mac_rx_data  = 64'd0;
            mac_rx_last  = 1'b0;
            mac_rx_valid = 1'b0;
        end
    endtask

    initial begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            tap_data[lane] = 576'd0;
        end

        // Both resets at the minimum length, from an unknown state
        $timeformat(-9, 3, " ns", 0);
        #(RESET_NS);
        rst_core_n   = 1'b1;
        rst_mac_n    = 1'b1;
        checking     = 1'b1;
        mac_tx_ready = 1'b1;
        $display("reset_x: resets released at %t after %0.1f ns", $realtime, RESET_NS);

        // Idle
        repeat (IDLE) @(posedge clk_core);

        // Time base
        @(negedge clk_core);
        time_sync = 1'b1;
        @(posedge clk_core);
        sync_edge = core_edges + 1;
        @(negedge clk_core);
        time_sync = 1'b0;

        // Register write and read back
        rx_word({8'h02, 8'h00, 8'h08, 40'd0}, 1'b0);
        rx_word({32'd0, THRESHOLD}, 1'b1);
        rx_word({8'h03, 8'h00, 8'h08, 40'd0}, 1'b1);

        // One burst map entry per port, epoch 1 after the first time_sync
        rx_word({8'h01, 56'd0}, 1'b0);
        rx_word({8'h00, 2'd0, 1'b1, 1'b0, 4'd1, 16'd0, START}, 1'b0);
        rx_word({8'h00, 2'd1, 1'b1, 1'b0, 4'd2, 16'd0, START}, 1'b0);
        rx_word({8'h00, 2'd2, 1'b1, 1'b0, 4'd3, 16'd0, START}, 1'b0);
        rx_word({8'h00, 2'd3, 1'b1, 1'b0, 4'd4, 16'd0, START}, 1'b1);

        // Preambles, load words and records
        wait (timer >= START + 256 + LOAD_WAIT);
        repeat (DRAIN) @(posedge clk_mac);
        checking = 1'b0;

        // --------------------------------------------------------------------
        // Report
        // --------------------------------------------------------------------

        $display("reset_x: checked %0d clk_core and %0d clk_mac cycles after reset", samples_core, samples_mac);
        $display("reset_x: unknown samples  clk_core outputs %0d  clk_mac outputs %0d", unknown_core, unknown_mac);
        $display("reset_x: traffic  load pulses %0d %0d %0d %0d  result records %0d  read responses %0d (0x%h)  tx words %0d",
                 load_pulses[0], load_pulses[1], load_pulses[2], load_pulses[3],
                 results, responses, read_value, tx_words);

        if (unknown_core != 0 || unknown_mac != 0) begin
            $display("reset_x: FAIL  unknown outputs after reset");
            $fatal(1);
        end
        if (load_pulses[0] != 1 || load_pulses[1] != 1 || load_pulses[2] != 1 || load_pulses[3] != 1 ||
            results != 4 || responses != 1 || read_value !== THRESHOLD) begin
            $display("reset_x: FAIL  the traffic after reset did not complete");
            $fatal(1);
        end
        $display("reset_x: PASS");
        $finish;
    end

endmodule
