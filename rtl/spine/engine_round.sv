// ----------------------------------------------------------------------------
// engine_round.sv    Accumulator to 10-bit table entry rounding
// ----------------------------------------------------------------------------

module engine_round (
  input  logic [23:0] value,
  output logic [9:0]  rounded
);

  logic [10:0] shifted;

  // Only the top can saturate, because (-2^23 + 2^13) >>> 14 is -512.
  assign shifted = 11'(({value[23], value} + 25'd8192) >> 14);
  assign rounded = (!shifted[10] && shifted[9]) ? 10'h1FF : shifted[9:0];

endmodule
