// Weighted round-robin bank arbiter with an age override and a registered miss-queue guard.
module ifu_bank_arb #(
  parameter int BANK = 0,
  parameter int HOME = 0
) (
  input  logic [3:0]      clk_tree,
  input  logic            rst_sync_n,

  input  logic [7:0]      port_request,
  input  logic [7:0]      aged,
  input  logic [15:0]     weights,

  input  logic            slot_valid,
  input  logic [1:0]      slot_bank,
  input  logic [7:0]      slot_cus,
  input  logic            grant_hold,

  input  logic [2:0]      queue_count,
  input  logic            t_capable,
  input  logic            c_capable,

  output logic [7:0]      grant,
  output logic            grant_valid
);

  logic clk;

  assign clk = clk_tree[HOME];

  // Rotating priority
  function automatic logic [7:0] rotate_first(input logic [7:0] candidates, input logic [2:0] start);
    logic [7:0] upper;
    logic [7:0] chosen;
    upper  = candidates & ~((8'd1 << start) - 8'd1);
    chosen = (upper != 8'd0) ? upper : candidates;
    return chosen & (~chosen + 8'd1);
  endfunction

  // STATE
  logic       guard_q;
  logic [2:0] pointer_q;
  logic [2:0] last_q;
  logic [1:0] run_q;
  logic [2:0] aged_pointer_q;

  // ELIGIBILITY
  // The open term gates the chosen grant and not the requests, which keeps it off
  // the priority logic.
  logic [7:0] request;
  logic [7:0] aged_request;
  logic       open;
  logic       use_aged;
  logic [7:0] choice;

  for (genvar port = 0; port < 8; port++) begin : g_request
    assign request[port] = port_request[port] & ~(slot_valid & slot_cus[port]);
  end

  assign open         = guard_q & ~(slot_valid & (slot_bank == 2'(BANK))) & ~grant_hold;
  assign aged_request = request & aged;
  assign use_aged     = aged_request != 8'd0;

  // GRANT
  assign choice      = use_aged ? rotate_first(aged_request, aged_pointer_q) : rotate_first(request, pointer_q);
  assign grant       = choice & {8{open}};
  assign grant_valid = open & (request != 8'd0);

  // POINTERS FOR EACH PORT
  // Each port's pointer update is worked out from the registers alone, and the
  // one-hot grant selects among them.
  logic [7:0][2:0] pointer_after;
  logic [7:0][1:0] run_after;

  for (genvar port = 0; port < 8; port++) begin : g_pointer
    logic same_run;
    logic stay;

    assign same_run            = (last_q == 3'(port)) & (pointer_q == last_q);
    assign run_after[port]     = (run_q + 2'd1) & {2{same_run}};
    assign stay                = run_after[port] < weights[2 * port +: 2];
    assign pointer_after[port] = 3'(port) + {2'd0, ~stay};
  end

  logic [2:0] granted_index;
  logic [2:0] pointer_d;
  logic [1:0] run_d;
  logic [2:0] aged_pointer_d;

  always_comb begin
    granted_index  = 3'd0;
    pointer_d      = 3'd0;
    run_d          = 2'd0;
    aged_pointer_d = 3'd0;
    for (int port = 0; port < 8; port++) begin
      granted_index  = granted_index | (3'(port) & {3{grant[port]}});
      pointer_d      = pointer_d | (pointer_after[port] & {3{grant[port]}});
      run_d          = run_d | (run_after[port] & {2{grant[port]}});
      aged_pointer_d = aged_pointer_d | (3'(port + 1) & {3{grant[port]}});
    end
  end

  // GUARD
  // A grant is allowed only if the miss queue could take every request between A and C plus this one.
  logic [3:0] pending;
  logic       guard_d;

  assign pending = {1'b0, queue_count} + {3'd0, t_capable} + {3'd0, c_capable} + {3'd0, grant_valid} + 4'd1;
  assign guard_d = pending <= 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      guard_q        <= 1'b0;
      pointer_q      <= 3'd0;
      last_q         <= 3'd0;
      run_q          <= 2'd0;
      aged_pointer_q <= 3'd0;
    end else begin
      guard_q <= guard_d;
      if (grant_valid && use_aged) begin
        aged_pointer_q <= aged_pointer_d;
      end
      if (grant_valid && !use_aged) begin
        last_q    <= granted_index;
        run_q     <= run_d;
        pointer_q <= pointer_d;
      end
    end
  end

endmodule
