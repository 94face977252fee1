// Tag RAM wrapper: one 64x64 1R1W register file, its BIST multiplexers and its own BIST comparator.
module ifu_sram_tag (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic       op_read_q;
  logic       op_write_q;
  logic [5:0] op_addr_q;
  logic       op_wbit_q;
  logic       op_check_q;
  logic       op_ebit_q;
  logic       op_clear_q;
  logic       in_range;
  logic       check_q;
  logic       ebit_q;

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        mismatch;

  // BIST OPERATION REGISTER
  // The march runs over 256 rows, and this macro takes part only in the lowest 64.
  assign in_range = bist_addr[7:6] == 2'b00;

  always_ff @(posedge clk) begin
    op_read_q  <= bist_ce & ~bist_we & in_range;
    op_write_q <= bist_ce & bist_we & in_range;
    op_addr_q  <= bist_addr[5:0];
    op_wbit_q  <= bist_wbit;
    op_check_q <= bist_check & in_range;
    op_ebit_q  <= bist_ebit;
    op_clear_q <= bist_clear;
  end

  // MACRO
  assign macro_ren   = bist_select ? op_read_q : ren;
  assign macro_raddr = bist_select ? op_addr_q : raddr;
  assign macro_wen   = bist_select ? op_write_q : wen;
  assign macro_waddr = bist_select ? op_addr_q : waddr;
  assign macro_wdata = bist_select ? {64{op_wbit_q}} : wdata;
  assign macro_wmask = bist_select ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rclk      (clk),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .wclk      (clk)
  );

  // COMPARE
  // The expected bit follows the operation by one edge, so it meets the read data that the macro latched. Only a read
  // that reached the macro, with the select set as it was taken, is compared.
  always_ff @(posedge clk) begin
    check_q <= op_check_q & bist_select;
    ebit_q  <= op_ebit_q;
  end

  assign mismatch = rdata != {64{ebit_q}};

  always_ff @(posedge clk) begin
    if (op_clear_q) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
