// ----------------------------------------------------------------------------
// engine_adder.sv    24-bit saturating accumulator adder, parallel prefix
// ----------------------------------------------------------------------------

module engine_adder (
  input  logic [23:0] operand,
  input  logic [23:0] step,
  output logic [23:0] result
);

  localparam int WIDTH  = 24;
  localparam int LEVELS = 5;

  // --------------------------------------------------------------------------
  // Carry network
  // --------------------------------------------------------------------------

  // Kogge-Stone prefix, five levels for 24 bits. The levels are kept through
  // synthesis, because the add follows the SRAM read in the same cycle and
  // logic synthesis does not see the 218 ps read delay at its inputs.
  (* keep *) logic [WIDTH-1:0] carry_generate [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign carry_generate[0] = operand & step;
  assign carry_propagate[0] = operand ^ step;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign carry_generate[level][position] = carry_generate[level-1][position]
            | (carry_propagate[level-1][position] & carry_generate[level-1][position-DISTANCE]);
        assign carry_propagate[level][position] = carry_propagate[level-1][position]
            & carry_propagate[level-1][position-DISTANCE];
      end else begin : g_pass
        assign carry_generate[level][position] = carry_generate[level-1][position];
        assign carry_propagate[level][position] = carry_propagate[level-1][position];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum and saturation
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] sum;
  logic             overflow;

  assign carry_in = {carry_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = carry_propagate[0] ^ carry_in;
  assign overflow = carry_generate[LEVELS][WIDTH-1] ^ carry_generate[LEVELS][WIDTH-2];
  assign result = overflow ? {operand[WIDTH-1], {(WIDTH-1){~operand[WIDTH-1]}}} : sum;

endmodule
