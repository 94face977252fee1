`timescale 1ns/1ps
module ifu_cu_model #(
  parameter int CU = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [3:0]   req_wave,
  output logic [38:0]  req_addr,
  input  logic         rsp_valid,
  input  logic [3:0]   rsp_wave,
  input  logic [255:0] rsp_data,
  output logic         rsp_credit
);

  import ifu_ref_model::*;

  // WAVE TABLE
  logic    busy [WAVES];
  block_t  fetch_block [WAVES];
  realtime fetch_time [WAVES];
  longint  fetch_edge [WAVES];
  logic    reported [WAVES];

  // PORT STATE
  longint  edge_count = 0;
  bit      seen_reset = 0;
  bit      in_reset = 0;
  longint  release_edge = 0;
  bit      ready_seen = 0;
  logic    pending = 0;        // planned at the rising edge
  logic [3:0] pending_wave = '0;
  block_t  pending_block = '0;
  logic    credit_plan = 0;
  logic    valid_q = 0;        // driven from the falling edge
  logic [3:0] wave_q = '0;
  block_t  block_q = '0;
  logic    credit_q = 0;
  int      wave_pointer = 0;

  // CREDIT STATE
  longint  credit_due [$];
  longint  credit_edges [$];
  longint  credits_matured = 0;
  longint  responses = 0;
  longint  credits_returned = 0;
  longint  last_grant = 0;
  int      kept = 0;

  // CREDIT TIMING WATCH
  bit      watching = 0;
  int      credits_at_start = 0;
  longint  watched_credits [$];
  longint  last_response = 0;

  assign req_valid = valid_q & rst_n;
  assign req_wave = wave_q;
  assign req_addr = block_q;
  assign rsp_credit = credit_q & rst_n;

  function automatic void clear_port();
    for (int wave = 0; wave < WAVES; wave++) begin
      busy[wave] = 0;
      reported[wave] = 0;
    end
    pending = 0;
    credit_plan = 0;
    credit_due.delete();
    credit_edges.delete();
    credits_matured = 0;
    responses = 0;
    credits_returned = 0;
    last_grant = 0;
    kept = 0;
    watching = 0;
    watched_credits.delete();
    ready_seen = 0;
  endfunction

  initial clear_port();

  function automatic int busy_count();
    int count = 0;
    for (int wave = 0; wave < WAVES; wave++)
      count += busy[wave];
    return count;
  endfunction

  // TRANSFER
  function automatic void take_request();
    int wave = int'(req_wave);
    if (busy[wave])
      fail($sformatf("CU%0d wave %0d was sent twice", CU, wave));
    if (ports_must_be_closed)
      fail($sformatf("CU%0d fetch taken while the ports must be closed", CU));
    busy[wave] = 1;
    fetch_block[wave] = req_addr;
    fetch_time[wave] = $realtime;
    fetch_edge[wave] = edge_count;
    reported[wave] = 0;
    pending = 0;
    cu_accepted[CU]++;
    total_accepted++;
  endfunction

  // CREDIT TIMING
  // Every fetch hits in a bank of its own and the port always holds one, so the port can hold at most one credit
  // once those it had at the start are spent. Each credit sampled at edge e is then taken by the grant at e + 1,
  // whose response is sampled HIT_LATENCY - 1 edges later.
  function automatic void start_watch();
    watching = 1;
    watched_credits.delete();
    credits_at_start = RSP_CREDITS - int'(responses - credits_returned);
    if (busy_count() != 0 || pending || credit_due.size() != 0 || kept != 0)
      fail($sformatf("CU%0d credit timing started with %0d fetches in flight and %0d credits not returned",
                     CU, busy_count(), responses - credits_returned));
  endfunction

  function automatic void follow_credit();
    longint credit;
    longint grant;
    longint expected;
    string  kind;

    if (credits_at_start > 0) begin
      credits_at_start--;
      return;
    end
    if (watched_credits.size() == 0) begin
      cu_credits_late[CU]++;
      fail($sformatf("CU%0d credit timing: response at edge %0d with none of its credits left at the IFU",
                     CU, edge_count));
      return;
    end

    credit = watched_credits.pop_front();
    grant = credit + 1;
    expected = grant + HIT_LATENCY - 1;
    if (last_response == credit + HIT_LATENCY - 1) begin
      cu_credits_at_grant[CU]++;
      kind = "on the edge of a grant";
    end else begin
      cu_credits_at_zero[CU]++;
      kind = "at zero credits";
    end
    if (edge_count != expected) begin
      cu_credits_late[CU]++;
      if (cu_credits_late[CU] == 1)
        fail($sformatf("CU%0d credit sampled at edge %0d %s: expected the grant at edge %0d and its response at edge %0d, seen the response at edge %0d",
                       CU, credit, kind, grant, expected, edge_count));
    end
  endfunction

  // Credits still unused when the watch ends must not be older than a grant and a hit
  function automatic void end_watch();
    foreach (watched_credits[index])
      if (watched_credits[index] + HIT_LATENCY <= edge_count) begin
        cu_credits_late[CU]++;
        fail($sformatf("CU%0d credit sampled at edge %0d was not taken by a grant at edge %0d (no response at edge %0d)",
                       CU, watched_credits[index], watched_credits[index] + 1, watched_credits[index] + HIT_LATENCY));
      end
    watched_credits.delete();
    watching = 0;
  endfunction

  // RESPONSE CHECK
  function automatic void take_response();
    int wave = int'(rsp_wave);
    int latency;
    longint grant;
    longint first_chance;
    longint waited;
    line_t  line;
    logic [255:0] expected;

    // A response needs a grant six edges earlier, and that grant a credit sampled before it.
    responses++;
    while (credit_edges.size() > 0 && credit_edges[0] <= edge_count - 6) begin
      credits_matured++;
      void'(credit_edges.pop_front());
    end
    if (responses > RSP_CREDITS + credits_matured)
      fail($sformatf("CU%0d response %0d exceeds its credits (%0d returned in time)",
                     CU, responses, credits_matured));
    if (kept < cu_credit_keep[CU])
      kept++;
    else
      credit_due.push_back(edge_count + random_range(cu_credit_delay_min[CU], cu_credit_delay_max[CU]));
    if (watching)
      follow_credit();
    last_response = edge_count;

    if (!busy[wave]) begin
      fail($sformatf("CU%0d response for wave %0d, which has no fetch in flight", CU, wave));
      return;
    end

    latency = int'(edge_count - fetch_edge[wave]);
    if (latency < HIT_LATENCY)
      fail($sformatf("CU%0d wave %0d answered %0d cycles after acceptance", CU, wave, latency));
    if (!data_is_legal(fetch_block[wave], fetch_time[wave], rsp_data)) begin
      line = line_of(fetch_block[wave]);
      expected = content(line, version_of(line), fetch_block[wave][0]);
      fail($sformatf("CU%0d wave %0d block %h: data %h... is not the L2 content %h... (versions %0d to %0d allowed)",
                     CU, wave, fetch_block[wave], rsp_data[63:0], expected[63:0],
                     oldest_legal(line, fetch_time[wave]), version_of(line)));
    end
    note_response(CU, fetch_block[wave], latency, $realtime);

    // Waiting at the head of the port, where every fetch is a hit and grants leave the port in order
    grant = edge_count - (HIT_LATENCY - 1);
    first_chance = fetch_edge[wave] + 1;
    if (last_grant + 1 > first_chance)
      first_chance = last_grant + 1;
    waited = grant - first_chance;
    if (wait_check) begin
      if (waited > WAIT_BOUND)
        fail($sformatf("CU%0d wave %0d waited %0d cycles for a grant", CU, wave, waited));
      if (waited > cu_max_wait[CU])
        cu_max_wait[CU] = int'(waited);
    end
    if (log_grants)
      grant_log.push_back('{CU, grant, waited});
    last_grant = grant;
    busy[wave] = 0;
  endfunction

  // REQUEST CHOICE
  function automatic bit free_wave(output int wave);
    if (busy_count() >= cu_max_inflight[CU])
      return 0;
    for (int step = 0; step < WAVES; step++) begin
      wave = (wave_pointer + step) % WAVES;
      if (!busy[wave]) begin
        wave_pointer = (wave + 1) % WAVES;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void plan_request();
    int     wave;
    bit     send = 0;
    block_t block;

    logic [255:0] junk;

    if (pending)
      return;
    junk = random_bits();
    pending_wave = junk[3:0];
    pending_block = junk[42:4];
    if (cu_traffic[CU] == TRAFFIC_IDLE || !free_wave(wave))
      return;

    case (cu_traffic[CU])
      TRAFFIC_POOL:
        send = cu_pool[CU].size() > 0 && random_below(100) < cu_send_percent[CU];
      TRAFFIC_SLOT:
        send = cu_pool[CU].size() > 0 && (edge_count + 1) % cu_slot_period[CU] == cu_slot_phase[CU];
      TRAFFIC_LIST:
        send = cu_list[CU].size() > 0 && cu_list[CU][0].not_before <= $realtime;
      default: ;
    endcase
    if (!send)
      return;

    if (cu_traffic[CU] == TRAFFIC_LIST) begin
      block = cu_list[CU][0].block;
      void'(cu_list[CU].pop_front());
    end else begin
      block = cu_pool[CU][random_below(cu_pool[CU].size())];
      if (random_below(100) < cu_miss_percent[CU])
        block = stream_block(block);
    end
    pending = 1;
    pending_wave = 4'(wave);
    pending_block = block;
  endfunction

  function automatic void plan_credit();
    credit_plan = 0;
    foreach (credit_due[index])
      if (credit_due[index] <= edge_count) begin
        credit_plan = 1;
        credit_due.delete(index);
        break;
      end
  endfunction

  function automatic void check_ages();
    for (int wave = 0; wave < WAVES; wave++)
      if (busy[wave] && !reported[wave] && edge_count - fetch_edge[wave] > fetch_age_limit) begin
        fail($sformatf("CU%0d wave %0d block %h not answered after %0d cycles",
                       CU, wave, fetch_block[wave], fetch_age_limit));
        reported[wave] = 1;
      end
  endfunction

  // SAMPLING EDGE
  // Outputs of the IFU are sampled at the rising edge and inputs change at the falling edge.
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      // Only the reset at time 0 is let off its first edge, since there is no falling edge to act on
      if ((in_reset || seen_reset) && (req_ready || rsp_valid))
        fail($sformatf("CU%0d port open while rst_n is low (ready %0b, rsp_valid %0b)", CU, req_ready, rsp_valid));
      seen_reset = 1;
      in_reset = 1;
      clear_port();
    end else if (seen_reset) begin
      if (in_reset) begin
        release_edge = edge_count;
        in_reset = 0;
      end
      if (req_ready && !ready_seen) begin
        ready_seen = 1;
        if (req_valid)
          cu_first_access[CU]++;
        if (edge_count < release_edge + SWEEP)
          fail($sformatf("CU%0d ready rose %0d cycles after reset, before the tag sweep could end",
                         CU, edge_count - release_edge));
      end
      if (credit_watch && !watching)
        start_watch();
      if (req_valid && req_ready)
        take_request();
      if (rsp_valid)
        take_response();
      if (!credit_watch && watching)
        end_watch();

      // The port holds three requests and every granted one holds a credit
      if (busy_count() + responses - credits_returned > RSP_CREDITS + 3)
        fail($sformatf("CU%0d has %0d fetches unanswered and %0d credits not returned, beyond a full port",
                       CU, busy_count(), responses - credits_returned));
      if (rsp_credit) begin
        credit_edges.push_back(edge_count);
        credits_returned++;
        if (watching)
          watched_credits.push_back(edge_count);
      end
      while (kept > cu_credit_keep[CU]) begin
        kept--;
        credit_due.push_back(edge_count);
      end
      check_ages();
      plan_request();
      plan_credit();
    end
    cu_outstanding[CU] = busy_count();
    cu_waiting[CU] = pending;
    cu_ready_seen[CU] = ready_seen;
  end

  // DRIVING EDGE
  always @(negedge clk) begin
    valid_q <= pending;
    wave_q <= pending_wave;
    block_q <= pending_block;
    credit_q <= credit_plan;
  end

endmodule
