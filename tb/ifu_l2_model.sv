`timescale 1ns/1ps
module ifu_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ifu_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [37:0]  req_addr,
  input  logic [4:0]   req_id,
  output logic         rsp_valid,
  output logic         rsp_kind,
  output logic [4:0]   rsp_id,
  output logic         rsp_beat,
  output logic [255:0] rsp_data,
  input  logic         rsp_credit
);

  import ifu_ref_model::*;

  typedef struct {
    int     id;
    int     beat;
    longint due;
    longint order;
  } beat_t;

  // REQUEST TABLE
  logic   id_busy [32];
  line_t  id_line [32];
  int     id_version [32];
  logic [1:0] id_beats [32];
  beat_t  pending [$];
  longint order_count = 0;

  // CREDITS AND START-UP
  longint edge_count = 0;
  bit     seen_reset = 0;
  bit     in_reset = 0;
  bit     ifu_in_reset = 0;
  longint ifu_release_edge = 0;
  longint ready_edge = 0;
  int     startup_credits = 0;
  longint startup_edge = 0;
  bit     startup_reported = 0;
  int     in_transit = 0;
  longint first_chance_edge = 0;
  bit     first_beat_sent = 0;

  // HANDSHAKE HISTORY
  bit     request_held = 0;
  logic [37:0] held_addr;
  logic [4:0]  held_id;

  // DRIVE
  logic   plan_ready = 0;
  logic   plan_valid = 0;
  logic   plan_kind = 0;
  logic [4:0] plan_id = '0;
  logic   plan_beat = 0;
  logic [255:0] plan_data = '0;
  logic   ready_q = 0;
  logic   valid_q = 0;
  logic   kind_q = 0;
  logic [4:0] id_q = '0;
  logic   beat_q = 0;
  logic [255:0] data_q = '0;

  assign req_ready = ready_q & rst_n;
  assign rsp_valid = valid_q & rst_n;
  assign rsp_kind = kind_q;
  assign rsp_id = id_q;
  assign rsp_beat = beat_q;
  assign rsp_data = data_q;

  function automatic void clear_partner();
    for (int id = 0; id < 32; id++) begin
      id_busy[id] = 0;
      id_beats[id] = 0;
    end
    pending.delete();
    l2_credits = 0;
    l2_credits_back = 0;
    l2_unreturned = 0;
    l2_open_ids = 0;
    l2_pending_beats = 0;
    l2_started = 0;
    in_transit = 0;
    first_chance_edge = 0;
    first_beat_sent = 0;
    startup_credits = 0;
    startup_reported = 0;
    ready_edge = 0;
    request_held = 0;
    plan_ready = 0;
    plan_valid = 0;
  endfunction

  initial clear_partner();

  // BEAT OR PACKET TAKEN BY THE IFU
  function automatic void beat_taken();
    int id = int'(id_q);
    in_transit--;
    l2_unreturned++;
    l2_beats_sent++;
    if (kind_q) begin
      note_packet(data_q, $realtime);
      return;
    end
    id_beats[id][beat_q] = 1;
    if (id_beats[id] == 2'b11) begin
      id_busy[id] = 0;
      l2_open_ids--;
      note_fill_done(id_line[id], id, $realtime);
    end
  endfunction

  // CREDIT RETURNED BY THE IFU
  function automatic void credit_taken();
    if (startup_credits < L2_CREDITS) begin
      if (ready_edge == 0 || edge_count <= ready_edge)
        fail("l2_rsp_credit before the IFU could sample l2_req_ready high");
      if (startup_credits == 0)
        startup_edge = edge_count;
      else if (edge_count != startup_edge + startup_credits)
        fail($sformatf("start-up credit %0d came %0d cycles after the first, not in four consecutive cycles",
                       startup_credits + 1, edge_count - startup_edge));
      startup_credits++;
    end else if (l2_unreturned == 0) begin
      fail("l2_rsp_credit with no beat waiting for its credit");
    end else begin
      l2_unreturned--;
    end
    l2_credits++;
    l2_credits_back++;
    if (l2_credits + l2_unreturned + in_transit > L2_CREDITS)
      fail($sformatf("L2 partner holds %0d credits with %0d beats unreturned", l2_credits, l2_unreturned + in_transit));
  endfunction

  // LINE REQUEST TAKEN
  function automatic void request_taken();
    int     id = int'(req_id);
    int     delay = random_range(l2_latency_min, l2_latency_max);
    beat_t  entry;
    if (id_busy[id])
      fail($sformatf("l2_req id %0d reused before its fill was returned", id));
    if (req_id[4:3] != req_addr[1:0])
      fail($sformatf("l2_req id %0d names bank %0d for line %h of bank %0d", id, req_id[4:3], req_addr, req_addr[1:0]));
    if (!id_busy[id])
      l2_open_ids++;
    id_busy[id] = 1;
    id_line[id] = req_addr;
    id_version[id] = version_of(req_addr);
    id_beats[id] = 0;
    note_l2_request(req_addr, id, $realtime);
    for (int beat = 0; beat < 2; beat++) begin
      entry.id = id;
      entry.beat = beat;
      entry.due = edge_count + delay + random_below(l2_beat_spread + 1);
      entry.order = order_count++;
      pending.push_back(entry);
    end
  endfunction

  function automatic bit beat_ready(beat_t entry);
    return entry.due <= edge_count && !l2_hold && !(l2_hold_second_beat && entry.beat == 1)
           && !(l2_hold_line.exists(id_line[entry.id]) && l2_hold_line[id_line[entry.id]]);
  endfunction

  function automatic int rank(beat_t entry);
    case (l2_order)
      ORDER_BEAT0_FIRST: return entry.beat;
      ORDER_BEAT1_FIRST: return 1 - entry.beat;
      default: return 0;
    endcase
  endfunction

  function automatic int pick_beat();
    int chosen = -1;
    int count = 0;
    foreach (pending[index]) begin
      if (!beat_ready(pending[index]))
        continue;
      count++;
      if (l2_order == ORDER_RANDOM) begin
        if (random_below(count) == 0)
          chosen = index;
      end else if (chosen < 0 || rank(pending[index]) < rank(pending[chosen])
                   || (rank(pending[index]) == rank(pending[chosen]) && pending[index].order < pending[chosen].order)) begin
        chosen = index;
      end
    end
    return chosen;
  endfunction

  // The first chance is the first edge at which the partner holds a credit and has a beat or packet to send
  function automatic bit first_beat_held();
    if (l2_first_beat_delay == 0 || first_beat_sent)
      return 0;
    if (first_chance_edge == 0 && (l2_packets.size() > 0 || pick_beat() >= 0))
      first_chance_edge = edge_count;
    return first_chance_edge == 0 || edge_count < first_chance_edge + l2_first_beat_delay;
  endfunction

  function automatic void plan_return();
    int           chosen;
    logic [255:0] junk = random_bits();
    plan_valid = 0;
    plan_kind = junk[0];
    plan_id = junk[5:1];
    plan_beat = junk[6];
    plan_data = random_bits();
    if (l2_credits == 0 || first_beat_held())
      return;
    if (l2_packets.size() > 0) begin
      plan_valid = 1;
      plan_kind = 1;
      plan_data = l2_packets.pop_front();
    end else begin
      chosen = pick_beat();
      if (chosen < 0)
        return;
      plan_valid = 1;
      plan_kind = 0;
      plan_id = 5'(pending[chosen].id);
      plan_beat = pending[chosen].beat[0];
      plan_data = content(id_line[pending[chosen].id],
                          l2_data_at_request ? id_version[pending[chosen].id] : version_of(id_line[pending[chosen].id]),
                          plan_beat);
      pending.delete(chosen);
    end
    l2_credits--;
    in_transit++;
    first_beat_sent = 1;
  endfunction

  // SAMPLING EDGE
  always @(posedge clk) begin
    edge_count++;

    // The IFU drops its open entries in reset, so their lines may be asked for again
    if (!ifu_rst_n) begin
      ifu_in_reset = 1;
      request_held = 0;
      forget_lines();
    end else if (ifu_in_reset) begin
      ifu_in_reset = 0;
      ifu_release_edge = edge_count;
    end

    if (!rst_n) begin
      if ((in_reset || seen_reset) && rsp_credit)
        fail("l2_rsp_credit pulsed while the L2 partner is in reset, so the credit is lost");
      seen_reset = 1;
      in_reset = 1;
      clear_partner();
    end else if (seen_reset) begin
      if (in_reset) begin
        in_reset = 0;
        if (l2_packet_at_start)
          l2_packets.push_front(packet(OPCODE_NOP));
      end

      if (rsp_valid)
        beat_taken();
      if (rsp_credit)
        credit_taken();
      if (req_ready && ready_edge == 0 && !ifu_in_reset)
        ready_edge = edge_count;

      // Start-up credits are due once both sides are out of reset and ready has been seen.
      if (!startup_reported && startup_credits < L2_CREDITS && ready_edge != 0 && !ifu_in_reset
          && edge_count > (ready_edge > ifu_release_edge + 3 ? ready_edge : ifu_release_edge + 3) + 8) begin
        fail($sformatf("only %0d of the four start-up credits arrived", startup_credits));
        startup_reported = 1;
      end

      if (ifu_rst_n && request_held) begin
        if (!req_valid)
          fail("l2_req_valid fell before its transfer");
        else if (req_addr != held_addr || req_id != held_id)
          fail("l2_req_addr or l2_req_id changed while waiting for l2_req_ready");
      end
      if (req_valid && req_ready)
        request_taken();
      request_held = ifu_rst_n && req_valid && !req_ready;
      held_addr = req_addr;
      held_id = req_id;

      plan_ready = random_below(100) < l2_ready_percent;
      // Ready is driven from the falling edge, so the plan made at edge k is first sampled at edge k + 1
      if (l2_ready_from > 0 && (ifu_in_reset || edge_count + 1 - ifu_release_edge < l2_ready_from))
        plan_ready = 0;
      plan_return();
      l2_started = 1;
      l2_pending_beats = pending.size();
    end
  end

  // DRIVING EDGE
  always @(negedge clk) begin
    ready_q <= plan_ready;
    valid_q <= plan_valid;
    kind_q <= plan_kind;
    id_q <= plan_id;
    beat_q <= plan_beat;
    data_q <= plan_data;
  end

endmodule
