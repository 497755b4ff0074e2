// ----------------------------------------------------------------------------
// clock_select.sv    Glitch-free NAND-NAND select of the core clock
// ----------------------------------------------------------------------------

module clock_select (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic scan_mode,
  output logic core_clk,
  output logic rate_b
);

  // ---------------------------------------------------------------------------
  // Enable handshake
  // ---------------------------------------------------------------------------

  logic clear_n;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;

  // No reset reaches the enables, so a running enable is never cut and
  // core_clk runs through core reset. From any power-on state the handshake
  // settles by itself, since the input that rate_sel does not name is never
  // requested. scan_mode is static during test.
  assign clear_n = ~scan_mode;

  // An input is enabled only after the other one is seen off.
  assign request_a = ~rate_sel & ~enable_b;
  assign request_b = rate_sel & ~enable_a;

  clock_enable_sync u_enable_a (
    .clk     (clk_a),
    .clear_n (clear_n),
    .request (request_a),
    .enable  (enable_a)
  );

  clock_enable_sync u_enable_b (
    .clk     (clk_b),
    .clear_n (clear_n),
    .request (request_b),
    .enable  (enable_b)
  );

  // ---------------------------------------------------------------------------
  // NAND-NAND select
  // ---------------------------------------------------------------------------

  logic gated_a_n;
  logic gated_b_n;
  logic gated_scan_n;

  clock_nand2 u_nand_a (
    .a (clk_a),
    .b (enable_a),
    .y (gated_a_n)
  );

  clock_nand2 u_nand_b (
    .a (clk_b),
    .b (enable_b),
    .y (gated_b_n)
  );

  // scan_mode is static during test, so the scan input needs no handshake.
  clock_nand2 u_nand_scan (
    .a (scan_clk),
    .b (scan_mode),
    .y (gated_scan_n)
  );

  clock_nand3 u_nand_out (
    .a (gated_a_n),
    .b (gated_b_n),
    .c (gated_scan_n),
    .y (core_clk)
  );

  // ---------------------------------------------------------------------------
  // Selected rate
  // ---------------------------------------------------------------------------

  // enable_b changes only while core_clk is stopped or on the falling edge of
  // clk_b, so one flop on core_clk samples it safely.
  always_ff @(posedge core_clk) begin
    rate_b <= enable_b;
  end

endmodule
