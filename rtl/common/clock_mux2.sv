// ----------------------------------------------------------------------------
// clock_mux2.sv    Two-input NAND-NAND clock multiplexer for test clocks
// ----------------------------------------------------------------------------

module clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic gated0_n;
  logic gated1_n;

  clock_inv u_select_inv (
    .a (select),
    .y (select_n)
  );

  clock_nand2 u_nand0 (
    .a (clk0),
    .b (select_n),
    .y (gated0_n)
  );

  clock_nand2 u_nand1 (
    .a (clk1),
    .b (select),
    .y (gated1_n)
  );

  clock_nand2 u_nand_out (
    .a (gated0_n),
    .b (gated1_n),
    .y (clk_out)
  );

endmodule
