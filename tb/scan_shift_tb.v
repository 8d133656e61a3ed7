// ============================================================================
// scan_shift_tb.v : scan shift of every chain through a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

`ifdef FOE_TOP
    localparam CHAINS = 40;
    localparam DESIGN = "foe_top";
`else
    localparam CHAINS = 8;
    localparam DESIGN = "foe_port";
`endif
    localparam PERIOD     = 10.0;
    localparam CHECKED    = 256;
    localparam MAX_CYCLES = 65536;

    reg               scan_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // Functional clocks stay low, so a clock multiplexer that does not select
    // scan_clk stops its chains instead of shifting them by chance.
`ifdef FOE_TOP
    foe_top u_dut (
        .clk_core     (1'b0),
        .clk_mac      (1'b0),
        .rst_core_n   (1'b1),
        .rst_mac_n    (1'b1),
        .tap_p0_data  (576'd0),
        .tap_p0_valid (1'b0),
        .tap_p1_data  (576'd0),
        .tap_p1_valid (1'b0),
        .tap_p2_data  (576'd0),
        .tap_p2_valid (1'b0),
        .tap_p3_data  (576'd0),
        .tap_p3_valid (1'b0),
        .load_p0_word  (),
        .load_p0_valid (),
        .load_p1_word  (),
        .load_p1_valid (),
        .load_p2_word  (),
        .load_p2_valid (),
        .load_p3_word  (),
        .load_p3_valid (),
        .time_sync    (1'b0),
        .mac_rx_data  (64'd0),
        .mac_rx_last  (1'b0),
        .mac_rx_valid (1'b0),
        .mac_rx_ready (),
        .mac_tx_data  (),
        .mac_tx_last  (),
        .mac_tx_valid (),
        .mac_tx_ready (1'b0),
        .scan_clk     (scan_clk),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    foe_port u_dut (
        .clk         (scan_clk),
        .rst         (1'b0),
        .tap_data    (576'd0),
        .tap_valid   (1'b0),
        .load_word   (),
        .load_valid  (),
        .ctl_start   (1'b0),
        .ctl_slot    (1'b0),
        .ctl_seed    (31'd0),
        .acc_data    (),
        .acc_valid   (),
        .acc_index   (),
        .acc_first   (),
        .acc_last    (),
        .acc_slot    (),
        .acc_abort   (),
        .ld_in_word  (48'd0),
        .ld_in_valid (1'b0),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Chain state
    // ------------------------------------------------------------------------

    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [31:0]       lfsr [0:CHAINS-1];

    reg     found      [0:CHAINS-1];
    reg     polarity   [0:CHAINS-1];
    integer latency    [0:CHAINS-1];
    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_bad  [0:CHAINS-1];

    integer limit;
    integer scan_flops;
    integer cycle;
    integer chain;
    integer done;
    integer found_count;
    integer passed;
    integer failed;
    integer chained_flops;
    reg     expected;
    reg     chain_ok;

    // A chain's latency is the cycle in which its output first leaves X, and
    // its polarity is read from that bit. Every later bit must then follow
    // the chain's own pattern at that latency and polarity.
    task observe;
        input integer now;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (!found[chain]) begin
                    if (scan_out[chain] !== 1'bx && scan_out[chain] !== 1'bz) begin
                        found[chain]    = 1'b1;
                        latency[chain]  = now + 1;
                        polarity[chain] = scan_out[chain] ^ sent[0][chain];
                    end
                end else if (compared[chain] < CHECKED) begin
                    expected = sent[now + 1 - latency[chain]][chain] ^ polarity[chain];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_bad[chain] = now;
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                    compared[chain] = compared[chain] + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("limit=%d", limit) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
            $display("scan_shift: ERROR +limit and +scan_flops are required");
            $fatal(1);
        end
        if (limit + CHECKED + 1 > MAX_CYCLES) begin
            $display("scan_shift: ERROR limit %0d exceeds the bench's %0d cycles", limit, MAX_CYCLES);
            $fatal(1);
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain]       = 32'h1 + chain * 32'h9E3779B9;
            found[chain]      = 1'b0;
            polarity[chain]   = 1'b0;
            latency[chain]    = 0;
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
        end

        // Output known before the first edge means a chain without flops
        #(PERIOD / 2);
        observe(-1);

        done  = 0;
        cycle = 0;
        while (!done && cycle < limit + CHECKED) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain]    = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
            end
            sent[cycle] = scan_in;

            #(PERIOD / 2) scan_clk = 1'b1;
            #(PERIOD / 2) scan_clk = 1'b0;
            observe(cycle);

            done        = 1;
            found_count = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (compared[chain] < CHECKED && (found[chain] || cycle < limit)) begin
                    done = 0;
                end
                found_count = found_count + found[chain];
            end
            if (cycle % 256 == 255) begin
                $display("scan_shift: cycle %0d  %0d of %0d chains returning", cycle + 1, found_count, CHAINS);
            end
            cycle = cycle + 1;
        end

        // --------------------------------------------------------------------
        // Report
        // --------------------------------------------------------------------

        // Every SDFH stage inverts and the stitch adds only buffers, so a
        // chain's polarity must equal the parity of its flop count.
        passed        = 0;
        failed        = 0;
        chained_flops = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_ok = found[chain] && latency[chain] > 0 && compared[chain] == CHECKED &&
                       mismatches[chain] == 0 && polarity[chain] == latency[chain][0];
            if (!found[chain]) begin
                $display("scan_shift: chain %2d  no known output in %0d cycles  FAIL", chain, cycle);
            end else begin
                $display("scan_shift: chain %2d  flops %5d  %s  compared %3d  mismatches %3d  %s",
                         chain, latency[chain], polarity[chain] ? "inverted" : "true    ",
                         compared[chain], mismatches[chain], chain_ok ? "PASS" : "FAIL");
                if (mismatches[chain] != 0) begin
                    $display("scan_shift: chain %2d  first mismatch in cycle %0d", chain, first_bad[chain]);
                end
                if (polarity[chain] != latency[chain][0]) begin
                    $display("scan_shift: chain %2d  polarity does not follow its %0d inverting stages", chain, latency[chain]);
                end
                chained_flops = chained_flops + latency[chain];
            end
            if (chain_ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
            end
        end

        $display("scan_shift: %s  chains %0d  passed %0d  failed %0d  flops in chains %0d  scan flops in netlist %0d  %s",
                 DESIGN, CHAINS, passed, failed, chained_flops, scan_flops,
                 (failed == 0 && chained_flops == scan_flops) ? "PASS" : "FAIL");
        if (failed != 0 || chained_flops != scan_flops) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
