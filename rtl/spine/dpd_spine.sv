// ----------------------------------------------------------------------------
// dpd_spine.sv    Spine: observation, alignment, error, engine, registers
// ----------------------------------------------------------------------------

module dpd_spine #(
  parameter int ENTRIES = 128
) (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         obs_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         obs_rst_n,
  input  logic         fifo_core_rst_n,
  input  logic         rate_b,

  // Lane observed phases
  input  logic [255:0] lane_obs_code,
  input  logic [111:0] lane_obs_index,

  // Observation receiver
  input  logic [47:0]  obs_data,
  input  logic         obs_valid,

  // AXI4-Lite
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Commit bus and lane enables
  output logic         commit_valid,
  output logic [2:0]   commit_lane,
  output logic [6:0]   commit_addr,
  output logic [9:0]   commit_data,
  output logic [7:0]   lane_enable
);

  // ctl_clk register access
  logic        write_strobe;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_error;
  logic [13:0] read_word;
  logic [31:0] read_data;
  logic        read_error;

  // ctl_clk registers and events
  logic        adapt_enable;
  logic [2:0]  channel;
  logic [3:0]  step;
  logic [7:0]  lane_enable_register;
  logic [15:0] gain;
  logic [9:0]  delay_a;
  logic [9:0]  delay_b;
  logic [1:0]  command_op;
  logic [2:0]  command_table;
  logic [6:0]  command_entry;
  logic [23:0] command_data;
  logic        ctrl_written;
  logic        delay_a_written;
  logic        delay_b_written;
  logic        command_start;
  logic        clear_retire;
  logic        clear_drop;
  logic        clear_discard;
  logic        clear_flush;
  logic        clear_error_sum;
  logic        clear_pair_count;

  // core_clk copies and status
  logic        core_adapt_enable;
  logic [2:0]  core_channel;
  logic        channel_pending;
  logic        update_hold;
  logic [3:0]  core_step;
  logic [15:0] core_gain;
  logic [9:0]  core_delay_a;
  logic [9:0]  core_delay_b;
  logic        delay_written;
  logic        command_busy;
  logic        command_blocked;
  logic [23:0] command_result;
  logic [2:0]  status_channel;
  logic        status_rate_b;
  logic        status_drain;
  logic        status_refresh;
  logic        status_realign;
  logic        status_fifo_running;
  logic        status_in_reset;
  logic [6:0]  status_fifo_level;
  logic [31:0] count_retire;
  logic [31:0] count_drop;
  logic [31:0] count_discard;
  logic [31:0] count_flush;
  logic [31:0] error_sum;
  logic [31:0] pair_count;

  // Observation and alignment
  logic        sample_valid;
  logic [23:0] sample;
  logic        fifo_running;
  logic [6:0]  fifo_level;
  logic        fifo_flush;
  logic        fifo_flush_counted;
  logic        rate_change;
  logic [9:0]  delay;
  logic [3:0]  epoch;
  logic        epoch_advance;
  logic        realign;
  logic [31:0] pair_code;
  logic [13:0] pair_index;
  logic        pair_valid;
  logic [31:0] reference_code;
  logic [13:0] reference_index;
  logic [1:0]  reference_valid;

  // Error and engine
  logic [1:0]  update_valid;
  logic [13:0] update_index;
  logic [47:0] update_delta;
  logic [1:0]  error_discard;
  logic [1:0]  pair_increment;
  logic [16:0] error_sum_increment;
  logic [2:0]  engine_channel;
  logic        channel_changed;
  logic        drain_busy;
  logic        refresh_busy;
  logic        engine_command_valid;
  logic [1:0]  engine_command_op;
  logic [2:0]  engine_command_table;
  logic [6:0]  engine_command_entry;
  logic [23:0] engine_command_data;
  logic        engine_command_busy;
  logic        engine_command_taken;
  logic [23:0] engine_command_result;
  logic [2:0]  retire_count;
  logic [1:0]  drop_count;
  logic [1:0]  engine_discard;
  logic [2:0]  discard_increment;

  // --------------------------------------------------------------------------
  // Register interface (ctl_clk)
  // --------------------------------------------------------------------------

  reg_axi u_reg_axi (
    .clk           (ctl_clk),
    .rst_n         (ctl_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_strobe  (write_strobe),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_error   (write_error),
    .read_word     (read_word),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  reg_file u_reg_file (
    .clk              (ctl_clk),
    .rst_n            (ctl_rst_n),
    .write_strobe     (write_strobe),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_strb       (write_strb),
    .write_error      (write_error),
    .read_word        (read_word),
    .read_data        (read_data),
    .read_error       (read_error),
    .adapt_enable     (adapt_enable),
    .channel          (channel),
    .step             (step),
    .lane_enable      (lane_enable_register),
    .gain             (gain),
    .delay_a          (delay_a),
    .delay_b          (delay_b),
    .command_op       (command_op),
    .command_table    (command_table),
    .command_entry    (command_entry),
    .command_data     (command_data),
    .ctrl_written     (ctrl_written),
    .delay_a_written  (delay_a_written),
    .delay_b_written  (delay_b_written),
    .command_start    (command_start),
    .clear_retire     (clear_retire),
    .clear_drop       (clear_drop),
    .clear_discard    (clear_discard),
    .clear_flush      (clear_flush),
    .clear_error_sum  (clear_error_sum),
    .clear_pair_count (clear_pair_count),
    .active_channel   (status_channel),
    .rate_b           (status_rate_b),
    .drain            (status_drain),
    .refresh          (status_refresh),
    .realign          (status_realign),
    .fifo_running     (status_fifo_running),
    .core_in_reset    (status_in_reset),
    .command_busy     (command_busy),
    .command_blocked  (command_blocked),
    .command_result   (command_result),
    .fifo_level       (status_fifo_level),
    .count_retire     (count_retire),
    .count_drop       (count_drop),
    .count_discard    (count_discard),
    .count_flush      (count_flush),
    .error_sum        (error_sum),
    .pair_count       (pair_count)
  );

  // --------------------------------------------------------------------------
  // Core side of the registers
  // --------------------------------------------------------------------------

  assign discard_increment = {1'b0, error_discard} + {1'b0, engine_discard};

  reg_core u_reg_core (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .ctl_rst_n             (ctl_rst_n),
    .rate_b                (rate_b),
    .adapt_enable          (adapt_enable),
    .channel               (channel),
    .step                  (step),
    .lane_enable           (lane_enable_register),
    .gain                  (gain),
    .delay_a               (delay_a),
    .delay_b               (delay_b),
    .command_op            (command_op),
    .command_table         (command_table),
    .command_entry         (command_entry),
    .command_data          (command_data),
    .ctrl_written          (ctrl_written),
    .delay_a_written       (delay_a_written),
    .delay_b_written       (delay_b_written),
    .command_start         (command_start),
    .clear_retire          (clear_retire),
    .clear_drop            (clear_drop),
    .clear_discard         (clear_discard),
    .clear_flush           (clear_flush),
    .clear_error_sum       (clear_error_sum),
    .clear_pair_count      (clear_pair_count),
    .core_adapt_enable     (core_adapt_enable),
    .core_channel          (core_channel),
    .channel_pending       (channel_pending),
    .core_step             (core_step),
    .core_lane_enable      (lane_enable),
    .core_gain             (core_gain),
    .core_delay_a          (core_delay_a),
    .core_delay_b          (core_delay_b),
    .delay_written         (delay_written),
    .engine_command_valid  (engine_command_valid),
    .engine_command_op     (engine_command_op),
    .engine_command_table  (engine_command_table),
    .engine_command_entry  (engine_command_entry),
    .engine_command_data   (engine_command_data),
    .engine_command_busy   (engine_command_busy),
    .engine_command_taken  (engine_command_taken),
    .engine_command_result (engine_command_result),
    .engine_refresh_busy   (refresh_busy),
    .command_busy          (command_busy),
    .command_blocked       (command_blocked),
    .command_result        (command_result),
    .engine_channel        (engine_channel),
    .engine_drain_busy     (drain_busy),
    .realign               (realign),
    .fifo_running          (fifo_running),
    .fifo_level            (fifo_level),
    .status_channel        (status_channel),
    .status_rate_b         (status_rate_b),
    .status_drain          (status_drain),
    .status_refresh        (status_refresh),
    .status_realign        (status_realign),
    .status_fifo_running   (status_fifo_running),
    .status_in_reset       (status_in_reset),
    .status_fifo_level     (status_fifo_level),
    .retire_increment      (retire_count),
    .drop_increment        (drop_count),
    .discard_increment     (discard_increment),
    .flush_increment       (fifo_flush_counted),
    .error_sum_increment   (error_sum_increment),
    .pair_increment        (pair_increment),
    .count_retire          (count_retire),
    .count_drop            (count_drop),
    .count_discard         (count_discard),
    .count_flush           (count_flush),
    .error_sum             (error_sum),
    .pair_count            (pair_count)
  );

  // --------------------------------------------------------------------------
  // Observation FIFO
  // --------------------------------------------------------------------------

  obs_fifo u_obs_fifo (
    .obs_clk       (obs_clk),
    .obs_rst_n     (obs_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (fifo_core_rst_n),
    .rate_change   (rate_change),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .running       (fifo_running),
    .level         (fifo_level),
    .flush         (fifo_flush),
    .flush_counted (fifo_flush_counted)
  );

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  align_control u_align_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fifo_rst_n      (fifo_core_rst_n),
    .rate_b          (rate_b),
    .delay_a         (core_delay_a),
    .delay_b         (core_delay_b),
    .delay_written   (delay_written),
    .channel_changed (channel_changed),
    .fifo_flush      (fifo_flush),
    .rate_change     (rate_change),
    .delay           (delay),
    .epoch           (epoch),
    .epoch_advance   (epoch_advance),
    .realign         (realign)
  );

  align_select u_align_select (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .channel         (engine_channel),
    .channel_changed (channel_changed),
    .lane_obs_code   (lane_obs_code),
    .lane_obs_index  (lane_obs_index),
    .pair_code       (pair_code),
    .pair_index      (pair_index),
    .pair_valid      (pair_valid)
  );

  align_delay u_align_delay (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pair_code       (pair_code),
    .pair_index      (pair_index),
    .pair_valid      (pair_valid),
    .epoch           (epoch),
    .epoch_advance   (epoch_advance),
    .delay           (delay),
    .reference_code  (reference_code),
    .reference_index (reference_index),
    .reference_valid (reference_valid)
  );

  // --------------------------------------------------------------------------
  // Gain alignment and error
  // --------------------------------------------------------------------------

  // No update is offered from a CTRL write that changes the channel until
  // the drain that it starts has ended.
  assign update_hold = drain_busy | channel_pending;

  error_update u_error_update (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .sample_valid        (sample_valid),
    .sample              (sample),
    .reference_code      (reference_code),
    .reference_index     (reference_index),
    .reference_valid     (reference_valid),
    .epoch_advance       (epoch_advance),
    .gain                (core_gain),
    .step                (core_step),
    .adapt_enable        (core_adapt_enable),
    .realign             (realign),
    .drain_busy          (update_hold),
    .refresh_busy        (refresh_busy),
    .channel_changed     (channel_changed),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_delta        (update_delta),
    .discard_increment   (error_discard),
    .pair_increment      (pair_increment),
    .error_sum_increment (error_sum_increment)
  );

  // --------------------------------------------------------------------------
  // Update engine
  // --------------------------------------------------------------------------

  engine_top #(
    .ENTRIES (ENTRIES)
  ) u_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .upd_valid       (update_valid),
    .upd_index       (update_index),
    .upd_delta       (update_delta),
    .channel_req     (core_channel),
    .rate_change     (rate_change),
    .channel         (engine_channel),
    .channel_changed (channel_changed),
    .drain_busy      (drain_busy),
    .refresh_busy    (refresh_busy),
    .cmd_valid       (engine_command_valid),
    .cmd_op          (engine_command_op),
    .cmd_table       (engine_command_table),
    .cmd_entry       (engine_command_entry),
    .cmd_wdata       (engine_command_data),
    .cmd_busy        (engine_command_busy),
    .cmd_taken       (engine_command_taken),
    .cmd_rdata       (engine_command_result),
    .commit_valid    (commit_valid),
    .commit_lane     (commit_lane),
    .commit_addr     (commit_addr),
    .commit_data     (commit_data),
    .retire_count    (retire_count),
    .drop_count      (drop_count),
    .discard_count   (engine_discard)
  );

endmodule
