// ----------------------------------------------------------------------------
// clock_inv.sv    Inverter on a clock path
// ----------------------------------------------------------------------------

module clock_inv (
  input  logic a,
  output logic y
);

  assign y = ~a;

endmodule
