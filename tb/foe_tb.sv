// ============================================================================
// foe_tb.sv : self-checking top-level testbench of Mistassini-FOE
// ============================================================================
`timescale 1ns/1ps
`include "foe_params.vh"

module foe_tb;

  // ==========================================================================
  // Sizes and bench settings
  // ==========================================================================
  localparam int R      = `ROTATOR_PAIRS;
  localparam int HYPS   = 8 * R;
  localparam int CIRCLE = (8 * R > 32) ? 8 * R : 32;

  localparam real MAC_PERIOD     = 2.56;
  localparam real SAMPLE_AHEAD   = 0.05;
  localparam real RESET_MIN_NS   = 128.0;
  localparam int  LATENCY_LIMIT  = 80;
  localparam int  CONTENTION_MAX = 12;
  localparam int  CONTENTION_GAP = 40;
  localparam int  RECORD_SETTLE  = 48;
  localparam int  ORDER_SLACK    = 64;
  localparam int  CORE_EFFECT    = 8;
  localparam int  MAC_EFFECT     = 8;
  localparam int  FEED_LEAD      = 700;
  localparam int  MAX_FAILS      = 25;

  localparam int MAX_BURSTS  = 2048;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_ERRORS  = 512;
  localparam int MAX_READS   = 2048;

  // acquisition kinds
  localparam int K_LOAD  = 0;
  localparam int K_ABORT = 1;
  localparam int K_DROP  = 2;
  localparam int K_NONE  = 3;

  // acquisition states
  localparam int S_PLANNED   = 0;
  localparam int S_QUEUED    = 1;
  localparam int S_SENT      = 2;
  localparam int S_STARTED   = 3;
  localparam int S_DONE      = 4;
  localparam int S_CANCELLED = 5;

  // read response kinds
  localparam int RD_EXACT  = 0;
  localparam int RD_RANGE  = 1;
  localparam int RD_MASK   = 2;
  localparam int RD_EITHER = 3;

  // transmit ready policies
  localparam int TX_ALWAYS       = 0;
  localparam int TX_RANDOM       = 1;
  localparam int TX_LOW          = 2;
  localparam int TX_ONE_THEN_LOW = 3;

  // register addresses
  localparam logic [7:0] A_ID           = 8'h00;
  localparam logic [7:0] A_SEED         = 8'h04;
  localparam logic [7:0] A_THRESHOLD    = 8'h08;
  localparam logic [7:0] A_RECORD_DROPS = 8'h10;
  localparam logic [7:0] A_READ_DROPS   = 8'h11;
  localparam logic [7:0] A_ENTRY_DROPS  = 8'h12;
  localparam logic [7:0] A_ABORTS       = 8'h13;
  localparam logic [7:0] A_TIMER        = 8'h14;
  localparam logic [7:0] A_STATUS       = 8'h15;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk_core   = 0;
  logic         clk_mac    = 0;
  logic         scan_clk   = 0;
  logic         rst_core_n = 0;
  logic         rst_mac_n  = 0;
  logic [575:0] tap_data   [4];
  logic         tap_valid  [4];
  wire  [47:0]  load_word    [4];
  wire          load_valid   [4];
  logic        time_sync    = 0;
  logic [63:0] mac_rx_data  = '0;
  logic        mac_rx_last  = 0;
  logic        mac_rx_valid = 0;
  wire          mac_rx_ready;
  wire  [63:0]  mac_tx_data;
  wire          mac_tx_last;
  wire          mac_tx_valid;
  logic        mac_tx_ready = 0;
  logic        test_mode    = 0;
  logic        scan_en      = 0;
  logic [39:0] scan_in      = '0;
  // scan_out is left unchecked, because a stitched netlist drives its chains there.
  wire  [39:0]  scan_out;

  foe_top dut (
    .clk_core     (clk_core),
    .clk_mac      (clk_mac),
    .rst_core_n   (rst_core_n),
    .rst_mac_n    (rst_mac_n),
    .tap_p0_data  (tap_data[0]),
    .tap_p0_valid (tap_valid[0]),
    .tap_p1_data  (tap_data[1]),
    .tap_p1_valid (tap_valid[1]),
    .tap_p2_data  (tap_data[2]),
    .tap_p2_valid (tap_valid[2]),
    .tap_p3_data  (tap_data[3]),
    .tap_p3_valid (tap_valid[3]),
    .load_p0_word (load_word[0]),
    .load_p0_valid(load_valid[0]),
    .load_p1_word (load_word[1]),
    .load_p1_valid(load_valid[1]),
    .load_p2_word (load_word[2]),
    .load_p2_valid(load_valid[2]),
    .load_p3_word (load_word[3]),
    .load_p3_valid(load_valid[3]),
    .time_sync    (time_sync),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_last  (mac_rx_last),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_ready (mac_rx_ready),
    .mac_tx_data  (mac_tx_data),
    .mac_tx_last  (mac_tx_last),
    .mac_tx_valid (mac_tx_valid),
    .mac_tx_ready (mac_tx_ready),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Checks and failures
  // ==========================================================================
  int    checks    = 0;
  int    fails     = 0;
  int    cycle     = 0;
  string test_name = "";

  function automatic void fail(string what);
    fails++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, what);
    if (fails == MAX_FAILS) begin
      $display("BENCH FAIL %s stopped after %0d failures", test_name, fails);
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) fail(what);
  endfunction

  // Every loop of the bench carries unroll_disable. Verilator copies a task
  // into each caller and unrolls constant loops there, which made the bench
  // alone take many minutes to compile.
  `include "foe_tb_model.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period = 0.888;
  real mac_phase   = 0.7;

  initial begin
    #1;
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.0 + mac_phase);
    forever begin
      clk_mac = 1;
      #(MAC_PERIOD / 2.0);
      clk_mac = 0;
      #(MAC_PERIOD / 2.0);
    end
  end

  initial begin
    #1;
    forever #5.0 scan_clk = ~scan_clk;
  end

  real mac_rise_ns = 0.0;

  always @(posedge clk_mac) mac_rise_ns = $realtime;

  // ==========================================================================
  // Acquisitions
  // ==========================================================================
  int burst_count = 0;

  int          burst_port         [MAX_BURSTS];
  int          burst_epoch        [MAX_BURSTS];
  logic [31:0] burst_start        [MAX_BURSTS];
  int          burst_tag          [MAX_BURSTS];
  int          burst_set          [MAX_BURSTS];
  int          burst_kind         [MAX_BURSTS];
  int          burst_state        [MAX_BURSTS];
  int          burst_abort_at     [MAX_BURSTS];
  int          burst_abort_length [MAX_BURSTS];
  bit          burst_drive        [MAX_BURSTS];
  bit          burst_fed          [MAX_BURSTS];
  bit          burst_optional     [MAX_BURSTS];
  bit          burst_dynamic      [MAX_BURSTS];
  int          burst_lead         [MAX_BURSTS];
  int          burst_last         [MAX_BURSTS];
  int          burst_load         [MAX_BURSTS];
  int          burst_sent         [MAX_BURSTS];
  real         burst_first_ns     [MAX_BURSTS];
  real         burst_last_ns      [MAX_BURSTS];
  logic [47:0] burst_word         [MAX_BURSTS];
  logic [47:0] burst_expect       [MAX_BURSTS];

  int port_list [4][$];
  int port_next [4];
  int inflight  [4][$];
  int active    [4];
  int offset    [4];

  // ==========================================================================
  // Expected records
  // ==========================================================================
  // Results and read responses are kept in the order in which they are
  // produced, so that a gap on the stream can be told from a reordering.
  int order_count     = 0;
  int order_first     = 0;
  int order_kind      [MAX_RECORDS];
  int order_source    [MAX_RECORDS];
  int order_cycle     [MAX_RECORDS];
  bit order_seen      [MAX_RECORDS];
  bit order_gone      [MAX_RECORDS];
  bit order_optional  [MAX_RECORDS];
  bit order_droppable [MAX_RECORDS];
  bit order_unsure    [MAX_RECORDS];
  int last_seen_index [2];
  int max_seen_cycle    [2];

  int          read_count   = 0;
  logic [7:0]  read_address [MAX_READS];
  int          read_kind    [MAX_READS];
  logic [31:0] read_value   [MAX_READS];
  logic [31:0] read_other   [MAX_READS];
  bit          read_cut     [MAX_READS];

  int          error_count    = 0;
  int          error_port     [MAX_ERRORS];
  int          error_epoch    [MAX_ERRORS];
  int          error_tag      [MAX_ERRORS];
  int          error_code     [MAX_ERRORS];
  logic [31:0] error_start    [MAX_ERRORS];
  bit          error_optional [MAX_ERRORS];
  bit          error_seen     [MAX_ERRORS];

  bit drop_window  = 0;
  bit flag_pending = 0;
  int record_drops = 0;
  int read_drops   = 0;
  int entry_drops  = 0;
  int aborts       = 0;
  int results_seen = 0;
  int errors_seen  = 0;
  int reads_seen   = 0;
  int truncations  = 0;
  int records_lost = 0;

  // ==========================================================================
  // Register mirror
  // ==========================================================================
  logic [30:0] seed_register      [4];
  int          threshold_register [4];

  function automatic void mirror_reset();
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      seed_register[p]      = 31'(32'h5A5A5A5A + p);
      threshold_register[p] = 0;
    end
    record_drops = 0;
    read_drops   = 0;
    entry_drops  = 0;
    aborts       = 0;
  endfunction

  // ==========================================================================
  // Core side
  // ==========================================================================
  logic [31:0]  timer            = 0;
  bit           epoch            = 0;
  bit           running          = 0;
  bit           sync_request     = 0;
  bit           sync_counts      = 1;
  bit           sync_driven      = 0;
  int           since_core_fall  = 1000000;
  int           since_core_rise  = 1000000;
  bit           core_seen_low    = 0;
  bit           word_zero        [4];
  bit           last_valid       [4];
  logic [47:0]  last_word        [4];
  bit           idle_noise       = 1;
  int           idle_valid       = 0;
  logic [575:0] noise_words      [16];
  int           latency_base     = -1;
  int           latency_seen     [$];
  int           mac_window_until = -1;

  int          pending_cycle     [$];
  logic [63:0] pending_first     [$];
  logic [63:0] pending_second    [$];
  bit          pending_truncated [$];

  // Acquisitions of other ports that end close to this one delay it.
  function automatic bit uncontended(int id);
    /*verilator unroll_disable*/
    for (int j = 0; j < burst_count; j++) begin
      if (j == id || burst_port[j] == burst_port[id]) continue;
      if (burst_state[j] < S_STARTED || burst_state[j] == S_CANCELLED) continue;
      if (burst_kind[j] != K_LOAD && burst_kind[j] != K_ABORT) continue;
      if (burst_last[j] < burst_last[id] - CONTENTION_GAP || burst_last[j] > burst_last[id] + CONTENTION_GAP) continue;
      if (burst_last[j] == burst_last[id] && burst_port[j] > burst_port[id]) continue;
      return 0;
    end
    return 1;
  endfunction

  function automatic void take_load(int p, logic [47:0] word);
    int id;
    int latency;
    if (inflight[p].size() == 0) begin
      fail($sformatf("load_p%0d_valid with no acquisition in flight, word %h", p, word));
      return;
    end
    id = inflight[p].pop_front();
    latency = cycle - burst_last[id];
    burst_load[id] = cycle;
    burst_word[id] = word;
    burst_state[id] = S_DONE;
    check(word === burst_expect[id],
          $sformatf("port %0d start %0d: load word %h, expected %h (set %0d tag %0d)",
                    p, burst_start[id], word, burst_expect[id], burst_set[id], burst_tag[id]));
    check(latency <= LATENCY_LIMIT + CONTENTION_MAX,
          $sformatf("port %0d start %0d: load latency %0d cycles", p, burst_start[id], latency));
    if (uncontended(id)) begin
      if (latency_base < 0) begin
        latency_base = latency;
        check(latency <= LATENCY_LIMIT,
              $sformatf("uncontended load latency %0d cycles over %0d", latency, LATENCY_LIMIT));
      end else
        check(latency == latency_base,
              $sformatf("port %0d start %0d: uncontended latency %0d, earlier %0d",
                        p, burst_start[id], latency, latency_base));
    end
    latency_seen.push_back(id);
    order_add(1, id, cycle, burst_optional[id] || cycle <= mac_window_until);
  endfunction

  // Every latency lies between the uncontended one and the contention bound.
  task automatic check_latencies();
    int id;
    int highest;
    highest = -1;
    foreach (latency_seen[i])
      if (burst_load[latency_seen[i]] - burst_last[latency_seen[i]] > highest)
        highest = burst_load[latency_seen[i]] - burst_last[latency_seen[i]];
    if (latency_seen.size() > 0)
      $display("load latency: uncontended %0d cycles, highest %0d cycles over %0d load words",
               latency_base, highest, latency_seen.size());
    foreach (latency_seen[i]) begin
      id = latency_seen[i];
      if (latency_base >= 0)
        check(burst_load[id] - burst_last[id] >= latency_base &&
              burst_load[id] - burst_last[id] <= latency_base + CONTENTION_MAX,
              $sformatf("port %0d start %0d: latency %0d outside %0d to %0d", burst_port[id], burst_start[id],
                        burst_load[id] - burst_last[id], latency_base, latency_base + CONTENTION_MAX));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < burst_count; i++)
      for (int j = 0; j < burst_count; j++)
        if (burst_kind[i] == K_LOAD && burst_kind[j] == K_LOAD && burst_load[i] >= 0 && burst_load[j] >= 0 &&
            burst_port[i] < burst_port[j] &&
            burst_last[i] == burst_last[j])
          check(burst_load[i] <= burst_load[j],
                $sformatf("tie lost by port %0d to port %0d (last word in cycle %0d)",
                          burst_port[i], burst_port[j], burst_last[i]));
  endtask

  function automatic void start_acquisition(int p, int id);
    active[p] = id;
    offset[p] = 0;
    burst_state[id] = S_STARTED;
    burst_first_ns[id] = $realtime;
  endfunction

  function automatic void drive_taps(int p);
    int id;
    if (active[p] < 0) begin
      /*verilator unroll_disable*/
      for (int i = port_next[p]; i < port_list[p].size(); i++) begin
        id = port_list[p][i];
        if (burst_state[id] == S_SENT && burst_drive[id] && running && core_seen_low == 0 &&
            burst_epoch[id] == epoch && burst_start[id] == timer) begin
          start_acquisition(p, id);
          break;
        end
      end
    end
    if (active[p] >= 0) begin
      id           = active[p];
      tap_data[p]  = set_taps[burst_set[id]][offset[p]];
      tap_valid[p] = !(burst_abort_at[id] >= 0 && offset[p] >= burst_abort_at[id] &&
                       offset[p] < burst_abort_at[id] + burst_abort_length[id]);
      if (offset[p] == 255) begin
        burst_last[id] = cycle;
        burst_last_ns[id] = $realtime;
        if (burst_kind[id] == K_LOAD && burst_state[id] == S_STARTED)
          inflight[p].push_back(id);
        else if (burst_state[id] == S_STARTED)
          burst_state[id] = S_DONE;
        active[p] = -1;
      end
      offset[p]++;
    end else begin
      tap_data[p]  = idle_noise ? noise_words[$urandom_range(15)] : '0;
      tap_valid[p] = (idle_valid == 1) || (idle_valid == 2 && $urandom_range(1) == 1);
    end
    while (port_next[p] < port_list[p].size() &&
           burst_state[port_list[p][port_next[p]]] >= S_STARTED)
      port_next[p]++;
  endfunction

  function automatic void check_loads();
    bit quiet;
    quiet = (rst_core_n == 0 && since_core_fall >= CORE_EFFECT);
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      if (cycle < CORE_EFFECT) continue;
      if (quiet) begin
        word_zero[p] = 1;
        check(load_valid[p] == 0, $sformatf("load_p%0d_valid high during core reset", p));
      end
      if (load_valid[p] === 1'b1) begin
        check(!last_valid[p], $sformatf("load_p%0d_valid high in two consecutive cycles", p));
        if (!quiet) take_load(p, load_word[p]);
        word_zero[p] = 0;
      end else if (word_zero[p]) begin
        check(load_word[p] === 48'd0,
              $sformatf("load_p%0d_word %h after core reset, not 0", p, load_word[p]));
      end else if (cycle > CORE_EFFECT && rst_core_n == 1) begin
        check(load_word[p] === last_word[p],
              $sformatf("load_p%0d_word changed from %h to %h without valid", p, last_word[p], load_word[p]));
      end
      last_valid[p] = (load_valid[p] === 1'b1);
      last_word[p]  = load_word[p];
      while (inflight[p].size() > 0 &&
             cycle - burst_last[inflight[p][0]] > LATENCY_LIMIT + CONTENTION_MAX) begin
        if (!burst_optional[inflight[p][0]])
          fail($sformatf("port %0d start %0d: no load word within %0d cycles of the last preamble word",
                         p, burst_start[inflight[p][0]], LATENCY_LIMIT + CONTENTION_MAX));
        burst_state[inflight[p][0]] = S_CANCELLED;
        void'(inflight[p].pop_front());
      end
    end
  endfunction

  always @(negedge clk_core) begin
    cycle++;
    if (rst_core_n == 0) begin
      since_core_fall = core_seen_low ? since_core_fall + 1 : 1;
      core_seen_low = 1;
    end else begin
      since_core_rise = core_seen_low ? 1 : since_core_rise + 1;
      core_seen_low = 0;
    end

    // time base
    if (sync_driven && sync_counts) begin
      timer = 0;
      epoch = !epoch;
      running = 1;
    end else if (running)
      timer = timer + 1;

    if (rst_core_n == 0 && since_core_fall == CORE_EFFECT)
      for (int p = 0; p < 4; p++) begin
        foreach (inflight[p][i]) burst_state[inflight[p][i]] = S_CANCELLED;
        inflight[p].delete();
        if (active[p] >= 0) burst_state[active[p]] = S_CANCELLED;
        active[p] = -1;
      end

    check_loads();

    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      drive_taps(p);

    sync_driven  = sync_request;
    time_sync    = sync_request;
    sync_request = 0;

    while (pending_cycle.size() > 0 && cycle - pending_cycle[0] >= RECORD_SETTLE) begin
      take_record(pending_first[0], pending_second[0], pending_truncated[0]);
      void'(pending_cycle.pop_front());
      void'(pending_first.pop_front());
      void'(pending_second.pop_front());
      void'(pending_truncated.pop_front());
    end
  end

  // ==========================================================================
  // MAC side
  // ==========================================================================
  int          mac_cycle           = 0;
  logic [63:0] rx_word             [$];
  bit          rx_last             [$];
  int          rx_source           [$];
  int          rx_gap              [$];
  int          rx_packet           [$];
  bit          rx_showing          = 0;
  int          rx_open             = -1;
  int          packet_count        = 0;
  int          rx_transfers        = 0;
  int          since_mac_fall      = 1000000;
  int          since_mac_rise      = 1000000;
  int          since_core_fall_mac = 1000000;
  int          since_core_rise_mac = 1000000;
  bit          mac_seen_low        = 0;
  bit          core_low_mac        = 0;

  int          tx_policy      = TX_ALWAYS;
  int          tx_random_pct  = 70;
  bit          tx_taken_one   = 0;
  bit          tx_waiting     = 0;
  logic [63:0] tx_hold_data   = '0;
  bit          tx_hold_last   = 0;
  int          tx_words       = 0;
  int          tx_idle_cycles = 0;

  bit          record_open       = 0;
  logic [63:0] record_first_word = '0;
  bit          cut_allowed       = 0;
  int          cut_rule          = 0;
  bit          cut_armed         = 0;
  int          cut_until         = -1;

  // The bench's MAC drops an unfinished packet when its own reset arrives.
  function automatic void abandon_packet();
    int packet;
    if (rx_word.size() == 0) return;
    packet = rx_packet[0];
    if (rx_open != packet && !rx_showing) return;
    while (rx_word.size() > 0 && rx_packet[0] == packet) begin
      forget_ref(rx_source[0]);
      void'(rx_word.pop_front());
      void'(rx_last.pop_front());
      void'(rx_source.pop_front());
      void'(rx_gap.pop_front());
      void'(rx_packet.pop_front());
    end
    rx_open = -1;
    rx_showing = 0;
  endfunction

  function automatic void forget_ref(int source);
    if (source >= 0) begin
      if (burst_state[source] <= S_QUEUED) burst_state[source] = S_CANCELLED;
    end else if (source <= -2) begin
      read_cut[-2 - source] = 1;
    end
  endfunction

  function automatic void word_transferred(int source);
    int id;
    rx_transfers++;
    if (source >= 0) begin
      id = source;
      if (burst_state[id] == S_QUEUED) burst_state[id] = S_SENT;
      burst_sent[id] = cycle;
    end else if (source <= -2) begin
      id = -2 - source;
      order_add(3, id, cycle, read_cut[id] || cycle <= mac_window_until);
    end
  endfunction

  function automatic void present_word();
    int id;
    if (rx_source[0] >= 0 && burst_dynamic[rx_source[0]]) begin
      id = rx_source[0];
      burst_start[id] = timer + burst_lead[id];
      burst_dynamic[id] = 0;
      rx_word[0] = entry_word(burst_port[id], burst_epoch[id], burst_tag[id], burst_start[id]);
    end
    mac_rx_valid = 1;
    mac_rx_data  = rx_word[0];
    mac_rx_last  = rx_last[0];
    rx_showing   = 1;
  endfunction

  function automatic void monitor_word(logic [63:0] data, bit last);
    tx_words++;
    if (!record_open) begin
      case (data[63:56])
        8'h01: begin
          check(!last, $sformatf("result record word 0 %h carries mac_tx_last", data));
          record_open = 1;
          record_first_word = data;
          if (cut_armed || mac_cycle <= cut_until) cut_allowed = 1;
          cut_armed = 0;
        end
        8'h03, 8'h04: begin
          cut_armed = 0;
          check(last, $sformatf("one-word record %h without mac_tx_last", data));
          queue_record(data, '0, 0);
        end
        8'hFF: fail($sformatf("truncation word %h with no record open", data));
        default: fail($sformatf("record of unknown type %h", data));
      endcase
    end else begin
      record_open = 0;
      if (data == 64'hFF00_0000_0000_0000 && last) begin
        check(cut_allowed, "truncation word without a core reset in the record");
        check(cut_rule != 2, "truncation word after the held last word of a record");
        truncations++;
        queue_record(record_first_word, '0, 1);
      end else begin
        check(last, $sformatf("result record word 1 %h without mac_tx_last", data));
        check(cut_rule != 1, $sformatf("core reset cut record %h, next word %h is no truncation word",
                                       record_first_word, data));
        queue_record(record_first_word, data, 0);
      end
      cut_allowed = 0;
      cut_rule = 0;
    end
  endfunction

  function automatic void queue_record(logic [63:0] w0, logic [63:0] w1, bit truncated);
    pending_cycle.push_back(cycle);
    pending_first.push_back(w0);
    pending_second.push_back(w1);
    pending_truncated.push_back(truncated);
  endfunction

  always @(negedge clk_mac) begin
    mac_cycle++;

    // receive stream
    if (rst_mac_n == 0) begin
      mac_rx_valid = 0;
      mac_rx_data  = '0;
      mac_rx_last  = 0;
      rx_showing   = 0;
    end else if (!rx_showing) begin
      if (rx_word.size() > 0 && rx_gap[0] > 0) begin
        rx_gap[0]--;
        mac_rx_valid = 0;
        mac_rx_data  = '0;
        mac_rx_last  = 0;
      end else if (rx_word.size() > 0)
        present_word();
      else begin
        mac_rx_valid = 0;
        mac_rx_data  = '0;
        mac_rx_last  = 0;
      end
    end

    // transmit ready
    if (rst_mac_n == 0)
      mac_tx_ready = 0;
    else case (tx_policy)
      TX_ALWAYS:       mac_tx_ready = 1;
      TX_RANDOM:       mac_tx_ready = ($urandom_range(99) < tx_random_pct);
      TX_LOW:          mac_tx_ready = 0;
      TX_ONE_THEN_LOW: mac_tx_ready = !tx_taken_one;
      default:         mac_tx_ready = 1;
    endcase

    #(MAC_PERIOD / 2.0 - SAMPLE_AHEAD);
    sample_mac();
  end

  function automatic void sample_mac();
    bit ready_low;
    if (rst_mac_n == 0) begin
      since_mac_fall = mac_seen_low ? since_mac_fall + 1 : 1;
      mac_seen_low = 1;
    end else begin
      since_mac_rise = mac_seen_low ? 1 : since_mac_rise + 1;
      mac_seen_low = 0;
    end
    if (rst_core_n == 0) begin
      since_core_fall_mac = core_low_mac ? since_core_fall_mac + 1 : 1;
      core_low_mac = 1;
    end else begin
      since_core_rise_mac = core_low_mac ? 1 : since_core_rise_mac + 1;
      core_low_mac = 0;
    end
    if (mac_cycle < MAC_EFFECT) return;

    // reset windows
    ready_low = (rst_mac_n == 0 && since_mac_fall >= MAC_EFFECT) ||
                (rst_core_n == 0 && since_core_fall_mac >= MAC_EFFECT) ||
                (rst_mac_n == 1 && since_mac_rise <= 4) ||
                (rst_core_n == 1 && since_core_rise_mac <= 4);
    if (ready_low)
      check(mac_rx_ready !== 1'b1, "mac_rx_ready high while a reset holds the receive side");
    if (rst_mac_n == 0 && since_mac_fall >= MAC_EFFECT)
      check(mac_tx_valid !== 1'b1, "mac_tx_valid high during the MAC reset");

    // receive handshake
    if (rx_showing && mac_rx_valid && mac_rx_ready === 1'b1) begin
      word_transferred(rx_source[0]);
      rx_open = rx_last[0] ? -1 : rx_packet[0];
      void'(rx_word.pop_front());
      void'(rx_last.pop_front());
      void'(rx_source.pop_front());
      void'(rx_gap.pop_front());
      void'(rx_packet.pop_front());
      rx_showing = 0;
    end

    // transmit handshake rules
    if (mac_tx_valid !== 1'b1)
      check(mac_tx_data === 64'd0 && mac_tx_last === 1'b0,
            $sformatf("mac_tx_data %h or mac_tx_last %b while mac_tx_valid is low", mac_tx_data, mac_tx_last));
    if (tx_waiting && !(rst_mac_n == 0 || since_mac_rise <= 1)) begin
      check(mac_tx_valid === 1'b1, "mac_tx_valid fell while its word waited for mac_tx_ready");
      check(mac_tx_data === tx_hold_data && mac_tx_last === tx_hold_last,
            $sformatf("mac_tx_data changed from %h to %h while waiting", tx_hold_data, mac_tx_data));
    end
    if (rst_mac_n == 0) begin
      tx_waiting = 0;
      return;
    end
    if (mac_tx_valid === 1'b1 && mac_tx_ready) begin
      monitor_word(mac_tx_data, mac_tx_last);
      if (tx_policy == TX_ONE_THEN_LOW) tx_taken_one = 1;
      tx_idle_cycles = 0;
    end else
      tx_idle_cycles++;
    tx_waiting   = (mac_tx_valid === 1'b1) && !mac_tx_ready;
    tx_hold_data = mac_tx_data;
    tx_hold_last = mac_tx_last;
  endfunction

  // ==========================================================================
  // Record matching
  // ==========================================================================
  function automatic void order_add(int kind, int source, int estimate, bit optional);
    if (order_count >= MAX_RECORDS) begin
      fail("bench record table full");
      return;
    end
    order_kind[order_count]      = kind;
    order_source[order_count]    = source;
    order_cycle[order_count]     = estimate;
    order_seen[order_count]      = 0;
    order_gone[order_count]      = 0;
    order_optional[order_count]  = optional;
    order_droppable[order_count] = drop_window;
    order_unsure[order_count]    = 0;
    order_count++;
  endfunction

  function automatic int order_slot(int kind);
    return (kind == 1) ? 0 : 1;
  endfunction

  function automatic void count_drop(int i);
    if (order_kind[i] == 1) record_drops++;
    else read_drops++;
  endfunction

  function automatic string order_name(int i);
    if (order_kind[i] == 1)
      return $sformatf("result record of port %0d start %0d", burst_port[order_source[i]], burst_start[order_source[i]]);
    return $sformatf("read response of address %h", read_address[order_source[i]]);
  endfunction

  // Entries produced before the record just seen and still missing were
  // dropped, and the record must then carry the dropped bit.
  function automatic void order_and_flag(int j, bit dropped);
    int dropped_now;
    int unsure_count;
    dropped_now = 0;
    unsure_count = 0;
    if (order_gone[j])
      fail($sformatf("%s arrived after a later record", order_name(j)));
    /*verilator unroll_disable*/
    for (int i = order_first; i < j; i++) begin
      if (order_seen[i] || order_gone[i]) continue;
      if (order_kind[i] == order_kind[j] || order_cycle[i] + ORDER_SLACK < order_cycle[j]) begin
        order_gone[i] = 1;
        if (order_optional[i]) begin
          records_lost++;
          continue;
        end
        if (order_droppable[i]) begin
          count_drop(i);
          if (!order_unsure[i]) dropped_now++;
        end else
          fail($sformatf("%s missing from the stream", order_name(i)));
      end else if (order_droppable[i] && !order_optional[i]) begin
        order_unsure[i] = 1;
        unsure_count++;
      end
    end
    check(last_seen_index[order_slot(order_kind[j])] < j, $sformatf("%s out of order", order_name(j)));
    check(max_seen_cycle[1 - order_slot(order_kind[j])] <= order_cycle[j] + ORDER_SLACK,
          $sformatf("%s after a record produced well after it", order_name(j)));
    order_seen[j] = 1;
    last_seen_index[order_slot(order_kind[j])] = j;
    if (order_cycle[j] > max_seen_cycle[order_slot(order_kind[j])]) max_seen_cycle[order_slot(order_kind[j])] = order_cycle[j];
    if (dropped_now > 0 || flag_pending)
      check(dropped, $sformatf("%s after dropped records without the dropped bit", order_name(j)));
    else if (unsure_count == 0)
      check(!dropped, $sformatf("%s carries the dropped bit with no record dropped", order_name(j)));
    flag_pending = 0;
    while (order_first < order_count && (order_seen[order_first] || order_gone[order_first])) order_first++;
  endfunction

  // Records in stream order, for checks of order across record types
  logic [63:0] stream_first  [$];
  logic [63:0] stream_second [$];

  function automatic int stream_position(int id);
    /*verilator unroll_disable*/
    foreach (stream_first[i]) begin
      if (stream_first[i][55:54] != 2'(burst_port[id])) continue;
      if (burst_kind[id] == K_LOAD && stream_first[i][63:56] == 8'h01 && stream_second[i][31:0] == burst_start[id])
        return i;
      if (burst_kind[id] == K_ABORT && stream_first[i][63:56] == 8'h04 && stream_first[i][43:40] == 4'd5 &&
          stream_first[i][31:0] == burst_start[id])
        return i;
    end
    return -1;
  endfunction

  function automatic void take_record(logic [63:0] w0, logic [63:0] w1, bit truncated);
    stream_first.push_back(w0);
    stream_second.push_back(w1);
    case (w0[63:56])
      8'h01:   take_result(w0, w1, truncated);
      8'h03:   take_read(w0);
      8'h04:   take_error(w0);
      default: fail($sformatf("record type %h", w0[63:56]));
    endcase
  endfunction

  function automatic void take_result(logic [63:0] w0, logic [63:0] w1, bit truncated);
    int match;
    int id;
    match = -1;
    /*verilator unroll_disable*/
    for (int i = order_first; i < order_count; i++) begin
      if (order_kind[i] != 1 || order_seen[i]) continue;
      id = order_source[i];
      if (burst_port[id] != w0[55:54] || burst_epoch[id] != w0[53]) continue;
      if (truncated ? (burst_word[id] != w0[47:0]) : (burst_start[id] != w1[31:0])) continue;
      match = i;
      break;
    end
    if (match < 0) begin
      fail($sformatf("result record %h %h matches no completed acquisition", w0, w1));
      return;
    end
    results_seen++;
    id = order_source[match];
    check(w0[51:48] == 4'(burst_tag[id]) && w0[45:42] == w0[51:48],
          $sformatf("result record of port %0d start %0d: tag %0d, expected %0d",
                    burst_port[id], burst_start[id], w0[51:48], burst_tag[id]));
    check(w0[47:0] == burst_word[id],
          $sformatf("result record of port %0d start %0d: load word %h, load port gave %h",
                    burst_port[id], burst_start[id], w0[47:0], burst_word[id]));
    if (!truncated) begin
      check(w1[61:56] == 6'(set_peak[burst_set[id]]),
            $sformatf("result record of port %0d start %0d: peak hypothesis %0d, expected %0d",
                      burst_port[id], burst_start[id], $signed(w1[61:56]), set_peak[burst_set[id]]));
      check(w1[48:32] == 17'(set_magnitude[burst_set[id]]),
            $sformatf("result record of port %0d start %0d: magnitude %0d, expected %0d",
                      burst_port[id], burst_start[id], w1[48:32], set_magnitude[burst_set[id]]));
      check(w1[63:62] == 0 && w1[55:49] == 0,
            $sformatf("result record word 1 %h has unused bits set", w1));
    end
    order_and_flag(match, w0[52]);
  endfunction

  function automatic bit read_matches(int id, logic [31:0] data);
    case (read_kind[id])
      RD_EXACT:  return data == read_value[id];
      RD_RANGE:  return data >= read_value[id] && data <= read_other[id];
      RD_MASK:   return (data & read_other[id]) == read_value[id];
      RD_EITHER: return data == read_value[id] || data == read_other[id];
      default:   return 0;
    endcase
  endfunction

  // A read that a reset may have lost gives way to a later read of the
  // same address whose expected data fits.
  function automatic void take_read(logic [63:0] w0);
    int match;
    int id;
    match = -1;
    for (int i = order_first; i < order_count; i++) begin
      if (order_kind[i] != 3 || order_seen[i]) continue;
      if (read_address[order_source[i]] != w0[47:40]) continue;
      if (order_optional[i] && !read_matches(order_source[i], w0[31:0])) continue;
      match = i;
      break;
    end
    if (match < 0) begin
      fail($sformatf("read response %h matches no read", w0));
      return;
    end
    reads_seen++;
    id = order_source[match];
    check(w0[55:53] == 0 && w0[51:48] == 0 && w0[39:32] == 0,
          $sformatf("read response %h has unused bits set", w0));
    check(read_matches(id, w0[31:0]),
          $sformatf("read of address %h returned %h, expected %h (%0d, %h)",
                    read_address[id], w0[31:0], read_value[id], read_kind[id], read_other[id]));
    order_and_flag(match, w0[52]);
  endfunction

  function automatic void take_error(logic [63:0] w0);
    int match;
    match = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < error_count; i++) begin
      if (error_seen[i]) continue;
      if (error_port[i] == w0[55:54] && error_epoch[i] == w0[53] && error_tag[i] == w0[51:48] &&
          error_code[i] == w0[43:40] && error_start[i] == w0[31:0]) begin
        match = i;
        break;
      end
    end
    check(w0[47:44] == 0 && w0[39:32] == 0, $sformatf("error record %h has unused bits set", w0));
    if (match < 0) begin
      fail($sformatf("error record %h (port %0d epoch %0d tag %0d code %0d start %0d) not expected",
                     w0, w0[55:54], w0[53], w0[51:48], w0[43:40], w0[31:0]));
      return;
    end
    errors_seen++;
    error_seen[match] = 1;
    if (flag_pending)
      check(w0[52], "error record after dropped records without the dropped bit");
    else if (!drop_window)
      check(!w0[52], $sformatf("error record %h carries the dropped bit", w0));
    flag_pending = 0;
  endfunction

  // Whatever is still missing when the streams are quiet was dropped.
  task automatic finalize_records();
    /*verilator unroll_disable*/
    for (int i = order_first; i < order_count; i++) begin
      if (order_seen[i] || order_gone[i]) continue;
      order_gone[i] = 1;
      if (order_optional[i]) begin
        records_lost++;
        continue;
      end
      if (order_droppable[i]) begin
        count_drop(i);
        if (!order_unsure[i]) flag_pending = 1;
      end else
        fail($sformatf("%s never sent", order_name(i)));
    end
    order_first = order_count;
    /*verilator unroll_disable*/
    for (int i = 0; i < error_count; i++)
      if (!error_seen[i] && !error_optional[i]) begin
        fail($sformatf("no error record for port %0d epoch %0d tag %0d code %0d start %0d",
                       error_port[i], error_epoch[i], error_tag[i], error_code[i], error_start[i]));
        error_optional[i] = 1;
      end
    /*verilator unroll_disable*/
    for (int id = 0; id < burst_count; id++)
      if (burst_kind[id] == K_LOAD && !burst_optional[id] && burst_state[id] != S_DONE && burst_state[id] != S_CANCELLED) begin
        fail($sformatf("acquisition of port %0d start %0d never completed (state %0d)",
                       burst_port[id], burst_start[id], burst_state[id]));
        burst_state[id] = S_CANCELLED;
      end
  endtask

  // ==========================================================================
  // Expectations added by the runs
  // ==========================================================================
  function automatic void expect_error(int port, int entry_epoch, int tag, int code,
                                       logic [31:0] start, bit optional);
    error_port[error_count]     = port;
    error_epoch[error_count]    = entry_epoch;
    error_tag[error_count]      = tag;
    error_code[error_count]     = code;
    error_start[error_count]    = start;
    error_optional[error_count] = optional;
    error_seen[error_count]     = 0;
    error_count++;
    if (!optional) begin
      if (code == 5) aborts++;
      else entry_drops++;
    end
  endfunction

  // ==========================================================================
  // Receive stream packets
  // ==========================================================================
  logic [63:0] packet_words   [$];
  bit          packet_lasts   [$];
  int          packet_sources [$];
  int          packet_gaps    [$];

  function automatic void packet_add(logic [63:0] word, int source, int gap);
    packet_words.push_back(word);
    packet_lasts.push_back(0);
    packet_sources.push_back(source);
    packet_gaps.push_back(gap);
  endfunction

  function automatic void packet_send();
    if (packet_lasts.size() > 0) packet_lasts[packet_lasts.size() - 1] = 1;
    foreach (packet_words[i]) begin
      rx_word.push_back(packet_words[i]);
      rx_last.push_back(packet_lasts[i]);
      rx_source.push_back(packet_sources[i]);
      rx_gap.push_back(packet_gaps[i]);
      rx_packet.push_back(packet_count);
      if (packet_sources[i] >= 0 && burst_state[packet_sources[i]] == S_PLANNED)
        burst_state[packet_sources[i]] = S_QUEUED;
    end
    packet_count++;
    packet_words.delete();
    packet_lasts.delete();
    packet_sources.delete();
    packet_gaps.delete();
  endfunction

  function automatic logic [63:0] entry_word(int port, int entry_epoch, int tag, logic [31:0] start);
    return {8'h00, 2'(port), 1'(entry_epoch), 1'b0, 4'(tag), 16'h0000, start};
  endfunction

  function automatic logic [63:0] header_word(logic [7:0] kind, logic [7:0] address);
    return {kind, 8'h00, address, 40'h0};
  endfunction

  function automatic int read_expect(logic [7:0] address, int kind, logic [31:0] value, logic [31:0] other);
    read_address[read_count] = address;
    read_kind[read_count]    = kind;
    read_value[read_count]   = value;
    read_other[read_count]   = other;
    read_cut[read_count]     = 0;
    read_count++;
    return -2 - (read_count - 1);
  endfunction

  task automatic reg_read(logic [7:0] address, int kind, logic [31:0] value, logic [31:0] other = 0);
    packet_add(header_word(8'h03, address), read_expect(address, kind, value, other), 0);
    packet_send();
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] values [$]);
    packet_add(header_word(8'h02, address), -1, 0);
    foreach (values[i]) packet_add({32'h0, values[i]}, -1, 0);
    packet_send();
  endtask

  // Writes land in the register mirror once their packet is on its way.
  task automatic reg_write_one(logic [7:0] address, logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    reg_write(address, values);
    mirror_write(address, value);
  endtask

  function automatic void mirror_write(logic [7:0] address, logic [31:0] value);
    if (address >= A_SEED && address < A_SEED + 4) seed_register[address - A_SEED] = value[30:0];
    if (address >= A_THRESHOLD && address < A_THRESHOLD + 4) threshold_register[address - A_THRESHOLD] = int'(value[16:0]);
    if (address == A_RECORD_DROPS) record_drops = 0;
    if (address == A_READ_DROPS) read_drops = 0;
    if (address == A_ENTRY_DROPS) entry_drops = 0;
    if (address == A_ABORTS) aborts = 0;
  endfunction

  // ==========================================================================
  // Planning bursts
  // ==========================================================================
  function automatic int plan(int port, int entry_epoch, logic [31:0] start, int tag, int set,
                              int kind = K_LOAD, int code = 0);
    int id;
    id = burst_count;
    if (id >= MAX_BURSTS) begin
      fail("bench acquisition table full");
      return 0;
    end
    burst_count++;
    burst_port[id]         = port;
    burst_epoch[id]        = entry_epoch;
    burst_start[id]        = start;
    burst_tag[id]          = tag;
    burst_set[id]          = set;
    burst_kind[id]         = kind;
    burst_state[id]        = S_PLANNED;
    burst_abort_at[id]     = -1;
    burst_abort_length[id] = 0;
    burst_drive[id]        = 1;
    burst_fed[id]          = 0;
    burst_optional[id]     = 0;
    burst_dynamic[id]      = 0;
    burst_lead[id]         = 0;
    burst_last[id]         = -1;
    burst_load[id]         = -1;
    burst_sent[id]         = -1;
    burst_word[id]         = '0;
    burst_expect[id]       = (kind == K_LOAD) ? expected_word(set, tag, port) : '0;
    port_list[port].push_back(id);
    if (kind == K_ABORT) expect_error(port, entry_epoch, tag, 5, start, 0);
    if (kind == K_DROP) expect_error(port, entry_epoch, tag, code, start, 0);
    return id;
  endfunction

  logic [47:0] case_word  [SETS];
  bit          case_known [SETS];

  function automatic logic [47:0] expected_word(int set, int tag, int port);
    if (set_seed[set] != seed_register[port])
      fail($sformatf("bench plans set %0d on port %0d with seed %h, register holds %h",
                     set, port, set_seed[set], seed_register[port]));
    if (case_known[set]) return case_word[set];
    return model_word(set, tag, threshold_register[port]);
  endfunction

  // One burst map packet with the given acquisitions.
  task automatic send_entries(int ids [$], int gap = 0);
    packet_add(header_word(8'h01, 8'h00), -1, 0);
    foreach (ids[i]) packet_add(entry_word(burst_port[ids[i]], burst_epoch[ids[i]], burst_tag[ids[i]], burst_start[ids[i]]),
                                ids[i], gap);
    packet_send();
  endtask

  task automatic send_entry(int id);
    int ids [$];
    ids.push_back(id);
    send_entries(ids);
  endtask

  // ==========================================================================
  // Entry feeder
  // ==========================================================================
  bit feeder_on = 0;

  function automatic int outstanding(int port);
    int count;
    count = 0;
    foreach (port_list[port][i])
      if (burst_state[port_list[port][i]] == S_QUEUED || burst_state[port_list[port][i]] == S_SENT) count++;
    return count;
  endfunction

  always @(posedge clk_mac) begin
    int ids [$];
    int id;
    ids.delete();
    if (feeder_on && mac_cycle % 8 == 0 && rst_mac_n && rst_core_n && running) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        for (int i = port_next[p]; i < port_list[p].size(); i++) begin
          id = port_list[p][i];
          if (burst_state[id] != S_PLANNED || !burst_fed[id]) continue;
          if (burst_epoch[id] != epoch || burst_start[id] - timer > FEED_LEAD) break;
          if (outstanding(p) >= 3) break;
          ids.push_back(id);
          break;
        end
      if (ids.size() > 0) send_entries(ids);
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_mac_cycles(int count);
    repeat (count) @(posedge clk_mac);
  endtask

  task automatic wait_until_timer(logic [31:0] value);
    while (!(running && timer >= value)) @(posedge clk_core);
  endtask

  task automatic wait_rx_empty();
    int guard;
    guard = 0;
    while ((rx_word.size() > 0 || rx_showing) && guard < 100000) begin
      @(posedge clk_mac);
      guard++;
    end
    if (guard >= 100000) fail("receive stream stuck");
  endtask

  // All acquisitions done, and the transmit stream quiet long enough for
  // every record in flight to have been matched.
  task automatic wait_quiet();
    int guard;
    bit busy;
    guard = 0;
    do begin
      @(posedge clk_core);
      guard++;
      busy = (rx_word.size() > 0 || rx_showing);
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        if (inflight[p].size() > 0 || active[p] >= 0) busy = 1;
      /*verilator unroll_disable*/
      for (int id = 0; id < burst_count; id++)
        if (burst_kind[id] == K_LOAD && (burst_state[id] == S_SENT || burst_state[id] == S_QUEUED) &&
            !(burst_epoch[id] == epoch && burst_start[id] < timer)) busy = 1;
      if (tx_idle_cycles < 64 || pending_cycle.size() > 0 || mac_tx_valid === 1'b1) busy = 1;
      for (int i = order_first; i < order_count; i++)
        if (!order_seen[i] && !order_gone[i] && cycle - order_cycle[i] < 600) busy = 1;
      if (guard < 3000)
        for (int i = 0; i < error_count; i++)
          if (!error_seen[i] && !error_optional[i]) busy = 1;
    end while (busy && guard < 200000);
    if (guard >= 200000) fail("design never went quiet");
  endtask

  task automatic wait_done(int id);
    int guard;
    guard = 0;
    while (burst_state[id] != S_DONE && burst_state[id] != S_CANCELLED && guard < 40000) begin
      @(posedge clk_core);
      guard++;
      if (burst_state[id] < S_STARTED && running && burst_epoch[id] == epoch && !burst_dynamic[id] &&
          timer > burst_start[id] + 400 && timer - burst_start[id] < 32'h4000_0000) begin
        fail($sformatf("acquisition of port %0d start %0d never started (state %0d)",
                       burst_port[id], burst_start[id], burst_state[id]));
        burst_state[id] = S_CANCELLED;
      end
    end
    if (guard >= 40000) fail($sformatf("acquisition of port %0d start %0d never ended", burst_port[id], burst_start[id]));
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (mac_rx_ready !== 1'b1 && guard < 10000) begin
      @(posedge clk_mac);
      guard++;
    end
    if (guard >= 10000) fail("mac_rx_ready never rose");
  endtask

  // ==========================================================================
  // Time base
  // ==========================================================================
  task automatic time_sync_pulse(bit counts = 1);
    @(posedge clk_core);
    sync_counts = counts;
    sync_request = 1;
    @(posedge clk_core);
    @(posedge clk_core);
    sync_counts = 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // What the bench expects to lose when the core reset begins.
  function automatic void core_reset_begins();
    /*verilator unroll_disable*/
    for (int id = 0; id < burst_count; id++) begin
      if (burst_state[id] == S_STARTED || burst_state[id] == S_DONE) burst_optional[id] = 1;
      if (burst_state[id] < S_STARTED) begin
        burst_state[id] = S_CANCELLED;
        if (burst_kind[id] != K_LOAD) burst_kind[id] = K_NONE;
      end
    end
    /*verilator unroll_disable*/
    for (int i = order_first; i < order_count; i++) order_optional[i] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < error_count; i++) if (!error_seen[i]) error_optional[i] = 1;
    purge_packets();
    running = 0;
    timer = 0;
    epoch = 0;
    flag_pending = 0;
    cut_armed = (mac_tx_valid === 1'b1 && !record_open);
    cut_until = mac_cycle + MAC_EFFECT + 4;
    if (record_open) cut_allowed = 1;
    mirror_reset();
  endfunction

  // The MAC keeps sending a packet that the core reset cut, and holds back
  // the rest until the core is back.
  function automatic void purge_packets();
    logic [63:0] keep_word   [$];
    bit          keep_last   [$];
    int          keep_source [$];
    int          keep_gap    [$];
    int          keep_packet [$];
    if (rx_open < 0 && rx_showing) begin
      mac_rx_valid = 0;
      mac_rx_data  = '0;
      mac_rx_last  = 0;
      rx_showing   = 0;
    end
    foreach (rx_word[i]) begin
      forget_ref(rx_source[i]);
      if (rx_packet[i] != rx_open) continue;
      keep_word.push_back(rx_word[i]);
      keep_last.push_back(rx_last[i]);
      keep_source.push_back(rx_source[i]);
      keep_gap.push_back(rx_gap[i]);
      keep_packet.push_back(rx_packet[i]);
    end
    rx_word   = keep_word;
    rx_last   = keep_last;
    rx_source = keep_source;
    rx_gap    = keep_gap;
    rx_packet = keep_packet;
  endfunction

  function automatic void mac_reset_begins();
    if (rx_showing) begin
      mac_rx_valid = 0;
      mac_rx_data  = '0;
      mac_rx_last  = 0;
    end
    abandon_packet();
    /*verilator unroll_disable*/
    for (int i = order_first; i < order_count; i++) order_optional[i] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < error_count; i++) if (!error_seen[i]) error_optional[i] = 1;
    /*verilator unroll_disable*/
    for (int id = 0; id < burst_count; id++)
      if (burst_state[id] == S_SENT && cycle - burst_sent[id] < 200) burst_optional[id] = 1;
    record_open = 0;
    cut_allowed = 0;
    cut_rule = 0;
    cut_armed = 0;
    flag_pending = 0;
    tx_waiting = 0;
  endfunction

  task automatic reset_pulse(bit core, bit mac, real length = RESET_MIN_NS);
    if (core) begin
      rst_core_n = 0;
      core_reset_begins();
    end
    if (mac) begin
      rst_mac_n = 0;
      mac_reset_begins();
      mac_window_until = 1 << 30;
    end
    #(length);
    if (core) rst_core_n = 1;
    if (mac) begin
      rst_mac_n = 1;
      mac_window_until = cycle + 40;
    end
  endtask

  // Both resets low from time 0, then the time base started.
  task automatic boot(bit start_timebase = 1);
    mirror_reset();
    rst_core_n = 0;
    rst_mac_n = 0;
    #(200.0);
    rst_core_n = 1;
    rst_mac_n = 1;
    wait_cycles(8);
    if (start_timebase) time_sync_pulse();
    wait_ready();
  endtask

  // ==========================================================================
  // Closing a run
  // ==========================================================================
  task automatic read_counters();
    reg_read(A_RECORD_DROPS, RD_EXACT, record_drops);
    reg_read(A_READ_DROPS,   RD_EXACT, read_drops);
    reg_read(A_ENTRY_DROPS,  RD_EXACT, entry_drops);
    reg_read(A_ABORTS,       RD_EXACT, aborts);
  endtask

  task automatic close_run();
    wait_quiet();
    finalize_records();
    read_counters();
    wait_quiet();
    finalize_records();
    check_latencies();
    check(!record_open, "a record was left open on the transmit stream");
    $display("results %0d, errors %0d, read responses %0d, truncations %0d, record drops %0d, read drops %0d",
             results_seen, errors_seen, reads_seen, truncations, record_drops, read_drops);
    $display("records that a reset may lose: %0d lost", records_lost);
    $display("checks %0d", checks);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, fails);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  `include "foe_tb_runs.svh"

  // ==========================================================================
  // Start
  // ==========================================================================
  int seed_value = 1;

  initial begin
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      tap_data[p]   = '0;
      tap_valid[p]  = 0;
      active[p]     = -1;
      offset[p]     = 0;
      port_next[p]  = 0;
      word_zero[p]  = 1;
      last_valid[p] = 0;
      last_word[p]  = '0;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < SETS; s++) begin
      case_known[s] = 0;
      set_seed[s] = '0;
    end
    last_seen_index[0] = -1;
    last_seen_index[1] = -1;
    max_seen_cycle[0] = -1000000;
    max_seen_cycle[1] = -1000000;
    mirror_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed_value));
    mac_phase = $urandom_range(2500) / 1000.0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      for (int b = 0; b < 576; b += 32)
        noise_words[i][b +: 32] = $urandom();
    $display("test %s, seed %0d, clk_core period %0.3f ns, R = %0d", test_name, seed_value, core_period, R);
    model_setup();
    model_self_check();
    setup_sets();
    case (test_name)
      "workload":     run_workload();
      "cases":        run_cases();
      "reset_core":   run_reset_core();
      "reset_mac":    run_reset_mac();
      "reset_both":   run_reset_both();
      "backpressure": run_backpressure();
      "sequencer":    run_sequencer();
      "registers":    run_registers();
      "abort":        run_abort();
      "error_burst":  run_error_burst();
      "sync_edge":    run_sync_edge();
      "queue_places": run_queue_places();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    close_run();
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule
