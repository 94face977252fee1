// One cache bank: tag lookup, way compare, LRU, data RAM access and the bank data register.
module ifu_bank #(
  parameter int BANK         = 0,
  parameter int MISS_ENTRIES = 4
) (
  input  logic [3:0]                    clk_tree,
  input  logic                          test_enable,
  input  logic                          rst_sync_n,

  // Stage A sources
  input  logic [7:0]                    grant,
  input  logic                          grant_valid,
  input  logic [7:0][3:0]               port_wave,
  input  logic [7:0][38:0]              port_addr,
  input  logic                          slot_valid,
  input  logic [1:0]                    slot_bank,
  input  logic [1:0]                    slot_kind,
  input  logic [2:0]                    slot_entry,
  input  logic                          slot_half,
  input  logic [7:0]                    slot_cus,
  input  logic [7:0][3:0]               claim_waves,
  input  logic [2:0]                    queue_cu,
  input  logic [3:0]                    queue_wave,
  input  logic [36:0]                   queue_addr,
  input  logic [MISS_ENTRIES-1:0][35:0] entry_line,
  input  logic                          bank_disable,

  // Miss table
  output logic                          t_lookup,
  output logic [35:0]                   t_line,
  output logic                          t_slot,
  output logic [2:0]                    t_entry,
  output logic                          c_lookup,
  output logic [35:0]                   c_line,
  output logic                          c_miss,
  output logic [2:0]                    c_cu,
  output logic [3:0]                    c_wave,
  output logic                          c_half,
  output logic                          c_disabled,
  output logic                          c_slot,
  output logic [2:0]                    c_entry,
  output logic [MISS_ENTRIES-1:0][1:0]  c_fill_select,
  output logic                          d_slot,
  output logic [2:0]                    d_entry,
  output logic                          d_half,
  output logic                          install_first,
  output logic                          install_enable,
  output logic                          install_victim,
  output logic                          install_second,
  input  logic [MISS_ENTRIES-1:0]       entry_install_ok,
  input  logic [MISS_ENTRIES-1:0]       entry_install,
  input  logic [MISS_ENTRIES-1:0]       entry_victim,
  input  logic [255:0]                  fill_row,
  input  logic [255:0]                  line_half,

  // Guard and drain
  output logic                          t_capable,
  output logic                          c_capable,
  output logic                          busy,

  // Sweep and parity inject
  input  logic                          sweep_write,
  input  logic [5:0]                    sweep_set,
  input  logic                          inject,

  // Bank data register
  output logic [7:0]                    rsp_mask,
  output logic [7:0][3:0]               rsp_waves,
  output logic [255:0]                  rsp_data,
  output logic                          err_parity,

  // MBIST
  input  logic                          bist_select_next,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_wbit,
  input  logic                          bist_check,
  input  logic                          bist_ebit,
  input  logic                          bist_clear,
  output logic [2:0]                    bist_fail
);

  localparam logic [1:0] KIND_FIRST    = 2'd0;
  localparam logic [1:0] KIND_SECOND   = 2'd1;
  localparam logic [1:0] KIND_REENTRY  = 2'd3;

  typedef struct packed {
    logic [29:0]     tag;
    logic [5:0]      set;
    logic            half;
    logic [2:0]      cu;
    logic [3:0]      wave;
    logic [7:0][3:0] waves;
    logic [7:0]      cus;
    logic [2:0]      entry;
    logic            disabled;
  } request_t;

  typedef struct packed {
    logic [7:0][3:0] waves;
    logic [2:0]      entry;
    logic            half;
    logic            from_buffer;
  } delivery_t;

  logic clk;

  assign clk = clk_tree[BANK];

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int port = 0; port < 8; port++) begin
      if (onehot[port]) begin
        index = index | 3'(port);
      end
    end
    return index;
  endfunction

  function automatic logic entry_flag(input logic [MISS_ENTRIES-1:0] flags, input logic [2:0] entry);
    logic value;
    value = 1'b0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      if (entry == 3'(index)) begin
        value = flags[index];
      end
    end
    return value;
  endfunction

  // STAGE A
  logic     slot_here;
  logic     reentry;
  logic     slot_op;
  logic     a_valid;
  logic     a_lookup;
  logic     a_first;
  logic     a_second;
  logic [3:0]  pick_wave;
  logic [38:0] pick_addr;
  logic [35:0] pick_line;
  request_t a_request;

  assign slot_here = slot_valid & (slot_bank == 2'(BANK));
  assign reentry   = slot_here & (slot_kind == KIND_REENTRY);
  assign slot_op   = slot_here & (slot_kind != KIND_REENTRY);
  assign a_valid   = slot_here | grant_valid;
  assign a_lookup  = reentry | (~slot_here & grant_valid);
  assign a_first   = slot_op & (slot_kind == KIND_FIRST);
  assign a_second  = slot_op & (slot_kind == KIND_SECOND);

  // Port pick
  always_comb begin
    pick_wave = 4'd0;
    pick_addr = 39'd0;
    for (int port = 0; port < 8; port++) begin
      pick_wave = pick_wave | (port_wave[port] & {4{grant[port]}});
      pick_addr = pick_addr | (port_addr[port] & {39{grant[port]}});
    end
  end

  always_comb begin
    pick_line = 36'd0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      pick_line = pick_line | (entry_line[entry] & {36{slot_entry == 3'(entry)}});
    end
  end

  always_comb begin
    a_request          = '0;
    a_request.disabled = bank_disable;
    if (slot_op) begin
      a_request.tag   = pick_line[35:6];
      a_request.set   = pick_line[5:0];
      a_request.half  = slot_half;
      a_request.waves = claim_waves;
      a_request.cus   = slot_cus;
      a_request.entry = slot_entry;
    end else if (reentry) begin
      a_request.tag   = queue_addr[36:7];
      a_request.set   = queue_addr[6:1];
      a_request.half  = queue_addr[0];
      a_request.cu    = queue_cu;
      a_request.wave  = queue_wave;
      a_request.waves = {8{queue_wave}};
      a_request.cus   = 8'd1 << queue_cu;
    end else begin
      a_request.tag   = pick_addr[38:9];
      a_request.set   = pick_addr[8:3];
      a_request.half  = pick_addr[0];
      a_request.cu    = encode(grant);
      a_request.wave  = pick_wave;
      a_request.waves = {8{pick_wave}};
      a_request.cus   = grant;
    end
  end

  // STAGE T REGISTER (bank request register)
  logic     t_valid_q;
  logic     t_lookup_q;
  logic     t_first_q;
  logic     t_second_q;
  request_t t_request_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      t_valid_q  <= 1'b0;
      t_lookup_q <= 1'b0;
      t_first_q  <= 1'b0;
      t_second_q <= 1'b0;
    end else begin
      t_valid_q  <= a_valid;
      t_lookup_q <= a_lookup;
      t_first_q  <= a_first;
      t_second_q <= a_second;
    end
  end

  ifu_phase_reg #(
    .WIDTH ($bits(request_t))
  ) u_t_request (
    .clk_tree    (clk_tree),
    .enable      (a_valid),
    .test_enable (test_enable),
    .d           (a_request),
    .q           (t_request_q)
  );

  // STAGE T
  logic     c_valid_q;
  logic     c_lookup_q;
  logic     c_first_q;
  logic     c_second_q;
  request_t c_request_q;
  logic     tag_read;

  assign tag_read  = t_valid_q & (t_lookup_q | t_first_q);
  assign t_lookup  = t_valid_q & t_lookup_q;
  assign t_line    = {t_request_q.tag, t_request_q.set};
  assign t_slot    = t_valid_q & ~t_lookup_q;
  assign t_entry   = t_request_q.entry;
  assign t_capable = t_lookup;

  // Tag-write forward for a read latched on the edge of a write to the same set.
  logic       write_first;
  logic       write_second;
  logic       written_way;
  logic [1:0] clear_ways;
  logic [1:0] tag_ways;
  logic [1:0] forward_way_d;
  logic       same_set;

  assign same_set      = t_request_q.set == c_request_q.set;
  assign forward_way_d = (tag_read & same_set) ? tag_ways : 2'd0;

  logic [1:0] forward_way_q;
  logic       forward_valid_q;
  logic       forward_error_q;
  logic       forward_match_q;
  logic       inject_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      c_valid_q       <= 1'b0;
      c_lookup_q      <= 1'b0;
      c_first_q       <= 1'b0;
      c_second_q      <= 1'b0;
      forward_way_q   <= 2'd0;
      forward_valid_q <= 1'b0;
      forward_error_q <= 1'b0;
      forward_match_q <= 1'b0;
    end else begin
      c_valid_q       <= t_valid_q;
      c_lookup_q      <= t_lookup_q;
      c_first_q       <= t_first_q;
      c_second_q      <= t_second_q;
      forward_way_q   <= forward_way_d;
      forward_valid_q <= write_second;
      forward_error_q <= write_second & inject_q;
      forward_match_q <= t_request_q.tag == c_request_q.tag;
    end
  end

  ifu_phase_reg #(
    .WIDTH ($bits(request_t))
  ) u_c_request (
    .clk_tree    (clk_tree),
    .enable      (t_valid_q),
    .test_enable (test_enable),
    .d           (t_request_q),
    .q           (c_request_q)
  );

  // FILL SELECT
  // The line buffer half that stage C writes is decoded from stage T and registered
  // with c_request_q's enable, so the miss table's 256-bit fill multiplexer starts
  // from its own register and not from a decode of c_request_q in the bank.
  logic [MISS_ENTRIES-1:0][1:0] c_fill_select_q;

  always_ff @(posedge clk) begin
    if (t_valid_q) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        for (int half = 0; half < 2; half++) begin
          c_fill_select_q[entry][half] <= (t_request_q.entry == 3'(entry)) && (t_request_q.half == half[0]);
        end
      end
    end
  end

  assign c_fill_select = c_fill_select_q;

  // STAGE C
  logic [63:0] tag_rdata;
  logic [1:0]  way_valid;
  logic [1:0]  way_error;
  logic [1:0]  way_match;
  logic [1:0]  way_hit;
  logic        lookup;
  logic        hit;
  logic        hit_way;
  logic        lru_way;
  logic        victim;
  logic        data_way;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (forward_way_q[way]) begin
        way_valid[way] = forward_valid_q;
        way_error[way] = forward_error_q;
        way_match[way] = forward_match_q;
      end else begin
        way_valid[way] = tag_rdata[32 * way + 30];
        way_error[way] = ^tag_rdata[32 * way +: 32];
        way_match[way] = tag_rdata[32 * way +: 30] == c_request_q.tag;
      end
      way_hit[way] = way_valid[way] & way_match[way] & ~way_error[way];
    end
  end

  assign lookup  = c_valid_q & c_lookup_q;
  assign hit     = lookup & ~c_request_q.disabled & (way_hit != 2'd0);
  assign hit_way = way_hit[1];

  // Victim choice
  assign victim = ~way_valid[0] ? 1'b0 :
                  ~way_valid[1] ? 1'b1 :
                  way_error[0]  ? 1'b0 :
                  way_error[1]  ? 1'b1 :
                  lru_way;

  // A first install slot whose line already sits in the set installs nothing, so a line
  // fetched again while its bank was disabled never ends up in both ways.
  assign write_first  = c_valid_q & c_first_q & entry_flag(entry_install_ok, c_request_q.entry) & ~c_request_q.disabled
                      & (way_hit == 2'd0);
  assign write_second = c_valid_q & c_second_q & entry_flag(entry_install, c_request_q.entry);
  assign written_way  = c_second_q ? entry_flag(entry_victim, c_request_q.entry) : victim;
  assign data_way     = (c_first_q | c_second_q) ? written_way : hit_way;

  // A lookup that finds a parity error also clears that way, so the error is reported once.
  assign clear_ways = (write_first ? {victim, ~victim} : 2'd0) | (lookup ? way_error : 2'd0);
  assign tag_ways   = clear_ways | (write_second ? {written_way, ~written_way} : 2'd0);

  assign c_lookup   = lookup;
  assign c_line     = {c_request_q.tag, c_request_q.set};
  assign c_miss     = lookup & ~hit;
  assign c_cu       = c_request_q.cu;
  assign c_wave     = c_request_q.wave;
  assign c_half     = c_request_q.half;
  assign c_disabled = c_request_q.disabled;
  assign c_slot     = c_valid_q & ~c_lookup_q;
  assign c_entry    = c_request_q.entry;
  assign c_capable  = lookup;

  assign install_first  = c_valid_q & c_first_q;
  assign install_enable = write_first;
  assign install_victim = victim;
  assign install_second = write_second;

  // TAG WRITE
  logic        tag_wen;
  logic [5:0]  tag_waddr;
  logic [31:0] tag_word;
  logic [63:0] tag_wdata;
  logic [63:0] tag_wmask;

  // Cleared ways are written as all zeros, so an invalid way always has even parity.
  assign tag_word  = write_second ? {^{1'b1, c_request_q.tag} ^ inject_q, 1'b1, c_request_q.tag} : 32'd0;
  assign tag_wen   = sweep_write | (tag_ways != 2'd0);
  assign tag_waddr = sweep_write ? sweep_set : c_request_q.set;
  assign tag_wdata = {tag_word, tag_word};
  assign tag_wmask = sweep_write ? {64{1'b1}} : {{32{tag_ways[1]}}, {32{tag_ways[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inject_q <= 1'b0;
    end else if (inject) begin
      inject_q <= 1'b1;
    end else if (write_second) begin
      inject_q <= 1'b0;
    end
  end

  // LRU
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] lru_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0] lru_d;

  assign lru_way = lru_q[c_request_q.set];

  always_comb begin
    lru_d = lru_q;
    if (hit) begin
      lru_d[c_request_q.set] = ~hit_way;
    end else if (write_second) begin
      lru_d[c_request_q.set] = ~written_way;
    end
    if (!rst_sync_n) begin
      lru_d = 64'd0;
    end
  end

  /* verilator lint_off MULTIDRIVEN */
  for (genvar set = 0; set < 64; set++) begin : g_lru
    always_ff @(posedge clk_tree[set % 4]) begin
      lru_q[set] <= lru_d[set];
    end
  end
  /* verilator lint_on MULTIDRIVEN */

  // BIST SELECT
  // Each bank keeps its own copy of the MBIST select register, loaded from the
  // controller's next state on the same edge, so that the select of the twelve
  // macros' input multiplexers no longer fans out from one register across the block.
  logic bist_select;

  always_ff @(posedge clk) begin
    bist_select <= bist_select_next;
  end

  // DATA RAMS
  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_row;
  logic [127:0] west_rdata;
  logic [127:0] east_rdata;

  assign data_ce  = lookup | write_first | write_second;
  assign data_we  = write_first | write_second;
  assign data_row = {c_request_q.set, data_way, c_request_q.half};

  ifu_sram_data u_data_west (
    .clk         (clk),
    .ce          (data_ce),
    .we          (data_we),
    .addr        (data_row),
    .wdata       (fill_row[127:0]),
    .rdata       (west_rdata),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  ifu_sram_data u_data_east (
    .clk         (clk),
    .ce          (data_ce),
    .we          (data_we),
    .addr        (data_row),
    .wdata       (fill_row[255:128]),
    .rdata       (east_rdata),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  ifu_sram_tag u_tag (
    .clk         (clk),
    .ren         (tag_read),
    .raddr       (t_request_q.set),
    .rdata       (tag_rdata),
    .wen         (tag_wen),
    .waddr       (tag_waddr),
    .wdata       (tag_wdata),
    .wmask       (tag_wmask),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  // PARITY ERROR
  logic err_parity_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      err_parity_q <= 1'b0;
    end else begin
      err_parity_q <= lookup & (way_error != 2'd0);
    end
  end

  assign err_parity = err_parity_q;

  // STAGE D REGISTER
  logic      d_valid_q;
  logic      d_slot_q;
  logic [7:0] d_mask_q;
  logic [7:0] d_mask_d;
  delivery_t d_delivery_d;
  /* verilator lint_off MULTIDRIVEN */
  delivery_t d_delivery_q;
  /* verilator lint_on MULTIDRIVEN */

  assign d_mask_d = (c_valid_q & (hit | ~c_lookup_q)) ? c_request_q.cus : 8'd0;

  always_comb begin
    d_delivery_d.waves       = c_request_q.waves;
    d_delivery_d.entry       = c_request_q.entry;
    d_delivery_d.half        = c_request_q.half;
    d_delivery_d.from_buffer = ~c_lookup_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d_valid_q <= 1'b0;
      d_slot_q  <= 1'b0;
      d_mask_q  <= 8'd0;
    end else begin
      d_valid_q <= c_valid_q;
      d_slot_q  <= c_valid_q & ~c_lookup_q;
      d_mask_q  <= d_mask_d;
    end
  end

  ifu_phase_reg #(
    .WIDTH ($bits(delivery_t))
  ) u_d_delivery (
    .clk_tree    (clk_tree),
    .enable      (c_valid_q),
    .test_enable (test_enable),
    .d           (d_delivery_d),
    .q           (d_delivery_q)
  );

  assign d_slot  = d_slot_q;
  assign d_entry = d_delivery_q.entry;
  assign d_half  = d_delivery_q.half;
  assign busy    = t_valid_q | c_valid_q | d_valid_q;

  // STAGE D
  logic [255:0] row;
  logic [7:0]   rsp_mask_q;
  logic         deliver;

  assign row     = d_delivery_q.from_buffer ? line_half : {east_rdata, west_rdata};
  assign deliver = d_mask_q != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_mask_q <= 8'd0;
    end else begin
      rsp_mask_q <= d_mask_q;
    end
  end

  assign rsp_mask = rsp_mask_q;

  ifu_phase_reg #(
    .WIDTH (288)
  ) u_data_register (
    .clk_tree    (clk_tree),
    .enable      (deliver),
    .test_enable (test_enable),
    .d           ({d_delivery_q.waves, row}),
    .q           ({rsp_waves, rsp_data})
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(slot_here && grant_valid))
        else $error("bank %0d granted into a slot", BANK);
      assert (!(lookup && way_hit == 2'b11))
        else $error("bank %0d line in both ways", BANK);
      assert (!(sweep_write && c_valid_q))
        else $error("bank %0d sweep with the pipeline busy", BANK);
    end
  end

endmodule
