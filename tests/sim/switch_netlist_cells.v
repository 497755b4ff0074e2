// ----------------------------------------------------------------------------
// switch_netlist_cells.v    Flop, reset flop and clock gate models
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

// The kit's sequential models take any clock edge from or to X as a capture.
// At time 0 every clock net of a netlist leaves X before the logic settles,
// so each register of the design starts at X, and registers without reset
// (channel copies, table entries) stay X, which gates pass on where the RTL
// conditions mask it. These models start at 0, as the two-state RTL run does,
// and capture only on a clean 0 to 1 edge. They replace the kit's cells of
// the same names, which are read as a library. The make rules write the LVT
// and SLVT copies by renaming.

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

`define SWITCH_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input  D, SE, SI, CLK; \
  reg    state = 1'b0; \
  reg    clock_before = 1'b0; \
  always @(CLK) begin \
    if (clock_before === 1'b0 && CLK === 1'b1) state <= SE ? SI : D; \
    clock_before = CLK; \
  end \
  assign QN = ~state; \
  specify \
    (CLK => QN) = 0; \
  endspecify \
endmodule

`SWITCH_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SWITCH_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SWITCH_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SWITCH_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

`define SWITCH_FLOP(name) \
module name (QN, D, CLK); \
  output QN; \
  input  D, CLK; \
  reg    state = 1'b0; \
  reg    clock_before = 1'b0; \
  always @(CLK) begin \
    if (clock_before === 1'b0 && CLK === 1'b1) state <= D; \
    clock_before = CLK; \
  end \
  assign QN = ~state; \
  specify \
    (CLK => QN) = 0; \
  endspecify \
endmodule

`SWITCH_FLOP(DFFHQNx1_ASAP7_75t_R)
`SWITCH_FLOP(DFFHQNx2_ASAP7_75t_R)
`SWITCH_FLOP(DFFHQNx3_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Flop with asynchronous reset and set
// ----------------------------------------------------------------------------

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reg    state = 1'b0;
  reg    clock_before = 1'b0;

  always @(CLK or RESETN or SETN) begin
    if (RESETN === 1'b0) begin
      state <= 1'b0;
    end else if (SETN === 1'b0) begin
      state <= 1'b1;
    end else if (clock_before === 1'b0 && CLK === 1'b1) begin
      state <= D;
    end
    clock_before = CLK;
  end

  assign QN = ~state;

  specify
    (CLK => QN) = 0;
    (RESETN => QN) = 0;
    (SETN => QN) = 0;
  endspecify
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

`define SWITCH_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA, SE, CLK; \
  reg    enable_latched = 1'b0; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) enable_latched = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latched; \
  specify \
    (CLK => GCLK) = 0; \
  endspecify \
endmodule

`SWITCH_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SWITCH_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SWITCH_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SWITCH_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SWITCH_CLOCK_GATE(ICGx5_ASAP7_75t_R)
