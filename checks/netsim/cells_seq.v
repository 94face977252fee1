// Sequential kit cells for zero-delay netlist simulation.
//
// The kit's own models update their flops through UDPs in the active region,
// so in a zero-delay run a flop late in a buffered clock tree can sample the
// new value of a flop early in it, and a chain can shift two places on one
// edge. These flops update through nonblocking assignments instead, after
// every clock net has settled. A clock that rises to X keeps the state only
// where it agrees with the new value and makes the rest X; a rise from X to 1
// counts as a clean edge, as in the kit's UDPs after a rise from 0 to X. The
// kit has no Verilog models of its LVT and SLVT flavours.
`timescale 1ns/1ps

// MUX-SCAN FLOP, QN ONLY
`define NETSIM_SDFH(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) \
    if (CLK === 1'b1) \
      QN <= ~(SE ? SI : D); \
    else \
      QN <= (QN === ~(SE ? SI : D)) ? QN : 1'bx; \
endmodule

// PLAIN FLOP, QN ONLY
`define NETSIM_DFFQN(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) \
    if (CLK === 1'b1) \
      QN <= ~D; \
    else \
      QN <= (QN === ~D) ? QN : 1'bx; \
endmodule

// FLOP WITH ASYNCHRONOUS SET AND RESET
// A low RESETN drives QN high and wins over SETN, as in the kit's Liberty.
`define NETSIM_DFFASR(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  reg clock_last; \
  always @(CLK or RESETN or SETN) begin \
    if (RESETN === 1'b0) \
      QN <= 1'b1; \
    else if (RESETN !== 1'b1) \
      QN <= (QN === 1'b1 && SETN === 1'b1) ? 1'b1 : 1'bx; \
    else if (SETN === 1'b0) \
      QN <= 1'b0; \
    else if (SETN !== 1'b1) \
      QN <= (QN === 1'b0) ? 1'b0 : 1'bx; \
    else if (CLK === 1'b1 && clock_last !== 1'b1) \
      QN <= ~D; \
    else if (CLK !== 1'b1 && CLK !== 1'b0 && clock_last === 1'b0) \
      QN <= (QN === ~D) ? QN : 1'bx; \
    clock_last = CLK; \
  end \
endmodule

// LATCH, OPEN WHILE CLK IS LOW
`define NETSIM_DLL(name) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) begin \
    if (CLK === 1'b0) \
      Q <= D; \
    else if (CLK !== 1'b1) \
      Q <= (Q === D) ? Q : 1'bx; \
  end \
endmodule

// LATCH, OPEN WHILE CLK IS HIGH
`define NETSIM_DHL(name) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) begin \
    if (CLK === 1'b1) \
      Q <= D; \
    else if (CLK !== 1'b0) \
      Q <= (Q === D) ? Q : 1'bx; \
  end \
endmodule

// INTEGRATED CLOCK GATE
// The enable latch is written with a blocking assignment, so that GCLK is
// settled in the same pass as the clock nets that feed the flops.
`define NETSIM_ICG(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) \
      enable_latched = ENA | SE; \
    else if (CLK !== 1'b1) \
      enable_latched = (enable_latched === (ENA | SE)) ? enable_latched : 1'bx; \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

// CELLS
`NETSIM_SDFH(SDFHx1_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx1_ASAP7_75t_L)
`NETSIM_SDFH(SDFHx1_ASAP7_75t_SL)
`NETSIM_SDFH(SDFHx2_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx2_ASAP7_75t_L)
`NETSIM_SDFH(SDFHx2_ASAP7_75t_SL)
`NETSIM_SDFH(SDFHx3_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx3_ASAP7_75t_L)
`NETSIM_SDFH(SDFHx3_ASAP7_75t_SL)
`NETSIM_SDFH(SDFHx4_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx4_ASAP7_75t_L)
`NETSIM_SDFH(SDFHx4_ASAP7_75t_SL)

`NETSIM_DFFQN(DFFHQNx1_ASAP7_75t_R)
`NETSIM_DFFQN(DFFHQNx1_ASAP7_75t_L)
`NETSIM_DFFQN(DFFHQNx1_ASAP7_75t_SL)
`NETSIM_DFFQN(DFFHQNx2_ASAP7_75t_R)
`NETSIM_DFFQN(DFFHQNx2_ASAP7_75t_L)
`NETSIM_DFFQN(DFFHQNx2_ASAP7_75t_SL)
`NETSIM_DFFQN(DFFHQNx3_ASAP7_75t_R)
`NETSIM_DFFQN(DFFHQNx3_ASAP7_75t_L)
`NETSIM_DFFQN(DFFHQNx3_ASAP7_75t_SL)

`NETSIM_DFFASR(DFFASRHQNx1_ASAP7_75t_R)
`NETSIM_DFFASR(DFFASRHQNx1_ASAP7_75t_L)
`NETSIM_DFFASR(DFFASRHQNx1_ASAP7_75t_SL)

`NETSIM_DLL(DLLx1_ASAP7_75t_R)
`NETSIM_DLL(DLLx1_ASAP7_75t_L)
`NETSIM_DLL(DLLx1_ASAP7_75t_SL)
`NETSIM_DLL(DLLx2_ASAP7_75t_R)
`NETSIM_DLL(DLLx2_ASAP7_75t_L)
`NETSIM_DLL(DLLx2_ASAP7_75t_SL)
`NETSIM_DLL(DLLx3_ASAP7_75t_R)
`NETSIM_DLL(DLLx3_ASAP7_75t_L)
`NETSIM_DLL(DLLx3_ASAP7_75t_SL)

`NETSIM_DHL(DHLx1_ASAP7_75t_R)
`NETSIM_DHL(DHLx1_ASAP7_75t_L)
`NETSIM_DHL(DHLx1_ASAP7_75t_SL)
`NETSIM_DHL(DHLx2_ASAP7_75t_R)
`NETSIM_DHL(DHLx2_ASAP7_75t_L)
`NETSIM_DHL(DHLx2_ASAP7_75t_SL)
`NETSIM_DHL(DHLx3_ASAP7_75t_R)
`NETSIM_DHL(DHLx3_ASAP7_75t_L)
`NETSIM_DHL(DHLx3_ASAP7_75t_SL)

`NETSIM_ICG(ICGx1_ASAP7_75t_R)
`NETSIM_ICG(ICGx1_ASAP7_75t_L)
`NETSIM_ICG(ICGx1_ASAP7_75t_SL)
`NETSIM_ICG(ICGx2_ASAP7_75t_R)
`NETSIM_ICG(ICGx2_ASAP7_75t_L)
`NETSIM_ICG(ICGx2_ASAP7_75t_SL)
`NETSIM_ICG(ICGx3_ASAP7_75t_R)
`NETSIM_ICG(ICGx3_ASAP7_75t_L)
`NETSIM_ICG(ICGx3_ASAP7_75t_SL)
`NETSIM_ICG(ICGx4_ASAP7_75t_R)
`NETSIM_ICG(ICGx4_ASAP7_75t_L)
`NETSIM_ICG(ICGx4_ASAP7_75t_SL)
`NETSIM_ICG(ICGx5_ASAP7_75t_R)
`NETSIM_ICG(ICGx5_ASAP7_75t_L)
`NETSIM_ICG(ICGx5_ASAP7_75t_SL)
