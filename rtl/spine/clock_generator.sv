// ----------------------------------------------------------------------------
// clock_generator.sv    Clock select, divider, scan muxes and resets
// ----------------------------------------------------------------------------

module clock_generator (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic obs_clk,
  input  logic rate_sel,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic obs_rst_n,
  output logic core_clk,
  output logic ctl_clk,
  output logic obs_clk_int,
  output logic rate_b,
  output logic core_rst_n_sync,
  output logic ctl_rst_n_sync,
  output logic obs_side_rst_n,
  output logic fifo_core_rst_n
);

  clock_select u_select (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .scan_clk   (scan_clk),
    .rate_sel   (rate_sel),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .core_clk   (core_clk),
    .rate_b     (rate_b)
  );

  clock_divider u_divider (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .scan_mode  (scan_mode),
    .ctl_clk    (ctl_clk)
  );

  clock_mux2 u_obs_scan_mux (
    .clk0    (obs_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (obs_clk_int)
  );

  clock_resets u_resets (
    .core_clk        (core_clk),
    .ctl_clk         (ctl_clk),
    .obs_clk         (obs_clk_int),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .obs_rst_n       (obs_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_n_sync (core_rst_n_sync),
    .ctl_rst_n_sync  (ctl_rst_n_sync),
    .obs_side_rst_n  (obs_side_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n)
  );

endmodule
