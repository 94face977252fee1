// March C- controller that tests all twelve RAM macros in parallel at speed.
module ifu_mbist (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       start,
  input  logic       exit,
  output logic       select,
  output logic       select_next,
  output logic       done,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_check,
  output logic       bist_ebit,
  output logic       bist_clear
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int DRAIN = 4;           // edges from an issued read to its fail bit

  logic             select_q;         // BIST select register
  logic             running_q;
  logic             done_q;
  logic [2:0]       element_q;
  logic [7:0]       address_q;
  logic             second_q;         // second operation of a read-write element
  logic [DRAIN-1:0] drain_q;

  logic descending;
  logic two_operations;
  logic last_address;
  logic march_end;
  logic operation_write;
  logic write_bit;
  logic read_bit;

  logic       issue_ce_q;
  logic       issue_we_q;
  logic [7:0] issue_addr_q;
  logic       issue_wbit_q;
  logic       issue_check_q;
  logic       issue_ebit_q;
  logic       issue_clear_q;

  logic       broadcast_ce_q;
  logic       broadcast_we_q;
  logic [7:0] broadcast_addr_q;
  logic       broadcast_wbit_q;
  logic       broadcast_check_q;
  logic       broadcast_ebit_q;
  logic       broadcast_clear_q;

  // MARCH SEQUENCE
  assign descending      = (element_q == 3'd3) || (element_q == 3'd4);
  assign two_operations  = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign last_address    = descending ? (address_q == 8'h00) : (address_q == 8'hff);
  assign march_end       = running_q && last_address && (element_q == LAST_ELEMENT);
  assign operation_write = (element_q == 3'd0) || second_q;
  assign write_bit       = (element_q == 3'd1) || (element_q == 3'd3);
  assign read_bit        = (element_q == 3'd2) || (element_q == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_q  <= 1'b0;
      running_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'h00;
      second_q  <= 1'b0;
    end else if (start) begin
      select_q  <= 1'b1;
      running_q <= 1'b1;
      element_q <= 3'd0;
      address_q <= 8'h00;
      second_q  <= 1'b0;
    end else if (exit) begin
      select_q  <= 1'b0;
      running_q <= 1'b0;
    end else if (running_q) begin
      if (two_operations && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
        end else if (element_q == LAST_ELEMENT) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q == 3'd2) || (element_q == 3'd3) ? 8'hff : 8'h00;
        end
      end
    end
  end

  // DONE
  // Done rises once the last read of the march has reached every fail bit.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || start) begin
      drain_q <= '0;
      done_q  <= 1'b0;
    end else begin
      drain_q <= {drain_q[DRAIN-2:0], march_end};
      if (drain_q[DRAIN-1]) begin
        done_q <= 1'b1;
      end
    end
  end

  // OPERATION REGISTER
  // Clear is held through reset too, so every fail bit is known once reset has lasted four edges.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_ce_q    <= 1'b0;
      issue_we_q    <= 1'b0;
      issue_addr_q  <= 8'h00;
      issue_wbit_q  <= 1'b0;
      issue_check_q <= 1'b0;
      issue_ebit_q  <= 1'b0;
      issue_clear_q <= 1'b1;
    end else begin
      issue_ce_q    <= running_q && !start && !exit;
      issue_we_q    <= operation_write;
      issue_addr_q  <= address_q;
      issue_wbit_q  <= write_bit;
      issue_check_q <= running_q && !start && !exit && !operation_write;
      issue_ebit_q  <= read_bit;
      issue_clear_q <= start;
    end
  end

  // BROADCAST REGISTER
  // A second stage halves the distance to the farthest macro, since the placer puts it among its twelve loads.
  always_ff @(posedge clk) begin
    broadcast_ce_q    <= issue_ce_q;
    broadcast_we_q    <= issue_we_q;
    broadcast_addr_q  <= issue_addr_q;
    broadcast_wbit_q  <= issue_wbit_q;
    broadcast_check_q <= issue_check_q;
    broadcast_ebit_q  <= issue_ebit_q;
    broadcast_clear_q <= issue_clear_q;
  end

  // OUTPUTS
  assign select     = select_q;
  assign select_next = !rst_sync_n ? 1'b0 :
                       start       ? 1'b1 :
                       exit        ? 1'b0 : select_q;
  assign done       = done_q;
  assign bist_ce    = broadcast_ce_q;
  assign bist_we    = broadcast_we_q;
  assign bist_addr  = broadcast_addr_q;
  assign bist_wbit  = broadcast_wbit_q;
  assign bist_check = broadcast_check_q;
  assign bist_ebit  = broadcast_ebit_q;
  assign bist_clear = broadcast_clear_q;

endmodule
