// ----------------------------------------------------------------------------
// error_update.sv    Gain alignment, error and update offer
// ----------------------------------------------------------------------------

module error_update (
  input  logic        clk,
  input  logic        rst_n,

  // Observed samples and their references, slot 0 the earlier sample
  input  logic        sample_valid,
  input  logic [23:0] sample,
  input  logic [31:0] reference_code,
  input  logic [13:0] reference_index,
  input  logic [1:0]  reference_valid,
  input  logic        epoch_advance,

  // Control
  input  logic [15:0] gain,
  input  logic [3:0]  step,
  input  logic        adapt_enable,
  input  logic        realign,
  input  logic        drain_busy,
  input  logic        refresh_busy,
  input  logic        channel_changed,

  // Update offer to the engine
  output logic [1:0]  update_valid,
  output logic [13:0] update_index,
  output logic [47:0] update_delta,

  // Counter increments
  output logic [1:0]  discard_increment,
  output logic [1:0]  pair_increment,
  output logic [16:0] error_sum_increment
);

  localparam int STAGES = 2;

  logic [15:0] aligned [2];
  logic [31:0] code_pipe [STAGES];
  logic [13:0] index_pipe [STAGES];
  logic [1:0]  usable_pipe [STAGES];
  logic        present_pipe [STAGES];
  logic [16:0] error [2];
  logic [16:0] error_reverse [2];
  logic [16:0] error_held [2];
  logic [15:0] magnitude_held [2];
  logic [13:0] index_held;
  logic [1:0]  pair_held;
  logic        present_held;
  logic [16:0] shifted [2];
  logic [1:0]  pair;
  logic [1:0]  pair_final;
  logic [1:0]  offer;
  logic [1:0]  discard;
  logic        offer_allowed;

  // --------------------------------------------------------------------------
  // Gain alignment
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : g_multiply
    error_multiply u_multiply (
      .clk     (clk),
      .rst_n   (rst_n),
      .sample  (sample[12 * slot +: 12]),
      .gain    (gain),
      .aligned (aligned[slot])
    );
  end

  // --------------------------------------------------------------------------
  // Reference pipeline, matched to the multiply
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        code_pipe[stage]    <= 32'd0;
        index_pipe[stage]   <= 14'd0;
        usable_pipe[stage]  <= 2'd0;
        present_pipe[stage] <= 1'b0;
      end
    end else begin
      code_pipe[0]    <= reference_code;
      index_pipe[0]   <= reference_index;
      usable_pipe[0]  <= epoch_advance ? 2'b00 : reference_valid;
      present_pipe[0] <= sample_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        code_pipe[stage]    <= code_pipe[stage-1];
        index_pipe[stage]   <= index_pipe[stage-1];
        usable_pipe[stage]  <= epoch_advance ? 2'b00 : usable_pipe[stage-1];
        present_pipe[stage] <= present_pipe[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error, then shift and magnitude
  // --------------------------------------------------------------------------

  // The magnitude takes the other difference instead of negating the error,
  // to keep one carry chain per cycle.
  for (genvar slot = 0; slot < 2; slot++) begin : g_error
    logic [16:0] code;
    logic [16:0] observed;

    assign code                = {code_pipe[STAGES-1][16 * slot + 15], code_pipe[STAGES-1][16 * slot +: 16]};
    assign observed            = {aligned[slot][15], aligned[slot]};
    assign error[slot]         = code - observed;
    assign error_reverse[slot] = observed - code;
  end

  assign pair = present_pipe[STAGES-1] && !epoch_advance ? usable_pipe[STAGES-1] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        error_held[slot]     <= 17'd0;
        magnitude_held[slot] <= 16'd0;
      end
      index_held   <= 14'd0;
      pair_held    <= 2'd0;
      present_held <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        error_held[slot]     <= error[slot];
        magnitude_held[slot] <= error[slot][16] ? error_reverse[slot][15:0] : error[slot][15:0];
      end
      index_held   <= index_pipe[STAGES-1];
      pair_held    <= pair;
      present_held <= present_pipe[STAGES-1];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_shift
    assign shifted[slot] = $signed(error_held[slot]) >>> step;
  end

  // --------------------------------------------------------------------------
  // Offer and discard
  // --------------------------------------------------------------------------

  // Every usable pair adds to ERR_SUM and PAIR_COUNT. It is offered only when
  // adaptation is on and nothing blocks it, otherwise it is a discard. Pairs
  // still in the pipeline when the epoch advances are stale. The epoch follows
  // a channel change by one cycle, so the change itself also stops the offer,
  // to keep pairs of the old channel out of the new table.
  assign pair_final    = epoch_advance ? 2'b00 : pair_held;
  assign offer_allowed = adapt_enable && !realign && !drain_busy && !refresh_busy && !channel_changed;
  assign offer         = offer_allowed ? pair_final : 2'b00;
  assign discard       = adapt_enable && present_held ? ~offer : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid        <= 2'd0;
      update_index        <= 14'd0;
      update_delta        <= 48'd0;
      discard_increment   <= 2'd0;
      pair_increment      <= 2'd0;
      error_sum_increment <= 17'd0;
    end else begin
      update_valid        <= offer;
      update_index        <= index_held;
      update_delta        <= {{7{shifted[1][16]}}, shifted[1], {7{shifted[0][16]}}, shifted[0]};
      discard_increment   <= {1'b0, discard[0]} + {1'b0, discard[1]};
      pair_increment      <= {1'b0, pair_final[0]} + {1'b0, pair_final[1]};
      error_sum_increment <= (pair_final[0] ? {1'b0, magnitude_held[0]} : 17'd0) +
                             (pair_final[1] ? {1'b0, magnitude_held[1]} : 17'd0);
    end
  end

endmodule
