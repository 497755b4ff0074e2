// ----------------------------------------------------------------------------
// sim_unbalanced_mux.sv    Clock select NAND with unequal rise and fall
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The output rises 15 ps and falls 5 ps after its inputs, which takes 10 ps
// off every high phase of core_clk. The AND of two delayed copies gives the
// two delays, because a rise and fall pair on one assignment keeps only its
// first value in the Verilator build.

`ifdef NETLIST

module NAND3x2_ASAP7_75t_L (Y, A, B, C);
  output Y;
  input  A, B, C;

  wire balanced;
  wire late;
  wire early;

  nand (balanced, A, B, C);
  assign #0.015 late = balanced;
  assign #0.005 early = balanced;
  and (Y, late, early);

  specify
    (A => Y) = 0;
    (B => Y) = 0;
    (C => Y) = 0;
  endspecify
endmodule

`else

module clock_nand3 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  logic balanced;
  logic late;
  logic early;

  assign balanced = ~(a & b & c);
  assign #0.015 late = balanced;
  assign #0.005 early = balanced;
  assign y = late & early;

endmodule

`endif
