// ----------------------------------------------------------------------------
// reg_core.sv    Core-domain side of the register file
// ----------------------------------------------------------------------------

module reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        rate_b,

  // Control registers (ctl_clk)
  input  logic        adapt_enable,
  input  logic [2:0]  channel,
  input  logic [3:0]  step,
  input  logic [7:0]  lane_enable,
  input  logic [15:0] gain,
  input  logic [9:0]  delay_a,
  input  logic [9:0]  delay_b,
  input  logic [1:0]  command_op,
  input  logic [2:0]  command_table,
  input  logic [6:0]  command_entry,
  input  logic [23:0] command_data,

  // Write events (ctl_clk)
  input  logic        ctrl_written,
  input  logic        delay_a_written,
  input  logic        delay_b_written,
  input  logic        command_start,
  input  logic        clear_retire,
  input  logic        clear_drop,
  input  logic        clear_discard,
  input  logic        clear_flush,
  input  logic        clear_error_sum,
  input  logic        clear_pair_count,

  // Core-side copies
  output logic        core_adapt_enable,
  output logic [2:0]  core_channel,
  output logic        channel_pending,
  output logic [3:0]  core_step,
  output logic [7:0]  core_lane_enable,
  output logic [15:0] core_gain,
  output logic [9:0]  core_delay_a,
  output logic [9:0]  core_delay_b,
  output logic        delay_written,

  // Engine command
  output logic        engine_command_valid,
  output logic [1:0]  engine_command_op,
  output logic [2:0]  engine_command_table,
  output logic [6:0]  engine_command_entry,
  output logic [23:0] engine_command_data,
  input  logic        engine_command_busy,
  input  logic        engine_command_taken,
  input  logic [23:0] engine_command_result,
  input  logic        engine_refresh_busy,
  output logic        command_busy,
  output logic        command_blocked,
  output logic [23:0] command_result,

  // Status sources
  input  logic [2:0]  engine_channel,
  input  logic        engine_drain_busy,
  input  logic        realign,
  input  logic        fifo_running,
  input  logic [6:0]  fifo_level,

  // Status (core_clk flops read on ctl_clk)
  output logic [2:0]  status_channel,
  output logic        status_rate_b,
  output logic        status_drain,
  output logic        status_refresh,
  output logic        status_realign,
  output logic        status_fifo_running,
  output logic        status_in_reset,
  output logic [6:0]  status_fifo_level,

  // Counter increments
  input  logic [2:0]  retire_increment,
  input  logic [1:0]  drop_increment,
  input  logic [2:0]  discard_increment,
  input  logic        flush_increment,
  input  logic [16:0] error_sum_increment,
  input  logic [1:0]  pair_increment,

  // Counters
  output logic [31:0] count_retire,
  output logic [31:0] count_drop,
  output logic [31:0] count_discard,
  output logic [31:0] count_flush,
  output logic [31:0] error_sum,
  output logic [31:0] pair_count
);

  localparam int EVENT_CTRL        = 0;
  localparam int EVENT_DELAY_A     = 1;
  localparam int EVENT_DELAY_B     = 2;
  localparam int EVENT_COMMAND     = 3;
  localparam int EVENT_RETIRE      = 4;
  localparam int EVENT_DROP        = 5;
  localparam int EVENT_DISCARD     = 6;
  localparam int EVENT_FLUSH       = 7;
  localparam int EVENT_ERROR_SUM   = 8;
  localparam int EVENT_PAIR_COUNT  = 9;

  logic        ctl_ready;
  logic        ctrl_adapt_enable;
  logic [2:0]  ctrl_channel;
  logic [3:0]  ctrl_step;
  logic [7:0]  ctrl_lane_enable;
  logic [15:0] ctrl_gain;
  logic [9:0]  ctrl_delay_a;
  logic [9:0]  ctrl_delay_b;
  logic [9:0]  event_level;
  logic [9:0]  event_seen;
  logic [9:0]  event_pulse;
  logic        command_pulse;
  logic [2:0]  channel_request;
  logic        reset_tail;
  logic        delay_written_late;
  logic        clear_error_sum_core;
  logic        clear_pair_count_core;

  // --------------------------------------------------------------------------
  // ctl side view
  // --------------------------------------------------------------------------

  // The ctl registers have synchronous resets, and ctl_clk can stay still
  // through the whole power-on reset. Until the ctl reset synchronizer has
  // released, its registers may hold power-on contents, so the core sees
  // their reset values and no write event. While both resets are asserted
  // the synchronizer is cleared, so that its own power-on state is gone by
  // the second edge of core reset.
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ctl_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n | ctl_rst_n),
    .async_in (ctl_rst_n),
    .sync_out (ctl_ready)
  );

  assign ctrl_adapt_enable = ctl_ready & adapt_enable;
  assign ctrl_channel      = ctl_ready ? channel : 3'd0;
  assign ctrl_step         = ctl_ready ? step : 4'd0;
  assign ctrl_lane_enable  = ctl_ready ? lane_enable : 8'hFF;
  assign ctrl_gain         = ctl_ready ? gain : 16'h4000;
  assign ctrl_delay_a      = ctl_ready ? delay_a : 10'd0;
  assign ctrl_delay_b      = ctl_ready ? delay_b : 10'd0;

  // --------------------------------------------------------------------------
  // Event edge detect
  // --------------------------------------------------------------------------

  // A ctl_clk event lasts two core_clk cycles. Its rising edge gives one core
  // pulse. Events are at least three ctl_clk cycles apart, because the slave
  // takes one write at a time.
  assign event_level = ctl_ready ? {clear_pair_count, clear_error_sum, clear_flush, clear_discard,
                                    clear_drop, clear_retire, command_start, delay_b_written,
                                    delay_a_written, ctrl_written}
                                 : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen  <= 10'd0;
      event_pulse <= 10'd0;
    end else begin
      event_seen  <= event_level;
      event_pulse <= event_level & ~event_seen;
    end
  end

  assign command_pulse = event_pulse[EVENT_COMMAND];

  // --------------------------------------------------------------------------
  // Control copies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_lane_enable <= 8'hFF;
      core_gain        <= 16'h4000;
      core_delay_a     <= 10'd0;
      core_delay_b     <= 10'd0;
    end else begin
      core_lane_enable <= ctrl_lane_enable;
      core_gain        <= ctrl_gain;
      core_delay_a     <= ctrl_delay_a;
      core_delay_b     <= ctrl_delay_b;
    end
  end

  // The fields of CTRL act together, on the edge of its write event, so that
  // a write that sets adapt_en and changes the channel enables the new
  // channel only. Core reset takes CTRL as it stands, and a ctl reset its
  // reset values.
  always_ff @(posedge clk) begin
    if (!rst_n || !ctl_ready || event_pulse[EVENT_CTRL]) begin
      core_adapt_enable <= ctrl_adapt_enable;
      core_step         <= ctrl_step;
    end
  end

  // The channel request follows CTRL writes, and CTRL itself while a drain
  // runs, so that a drain ends on CTRL.channel as it then stands. A ctl reset
  // alone clears CTRL but starts no drain.
  always_ff @(posedge clk) begin
    if (!rst_n || event_pulse[EVENT_CTRL] || engine_drain_busy) begin
      channel_request <= ctrl_channel;
    end
  end

  // In core reset and at the end of a drain the engine takes CTRL.channel on
  // the same edge as the request, so the two cannot be left apart.
  assign core_channel    = (!rst_n || engine_drain_busy) ? ctrl_channel : channel_request;
  assign channel_pending = channel_request != engine_channel;

  assign delay_written = rate_b ? event_pulse[EVENT_DELAY_B] : event_pulse[EVENT_DELAY_A];

  // --------------------------------------------------------------------------
  // Engine command
  // --------------------------------------------------------------------------

  // An accepted command is offered until the engine takes it. A drain that
  // starts on the edge of the offer then delays the command and cannot lose it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_command_valid <= 1'b0;
      engine_command_op    <= 2'd0;
      engine_command_table <= 3'd0;
      engine_command_entry <= 7'd0;
      engine_command_data  <= 24'd0;
    end else begin
      if (command_pulse) begin
        engine_command_valid <= 1'b1;
      end else if (engine_command_taken) begin
        engine_command_valid <= 1'b0;
      end
      if (command_pulse) begin
        engine_command_op    <= command_op;
        engine_command_table <= command_table;
        engine_command_entry <= command_entry;
        engine_command_data  <= command_data;
      end
    end
  end

  // Busy covers the offer, before the engine raises its own flag. The result
  // is registered on the same edge as busy, so that the ctl side never sees
  // busy low with an old result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy   <= 1'b0;
      command_result <= 24'd0;
    end else begin
      command_busy   <= command_pulse || engine_command_valid || engine_command_busy;
      command_result <= engine_command_result;
    end
  end

  // Commands stay refused for two cycles after reset, until the engine has
  // raised its refresh flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_tail      <= 1'b1;
      command_blocked <= 1'b1;
    end else begin
      reset_tail      <= 1'b0;
      command_blocked <= reset_tail || engine_refresh_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_channel      <= 3'd0;
      status_rate_b       <= rate_b;
      status_drain        <= 1'b0;
      status_refresh      <= 1'b0;
      status_realign      <= 1'b1;
      status_fifo_running <= 1'b0;
      status_in_reset     <= 1'b1;
      status_fifo_level   <= 7'd0;
    end else begin
      status_channel      <= engine_channel;
      status_rate_b       <= rate_b;
      status_drain        <= engine_drain_busy;
      status_refresh      <= engine_refresh_busy;
      status_realign      <= realign;
      status_fifo_running <= fifo_running;
      status_in_reset     <= 1'b0;
      status_fifo_level   <= fifo_level;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A DELAY write clears ERR_SUM and PAIR_COUNT one cycle late, on the edge
  // where the epoch advances, so that no pair of the old delay is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_written_late <= 1'b0;
    end else begin
      delay_written_late <= delay_written;
    end
  end

  assign clear_error_sum_core  = event_pulse[EVENT_ERROR_SUM] || delay_written_late;
  assign clear_pair_count_core = event_pulse[EVENT_PAIR_COUNT] || delay_written_late;

  reg_counter #(.WIDTH(3)) u_count_retire (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (event_pulse[EVENT_RETIRE]),
    .increment (retire_increment),
    .count     (count_retire)
  );

  reg_counter #(.WIDTH(2)) u_count_drop (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (event_pulse[EVENT_DROP]),
    .increment (drop_increment),
    .count     (count_drop)
  );

  reg_counter #(.WIDTH(3)) u_count_discard (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (event_pulse[EVENT_DISCARD]),
    .increment (discard_increment),
    .count     (count_discard)
  );

  reg_counter #(.WIDTH(1)) u_count_flush (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (event_pulse[EVENT_FLUSH]),
    .increment (flush_increment),
    .count     (count_flush)
  );

  reg_counter #(.WIDTH(17)) u_error_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_error_sum_core),
    .increment (error_sum_increment),
    .count     (error_sum)
  );

  reg_counter #(.WIDTH(2)) u_pair_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_pair_count_core),
    .increment (pair_increment),
    .count     (pair_count)
  );

endmodule
