// ----------------------------------------------------------------------------
// error_multiply.sv    Two-stage 12 x 16 gain multiply with saturation
// ----------------------------------------------------------------------------

module error_multiply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] sample,
  input  logic [15:0] gain,
  output logic [15:0] aligned
);

  localparam int WIDTH  = 28;
  localparam int LEVELS = 5;

  logic [15:0]      sign_row;
  logic [WIDTH-1:0] row [13];
  logic [WIDTH-1:0] level_1 [9];
  logic [WIDTH-1:0] level_2 [6];
  logic [WIDTH-1:0] level_3 [4];
  logic [WIDTH-1:0] level_4 [3];
  logic [WIDTH-1:0] level_5 [2];
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] product;
  logic             saturate;

  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  function automatic logic [WIDTH-1:0] compress_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] compress_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1, partial products to a carry-save pair
  // --------------------------------------------------------------------------

  // The product is formed modulo 2^28, which holds every 12 x 16 result. The
  // sign row is -sample[11] x gain x 2^11, written as its inverted bits plus
  // the constant row 2^27 + 2^11.
  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_row
    assign row[bit_index] = WIDTH'(gain & {16{sample[bit_index]}}) << bit_index;
  end

  assign sign_row = ~(gain & {16{sample[11]}});
  assign row[11]  = WIDTH'(sign_row) << 11;
  assign row[12]  = (WIDTH'(1) << 27) | (WIDTH'(1) << 11);

  // Five levels of 3:2 compression, 13 rows to 2
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level_1[2 * group]     = compress_sum(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
      level_1[2 * group + 1] = compress_carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    level_1[8] = row[12];

    for (int group = 0; group < 3; group++) begin
      level_2[2 * group]     = compress_sum(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
      level_2[2 * group + 1] = compress_carry(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level_3[2 * group]     = compress_sum(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
      level_3[2 * group + 1] = compress_carry(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
    end

    level_4[0] = compress_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = compress_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    level_5[0] = compress_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = compress_carry(level_4[0], level_4[1], level_4[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sum   <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum   <= level_5[0];
      partial_carry <= level_5[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, prefix add, scale by 2^-10 and saturate
  // --------------------------------------------------------------------------

  // The prefix nodes are kept, because the mapper otherwise trades the tree
  // for a ripple chain that only just meets the period before placement.
  // Bits below the span of a level are complete and pass through.
  assign group_generate[0]  = partial_sum & partial_carry;
  assign group_propagate[0] = partial_sum ^ partial_carry;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << (level - 1);

    (* keep *) logic [WIDTH-1:SPAN] generate_node;

    assign generate_node         = group_generate[level-1][WIDTH-1:SPAN] |
                                   (group_propagate[level-1][WIDTH-1:SPAN] & group_generate[level-1][WIDTH-1-SPAN:0]);
    assign group_generate[level] = {generate_node, group_generate[level-1][SPAN-1:0]};

    if (level < LEVELS) begin : g_propagate
      (* keep *) logic [WIDTH-1:2*SPAN] propagate_node;

      assign propagate_node         = group_propagate[level-1][WIDTH-1:2*SPAN] & group_propagate[level-1][WIDTH-1-SPAN:SPAN];
      assign group_propagate[level] = {propagate_node, (2 * SPAN)'(0)};
    end
  end

  assign product  = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign saturate = product[WIDTH-1:WIDTH-3] != {3{product[WIDTH-1]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 16'd0;
    end else if (saturate) begin
      aligned <= product[WIDTH-1] ? 16'h8000 : 16'h7FFF;
    end else begin
      aligned <= product[WIDTH-3:10];
    end
  end

endmodule
