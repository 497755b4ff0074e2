// ----------------------------------------------------------------------------
// engine_adder.sv    Operand select and 24-bit saturating prefix adder
// ----------------------------------------------------------------------------

module engine_adder (
  input  logic        select_low,
  input  logic        select_high,
  input  logic        select_last,
  input  logic [23:0] read_low,
  input  logic [23:0] read_high,
  input  logic [23:0] last_value,
  input  logic [23:0] step,
  output logic [23:0] result
);

  localparam int WIDTH   = 24;
  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS  = 5;

  // --------------------------------------------------------------------------
  // Bit generate and propagate
  // --------------------------------------------------------------------------

  // Everything but the SRAM data comes from registers and settles long
  // before the read data arrives, so the selects are folded into these
  // terms. Propagate is the OR of the operand bits, which serves the
  // carries and gives the half sum without another load on the SRAM outputs.
  logic [WIDTH-1:0] low_generate_enable;
  logic [WIDTH-1:0] high_generate_enable;
  logic [WIDTH-1:0] last_generate;
  logic [WIDTH-1:0] last_propagate;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] half_sum;

  assign low_generate_enable = {WIDTH{select_low}} & step;
  assign high_generate_enable = {WIDTH{select_high}} & step;
  assign last_generate = {WIDTH{select_last}} & last_value & step;
  assign last_propagate = ({WIDTH{select_last}} & last_value) | step;

  engine_operand u_operand (
    .select_low           (select_low),
    .select_high          (select_high),
    .read_low             (read_low),
    .read_high            (read_high),
    .low_generate_enable  (low_generate_enable),
    .high_generate_enable (high_generate_enable),
    .last_generate        (last_generate),
    .last_propagate       (last_propagate),
    .bit_generate         (bit_generate),
    .bit_propagate        (bit_propagate)
  );

  assign half_sum = bit_propagate & ~bit_generate;

  // --------------------------------------------------------------------------
  // Carry network
  // --------------------------------------------------------------------------

  // Kogge-Stone prefix over bits 22:0. Bit 23 needs no carry out.
  logic [CARRIES-1:0] group_generate [LEVELS+1];
  logic [CARRIES-1:0] group_propagate [LEVELS+1];

  assign group_generate[0] = bit_generate[CARRIES-1:0];
  assign group_propagate[0] = bit_propagate[CARRIES-1:0];

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    engine_carry_level #(
      .COUNT (CARRIES - DISTANCE)
    ) u_level (
      .generate_high  (group_generate[level-1][CARRIES-1:DISTANCE]),
      .propagate_high (group_propagate[level-1][CARRIES-1:DISTANCE]),
      .generate_low   (group_generate[level-1][CARRIES-DISTANCE-1:0]),
      .propagate_low  (group_propagate[level-1][CARRIES-DISTANCE-1:0]),
      .generate_out   (group_generate[level][CARRIES-1:DISTANCE]),
      .propagate_out  (group_propagate[level][CARRIES-1:DISTANCE])
    );

    assign group_generate[level][DISTANCE-1:0] = group_generate[level-1][DISTANCE-1:0];
    assign group_propagate[level][DISTANCE-1:0] = group_propagate[level-1][DISTANCE-1:0];
  end

  // --------------------------------------------------------------------------
  // Sum and saturation
  // --------------------------------------------------------------------------

  logic [CARRIES-1:0] sum;
  logic               carry_top;
  logic               keep_sum;
  logic               force_ones;

  assign sum = half_sum[CARRIES-1:0] ^ {group_generate[LEVELS][CARRIES-2:0], 1'b0};
  assign carry_top = group_generate[LEVELS][CARRIES-1];

  // An add can overflow only when both operands have the same sign, and bit
  // 23 of generate and propagate gives that sign early. The carry into bit 23
  // then decides alone: with two positive operands it forces ones into bits
  // 22:0, and without it two negative operands clear them.
  assign keep_sum = carry_top | ~bit_generate[WIDTH-1];
  assign force_ones = carry_top & ~bit_propagate[WIDTH-1];

  assign result[CARRIES-1:0] = (sum & {CARRIES{keep_sum}}) | {CARRIES{force_ones}};
  assign result[WIDTH-1] = bit_generate[WIDTH-1] | (half_sum[WIDTH-1] & ~carry_top);

endmodule
