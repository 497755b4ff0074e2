// ----------------------------------------------------------------------------
// engine_operand.sv    Operand select folded into bit generate and propagate
// ----------------------------------------------------------------------------

// Kept apart in logic mapping, so that one AND-OR level follows the SRAM
// read and every term built from registers stays ahead of it.
(* keep_hierarchy *)
module engine_operand (
  input  logic        select_low,
  input  logic        select_high,
  input  logic [23:0] read_low,
  input  logic [23:0] read_high,
  input  logic [23:0] low_generate_enable,
  input  logic [23:0] high_generate_enable,
  input  logic [23:0] last_generate,
  input  logic [23:0] last_propagate,
  output logic [23:0] bit_generate,
  output logic [23:0] bit_propagate
);

  assign bit_generate = (read_low & low_generate_enable)
                      | (read_high & high_generate_enable)
                      | last_generate;
  assign bit_propagate = (read_low & {24{select_low}})
                       | (read_high & {24{select_high}})
                       | last_propagate;

endmodule
