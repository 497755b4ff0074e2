// ----------------------------------------------------------------------------
// engine_carry_level.sv    One Kogge-Stone level of the accumulator adder
// ----------------------------------------------------------------------------

// The hierarchy is kept through logic mapping, so that the mapper cannot
// fold the levels into a carry chain. It does not see the late SRAM data at
// the adder inputs and would otherwise trade the depth for area.
(* keep_hierarchy *)
module engine_carry_level #(
  parameter int COUNT = 22
) (
  input  logic [COUNT-1:0] generate_high,
  input  logic [COUNT-1:0] propagate_high,
  input  logic [COUNT-1:0] generate_low,
  input  logic [COUNT-1:0] propagate_low,
  output logic [COUNT-1:0] generate_out,
  output logic [COUNT-1:0] propagate_out
);

  assign generate_out = generate_high | (propagate_high & generate_low);
  assign propagate_out = propagate_high & propagate_low;

endmodule
