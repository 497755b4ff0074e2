// ----------------------------------------------------------------------------
// align_select.sv    Observed-phase select of the adapted channel
// ----------------------------------------------------------------------------

module align_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   channel,
  input  logic         channel_changed,

  // Lane observed phases
  input  logic [255:0] lane_obs_code,
  input  logic [111:0] lane_obs_index,

  // Selected phases
  output logic [31:0]  pair_code,
  output logic [13:0]  pair_index,
  output logic         pair_valid
);

  localparam int PRIME_CYCLES = 4;

  logic [31:0]             group_code [2];
  logic [13:0]             group_index [2];
  logic                    group_upper;
  logic [PRIME_CYCLES-1:0] prime;

  // --------------------------------------------------------------------------
  // Group select
  // --------------------------------------------------------------------------

  // One 4:1 stage per group of four lanes, placed near that group, then a 2:1
  // stage, because the lanes span the whole strip.
  for (genvar group = 0; group < 2; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_code[group]  <= 32'd0;
        group_index[group] <= 14'd0;
      end else begin
        group_code[group]  <= lane_obs_code[128 * group + 32 * channel[1:0] +: 32];
        group_index[group] <= lane_obs_index[56 * group + 14 * channel[1:0] +: 14];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_upper <= 1'b0;
      pair_code   <= 32'd0;
      pair_index  <= 14'd0;
    end else begin
      group_upper <= channel[2];
      pair_code   <= group_code[group_upper];
      pair_index  <= group_index[group_upper];
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline priming
  // --------------------------------------------------------------------------

  // Codes are marked invalid until the lane and both select stages hold
  // samples of the present channel, after reset or a change of channel.
  always_ff @(posedge clk) begin
    if (!rst_n || channel_changed) begin
      prime <= '0;
    end else begin
      prime <= {prime[PRIME_CYCLES-2:0], 1'b1};
    end
  end

  assign pair_valid = prime[PRIME_CYCLES-1];

endmodule
