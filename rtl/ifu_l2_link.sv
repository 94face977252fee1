// L2 link: line requests, return buffer, configuration packets, tag sweeps and the slot scheduler.
module ifu_l2_link #(
  parameter int MISS_ENTRIES = 4
) (
  input  logic [3:0]                              clk_tree,
  input  logic                                    test_enable,
  input  logic                                    rst_sync_n,

  // L2 port
  output logic                                    l2_req_valid,
  input  logic                                    l2_req_ready,
  output logic [37:0]                             l2_req_addr,
  output logic [4:0]                              l2_req_id,
  input  logic                                    l2_rsp_valid,
  input  logic                                    l2_rsp_kind,
  input  logic [4:0]                              l2_rsp_id,
  input  logic                                    l2_rsp_beat,
  input  logic [255:0]                            l2_rsp_data,
  output logic                                    l2_rsp_credit,

  // Miss tables
  input  logic [3:0]                              req_valid,
  input  logic [3:0][2:0]                         req_entry,
  input  logic [3:0][35:0]                        req_line,
  output logic [3:0]                              req_ack,
  output logic [2:0]                              req_ack_entry,
  input  logic [3:0]                              complete_valid,
  input  logic [3:0][2:0]                         complete_entry,
  input  logic [3:0][MISS_ENTRIES-1:0][1:0][7:0]  waiter_cus,
  input  logic [3:0][MISS_ENTRIES-1:0][1:0]       leftover_ready,
  input  logic [3:0]                              reenter_ready,
  input  logic [3:0][2:0]                         queue_cu,
  input  logic [3:0]                              entry_open,
  input  logic [3:0]                              bank_busy,
  output logic                                    fill_valid,
  output logic [1:0]                              fill_bank,
  output logic [2:0]                              fill_entry,
  output logic                                    fill_half,
  output logic [255:0]                            fill_data,
  output logic                                    mark_all,

  // Slot announcement
  output logic                                    next_slot_valid,
  output logic [1:0]                              next_slot_bank,
  output logic [1:0]                              next_slot_kind,
  output logic [2:0]                              next_slot_entry,
  output logic                                    next_slot_half,
  output logic                                    slot_valid,
  output logic [1:0]                              slot_bank,
  output logic [1:0]                              slot_kind,
  output logic [2:0]                              slot_entry,
  output logic                                    slot_half,
  output logic [7:0]                              slot_cus,

  // Configuration
  output logic                                    sweep_write,
  output logic [5:0]                              sweep_set,
  output logic [3:0]                              bank_disable,
  output logic [3:0]                              inject,
  output logic [15:0]                             weights,
  output logic                                    grant_hold,
  output logic                                    port_close,

  // MBIST
  output logic                                    bist_start,
  output logic                                    bist_exit,
  input  logic                                    bist_select
);

  localparam int L2_CREDITS      = 4;
  localparam int COMPLETIONS     = 2 ** $clog2(4 * MISS_ENTRIES);
  localparam int COMPLETION_BITS = $clog2(COMPLETIONS);
  localparam int LEFTOVERS       = 8 * MISS_ENTRIES;
  localparam int LEFTOVER_BITS   = $clog2(LEFTOVERS);
  localparam int ROUNDS          = 2 * LEFTOVERS;

  localparam logic [1:0] KIND_FIRST    = 2'd0;
  localparam logic [1:0] KIND_SECOND   = 2'd1;
  localparam logic [1:0] KIND_LEFTOVER = 2'd2;
  localparam logic [1:0] KIND_REENTRY  = 2'd3;

  localparam logic [3:0] OPCODE_INVALIDATE = 4'd1;
  localparam logic [3:0] OPCODE_DISABLE    = 4'd2;
  localparam logic [3:0] OPCODE_WEIGHTS    = 4'd3;
  localparam logic [3:0] OPCODE_BIST       = 4'd4;
  localparam logic [3:0] OPCODE_INJECT     = 4'd5;

  typedef enum logic [2:0] {
    CLEAR_SWEEP      = 3'd0,
    RUN              = 3'd1,
    INVALIDATE_DRAIN = 3'd2,
    INVALIDATE_SWEEP = 3'd3,
    BIST_DRAIN       = 3'd4,
    BIST_RUN         = 3'd5,
    EXIT_SWEEP       = 3'd6
  } state_t;

  logic clk;

  assign clk = clk_tree[0];

  function automatic logic [3:0] rotate_first_bank(input logic [3:0] candidates, input logic [1:0] start);
    logic [3:0] upper;
    logic [3:0] chosen;
    upper  = candidates & ~((4'd1 << start) - 4'd1);
    chosen = (upper != 4'd0) ? upper : candidates;
    return chosen & (~chosen + 4'd1);
  endfunction

  function automatic logic [1:0] encode_bank(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (onehot[bank]) begin
        index = index | 2'(bank);
      end
    end
    return index;
  endfunction

  // RETURN BUFFER
  logic [3:0]        beat_valid_q;
  logic [3:0]        beat_kind_q;
  logic [3:0][4:0]   beat_id_q;
  logic [3:0]        beat_half_q;
  logic [3:0]        beat_invalidate_q;
  logic [3:0][255:0] beat_data_q;
  logic [1:0]        beat_read_q;
  logic [1:0]        beat_write_q;

  logic         head_valid;
  logic         head_kind;
  logic [4:0]   head_id;
  logic         head_half;
  logic [255:0] head_data;
  logic [3:0]   opcode;
  logic         head_fill;
  logic         head_packet;
  logic         leave;

  assign head_valid  = beat_valid_q[beat_read_q];
  assign head_kind   = beat_kind_q[beat_read_q];
  assign head_id     = beat_id_q[beat_read_q];
  assign head_half   = beat_half_q[beat_read_q];
  assign head_data   = beat_data_q[beat_read_q];
  assign opcode      = head_data[3:0];
  assign head_fill   = head_valid & ~head_kind;
  assign head_packet = head_valid & head_kind;

  for (genvar place = 0; place < 4; place++) begin : g_beat
    ifu_phase_reg #(
      .WIDTH (256)
    ) u_beat (
      .clk_tree    (clk_tree),
      .enable      (l2_rsp_valid & (beat_write_q == 2'(place))),
      .test_enable (test_enable),
      .d           (l2_rsp_data),
      .q           (beat_data_q[place])
    );
  end

  always_ff @(posedge clk) begin
    if (l2_rsp_valid) begin
      beat_kind_q[beat_write_q]       <= l2_rsp_kind;
      beat_id_q[beat_write_q]         <= l2_rsp_id;
      beat_half_q[beat_write_q]       <= l2_rsp_beat;
      beat_invalidate_q[beat_write_q] <= l2_rsp_kind & (l2_rsp_data[3:0] == OPCODE_INVALIDATE);
    end
  end

  logic [3:0] beat_valid_d;

  always_comb begin
    beat_valid_d = beat_valid_q;
    if (leave) begin
      beat_valid_d[beat_read_q] = 1'b0;
    end
    if (l2_rsp_valid) begin
      beat_valid_d[beat_write_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid_q <= 4'd0;
      beat_read_q  <= 2'd0;
      beat_write_q <= 2'd0;
    end else begin
      beat_valid_q <= beat_valid_d;
      beat_read_q  <= beat_read_q + {1'b0, leave};
      beat_write_q <= beat_write_q + {1'b0, l2_rsp_valid};
    end
  end

  // FILL
  assign fill_bank  = head_id[4:3];
  assign fill_entry = head_id[2:0];
  assign fill_half  = head_half;
  assign fill_data  = head_data;

  // SWEEP
  logic       sweep_active_q;
  logic [5:0] sweep_set_q;
  logic       sweep_last;
  logic       sweep_start;

  // The sweep waits for the BIST select to fall, since the wrappers ignore functional writes while it is set.
  assign sweep_write = sweep_active_q & ~bist_select;
  assign sweep_set   = sweep_set_q;
  assign sweep_last  = sweep_write & (sweep_set_q == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_active_q <= 1'b1;
      sweep_set_q    <= 6'd0;
    end else if (sweep_start) begin
      sweep_active_q <= 1'b1;
      sweep_set_q    <= 6'd0;
    end else if (sweep_write) begin
      sweep_active_q <= ~sweep_last;
      sweep_set_q    <= sweep_set_q + 6'd1;
    end
  end

  // CONFIGURATION DECODE
  state_t state_q;
  state_t state_d;
  logic   can_process;
  logic   drained;
  logic   bist_drained;
  logic   mark_d;
  logic   start_d;
  logic   exit_d;
  logic   cancel_d;
  logic   resume_d;
  logic   slot_valid_q;
  logic   slot_hold_q;
  logic   cancel_q;

  assign can_process  = (state_q == RUN) | (state_q == BIST_DRAIN) | (state_q == BIST_RUN);
  assign drained      = (bank_busy == 4'd0) & ~slot_valid_q;
  assign bist_drained = drained & (entry_open == 4'd0);

  always_comb begin
    state_d     = state_q;
    leave       = 1'b0;
    fill_valid  = 1'b0;
    mark_d      = 1'b0;
    start_d     = 1'b0;
    exit_d      = 1'b0;
    cancel_d    = 1'b0;
    resume_d    = 1'b0;
    sweep_start = 1'b0;

    if (can_process && head_fill) begin
      fill_valid = 1'b1;
      leave      = 1'b1;
    end

    if (can_process && head_packet) begin
      leave = 1'b1;
      if (opcode == OPCODE_INVALIDATE && state_q == RUN) begin
        leave   = 1'b0;
        state_d = INVALIDATE_DRAIN;
      end
      // During the MBIST drain an invalidate marks at once; the sweep that ends the drain clears the tags.
      if (opcode == OPCODE_INVALIDATE && state_q == BIST_DRAIN) begin
        mark_d = 1'b1;
      end
      if (opcode == OPCODE_BIST && head_data[8]) begin
        if (state_q == RUN) begin
          state_d = BIST_DRAIN;
        end
        if (state_q == BIST_RUN) begin
          start_d = 1'b1;
        end
        if (state_q == BIST_DRAIN) begin
          resume_d = 1'b1;
        end
      end
      // A stop while MBIST waits for its drain is kept until the drain ends, which then sweeps instead of starting.
      if (opcode == OPCODE_BIST && !head_data[8] && state_q == BIST_DRAIN) begin
        cancel_d = 1'b1;
      end
      if (opcode == OPCODE_BIST && !head_data[8] && state_q == BIST_RUN) begin
        leave       = 1'b0;
        exit_d      = 1'b1;
        sweep_start = 1'b1;
        state_d     = EXIT_SWEEP;
      end
    end

    case (state_q)
      CLEAR_SWEEP: begin
        if (sweep_last) begin
          state_d = RUN;
        end
      end
      INVALIDATE_DRAIN: begin
        if (drained) begin
          mark_d      = 1'b1;
          sweep_start = 1'b1;
          state_d     = INVALIDATE_SWEEP;
        end
      end
      INVALIDATE_SWEEP, EXIT_SWEEP: begin
        if (sweep_last) begin
          leave   = 1'b1;
          state_d = RUN;
        end
      end
      BIST_DRAIN: begin
        // The choice counts a stop or start that leaves at this edge too. The stop has left by the drain's end, so
        // this sweep ends as the one after reset does.
        if (bist_drained && state_d == BIST_DRAIN && ((cancel_q & ~resume_d) | cancel_d)) begin
          sweep_start = 1'b1;
          state_d     = CLEAR_SWEEP;
        end
        if (bist_drained && state_d == BIST_DRAIN && !((cancel_q & ~resume_d) | cancel_d)) begin
          start_d = 1'b1;
          state_d = BIST_RUN;
        end
      end
      default: begin
      end
    endcase
  end

  logic       invalidate_waiting;
  logic       grant_hold_q;
  logic       port_close_q;
  logic       mark_q;
  logic       start_q;
  logic       exit_q;
  logic [3:0] disable_q;
  logic [3:0] inject_q;

  // The stored flags count only for places that hold a beat before this edge and keep it; the beat arriving now is
  // judged from the link itself, since its place may still hold an earlier occupant's flag.
  logic [3:0] beat_stay;

  always_comb begin
    beat_stay = beat_valid_q;
    if (leave) begin
      beat_stay[beat_read_q] = 1'b0;
    end
  end

  assign invalidate_waiting = (beat_stay & beat_invalidate_q) != 4'd0
                            | (l2_rsp_valid & l2_rsp_kind & (l2_rsp_data[3:0] == OPCODE_INVALIDATE));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q      <= CLEAR_SWEEP;
      grant_hold_q <= 1'b1;
      port_close_q <= 1'b1;
      slot_hold_q  <= 1'b1;
      mark_q       <= 1'b0;
      start_q      <= 1'b0;
      exit_q       <= 1'b0;
      cancel_q     <= 1'b0;
      disable_q    <= 4'd0;
      inject_q     <= 4'd0;
    end else begin
      state_q      <= state_d;
      grant_hold_q <= (state_d != RUN) | invalidate_waiting;
      port_close_q <= (state_d == CLEAR_SWEEP) | (state_d == BIST_DRAIN) | (state_d == BIST_RUN)
                      | (state_d == EXIT_SWEEP);
      slot_hold_q  <= (state_d == CLEAR_SWEEP) | (state_d == INVALIDATE_DRAIN) | (state_d == INVALIDATE_SWEEP)
                      | (state_d == BIST_RUN) | (state_d == EXIT_SWEEP);
      mark_q       <= mark_d;
      start_q      <= start_d;
      exit_q       <= exit_d;
      inject_q     <= 4'd0;
      cancel_q     <= (state_d == BIST_DRAIN) & ((cancel_q & ~resume_d) | cancel_d);
      if (leave && head_packet && opcode == OPCODE_DISABLE) begin
        disable_q <= head_data[11:8];
      end
      if (leave && head_packet && opcode == OPCODE_INJECT) begin
        inject_q <= head_data[11:8];
      end
    end
  end

  assign grant_hold   = grant_hold_q;
  assign port_close   = port_close_q;
  assign mark_all     = mark_q;
  assign bist_start   = start_q;
  assign bist_exit    = exit_q;
  assign bank_disable = disable_q;
  assign inject       = inject_q;

  // WEIGHTS
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0] weights_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0] weights_d;

  always_comb begin
    weights_d = weights_q;
    if (leave && head_packet && opcode == OPCODE_WEIGHTS) begin
      weights_d = head_data[39:24];
    end
    if (!rst_sync_n) begin
      weights_d = 16'd0;
    end
  end

  /* verilator lint_off MULTIDRIVEN */
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_weight
    always_ff @(posedge clk_tree[bit_index % 4]) begin
      weights_q[bit_index] <= weights_d[bit_index];
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  assign weights = weights_q;

  // RETURN CREDITS
  // Four start-up credits follow the first sampled l2_req_ready, so the partner may leave reset late.
  // A beat that leaves takes the cycle's credit pulse, and the start-up count then waits a cycle.
  logic       ready_seen_q;
  logic [2:0] startup_count_q;
  logic       startup_pulse;
  logic       credit_q;

  assign startup_pulse = (ready_seen_q | l2_req_ready) & (startup_count_q != 3'd0) & ~leave;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_seen_q    <= 1'b0;
      startup_count_q <= 3'(L2_CREDITS);
      credit_q        <= 1'b0;
    end else begin
      ready_seen_q    <= ready_seen_q | l2_req_ready;
      startup_count_q <= startup_count_q - {2'd0, startup_pulse};
      credit_q        <= startup_pulse | leave;
    end
  end

  assign l2_rsp_credit = credit_q & rst_sync_n;

  // L2 REQUEST
  // A bank acknowledged last cycle still shows the taken entry, so it sits out one pick.
  logic       request_valid_q;
  logic [4:0] request_id_q;
  logic [1:0] request_pointer_q;
  logic [3:0] ack_q;
  logic [2:0] ack_entry_q;
  logic       load;
  logic [3:0] request_candidates;
  logic [3:0] request_pick;
  logic [1:0] request_bank;
  logic       request_any;

  assign load               = ~request_valid_q | l2_req_ready;
  assign request_candidates = req_valid & ~ack_q;
  assign request_pick       = rotate_first_bank(request_candidates, request_pointer_q);
  assign request_bank       = encode_bank(request_pick);
  assign request_any        = request_candidates != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request_valid_q   <= 1'b0;
      request_id_q      <= 5'd0;
      request_pointer_q <= 2'd0;
      ack_q             <= 4'd0;
      ack_entry_q       <= 3'd0;
    end else begin
      ack_q <= 4'd0;
      if (load) begin
        request_valid_q <= request_any;
        if (request_any) begin
          request_id_q      <= {request_bank, req_entry[request_bank]};
          request_pointer_q <= request_bank + 2'd1;
          ack_q             <= request_pick;
          ack_entry_q       <= req_entry[request_bank];
        end
      end
    end
  end

  ifu_phase_reg #(
    .WIDTH (38)
  ) u_request_addr (
    .clk_tree    (clk_tree),
    .enable      (load & request_any),
    .test_enable (test_enable),
    .d           ({req_line[request_bank], request_bank}),
    .q           (l2_req_addr)
  );

  assign l2_req_valid  = request_valid_q & rst_sync_n;
  assign l2_req_id     = request_id_q;
  assign req_ack       = ack_q;
  assign req_ack_entry = ack_entry_q;

  // COMPLETION ORDER
  logic [COMPLETIONS-1:0][4:0]  done_q;
  logic [COMPLETION_BITS-1:0]   done_read_q;
  logic [COMPLETION_BITS-1:0]   done_write_q;
  logic [COMPLETION_BITS:0]     done_count_q;
  logic                         done_push;
  logic                         done_pop;
  logic [1:0]                   done_bank;
  logic [4:0]                   head_done;
  logic [1:0]                   head_done_bank;
  logic [2:0]                   head_done_entry;

  assign done_push       = complete_valid != 4'd0;
  assign done_bank       = encode_bank(complete_valid);
  assign head_done       = done_q[done_read_q];
  assign head_done_bank  = head_done[4:3];
  assign head_done_entry = head_done[2:0];

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_q[done_write_q] <= {done_bank, complete_entry[done_bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_read_q  <= '0;
      done_write_q <= '0;
      done_count_q <= '0;
    end else begin
      done_read_q  <= done_read_q + COMPLETION_BITS'(done_pop);
      done_write_q <= done_write_q + COMPLETION_BITS'(done_push);
      done_count_q <= done_count_q + (COMPLETION_BITS + 1)'(done_push) - (COMPLETION_BITS + 1)'(done_pop);
    end
  end

  // SLOT SCHEDULER
  logic [1:0]             slot_bank_q;
  logic [1:0]             slot_kind_q;
  logic [2:0]             slot_entry_q;
  logic                   slot_half_q;
  logic [7:0]             slot_cus_q;
  logic                   previous_valid_q;   // slot announced the cycle before
  logic [1:0]             previous_bank_q;
  logic [2:0]             previous_entry_q;
  logic                   slot_hold;
  logic                   reentry_hold;
  logic                   pair;
  logic                   first_ready;
  logic [LEFTOVERS-1:0]   install_select;
  logic [LEFTOVERS-1:0]   leftover_candidates;
  logic [LEFTOVERS-1:0]   leftover_pick;
  logic [LEFTOVER_BITS-1:0] leftover_index;
  logic [LEFTOVER_BITS-1:0] leftover_pointer_q;
  logic [3:0]             reentry_candidates;
  logic [3:0]             reentry_pick;
  logic [1:0]             reentry_bank;
  logic [1:0]             reentry_pointer_q;

  assign slot_hold    = slot_hold_q;
  assign reentry_hold = slot_hold;
  assign pair         = slot_valid_q & (slot_kind_q == KIND_FIRST);
  assign first_ready  = (done_count_q != '0) & ~slot_hold;

  // The miss tables' view is one edge old, so leftovers pass over the entries of this cycle's slot and the
  // one before, whose claims land at the next edge and the one after.
  logic [LEFTOVERS-1:0][7:0] leftover_cus;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int INDEX = (bank * MISS_ENTRIES + entry) * 2 + half;

        assign leftover_cus[INDEX]        = waiter_cus[bank][entry][half];
        assign leftover_candidates[INDEX] = leftover_ready[bank][entry][half]
          & ~(slot_valid_q & (slot_bank_q == 2'(bank)) & (slot_entry_q == 3'(entry)))
          & ~(previous_valid_q & (previous_bank_q == 2'(bank)) & (previous_entry_q == 3'(entry))) & ~slot_hold;
        assign install_select[INDEX] = pair
          ? (slot_bank_q == 2'(bank)) & (slot_entry_q == 3'(entry)) & (half == 1)
          : (head_done_bank == 2'(bank)) & (head_done_entry == 3'(entry)) & (half == 0);
      end
    end
  end

  // Candidates at or after the pointer sit below the full set, so one find-first covers both rounds.
  always_comb begin
    logic [ROUNDS-1:0] rounds;
    logic [ROUNDS-1:0] below;
    logic [ROUNDS-1:0] first;
    rounds = {leftover_candidates, leftover_candidates & ~((LEFTOVERS'(1) << leftover_pointer_q) - LEFTOVERS'(1))};
    for (int index = 0; index < ROUNDS; index++) begin
      below        = (ROUNDS'(1) << index) - ROUNDS'(1);
      first[index] = rounds[index] & ((rounds & below) == '0);
    end
    leftover_pick  = first[LEFTOVERS-1:0] | first[ROUNDS-1:LEFTOVERS];
    leftover_index = '0;
    for (int index = 0; index < LEFTOVERS; index++) begin
      if (leftover_pick[index]) begin
        leftover_index = leftover_index | LEFTOVER_BITS'(index);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_reentry
    assign reentry_candidates[bank] = reenter_ready[bank] & ~reentry_hold
      & ~(slot_valid_q & (slot_kind_q == KIND_REENTRY) & (slot_bank_q == 2'(bank)));
  end

  assign reentry_pick = rotate_first_bank(reentry_candidates, reentry_pointer_q);
  assign reentry_bank = encode_bank(reentry_pick);

  logic       next_valid;
  logic [1:0] next_bank;
  logic [1:0] next_kind;
  logic [2:0] next_entry;
  logic       next_half;
  logic [7:0] next_cus;
  logic [7:0] entry_cus;

  always_comb begin
    next_valid = 1'b0;
    next_bank  = 2'd0;
    next_kind  = KIND_FIRST;
    next_entry = 3'd0;
    next_half  = 1'b0;
    done_pop   = 1'b0;
    if (pair) begin
      next_valid = 1'b1;
      next_bank  = slot_bank_q;
      next_kind  = KIND_SECOND;
      next_entry = slot_entry_q;
      next_half  = 1'b1;
    end else if (first_ready) begin
      next_valid = 1'b1;
      next_bank  = head_done_bank;
      next_kind  = KIND_FIRST;
      next_entry = head_done_entry;
      next_half  = 1'b0;
      done_pop   = 1'b1;
    end else if (leftover_candidates != '0) begin
      next_valid = 1'b1;
      next_bank  = 2'(32'(leftover_index) / (2 * MISS_ENTRIES));
      next_kind  = KIND_LEFTOVER;
      next_entry = 3'((32'(leftover_index) / 2) % MISS_ENTRIES);
      next_half  = leftover_index[0];
    end else if (reentry_candidates != 4'd0) begin
      next_valid = 1'b1;
      next_bank  = reentry_bank;
      next_kind  = KIND_REENTRY;
    end
  end

  // The CU mux takes one-hot selects, so no encoded leftover index sits in front of it.
  always_comb begin
    logic [LEFTOVERS-1:0] select;
    select    = (pair | first_ready) ? install_select : leftover_pick;
    entry_cus = 8'd0;
    for (int index = 0; index < LEFTOVERS; index++) begin
      entry_cus = entry_cus | (leftover_cus[index] & {8{select[index]}});
    end
  end

  assign next_cus = (next_kind == KIND_REENTRY) ? 8'd1 << queue_cu[reentry_bank] : entry_cus;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_valid_q       <= 1'b0;
      slot_bank_q        <= 2'd0;
      slot_kind_q        <= KIND_FIRST;
      slot_entry_q       <= 3'd0;
      slot_half_q        <= 1'b0;
      slot_cus_q         <= 8'd0;
      previous_valid_q   <= 1'b0;
      previous_bank_q    <= 2'd0;
      previous_entry_q   <= 3'd0;
      leftover_pointer_q <= '0;
      reentry_pointer_q  <= 2'd0;
    end else begin
      slot_valid_q     <= next_valid;
      slot_bank_q      <= next_bank;
      slot_kind_q      <= next_kind;
      slot_entry_q     <= next_entry;
      slot_half_q      <= next_half;
      slot_cus_q       <= next_cus;
      previous_valid_q <= slot_valid_q;
      previous_bank_q  <= slot_bank_q;
      previous_entry_q <= slot_entry_q;
      if (next_valid && next_kind == KIND_LEFTOVER) begin
        leftover_pointer_q <= (leftover_index == LEFTOVER_BITS'(LEFTOVERS - 1)) ? '0 : leftover_index + 1'b1;
      end
      if (next_valid && next_kind == KIND_REENTRY) begin
        reentry_pointer_q <= reentry_bank + 2'd1;
      end
    end
  end

  assign next_slot_valid = next_valid;
  assign next_slot_bank  = next_bank;
  assign next_slot_kind  = next_kind;
  assign next_slot_entry = next_entry;
  assign next_slot_half  = next_half;

  assign slot_valid = slot_valid_q;
  assign slot_bank  = slot_bank_q;
  assign slot_kind  = slot_kind_q;
  assign slot_entry = slot_entry_q;
  assign slot_half  = slot_half_q;
  assign slot_cus   = slot_cus_q;

  // CHECKS
  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(l2_rsp_valid && beat_valid_q[beat_write_q] && !(leave && beat_read_q == beat_write_q)))
        else $error("return beat without a credit");
      assert (!(startup_pulse && leave))
        else $error("beat credit merged with a start-up credit");
      assert ((complete_valid & (complete_valid - 4'd1)) == 4'd0)
        else $error("two entries completed in one cycle");
      assert (!(done_push && done_count_q == (COMPLETION_BITS + 1)'(COMPLETIONS)))
        else $error("completion order overflow");
    end
  end

endmodule
