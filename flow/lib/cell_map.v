// ----------------------------------------------------------------------------
// cell_map.v    Wrapper modules mapped to ASAP7 LVT kit cells
// ----------------------------------------------------------------------------

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
endmodule

module clock_inv (
  input  a,
  output y
);
  INVx2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A (a),
    .Y (y)
  );
endmodule

module clock_nand2 (
  input  a,
  input  b,
  output y
);
  NAND2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A (a),
    .B (b),
    .Y (y)
  );
endmodule

module clock_nand3 (
  input  a,
  input  b,
  input  c,
  output y
);
  NAND3x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A (a),
    .B (b),
    .C (c),
    .Y (y)
  );
endmodule

// The kit has no two-input mux, so the test clock mux is a NAND-NAND pair
// whose rise and fall delays match.
module clock_mux2 (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);
  wire select_n;
  wire pass0_n;
  wire pass1_n;

  INVx2_ASAP7_75t_L select_inverter (
    .A (select),
    .Y (select_n)
  );
  NAND2x2_ASAP7_75t_L pass0 (
    .A (clk0),
    .B (select_n),
    .Y (pass0_n)
  );
  NAND2x2_ASAP7_75t_L pass1 (
    .A (clk1),
    .B (select),
    .Y (pass1_n)
  );
  NAND2x2_ASAP7_75t_L merge (
    .A (pass0_n),
    .B (pass1_n),
    .Y (clk_out)
  );
endmodule
