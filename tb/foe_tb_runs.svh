// ============================================================================
// foe_tb_runs.svh : test runs of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Preamble sets of the default seeds
  // ==========================================================================
  function automatic int set_index(int port, int kind);
    return 8 * port + kind;
  endfunction

  // Offsets in hypothesis steps, phases in radians. Kinds 0 to 5 have large
  // peaks, kind 6 a small one and kind 7 is noise alone.
  task automatic setup_sets();
    real offsets    [8];
    real phases_x   [8];
    real phases_y   [8];
    real amplitudes [8];
    real noises     [8];
    offsets    = '{0.0, 3.35, -7.42, 15.3, -15.8, 0.0, 6.45, 0.0};
    phases_x   = '{0.3, -2.0, 2.6, 1.1, -1.3, 0.0, 0.5, 0.0};
    phases_y   = '{1.9, 0.7, -0.4, 2.2, 0.2, 0.0, 0.5, 0.0};
    amplitudes = '{12.0, 10.0, 13.0, 11.0, 12.0, 8.0, 1.5, 0.0};
    noises     = '{1.5, 2.0, 1.0, 1.5, 1.5, 2.0, 1.0, 3.0};
    /*verilator unroll_disable*/
    for (int set = 0; set < 32; set++) begin
      if (set % 8 == 5) begin
        offsets[5]    = ($urandom_range(3200) - 1600) / 100.0;
        phases_x[5]   = $urandom_range(628) / 100.0;
        phases_y[5]   = $urandom_range(628) / 100.0;
        amplitudes[5] = 4.0 + $urandom_range(10);
      end
      make_set(set, 31'(32'h5A5A5A5A + set / 8), offsets[set % 8] + ((set % 8 == 1) ? set / 8 : 0),
               phases_x[set % 8] + set / 8, phases_y[set % 8] - set / 8,
               amplitudes[set % 8], noises[set % 8]);
    end
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Back-to-back bursts on the given ports, fed by the entry feeder.
  task automatic plan_series(int ports [$], logic [31:0] base, int count, int spacing,
                             int first_kind, inout int ids [$]);
    int id;
    /*verilator unroll_disable*/
    for (int b = 0; b < count; b++)
      foreach (ports[i]) begin
        id = plan(ports[i], epoch, base + spacing * b, (b + ports[i]) % 16,
                  set_index(ports[i], (first_kind + b) % 6));
        burst_fed[id] = 1;
        ids.push_back(id);
      end
  endtask

  task automatic wait_all(int ids [$]);
    foreach (ids[i]) wait_done(ids[i]);
  endtask

  task automatic expect_status_quiet();
    reg_read(A_STATUS, RD_EXACT, {30'd0, running, epoch});
  endtask

  task automatic expect_reset_values();
    reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_SEED + p, RD_EXACT, 32'h5A5A5A5A + p);
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_THRESHOLD + p, RD_EXACT, 0);
    read_counters();
  endtask

  // Time base restarted in the first core cycle after the reset has ended.
  task automatic sync_after_core_reset();
    while (!(rst_core_n == 1 && core_seen_low == 0 && since_core_rise >= 6)) @(posedge clk_core);
    sync_request = 1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // An entry whose start is fixed when the word goes out, at the earliest
  // start that the delivery rule allows.
  function automatic int plan_earliest(int port, int tag, int set);
    int id;
    id = plan(port, 1, 0, tag, set);
    burst_dynamic[id] = 1;
    burst_lead[id] = 72;
    return id;
  endfunction

  // Access in the first MAC cycle after the reset, time base in the first
  // core cycle, then a burst at the earliest start and the reset values.
  task automatic after_reset(bit core, int port);
    int id;
    reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
    if (core) begin
      sync_after_core_reset();
      id = plan_earliest(port, 9, set_index(port, 2));
      send_entry(id);
      wait_done(id);
      check(burst_state[id] == S_DONE,
            $sformatf("burst at the earliest start %0d after the core reset got no load word", burst_start[id]));
      $display("earliest burst after the core reset: port %0d, entry sent at T = %0d, start %0d, latency %0d",
               port, burst_start[id] - 72, burst_start[id], burst_load[id] - burst_last[id]);
      expect_reset_values();
      expect_status_quiet();
    end
    wait_rx_empty();
  endtask

  // Random bursts on every port, reads and small threshold writes.
  task automatic random_traffic(int bursts, inout int ids [$]);
    logic [31:0] start [4];
    int          id;
    int          port;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) start[p] = timer + 300 + $urandom_range(200);
    /*verilator unroll_disable*/
    for (int b = 0; b < bursts; b++) begin
      port = $urandom_range(3);
      id = plan(port, epoch, start[port], $urandom_range(15), set_index(port, $urandom_range(5)));
      burst_fed[id] = 1;
      ids.push_back(id);
      start[port] += 256 + (($urandom_range(2) == 0) ? 0 : $urandom_range(300));
    end
    feeder_on = 1;
  endtask

  task automatic random_registers(int count);
    int pick;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(3);
      case (pick)
        0: reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
        1: reg_write_one(A_THRESHOLD + $urandom_range(3), $urandom_range(40));
        2: reg_read(A_SEED + 1, RD_EXACT, {1'b0, seed_register[1]});
        default: reg_read(A_TIMER, RD_RANGE, timer, timer + 2000);
      endcase
      wait_mac_cycles($urandom_range(30));
    end
  endtask

  // Cycles from a read request's transfer to its response on the stream.
  int round_trip = 40;

  task automatic measure_round_trip();
    int start_cycle;
    int guard;
    wait_quiet();
    reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
    wait_rx_empty();
    start_cycle = cycle;
    guard = 0;
    while (pending_cycle.size() == 0 && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    round_trip = cycle - start_cycle + 4;
    $display("read round trip about %0d core cycles", round_trip);
    wait_quiet();
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic run_workload();
    int          ids           [$];
    int          ports         [$];
    int          lone;
    int          per_port;
    int          count         [4];
    int          first_load    [4];
    int          last_load     [4];
    int          port0_latency;
    real         full_from;
    real         full_to;
    real         idle_from;
    real         idle_to;
    real         span;
    real         worst;
    logic [31:0] base;
    per_port = 16;
    boot();
    tx_policy = TX_ALWAYS;
    idle_valid = 0;

    // lone burst
    lone = plan(2, epoch, timer + 400, 5, set_index(2, 1));
    send_entry(lone);
    wait_done(lone);
    wait_quiet();

    // aligned back-to-back bursts on all ports
    ports = '{0, 1, 2, 3};
    base = timer + 600;
    plan_series(ports, base, per_port, 256, 0, ids);
    feeder_on = 1;
    wait_all(ids);
    feeder_on = 0;
    full_from = 0.0;
    full_to = 0.0;
    port0_latency = -1;
    foreach (ids[i]) begin
      if (burst_port[ids[i]] == 0 && burst_start[ids[i]] == base + 256) full_from = burst_first_ns[ids[i]];
      if (burst_last_ns[ids[i]] > full_to) full_to = burst_last_ns[ids[i]];
      if (burst_port[ids[i]] == 0 && burst_state[ids[i]] == S_DONE) begin
        if (port0_latency < 0) port0_latency = burst_load[ids[i]] - burst_last[ids[i]];
        check(burst_load[ids[i]] - burst_last[ids[i]] == port0_latency,
              $sformatf("port 0 of an aligned set: latency %0d, first %0d",
                        burst_load[ids[i]] - burst_last[ids[i]], port0_latency));
      end
    end
    check(port0_latency == burst_load[lone] - burst_last[lone],
          $sformatf("port 0 of the aligned sets: latency %0d, lone burst %0d",
                    port0_latency, burst_load[lone] - burst_last[lone]));

    // idle window with every port between bursts
    wait_quiet();
    wait_cycles(64);
    idle_from = $realtime;
    wait_cycles(2048);
    idle_to = $realtime;

    // sustained rate from the load words of each port
    worst = 0.0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      count[p] = 0;
      first_load[p] = -1;
      last_load[p] = -1;
    end
    foreach (ids[i]) begin
      if (burst_state[ids[i]] != S_DONE) continue;
      count[burst_port[ids[i]]]++;
      if (first_load[burst_port[ids[i]]] < 0) first_load[burst_port[ids[i]]] = burst_load[ids[i]];
      last_load[burst_port[ids[i]]] = burst_load[ids[i]];
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      check(count[p] == per_port, $sformatf("port %0d completed %0d of %0d bursts", p, count[p], per_port));
      span = (count[p] > 1) ? real'(last_load[p] - first_load[p]) / (count[p] - 1) : 1.0e9;
      span = span * per_port / ((count[p] > 0) ? count[p] : 1);
      if (span > worst) worst = span;
    end
    check(worst <= 256.0, $sformatf("sustained %0.2f cycles per acquisition", worst));

    $display("lone burst on port 2: load latency %0d cycles; port 0 of each aligned set: %0d cycles",
             burst_load[lone] - burst_last[lone], port0_latency);
    $display("FIGURE load_latency_cycles %0d", burst_load[lone] - burst_last[lone]);
    if (worst == $floor(worst)) $display("FIGURE cycles_per_acquisition %0d", int'(worst));
    else $display("FIGURE cycles_per_acquisition %0.2f", worst);
    $display("FIGURE full_from_ns %0.3f", full_from);
    $display("FIGURE full_to_ns %0.3f", full_to);
    $display("FIGURE idle_from_ns %0.3f", idle_from);
    $display("FIGURE idle_to_ns %0.3f", idle_to);
    expect_status_quiet();
  endtask

  // ==========================================================================
  // cases
  // ==========================================================================
  logic [63:0] case_expect [6];

  // Reads the hex lines of a case file, skipping comments, and fails on a
  // missing file, a wrong line count or a line of the wrong length.
  task automatic read_hex(string name, int lines, int digits, output logic [575:0] values [$]);
    int           fd;
    int           count;
    string        line;
    string        text;
    logic [575:0] value;
    values.delete();
    fd = $fopen(name, "r");
    check(fd != 0, {"cannot read ", name});
    if (fd == 0) return;
    while ($fgets(line, fd) > 0) begin
      text = "";
      /*verilator unroll_disable*/
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") text = {text, line.substr(i, i)};
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//")) continue;
      if (digits > 0)
        check(text.len() == digits, $sformatf("%s: line of %0d digits, not %0d", name, text.len(), digits));
      count = $sscanf(text, "%h", value);
      check(count == 1, $sformatf("%s: unreadable line %s", name, text));
      values.push_back(value);
    end
    $fclose(fd);
    check(values.size() == lines, $sformatf("%s: %0d values, not %0d", name, values.size(), lines));
    while (values.size() < lines) values.push_back('0);
  endtask

  task automatic load_case(string name, int set, output int tag, output int threshold);
    logic [575:0] values     [$];
    logic [47:0]  model_load;
    read_hex({"tests/cases/", name, ".tap.hex"}, 256, 144, values);
    /*verilator unroll_disable*/
    for (int c = 0; c < 256; c++) set_taps[set][c] = values[c];
    read_hex({"tests/cases/", name, ".exp.hex"}, 6, 0, values);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) case_expect[i] = values[i][63:0];
    set_seed[set] = case_expect[0][30:0];
    threshold = int'(case_expect[1][16:0]);
    tag = int'(case_expect[2][3:0]);
    model_run(set);

    // the bench's own arithmetic against the reference model
    model_load = model_word(set, tag, threshold);
    check(model_load == case_expect[3][47:0],
          $sformatf("case %s: bench arithmetic gives %h, model file %h", name, model_load, case_expect[3][47:0]));
    check(6'(set_peak[set]) == case_expect[4][5:0],
          $sformatf("case %s: bench peak %0d, model file %0d", name, set_peak[set], $signed(case_expect[4][5:0])));
    check(set_magnitude[set] == int'(case_expect[5]),
          $sformatf("case %s: bench magnitude %0d, model file %0d", name, set_magnitude[set], case_expect[5]));

    // the design is held to the model's files
    case_known[set] = 1;
    case_word[set] = case_expect[3][47:0];
    set_peak[set] = signed6(case_expect[4][5:0]);
    set_magnitude[set] = int'(case_expect[5][16:0]);
  endtask

  task automatic run_cases();
    int          fd;
    int          code;
    string       name;
    string       line;
    string       names      [$];
    int          ids        [$];
    int          tags       [4];
    int          thresholds [4];
    int          sets       [4];
    logic [31:0] seeds      [$];
    logic [31:0] limits     [$];
    logic [31:0] base;
    int          index;
    int          id;

    // one case a line, the name after its number, then a description
    fd = $fopen("tests/cases/list.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/list.txt");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      code = $sscanf(line, "%d %s", index, name);
      if (code != 2) begin
        code = $sscanf(line, "%s", name);
        if (code != 1) continue;
      end
      names.push_back(name);
    end
    $fclose(fd);
    check(names.size() > 0, "tests/cases/list.txt names no case");
    $display("%0d cases", names.size());

    boot();
    tx_policy = TX_RANDOM;
    idle_valid = 2;
    /*verilator unroll_disable*/
    for (int round = 0; 4 * round < names.size(); round++) begin
      seeds.delete();
      limits.delete();
      ids.delete();
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        index = 4 * round + p;
        sets[p] = -1;
        if (index < names.size()) begin
          sets[p] = 32 + (index % 32);
          load_case(names[index], sets[p], tags[p], thresholds[p]);
          seed_register[p] = set_seed[sets[p]];
          threshold_register[p] = thresholds[p];
        end
        seeds.push_back({1'b0, seed_register[p]});
        limits.push_back(threshold_register[p]);
      end
      reg_write(A_SEED, seeds);
      reg_write(A_THRESHOLD, limits);

      // aligned and staggered rounds alternate
      base = timer + 500;
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        if (sets[p] >= 0) begin
          id = plan(p, epoch, base + ((round % 2 == 1) ? 96 * p : 0), tags[p], sets[p]);
          ids.push_back(id);
        end
      send_entries(ids);
      wait_all(ids);
      foreach (ids[i])
        $display("case %s on port %0d: load word %h, latency %0d",
                 names[4 * round + burst_port[ids[i]]], burst_port[ids[i]], burst_word[ids[i]],
                 burst_load[ids[i]] - burst_last[ids[i]]);
      wait_quiet();
    end
    log_entries();
    close_words();
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_SEED + p, RD_EXACT, {1'b0, seed_register[p]});
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_THRESHOLD + p, RD_EXACT, threshold_register[p]);
  endtask

  // Noise-free tones on the default seeds whose peak or neighbour power reads
  // log table entries 48, 31 and 54, which no case or random set reaches.
  // Each tone was picked so that its load word changes when the lowest bit of
  // its entry is inverted. Ports 0 and 1 end together and contend.
  task automatic log_entries();
    logic [31:0] seeds   [$];
    int          ids     [$];
    int          ports   [3];
    int          entries [3];
    bit          found;
    logic [31:0] base;
    ports   = '{0, 1, 3};
    entries = '{48, 31, 54};
    make_set(48, 31'(32'h5A5A5A5A), 5.36, -0.7, 1.9, 4.0, 0.0);
    make_set(49, 31'(32'h5A5A5A5B), 1.65, 1.7, 0.8, 5.0, 0.0);
    make_set(50, 31'(32'h5A5A5A5D), -1.63, -3.0, 1.5, 8.0, 0.0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      found = 0;
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++)
        if (set_fraction[48 + i][j] == entries[i]) found = 1;
      check(found, $sformatf("set %0d reads log table entries %0d, %0d and %0d, not %0d", 48 + i,
                             set_fraction[48 + i][0], set_fraction[48 + i][1], set_fraction[48 + i][2], entries[i]));
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      seed_register[p] = 31'(32'h5A5A5A5A + p);
      seeds.push_back({1'b0, seed_register[p]});
    end
    reg_write(A_SEED, seeds);
    base = timer + 500;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      ids.push_back(plan(ports[i], epoch, base + ((i == 2) ? 40 : 0), 12 + i, 48 + i));
    send_entries(ids);
    wait_all(ids);
    foreach (ids[i])
      $display("log table entry %0d on port %0d: load word %h, latency %0d", entries[i], burst_port[ids[i]],
               burst_word[ids[i]], burst_load[ids[i]] - burst_last[ids[i]]);
    wait_quiet();
  endtask

  // Two noise-free tones on the default seeds of ports 0 and 2. The first has
  // a Y peak word whose I and Q differ by a few LSB, so that the approximate
  // magnitude must take the larger of two close parts. The second is weak, so
  // that its three powers stay below 2^20 and each partial product of the
  // squares reaches the logarithm. Each tone was picked so that its peak
  // magnitude or load word changes when one bit of such a term is lost.
  task automatic close_words();
    int          ids   [$];
    int          peak;
    longint      power;
    logic [31:0] base;
    make_set(51, 31'(32'h5A5A5A5A), -3.28, 1.64, 1.959, 13.0, 0.0);
    peak = set_peak[51] + 4 * R;
    check(absolute(accumulator[3][peak]) - absolute(accumulator[2][peak]) inside {[2:16]},
          $sformatf("set 51: Y peak word %0d %0d is no close pair", accumulator[2][peak], accumulator[3][peak]));
    make_set(52, 31'(32'h5A5A5A5C), -4.08, 0.35, 5.467, 0.7, 0.0);
    peak = set_peak[52] + 4 * R;
    /*verilator unroll_disable*/
    for (int i = peak - 1; i <= peak + 1; i++) begin
      if (i < 0 || i >= HYPS) continue;
      power = 0;
      /*verilator unroll_disable*/
      for (int a = 0; a < 4; a++) power += accumulator[a][i] * accumulator[a][i];
      check(power < (64'd1 << 20), $sformatf("set 52: power %0d at hypothesis %0d", power, i - 4 * R));
    end

    // apart, so that each has the search to itself
    base = timer + 500;
    ids.push_back(plan(0, epoch, base, 3, 51));
    ids.push_back(plan(2, epoch, base + 200, 7, 52));
    send_entries(ids);
    wait_all(ids);
    foreach (ids[i])
      $display("close words on port %0d: load word %h, magnitude %0d", burst_port[ids[i]], burst_word[ids[i]],
               set_magnitude[burst_set[ids[i]]]);
    wait_quiet();
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================
  task automatic run_reset_core();
    int          ids       [$];
    int          slow      [$];
    int          id;
    int          transfers;
    boot();
    tx_policy = TX_RANDOM;
    idle_valid = 2;
    measure_round_trip();

    // reset in the middle of bursts, with time_sync and taps during reset
    random_traffic(16, ids);
    random_registers(4);
    wait_until_timer(burst_start[ids[3]] + 100);
    fork
      reset_pulse(1, 0);
      begin
        #(60.0);
        time_sync_pulse(0);
      end
    join
    feeder_on = 0;
    after_reset(1, 1);
    wait_quiet();

    // reset in the middle of a receive packet
    slow.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      id = plan(1 + i % 2, epoch, timer + 400 + 140 * i, i, set_index(1 + i % 2, 0), K_NONE);
      slow.push_back(id);
    end
    packet_add(header_word(8'h01, 8'h00), -1, 0);
    foreach (slow[i]) packet_add(entry_word(burst_port[slow[i]], burst_epoch[slow[i]], burst_tag[slow[i]], burst_start[slow[i]]),
                                 slow[i], 12);
    packet_send();
    transfers = rx_transfers;
    while (rx_transfers < transfers + 4) @(posedge clk_mac);
    reset_pulse(1, 0);
    // The cut entries would start bursts in the new time base if served.
    foreach (slow[i]) begin
      burst_state[slow[i]] = S_SENT;
      burst_drive[slow[i]] = 1;
    end
    after_reset(1, 3);
    wait_until_timer(burst_start[slow[slow.size() - 1]] + 400);
    wait_quiet();

    // reset while a record's first word waits for mac_tx_ready
    id = plan(3, epoch, timer + 300, 4, set_index(3, 3));
    send_entry(id);
    wait_until_timer(burst_start[id] + 200);
    tx_policy = TX_LOW;
    wait_done(id);
    wait_cycles(80);
    check(mac_tx_valid === 1'b1 && mac_tx_data[63:56] == 8'h01,
          "no result record word 0 waiting before the core reset");
    cut_rule = 1;
    reset_pulse(1, 0);
    wait_mac_cycles(20);
    tx_policy = TX_ALWAYS;
    after_reset(1, 0);
    wait_quiet();
    check(truncations == 1, $sformatf("%0d truncation words after the cut record", truncations));

    // reset while the second word of a record waits
    id = plan(3, epoch, timer + 300, 6, set_index(3, 4));
    send_entry(id);
    wait_until_timer(burst_start[id] + 200);
    tx_taken_one = 0;
    tx_policy = TX_ONE_THEN_LOW;
    wait_done(id);
    wait_cycles(80);
    check(record_open, "result record word 0 not taken before the core reset");
    cut_rule = (mac_tx_valid === 1'b1) ? 2 : 1;
    reset_pulse(1, 0);
    wait_mac_cycles(20);
    tx_policy = TX_ALWAYS;
    after_reset(1, 2);
    wait_quiet();

    // reset edge swept across a read's crossings
    /*verilator unroll_disable*/
    for (int o = 0; o < round_trip; o++) begin
      reg_write_one(A_THRESHOLD, 32'h100 + o);
      reg_read(A_THRESHOLD, RD_EXACT, 32'h100 + o);
      wait_rx_empty();
      repeat (o) @(posedge clk_core);
      reset_pulse(1, 0);
      reg_read(A_THRESHOLD, RD_EXACT, 0);
      reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
      wait_rx_empty();
      wait_quiet();
    end
    sync_after_core_reset();

    // random state, random moment
    /*verilator unroll_disable*/
    for (int n = 0; n < 2; n++) begin
      ids.delete();
      random_traffic(10, ids);
      random_registers(3);
      wait_cycles(300 + $urandom_range(1500));
      reset_pulse(1, 0);
      feeder_on = 0;
      after_reset(1, $urandom_range(3));
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // reset_mac
  // ==========================================================================
  task automatic run_reset_mac();
    int          ids       [$];
    int          ports     [$];
    int          transfers;
    int          late;
    int          guard;
    logic [31:0] values    [$];
    boot();
    tx_policy = TX_RANDOM;
    idle_valid = 2;
    measure_round_trip();

    // state that the MAC reset must keep
    reg_write_one(A_SEED + 3, 32'h5A5A5A5D);
    late = plan(2, epoch, timer - 100, 1, set_index(2, 0), K_DROP, 1);
    send_entry(late);
    late = plan(0, epoch, timer + 2, 2, set_index(0, 0), K_DROP, 1);
    send_entry(late);
    wait_quiet();

    // traffic on every port through the resets below
    ports = '{0, 1, 2, 3};
    plan_series(ports, timer + 500, 24, 300, 1, ids);
    feeder_on = 1;

    // reset in the middle of a receive packet
    wait_cycles(900);
    values = '{32'h1, 32'h2, 32'h3, 32'h4};
    packet_add(header_word(8'h02, A_THRESHOLD), -1, 0);
    foreach (values[i]) packet_add({32'h0, values[i]}, -1, 12);
    packet_send();
    transfers = rx_transfers;
    while (rx_transfers < transfers + 3) @(posedge clk_mac);
    reset_pulse(0, 1);
    reg_read(A_THRESHOLD,     RD_EITHER, 0, 1);
    reg_read(A_THRESHOLD + 1, RD_EITHER, 0, 2);
    reg_read(A_THRESHOLD + 2, RD_EXACT, 0);
    reg_read(A_THRESHOLD + 3, RD_EXACT, 0);
    reg_read(A_SEED + 3, RD_EXACT, 32'h5A5A5A5D);
    reg_read(A_ENTRY_DROPS, RD_EXACT, entry_drops);
    wait_rx_empty();

    // reset in the middle of a transmit record
    while (tx_idle_cycles < 30) @(posedge clk_mac);
    tx_taken_one = 0;
    tx_policy = TX_ONE_THEN_LOW;
    guard = 0;
    while (!(record_open && mac_tx_valid === 1'b1) && guard < 20000) begin
      @(posedge clk_mac);
      guard++;
      if (tx_taken_one && !record_open) tx_taken_one = 0;
    end
    check(record_open, "no result record open before the MAC reset");
    wait_mac_cycles(5);
    reset_pulse(0, 1);
    tx_policy = TX_RANDOM;
    reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
    wait_all(ids);
    feeder_on = 0;
    wait_quiet();

    // reset edge swept across a write's and a read's crossings
    /*verilator unroll_disable*/
    for (int o = 0; o < round_trip; o++) begin
      values = '{32'h10 + o % 8};
      reg_write(A_THRESHOLD + 3, values);
      reg_read(A_THRESHOLD + 3, RD_EXACT, 32'h10 + o % 8);
      wait_rx_empty();
      repeat (o) @(posedge clk_core);
      reset_pulse(0, 1);
      reg_read(A_THRESHOLD + 3, RD_EITHER, threshold_register[3], 32'h10 + o % 8);
      reg_write_one(A_THRESHOLD + 3, 32'h18 + o % 8);
      reg_read(A_THRESHOLD + 3, RD_EXACT, threshold_register[3]);
      reg_read(A_SEED + 3, RD_EXACT, 32'h5A5A5A5D);
      wait_rx_empty();
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================
  task automatic run_reset_both();
    int ids [$];
    boot();
    tx_policy = TX_RANDOM;
    idle_valid = 2;
    measure_round_trip();

    // together at the minimum length from random traffic
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) begin
      ids.delete();
      random_traffic(10, ids);
      random_registers(4);
      wait_cycles(200 + $urandom_range(1200));
      #($urandom_range(887) / 1000.0);
      reset_pulse(1, 1);
      feeder_on = 0;
      after_reset(1, n);
      wait_quiet();
    end

    // apart and overlapping, the MAC reset ending last
    ids.delete();
    random_traffic(6, ids);
    random_registers(2);
    wait_cycles(400 + $urandom_range(400));
    fork
      reset_pulse(1, 0);
      begin
        #(40.0);
        reset_pulse(0, 1);
      end
    join
    feeder_on = 0;
    after_reset(1, 3);
    wait_quiet();

    // reset edge swept across a read's crossings
    /*verilator unroll_disable*/
    for (int o = 0; o < round_trip; o++) begin
      reg_write_one(A_THRESHOLD + 2, 32'h200 + o);
      reg_read(A_THRESHOLD + 2, RD_EXACT, 32'h200 + o);
      wait_rx_empty();
      repeat (o) @(posedge clk_core);
      reset_pulse(1, 1);
      reg_read(A_THRESHOLD + 2, RD_EXACT, 0);
      reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
      wait_rx_empty();
      wait_quiet();
    end
    sync_after_core_reset();
    wait_quiet();
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int          ids       [$];
    int          ports     [$];
    int          count;
    int          low_from;
    logic [31:0] base;
    logic [7:0]  addresses [3];
    boot();
    tx_policy = TX_ALWAYS;
    idle_valid = 0;
    count = (1000 + int'(4000.0 * MAC_PERIOD / core_period) + 1500) / 256;
    ports = '{0, 1, 2, 3};
    base = timer + 600;
    plan_series(ports, base, count, 256, 0, ids);
    feeder_on = 1;

    // mac_tx_ready low for 4,000 MAC cycles (10.24 us) under full load
    wait_until_timer(base + 1000);
    drop_window = 1;
    tx_policy = TX_LOW;
    low_from = mac_cycle;
    addresses = '{A_ID, A_SEED + 2, A_THRESHOLD + 1};
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      wait_until_timer(base + 256 * (8 + 10 * k) + 190);
      case (k)
        0: reg_read(addresses[k], RD_EXACT, 32'h464F4500 + R);
        1: reg_read(addresses[k], RD_EXACT, 32'h5A5A5A5C);
        default: reg_read(addresses[k], RD_EXACT, 0);
      endcase
    end
    while (mac_cycle < low_from + 4000) @(posedge clk_mac);
    tx_policy = TX_ALWAYS;
    $display("mac_tx_ready low for %0d MAC cycles", mac_cycle - low_from);
    wait_cycles(600);
    drop_window = 0;
    wait_all(ids);
    feeder_on = 0;
    wait_quiet();
    finalize_records();
    check(record_drops > 0, "no result record was dropped while mac_tx_ready was low");
    $display("%0d of %0d result records dropped", record_drops, ids.size());
  endtask

  // ==========================================================================
  // sequencer
  // ==========================================================================
  task automatic run_sequencer();
    int          ids              [$];
    int          id;
    int          first;
    int          next_epoch_entry;
    int          head_late;
    int          full_ids         [$];
    logic [31:0] start;
    boot(0);
    tx_policy = TX_RANDOM;
    idle_valid = 2;

    // no time base since reset
    reg_read(A_STATUS, RD_EXACT, 0);
    reg_read(A_TIMER, RD_EXACT, 0);
    id = plan(1, 0, 1000, 3, set_index(1, 0), K_DROP, 6);
    send_entry(id);
    wait_rx_empty();
    wait_cycles(200);
    time_sync_pulse();
    wait_quiet();
    expect_status_quiet();

    // late on arrival
    wait_until_timer(200);
    id = plan(0, epoch, timer - 50, 1, set_index(0, 0), K_DROP, 1);
    send_entry(id);
    id = plan(0, epoch, timer + 5, 2, set_index(0, 0), K_DROP, 1);
    send_entry(id);
    wait_quiet();

    // order within the epoch
    first = plan(2, epoch, timer + 2000, 4, set_index(2, 1));
    id = plan(2, epoch, burst_start[first] + 100, 5, set_index(2, 0), K_DROP, 2);
    ids.push_back(first);
    ids.push_back(id);
    send_entries(ids);
    id = plan(2, epoch, burst_start[first] + 256, 6, set_index(2, 2));
    send_entry(id);

    // full queue: the stream keeps going
    start = timer + 1200;
    full_ids.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) full_ids.push_back(plan(0, epoch, start + 256 * i, 7 + i, set_index(0, i)));
    full_ids.push_back(plan(0, epoch, start + 1024, 11, set_index(0, 4), K_DROP, 3));
    full_ids.push_back(plan(3, epoch, timer + 500, 12, set_index(3, 0)));
    send_entries(full_ids);
    wait_rx_empty();
    wait_cycles(100);
    reg_read(A_STATUS, RD_MASK, {22'd0, 4'b1101, 4'b0000, 2'b00}, 32'h0000_03C0);

    // malformed packets of each kind
    packet_add(header_word(8'h07, 8'h00), -1, 0);
    packet_add(header_word(8'h02, A_THRESHOLD), -1, 0);
    packet_add(64'h0000_0000_0000_1234, -1, 0);
    packet_send();
    expect_error(0, 0, 0, 4, 0, 0);
    packet_add(header_word(8'h01, 8'h00), -1, 0);
    packet_send();
    expect_error(0, 0, 0, 4, 0, 0);
    packet_add(header_word(8'h02, A_THRESHOLD + 1), -1, 0);
    packet_send();
    expect_error(0, 0, 0, 4, 0, 0);
    packet_add(header_word(8'h03, A_ID), -1, 0);
    packet_add(header_word(8'h03, A_ID), -1, 0);
    packet_send();
    expect_error(0, 0, 0, 4, 0, 0);
    reg_read(A_THRESHOLD, RD_EXACT, 0);
    reg_read(A_THRESHOLD + 1, RD_EXACT, 0);

    // malformed entries inside a good packet, each dropped alone
    start = timer + 800;
    id = plan(1, epoch, start, 13, set_index(1, 1), K_DROP, 4);
    packet_add(header_word(8'h01, 8'h00), -1, 0);
    packet_add(entry_word(1, epoch, 13, start) | 64'h0010_0000_0000_0000, id, 0);
    id = plan(1, epoch, start + 300, 14, set_index(1, 2), K_DROP, 4);
    packet_add(entry_word(1, epoch, 14, start + 300) | 64'h0000_0100_0000_0000, id, 0);
    id = plan(1, epoch, start + 600, 15, set_index(1, 3), K_DROP, 4);
    packet_add(entry_word(1, epoch, 15, start + 600) | 64'h4000_0000_0000_0000, id, 0);
    id = plan(1, epoch, start + 900, 0, set_index(1, 4));
    packet_add(entry_word(1, epoch, 0, start + 900), id, 0);
    packet_send();
    wait_quiet();

    // next-epoch entries, an entry behind one, and a queued old-epoch entry
    next_epoch_entry = plan(3, !epoch, 600, 1, set_index(3, 1));
    send_entry(next_epoch_entry);
    id = plan(3, epoch, timer + 3000, 2, set_index(3, 2), K_DROP, 2);
    send_entry(id);
    head_late = plan(2, !epoch, 8, 3, set_index(2, 3), K_DROP, 1);
    send_entry(head_late);
    id = plan(1, epoch, timer + 5000, 4, set_index(1, 0), K_DROP, 7);
    send_entry(id);
    wait_rx_empty();
    wait_cycles(100);
    reg_read(A_STATUS, RD_MASK, {22'd0, 4'b1110, 4'b0000, 2'b11}, 32'h0000_03C3);
    wait_rx_empty();
    wait_cycles(100);
    time_sync_pulse();

    // an entry of the new epoch, then one of the same epoch bit two
    // time_sync pulses later on port 0, whose last accepted start is larger
    id = plan(2, epoch, 1000, 5, set_index(2, 4));
    send_entry(id);
    wait_done(next_epoch_entry);
    wait_done(id);
    wait_quiet();
    time_sync_pulse();
    wait_cycles(100);
    time_sync_pulse();
    check(full_ids.size() > 3 && burst_start[full_ids[3]] > 1100,
          "port 0 has no large start left over from the earlier epoch");
    id = plan(0, epoch, 800, 6, set_index(0, 5));
    send_entry(id);
    wait_done(id);
    wait_quiet();
    expect_status_quiet();

    // order and full drops on every port, then four entries of each port
    // expire at one time_sync
    tx_policy = TX_ALWAYS;
    start = timer + 3000;
    ids.delete();
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      ids.push_back(plan(p, epoch, start + 8 * p, 1, set_index(p, 0), K_DROP, 7));
      ids.push_back(plan(p, epoch, start + 8 * p + 255, 2, set_index(p, 1), K_DROP, 2));
      /*verilator unroll_disable*/
      for (int i = 1; i < 4; i++)
        ids.push_back(plan(p, epoch, start + 8 * p + 256 * i, 2 + i, set_index(p, i), K_DROP, 7));
      ids.push_back(plan(p, epoch, start + 8 * p + 1024, 6, set_index(p, 4), K_DROP, 3));
    end
    send_entries(ids);
    wait_rx_empty();
    wait_cycles(100);
    reg_read(A_STATUS, RD_MASK, {22'd0, 4'b1111, 4'b0000, 1'b1, epoch}, 32'h0000_03FF);
    wait_rx_empty();
    wait_cycles(100);
    time_sync_pulse();
    wait_quiet();
    expect_status_quiet();
    reg_read(A_ENTRY_DROPS, RD_EXACT, entry_drops);
  endtask

  // ==========================================================================
  // registers
  // ==========================================================================
  // Read of a register whose value the mirror knows.
  task automatic read_known(logic [7:0] address);
    if (address == A_ID) reg_read(address, RD_EXACT, 32'h464F4500 + R);
    else if (address >= A_SEED && address < A_SEED + 4) reg_read(address, RD_EXACT, {1'b0, seed_register[address - A_SEED]});
    else if (address >= A_THRESHOLD && address < A_THRESHOLD + 4) reg_read(address, RD_EXACT, threshold_register[address - A_THRESHOLD]);
    else reg_read(address, RD_EXACT, 0);
  endtask

  task automatic run_registers();
    logic [31:0] values    [$];
    logic [7:0]  unused    [$];
    int          id;
    int          next;
    int          set;
    int          magnitude;
    logic [63:0] reserved  [4];
    logic [7:0]  addresses [16];
    boot();
    tx_policy = TX_RANDOM;
    idle_valid = 2;

    // reset values and unused addresses
    expect_reset_values();
    reg_read(A_TIMER, RD_RANGE, timer, timer + 2000);
    expect_status_quiet();
    unused = '{8'h01, 8'h02, 8'h03, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h16, 8'h17, 8'h20, 8'h7F, 8'h80, 8'hFF};
    foreach (unused[i]) reg_read(unused[i], RD_EXACT, 0);
    wait_quiet();

    // writes and reads in one stream
    reg_write_one(A_SEED, 32'hFFFF_FFFF);
    reg_read(A_SEED, RD_EXACT, 32'h7FFF_FFFF);
    reg_write_one(A_THRESHOLD + 2, 32'hFFFF_FFFF);
    reg_read(A_THRESHOLD + 2, RD_EXACT, 32'h0001_FFFF);
    values = '{32'h1234_5678, 32'h0BAD_F00D, 32'h7654_3210, 32'h0000_0001,
               32'h0000_0010, 32'h0001_2345, 32'h0000_0100, 32'h0000_FFFF};
    reg_write(A_SEED, values);
    foreach (values[i]) mirror_write(A_SEED + i, values[i]);
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_SEED + p, RD_EXACT, {1'b0, seed_register[p]});
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_THRESHOLD + p, RD_EXACT, threshold_register[p]);

    // read-only and unused addresses ignore writes
    reg_write_one(A_ID, 32'hFFFF_FFFF);
    reg_write_one(A_TIMER, 32'hFFFF_FFFF);
    reg_write_one(A_STATUS, 32'hFFFF_FFFF);
    reg_write_one(8'h0C, 32'hFFFF_FFFF);
    reg_write_one(8'h30, 32'hFFFF_FFFF);
    reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
    reg_read(8'h0C, RD_EXACT, 0);
    reg_read(8'h30, RD_EXACT, 0);
    reg_read(A_TIMER, RD_RANGE, timer, timer + 2000);
    wait_quiet();

    // seeds back to the defaults, thresholds to 0
    values = '{32'h5A5A5A5A, 32'h5A5A5A5B, 32'h5A5A5A5C, 32'h5A5A5A5D, 0, 0, 0, 0};
    reg_write(A_SEED, values);
    foreach (values[i]) mirror_write(A_SEED + i, values[i]);
    wait_quiet();

    // threshold at the peak magnitude and just above it
    set = set_index(1, 2);
    magnitude = set_magnitude[set];
    reg_write_one(A_THRESHOLD + 1, magnitude);
    wait_rx_empty();
    id = plan(1, epoch, timer + 300, 3, set);
    send_entry(id);
    wait_done(id);
    wait_quiet();
    reg_write_one(A_THRESHOLD + 1, magnitude + 1);
    wait_rx_empty();
    id = plan(1, epoch, timer + 300, 4, set);
    send_entry(id);
    wait_done(id);
    check(burst_word[id][46] == 1, "low level flag clear with THRESHOLD above the magnitude");
    wait_quiet();

    // a new seed is used from the next start only
    make_set(40, 31'h0123_4567, 2.2, 0.1, 0.9, 12.0, 1.0);
    id = plan(0, epoch, timer + 400, 5, set_index(0, 1));
    send_entry(id);
    wait_until_timer(burst_start[id] + 100);
    reg_write_one(A_SEED, 32'h0123_4567);
    wait_rx_empty();
    next = plan(0, epoch, burst_start[id] + 512, 6, 40);
    send_entry(next);
    wait_done(id);
    wait_done(next);
    wait_quiet();

    // status during a burst
    id = plan(2, epoch, timer + 1000, 7, set_index(2, 5));
    send_entry(id);
    wait_rx_empty();
    wait_cycles(60);
    reg_read(A_STATUS, RD_MASK, {22'd0, 4'b0100, 4'b0000, 1'b1, epoch}, 32'h0000_0113);
    wait_until_timer(burst_start[id] + 60);
    reg_read(A_STATUS, RD_MASK, {22'd0, 4'b0000, 4'b0100, 1'b1, epoch}, 32'h0000_0113);
    wait_done(id);
    wait_quiet();

    // counters count, and any write clears them
    id = plan(3, epoch, timer - 10, 1, set_index(3, 0), K_DROP, 1);
    send_entry(id);
    id = plan(3, epoch, timer - 20, 2, set_index(3, 0), K_DROP, 1);
    send_entry(id);
    id = plan(2, epoch, timer + 300, 3, set_index(2, 0), K_ABORT);
    burst_abort_at[id] = 77;
    burst_abort_length[id] = 1;
    send_entry(id);
    wait_until_timer(burst_start[id] + 400);
    wait_quiet();
    read_counters();
    reg_write_one(A_ENTRY_DROPS, 32'h1234_5678);
    reg_write_one(A_ABORTS, 0);
    read_counters();
    wait_quiet();

    // read responses dropped at a full queue
    tx_policy = TX_LOW;
    drop_window = 1;
    wait_mac_cycles(20);
    /*verilator unroll_disable*/
    for (int a = 0; a < 24; a++) begin
      if (a == A_ID) reg_read(a, RD_EXACT, 32'h464F4500 + R);
      else if (a >= A_SEED && a < A_SEED + 4) reg_read(a, RD_EXACT, {1'b0, seed_register[a - A_SEED]});
      else if (a >= A_THRESHOLD && a < A_THRESHOLD + 4) reg_read(a, RD_EXACT, threshold_register[a - A_THRESHOLD]);
      else if (a == A_TIMER) reg_read(a, RD_RANGE, timer, timer + 4000);
      else if (a == A_STATUS) reg_read(a, RD_MASK, {30'd0, 1'b1, epoch}, 32'h0000_0003);
      else if (a == A_READ_DROPS) reg_read(a, RD_RANGE, 0, 24);
      else if (a >= A_RECORD_DROPS && a <= A_ABORTS) reg_read(a, RD_EXACT, 0);
      else reg_read(a, RD_EXACT, 0);
    end
    wait_rx_empty();
    wait_mac_cycles(100);
    tx_policy = TX_ALWAYS;
    wait_mac_cycles(100);
    drop_window = 0;
    wait_quiet();
    finalize_records();
    check(read_drops > 0, "no read response was dropped at a full queue");
    $display("%0d of 24 read responses dropped", read_drops);
    reg_read(A_READ_DROPS, RD_EXACT, read_drops);
    reg_write_one(A_READ_DROPS, 0);
    reg_read(A_READ_DROPS, RD_EXACT, 0);
    wait_quiet();

    // a full queue from every word position
    // Sixteen one-word records fill the queue exactly and none may be dropped.
    // One more record between the rounds moves the queue's first word by one
    // position, so sixteen rounds hold it full from every position.
    addresses = '{A_ID, A_SEED, A_SEED + 1, A_SEED + 2, A_SEED + 3, A_THRESHOLD, A_THRESHOLD + 1,
                  A_THRESHOLD + 2, A_THRESHOLD + 3, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26};
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      tx_policy = TX_LOW;
      wait_mac_cycles(4);
      foreach (addresses[i]) read_known(addresses[(i + round) % 16]);
      wait_rx_empty();
      wait_mac_cycles(60);
      check(mac_tx_valid === 1'b1, $sformatf("round %0d: no record waiting with the queue full", round));
      tx_policy = TX_ALWAYS;
      wait_quiet();
      read_known(A_ID);
      wait_quiet();
    end

    // write data words with a reserved bit set are malformed and not written
    reserved = '{64'h0000_0001_0000_0123, 64'h0000_8000_0000_0456, 64'h8000_0000_0000_0789,
                 64'h0200_0000_0000_0ABC};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      packet_add(header_word(8'h02, A_THRESHOLD + i), -1, 0);
      packet_add(reserved[i], -1, 0);
      packet_send();
      expect_error(0, 0, 0, 4, 0, 0);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) reg_read(A_THRESHOLD + p, RD_EXACT, threshold_register[p]);
    wait_quiet();
  endtask

  // ==========================================================================
  // abort
  // ==========================================================================
  // Events of bursts that end at different cycles leave in that order.
  function automatic void expect_order(int earlier, int later);
    int first;
    int second;
    first = stream_position(earlier);
    second = stream_position(later);
    check(first >= 0 && second > first,
          $sformatf("record of port %0d start %0d at place %0d, record of port %0d start %0d at place %0d",
                    burst_port[earlier], burst_start[earlier], first,
                    burst_port[later], burst_start[later], second));
  endfunction

  task automatic run_abort();
    int          ids    [$];
    int          id;
    int          places [4];
    int          lower;
    int          upper;
    logic [31:0] base;
    boot();
    tx_policy = TX_RANDOM;
    idle_valid = 1;

    // one invalid tap in the first, middle and last preamble cycle
    places = '{-1, 0, 128, 255};
    base = timer + 500;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      id = plan(p, epoch, base, p, set_index(p, 0), (places[p] < 0) ? K_LOAD : K_ABORT);
      burst_abort_at[id] = places[p];
      burst_abort_length[id] = 1;
      ids.push_back(id);
    end

    // the following bursts on every port are back to back and complete
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      ids.push_back(plan(p, epoch, base + 256, 4 + p, set_index(p, 1)));
    send_entries(ids);
    wait_all(ids);
    wait_quiet();

    // several invalid taps, then a burst with invalid taps just outside it
    ids.delete();
    base = timer + 500;
    id = plan(1, epoch, base, 9, set_index(1, 2), K_ABORT);
    burst_abort_at[id] = 30;
    burst_abort_length[id] = 40;
    ids.push_back(id);
    id = plan(2, epoch, base + 100, 10, set_index(2, 2));
    ids.push_back(id);
    send_entries(ids);
    idle_valid = 0;
    wait_all(ids);
    wait_quiet();

    // an abort on each port that ends three cycles after a burst of the
    // next port, whose result comes first
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      ids.delete();
      base = timer + 400;
      ids.push_back(plan((k + 1) % 4, epoch, base, k, set_index((k + 1) % 4, 2)));
      id = plan(k, epoch, base + 3, 4 + k, set_index(k, 3), K_ABORT);
      burst_abort_at[id] = 100 + 40 * k;
      burst_abort_length[id] = 1;
      ids.push_back(id);
      send_entries(ids);
      wait_all(ids);
      wait_quiet();
      expect_order(ids[0], ids[1]);
    end

    // an abort one cycle behind two captures that wait for the refine stage
    ids.delete();
    base = timer + 400;
    ids.push_back(plan(0, epoch, base, 8, set_index(0, 4)));
    ids.push_back(plan(2, epoch, base, 9, set_index(2, 4)));
    id = plan(1, epoch, base + 1, 10, set_index(1, 4), K_ABORT);
    burst_abort_at[id] = 60;
    burst_abort_length[id] = 1;
    ids.push_back(id);
    send_entries(ids);
    wait_all(ids);
    wait_quiet();
    expect_order(ids[0], ids[1]);
    expect_order(ids[1], ids[2]);

    // One port ends two cycles ahead of two others, in every rotation. The
    // higher of the two is read back by lane 1 and then runs a second burst.
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      ids.delete();
      base = timer + 400;
      lower = ((j + 1) % 4 < (j + 2) % 4) ? (j + 1) % 4 : (j + 2) % 4;
      upper = ((j + 1) % 4 < (j + 2) % 4) ? (j + 2) % 4 : (j + 1) % 4;
      /*verilator unroll_disable*/
      for (int b = 0; b < 2; b++) begin
        ids.push_back(plan(j, epoch, base + 256 * b, 3 * b, set_index(j, b)));
        ids.push_back(plan(lower, epoch, base + 256 * b + 2, 3 * b + 1, set_index(lower, b)));
        ids.push_back(plan(upper, epoch, base + 256 * b + 2, 3 * b + 2, set_index(upper, b)));
      end
      send_entries(ids);
      wait_all(ids);
      wait_quiet();
      expect_order(ids[0], ids[1]);
      expect_order(ids[1], ids[2]);
    end
    reg_read(A_ABORTS, RD_EXACT, aborts);
    reg_read(A_ENTRY_DROPS, RD_EXACT, 0);
  endtask

  // ==========================================================================
  // error_burst
  // ==========================================================================
  localparam int BURST_ROUNDS = 8;

  // Time from the last clk_mac rising edge to a clk_core rising edge at the
  // given time, which may lie a few periods ahead.
  function automatic real mac_lag(real at);
    real since;
    since = at - mac_rise_ns;
    return since - MAC_PERIOD * $floor(since / MAC_PERIOD);
  endfunction

  // time_sync in the first cycle whose clk_core edge lags clk_mac by about
  // the given time
  task automatic sync_at_lag(real lag);
    real distance;
    int  guard;
    guard = 0;
    do begin
      @(posedge clk_core);
      guard++;
      distance = mac_lag($realtime + core_period) - lag;
      distance = distance - MAC_PERIOD * $floor(distance / MAC_PERIOD + 0.5);
    end while ((distance > 0.06 || distance < -0.06) && guard < 1000);
    sync_request = 1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic wait_reads(int count);
    int guard;
    guard = 0;
    while (reads_seen < count && guard < 5000) begin
      @(posedge clk_core);
      guard++;
    end
    check(reads_seen >= count, "read response never arrived");
  endtask

  // Sixteen queued entries expire at one time_sync and give sixteen one-word
  // error records in consecutive cycles, which the 16-word transmit queue
  // must take whole (Interface, Section 8). Each round puts the time_sync at
  // another eighth of the clk_mac period, because how far the crossing has
  // drained by the sixteenth record depends on that phase.
  task automatic run_error_burst();
    int          ids    [$];
    int          id;
    int          earlier;
    real         lag;
    logic [31:0] base;
    boot();
    tx_policy = TX_ALWAYS;
    idle_valid = 0;

    /*verilator unroll_disable*/
    for (int round = 0; round < BURST_ROUNDS; round++) begin
      lag = MAC_PERIOD * round / BURST_ROUNDS;

      // no burst, transmit path empty
      wait_quiet();
      check(mac_tx_valid === 1'b0, $sformatf("round %0d: mac_tx_valid high before the entries", round));

      // four legal entries on every port, all queued
      ids.delete();
      base = timer + 3000;
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 4; i++) begin
          id = plan(p, epoch, base + 300 * i + 8 * p, 4 * p + i, set_index(p, i), K_DROP, 7);
          burst_drive[id] = 0;
          ids.push_back(id);
        end
      send_entries(ids);
      wait_rx_empty();
      wait_cycles(100);
      earlier = reads_seen;
      reg_read(A_STATUS, RD_MASK, {22'd0, 4'b1111, 4'b0000, 1'b1, epoch}, 32'h0000_03FF);
      wait_reads(earlier + 1);
      wait_cycles(20);
      check(mac_tx_valid === 1'b0, $sformatf("round %0d: mac_tx_valid high before the time_sync", round));

      // sixteen code 7 records
      earlier = errors_seen;
      sync_at_lag(lag);
      wait_quiet();
      check(errors_seen - earlier == 16,
            $sformatf("round %0d, time_sync %0.3f ns after a clk_mac edge: %0d of 16 error records sent",
                      round, lag, errors_seen - earlier));
      finalize_records();
      reg_read(A_RECORD_DROPS, RD_EXACT, 0);
      reg_write_one(A_RECORD_DROPS, 0);
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // sync_edge
  // ==========================================================================
  // time_sync high in the cycle with T = value, back at T = 0 on return
  task automatic sync_in_cycle(logic [31:0] value);
    wait_until_timer(value - 1);
    check(timer == value - 1, $sformatf("bench passed T = %0d before its time_sync", value - 1));
    sync_request = 1;
    @(posedge clk_core);
    check(time_sync === 1'b1 && timer == value, $sformatf("bench put time_sync at T = %0d, not %0d", timer, value));
    @(posedge clk_core);
  endtask

  // two time_sync cycles, the given number of cycles apart
  task automatic sync_twice(int gap);
    sync_request = 1;
    @(posedge clk_core);
    check(time_sync === 1'b1, "bench put no first time_sync");
    repeat (gap - 1) @(posedge clk_core);
    sync_request = 1;
    @(posedge clk_core);
    check(time_sync === 1'b1 && timer == gap - 1,
          $sformatf("bench put the second time_sync at T = %0d, not %0d", timer, gap - 1));
    @(posedge clk_core);
  endtask

  // The expected record is checked here, so that its failure names the step.
  function automatic void expect_seen(int error, string step);
    check(error_seen[error],
          $sformatf("%s: no error record for port %0d epoch %0d tag %0d code %0d start %0d", step,
                    error_port[error], error_epoch[error], error_tag[error], error_code[error], error_start[error]));
    error_optional[error] = 1;
  endfunction

  // Entries whose epoch ends by time_sync in the cycle of their start, in
  // the cycles before it and in the cycle in which a held entry turns late
  // (Interface, Sections 5.2, 6.1 and 6.2).
  task automatic run_sync_edge();
    int          id;
    int          error;
    int          preamble;
    bit          loaded;
    int          offsets [2];
    int          gaps    [2];
    int          codes   [2];
    string       step;
    logic [31:0] start;
    boot();
    tx_policy = TX_ALWAYS;
    idle_valid = 0;
    start = 301;

    // time_sync at T = S keeps the start
    time_sync_pulse();
    id = plan(0, epoch, start, 10, set_index(0, 1));
    wait_until_timer(start - 290);
    send_entry(id);
    sync_in_cycle(start);
    wait_done(id);
    check(burst_state[id] == S_DONE,
          $sformatf("time_sync in the cycle with T = S: no load word for port 0 start %0d", start));
    wait_quiet();
    finalize_records();
    reg_read(A_ENTRY_DROPS, RD_EXACT, 0);
    wait_quiet();

    // time_sync at T = S - 1 drops the entry
    // A preamble with every tap valid follows from T = 0 of the new epoch,
    // the cycle that would have had T = S, so that a start there completes.
    step = "time_sync in the cycle with T = S - 1";
    time_sync_pulse();
    id = plan(0, epoch, start, 9, set_index(0, 2), K_DROP, 7);
    burst_drive[id] = 0;
    error = error_count - 1;
    preamble = plan(0, !epoch, 0, 9, set_index(0, 2), K_NONE);
    burst_state[preamble] = S_SENT;
    wait_until_timer(start - 290);
    send_entry(id);
    wait_until_timer(start - 150);
    reg_read(A_STATUS, RD_MASK, {22'd0, 4'b0001, 4'b0000, 1'b1, epoch}, 32'h0000_03FF);
    sync_in_cycle(start - 1);
    loaded = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 256 + LATENCY_LIMIT + CONTENTION_MAX; i++) begin
      if (i == 40) reg_read(A_STATUS, RD_MASK, {22'd0, 4'b0000, 4'b0000, 1'b1, epoch}, 32'h0000_03FF);
      @(negedge clk_core);
      if (load_valid[0] === 1'b1) loaded = 1;
    end
    check(!loaded, $sformatf("%s: load_p0_valid high for the dropped entry of port 0 start %0d", step, start));
    wait_quiet();
    expect_seen(error, step);
    finalize_records();
    reg_read(A_ENTRY_DROPS, RD_EXACT, 1);
    wait_quiet();

    // time_sync at T = S - 16 and S - 15 finds the entry queued
    // The gates of an idle port open at T = S - 16, so its head entry is not
    // waiting at S - 15 and only code 7 applies.
    offsets = '{16, 15};
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      step = $sformatf("time_sync in the cycle with T = S - %0d", offsets[k]);
      time_sync_pulse();
      id = plan(1, epoch, start, 4 + k, set_index(1, k), K_DROP, 7);
      burst_drive[id] = 0;
      error = error_count - 1;
      wait_until_timer(start - 290);
      send_entry(id);
      sync_in_cycle(start - offsets[k]);
      wait_quiet();
      expect_seen(error, step);
      finalize_records();
    end

    // a held entry that turns late in the first cycle of its epoch
    // An entry of the next epoch with S = 8 is late at T = 0 of that epoch.
    // A second time_sync in that cycle also ends its epoch, and code 7 comes
    // before code 1. One a cycle later finds the entry dropped as late.
    gaps  = '{1, 2};
    codes = '{7, 1};
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      step = $sformatf("time_sync pulses %0d cycles apart", gaps[k]);
      id = plan(2, !epoch, 8, 7 + k, set_index(2, k), K_DROP, codes[k]);
      burst_drive[id] = 0;
      error = error_count - 1;
      send_entry(id);
      wait_rx_empty();
      wait_cycles(100);
      sync_twice(gaps[k]);
      wait_quiet();
      expect_seen(error, step);
      finalize_records();
    end
    reg_read(A_ENTRY_DROPS, RD_EXACT, entry_drops);
  endtask

  // ==========================================================================
  // queue_places
  // ==========================================================================
  localparam logic [63:0] TRUNCATION_WORD = 64'hFF00_0000_0000_0000;

  // Four entries on every port, all of the current epoch, dropped with code 7
  // by one time_sync. Their expected error records are added to errors.
  task automatic expire_entries(inout int errors [$]);
    int          ids [$];
    int          id;
    logic [31:0] base;
    base = timer + 3000;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++) begin
        id = plan(p, epoch, base + 300 * i + 8 * p, 4 * p + i, set_index(p, i), K_DROP, 7);
        burst_drive[id] = 0;
        ids.push_back(id);
        errors.push_back(error_count - 1);
      end
    send_entries(ids);
    wait_rx_empty();
    wait_cycles(100);
    time_sync_pulse();
    wait_cycles(200);
  endtask

  function automatic int count_seen(int errors [$]);
    int count;
    count = 0;
    foreach (errors[i]) if (error_seen[errors[i]]) count++;
    return count;
  endfunction

  task automatic wait_tx_valid();
    int guard;
    guard = 0;
    while (mac_tx_valid !== 1'b1 && guard < 1000) begin
      @(negedge clk_mac);
      guard++;
    end
  endtask

  // With mac_tx_ready low, a truncation word on mac_tx_data takes no place in
  // the 16-word transmit queue, and a word from the queue held across a core
  // reset keeps its place (Interface, Sections 3.3 and 8). Which of sixteen
  // errors from one time_sync is queued last is not specified, so the second
  // step counts the dropped one without naming it.
  task automatic run_queue_places();
    int errors [$];
    int id;
    int first;
    int reads_before;
    int guard;
    boot();
    tx_policy = TX_ALWAYS;
    idle_valid = 0;

    // result word 0 held across a core reset
    id = plan(3, epoch, timer + 300, 4, set_index(3, 3));
    send_entry(id);
    wait_until_timer(burst_start[id] + 200);
    tx_policy = TX_LOW;
    wait_done(id);
    wait_cycles(80);
    check(mac_tx_valid === 1'b1 && mac_tx_data[63:56] == 8'h01,
          "no result record word 0 waiting before the core reset");
    cut_rule = 1;
    reset_pulse(1, 0);

    // word 0 taken, truncation word left waiting
    tx_taken_one = 0;
    tx_policy = TX_ONE_THEN_LOW;
    guard = 0;
    while (!tx_taken_one && guard < 1000) begin
      @(negedge clk_mac);
      guard++;
    end
    check(tx_taken_one, "word 0 of the cut record never taken after the core reset");
    wait_tx_valid();
    check(mac_tx_valid === 1'b1 && mac_tx_data === TRUNCATION_WORD && mac_tx_last === 1'b1,
          $sformatf("no truncation word waiting after word 0 of the cut record, mac_tx_data %h", mac_tx_data));

    // sixteen error records fit beside it
    sync_after_core_reset();
    errors.delete();
    first = stream_first.size();
    expire_entries(errors);
    check(mac_tx_valid === 1'b1 && mac_tx_data === TRUNCATION_WORD,
          "truncation word no longer waiting after the sixteen error records");
    tx_policy = TX_ALWAYS;
    wait_quiet();
    check(count_seen(errors) == 16,
          $sformatf("truncation word waiting: %0d of 16 error records sent", count_seen(errors)));
    check(truncations == 1, $sformatf("%0d truncation words after the cut record", truncations));
    check(stream_first.size() == first + 17 && stream_first[first][63:56] == 8'h01,
          $sformatf("%0d records after ready rose, the cut record not first", stream_first.size() - first));
    finalize_records();
    reg_read(A_RECORD_DROPS, RD_EXACT, 0);
    reg_read(A_ENTRY_DROPS, RD_EXACT, 16);
    wait_quiet();

    // read response held across a core reset
    tx_policy = TX_LOW;
    wait_mac_cycles(2);
    reg_read(A_ID, RD_EXACT, 32'h464F4500 + R);
    wait_rx_empty();
    wait_tx_valid();
    check(mac_tx_valid === 1'b1 && mac_tx_data[63:56] == 8'h03 && mac_tx_data[47:40] == A_ID,
          $sformatf("no read response waiting before the core reset, mac_tx_data %h", mac_tx_data));
    reads_before = reads_seen;
    reset_pulse(1, 0);

    // fifteen error records fit and the sixteenth is dropped
    sync_after_core_reset();
    errors.delete();
    first = stream_first.size();
    expire_entries(errors);
    check(mac_tx_valid === 1'b1 && mac_tx_data[63:56] == 8'h03,
          "read response no longer waiting after the sixteen error records");
    tx_policy = TX_ALWAYS;
    wait_quiet();
    check(count_seen(errors) == 15,
          $sformatf("read response held across the reset: %0d of 16 error records sent, 15 expected",
                    count_seen(errors)));
    check(reads_seen == reads_before + 1 && stream_first.size() == first + 16 &&
          stream_first[first][63:56] == 8'h03,
          $sformatf("%0d records after ready rose, the held read response not first", stream_first.size() - first));
    foreach (errors[i]) error_optional[errors[i]] = 1;
    finalize_records();

    // next record queued carries the dropped bit
    // The bench's own drop accounting follows results and reads alone, so
    // the dropped error record is entered here by hand.
    record_drops = 1;
    flag_pending = 1;
    reg_read(A_RECORD_DROPS, RD_EXACT, 1);
    reg_read(A_ENTRY_DROPS, RD_EXACT, 16);
  endtask
