// Request side of one CU port: input register, replay queue, response credits and age.
module ifu_port_req #(
  parameter int HOME = 0
) (
  input  logic [3:0]  clk_tree,
  input  logic        test_enable,
  input  logic        rst_sync_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [3:0]  req_wave,
  input  logic [38:0] req_addr,
  input  logic        rsp_credit,

  input  logic        port_close,
  input  logic        granted,
  output logic [3:0]  bank_request,
  output logic        aged,
  output logic [3:0]  head_wave,
  output logic [38:0] head_addr
);

  localparam int AGE_LIMIT   = 16;
  localparam int RSP_CREDITS = 8;

  logic clk;

  assign clk = clk_tree[HOME];

  // STATE
  logic        ready_q;
  logic        input_valid_q;
  logic [1:0]  queue_count_q;
  logic [3:0]  credit_q;
  logic [4:0]  age_q;
  logic [42:0] input_q;
  logic [42:0] queue_head_q;
  logic [42:0] queue_tail_q;

  // HEAD
  logic        queue_busy;
  logic        queue_full;
  logic        head_valid;
  logic [42:0] head;
  logic        present;

  assign queue_busy = queue_count_q != 2'd0;
  assign queue_full = queue_count_q == 2'd2;
  assign head_valid = queue_busy | input_valid_q;
  assign head       = queue_busy ? queue_head_q : input_q;
  assign head_wave  = head[42:39];
  assign head_addr  = head[38:0];
  assign present    = head_valid & (credit_q != 4'd0);

  // ARBITER COPIES
  // The arbiters read these registers and not the head decode, so that the grant
  // loop starts at a flop. Each is loaded from the next state below.
  logic [3:0] bank_request_q;
  logic       aged_q;

  assign bank_request = bank_request_q;
  assign aged         = aged_q;

  // NEXT STATE FROM THE REGISTERS
  // The next state is worked out for both values of the grant, and the grant
  // selects last. The CU inputs come in after these register terms. Every term
  // that must stay in its place is kept as a net, because synthesis otherwise
  // folds the grant and the inputs back into the count and credit arithmetic.
  logic busy_grant;

  (* keep *) logic       queue_full_idle;
  (* keep *) logic       queue_full_grant;
  (* keep *) logic [1:0] count_idle;
  (* keep *) logic [1:0] count_grant;
  (* keep *) logic       credit_live;
  (* keep *) logic       credit_live_after_grant;
  (* keep *) logic [3:0] credit_up;
  (* keep *) logic [3:0] credit_down;
  (* keep *) logic [3:0] head_onehot_idle;
  (* keep *) logic [3:0] head_onehot_grant;

  assign count_idle              = queue_count_q + {1'b0, input_valid_q & ~queue_full};
  assign count_grant             = queue_count_q - {1'b0, queue_busy} + {1'b0, queue_busy & input_valid_q};
  assign queue_full_idle         = count_idle == 2'd2;
  assign queue_full_grant        = count_grant == 2'd2;
  assign credit_live             = credit_q != 4'd0;
  assign credit_live_after_grant = credit_q != 4'd1;
  assign credit_up               = credit_q + 4'd1;
  assign credit_down             = credit_q - 4'd1;
  assign busy_grant              = queue_full | (queue_busy & input_valid_q);
  assign head_onehot_idle        = {3'd0, head_valid} << head[2:1];
  assign head_onehot_grant       = {3'd0, busy_grant} << (queue_full ? queue_tail_q[2:1] : input_q[2:1]);

  // ARRIVING FETCH
  logic       arrival;
  logic [3:0] arrival_onehot;

  assign arrival        = req_valid & req_ready;
  assign arrival_onehot = 4'd1 << req_addr[2:1];

  // NEXT STATE WITHOUT A GRANT
  // An arriving fetch and a returned credit are applied after the register terms,
  // which keeps the paths from the CU pins short.
  logic credit_ok_idle;

  (* keep *) logic       head_load_idle;
  (* keep *) logic       tail_load_idle;
  (* keep *) logic       input_valid_idle;
  (* keep *) logic       ready_idle;
  (* keep *) logic [3:0] credit_idle;
  (* keep *) logic [3:0] bank_request_idle;
  (* keep *) logic       aged_idle;

  assign head_load_idle    = input_valid_q & ~queue_busy;
  assign tail_load_idle    = input_valid_q & (queue_count_q == 2'd1);
  assign input_valid_idle  = arrival | (input_valid_q & queue_full);
  assign ready_idle        = ~port_close & ~(queue_full_idle & input_valid_idle);
  assign credit_idle       = rsp_credit ? credit_up : credit_q;
  assign credit_ok_idle    = credit_live | rsp_credit;
  assign bank_request_idle = (head_onehot_idle | (arrival_onehot & {4{arrival & ~head_valid}})) & {4{credit_ok_idle}};
  assign aged_idle         = aged_q | (present & (age_q == 5'(AGE_LIMIT - 1)));

  // NEXT STATE WITH A GRANT
  // A grant pops the queue head, or takes the input register when the queue is
  // empty, and the input register then drains into the queue behind the pop.
  logic credit_ok_grant;

  (* keep *) logic       head_load_grant;
  (* keep *) logic       tail_load_grant;
  (* keep *) logic       ready_grant;
  (* keep *) logic [3:0] credit_grant;
  (* keep *) logic [3:0] bank_request_grant;

  assign head_load_grant    = queue_full | (input_valid_q & (queue_count_q == 2'd1));
  assign tail_load_grant    = input_valid_q & queue_full;
  assign ready_grant        = ~port_close & ~(queue_full_grant & arrival);
  assign credit_grant       = rsp_credit ? credit_q : credit_down;
  assign credit_ok_grant    = rsp_credit ? credit_live : credit_live_after_grant;
  assign bank_request_grant = (head_onehot_grant | (arrival_onehot & {4{arrival & ~busy_grant}})) & {4{credit_ok_grant}};

  // GRANT SELECT
  logic       head_load;
  logic       tail_load;
  logic [1:0] queue_count_d;
  logic       input_valid_d;
  logic       ready_d;
  logic [3:0] credit_d;
  logic [3:0] bank_request_d;
  logic       aged_d;

  assign head_load      = granted ? head_load_grant : head_load_idle;
  assign tail_load      = granted ? tail_load_grant : tail_load_idle;
  assign queue_count_d  = granted ? count_grant : count_idle;
  assign input_valid_d  = granted ? arrival : input_valid_idle;
  assign ready_d        = granted ? ready_grant : ready_idle;
  assign credit_d       = granted ? credit_grant : credit_idle;
  assign bank_request_d = granted ? bank_request_grant : bank_request_idle;
  assign aged_d         = ~granted & aged_idle;

  // Only a pop from a full queue loads the head from the tail. Without a grant the
  // head loads only into an empty queue, so its data select needs no grant.
  logic [42:0] head_next;

  assign head_next = queue_full ? queue_tail_q : input_q;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q        <= 1'b0;
      input_valid_q  <= 1'b0;
      queue_count_q  <= 2'd0;
      credit_q       <= 4'(RSP_CREDITS);
      age_q          <= 5'd0;
      bank_request_q <= 4'd0;
      aged_q         <= 1'b0;
    end else begin
      ready_q        <= ready_d;
      input_valid_q  <= input_valid_d;
      queue_count_q  <= queue_count_d;
      credit_q       <= credit_d;
      bank_request_q <= bank_request_d;
      aged_q         <= aged_d;
      if (granted) begin
        age_q <= 5'd0;
      end else if (present && !aged_q) begin
        age_q <= age_q + 5'd1;
      end
    end
  end

  // Ready closes with the synchronized reset, ahead of its register.
  assign req_ready = ready_q & rst_sync_n;

  // DATA REGISTERS
  ifu_phase_reg #(
    .WIDTH (43)
  ) u_input (
    .clk_tree    (clk_tree),
    .enable      (arrival),
    .test_enable (test_enable),
    .d           ({req_wave, req_addr}),
    .q           (input_q)
  );

  ifu_phase_reg #(
    .WIDTH (43)
  ) u_queue_head (
    .clk_tree    (clk_tree),
    .enable      (head_load),
    .test_enable (test_enable),
    .d           (head_next),
    .q           (queue_head_q)
  );

  ifu_phase_reg #(
    .WIDTH (43)
  ) u_queue_tail (
    .clk_tree    (clk_tree),
    .enable      (tail_load),
    .test_enable (test_enable),
    .d           (input_q),
    .q           (queue_tail_q)
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!granted || present)
        else $error("grant to a port that presents nothing");
      assert (!(input_valid_q && queue_count_q == 2'd2 && !granted && arrival))
        else $error("port overflow");
      assert (credit_q <= 4'(RSP_CREDITS))
        else $error("more response credits than issued");
      assert (bank_request_q == ({3'd0, present} << head[2:1]))
        else $error("bank request copy differs from the head");
      assert (aged_q == (age_q == 5'(AGE_LIMIT)))
        else $error("aged copy differs from the age counter");
    end
  end

endmodule
