`timescale 1ns/1ps
package ifu_ref_model;

  // INTERFACE CONSTANTS
  localparam int CUS = 8;
  localparam int WAVES = 16;
  localparam int BANKS = 4;
  localparam int RSP_CREDITS = 8;
  localparam int L2_CREDITS = 4;
  localparam int AGE_LIMIT = 16;
  localparam int WAIT_BOUND = AGE_LIMIT + 7;
  localparam int HIT_LATENCY = 7;
  localparam int CREDIT_LOOP = 8;
  localparam int SWEEP = 64;
  localparam int MARCH_CYCLES = 10 * 256;

  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP = 200;

  typedef logic [38:0] block_t;
  typedef logic [37:0] line_t;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_POOL,
    TRAFFIC_SLOT,
    TRAFFIC_LIST
  } traffic_t;

  typedef struct {
    block_t  block;
    realtime not_before;
  } listed_fetch_t;

  typedef struct {
    line_t   line;
    int      version;
    realtime pinned_at;  // sampling time of the first invalidate after the change, -1 until then
  } line_change_t;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_STOP) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // Our own generator, so that a seed gives the same traffic on every simulator and netlist.
  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int random_below(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (range <= 1)
      return 0;
    return int'((random_state >> 11) % longint'(range));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++)
      bits[32*word +: 32] = random_below(32'h7fffffff) ^ (random_below(2) << 31);
    return bits;
  endfunction

  // ADDRESS FIELDS
  function automatic block_t make_block(int tag, int set, int bank, int half);
    block_t block;
    block[38:9] = tag[29:0];
    block[8:3] = set[5:0];
    block[2:1] = bank[1:0];
    block[0] = half[0];
    return block;
  endfunction

  function automatic line_t line_of(block_t block);
    return block[38:1];
  endfunction

  function automatic int bank_of(block_t block);
    return int'(block[2:1]);
  endfunction

  function automatic int line_bank(line_t line);
    return int'(line[1:0]);
  endfunction

  // L2 CONTENT
  int           line_version [line_t];
  line_change_t changes [$];

  function automatic logic [31:0] mix(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [255:0] content(line_t line, int version, logic half);
    logic [255:0] data;
    logic [31:0]  seed;
    seed = mix(line[31:0]) ^ mix({26'd0, line[37:32]} + 32'h5bd1e995) ^ (version * 32'h9e3779b9);
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = mix(seed ^ ((word + 8 * half) * 32'h85ebca6b));
    return data;
  endfunction

  function automatic int version_of(line_t line);
    return line_version.exists(line) ? line_version[line] : 0;
  endfunction

  function automatic void change_line(line_t line);
    line_change_t change;
    change.line = line;
    change.version = version_of(line) + 1;
    change.pinned_at = -1.0;
    line_version[line] = change.version;
    changes.push_back(change);
  endfunction

  // Oldest version that a fetch accepted at this time may still return.
  function automatic int oldest_legal(line_t line, realtime accepted);
    int version = 0;
    foreach (changes[index])
      if (changes[index].line == line && changes[index].pinned_at >= 0.0 && changes[index].pinned_at <= accepted
          && changes[index].version > version)
        version = changes[index].version;
    return version;
  endfunction

  function automatic bit data_is_legal(block_t block, realtime accepted, logic [255:0] data);
    line_t line = line_of(block);
    for (int version = oldest_legal(line, accepted); version <= version_of(line); version++)
      if (data == content(line, version, block[0]))
        return 1;
    return 0;
  endfunction

  // L2 REQUEST RULE AND COUNTS
  // A line is asked for again only after a clearing packet, or once its fill is in and a later fill of another
  // line in its set could have evicted it. Slots install entries of a bank in the order their fills complete,
  // so an earlier fill cannot evict it. A fill in a disabled bank, or the install that takes a parity inject,
  // is not kept, and its line may be asked for again at once.
  typedef struct {
    int      id;
    realtime requested;
    realtime filled;     // -1 until both beats are in
    bit      not_kept;
  } line_state_t;

  typedef struct {
    line_t   line;
    realtime filled;
  } set_fill_t;

  line_state_t line_state [line_t];
  set_fill_t   set_fills [logic [7:0]][$];
  int          line_requests [line_t];
  realtime     clearing_time = -1.0;
  logic [3:0]  disabled_banks = '0;
  bit          parity_armed [BANKS];
  int          l2_requests = 0;
  int          fills_done = 0;

  function automatic int requests_of(line_t line);
    return line_requests.exists(line) ? line_requests[line] : 0;
  endfunction

  function automatic bit evicted_since(line_t line, realtime filled);
    foreach (set_fills[line[7:0]][index])
      if (set_fills[line[7:0]][index].line != line && set_fills[line[7:0]][index].filled > filled)
        return 1;
    return 0;
  endfunction

  function automatic void note_l2_request(line_t line, int id, realtime now);
    line_state_t state;
    // A request sent soon after a clearing packet may belong to an entry allocated before it, so it counts too
    if (line_state.exists(line) && clearing_time < line_state[line].requested - 200.0) begin
      state = line_state[line];
      if (state.filled < 0.0)
        fail($sformatf("second l2_req for line %h (id %0d) while request id %0d is still open", line, id, state.id));
      else if (!state.not_kept && !evicted_since(line, state.filled))
        fail($sformatf("line %h asked for again (id %0d) though no later fill in its set could have evicted it",
                       line, id));
    end
    state.id = id;
    state.requested = now;
    state.filled = -1.0;
    state.not_kept = disabled_banks[line[1:0]];
    line_state[line] = state;
    line_requests[line] = requests_of(line) + 1;
    l2_requests++;
  endfunction

  function automatic void note_fill_done(line_t line, int id, realtime now);
    set_fill_t fill;
    if (line_state.exists(line) && line_state[line].id == id && line_state[line].filled < 0.0) begin
      line_state[line].filled = now;
      if (disabled_banks[line[1:0]])
        line_state[line].not_kept = 1;
      if (parity_armed[line[1:0]]) begin
        line_state[line].not_kept = 1;
        parity_armed[line[1:0]] = 0;
      end
    end
    fill.line = line;
    fill.filled = now;
    set_fills[line[7:0]].push_back(fill);
    if (set_fills[line[7:0]].size() > 8)
      void'(set_fills[line[7:0]].pop_front());
    fills_done++;
  endfunction

  // The IFU drops its entries and sweeps its tags in reset
  function automatic void forget_lines();
    line_state.delete();
    set_fills.delete();
    for (int bank = 0; bank < BANKS; bank++)
      parity_armed[bank] = 0;
    disabled_banks = '0;
  endfunction

  // CONFIGURATION PACKETS
  localparam int OPCODE_NOP = 0;
  localparam int OPCODE_INVALIDATE = 1;
  localparam int OPCODE_DISABLE = 2;
  localparam int OPCODE_WEIGHTS = 3;
  localparam int OPCODE_BIST = 4;
  localparam int OPCODE_PARITY = 5;

  logic [255:0] l2_packets [$];  // waiting in the L2 model
  int      packets_taken = 0;
  int      invalidates_taken = 0;
  int      bist_starts_taken = 0;
  int      bist_exits_taken = 0;
  realtime last_packet_time = 0.0;

  function automatic logic [255:0] packet(int opcode, int bank_mask = 0, int start = 0, int weights = 0);
    logic [255:0] data = random_bits();
    data[3:0] = opcode[3:0];
    if (opcode == OPCODE_DISABLE || opcode == OPCODE_PARITY)
      data[11:8] = bank_mask[3:0];
    if (opcode == OPCODE_BIST)
      data[8] = start[0];
    if (opcode == OPCODE_WEIGHTS)
      data[39:24] = weights[15:0];
    return data;
  endfunction

  function automatic void send_packet(logic [255:0] data);
    l2_packets.push_back(data);
  endfunction

  // From now on only the changed content is legal: after an invalidate, or after a reset that sweeps the tags
  function automatic void pin_changes(realtime now);
    foreach (changes[index])
      if (changes[index].pinned_at < 0.0)
        changes[index].pinned_at = now;
  endfunction

  function automatic void note_packet(logic [255:0] data, realtime now);
    int opcode = int'(data[3:0]);
    packets_taken++;
    last_packet_time = now;
    case (opcode)
      OPCODE_INVALIDATE: begin
        pin_changes(now);
        clearing_time = now;
        invalidates_taken++;
      end
      OPCODE_DISABLE: begin
        disabled_banks = data[11:8];
        clearing_time = now;
      end
      OPCODE_PARITY: begin
        // Entries that completed just before the packet may still take the inject at their install
        for (int bank = 0; bank < BANKS; bank++)
          if (data[8 + bank]) begin
            parity_armed[bank] = 1;
            foreach (line_state[line])
              if (line[1:0] == bank && line_state[line].filled > now - 100.0)
                line_state[line].not_kept = 1;
          end
        clearing_time = now;
      end
      OPCODE_BIST: begin
        if (data[8])
          bist_starts_taken++;
        else
          bist_exits_taken++;
        clearing_time = now;
      end
      default: ;
    endcase
  endfunction

  // CU TRAFFIC CONTROL
  traffic_t      cu_traffic [CUS];
  block_t        cu_pool [CUS][$];
  listed_fetch_t cu_list [CUS][$];
  int            cu_send_percent [CUS];
  int            cu_miss_percent [CUS];
  int            cu_max_inflight [CUS];
  int            cu_slot_period [CUS];
  int            cu_slot_phase [CUS];
  int            cu_credit_delay_min [CUS];
  int            cu_credit_delay_max [CUS];
  int            cu_credit_keep [CUS];       // credits held back from the next responses
  int            stream_tag = 30'h200000;

  // A new line in one of the sets 16 to 63, which the hit working sets leave alone.
  function automatic block_t stream_block(block_t near);
    block_t block = near;
    block[38:9] = stream_tag[29:0];
    block[8:3] = 6'(random_range(16, 63));
    stream_tag++;
    return block;
  endfunction

  // TRAFFIC LISTS
  // These loops are static methods of a class because Verilator builds a class method once, while it inlines a plain
  // function at every call and unrolls its loops there, which made the bench too slow to compile.
  class traffic;

    static function void list_fetch(int cu, block_t block, realtime not_before);
      listed_fetch_t item;
      item.block = block;
      item.not_before = not_before;
      cu_list[cu].push_back(item);
      cu_traffic[cu] = TRAFFIC_LIST;
    endfunction

    // Both halves of each line, spread over the CUs in turn
    static function void list_lines(int tag, int first_set, int sets, int banks, realtime now);
      int index = 0;
      for (int bank = 0; bank < BANKS; bank++)
        if (banks[bank])
          for (int set = first_set; set < first_set + sets; set++)
            for (int half = 0; half < 2; half++) begin
              list_fetch(index % CUS, make_block(tag, set, bank, half), now);
              index++;
            end
    endfunction

    // One half of the line in every set of every bank
    static function void list_all_sets(int tag, realtime now);
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < 64; set++)
          list_fetch((set + 2 * bank) % CUS, make_block(tag, set, bank, set % 2), now);
    endfunction

    static function void pool_lines(int cu, int tag, int first_set, int sets, int banks);
      for (int bank = 0; bank < BANKS; bank++)
        if (banks[bank])
          for (int set = first_set; set < first_set + sets; set++)
            for (int half = 0; half < 2; half++)
              cu_pool[cu].push_back(make_block(tag, set, bank, half));
    endfunction

    static function void pool_footprint(int cu, int first_tag, int tags, int first_set, int sets, int banks);
      for (int tag = first_tag; tag < first_tag + tags; tag++)
        pool_lines(cu, tag, first_set, sets, banks);
    endfunction

    // Sets 0, 9, 18 and so on to 63, which reach every part of a tag sweep
    static function void pool_spread(int cu, int first_tag, int tags);
      for (int tag = first_tag; tag < first_tag + tags; tag++)
        for (int set = 0; set < 64; set += 9)
          pool_lines(cu, tag, set, 1, 4'b1111);
    endfunction

  endclass

  // CU STATUS AND STATISTICS
  int  cu_outstanding [CUS];
  bit  cu_waiting [CUS];       // valid raised and not yet taken
  bit  cu_ready_seen [CUS];    // ready has risen since the last reset
  int  cu_first_access [CUS];  // fetches taken on the first ready edge after a reset
  int  cu_accepted [CUS];
  int  cu_responses [CUS];
  int  cu_max_wait [CUS];
  bit  credit_watch = 0;
  int  cu_credits_at_zero [CUS];   // credit sampled on an edge without a grant
  int  cu_credits_at_grant [CUS];  // credit sampled on the edge of a grant
  int  cu_credits_late [CUS];
  int  bank_responses [BANKS];
  int  total_accepted = 0;
  int  total_responses = 0;
  bit  wait_check = 0;
  bit  log_grants = 0;
  bit  measure_latency = 0;
  int  latency_max = 0;
  int  latency_min = 0;
  int  fetch_age_limit = 3000;
  bit  ports_must_be_closed = 0;
  realtime bank_time [BANKS];
  block_t  bank_block [BANKS];

  // Grants of hits, taken back from the response edge
  typedef struct {
    int     cu;
    longint grant;
    longint waited;
  } grant_note_t;

  grant_note_t grant_log [$];

  function automatic void note_response(int cu, block_t block, int latency, realtime now);
    int bank = bank_of(block);
    if (bank_time[bank] == now && bank_block[bank] != block)
      fail($sformatf("bank %0d returned blocks %h and %h in one cycle", bank, bank_block[bank], block));
    bank_time[bank] = now;
    bank_block[bank] = block;
    bank_responses[bank]++;
    cu_responses[cu]++;
    total_responses++;
    if (measure_latency) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency_min == 0 || latency < latency_min)
        latency_min = latency;
    end
  endfunction

  // L2 MODEL CONTROL AND STATUS
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_BEAT0_FIRST = 2;
  localparam int ORDER_BEAT1_FIRST = 3;

  int  l2_ready_percent = 100;
  int  l2_ready_from = 0;        // first edge after rst_n that may sample l2_req_ready high, 0 for any
  int  l2_first_beat_delay = 0;  // cycles the first beat after the partner's reset waits past its first chance
  int  l2_latency_min = 10;
  int  l2_latency_max = 30;
  int  l2_beat_spread = 4;
  int  l2_order = ORDER_RANDOM;
  bit  l2_hold = 0;
  bit  l2_hold_second_beat = 0;
  bit  l2_hold_line [line_t];
  bit  l2_packet_at_start = 1;
  int  l2_credits = 0;
  int  l2_credits_back = 0;      // credit cycles taken since the partner's reset
  int  l2_unreturned = 0;
  int  l2_open_ids = 0;
  int  l2_pending_beats = 0;
  int  l2_beats_sent = 0;
  bit  l2_started = 0;
  bit  l2_data_at_request = 0;   // fill beats carry the line as it was when its l2_req was taken

  // TEST PORT STATUS
  bit  parity_errors_allowed = 0;
  int  parity_errors = 0;

  function automatic void start_run(longint unsigned seed);
    seed_random(seed);
    errors = 0;
    line_version.delete();
    changes.delete();
    line_requests.delete();
    forget_lines();
    l2_hold_line.delete();
    l2_packets.delete();
    for (int cu = 0; cu < CUS; cu++) begin
      cu_traffic[cu] = TRAFFIC_IDLE;
      cu_pool[cu].delete();
      cu_list[cu].delete();
      cu_send_percent[cu] = 100;
      cu_miss_percent[cu] = 0;
      cu_max_inflight[cu] = WAVES;
      cu_slot_period[cu] = 1;
      cu_slot_phase[cu] = 0;
      cu_credit_delay_min[cu] = 0;
      cu_credit_delay_max[cu] = 2;
      cu_credit_keep[cu] = 0;
      cu_credits_at_zero[cu] = 0;
      cu_credits_at_grant[cu] = 0;
      cu_credits_late[cu] = 0;
      cu_outstanding[cu] = 0;
      cu_waiting[cu] = 0;
      cu_ready_seen[cu] = 0;
      cu_first_access[cu] = 0;
      cu_accepted[cu] = 0;
      cu_responses[cu] = 0;
      cu_max_wait[cu] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_responses[bank] = 0;
      bank_time[bank] = -1.0;
      bank_block[bank] = '0;
    end
  endfunction

endpackage
