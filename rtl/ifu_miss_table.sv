// Per-bank miss-merge table: entries with line buffers, the waiter pool and the miss queue.
module ifu_miss_table #(
  parameter int BANK         = 0,
  parameter int MISS_ENTRIES = 4
) (
  input  logic [3:0]                         clk_tree,
  input  logic                               test_enable,
  input  logic                               rst_sync_n,

  // Stage T and C
  input  logic                               t_lookup,
  input  logic [35:0]                        t_line,
  input  logic                               t_slot,
  input  logic [2:0]                         t_entry,
  input  logic                               c_lookup,
  input  logic [35:0]                        c_line,
  input  logic                               c_miss,
  input  logic [2:0]                         c_cu,
  input  logic [3:0]                         c_wave,
  input  logic                               c_half,
  input  logic                               c_disabled,
  input  logic                               c_slot,
  input  logic [2:0]                         c_entry,
  input  logic [MISS_ENTRIES-1:0][1:0]       c_fill_select,
  input  logic                               d_slot,
  input  logic [2:0]                         d_entry,
  input  logic                               d_half,
  input  logic                               install_first,
  input  logic                               install_enable,
  input  logic                               install_victim,
  input  logic                               install_second,
  output logic [MISS_ENTRIES-1:0]            entry_install_ok,
  output logic [MISS_ENTRIES-1:0]            entry_install,
  output logic [MISS_ENTRIES-1:0]            entry_victim,
  output logic [MISS_ENTRIES-1:0][35:0]      entry_line,
  output logic [255:0]                       fill_row,
  output logic [255:0]                       line_half,

  // Slots and re-entries
  input  logic                               next_slot_valid,
  input  logic [1:0]                         next_slot_bank,
  input  logic [1:0]                         next_slot_kind,
  input  logic [2:0]                         next_slot_entry,
  input  logic                               next_slot_half,
  input  logic                               slot_valid,
  input  logic [1:0]                         slot_bank,
  input  logic [1:0]                         slot_kind,
  input  logic [2:0]                         slot_entry,
  input  logic                               slot_half,
  input  logic [7:0]                         slot_cus,
  output logic [7:0][3:0]                    claim_waves,
  output logic [2:0]                         queue_cu,
  output logic [3:0]                         queue_wave,
  output logic [36:0]                        queue_addr,
  output logic [2:0]                         queue_count,
  output logic [MISS_ENTRIES-1:0][1:0][7:0]  waiter_cus,
  output logic [MISS_ENTRIES-1:0][1:0]       leftover_ready,
  output logic                               reenter_ready,
  output logic                               entry_open,
  output logic                               complete_valid,
  output logic [2:0]                         complete_entry,

  // L2 requests and fills
  output logic                               req_valid,
  output logic [2:0]                         req_entry,
  output logic [35:0]                        req_line,
  input  logic                               req_ack,
  input  logic [2:0]                         req_ack_entry,
  input  logic                               fill_valid,
  input  logic [1:0]                         fill_bank,
  input  logic [2:0]                         fill_entry,
  input  logic                               fill_half,
  input  logic [255:0]                       fill_data,
  input  logic                               mark_all
);

  localparam int HOME       = (BANK + 2) % 4;
  localparam int WAITERS    = 4 * MISS_ENTRIES;
  localparam int MISS_QUEUE = 4;

  localparam logic [1:0] KIND_SECOND  = 2'd1;
  localparam logic [1:0] KIND_REENTRY = 2'd3;

  typedef struct packed {
    logic [2:0] entry;
    logic [2:0] cu;
    logic [3:0] wave;
    logic       half;
  } waiter_t;

  typedef struct packed {
    logic [2:0]  cu;
    logic [3:0]  wave;
    logic [36:0] addr;
  } queued_t;

  logic clk;

  assign clk = clk_tree[HOME];

  function automatic logic [2:0] first_entry(input logic [MISS_ENTRIES-1:0] flags);
    logic [2:0] index;
    index = 3'd0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (flags[entry]) begin
        index = 3'(entry);
      end
    end
    return index;
  endfunction

  function automatic logic [MISS_ENTRIES-1:0] entry_onehot(input logic [2:0] index);
    logic [MISS_ENTRIES-1:0] onehot;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      onehot[entry] = index == 3'(entry);
    end
    return onehot;
  endfunction

  function automatic logic [WAITERS-1:0] lowest(input logic [WAITERS-1:0] flags);
    return flags & (~flags + WAITERS'(1));
  endfunction

  // STATE
  logic [MISS_ENTRIES-1:0]       entry_valid_q;
  logic [MISS_ENTRIES-1:0]       marked_q;
  logic [MISS_ENTRIES-1:0]       installed_q;
  logic [MISS_ENTRIES-1:0]       pending_q;
  logic [MISS_ENTRIES-1:0]       half0_q;
  logic [MISS_ENTRIES-1:0]       half1_q;
  logic [MISS_ENTRIES-1:0]       second_done_q;
  logic [MISS_ENTRIES-1:0]       no_install_q;
  logic [MISS_ENTRIES-1:0]       install_q;
  logic [MISS_ENTRIES-1:0]       victim_q;
  logic [MISS_ENTRIES-1:0][35:0] line_q;
  logic [MISS_ENTRIES-1:0]       c_match_q;
  logic                          c_chain_q;
  logic                          last_valid_q;
  logic [2:0]                    last_entry_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [WAITERS-1:0]            waiter_valid_q;
  logic [WAITERS-1:0]            waiter_old_q;
  waiter_t [WAITERS-1:0]         waiter_q;
  /* verilator lint_on MULTIDRIVEN */

  assign entry_line       = line_q;
  assign entry_install_ok = ~marked_q & ~no_install_q;
  assign entry_install    = install_q;
  assign entry_victim     = victim_q;

  // STAGE T COMPARE
  // Marked and installed entries are skipped, so a later miss opens a fresh entry for the line.
  logic [MISS_ENTRIES-1:0] t_match;
  logic                    t_chain;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      t_match[entry] = t_lookup & entry_valid_q[entry] & ~marked_q[entry] & ~installed_q[entry]
                       & (line_q[entry] == t_line);
    end
  end

  assign t_chain = t_lookup & c_lookup & (t_line == c_line);

  // STAGE C DECISION
  logic [MISS_ENTRIES-1:0] chain_vector;
  logic [MISS_ENTRIES-1:0] match_vector;
  logic                    has_match;
  logic [2:0]              match_entry;
  logic                    any_free_entry;
  logic [2:0]              free_entry;
  logic                    any_free_waiter;
  logic [WAITERS-1:0]      free_waiter;
  logic                    join_entry;
  logic                    allocate;
  logic                    push;
  logic [2:0]              target;
  logic                    add_waiter;
  waiter_t                 new_waiter;

  assign chain_vector    = (c_chain_q & last_valid_q) ? entry_onehot(last_entry_q) : '0;
  assign match_vector    = (c_match_q | chain_vector) & entry_valid_q;
  assign has_match       = match_vector != '0;
  assign match_entry     = first_entry(match_vector);
  assign any_free_entry  = entry_valid_q != '1;
  assign free_entry      = first_entry(~entry_valid_q);
  assign any_free_waiter = waiter_valid_q != '1;
  assign free_waiter     = lowest(~waiter_valid_q);

  assign join_entry = c_miss & has_match & any_free_waiter;
  assign allocate   = c_miss & ~has_match & any_free_waiter & any_free_entry;
  assign push       = c_miss & ~join_entry & ~allocate;
  assign target     = join_entry ? match_entry : free_entry;
  assign add_waiter = join_entry | allocate;

  always_comb begin
    new_waiter.entry = target;
    new_waiter.cu    = c_cu;
    new_waiter.wave  = c_wave;
    new_waiter.half  = c_half;
  end

  // SLOT COPY
  // The table keeps its own copy of the announced slot, loaded from the scheduler's next slot and from
  // its own view, so that the claims start from registers beside the pool and not from the slot
  // register across the block.
  logic         next_here;
  logic         next_claim;
  logic [7:0]   next_cus;
  logic         slot_claim_q;
  logic         slot_pop_q;
  logic         slot_second_q;
  logic [2:0]   slot_entry_q;
  logic         slot_half_q;
  logic [7:0]   slot_cus_q;
  logic [MISS_ENTRIES-1:0][1:0][7:0] view_cus_q;

  assign next_here  = next_slot_valid & (next_slot_bank == 2'(BANK));
  assign next_claim = next_here & (next_slot_kind != KIND_REENTRY);

  // The scheduler takes a claiming slot's CU set from this view, so the same entry and half give it here.
  always_comb begin
    next_cus = 8'd0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      for (int half = 0; half < 2; half++) begin
        if (next_slot_entry == 3'(entry) && next_slot_half == half[0]) begin
          next_cus = view_cus_q[entry][half];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_claim_q  <= 1'b0;
      slot_pop_q    <= 1'b0;
      slot_second_q <= 1'b0;
      slot_entry_q  <= 3'd0;
      slot_half_q   <= 1'b0;
      slot_cus_q    <= 8'd0;
    end else begin
      slot_claim_q  <= next_claim;
      slot_pop_q    <= next_here & (next_slot_kind == KIND_REENTRY);
      slot_second_q <= next_claim & (next_slot_kind == KIND_SECOND);
      slot_entry_q  <= next_slot_entry & {3{next_claim}};
      slot_half_q   <= next_slot_half & next_claim;
      slot_cus_q    <= next_cus & {8{next_claim}};
    end
  end

  // WAITER CLAIMS
  // A slot takes one waiter per announced CU, preferring waiters that an earlier slot passed over.
  logic               claiming;
  logic               popping;
  logic [WAITERS-1:0] candidate;
  logic [WAITERS-1:0] selected;
  logic [7:0]         claim_cus;

  assign claiming = slot_claim_q;
  assign popping  = slot_pop_q;

  always_comb begin
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      candidate[waiter] = claiming & waiter_valid_q[waiter] & (waiter_q[waiter].entry == slot_entry_q)
                          & (waiter_q[waiter].half == slot_half_q) & slot_cus_q[waiter_q[waiter].cu];
    end
  end

  always_comb begin
    logic [WAITERS-1:0] of_cu;
    logic [WAITERS-1:0] older;
    logic [WAITERS-1:0] choose;
    selected    = '0;
    claim_waves = '0;
    claim_cus   = 8'd0;
    for (int cu = 0; cu < 8; cu++) begin
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        of_cu[waiter] = candidate[waiter] & (waiter_q[waiter].cu == 3'(cu));
      end
      older  = of_cu & waiter_old_q;
      choose = (older != '0) ? lowest(older) : lowest(of_cu);
      selected      = selected | choose;
      claim_cus[cu] = of_cu != '0;
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        claim_waves[cu] = claim_waves[cu] | (waiter_q[waiter].wave & {4{choose[waiter]}});
      end
    end
  end

  // WAITER POOL
  logic [WAITERS-1:0]    waiter_valid_d;
  logic [WAITERS-1:0]    waiter_old_d;
  waiter_t [WAITERS-1:0] waiter_d;

  always_comb begin
    waiter_valid_d = (waiter_valid_q & ~selected) | (add_waiter ? free_waiter : '0);
    waiter_old_d   = (waiter_old_q | candidate) & ~selected & ~(add_waiter ? free_waiter : '0);
    if (!rst_sync_n) begin
      waiter_valid_d = '0;
      waiter_old_d   = '0;
    end
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      waiter_d[waiter] = (add_waiter & free_waiter[waiter]) ? new_waiter : waiter_q[waiter];
    end
  end

  /* verilator lint_off MULTIDRIVEN */
  for (genvar waiter = 0; waiter < WAITERS; waiter++) begin : g_waiter_flag
    always_ff @(posedge clk_tree[waiter % 4]) begin
      waiter_valid_q[waiter] <= waiter_valid_d[waiter];
      waiter_old_q[waiter]   <= waiter_old_d[waiter];
    end
  end

  for (genvar waiter = 0; waiter < WAITERS; waiter++) begin : g_waiter
    for (genvar bit_index = 0; bit_index < $bits(waiter_t); bit_index++) begin : g_bit
      always_ff @(posedge clk_tree[bit_index % 4]) begin
        waiter_q[waiter][bit_index] <= waiter_d[waiter][bit_index];
      end
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  // RELEASE
  // An entry stays open while a slot of it is in flight or a request in T or C holds a match on it.
  logic [MISS_ENTRIES-1:0] has_waiter;
  logic [MISS_ENTRIES-1:0] pinned;
  logic [MISS_ENTRIES-1:0] in_flight;
  logic [MISS_ENTRIES-1:0] release_entry;

  always_comb begin
    has_waiter = '0;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      has_waiter = has_waiter | (waiter_valid_q[waiter] ? entry_onehot(waiter_q[waiter].entry) : '0);
    end
  end

  assign pinned    = t_match | c_match_q | chain_vector;
  assign in_flight = (t_slot ? entry_onehot(t_entry) : '0)
                   | (c_slot ? entry_onehot(c_entry) : '0)
                   | (d_slot ? entry_onehot(d_entry) : '0)
                   | (claiming ? entry_onehot(slot_entry_q) : '0);
  assign release_entry = entry_valid_q & second_done_q & ~has_waiter & ~pinned & ~in_flight;

  // ENTRY STATE
  logic                    fill_here;
  logic [MISS_ENTRIES-1:0] fill_onehot;
  logic [MISS_ENTRIES-1:0] allocate_onehot;
  logic [MISS_ENTRIES-1:0] claim_onehot;

  assign fill_here       = fill_valid & (fill_bank == 2'(BANK));
  assign fill_onehot     = fill_here ? entry_onehot(fill_entry) : '0;
  assign allocate_onehot = allocate ? entry_onehot(free_entry) : '0;
  assign claim_onehot    = claiming ? entry_onehot(slot_entry_q) : '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid_q <= '0;
      marked_q      <= '0;
      installed_q   <= '0;
      pending_q     <= '0;
      half0_q       <= '0;
      half1_q       <= '0;
      second_done_q <= '0;
      no_install_q  <= '0;
      install_q     <= '0;
      victim_q      <= '0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (allocate_onehot[entry]) begin
          entry_valid_q[entry] <= 1'b1;
          marked_q[entry]      <= 1'b0;
          installed_q[entry]   <= 1'b0;
          pending_q[entry]     <= 1'b1;
          half0_q[entry]       <= 1'b0;
          half1_q[entry]       <= 1'b0;
          second_done_q[entry] <= 1'b0;
          no_install_q[entry]  <= c_disabled;
          install_q[entry]     <= 1'b0;
        end else begin
          if (release_entry[entry]) begin
            entry_valid_q[entry] <= 1'b0;
          end
          if (mark_all && entry_valid_q[entry]) begin
            marked_q[entry] <= 1'b1;
          end
          if (req_ack && req_ack_entry == 3'(entry)) begin
            pending_q[entry] <= 1'b0;
          end
          if (fill_onehot[entry] && !fill_half) begin
            half0_q[entry] <= 1'b1;
          end
          if (fill_onehot[entry] && fill_half) begin
            half1_q[entry] <= 1'b1;
          end
          if (claim_onehot[entry] && slot_second_q) begin
            second_done_q[entry] <= 1'b1;
          end
          if (install_first && c_entry == 3'(entry)) begin
            install_q[entry] <= install_enable;
            victim_q[entry]  <= install_victim;
          end
          if (install_second && c_entry == 3'(entry)) begin
            installed_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // LOOKUP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      c_match_q    <= '0;
      c_chain_q    <= 1'b0;
      last_valid_q <= 1'b0;
      last_entry_q <= 3'd0;
    end else begin
      c_match_q    <= t_match;
      c_chain_q    <= t_chain;
      last_valid_q <= add_waiter;
      last_entry_q <= target;
    end
  end

  // COMPLETION
  logic complete_valid_q;
  logic [2:0] complete_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      complete_valid_q <= 1'b0;
      complete_entry_q <= 3'd0;
    end else begin
      complete_valid_q <= fill_here & (((fill_half ? half0_q : half1_q) & fill_onehot) != '0);
      complete_entry_q <= fill_entry;
    end
  end

  assign complete_valid = complete_valid_q;
  assign complete_entry = complete_entry_q;

  // LINES AND LINE BUFFERS
  // The read selects are chained AND-OR terms, one per buffer half.
  logic [255:0] fill_chain [2 * MISS_ENTRIES + 1];
  logic [255:0] read_chain [2 * MISS_ENTRIES + 1];

  assign fill_chain[0] = 256'd0;
  assign read_chain[0] = 256'd0;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    ifu_phase_reg #(
      .WIDTH (36)
    ) u_line (
      .clk_tree    (clk_tree),
      .enable      (allocate_onehot[entry]),
      .test_enable (test_enable),
      .d           (c_line),
      .q           (line_q[entry])
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [255:0] buffer_q;
      logic         fill_select;
      logic         read_select;

      ifu_phase_reg #(
        .WIDTH (256)
      ) u_buffer (
        .clk_tree    (clk_tree),
        .enable      (fill_onehot[entry] & (fill_half == half[0])),
        .test_enable (test_enable),
        .d           (fill_data),
        .q           (buffer_q)
      );

      assign fill_select = c_fill_select[entry][half];
      assign read_select = (d_entry == 3'(entry)) & (d_half == half[0]);
      assign fill_chain[2 * entry + half + 1] = fill_chain[2 * entry + half] | (buffer_q & {256{fill_select}});
      assign read_chain[2 * entry + half + 1] = read_chain[2 * entry + half] | (buffer_q & {256{read_select}});
    end
  end

  assign fill_row  = fill_chain[2 * MISS_ENTRIES];
  assign line_half = read_chain[2 * MISS_ENTRIES];

  // SCHEDULER VIEW
  // The view is registered to keep the slot scheduler's pick out of the pool's cone, so it trails the
  // pool by one edge.
  logic [MISS_ENTRIES-1:0][1:0][7:0] view_cus;
  logic [MISS_ENTRIES-1:0][1:0]      view_ready;
  logic [MISS_ENTRIES-1:0][1:0]      view_ready_q;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_view
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [7:0] cus;

      always_comb begin
        cus = 8'd0;
        for (int waiter = 0; waiter < WAITERS; waiter++) begin
          if (waiter_valid_q[waiter] && waiter_q[waiter].entry == 3'(entry) && waiter_q[waiter].half == half[0]) begin
            cus = cus | (8'd1 << waiter_q[waiter].cu);
          end
        end
      end

      assign view_cus[entry][half]   = cus;
      assign view_ready[entry][half] = entry_valid_q[entry] & second_done_q[entry] & (cus != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      view_cus_q   <= '0;
      view_ready_q <= '0;
    end else begin
      view_cus_q   <= view_cus;
      view_ready_q <= view_ready;
    end
  end

  assign waiter_cus     = view_cus_q;
  assign leftover_ready = view_ready_q;

  // L2 REQUEST
  assign req_valid = pending_q != '0;
  assign req_entry = first_entry(pending_q);

  always_comb begin
    req_line = 36'd0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      req_line = req_line | (line_q[entry] & {36{req_entry == 3'(entry)}});
    end
  end

  // MISS QUEUE
  logic [1:0]                     queue_read_q;
  logic [1:0]                     queue_write_q;
  logic [2:0]                     queue_count_q;
  queued_t                        queue_in;
  queued_t [MISS_QUEUE-1:0]       queue_q;
  queued_t                        queue_head;

  always_comb begin
    queue_in.cu   = c_cu;
    queue_in.wave = c_wave;
    queue_in.addr = {c_line, c_half};
  end

  for (genvar place = 0; place < MISS_QUEUE; place++) begin : g_place
    ifu_phase_reg #(
      .WIDTH ($bits(queued_t))
    ) u_place (
      .clk_tree    (clk_tree),
      .enable      (push & (queue_write_q == 2'(place))),
      .test_enable (test_enable),
      .d           (queue_in),
      .q           (queue_q[place])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_read_q  <= 2'd0;
      queue_write_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_read_q  <= queue_read_q + {1'b0, popping};
      queue_write_q <= queue_write_q + {1'b0, push};
      queue_count_q <= queue_count_q + {2'd0, push} - {2'd0, popping};
    end
  end

  assign queue_head    = queue_q[queue_read_q];
  assign queue_cu      = queue_head.cu;
  assign queue_wave    = queue_head.wave;
  assign queue_addr    = queue_head.addr;
  assign queue_count   = queue_count_q;

  // Queued misses count as open, so the MBIST drain waits for their re-entries too.
  assign entry_open    = (entry_valid_q != '0) | (queue_count_q != 3'd0);
  assign reenter_ready = (queue_count_q != 3'd0) & any_free_entry & any_free_waiter;

  // CHECKS
  logic [MISS_ENTRIES-1:0] open_same_line;
  logic                    orphan_waiter;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      open_same_line[entry] = entry_valid_q[entry] & ~marked_q[entry] & ~installed_q[entry] & (line_q[entry] == c_line);
    end
    orphan_waiter = 1'b0;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      orphan_waiter = orphan_waiter | (waiter_valid_q[waiter] & ((entry_onehot(waiter_q[waiter].entry) & entry_valid_q) == '0));
    end
  end

  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!allocate || open_same_line == '0)
        else $error("bank %0d second L2 request for an open line", BANK);
      assert (!orphan_waiter)
        else $error("bank %0d waiter of a released entry", BANK);
      assert (!(push && queue_count_q == 3'(MISS_QUEUE) && !popping))
        else $error("bank %0d miss queue overflow", BANK);
      assert (!(popping && queue_count_q == 3'd0))
        else $error("bank %0d re-entry from an empty miss queue", BANK);
      assert ((t_match & (t_match - 1'b1)) == '0)
        else $error("bank %0d two open entries for one line", BANK);
      assert (!claiming || claim_cus == slot_cus)
        else $error("bank %0d slot without a waiter for an announced CU", BANK);
      assert (claiming == (slot_valid && slot_bank == 2'(BANK) && slot_kind != KIND_REENTRY))
        else $error("bank %0d slot copy differs from the announced slot", BANK);
      assert (popping == (slot_valid && slot_bank == 2'(BANK) && slot_kind == KIND_REENTRY))
        else $error("bank %0d re-entry copy differs from the announced slot", BANK);
      assert (!claiming || (slot_entry_q == slot_entry && slot_half_q == slot_half && slot_cus_q == slot_cus
                            && slot_second_q == (slot_kind == KIND_SECOND)))
        else $error("bank %0d slot copy holds another entry, half, kind or CU set", BANK);
      assert (!fill_here || (entry_valid_q & ~pending_q & fill_onehot) != '0)
        else $error("bank %0d fill for an entry that did not request it", BANK);
      assert (!fill_here || ((fill_half ? half1_q : half0_q) & fill_onehot) == '0)
        else $error("bank %0d second fill of one half", BANK);
    end
  end

endmodule
