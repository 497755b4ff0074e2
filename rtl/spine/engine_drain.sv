// ----------------------------------------------------------------------------
// engine_drain.sv    Drain sequence and core-side channel copy
// ----------------------------------------------------------------------------

module engine_drain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] channel_req,
  input  logic       rate_change,
  input  logic       pipeline_busy,
  input  logic       sequencer_busy,
  input  logic       pending_busy,
  output logic [2:0] channel,
  output logic       channel_changed,
  output logic       drain_busy
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_STOP,
    DRAIN_FLAGS
  } drain_t;

  drain_t state;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A drain first lets the queues, bank pipelines and any running command
  // finish, then waits for the picker to send every flagged entry to the old
  // lane. Only then may the channel copy change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (channel_req != channel || rate_change) begin
            state <= DRAIN_STOP;
          end
        end
        DRAIN_STOP: begin
          if (!pipeline_busy && !sequencer_busy) begin
            state <= DRAIN_FLAGS;
          end
        end
        DRAIN_FLAGS: begin
          if (!pending_busy) begin
            state <= DRAIN_IDLE;
          end
        end
        default: begin
          state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign drain_busy = state != DRAIN_IDLE;

  // --------------------------------------------------------------------------
  // Channel copy
  // --------------------------------------------------------------------------

  // Core reset empties the pending table, so the copy can take the request
  // at once. ctl_rst_n does not reach this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= channel_req;
      channel_changed <= 1'b0;
    end else if (state == DRAIN_FLAGS && !pending_busy) begin
      channel <= channel_req;
      channel_changed <= channel_req != channel;
    end else begin
      channel_changed <= 1'b0;
    end
  end

endmodule
