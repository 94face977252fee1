`timescale 1ns/1ps
module ifu_tb;

  import ifu_ref_model::*;

  // CLOCKS, RESETS AND TEST PINS
  logic        clk = 0;
  logic        tclk = 0;
  logic        rst_n = 0;
  logic        l2_rst_n = 0;
  logic        trst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [1:0]  scan_phase;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic        err_tag_parity;

  // CU PORTS
  logic         cu_req_valid [CUS];
  logic         cu_req_ready [CUS];
  logic [3:0]   cu_req_wave [CUS];
  logic [38:0]  cu_req_addr [CUS];
  logic         cu_rsp_valid [CUS];
  logic [3:0]   cu_rsp_wave [CUS];
  logic [255:0] cu_rsp_data [CUS];
  logic         cu_rsp_credit [CUS];

  // L2 PORTS
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [37:0]  l2_req_addr;
  logic [4:0]   l2_req_id;
  logic         l2_rsp_valid;
  logic         l2_rsp_kind;
  logic [4:0]   l2_rsp_id;
  logic         l2_rsp_beat;
  logic [255:0] l2_rsp_data;
  logic         l2_rsp_credit;

  sastamala_ifu dut (
    .cu0_req_valid  (cu_req_valid[0]),
    .cu0_req_ready  (cu_req_ready[0]),
    .cu0_req_wave   (cu_req_wave[0]),
    .cu0_req_addr   (cu_req_addr[0]),
    .cu0_rsp_valid  (cu_rsp_valid[0]),
    .cu0_rsp_wave   (cu_rsp_wave[0]),
    .cu0_rsp_data   (cu_rsp_data[0]),
    .cu0_rsp_credit (cu_rsp_credit[0]),
    .cu1_req_valid  (cu_req_valid[1]),
    .cu1_req_ready  (cu_req_ready[1]),
    .cu1_req_wave   (cu_req_wave[1]),
    .cu1_req_addr   (cu_req_addr[1]),
    .cu1_rsp_valid  (cu_rsp_valid[1]),
    .cu1_rsp_wave   (cu_rsp_wave[1]),
    .cu1_rsp_data   (cu_rsp_data[1]),
    .cu1_rsp_credit (cu_rsp_credit[1]),
    .cu2_req_valid  (cu_req_valid[2]),
    .cu2_req_ready  (cu_req_ready[2]),
    .cu2_req_wave   (cu_req_wave[2]),
    .cu2_req_addr   (cu_req_addr[2]),
    .cu2_rsp_valid  (cu_rsp_valid[2]),
    .cu2_rsp_wave   (cu_rsp_wave[2]),
    .cu2_rsp_data   (cu_rsp_data[2]),
    .cu2_rsp_credit (cu_rsp_credit[2]),
    .cu3_req_valid  (cu_req_valid[3]),
    .cu3_req_ready  (cu_req_ready[3]),
    .cu3_req_wave   (cu_req_wave[3]),
    .cu3_req_addr   (cu_req_addr[3]),
    .cu3_rsp_valid  (cu_rsp_valid[3]),
    .cu3_rsp_wave   (cu_rsp_wave[3]),
    .cu3_rsp_data   (cu_rsp_data[3]),
    .cu3_rsp_credit (cu_rsp_credit[3]),
    .cu4_req_valid  (cu_req_valid[4]),
    .cu4_req_ready  (cu_req_ready[4]),
    .cu4_req_wave   (cu_req_wave[4]),
    .cu4_req_addr   (cu_req_addr[4]),
    .cu4_rsp_valid  (cu_rsp_valid[4]),
    .cu4_rsp_wave   (cu_rsp_wave[4]),
    .cu4_rsp_data   (cu_rsp_data[4]),
    .cu4_rsp_credit (cu_rsp_credit[4]),
    .cu5_req_valid  (cu_req_valid[5]),
    .cu5_req_ready  (cu_req_ready[5]),
    .cu5_req_wave   (cu_req_wave[5]),
    .cu5_req_addr   (cu_req_addr[5]),
    .cu5_rsp_valid  (cu_rsp_valid[5]),
    .cu5_rsp_wave   (cu_rsp_wave[5]),
    .cu5_rsp_data   (cu_rsp_data[5]),
    .cu5_rsp_credit (cu_rsp_credit[5]),
    .cu6_req_valid  (cu_req_valid[6]),
    .cu6_req_ready  (cu_req_ready[6]),
    .cu6_req_wave   (cu_req_wave[6]),
    .cu6_req_addr   (cu_req_addr[6]),
    .cu6_rsp_valid  (cu_rsp_valid[6]),
    .cu6_rsp_wave   (cu_rsp_wave[6]),
    .cu6_rsp_data   (cu_rsp_data[6]),
    .cu6_rsp_credit (cu_rsp_credit[6]),
    .cu7_req_valid  (cu_req_valid[7]),
    .cu7_req_ready  (cu_req_ready[7]),
    .cu7_req_wave   (cu_req_wave[7]),
    .cu7_req_addr   (cu_req_addr[7]),
    .cu7_rsp_valid  (cu_rsp_valid[7]),
    .cu7_rsp_wave   (cu_rsp_wave[7]),
    .cu7_rsp_data   (cu_rsp_data[7]),
    .cu7_rsp_credit (cu_rsp_credit[7]),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_kind     (l2_rsp_kind),
    .l2_rsp_id       (l2_rsp_id),
    .l2_rsp_beat     (l2_rsp_beat),
    .l2_rsp_data     (l2_rsp_data),
    .l2_rsp_credit   (l2_rsp_credit),
    .clk             (clk),
    .rst_n           (rst_n),
    .tclk            (tclk),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_phase      (scan_phase),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .err_tag_parity  (err_tag_parity)
  );

  // MODELS
  for (genvar cu = 0; cu < CUS; cu++) begin : g_cu
    ifu_cu_model #(
      .CU (cu)
    ) u_cu (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (cu_req_valid[cu]),
      .req_ready  (cu_req_ready[cu]),
      .req_wave   (cu_req_wave[cu]),
      .req_addr   (cu_req_addr[cu]),
      .rsp_valid  (cu_rsp_valid[cu]),
      .rsp_wave   (cu_rsp_wave[cu]),
      .rsp_data   (cu_rsp_data[cu]),
      .rsp_credit (cu_rsp_credit[cu])
    );
  end

  ifu_l2_model u_l2 (
    .clk        (clk),
    .rst_n      (l2_rst_n),
    .ifu_rst_n  (rst_n),
    .req_valid  (l2_req_valid),
    .req_ready  (l2_req_ready),
    .req_addr   (l2_req_addr),
    .req_id     (l2_req_id),
    .rsp_valid  (l2_rsp_valid),
    .rsp_kind   (l2_rsp_kind),
    .rsp_id     (l2_rsp_id),
    .rsp_beat   (l2_rsp_beat),
    .rsp_data   (l2_rsp_data),
    .rsp_credit (l2_rsp_credit)
  );

  // CLOCK GENERATORS
  // Both clocks rest low when stopped, since the test controller holds them low across scan_en changes.
  realtime period_ns = 0.937;
  realtime clk_high_ns = 0.468;
  realtime clk_low_ns = 0.469;
  realtime tclk_half_ns = 1.25;
  bit      clk_enable = 0;
  bit      clk_stopped = 1;
  bit      tclk_enable = 0;
  bit      tclk_stopped = 1;

  initial begin
    forever begin
      if (!clk_enable) begin
        clk_stopped = 1;
        wait (clk_enable);
        clk_stopped = 0;
      end
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    forever begin
      if (!tclk_enable) begin
        tclk_stopped = 1;
        wait (tclk_enable);
        tclk_stopped = 0;
      end
      #(tclk_half_ns) tclk = 1;
      #(tclk_half_ns) tclk = 0;
    end
  end

  function automatic void set_period(realtime period);
    period_ns = period;
    clk_high_ns = $floor(period * 500.0) / 1000.0;
    clk_low_ns = period - clk_high_ns;
  endfunction

  task automatic stop_clk();
    clk_enable = 0;
    wait (clk_stopped);
  endtask

  task automatic stop_tclk();
    tclk_enable = 0;
    wait (tclk_stopped);
  endtask

  // RUN STATE
  string   test_name = "workload";
  longint  cycle = 0;
  int      reset_edges = 0;
  bit      reset_done = 0;
  longint  release_cycle = 0;
  int      resets = 0;
  bit      bist_expected = 0;
  bit      bist_fail_reported = 0;
  bit      bist_done_reported = 0;
  bit      closed_reported = 0;
  bit      ports_must_be_open = 0;
  bit      open_reported = 0;
  int      beats_at_reset = 0;
  realtime watchdog_ns = 0.0;
  realtime clock_period_ns = 0.937;
  bit      started = 0;
  int      fresh_tag = 30'h300000;

  localparam int WORK_TAG = 30'h1000;
  localparam int FOOTPRINT_TAG = 30'h2000;

  // PORT MONITOR
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      if ((reset_edges > 1 || reset_done) && (l2_req_valid || l2_rsp_credit))
        fail($sformatf("L2 port open while rst_n is low (l2_req_valid %0b, l2_rsp_credit %0b)",
                       l2_req_valid, l2_rsp_credit));
    end else begin
      if (reset_edges > 1) begin
        reset_done = 1;
        release_cycle = cycle;
      end
      reset_edges = 0;
      if (reset_done && cycle > release_cycle + 2) begin
        if (err_tag_parity) begin
          parity_errors++;
          if (!parity_errors_allowed)
            fail("err_tag_parity pulsed with no parity error injected");
        end
        if (bist_done && !bist_expected && !bist_done_reported) begin
          fail("bist_done is high with no BIST run since reset");
          bist_done_reported = 1;
        end
        if (bist_fail != 0 && !bist_fail_reported) begin
          fail($sformatf("bist_fail is %b", bist_fail));
          bist_fail_reported = 1;
        end
        if (ports_must_be_closed && !closed_reported)
          for (int cu = 0; cu < CUS; cu++)
            if (cu_req_ready[cu] && !closed_reported) begin
              fail($sformatf("cu%0d_req_ready is high while BIST holds the ports closed", cu));
              closed_reported = 1;
            end
        if (ports_must_be_open && !open_reported)
          for (int cu = 0; cu < CUS; cu++)
            if (!cu_req_ready[cu] && !open_reported) begin
              fail($sformatf("cu%0d_req_ready fell while its port was idle and no MBIST was started", cu));
              open_reported = 1;
            end
      end
    end
  end

  // SHIFT PHASE MONITOR
  // After trst_n the counter may rest at 0 for the synchronizer's edges, then it counts 0, 1, 2, 3 on every tclk.
  // The reset at time 0 has no falling edge, so it is judged only after it has had two tclk edges to act.
  bit         phase_known = 0;
  bit         phase_counting = 0;
  int         phase_zeros = 0;
  int         phase_steps = 0;
  int         trst_low_edges = 0;
  logic [1:0] phase_last = '0;

  always @(negedge trst_n) begin
    phase_known = 1;
    phase_counting = 0;
    phase_zeros = 0;
  end

  function automatic void follow_phase();
    if (phase_counting) begin
      if (scan_phase != phase_last + 2'd1) begin
        fail($sformatf("scan_phase went from %0d to %0d", phase_last, scan_phase));
        phase_known = 0;
      end
      phase_steps++;
    end else if (scan_phase == 2'd0) begin
      phase_zeros++;
      if (phase_zeros > 5) begin
        fail("scan_phase stays at 0 after trst_n is released");
        phase_known = 0;
      end
    end else if (scan_phase == 2'd1) begin
      phase_counting = 1;
      phase_steps++;
    end else begin
      fail($sformatf("scan_phase left 0 for %0d after trst_n", scan_phase));
      phase_known = 0;
    end
  endfunction

  always @(negedge tclk) begin
    if (!trst_n) begin
      trst_low_edges++;
      if (trst_low_edges > 2)
        phase_known = 1;
      if (phase_known && scan_phase != 2'd0)
        fail($sformatf("scan_phase is %0d while trst_n is low", scan_phase));
      phase_counting = 0;
      phase_zeros = 0;
    end else begin
      trst_low_edges = 0;
      if (phase_known)
        follow_phase();
    end
    phase_last = scan_phase;
  end

  // WATCHDOG
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // COMMON STEPS
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int new_tag();
    return fresh_tag++;
  endfunction

  function automatic void all_idle();
    for (int cu = 0; cu < CUS; cu++)
      if (cu_traffic[cu] != TRAFFIC_LIST)
        cu_traffic[cu] = TRAFFIC_IDLE;
  endfunction

  function automatic void clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      cu_pool[cu].delete();
      cu_miss_percent[cu] = 0;
    end
  endfunction

  function automatic void pool_lines(int cu, int tag, int first_set, int sets, int banks);
    traffic::pool_lines(cu, tag, first_set, sets, banks);
  endfunction

  function automatic void pool_footprint(int cu, int tags, int first_set, int sets, int banks);
    traffic::pool_footprint(cu, FOOTPRINT_TAG, tags, first_set, sets, banks);
  endfunction

  function automatic void pool_spread(int cu, int tags);
    traffic::pool_spread(cu, FOOTPRINT_TAG, tags);
  endfunction

  function automatic void pool_traffic(int cu, int percent, int delay_min = 0, int delay_max = 2);
    cu_traffic[cu] = TRAFFIC_POOL;
    cu_send_percent[cu] = percent;
    cu_max_inflight[cu] = WAVES;
    cu_credit_delay_min[cu] = delay_min;
    cu_credit_delay_max[cu] = delay_max;
  endfunction

  function automatic void fetch(int cu, block_t block, int delay = 0);
    traffic::list_fetch(cu, block, $realtime + delay * period_ns);
  endfunction

  function automatic void l2_behaviour(int latency_min, int latency_max, int ready_percent = 100,
                                       int order = ORDER_RANDOM, int spread = 4);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_ready_percent = ready_percent;
    l2_order = order;
    l2_beat_spread = spread;
  endfunction

  function automatic bit quiet();
    for (int cu = 0; cu < CUS; cu++)
      if (cu_outstanding[cu] != 0 || cu_waiting[cu] || cu_list[cu].size() != 0)
        return 0;
    return l2_open_ids == 0 && l2_pending_beats == 0 && l2_packets.size() == 0;
  endfunction

  task automatic drain(string where, int limit = 5000);
    int waited = 0;
    all_idle();
    while (!quiet() && waited < limit) begin
      tick();
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (L2 ids open %0d, beats waiting %0d)",
                     where, limit, l2_open_ids, l2_pending_beats));
      for (int cu = 0; cu < CUS; cu++)
        if (cu_outstanding[cu] != 0 || cu_waiting[cu])
          $display("  CU%0d: %0d fetches unanswered, request waiting %0b", cu, cu_outstanding[cu], cu_waiting[cu]);
      return;
    end
    tick(16);
    if (l2_started && (l2_credits != L2_CREDITS || l2_unreturned != 0))
      fail($sformatf("%s: L2 partner holds %0d credits with %0d beats unreturned after draining",
                     where, l2_credits, l2_unreturned));
  endtask

  task automatic wait_ready(string where, int limit = 400);
    int waited = 0;
    bit all_seen = 0;
    while (!all_seen && waited < limit) begin
      tick();
      waited++;
      all_seen = 1;
      for (int cu = 0; cu < CUS; cu++)
        if (!cu_ready_seen[cu])
          all_seen = 0;
    end
    if (!all_seen)
      fail($sformatf("%s: not every cuN_req_ready rose within %0d cycles", where, limit));
  endtask

  // Lines changed while rst_n is low must be new to every later fetch, since the tags are swept
  task automatic reset_ifu(int cycles, int partner_lag, int line_changes = 0);
    @(negedge clk);
    #(clk_low_ns / 3.0);
    rst_n = 0;
    l2_rst_n = 0;
    bist_expected = 0;
    bist_done_reported = 0;
    tick(cycles);
    beats_at_reset = l2_beats_sent;
    for (int count = 0; count < line_changes; count++)
      change_line(line_of(make_block(FOOTPRINT_TAG + random_below(3), 9 * random_below(8), random_below(4), 0)));
    pin_changes($realtime);
    #(clk_low_ns / 3.0);
    if (partner_lag < 0) begin
      l2_rst_n = 1;
      tick(-partner_lag);
      #(clk_low_ns / 3.0);
      rst_n = 1;
    end else begin
      rst_n = 1;
      tick(partner_lag);
      #(clk_low_ns / 3.0);
      l2_rst_n = 1;
    end
    resets++;
    wait_ready("reset");
  endtask

  task automatic configure(logic [255:0] data);
    int taken = packets_taken;
    int waited = 0;
    send_packet(data);
    while (packets_taken == taken && waited < 2000) begin
      tick();
      waited++;
    end
    if (packets_taken == taken)
      fail($sformatf("configuration packet opcode %0d was not taken", data[3:0]));
    tick(8);
  endtask

  function automatic int weights_word(int w0, int w1, int w2, int w3, int w4, int w5, int w6, int w7);
    return w0 | (w1 << 2) | (w2 << 4) | (w3 << 6) | (w4 << 8) | (w5 << 10) | (w6 << 12) | (w7 << 14);
  endfunction

  task automatic warm(int tag, int first_set, int sets, int banks);
    traffic::list_lines(tag, first_set, sets, banks, $realtime);
    drain("warm-up");
  endtask

  // RESPONSE WINDOWS
  int window_cu [CUS];
  int window_bank [BANKS];
  int window_total;

  task automatic measure(int cycles);
    int cu_start [CUS];
    int bank_start [BANKS];
    int total_start = total_responses;
    for (int cu = 0; cu < CUS; cu++)
      cu_start[cu] = cu_responses[cu];
    for (int bank = 0; bank < BANKS; bank++)
      bank_start[bank] = bank_responses[bank];
    tick(cycles);
    for (int cu = 0; cu < CUS; cu++)
      window_cu[cu] = cu_responses[cu] - cu_start[cu];
    for (int bank = 0; bank < BANKS; bank++)
      window_bank[bank] = bank_responses[bank] - bank_start[bank];
    window_total = total_responses - total_start;
  endtask

  // WORKLOAD
  // CUs N and N+4 share bank N mod 4 and send on alternate edges, so each bank gets exactly one hit per cycle.
  task automatic run_workload();
    int  requests_before;
    real rate;

    reset_ifu(10, -3);
    l2_behaviour(20, 60);
    warm(WORK_TAG, 0, 16, 4'b1111);

    requests_before = l2_requests;
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_lines(cu, WORK_TAG, 0, 16, 1 << (cu % 4));
      cu_traffic[cu] = TRAFFIC_SLOT;
      cu_slot_period[cu] = 2;
      cu_slot_phase[cu] = cu / 4;
      cu_max_inflight[cu] = WAVES;
      cu_credit_delay_min[cu] = 0;
      cu_credit_delay_max[cu] = 2;
    end
    tick(64);
    latency_max = 0;
    latency_min = 0;
    measure_latency = 1;
    measure(2000);
    measure_latency = 0;
    rate = real'(window_total) / 2000.0;
    $display("FIGURE hits_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("workload: %0d hits in 2000 cycles, banks %0d %0d %0d %0d, latency %0d to %0d cycles",
             window_total, window_bank[0], window_bank[1], window_bank[2], window_bank[3], latency_min, latency_max);
    if (l2_requests != requests_before)
      fail($sformatf("workload: %0d l2_req during the all-hit phase", l2_requests - requests_before));
    if (rate < 4.0)
      fail($sformatf("workload: %0.3f hits per cycle, below four", rate));
    if (latency_max != HIT_LATENCY || latency_min != HIT_LATENCY)
      fail($sformatf("workload: uncontended hits took %0d to %0d cycles, not %0d", latency_min, latency_max, HIT_LATENCY));

    // Hit and fill phase, whose window gives the activity for power
    requests_before = l2_requests;
    for (int cu = 0; cu < CUS; cu++)
      cu_miss_percent[cu] = 10;
    tick(100);
    $display("FIGURE power_from_ns %0.1f", $realtime);
    measure(1500);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    $display("workload: hit and fill phase gave %0.3f responses per cycle with %0d l2_req",
             real'(window_total) / 1500.0, l2_requests - requests_before);
    if (l2_requests == requests_before)
      fail("workload: the hit and fill phase made no misses");
    drain("workload");
  endtask

  // BANK CONFLICTS
  int bank_of_cu [CUS];

  task automatic conflict_phase(string name, int cycles);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_lines(cu, WORK_TAG, 0, 16, 1 << bank_of_cu[cu]);
      pool_traffic(cu, 100, 0, 0);
      cu_max_wait[cu] = 0;
    end
    tick(80);
    measure(cycles);
    drain(name);
    $display("conflict %s: hits per cycle by bank %0.3f %0.3f %0.3f %0.3f", name,
             real'(window_bank[0]) / cycles, real'(window_bank[1]) / cycles,
             real'(window_bank[2]) / cycles, real'(window_bank[3]) / cycles);
    $display("conflict %s: grants by CU %0d %0d %0d %0d %0d %0d %0d %0d, longest waits %0d %0d %0d %0d %0d %0d %0d %0d",
             name, window_cu[0], window_cu[1], window_cu[2], window_cu[3], window_cu[4], window_cu[5], window_cu[6],
             window_cu[7], cu_max_wait[0], cu_max_wait[1], cu_max_wait[2], cu_max_wait[3], cu_max_wait[4],
             cu_max_wait[5], cu_max_wait[6], cu_max_wait[7]);
    for (int bank = 0; bank < BANKS; bank++) begin
      bit used = 0;
      for (int cu = 0; cu < CUS; cu++)
        used |= bank_of_cu[cu] == bank;
      if (used && real'(window_bank[bank]) / cycles < 0.95)
        fail($sformatf("conflict %s: bank %0d gave only %0.3f hits per cycle", name, bank,
                       real'(window_bank[bank]) / cycles));
      if (window_bank[bank] > cycles)
        fail($sformatf("conflict %s: bank %0d gave %0d hits in %0d cycles", name, bank, window_bank[bank], cycles));
    end
  endtask

  function automatic void check_share(string name, int cu, real expected, real tolerance);
    real share = real'(window_cu[cu]) / real'(window_bank[bank_of_cu[cu]]);
    if (share < expected - tolerance || share > expected + tolerance)
      fail($sformatf("conflict %s: CU%0d had %0.3f of its bank's grants, expected %0.3f", name, cu, share, expected));
  endfunction

  // Pointer on port 5, CU5, CU6, CU7 and CU0 with four hits each at weight 3, CU4 with one hit at weight 0,
  // and CU1 with two hits from the tenth cycle. CU4 is aged after waiting exactly 16 cycles, when the pointer has
  // just moved on to CU1, and the pointer then moves past CU4 to CU1's first hit.
  task automatic age_order_case(int bank);
    int     heavy [4] = '{5, 6, 7, 0};
    int     order [19] = '{5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 0, 0, 0, 0, 4, 1, 1};
    longint first;
    bit     wrong = 0;

    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(3, 0, 0, 0, 0, 3, 3, 3)));

    // A lone grant at weight 0 moves the pointer to the next port
    fetch(4, make_block(WORK_TAG, 15, bank, 0));
    drain("age order set-up");

    grant_log.delete();
    log_grants = 1;
    for (int index = 0; index < 4; index++)
      foreach (heavy[place])
        fetch(heavy[place], make_block(WORK_TAG, 4 * place + index, bank, index % 2));
    fetch(4, make_block(WORK_TAG, 14, bank, 1));
    fetch(1, make_block(WORK_TAG, 13, bank, 0), 10);
    fetch(1, make_block(WORK_TAG, 12, bank, 1), 10);
    drain("age order");
    log_grants = 0;

    grant_log.sort(note) with (note.grant);
    if (grant_log.size() != 19) begin
      fail($sformatf("age order: %0d grants logged, expected 19", grant_log.size()));
      return;
    end
    first = grant_log[0].grant;
    foreach (order[index])
      if (grant_log[index].cu != order[index] || grant_log[index].grant != first + index)
        wrong = 1;
    if (wrong) begin
      fail($sformatf("age order: bank %0d granted out of the weighted round-robin and age order", bank));
      foreach (grant_log[index])
        $display("  grant %0d: CU%0d at edge +%0d after waiting %0d, expected CU%0d at +%0d", index,
                 grant_log[index].cu, grant_log[index].grant - first, grant_log[index].waited, order[index], index);
    end
    foreach (grant_log[index])
      if (grant_log[index].cu == 4 && grant_log[index].waited != AGE_LIMIT)
        fail($sformatf("age order: CU4 waited %0d cycles, not the %0d of the age limit",
                       grant_log[index].waited, AGE_LIMIT));
    $display("conflict: bank %0d age override granted CU4 after %0d cycles behind four runs at weight 3", bank, AGE_LIMIT);
    configure(packet(OPCODE_WEIGHTS, 0, 0, 0));
  endtask

  // Follows age_order_case on the same bank, which leaves the aged pointer on port 5. The weighted pointer is
  // set on port 0, and CU0 to CU3 take four hits each at weight 3 while CU4, CU5 and CU6 each wait for one. All
  // three are aged in the same cycle and are granted from the aged pointer on: CU5, CU6, then CU4. Each stays
  // aged until it is granted.
  task automatic aged_group_case(int bank);
    int     order [19] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 5, 6, 4};
    longint first;
    bit     wrong = 0;

    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(3, 3, 3, 3, 0, 0, 0, 0)));

    // A lone grant at weight 0 moves the pointer to the next port
    fetch(7, make_block(WORK_TAG, 15, bank, 1));
    drain("aged group set-up");

    grant_log.delete();
    log_grants = 1;
    for (int index = 0; index < 4; index++)
      for (int cu = 0; cu < 4; cu++)
        fetch(cu, make_block(WORK_TAG, 4 * cu + index, bank, index % 2));
    fetch(4, make_block(WORK_TAG, 14, bank, 0));
    fetch(5, make_block(WORK_TAG, 12, bank, 0));
    fetch(6, make_block(WORK_TAG, 13, bank, 1));
    drain("aged group");
    log_grants = 0;

    grant_log.sort(note) with (note.grant);
    if (grant_log.size() != 19) begin
      fail($sformatf("aged group: %0d grants logged, expected 19", grant_log.size()));
      return;
    end
    first = grant_log[0].grant;
    foreach (order[index])
      if (grant_log[index].cu != order[index] || grant_log[index].grant != first + index)
        wrong = 1;
    if (wrong) begin
      fail($sformatf("aged group: bank %0d did not grant the three aged fetches from its aged pointer", bank));
      foreach (grant_log[index])
        $display("  grant %0d: CU%0d at edge +%0d after waiting %0d, expected CU%0d at +%0d", index,
                 grant_log[index].cu, grant_log[index].grant - first, grant_log[index].waited, order[index], index);
    end
    $display("conflict: bank %0d granted three fetches aged in one cycle from its aged pointer", bank);
    configure(packet(OPCODE_WEIGHTS, 0, 0, 0));
  endtask

  // RESPONSE CREDIT TIMING
  // A credit sampled at edge e is taken by the grant at e + 1, so each credit is reused every 8 cycles and a port
  // with k credits gets k hits per 8 cycles. In every 8 cycles below 8 credits, one credit comes back at zero
  // credits and k - 1 on the edge of a grant.
  task automatic credit_window(string name, int credits [4], int cycles);
    int at_zero [4];
    int at_grant [4];
    int late [4];
    int accepted [4];
    int rounds = cycles / CREDIT_LOOP;

    for (int cu = 0; cu < 4; cu++) begin
      at_zero[cu] = cu_credits_at_zero[cu];
      at_grant[cu] = cu_credits_at_grant[cu];
      late[cu] = cu_credits_late[cu];
      accepted[cu] = cu_accepted[cu];
    end
    measure(cycles);

    for (int cu = 0; cu < 4; cu++) begin
      int zero_expected = credits[cu] < RSP_CREDITS ? rounds : 0;
      int hits_expected = credits[cu] * rounds;
      at_zero[cu] = cu_credits_at_zero[cu] - at_zero[cu];
      at_grant[cu] = cu_credits_at_grant[cu] - at_grant[cu];
      late[cu] = cu_credits_late[cu] - late[cu];
      accepted[cu] = cu_accepted[cu] - accepted[cu];
      $display("credit timing %s: CU%0d with %0d credits gave %0d hits and took %0d fetches in %0d cycles, credits back at zero %0d, on a grant %0d, late %0d",
               name, cu, credits[cu], window_cu[cu], accepted[cu], cycles, at_zero[cu], at_grant[cu], late[cu]);
      if (window_cu[cu] != hits_expected || accepted[cu] != hits_expected)
        fail($sformatf("credit timing %s: CU%0d gave %0d hits and took %0d fetches in %0d cycles, expected %0d of each from %0d credits reused every %0d cycles",
                       name, cu, window_cu[cu], accepted[cu], cycles, hits_expected, credits[cu], CREDIT_LOOP));
      if (at_zero[cu] != zero_expected || at_grant[cu] != hits_expected - zero_expected)
        fail($sformatf("credit timing %s: CU%0d had %0d credits back at zero credits and %0d on the edge of a grant, expected %0d and %0d",
                       name, cu, at_zero[cu], at_grant[cu], zero_expected, hits_expected - zero_expected));
      if (late[cu] != 0)
        fail($sformatf("credit timing %s: CU%0d had %0d credits not taken by the grant on the next edge",
                       name, cu, late[cu]));
    end
  endtask

  // CU0 to CU3 hit in their own banks and return each credit in the cycle after the response. They first hold
  // back all but 1, 2, 4 and 7 credits, then return the rest and run at one hit per cycle.
  task automatic credit_timing_case();
    int low [4] = '{1, 2, 4, 7};
    int full [4] = '{8, 8, 8, 8};

    wait_check = 0;
    clear_pools();
    for (int cu = 0; cu < 4; cu++) begin
      pool_lines(cu, WORK_TAG, 0, 16, 1 << cu);
      pool_traffic(cu, 100, 0, 0);
      cu_credit_keep[cu] = RSP_CREDITS - low[cu];
    end
    credit_watch = 1;
    tick(40);
    credit_window("kept credits", low, 200);

    for (int cu = 0; cu < 4; cu++)
      cu_credit_keep[cu] = 0;
    tick(40);
    credit_window("all credits", full, 200);
    $display("credit timing: %0.3f hits per cycle with every credit taken on the next edge", real'(window_total) / 200.0);

    credit_watch = 0;
    tick(2);
    drain("credit timing");
    wait_check = 1;
  endtask

  task automatic run_conflict();
    int requests_before;

    reset_ifu(10, -3);
    l2_behaviour(10, 30);
    warm(WORK_TAG, 0, 16, 4'b1111);
    requests_before = l2_requests;
    wait_check = 1;

    for (int cu = 0; cu < CUS; cu++)
      bank_of_cu[cu] = 0;
    conflict_phase("all CUs on bank 0", 500);

    for (int cu = 0; cu < CUS; cu++)
      bank_of_cu[cu] = cu / 2;
    conflict_phase("CU pairs per bank", 500);
    for (int cu = 0; cu < CUS; cu++)
      check_share("CU pairs per bank", cu, 0.5, 0.05);

    credit_timing_case();

    // Weighted round robin, with every wait below the age limit
    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(3, 1, 0, 0, 0, 0, 0, 0)));
    for (int cu = 0; cu < CUS; cu++)
      bank_of_cu[cu] = 0;
    conflict_phase("weights 3 1 0 0 0 0 0 0", 600);
    check_share("weights 3 1 0 0 0 0 0 0", 0, 4.0 / 12.0, 0.03);
    check_share("weights 3 1 0 0 0 0 0 0", 1, 2.0 / 12.0, 0.03);
    for (int cu = 2; cu < CUS; cu++)
      check_share("weights 3 1 0 0 0 0 0 0", cu, 1.0 / 12.0, 0.02);

    // Weights that would keep ports waiting past the bound without the age override
    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(3, 3, 3, 3, 3, 3, 3, 3)));
    conflict_phase("weights all 3", 600);
    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(3, 3, 3, 3, 0, 0, 0, 0)));
    conflict_phase("weights 3 on CU0 to CU3", 600);
    for (int cu = 0; cu < CUS; cu++)
      bank_of_cu[cu] = cu % 4 == 0 ? 1 : 2;
    conflict_phase("weights 3 on CU0 to CU3, banks 1 and 2", 400);
    check_share("weights 3 on CU0 to CU3, banks 1 and 2", 0, 4.0 / 5.0, 0.03);
    check_share("weights 3 on CU0 to CU3, banks 1 and 2", 4, 1.0 / 5.0, 0.03);
    for (int cu = 1; cu < 4; cu++)
      check_share("weights 3 on CU0 to CU3, banks 1 and 2", cu, 4.0 / 15.0, 0.03);
    for (int cu = 5; cu < CUS; cu++)
      check_share("weights 3 on CU0 to CU3, banks 1 and 2", cu, 1.0 / 15.0, 0.02);

    // Weight 1 on every port, one round of 16 grants on each bank
    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(1, 1, 1, 1, 1, 1, 1, 1)));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int cu = 0; cu < CUS; cu++)
        bank_of_cu[cu] = bank;
      conflict_phase($sformatf("weights all 1 on bank %0d", bank), 320);
      for (int cu = 0; cu < CUS; cu++)
        check_share($sformatf("weights all 1 on bank %0d", bank), cu, 0.125, 0.02);
    end

    // The age override on every other bank, where each bank has its own aged pointer
    configure(packet(OPCODE_WEIGHTS, 0, 0, weights_word(3, 3, 3, 3, 3, 3, 3, 3)));
    for (int bank = 1; bank < BANKS; bank++) begin
      for (int cu = 0; cu < CUS; cu++)
        bank_of_cu[cu] = bank;
      conflict_phase($sformatf("weights all 3 on bank %0d", bank), 400);
    end

    configure(packet(OPCODE_WEIGHTS, 0, 0, 0));
    for (int cu = 0; cu < CUS; cu++)
      bank_of_cu[cu] = 3;
    conflict_phase("all CUs on bank 3, weights cleared", 300);
    for (int cu = 0; cu < CUS; cu++)
      check_share("all CUs on bank 3, weights cleared", cu, 0.125, 0.03);

    for (int bank = 0; bank < BANKS; bank++) begin
      age_order_case(bank);
      aged_group_case(bank);
    end

    wait_check = 0;
    if (l2_requests != requests_before)
      fail($sformatf("conflict: %0d l2_req while every fetch should hit", l2_requests - requests_before));
  endtask

  // MISSES
  task automatic expect_requests(string name, line_t line, int expected);
    if (requests_of(line) != expected)
      fail($sformatf("%s: line %h was asked for %0d times, expected %0d", name, line, requests_of(line), expected));
  endtask

  // Entries full with their fills held and some misses in the queue while four CUs hit in the bank. The guard
  // counts every lookup between A and C, hits included, so it allows 4 - queued grants in every four cycles.
  task automatic guard_rate_case(int bank, int queued, int entries);
    int requests_before = l2_requests;
    int expected;

    l2_hold = 1;
    for (int line = 0; line < entries + queued; line++)
      fetch(7, make_block(new_tag(), 30 + line, bank, 0));
    tick(60);
    if (l2_requests - requests_before != entries)
      fail($sformatf("guard: %0d l2_req for %0d new lines of bank %0d", l2_requests - requests_before,
                     entries + queued, bank));

    clear_pools();
    for (int cu = 0; cu < 4; cu++) begin
      pool_lines(cu, WORK_TAG, 0, 8, 1 << bank);
      pool_traffic(cu, 100, 0, 0);
    end
    tick(40);
    measure(240);
    expected = 60 * (4 - queued);
    $display("misses: bank %0d with %0d queued misses gave %0d hits in 240 cycles", bank, queued, window_bank[bank]);
    if (window_bank[bank] < expected - 2 || window_bank[bank] > expected + 2)
      fail($sformatf("guard: bank %0d with %0d queued misses gave %0d hits in 240 cycles, expected %0d",
                     bank, queued, window_bank[bank], expected));
    all_idle();
    l2_hold = 0;
    drain("grant guard");
  endtask

  // The L2 answers on the edge after each l2_req, so released entries are opened and filled again at once.
  // Each line has a leftover waiter, which makes its entry's last slot the one that reads the line buffer.
  task automatic quick_reuse_case();
    block_t lines [BANKS][12];

    l2_behaviour(0, 0, 100, ORDER_OLDEST, 0);
    for (int line = 0; line < 12; line++)
      for (int bank = 0; bank < BANKS; bank++) begin
        lines[bank][line] = make_block(new_tag(), 32 + line, bank, 0);
        fetch(bank, lines[bank][line]);
        fetch(bank, lines[bank][line]);
        fetch(bank + 4, {lines[bank][line][38:1], 1'b1});
      end
    drain("quick reuse");
    for (int line = 0; line < 12; line++)
      for (int bank = 0; bank < BANKS; bank++)
        expect_requests("quick reuse", line_of(lines[bank][line]), 1);
  endtask

  task automatic run_misses();
    block_t lines [9];
    block_t hot [BANKS];
    block_t fresh [BANKS][8];
    int     requests_before;
    int     entries;

    reset_ifu(10, -3);

    // MISS_ENTRIES is a parameter of the design, so the bench counts the entries of a full table
    l2_behaviour(10, 30);
    l2_hold = 1;
    requests_before = l2_requests;
    for (int line = 0; line < 8; line++)
      fetch(7, make_block(new_tag(), 56 + line, 2, 0));
    tick(80);
    entries = l2_requests - requests_before;
    $display("misses: a full table of bank 2 holds %0d entries", entries);
    if (entries < 2 || entries > 8)
      fail($sformatf("misses: %0d miss-table entries, outside 2 to 8", entries));
    l2_hold = 0;
    drain("entry count");

    // Every CU misses on one line together, at once and then spread over the fill (R1)
    for (int round = 0; round < 8; round++) begin
      int     tag = new_tag();
      int     bank = round % 4;
      block_t block = make_block(tag, 20 + round, bank, 0);
      if (round < 4)
        l2_behaviour(30, 30, 100, ORDER_RANDOM, 2);
      else
        l2_behaviour(16, 16, 100, ORDER_RANDOM, 0);
      for (int cu = 0; cu < CUS; cu++) begin
        fetch(cu, make_block(tag, 20 + round, bank, cu % 2), round < 4 ? 0 : 6 * cu);
        if (round % 2 == 1)
          fetch(cu, make_block(tag, 20 + round, bank, 1 - cu % 2), round < 4 ? 0 : 6 * cu + 1);
      end
      drain("one line from every CU");
      expect_requests("one line from every CU", line_of(block), 1);
    end
    $display("misses: eight lines fetched by every CU together, %0d l2_req", l2_requests);

    // Miss table and waiter pool full while hits go on in every bank (R3)
    l2_behaviour(10, 30);
    warm(WORK_TAG, 0, 8, 4'b1111);
    clear_pools();
    for (int bank = 0; bank < BANKS; bank++) begin
      pool_lines(bank, WORK_TAG, 0, 8, 1 << bank);
      pool_traffic(bank, 100, 0, 0);
    end
    tick(40);
    l2_hold = 1;
    requests_before = l2_requests;
    for (int line = 0; line <= entries; line++)
      lines[line] = make_block(new_tag(), 30 + line, 0, 0);
    for (int cu = 4; cu < CUS; cu++)
      for (int line = 0; line < entries; line++)
        fetch(cu, {lines[line][38:1], 1'(random_below(2))});
    tick(60);
    if (l2_requests - requests_before != entries)
      fail($sformatf("misses: %0d l2_req for the %0d lines of bank 0", l2_requests - requests_before, entries));
    measure(200);
    $display("misses: %0.3f hits per cycle with the bank 0 miss table and waiter pool full",
             real'(window_total) / 200.0);
    if (real'(window_total) / 200.0 < 3.99)
      fail($sformatf("misses: hits fell to %0.3f per cycle while entries were open", real'(window_total) / 200.0));

    // More waiters and one more line, which must wait in the miss queue
    for (int cu = 4; cu < CUS; cu++) begin
      fetch(cu, lines[entries]);
      fetch(cu, {lines[0][38:1], 1'(cu % 2)});
    end
    tick(80);
    l2_hold = 0;
    tick(100);
    drain("full miss table");
    for (int line = 0; line <= entries; line++)
      expect_requests("full miss table", line_of(lines[line]), 1);

    // Grant guard with the miss queue partly full
    for (int bank = 0; bank < BANKS; bank++)
      for (int queued = 1; queued <= (bank == 1 ? 3 : 2); queued++)
        guard_rate_case(bank, queued, entries);
    quick_reuse_case();

    // A hot line that holds stage T or C every cycle, then a full table of new lines in its bank (R5)
    l2_behaviour(20, 20);
    for (int bank = 0; bank < BANKS; bank++) begin
      hot[bank] = make_block(new_tag(), 40, bank, 0);
      clear_pools();
      for (int cu = 0; cu < 6; cu++) begin
        cu_pool[cu].push_back(hot[bank]);
        cu_pool[cu].push_back({hot[bank][38:1], 1'b1});
        pool_traffic(cu, 100, 0, 0);
      end
      tick(100);
      l2_hold = 1;
      requests_before = l2_requests;
      for (int line = 0; line < entries; line++) begin
        fresh[bank][line] = make_block(new_tag(), 41 + line, bank, line % 2);
        fetch(6, fresh[bank][line]);
      end
      tick(60);
      if (l2_requests - requests_before != entries)
        fail($sformatf("misses: %0d of %0d new lines of bank %0d asked for beside its hot line",
                       l2_requests - requests_before, entries, bank));
      l2_hold = 0;
      drain("hot line");
      expect_requests("hot line", line_of(hot[bank]), 1);
      for (int line = 0; line < entries; line++)
        expect_requests("hot line", line_of(fresh[bank][line]), 1);
    end
    $display("misses: %0d new lines asked for beside a hot line in every bank", entries);

    // Random misses over a footprint that evicts
    l2_behaviour(5, 80, 70);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_footprint(cu, 4, 8, 6, 4'b1111);
      pool_traffic(cu, 60, 0, 6);
    end
    tick(1500);
    drain("random misses");
  endtask

  // LRU
  task automatic lru_phase(string name, int tag, int expected);
    int requests_before = l2_requests;
    traffic::list_all_sets(tag, $realtime);
    drain(name, 8000);
    if (l2_requests - requests_before != expected)
      fail($sformatf("LRU %s: %0d l2_req in 256 sets, expected %0d", name, l2_requests - requests_before, expected));
  endtask

  // Two lines in every set of every bank, one touched, then a third line, which must evict the other. The second
  // round touches the line in the other way.
  task automatic lru_case();
    int first = new_tag();
    int second = new_tag();
    int third = new_tag();
    int fourth = new_tag();

    l2_behaviour(2, 8, 100, ORDER_RANDOM, 2);
    lru_phase("first line", first, 256);
    lru_phase("second line", second, 256);
    lru_phase("first line touched", first, 0);
    lru_phase("third line", third, 256);
    lru_phase("first line kept", first, 0);
    lru_phase("second line evicted", second, 256);

    lru_phase("first line touched again", first, 0);
    lru_phase("second line touched", second, 0);
    lru_phase("fourth line", fourth, 256);
    lru_phase("second line kept", second, 0);
    lru_phase("first line evicted", first, 256);
    $display("fills: LRU replacement checked in every set of every bank");
  endtask

  // FILLS
  task automatic run_fills();
    block_t lines [BANKS];

    reset_ifu(10, -3);
    l2_behaviour(10, 30);
    warm(WORK_TAG, 0, 4, 4'b1111);

    // Interleaved beats to waiters of one CU in every bank (R2)
    for (int round = 0; round < 8; round++) begin
      l2_hold = 1;
      l2_behaviour(4, 4, 100, round % 2 == 0 ? ORDER_BEAT0_FIRST : ORDER_BEAT1_FIRST, 0);
      for (int bank = 0; bank < BANKS; bank++)
        lines[bank] = make_block(new_tag(), 44 + round, bank, 0);
      for (int bank = 0; bank < BANKS; bank++) begin
        fetch(3, {lines[bank][38:1], 1'(random_below(2))});
        fetch(7, {lines[bank][38:1], 1'(random_below(2))});
        if (round >= 4)
          fetch(round, {lines[bank][38:1], 1'(random_below(2))});
      end
      // CU3 also hits in every bank while its fills come back
      for (int count = 0; count < 40; count++)
        fetch(3, make_block(WORK_TAG, random_below(4), random_below(4), random_below(2)), 10 + count / 2);
      tick(30);
      l2_hold = 0;
      drain("interleaved fills");
      for (int bank = 0; bank < BANKS; bank++)
        expect_requests("interleaved fills", line_of(lines[bank]), 1);
    end
    $display("fills: eight rounds of interleaved fills to CU3 in four banks");

    // Hits on both lines of a set while a third line fills it (R4)
    l2_behaviour(8, 40);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int half = 0; half < 2; half++) begin
          if (cu < 6) begin
            cu_pool[cu].push_back(make_block(FOOTPRINT_TAG, 50 + bank, bank, half));
            cu_pool[cu].push_back(make_block(FOOTPRINT_TAG + 1, 50 + bank, bank, half));
          end else begin
            cu_pool[cu].push_back(make_block(FOOTPRINT_TAG + 2, 50 + bank, bank, half));
          end
        end
      pool_traffic(cu, cu < 6 ? 100 : 25);
    end
    tick(1200);
    drain("victim hits");
    $display("fills: three lines churned through one set per bank, %0d l2_req so far", l2_requests);

    lru_case();

    // CUs that return credits late or slowly
    l2_behaviour(10, 50, 50);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_footprint(cu, 3, 0, 8, 4'b1111);
      pool_traffic(cu, 80, 0, 3);
    end
    cu_credit_delay_min[0] = 40;
    cu_credit_delay_max[0] = 80;
    cu_credit_delay_max[1] = 100;
    cu_credit_delay_min[2] = 12;
    cu_credit_delay_max[2] = 12;
    tick(1000);
    drain("late credits", 8000);
  endtask

  // CONFIGURATION PACKETS
  // Each masked bank gets a good line in one way of a set, then the injected install in the other way.
  task automatic parity_case(int banks);
    block_t kept [BANKS];
    block_t hurt [BANKS];
    int     errors_before;

    for (int bank = 0; bank < BANKS; bank++)
      if (banks[bank]) begin
        kept[bank] = make_block(new_tag(), 60, bank, 0);
        hurt[bank] = make_block(new_tag(), 60, bank, 0);
        fetch(bank, kept[bank]);
        fetch(bank + 4, {kept[bank][38:1], 1'b1});
      end
    drain("parity set-up");
    // The second waiter of one CU on half 0 is served by a leftover slot, which must not touch the bad way
    configure(packet(OPCODE_PARITY, banks));
    for (int bank = 0; bank < BANKS; bank++)
      if (banks[bank]) begin
        fetch(bank, hurt[bank]);
        fetch(bank, hurt[bank]);
      end
    drain("parity install");
    tick(20);

    for (int bank = 0; bank < BANKS; bank++)
      if (banks[bank]) begin
        expect_requests("parity install", line_of(hurt[bank]), 1);
        parity_errors_allowed = 1;
        errors_before = parity_errors;
        fetch(bank + 4, {hurt[bank][38:1], 1'b1});
        drain("parity lookup");
        tick(10);
        parity_errors_allowed = 0;
        if (parity_errors - errors_before != 1)
          fail($sformatf("parity: bank %0d gave %0d err_tag_parity pulses for one lookup of a bad tag",
                         bank, parity_errors - errors_before));
        expect_requests("parity lookup", line_of(hurt[bank]), 2);

        // The refetched line replaced the bad way, so both lines hit cleanly
        fetch(bank, hurt[bank]);
        fetch(bank + 4, kept[bank]);
        drain("parity after refetch");
        expect_requests("parity after refetch", line_of(hurt[bank]), 2);
        expect_requests("parity after refetch", line_of(kept[bank]), 1);
      end
  endtask

  // The first and kept lines fill both ways of a set, which leaves the first line's way as the LRU way. The hurt line
  // installs there under parity inject. The next line then fills the same set with no lookup in between, so it takes
  // the bad way ahead of the LRU way and the kept line stays.
  task automatic parity_victim_case();
    block_t first [BANKS];
    block_t kept [BANKS];
    block_t hurt [BANKS];
    block_t next [BANKS];
    int     errors_before = parity_errors;

    l2_behaviour(6, 6, 100, ORDER_OLDEST, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      first[bank] = make_block(new_tag(), 62, bank, 0);
      kept[bank] = make_block(new_tag(), 62, bank, 1);
      hurt[bank] = make_block(new_tag(), 62, bank, 0);
      next[bank] = make_block(new_tag(), 62, bank, 1);
      fetch(bank, first[bank]);
    end
    drain("parity victim set-up");
    for (int bank = 0; bank < BANKS; bank++)
      fetch(bank + 4, kept[bank]);
    drain("parity victim set-up");

    configure(packet(OPCODE_PARITY, 4'b1111));
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_hold_line[line_of(hurt[bank])] = 1;
      l2_hold_line[line_of(next[bank])] = 1;
      fetch(bank, hurt[bank]);
      fetch(bank + 4, next[bank]);
    end
    tick(40);
    for (int bank = 0; bank < BANKS; bank++)
      l2_hold_line[line_of(hurt[bank])] = 0;
    tick(60);
    for (int bank = 0; bank < BANKS; bank++)
      l2_hold_line[line_of(next[bank])] = 0;
    drain("parity victim fills");

    for (int bank = 0; bank < BANKS; bank++) begin
      fetch(bank, kept[bank]);
      fetch(bank + 4, {next[bank][38:1], 1'b0});
    end
    drain("parity victim kept");
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_requests("parity victim", line_of(kept[bank]), 1);
      expect_requests("parity victim", line_of(next[bank]), 1);
      fetch(bank, hurt[bank]);
    end
    drain("parity victim replaced");
    for (int bank = 0; bank < BANKS; bank++)
      expect_requests("parity victim replaced", line_of(hurt[bank]), 2);
    if (parity_errors != errors_before)
      fail($sformatf("parity victim: %0d err_tag_parity pulses for a bad way that no lookup read",
                     parity_errors - errors_before));
  endtask

  // Line L and line K share a set. L has a second waiter of one CU on one half, which a leftover slot serves
  // from the line buffer alone, so both lines stay and hit.
  task automatic leftover_case();
    block_t kept [BANKS];
    block_t line [BANKS];

    for (int bank = 0; bank < BANKS; bank++) begin
      kept[bank] = make_block(new_tag(), 61, bank, 0);
      line[bank] = make_block(new_tag(), 61, bank, 1);
      fetch(bank, kept[bank]);
    end
    drain("leftover set-up");
    for (int bank = 0; bank < BANKS; bank++) begin
      fetch(bank, line[bank]);
      fetch(bank, line[bank]);
      fetch(bank, line[bank]);
      fetch(bank + 4, {line[bank][38:1], 1'b0});
    end
    drain("leftover slots");
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fetch(bank + 4, {kept[bank][38:1], 1'(round)});
        fetch(bank, {line[bank][38:1], 1'(round)});
      end
      drain("after leftover slots");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_requests("leftover slots", line_of(kept[bank]), 1);
      expect_requests("leftover slots", line_of(line[bank]), 1);
    end
  endtask

  // Line L is changed and invalidated while its entry waits for a fill that the L2 then sends with the line as it
  // was at the l2_req. The marked entry answers its own waiters and installs nothing, so the next fetch misses.
  task automatic marked_fill_case();
    block_t line [BANKS];

    l2_behaviour(6, 6, 100, ORDER_OLDEST, 0);
    l2_data_at_request = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      line[bank] = make_block(new_tag(), 13, bank, 0);
      l2_hold_line[line_of(line[bank])] = 1;
      fetch(bank, line[bank]);
      fetch(bank + 4, {line[bank][38:1], 1'b1});
    end
    tick(40);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_requests("marked fill", line_of(line[bank]), 1);
      change_line(line_of(line[bank]));
    end
    configure(packet(OPCODE_INVALIDATE));
    for (int bank = 0; bank < BANKS; bank++)
      l2_hold_line[line_of(line[bank])] = 0;
    drain("marked fill");
    l2_data_at_request = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      fetch(bank + 4, line[bank]);
      fetch(bank, {line[bank][38:1], 1'b1});
    end
    drain("after a marked fill");
    for (int bank = 0; bank < BANKS; bank++)
      expect_requests("after a marked fill", line_of(line[bank]), 2);
  endtask

  // A fill and a bank disable wait behind an invalidate, which holds the head of the return buffer through its
  // sweep. No-op packets put the invalidate after 0, 1, 2 and 3 beats modulo four in the four rounds, so it meets
  // every place of the buffer.
  task automatic held_buffer_case();
    block_t line;
    block_t probe;
    int     beats;
    int     waited;

    l2_behaviour(4, 4, 100, ORDER_OLDEST, 0);
    for (int round = 0; round < 4; round++) begin
      while ((l2_beats_sent - beats_at_reset) % 4 != round)
        configure(packet(OPCODE_NOP));

      line = make_block(new_tag(), 24 + round, round, 0);
      l2_hold_line[line_of(line)] = 1;
      fetch(0, line);
      fetch(1, {line[38:1], 1'b1});
      tick(30);
      send_packet(packet(OPCODE_INVALIDATE));
      for (waited = 0; l2_packets.size() != 0 && waited < 100; waited++)
        tick();
      tick(2);
      beats = l2_beats_sent;
      l2_hold_line[line_of(line)] = 0;
      for (waited = 0; l2_beats_sent < beats + 2 && waited < 100; waited++)
        tick();
      send_packet(packet(OPCODE_DISABLE, 1 << round));
      for (waited = 0; l2_packets.size() != 0 && waited < 100; waited++)
        tick();
      tick(4);
      if (l2_credits != 0)
        fail($sformatf("held buffer: the L2 partner got %0d credits back while the invalidate held the head",
                       l2_credits));
      drain("fill behind an invalidate");

      // Disable behind the fill
      probe = make_block(new_tag(), 28 + round, round, 0);
      fetch(2, probe);
      drain("bank disabled behind a fill");
      fetch(3, probe);
      drain("bank disabled behind a fill");
      expect_requests("bank disabled behind a fill", line_of(probe), 2);
      configure(packet(OPCODE_DISABLE, 0));
    end
  endtask

  // Line L sits in its set while its bank is disabled and L is fetched again. The bank is enabled before that
  // fill, which then finds L in the set and installs nothing. L and a second line of the set then hit.
  task automatic refetch_case();
    block_t line [BANKS];
    block_t other [BANKS];

    l2_behaviour(6, 6, 100, ORDER_OLDEST, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      line[bank] = make_block(new_tag(), 15, bank, 0);
      other[bank] = make_block(new_tag(), 15, bank, 1);
      fetch(bank, line[bank]);
    end
    drain("refetch set-up");
    configure(packet(OPCODE_DISABLE, 4'b1111));
    for (int bank = 0; bank < BANKS; bank++) begin
      l2_hold_line[line_of(line[bank])] = 1;
      fetch(bank + 4, line[bank]);
    end
    tick(40);
    for (int bank = 0; bank < BANKS; bank++)
      expect_requests("refetch in a disabled bank", line_of(line[bank]), 2);
    configure(packet(OPCODE_DISABLE, 4'b0000));
    for (int bank = 0; bank < BANKS; bank++)
      l2_hold_line[line_of(line[bank])] = 0;
    drain("refetch filled");
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fetch(bank, {line[bank][38:1], 1'(round)});
        fetch(bank + 4, {other[bank][38:1], 1'(round + 1)});
        fetch((bank + 2) % CUS, {line[bank][38:1], 1'(round + 1)}, 1);
      end
      drain("line and its set neighbour");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_requests("line and its set neighbour", line_of(line[bank]), 2);
      expect_requests("line and its set neighbour", line_of(other[bank]), 1);
    end
  endtask

  // The fill after an invalidate takes the two places behind it in the return buffer, so four no-op packets then
  // reach every place, one of them the invalidate's. Each is sampled at the edge that transfers a hit, which must
  // still take the uncontended 7 cycles, since only an invalidate waiting in the buffer holds grants.
  task automatic invalidate_place_case();
    block_t line = make_block(new_tag(), 20, 2, 0);
    int     errors_before = errors;
    int     taken;
    int     waited;

    l2_behaviour(4, 4, 100, ORDER_OLDEST, 0);
    configure(packet(OPCODE_INVALIDATE));
    fetch(5, line);
    drain("invalidate place set-up");

    for (int round = 0; round < 4; round++) begin
      taken = packets_taken;
      latency_max = 0;
      latency_min = 0;
      measure_latency = 1;
      send_packet(packet(OPCODE_NOP));
      fetch(round, {line[38:1], 1'(round % 2)});
      for (waited = 0; packets_taken == taken && waited < 20; waited++)
        tick();
      tick(12);
      measure_latency = 0;
      if (latency_max != HIT_LATENCY || latency_min != HIT_LATENCY)
        fail($sformatf("invalidate place: a hit transferred with beat %0d after an invalidate took %0d cycles, not the uncontended %0d; grants resume once the invalidate leaves the buffer",
                       round + 3, latency_max, HIT_LATENCY));
    end
    expect_requests("invalidate place", line_of(line), 1);
    drain("invalidate place");
    if (errors == errors_before)
      $display("config: hits took %0d cycles with beats landing in every place after an invalidate", HIT_LATENCY);
  endtask

  task automatic run_config();
    block_t late [12];
    block_t line;
    int     requests_before;
    int     disabled_requests;

    reset_ifu(10, -3);
    l2_behaviour(10, 30);
    warm(WORK_TAG, 0, 8, 4'b1111);

    // Bank 1 disabled under traffic, its old lines kept in the tags
    configure(packet(OPCODE_DISABLE, 4'b0010));
    requests_before = l2_requests;
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_lines(cu, WORK_TAG, 0, 8, 4'b1111);
      pool_traffic(cu, 60);
    end
    tick(400);
    drain("bank 1 disabled");
    disabled_requests = l2_requests - requests_before;
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < 8; set++) begin
        line = make_block(WORK_TAG, set, bank, 0);
        if (bank != 1)
          expect_requests("bank 1 disabled", line_of(line), 1);
        else if (requests_of(line_of(line)) < 2)
          fail($sformatf("bank 1 disabled: line %h was hit in a disabled bank", line_of(line)));
      end

    // A second fetch around the time the first one's entry serves its waiters and is released
    l2_behaviour(16, 16, 100, ORDER_OLDEST, 0);
    for (int index = 0; index < 12; index++) begin
      late[index] = make_block(new_tag(), 8 + index, 1, 0);
      fetch(0, late[index], 60 * index);
      fetch(1, {late[index][38:1], 1'(index % 2)}, 60 * index + 16 + 2 * index);
    end
    drain("disabled bank, released entry");
    $display("config: bank 1 disabled made %0d l2_req for its resident lines", disabled_requests);

    // Enabled again, the lines that stayed in its tags hit
    configure(packet(OPCODE_DISABLE, 4'b0000));
    requests_before = l2_requests;
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < 8; set++)
        for (int half = 0; half < 2; half++)
          fetch((bank * 8 + set) % CUS, make_block(WORK_TAG, set, bank, half));
    drain("bank 1 enabled");
    if (l2_requests != requests_before)
      fail($sformatf("bank 1 enabled: %0d l2_req for lines that stayed in the tags", l2_requests - requests_before));

    // Every bank disabled for a while, with no-op packets mixed in
    l2_behaviour(10, 30);
    for (int cu = 0; cu < CUS; cu++)
      pool_traffic(cu, 50);
    tick(50);
    send_packet(packet(OPCODE_DISABLE, 4'b1111));
    send_packet(packet(OPCODE_NOP));
    tick(150);
    send_packet(packet(7));
    send_packet(packet(OPCODE_DISABLE, 4'b0000));
    send_packet(packet(15));
    tick(150);
    drain("all banks disabled");

    // Parity inject, one bank and then two
    parity_case(4'b0100);
    parity_case(4'b1001);
    parity_victim_case();
    $display("config: parity inject gave %0d err_tag_parity pulses", parity_errors);

    leftover_case();
    refetch_case();
    marked_fill_case();
    held_buffer_case();
    $display("config: leftover slots, a refetch in a disabled bank, marked fills and a held return buffer checked");

    // A fetch after an invalidate must not join the marked entry, which holds the old half 0 (R8)
    line = make_block(new_tag(), 12, 3, 0);
    l2_behaviour(10, 10, 100, ORDER_OLDEST, 0);
    l2_hold_second_beat = 1;
    fetch(0, line);
    tick(40);
    expect_requests("invalidate with an open entry", line_of(line), 1);
    change_line(line_of(line));
    configure(packet(OPCODE_INVALIDATE));
    fetch(1, line);
    fetch(2, {line[38:1], 1'b1});
    tick(120);
    expect_requests("invalidate with an open entry", line_of(line), 2);
    l2_hold_second_beat = 0;
    drain("invalidate with an open entry");

    // Lines changed and invalidated under traffic
    l2_behaviour(10, 60, 90);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_spread(cu, 3);
      pool_traffic(cu, 70);
    end
    for (int round = 0; round < 5; round++) begin
      tick(250);
      for (int count = 0; count < 8; count++)
        change_line(line_of(make_block(FOOTPRINT_TAG + random_below(3), 9 * random_below(8), random_below(4), 0)));
      send_packet(packet(OPCODE_INVALIDATE));
      if (round == 2)
        send_packet(packet(OPCODE_WEIGHTS, 0, 0, random_below(65536)));
    end
    tick(200);
    configure(packet(OPCODE_WEIGHTS, 0, 0, 0));
    drain("invalidates under traffic");
    $display("config: %0d invalidates taken", invalidates_taken);

    invalidate_place_case();
  endtask

  // RESETS
  task automatic run_reset();
    int     first_before [CUS];
    int     start_total;
    longint start_cycle;
    real    rate;

    // The L2 partner leaves reset first here, and 20 cycles after the IFU below
    reset_ifu(10, -3);
    l2_behaviour(10, 50, 80);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_spread(cu, 3);
      pool_traffic(cu, 70, 0, 4);
    end
    tick(300);

    // rst_n alone in mid-traffic, the CUs presenting a fetch from the first cycle the ports are ready
    for (int cu = 0; cu < CUS; cu++)
      first_before[cu] = cu_first_access[cu];
    reset_ifu(6, 20, 12);
    for (int cu = 0; cu < CUS; cu++)
      if (cu_first_access[cu] == first_before[cu])
        fail($sformatf("reset: CU%0d had no fetch waiting when its port first became ready", cu));
    tick(300);
    drain("after rst_n in mid-traffic");

    // trst_n alone while every bank hits each cycle
    warm(WORK_TAG, 0, 8, 4'b1111);
    clear_pools();
    for (int bank = 0; bank < BANKS; bank++) begin
      pool_lines(bank, WORK_TAG, 0, 8, 1 << bank);
      pool_traffic(bank, 100, 0, 0);
    end
    tick(60);
    start_total = total_responses;
    start_cycle = cycle;
    tick(100);
    #(0.3);
    trst_n = 0;
    #(3 * 2 * tclk_half_ns + 0.4);
    trst_n = 1;
    tick(300);
    rate = real'(total_responses - start_total) / real'(cycle - start_cycle);
    $display("reset: %0.3f hits per cycle across a trst_n pulse", rate);
    if (rate < 3.99)
      fail($sformatf("reset: trst_n disturbed traffic, %0.3f hits per cycle", rate));
    drain("trst_n in mid-traffic");

    // rst_n again while fills, packets and a partner beat are all under way
    l2_behaviour(5, 40, 60);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_spread(cu, 3);
      pool_traffic(cu, 80, 0, 4);
    end
    tick(150);
    send_packet(packet(OPCODE_WEIGHTS, 0, 0, weights_word(1, 2, 3, 0, 1, 2, 3, 0)));
    send_packet(packet(OPCODE_NOP));
    tick(3);
    reset_ifu(8, -3, 12);
    tick(300);
    drain("after the second rst_n");
    $display("reset: %0d resets, %0d fetches answered", resets, total_responses);
  endtask

  // MBIST CONTROL CORNERS
  task automatic take_packet(logic [255:0] data);
    int taken = packets_taken;
    int waited;
    send_packet(data);
    for (waited = 0; packets_taken == taken && waited < 1000; waited++)
      tick();
    if (packets_taken == taken)
      fail($sformatf("configuration packet opcode %0d was not taken", data[3:0]));
  endtask

  task automatic wait_reopen(string where, int limit);
    bit seen [CUS];
    bit all_seen = 0;
    int waited;
    for (int cu = 0; cu < CUS; cu++)
      seen[cu] = 0;
    for (waited = 0; !all_seen && waited < limit; waited++) begin
      tick();
      all_seen = 1;
      for (int cu = 0; cu < CUS; cu++) begin
        seen[cu] |= cu_req_ready[cu];
        all_seen &= seen[cu];
      end
    end
    if (!all_seen)
      fail($sformatf("%s: the ports did not reopen within %0d cycles", where, limit));
  endtask

  // Held misses in every bank keep an MBIST drain from ending
  task automatic hold_misses(ref block_t lines [BANKS]);
    l2_hold = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      lines[bank] = make_block(new_tag(), 40, bank, 0);
      fetch(bank, lines[bank]);
      fetch(bank + 4, {lines[bank][38:1], 1'b1});
    end
    tick(40);
  endtask

  // Start = 0 with MBIST idle changes nothing, so the warm lines still hit
  task automatic mbist_idle_stop();
    int requests_before;
    int exits;

    l2_behaviour(10, 20);
    warm(WORK_TAG, 0, 2, 4'b1111);
    requests_before = l2_requests;
    exits = bist_exits_taken;
    ports_must_be_open = 1;
    take_packet(packet(OPCODE_BIST, 0, 0));
    tick(100);
    ports_must_be_open = 0;
    warm(WORK_TAG, 0, 2, 4'b1111);
    if (l2_requests != requests_before)
      fail($sformatf("mbist: %0d l2_req for warm lines after a stop with MBIST idle", l2_requests - requests_before));
    if (bist_exits_taken != exits + 1)
      fail("mbist: the stop packet with MBIST idle was not taken once");
    $display("mbist: a stop with MBIST idle left the ports open and the tags in place");
  endtask

  task automatic run_mbist();
    block_t held [BANKS];
    block_t waiting [CUS];
    block_t resident;
    int     requests_before;

    reset_ifu(10, -3);
    l2_behaviour(10, 20);
    warm(WORK_TAG, 0, 2, 4'b1111);

    // A stop right behind a start while fills are held cancels the march and clears the tags
    hold_misses(held);
    take_packet(packet(OPCODE_BIST, 0, 1));
    take_packet(packet(OPCODE_BIST, 0, 0));
    tick(3);
    ports_must_be_closed = 1;
    for (int cu = 0; cu < CUS; cu++) begin
      waiting[cu] = make_block(WORK_TAG, cu % 2, cu % 4, cu / 4);
      fetch(cu, waiting[cu]);
    end
    tick(60);
    ports_must_be_closed = 0;
    l2_hold = 0;
    wait_reopen("mbist cancelled", 400);
    drain("mbist cancelled");
    if (bist_done)
      fail("mbist: bist_done rose although the march was cancelled");
    for (int cu = 0; cu < CUS; cu++)
      expect_requests("mbist cancelled", line_of(waiting[cu]), 2);

    // An invalidate while MBIST is pending marks the open entries, and after the cancel both the resident line and
    // the held line come back with their new content
    resident = make_block(WORK_TAG, 1, 2, 0);
    fetch(0, resident);
    drain("mbist invalidate set-up");
    hold_misses(held);
    take_packet(packet(OPCODE_BIST, 0, 1));
    tick(3);
    ports_must_be_closed = 1;
    change_line(line_of(resident));
    change_line(line_of(held[1]));
    take_packet(packet(OPCODE_INVALIDATE));
    take_packet(packet(OPCODE_BIST, 0, 0));
    tick(40);
    ports_must_be_closed = 0;
    l2_hold = 0;
    wait_reopen("mbist invalidate", 400);
    drain("mbist invalidate");
    requests_before = requests_of(line_of(held[1]));
    fetch(1, resident);
    fetch(2, held[1]);
    fetch(3, {held[1][38:1], 1'b1});
    drain("after mbist invalidate");
    expect_requests("after mbist invalidate", line_of(held[1]), requests_before + 1);
    if (bist_done)
      fail("mbist: bist_done rose although the march was cancelled");
    $display("mbist: a stop while pending, alone and after an invalidate, cancelled the march");

    // Traffic after the cancels
    for (int cu = 0; cu < CUS; cu++) begin
      pool_footprint(cu, 2, 0, 4, 4'b1111);
      pool_traffic(cu, 60);
    end
    tick(300);
    drain("after cancelled marches");

    mbist_withdrawn_stop();
    mbist_adjacent_stop();
    mbist_cut_short();
    mbist_late_withdraw();
  endtask

  // A start behind a stop in the same drain withdraws the stop, so the march runs once the held fills are in
  task automatic mbist_withdrawn_stop();
    block_t held [BANKS];
    block_t waiting [CUS];
    int     requests_before [CUS];
    longint last_fill;
    int     waited;

    warm(WORK_TAG, 0, 2, 4'b1111);
    hold_misses(held);
    take_packet(packet(OPCODE_BIST, 0, 1));
    take_packet(packet(OPCODE_BIST, 0, 0));
    take_packet(packet(OPCODE_BIST, 0, 1));
    tick(3);
    ports_must_be_closed = 1;
    bist_expected = 1;
    for (int cu = 0; cu < CUS; cu++) begin
      waiting[cu] = make_block(WORK_TAG, cu % 2, cu % 4, cu / 4);
      requests_before[cu] = requests_of(line_of(waiting[cu]));
      fetch(cu, waiting[cu]);
    end
    tick(40);
    l2_hold = 0;
    for (waited = 0; l2_open_ids != 0 && waited < 200; waited++)
      tick();
    last_fill = cycle;
    for (waited = 0; !bist_done && waited < 3000; waited++)
      tick();
    $display("mbist: after a withdrawn stop, bist_done %0b %0d cycles after the last fill, bist_fail %b",
             bist_done, cycle - last_fill, bist_fail);
    if (!bist_done)
      fail("mbist: the march did not run after its stop was withdrawn in the drain");
    else if (cycle - last_fill > 2700 || cycle - last_fill < MARCH_CYCLES)
      fail($sformatf("mbist: bist_done rose %0d cycles after the last fill beat before the march", cycle - last_fill));

    // The exit sweep clears the tags, so every waiting fetch misses once its port reopens
    take_packet(packet(OPCODE_BIST, 0, 0));
    ports_must_be_closed = 0;
    wait_reopen("mbist ended after a withdrawn stop", 72);
    drain("mbist ended after a withdrawn stop");
    for (int cu = 0; cu < CUS; cu++)
      expect_requests("mbist ended after a withdrawn stop", line_of(waiting[cu]), requests_before[cu] + 1);
  endtask

  // With nothing to drain, a stop sampled on the edge after its start reaches the head as the drain ends. It must
  // still cancel the march, so the tags are cleared and the ports reopen with bist_done as it was.
  task automatic mbist_adjacent_stop();
    block_t resident = make_block(WORK_TAG, 0, 1, 0);
    bit     done_before;
    bit     closed = 0;
    bit     open = 0;
    int     errors_before = errors;
    int     requests_before;
    int     exits;
    int     waited;
    longint stop_edge;
    longint reopen_edge;

    fetch(0, resident);
    drain("adjacent stop set-up");
    requests_before = requests_of(line_of(resident));
    done_before = bist_done;
    exits = bist_exits_taken;
    send_packet(packet(OPCODE_BIST, 0, 1));
    send_packet(packet(OPCODE_BIST, 0, 0));
    for (waited = 0; bist_exits_taken == exits && waited < 20; waited++)
      tick();
    stop_edge = cycle;

    for (waited = 0; !closed && waited < 4; waited++) begin
      tick();
      closed = 1;
      for (int cu = 0; cu < CUS; cu++)
        closed &= !cu_req_ready[cu];
    end
    if (!closed)
      fail("mbist: the ports did not close after a start");
    while (!open && cycle - stop_edge < 72) begin
      tick();
      open = 1;
      for (int cu = 0; cu < CUS; cu++)
        open &= cu_req_ready[cu];
    end
    reopen_edge = cycle;

    // A lost stop leaves the march running, which only a second stop ends
    if (!open) begin
      fail($sformatf("mbist: the ports were still closed %0d edges after a stop sampled on the edge after its start; a stop that reaches the head by the end of the drain cancels the march, and the ports reopen 66 edges after the drain",
                     cycle - stop_edge));
      take_packet(packet(OPCODE_BIST, 0, 0));
      wait_reopen("mbist adjacent stop", 72);
    end
    if (bist_done != done_before)
      fail($sformatf("mbist: bist_done went from %0b to %0b across a cancelled march", done_before, bist_done));

    fetch(1, resident);
    drain("adjacent stop");
    expect_requests("adjacent stop", line_of(resident), requests_before + 1);
    if (errors == errors_before)
      $display("mbist: a stop on the edge after its start cancelled the march, ports reopened %0d edges after it",
               reopen_edge - stop_edge);
  endtask

  // Stops at the first read of three march elements, while reads are still on their way to the macros. The macro
  // models never fail, so bist_fail must stay clear, and bist_done stays low since each march is cut short.
  task automatic mbist_cut_short();
    int     offsets [3] = '{259, 772, 1283};
    int     errors_before = errors;
    int     starts;
    int     exits;
    int     waited;
    longint start_edge;

    // Hits in every bank, so that no macro's last read holds the pattern of the first read element
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < BANKS; bank++)
        fetch(bank, make_block(WORK_TAG, 0, bank, round));
      drain("cut short set-up");
    end

    foreach (offsets[index]) begin
      starts = bist_starts_taken;
      send_packet(packet(OPCODE_BIST, 0, 1));
      for (waited = 0; bist_starts_taken == starts && waited < 20; waited++)
        tick();
      start_edge = cycle;
      tick(offsets[index] - 2);
      exits = bist_exits_taken;
      send_packet(packet(OPCODE_BIST, 0, 0));
      for (waited = 0; bist_exits_taken == exits && waited < 20; waited++)
        tick();
      if (cycle - start_edge != offsets[index])
        fail($sformatf("mbist: the stop was sampled %0d edges after its start, not %0d", cycle - start_edge,
                       offsets[index]));
      wait_reopen("mbist cut short", 72);
      if (bist_fail != 0)
        fail($sformatf("mbist: bist_fail is %h after a stop %0d edges after the start; a bit is set only for a macro that read a wrong bit, and the models never do",
                       bist_fail, offsets[index]));
      if (bist_done)
        fail($sformatf("mbist: bist_done rose though the march was stopped %0d edges after its start", offsets[index]));
    end
    if (errors == errors_before)
      $display("mbist: stops %0d, %0d and %0d edges after the start left bist_fail and bist_done clear",
               offsets[0], offsets[1], offsets[2]);
  endtask

  // Held misses keep the drain going behind a start and a stop, and the fills are then let go
  task automatic hold_start_stop(ref block_t held [BANKS], output longint last_fill);
    int beats;
    int waited;

    hold_misses(held);
    take_packet(packet(OPCODE_BIST, 0, 1));
    take_packet(packet(OPCODE_BIST, 0, 0));
    beats = l2_beats_sent;
    l2_hold = 0;
    for (waited = 0; l2_beats_sent < beats + 8 && waited < 100; waited++)
      tick();
    if (l2_beats_sent < beats + 8)
      fail($sformatf("mbist: %0d of the 8 held fill beats were sampled", l2_beats_sent - beats));
    last_fill = cycle;
  endtask

  // The drain's last edge is not seen at the ports, so it is found from a plain cancel, whose ports reopen 66 edges
  // after it. The same drain is then run again, with a start sampled at that last edge, which must withdraw the stop.
  task automatic mbist_late_withdraw();
    block_t held [BANKS];
    bit     open = 0;
    int     errors_before = errors;
    int     drain_end;
    int     reopened = -1;
    longint last_fill;
    longint start_edge;

    l2_behaviour(4, 4, 100, ORDER_OLDEST, 0);
    hold_start_stop(held, last_fill);
    while (!open && cycle - last_fill < 200) begin
      tick();
      open = 1;
      for (int cu = 0; cu < CUS; cu++)
        open &= cu_req_ready[cu];
    end
    drain_end = int'(cycle - last_fill) - 66;
    if (!open) begin
      fail("mbist: the ports did not reopen within 200 edges of the last fill beat of a cancelled drain");
      return;
    end
    if (drain_end < 2) begin
      fail($sformatf("mbist: the ports reopened %0d edges after the last fill beat of a cancelled drain, before its fills could be answered",
                     cycle - last_fill));
      return;
    end
    drain("mbist late withdraw set-up");

    hold_start_stop(held, last_fill);
    tick(drain_end - 2);
    send_packet(packet(OPCODE_BIST, 0, 1));
    tick(2);
    start_edge = cycle;
    for (int waited = 0; waited < 80; waited++) begin
      tick();
      for (int cu = 0; cu < CUS; cu++)
        if (cu_req_ready[cu] && reopened < 0)
          reopened = int'(cycle - start_edge);
    end
    if (reopened >= 0)
      fail($sformatf("mbist: the ports reopened %0d edges after a start sampled as the drain ended, %0d edges after the last fill beat; a start that reaches the head by the end of the drain withdraws the stop ahead of it, and the march keeps the ports closed until a stop",
                     reopened, drain_end));

    take_packet(packet(OPCODE_BIST, 0, 0));
    wait_reopen("mbist late withdraw", 72);
    drain("mbist late withdraw");
    if (errors == errors_before)
      $display("mbist: a start sampled as the drain ended, %0d edges after the last fill beat, withdrew the stop ahead of it",
               drain_end);
  endtask

  // TEST MODES
  task automatic run_test_modes();
    int     steps_before;
    int     starts;
    int     exits;
    longint start_cycle;
    longint waited;

    reset_ifu(10, -3);
    l2_behaviour(10, 40);
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      pool_footprint(cu, 3, 0, 8, 4'b1111);
      pool_traffic(cu, 60);
    end
    tick(200);
    drain("before shift");

    // Shift with both clocks held low across every scan_en change
    stop_clk();
    stop_tclk();
    #(5.0);
    test_mode = 1;
    #(5.0);
    scan_en = 1;
    #(5.0);
    trst_n = 0;
    #(5.0);
    if (scan_phase != 2'd0)
      fail($sformatf("shift: scan_phase is %0d during trst_n", scan_phase));
    trst_n = 1;
    #(5.0);
    steps_before = phase_steps;
    tclk_enable = 1;
    for (int shift = 0; shift < 64; shift++) begin
      @(negedge tclk);
      scan_in = random_below(32'h7fffffff) ^ (random_below(2) << 31);
    end
    stop_tclk();
    $display("shift: scan_phase counted %0d steps in 64 tclk cycles", phase_steps - steps_before);
    if (phase_steps - steps_before < 56)
      fail($sformatf("shift: scan_phase counted only %0d steps in 64 tclk cycles", phase_steps - steps_before));
    #(5.0);
    scan_en = 0;
    #(5.0);
    test_mode = 0;
    #(5.0);

    // Shifting leaves the state undefined, so the IFU and its partners are reset before the clock returns
    rst_n = 0;
    l2_rst_n = 0;
    #(5.0);
    clk_enable = 1;
    tclk_enable = 1;
    reset_ifu(10, -3);
    for (int cu = 0; cu < CUS; cu++)
      pool_traffic(cu, 60);
    tick(300);
    drain("after shift");

    // Capture mode, clk at 100 MHz
    stop_clk();
    test_mode = 1;
    set_period(10.0);
    clk_enable = 1;
    for (int cu = 0; cu < CUS; cu++)
      pool_traffic(cu, 50);
    tick(150);
    drain("capture mode");
    stop_clk();
    test_mode = 0;
    set_period(clock_period_ns);
    clk_enable = 1;
    tick(4);

    mbist_idle_stop();

    // MBIST under traffic, where a fetch may wait in its port for the whole march
    fetch_age_limit = 6000;
    for (int cu = 0; cu < CUS; cu++)
      pool_traffic(cu, 60, 0, 3);
    tick(100);
    starts = bist_starts_taken;
    send_packet(packet(OPCODE_BIST, 0, 1));
    for (waited = 0; bist_starts_taken == starts && waited < 1000; waited++)
      tick();
    start_cycle = cycle;
    bist_expected = 1;
    tick(16);
    ports_must_be_closed = 1;
    for (waited = 0; !bist_done && waited < 12000; waited++)
      tick();
    $display("mbist: bist_done %0b after %0d cycles, bist_fail %b", bist_done, cycle - start_cycle, bist_fail);
    if (!bist_done)
      fail("mbist: bist_done did not rise");
    else if (cycle - start_cycle < MARCH_CYCLES)
      fail($sformatf("mbist: bist_done rose after %0d cycles, too soon for March C- over 256 rows", cycle - start_cycle));
    if (bist_fail != 0)
      fail($sformatf("mbist: bist_fail is %b", bist_fail));

    // A second start while the march has ended restarts it and clears bist_done
    starts = bist_starts_taken;
    send_packet(packet(OPCODE_BIST, 0, 1));
    for (waited = 0; bist_starts_taken == starts && waited < 1000; waited++)
      tick();
    start_cycle = cycle;
    for (waited = 0; bist_done && waited < 200; waited++)
      tick();
    if (bist_done)
      fail("mbist: bist_done stayed high after a second start");
    for (waited = 0; !bist_done && waited < 12000; waited++)
      tick();
    if (!bist_done || cycle - start_cycle < MARCH_CYCLES || bist_fail != 0)
      fail($sformatf("mbist: second march gave bist_done %0b after %0d cycles, bist_fail %b",
                     bist_done, cycle - start_cycle, bist_fail));

    exits = bist_exits_taken;
    send_packet(packet(OPCODE_BIST, 0, 0));
    for (waited = 0; bist_exits_taken == exits && waited < 1000; waited++)
      tick();
    // The ports stay closed while the tags are swept after the exit
    tick(SWEEP - 4);
    ports_must_be_closed = 0;
    tick(300);
    drain("after mbist");

    // rst_n clears bist_done
    reset_ifu(8, -3);
    if (bist_done)
      fail("mbist: bist_done stayed high through rst_n");
    for (int cu = 0; cu < CUS; cu++)
      pool_traffic(cu, 60);
    tick(200);
    drain("after reset");
  endtask

  // RANDOM TRAFFIC
  task automatic random_segment(int segment);
    int tags = random_range(1, 5);
    int first_set = random_range(0, 56);
    int sets = random_range(1, 8);
    int banks = random_range(1, 15);

    l2_behaviour(random_range(2, 20), random_range(20, 120), random_range(30, 100), random_below(4), random_below(8));
    clear_pools();
    for (int cu = 0; cu < CUS; cu++) begin
      if (random_below(4) == 0)
        pool_footprint(cu, tags, first_set, sets, 1 << random_below(4));
      else
        pool_footprint(cu, tags, first_set, sets, banks);
      pool_traffic(cu, random_range(0, 100), 0, random_below(3) == 0 ? 40 : 3);
      cu_max_inflight[cu] = random_range(1, WAVES);
      cu_miss_percent[cu] = random_below(3) == 0 ? 5 : 0;
    end

    case (random_below(8))
      0: begin
        for (int count = 0; count < 4; count++)
          change_line(line_of(make_block(FOOTPRINT_TAG + random_below(tags), first_set + random_below(sets),
                                         random_below(4), 0)));
        send_packet(packet(OPCODE_INVALIDATE));
      end
      1: send_packet(packet(OPCODE_DISABLE, random_range(1, 15)));
      2: send_packet(packet(OPCODE_DISABLE, 0));
      3: send_packet(packet(OPCODE_WEIGHTS, 0, 0, random_below(65536)));
      4: begin
        parity_errors_allowed = 1;
        send_packet(packet(OPCODE_PARITY, random_range(1, 15)));
      end
      5: send_packet(packet(random_range(6, 15)));
      6: send_packet(packet(OPCODE_INVALIDATE));
      default: ;
    endcase
  endtask

  task automatic run_random();
    reset_ifu(random_range(4, 12), random_below(2) == 0 ? -3 : 20);
    for (int segment = 0; segment < 8; segment++) begin
      random_segment(segment);
      tick(random_range(200, 400));
      if (segment == 4 && random_below(2) == 0)
        reset_ifu(random_range(3, 9), random_below(2) == 0 ? -3 : 20);
    end
    send_packet(packet(OPCODE_DISABLE, 0));
    drain("random traffic", 10000);
  endtask

  // LATE READY
  int edges_since_reset = -1;
  int ready_first_edge = -1;
  bit request_at_ready = 0;
  int first_credit_edge = -1;
  int first_request_edge = -1;
  int first_beat_edge = -1;
  int first_fill_edge = -1;
  int last_fill_edge = -1;
  int fill_beats = 0;

  // Edges counted from the first that samples rst_n high
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset = -1;
      ready_first_edge = -1;
      request_at_ready = 0;
      first_credit_edge = -1;
      first_request_edge = -1;
      first_beat_edge = -1;
      first_fill_edge = -1;
      last_fill_edge = -1;
      fill_beats = 0;
    end else begin
      edges_since_reset++;
      if (l2_req_ready && ready_first_edge < 0 && edges_since_reset >= 2) begin
        ready_first_edge = edges_since_reset;
        request_at_ready = l2_req_valid;
      end
      if (l2_rsp_credit && first_credit_edge < 0)
        first_credit_edge = edges_since_reset;
      if (l2_req_valid && l2_req_ready && first_request_edge < 0)
        first_request_edge = edges_since_reset;
      if (l2_rsp_valid && first_beat_edge < 0)
        first_beat_edge = edges_since_reset;
      if (l2_rsp_valid && !l2_rsp_kind) begin
        if (first_fill_edge < 0)
          first_fill_edge = edges_since_reset;
        last_fill_edge = edges_since_reset;
        fill_beats++;
      end
    end
  end

  // The partner holds l2_req_ready low until the IFU's edge E and answers with no latency. Without a waiting request
  // its first beat is the packet it sends after reset. With one, a fetch falls due while rst_n is low, so that it
  // misses at the first edge of cuN_req_ready and its line request can wait on the link at E.
  task automatic late_ready_traffic(int ready_edge, int lines, bit packet_first, int partner_lag);
    l2_ready_from = ready_edge;
    l2_packet_at_start = packet_first;
    for (int line = 0; line < lines; line++)
      fetch(line, make_block(new_tag(), 5, line, 0), 5);
    reset_ifu(10, partner_lag);
    for (int waited = 0; (edges_since_reset < ready_edge + 8 || !quiet()) && waited < 400; waited++)
      tick();
    tick(16);
  endtask

  // Four start-up credits and one for each beat since the reset
  function automatic bit late_ready_checks(int ready_edge, int lines, int owed);
    if (!quiet())
      fail($sformatf("late ready at edge %0d: traffic did not drain", ready_edge));
    if (ready_first_edge != ready_edge)
      fail($sformatf("late ready: l2_req_ready was first sampled high at edge %0d, not %0d", ready_first_edge,
                     ready_edge));
    // The fetch taken at edge 67 has had its line request on the link for some cycles by edge 80
    if (lines > 0 && ready_edge >= 80 && !request_at_ready)
      fail($sformatf("late ready at edge %0d: no line request was waiting", ready_edge));
    if (l2_credits_back != owed) begin
      fail($sformatf("late ready at edge %0d: the L2 partner got back %0d return credits, not %0d (four start-up credits and one for each beat)",
                     ready_edge, l2_credits_back, owed));
      return 1;
    end
    return 0;
  endfunction

  task automatic late_ready_round(int ready_edge, bit request_waiting, ref string lost);
    int owed;

    late_ready_traffic(ready_edge, request_waiting, !request_waiting, -3);
    owed = L2_CREDITS + l2_beats_sent - beats_at_reset;
    $display("late ready: l2_req_ready first sampled high at edge %0d, %0s, %0d credits back of %0d owed",
             ready_first_edge, request_at_ready ? "line request taken at once" : "no request waiting",
             l2_credits_back, owed);
    if (late_ready_checks(ready_edge, request_waiting, owed))
      lost = $sformatf("%s %0d", lost, ready_edge);
  endtask

  // The IFU is released 20 cycles ahead of the partner. The partner holds its first beat for some cycles past the
  // first edge at which it has both a credit and something to send, and the fill beats follow back to back.
  task automatic late_ready_held_round(int ready_edge, bit packet_first, int lines, int held, ref string lost);
    int    chance;
    int    owed;
    string requests;

    l2_first_beat_delay = held;
    late_ready_traffic(ready_edge, lines, packet_first, 20);
    l2_first_beat_delay = 0;

    owed = L2_CREDITS + l2_beats_sent - beats_at_reset;
    chance = first_credit_edge;
    if (!packet_first && first_request_edge > chance)
      chance = first_request_edge;
    requests = lines == 1 ? $sformatf("line request taken at edge %0d", first_request_edge)
                          : $sformatf("%0d line requests taken from edge %0d", lines, first_request_edge);
    if (packet_first)
      requests = {"packet first, ", requests};
    $display("late ready: l2_req_ready first sampled high at edge %0d, %0s, first beat sampled at edge %0d (earliest %0d), %0d fill beats at edges %0d to %0d, %0d credits back of %0d owed",
             ready_first_edge, requests, first_beat_edge, chance + 1, fill_beats, first_fill_edge, last_fill_edge,
             l2_credits_back, owed);

    if (first_beat_edge != chance + 1 + held)
      fail($sformatf("late ready at edge %0d: the first beat was sampled at edge %0d, not %0d cycles after the first chance at edge %0d",
                     ready_edge, first_beat_edge, held + 1, chance));
    if (fill_beats != 2 * lines || last_fill_edge - first_fill_edge + 1 != fill_beats)
      fail($sformatf("late ready at edge %0d: %0d fill beats sampled at edges %0d to %0d, not %0d back to back",
                     ready_edge, fill_beats, first_fill_edge, last_fill_edge, 2 * lines));
    if (late_ready_checks(ready_edge, lines, owed))
      lost = $sformatf("%s (edge %0d, held %0d, %0d %0s)", lost, ready_edge, held, lines, lines == 1 ? "line" : "lines");
  endtask

  // Edges 61 to 64 straddle the end of the tag clear, before which the first beat waits in the buffer. Edges 70 to
  // 72 straddle the first line request, which can be taken at edge 72 at the earliest.
  task automatic run_late_ready();
    int    packet_edges [4] = '{61, 62, 63, 64};
    int    request_edges [4] = '{70, 71, 72, 90};
    int    held_edges [3] = '{63, 70, 90};
    bit    held_packet [3] = '{1, 0, 0};
    string lost = "";
    string held_lost = "";

    l2_behaviour(0, 0, 100, ORDER_OLDEST, 0);
    foreach (packet_edges[index])
      late_ready_round(packet_edges[index], 0, lost);
    foreach (request_edges[index])
      late_ready_round(request_edges[index], 1, lost);

    // First beat held 0 to 8 cycles
    // At edge 63 no line request can be on the link yet, so the packet after the partner's reset goes first.
    foreach (held_edges[index])
      for (int held = 0; held <= 8; held++)
        late_ready_held_round(held_edges[index], held_packet[index], 1, held, held_lost);
    late_ready_held_round(90, 0, 2, 0, held_lost);

    l2_ready_from = 0;
    l2_packet_at_start = 1;
    if (lost != "")
      $display("late ready: a return credit was lost when l2_req_ready was first sampled high at edges%0s", lost);
    if (held_lost != "")
      $display("late ready: a return credit was lost with the first beat held in rounds%0s", held_lost);
  endtask

  // RUN
  task automatic finish_run();
    if (!quiet())
      fail("fetches or fills left unanswered at the end of the run");
    $display("summary: test %s, %0d cycles, %0d resets, %0d fetches accepted, %0d answered",
             test_name, cycle, resets, total_accepted, total_responses);
    $display("summary: %0d l2_req, %0d fills, %0d beats and packets sent, %0d packets taken, %0d parity pulses",
             l2_requests, fills_done, l2_beats_sent, packets_taken, parity_errors);
    $display("summary: answered by CU %0d %0d %0d %0d %0d %0d %0d %0d, by bank %0d %0d %0d %0d",
             cu_responses[0], cu_responses[1], cu_responses[2], cu_responses[3], cu_responses[4],
             cu_responses[5], cu_responses[6], cu_responses[7],
             bank_responses[0], bank_responses[1], bank_responses[2], bank_responses[3]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int      seed = 1;
    realtime period;
    int      budget;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      clock_period_ns = period;
    set_period(clock_period_ns);
    start_run(longint'(seed) + 64'd1000 * longint'(test_name.len()));
    $display("ifu_tb: test %s, seed %0d, clk period %0.3f ns, tclk period %0.3f ns",
             test_name, seed, period_ns, 2.0 * tclk_half_ns);

    case (test_name)
      "workload": budget = 9000;
      "conflict": budget = 12000;
      "misses": budget = 24000;
      "fills": budget = 40000;
      "config": budget = 30000;
      "reset": budget = 10000;
      "test_modes": budget = 26000;
      "random": budget = 16000;
      "mbist": budget = 9000;
      "late_ready": budget = 8000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    watchdog_ns = budget * period_ns + 5000.0;

    clk_enable = 1;
    tclk_enable = 1;
    #(8.0 * tclk_half_ns + 0.3);
    trst_n = 1;
    started = 1;
  end

  // RUNS
  // Each run is a process of its own, which Verilator builds as a separate function. One function for all runs took
  // minutes to compile.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflict") begin
      run_conflict();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "misses") begin
      run_misses();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fills") begin
      run_fills();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      run_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "test_modes") begin
      run_test_modes();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "late_ready") begin
      run_late_ready();
      finish_run();
    end
  end

endmodule
