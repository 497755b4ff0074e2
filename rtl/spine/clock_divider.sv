// ----------------------------------------------------------------------------
// clock_divider.sv    Divide-by-two register clock with scan bypass
// ----------------------------------------------------------------------------

module clock_divider (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic scan_mode,
  output logic ctl_clk
);

  logic core_rst_n_core;
  logic ctl_rst_n_core;
  logic hold_n;
  logic divided;

  // The divider stops only while both resets are asserted. Every other reset
  // leaves ctl_clk running, and the first reset after power-up starts it from
  // a known phase. Both synchronizers assert and release on core_clk, so the
  // divider flop never sees an asynchronous change.
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_hold_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_core)
  );

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ctl_hold_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (ctl_rst_n),
    .sync_out (ctl_rst_n_core)
  );

  assign hold_n = core_rst_n_core | ctl_rst_n_core;

  // Held high, so that the hold ends with a full low phase and the ctl reset
  // synchronizer sees a rising edge while its reset is asserted.
  always_ff @(posedge core_clk) begin
    if (!hold_n) begin
      divided <= 1'b1;
    end else begin
      divided <= ~divided;
    end
  end

  // In scan mode core_clk carries scan_clk, so the divide is bypassed.
  clock_mux2 u_scan_mux (
    .clk0    (divided),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (ctl_clk)
  );

endmodule
