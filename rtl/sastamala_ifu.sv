// Shared instruction cache of one shader array: eight CU ports over four banks.
module sastamala_ifu #(
  parameter int MISS_ENTRIES = 2
) (
  input  logic         cu0_req_valid,
  output logic         cu0_req_ready,
  input  logic [3:0]   cu0_req_wave,
  input  logic [38:0]  cu0_req_addr,
  output logic         cu0_rsp_valid,
  output logic [3:0]   cu0_rsp_wave,
  output logic [255:0] cu0_rsp_data,
  input  logic         cu0_rsp_credit,

  input  logic         cu1_req_valid,
  output logic         cu1_req_ready,
  input  logic [3:0]   cu1_req_wave,
  input  logic [38:0]  cu1_req_addr,
  output logic         cu1_rsp_valid,
  output logic [3:0]   cu1_rsp_wave,
  output logic [255:0] cu1_rsp_data,
  input  logic         cu1_rsp_credit,

  input  logic         cu2_req_valid,
  output logic         cu2_req_ready,
  input  logic [3:0]   cu2_req_wave,
  input  logic [38:0]  cu2_req_addr,
  output logic         cu2_rsp_valid,
  output logic [3:0]   cu2_rsp_wave,
  output logic [255:0] cu2_rsp_data,
  input  logic         cu2_rsp_credit,

  input  logic         cu3_req_valid,
  output logic         cu3_req_ready,
  input  logic [3:0]   cu3_req_wave,
  input  logic [38:0]  cu3_req_addr,
  output logic         cu3_rsp_valid,
  output logic [3:0]   cu3_rsp_wave,
  output logic [255:0] cu3_rsp_data,
  input  logic         cu3_rsp_credit,

  input  logic         cu4_req_valid,
  output logic         cu4_req_ready,
  input  logic [3:0]   cu4_req_wave,
  input  logic [38:0]  cu4_req_addr,
  output logic         cu4_rsp_valid,
  output logic [3:0]   cu4_rsp_wave,
  output logic [255:0] cu4_rsp_data,
  input  logic         cu4_rsp_credit,

  input  logic         cu5_req_valid,
  output logic         cu5_req_ready,
  input  logic [3:0]   cu5_req_wave,
  input  logic [38:0]  cu5_req_addr,
  output logic         cu5_rsp_valid,
  output logic [3:0]   cu5_rsp_wave,
  output logic [255:0] cu5_rsp_data,
  input  logic         cu5_rsp_credit,

  input  logic         cu6_req_valid,
  output logic         cu6_req_ready,
  input  logic [3:0]   cu6_req_wave,
  input  logic [38:0]  cu6_req_addr,
  output logic         cu6_rsp_valid,
  output logic [3:0]   cu6_rsp_wave,
  output logic [255:0] cu6_rsp_data,
  input  logic         cu6_rsp_credit,

  input  logic         cu7_req_valid,
  output logic         cu7_req_ready,
  input  logic [3:0]   cu7_req_wave,
  input  logic [38:0]  cu7_req_addr,
  output logic         cu7_rsp_valid,
  output logic [3:0]   cu7_rsp_wave,
  output logic [255:0] cu7_rsp_data,
  input  logic         cu7_rsp_credit,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  /* verilator lint_off MULTIDRIVEN */
  output logic [37:0]  l2_req_addr,
  /* verilator lint_on MULTIDRIVEN */
  output logic [4:0]   l2_req_id,
  input  logic         l2_rsp_valid,
  input  logic         l2_rsp_kind,
  input  logic [4:0]   l2_rsp_id,
  input  logic         l2_rsp_beat,
  input  logic [255:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         tclk,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,
  output logic [1:0]   scan_phase,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic         err_tag_parity
);

  // CLOCKS AND RESET
  logic [3:0] clk_tree;
  logic       rst_sync_n;

  ifu_clock_root u_clock_root (
    .clk        (clk),
    .tclk       (tclk),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_tree   (clk_tree),
    .scan_phase (scan_phase)
  );

  ifu_sync u_rst_sync (
    .clk    (clk_tree[0]),
    .arst_n (rst_n),
    .sync_n (rst_sync_n)
  );

  // Scan chains are stitched after placement, so the scan ports are placeholders here.
  assign scan_out = 32'd0;

  // CU PORTS
  logic [7:0]        cu_req_valid;
  logic [7:0]        cu_req_ready;
  logic [7:0][3:0]   cu_req_wave;
  logic [7:0][38:0]  cu_req_addr;
  logic [7:0]        cu_rsp_valid;
  logic [7:0][3:0]   cu_rsp_wave;
  logic [7:0][255:0] cu_rsp_data;
  logic [7:0]        cu_rsp_credit;

  assign cu_req_valid[0]  = cu0_req_valid;
  assign cu0_req_ready     = cu_req_ready[0];
  assign cu_req_wave[0]   = cu0_req_wave;
  assign cu_req_addr[0]   = cu0_req_addr;
  assign cu0_rsp_valid     = cu_rsp_valid[0];
  assign cu0_rsp_wave      = cu_rsp_wave[0];
  assign cu0_rsp_data      = cu_rsp_data[0];
  assign cu_rsp_credit[0] = cu0_rsp_credit;

  assign cu_req_valid[1]  = cu1_req_valid;
  assign cu1_req_ready     = cu_req_ready[1];
  assign cu_req_wave[1]   = cu1_req_wave;
  assign cu_req_addr[1]   = cu1_req_addr;
  assign cu1_rsp_valid     = cu_rsp_valid[1];
  assign cu1_rsp_wave      = cu_rsp_wave[1];
  assign cu1_rsp_data      = cu_rsp_data[1];
  assign cu_rsp_credit[1] = cu1_rsp_credit;

  assign cu_req_valid[2]  = cu2_req_valid;
  assign cu2_req_ready     = cu_req_ready[2];
  assign cu_req_wave[2]   = cu2_req_wave;
  assign cu_req_addr[2]   = cu2_req_addr;
  assign cu2_rsp_valid     = cu_rsp_valid[2];
  assign cu2_rsp_wave      = cu_rsp_wave[2];
  assign cu2_rsp_data      = cu_rsp_data[2];
  assign cu_rsp_credit[2] = cu2_rsp_credit;

  assign cu_req_valid[3]  = cu3_req_valid;
  assign cu3_req_ready     = cu_req_ready[3];
  assign cu_req_wave[3]   = cu3_req_wave;
  assign cu_req_addr[3]   = cu3_req_addr;
  assign cu3_rsp_valid     = cu_rsp_valid[3];
  assign cu3_rsp_wave      = cu_rsp_wave[3];
  assign cu3_rsp_data      = cu_rsp_data[3];
  assign cu_rsp_credit[3] = cu3_rsp_credit;

  assign cu_req_valid[4]  = cu4_req_valid;
  assign cu4_req_ready     = cu_req_ready[4];
  assign cu_req_wave[4]   = cu4_req_wave;
  assign cu_req_addr[4]   = cu4_req_addr;
  assign cu4_rsp_valid     = cu_rsp_valid[4];
  assign cu4_rsp_wave      = cu_rsp_wave[4];
  assign cu4_rsp_data      = cu_rsp_data[4];
  assign cu_rsp_credit[4] = cu4_rsp_credit;

  assign cu_req_valid[5]  = cu5_req_valid;
  assign cu5_req_ready     = cu_req_ready[5];
  assign cu_req_wave[5]   = cu5_req_wave;
  assign cu_req_addr[5]   = cu5_req_addr;
  assign cu5_rsp_valid     = cu_rsp_valid[5];
  assign cu5_rsp_wave      = cu_rsp_wave[5];
  assign cu5_rsp_data      = cu_rsp_data[5];
  assign cu_rsp_credit[5] = cu5_rsp_credit;

  assign cu_req_valid[6]  = cu6_req_valid;
  assign cu6_req_ready     = cu_req_ready[6];
  assign cu_req_wave[6]   = cu6_req_wave;
  assign cu_req_addr[6]   = cu6_req_addr;
  assign cu6_rsp_valid     = cu_rsp_valid[6];
  assign cu6_rsp_wave      = cu_rsp_wave[6];
  assign cu6_rsp_data      = cu_rsp_data[6];
  assign cu_rsp_credit[6] = cu6_rsp_credit;

  assign cu_req_valid[7]  = cu7_req_valid;
  assign cu7_req_ready     = cu_req_ready[7];
  assign cu_req_wave[7]   = cu7_req_wave;
  assign cu_req_addr[7]   = cu7_req_addr;
  assign cu7_rsp_valid     = cu_rsp_valid[7];
  assign cu7_rsp_wave      = cu_rsp_wave[7];
  assign cu7_rsp_data      = cu_rsp_data[7];
  assign cu_rsp_credit[7] = cu7_rsp_credit;

  // SHARED CONTROL
  logic        grant_hold;
  logic        port_close;
  logic        next_slot_valid;
  logic [1:0]  next_slot_bank;
  logic [1:0]  next_slot_kind;
  logic [2:0]  next_slot_entry;
  logic        next_slot_half;
  logic        slot_valid;
  logic [1:0]  slot_bank;
  logic [1:0]  slot_kind;
  logic [2:0]  slot_entry;
  logic        slot_half;
  logic [7:0]  slot_cus;
  logic        sweep_write;
  logic [5:0]  sweep_set;
  logic [3:0]  bank_disable;
  logic [3:0]  inject;
  logic [15:0] weights;
  logic        fill_valid;
  logic [1:0]  fill_bank;
  logic [2:0]  fill_entry;
  logic        fill_half;
  logic [255:0] fill_data;
  logic        mark_all;
  logic [3:0]  req_ack;
  logic [2:0]  req_ack_entry;

  // MBIST
  logic       bist_start;
  logic       bist_exit;
  logic       bist_select;
  logic       bist_select_next;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_ebit;
  logic       bist_clear;

  ifu_mbist u_mbist (
    .clk         (clk_tree[1]),
    .rst_sync_n  (rst_sync_n),
    .start       (bist_start),
    .exit        (bist_exit),
    .select      (bist_select),
    .select_next (bist_select_next),
    .done        (bist_done),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_ebit   (bist_ebit),
    .bist_clear  (bist_clear)
  );

  // PORT REQUEST SIDE
  logic [7:0][3:0]  bank_request;
  logic [3:0][7:0]  port_request;
  logic [7:0]       aged;
  logic [7:0]       granted;
  logic [7:0][3:0]  head_wave;
  logic [7:0][38:0] head_addr;
  logic [3:0][7:0]  grant;
  logic [3:0]       grant_valid;

  // BANK OUTPUTS
  logic [3:0][7:0]                        rsp_mask;
  logic [3:0][7:0][3:0]                   rsp_waves;
  logic [3:0][255:0]                      rsp_data;
  logic [3:0]                             err_parity;
  logic [3:0]                             bank_busy;
  logic [3:0]                             entry_open;
  logic [3:0]                             req_valid;
  logic [3:0][2:0]                        req_entry;
  logic [3:0][35:0]                       req_line;
  logic [3:0]                             complete_valid;
  logic [3:0][2:0]                        complete_entry;
  logic [3:0][MISS_ENTRIES-1:0][1:0][7:0] waiter_cus;
  logic [3:0][MISS_ENTRIES-1:0][1:0]      leftover_ready;
  logic [3:0]                             reenter_ready;
  logic [3:0][2:0]                        queue_cu;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [3:0]        bank_valid;
    logic [3:0][3:0]   bank_wave;

    assign granted[port] = grant[0][port] | grant[1][port] | grant[2][port] | grant[3][port];

    ifu_port_req #(
      .HOME (port % 4)
    ) u_port (
      .clk_tree     (clk_tree),
      .test_enable  (scan_en),
      .rst_sync_n   (rst_sync_n),
      .req_valid    (cu_req_valid[port]),
      .req_ready    (cu_req_ready[port]),
      .req_wave     (cu_req_wave[port]),
      .req_addr     (cu_req_addr[port]),
      .rsp_credit   (cu_rsp_credit[port]),
      .port_close   (port_close),
      .granted      (granted[port]),
      .bank_request (bank_request[port]),
      .aged         (aged[port]),
      .head_wave    (head_wave[port]),
      .head_addr    (head_addr[port])
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_lane
      assign port_request[bank][port] = bank_request[port][bank];
      assign bank_valid[bank]         = rsp_mask[bank][port];
      assign bank_wave[bank]          = rsp_waves[bank][port];
    end

    ifu_rsp_xbar #(
      .CU   (port),
      .HOME ((port + 1) % 4)
    ) u_xbar (
      .clk_tree    (clk_tree),
      .test_enable (scan_en),
      .rst_sync_n  (rst_sync_n),
      .bank_valid  (bank_valid),
      .bank_wave   (bank_wave),
      .bank_data   (rsp_data),
      .rsp_valid   (cu_rsp_valid[port]),
      .rsp_wave    (cu_rsp_wave[port]),
      .rsp_data    (cu_rsp_data[port])
    );
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                          t_lookup;
    logic [35:0]                   t_line;
    logic                          t_slot;
    logic [2:0]                    t_entry;
    logic                          c_lookup;
    logic [35:0]                   c_line;
    logic                          c_miss;
    logic [2:0]                    c_cu;
    logic [3:0]                    c_wave;
    logic                          c_half;
    logic                          c_disabled;
    logic                          c_slot;
    logic [2:0]                    c_entry;
    logic [MISS_ENTRIES-1:0][1:0]  c_fill_select;
    logic                          d_slot;
    logic [2:0]                    d_entry;
    logic                          d_half;
    logic                          install_first;
    logic                          install_enable;
    logic                          install_victim;
    logic                          install_second;
    logic [MISS_ENTRIES-1:0]       entry_install_ok;
    logic [MISS_ENTRIES-1:0]       entry_install;
    logic [MISS_ENTRIES-1:0]       entry_victim;
    logic [MISS_ENTRIES-1:0][35:0] entry_line;
    logic [255:0]                  fill_row;
    logic [255:0]                  line_half;
    logic [7:0][3:0]               claim_waves;
    logic [3:0]                    queue_wave;
    logic [36:0]                   queue_addr;
    logic [2:0]                    queue_count;
    logic                          t_capable;
    logic                          c_capable;

    ifu_bank_arb #(
      .BANK (bank),
      .HOME (bank)
    ) u_arb (
      .clk_tree     (clk_tree),
      .rst_sync_n   (rst_sync_n),
      .port_request (port_request[bank]),
      .aged         (aged),
      .weights      (weights),
      .slot_valid   (slot_valid),
      .slot_bank    (slot_bank),
      .slot_cus     (slot_cus),
      .grant_hold   (grant_hold),
      .queue_count  (queue_count),
      .t_capable    (t_capable),
      .c_capable    (c_capable),
      .grant        (grant[bank]),
      .grant_valid  (grant_valid[bank])
    );

    ifu_bank #(
      .BANK         (bank),
      .MISS_ENTRIES (MISS_ENTRIES)
    ) u_bank (
      .clk_tree         (clk_tree),
      .test_enable      (scan_en),
      .rst_sync_n       (rst_sync_n),
      .grant            (grant[bank]),
      .grant_valid      (grant_valid[bank]),
      .port_wave        (head_wave),
      .port_addr        (head_addr),
      .slot_valid       (slot_valid),
      .slot_bank        (slot_bank),
      .slot_kind        (slot_kind),
      .slot_entry       (slot_entry),
      .slot_half        (slot_half),
      .slot_cus         (slot_cus),
      .claim_waves      (claim_waves),
      .queue_cu         (queue_cu[bank]),
      .queue_wave       (queue_wave),
      .queue_addr       (queue_addr),
      .entry_line       (entry_line),
      .bank_disable     (bank_disable[bank]),
      .t_lookup         (t_lookup),
      .t_line           (t_line),
      .t_slot           (t_slot),
      .t_entry          (t_entry),
      .c_lookup         (c_lookup),
      .c_line           (c_line),
      .c_miss           (c_miss),
      .c_cu             (c_cu),
      .c_wave           (c_wave),
      .c_half           (c_half),
      .c_disabled       (c_disabled),
      .c_slot           (c_slot),
      .c_entry          (c_entry),
      .c_fill_select    (c_fill_select),
      .d_slot           (d_slot),
      .d_entry          (d_entry),
      .d_half           (d_half),
      .install_first    (install_first),
      .install_enable   (install_enable),
      .install_victim   (install_victim),
      .install_second   (install_second),
      .entry_install_ok (entry_install_ok),
      .entry_install    (entry_install),
      .entry_victim     (entry_victim),
      .fill_row         (fill_row),
      .line_half        (line_half),
      .t_capable        (t_capable),
      .c_capable        (c_capable),
      .busy             (bank_busy[bank]),
      .sweep_write      (sweep_write),
      .sweep_set        (sweep_set),
      .inject           (inject[bank]),
      .rsp_mask         (rsp_mask[bank]),
      .rsp_waves        (rsp_waves[bank]),
      .rsp_data         (rsp_data[bank]),
      .err_parity       (err_parity[bank]),
      .bist_select_next (bist_select_next),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_wbit        (bist_wbit),
      .bist_check       (bist_check),
      .bist_ebit        (bist_ebit),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[3 * bank +: 3])
    );

    ifu_miss_table #(
      .BANK         (bank),
      .MISS_ENTRIES (MISS_ENTRIES)
    ) u_miss (
      .clk_tree         (clk_tree),
      .test_enable      (scan_en),
      .rst_sync_n       (rst_sync_n),
      .t_lookup         (t_lookup),
      .t_line           (t_line),
      .t_slot           (t_slot),
      .t_entry          (t_entry),
      .c_lookup         (c_lookup),
      .c_line           (c_line),
      .c_miss           (c_miss),
      .c_cu             (c_cu),
      .c_wave           (c_wave),
      .c_half           (c_half),
      .c_disabled       (c_disabled),
      .c_slot           (c_slot),
      .c_entry          (c_entry),
      .c_fill_select    (c_fill_select),
      .d_slot           (d_slot),
      .d_entry          (d_entry),
      .d_half           (d_half),
      .install_first    (install_first),
      .install_enable   (install_enable),
      .install_victim   (install_victim),
      .install_second   (install_second),
      .entry_install_ok (entry_install_ok),
      .entry_install    (entry_install),
      .entry_victim     (entry_victim),
      .entry_line       (entry_line),
      .fill_row         (fill_row),
      .line_half        (line_half),
      .next_slot_valid  (next_slot_valid),
      .next_slot_bank   (next_slot_bank),
      .next_slot_kind   (next_slot_kind),
      .next_slot_entry  (next_slot_entry),
      .next_slot_half   (next_slot_half),
      .slot_valid       (slot_valid),
      .slot_bank        (slot_bank),
      .slot_kind        (slot_kind),
      .slot_entry       (slot_entry),
      .slot_half        (slot_half),
      .slot_cus         (slot_cus),
      .claim_waves      (claim_waves),
      .queue_cu         (queue_cu[bank]),
      .queue_wave       (queue_wave),
      .queue_addr       (queue_addr),
      .queue_count      (queue_count),
      .waiter_cus       (waiter_cus[bank]),
      .leftover_ready   (leftover_ready[bank]),
      .reenter_ready    (reenter_ready[bank]),
      .entry_open       (entry_open[bank]),
      .complete_valid   (complete_valid[bank]),
      .complete_entry   (complete_entry[bank]),
      .req_valid        (req_valid[bank]),
      .req_entry        (req_entry[bank]),
      .req_line         (req_line[bank]),
      .req_ack          (req_ack[bank]),
      .req_ack_entry    (req_ack_entry),
      .fill_valid       (fill_valid),
      .fill_bank        (fill_bank),
      .fill_entry       (fill_entry),
      .fill_half        (fill_half),
      .fill_data        (fill_data),
      .mark_all         (mark_all)
    );
  end

  // L2 LINK
  ifu_l2_link #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_l2_link (
    .clk_tree        (clk_tree),
    .test_enable     (scan_en),
    .rst_sync_n      (rst_sync_n),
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
    .req_valid       (req_valid),
    .req_entry       (req_entry),
    .req_line        (req_line),
    .req_ack         (req_ack),
    .req_ack_entry   (req_ack_entry),
    .complete_valid  (complete_valid),
    .complete_entry  (complete_entry),
    .waiter_cus      (waiter_cus),
    .leftover_ready  (leftover_ready),
    .reenter_ready   (reenter_ready),
    .queue_cu        (queue_cu),
    .entry_open      (entry_open),
    .bank_busy       (bank_busy),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_entry      (fill_entry),
    .fill_half       (fill_half),
    .fill_data       (fill_data),
    .mark_all        (mark_all),
    .next_slot_valid (next_slot_valid),
    .next_slot_bank  (next_slot_bank),
    .next_slot_kind  (next_slot_kind),
    .next_slot_entry (next_slot_entry),
    .next_slot_half  (next_slot_half),
    .slot_valid      (slot_valid),
    .slot_bank       (slot_bank),
    .slot_kind       (slot_kind),
    .slot_entry      (slot_entry),
    .slot_half       (slot_half),
    .slot_cus        (slot_cus),
    .sweep_write     (sweep_write),
    .sweep_set       (sweep_set),
    .bank_disable    (bank_disable),
    .inject          (inject),
    .weights         (weights),
    .grant_hold      (grant_hold),
    .port_close      (port_close),
    .bist_start      (bist_start),
    .bist_exit       (bist_exit),
    .bist_select     (bist_select)
  );

  // ERRORS
  assign err_tag_parity = err_parity != 4'd0;

endmodule
