// Data RAM wrapper: one 256x128 macro, its BIST multiplexers and its own BIST comparator.
module ifu_sram_data (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_ebit,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic       op_ce_q;
  logic       op_we_q;
  logic [7:0] op_addr_q;
  logic       op_wbit_q;
  logic       op_check_q;
  logic       op_ebit_q;
  logic       op_clear_q;
  logic       check_q;
  logic       ebit_q;

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         mismatch;

  // BIST OPERATION REGISTER
  always_ff @(posedge clk) begin
    op_ce_q    <= bist_ce;
    op_we_q    <= bist_we;
    op_addr_q  <= bist_addr;
    op_wbit_q  <= bist_wbit;
    op_check_q <= bist_check;
    op_ebit_q  <= bist_ebit;
    op_clear_q <= bist_clear;
  end

  // MACRO
  assign macro_ce    = bist_select ? op_ce_q : ce;
  assign macro_we    = bist_select ? op_we_q : we;
  assign macro_addr  = bist_select ? op_addr_q : addr;
  assign macro_wdata = bist_select ? {128{op_wbit_q}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // COMPARE
  // The expected bit follows the operation by one edge, so it meets the read data that the macro latched. Only a read
  // that reached the macro, with the select set as it was taken, is compared.
  always_ff @(posedge clk) begin
    check_q <= op_check_q & bist_select;
    ebit_q  <= op_ebit_q;
  end

  assign mismatch = rdata != {128{ebit_q}};

  always_ff @(posedge clk) begin
    if (op_clear_q) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
