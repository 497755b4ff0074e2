// ----------------------------------------------------------------------------
// clock_nand2.sv    Two-input NAND on a clock path
// ----------------------------------------------------------------------------

module clock_nand2 (
  input  logic a,
  input  logic b,
  output logic y
);

  assign y = ~(a & b);

endmodule
