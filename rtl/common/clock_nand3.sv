// ----------------------------------------------------------------------------
// clock_nand3.sv    Three-input NAND on a clock path
// ----------------------------------------------------------------------------

module clock_nand3 (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  assign y = ~(a & b & c);

endmodule
