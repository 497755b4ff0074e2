// ----------------------------------------------------------------------------
// clock_resets.sv    Reset synchronizers of the core, ctl and obs domains
// ----------------------------------------------------------------------------

module clock_resets (
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic obs_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic obs_rst_n,
  input  logic scan_mode,
  output logic core_rst_n_sync,
  output logic ctl_rst_n_sync,
  output logic obs_side_rst_n,
  output logic fifo_core_rst_n
);

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------

  logic obs_rst_n_core;

  reset_sync #(.STAGES(2)) u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (core_rst_n_sync)
  );

  reset_sync #(.STAGES(2)) u_obs_core_sync (
    .clk         (core_clk),
    .async_rst_n (obs_rst_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (obs_rst_n_core)
  );

  // Either reset clears both sides of the observation FIFO.
  assign fifo_core_rst_n = core_rst_n_sync & obs_rst_n_core;

  // ---------------------------------------------------------------------------
  // Register clock domain
  // ---------------------------------------------------------------------------

  reset_sync #(.STAGES(2)) u_ctl_sync (
    .clk         (ctl_clk),
    .async_rst_n (ctl_rst_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (ctl_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Observation clock domain
  // ---------------------------------------------------------------------------

  logic obs_rst_n_obs;
  logic core_rst_n_obs;

  reset_sync #(.STAGES(2)) u_obs_sync (
    .clk         (obs_clk),
    .async_rst_n (obs_rst_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (obs_rst_n_obs)
  );

  reset_sync #(.STAGES(2)) u_core_obs_sync (
    .clk         (obs_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (scan_mode),
    .sync_rst_n  (core_rst_n_obs)
  );

  assign obs_side_rst_n = obs_rst_n_obs & core_rst_n_obs;

endmodule
