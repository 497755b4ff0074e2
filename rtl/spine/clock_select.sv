// ----------------------------------------------------------------------------
// clock_select.sv    Glitch-free NAND-NAND select of the core clock
// ----------------------------------------------------------------------------

module clock_select (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic scan_mode,
  input  logic core_rst_n,
  output logic core_clk,
  output logic rate_b
);

  // ---------------------------------------------------------------------------
  // Enable handshake
  // ---------------------------------------------------------------------------

  logic clear_a_n;
  logic clear_b_n;
  logic stalled_a;
  logic stalled_b;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;

  // An input whose clock has stopped keeps its enable, and with it the other
  // input's request, until it is cleared, as after power-up with only the
  // named clock running. During core reset the input that rate_sel does not
  // name is therefore cleared, but only after enough edges of the named clock
  // for a running enable to have fallen through the handshake, so that a
  // reset just after a rate change cannot cut a pulse. A running enable
  // falls within 3.5 periods of its own clock, and the shortest waits, six
  // clk_a periods (4.0 of clk_b) and three clk_b periods (4.5 of clk_a),
  // exceed that.
  reset_sync #(.STAGES(4)) u_stall_a (
    .clk         (clk_b),
    .async_rst_n (~core_rst_n & rate_sel),
    .test_mode   (1'b0),
    .sync_rst_n  (stalled_a)
  );

  reset_sync #(.STAGES(7)) u_stall_b (
    .clk         (clk_a),
    .async_rst_n (~core_rst_n & ~rate_sel),
    .test_mode   (1'b0),
    .sync_rst_n  (stalled_b)
  );

  assign clear_a_n = ~scan_mode & ~stalled_a;
  assign clear_b_n = ~scan_mode & ~stalled_b;

  // An input is enabled only after the other one is seen off.
  assign request_a = ~rate_sel & ~enable_b;
  assign request_b = rate_sel & ~enable_a;

  clock_enable_sync u_enable_a (
    .clk     (clk_a),
    .clear_n (clear_a_n),
    .request (request_a),
    .enable  (enable_a)
  );

  clock_enable_sync u_enable_b (
    .clk     (clk_b),
    .clear_n (clear_b_n),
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
