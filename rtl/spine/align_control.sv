// ----------------------------------------------------------------------------
// align_control.sv    Rate change, delay select, epoch and realign block
// ----------------------------------------------------------------------------

module align_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fifo_rst_n,
  input  logic       rate_b,

  // Register values and events
  input  logic [9:0] delay_a,
  input  logic [9:0] delay_b,
  input  logic       delay_written,
  input  logic       channel_changed,
  input  logic       fifo_flush,

  output logic       rate_change,
  output logic [9:0] delay,
  output logic [3:0] epoch,
  output logic       epoch_advance,
  output logic       realign
);

  logic       rate_b_seen;
  logic [9:0] delay_selected;
  logic       advance_request;

  // --------------------------------------------------------------------------
  // Rate change
  // --------------------------------------------------------------------------

  // The reset loads the present rate, so that leaving reset is not a change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_b_seen <= rate_b;
      rate_change <= 1'b0;
    end else begin
      rate_b_seen <= rate_b;
      rate_change <= rate_b != rate_b_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Delay of the present rate
  // --------------------------------------------------------------------------

  assign delay_selected = rate_b_seen ? delay_b : delay_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= 10'd0;
    end else begin
      delay <= delay_selected;
    end
  end

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  // A delay that changes without a write (a ctl reset) also starts a new
  // epoch, so that no reference is paired at the wrong distance. The advance
  // is registered because it gates the error pipeline and the fill counter.
  assign advance_request = channel_changed || rate_change || delay_written || fifo_flush ||
                           (delay_selected != delay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_advance <= 1'b0;
      epoch         <= 4'd0;
    end else begin
      epoch_advance <= advance_request;
      if (epoch_advance) begin
        epoch <= epoch + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Realign block
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_rst_n) begin
      realign <= 1'b1;
    end else if (fifo_flush || rate_change) begin
      realign <= 1'b1;
    end else if (delay_written) begin
      realign <= 1'b0;
    end
  end

endmodule
