// ----------------------------------------------------------------------------
// clock_enable_sync.sv    Enable synchronizer of one clock select input
// ----------------------------------------------------------------------------

module clock_enable_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic request,
  output logic enable
);

  logic [1:0] stage;
  logic       clk_inverted;

  // Request synchronizer
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage[0] <= request;
      stage[1] <= stage[0];
    end
  end

  // Enable changes only while the source clock is low, so no pulse is cut.
  clock_inv u_clk_inverter (
    .a (clk),
    .y (clk_inverted)
  );

  always_ff @(posedge clk_inverted or negedge clear_n) begin
    if (!clear_n) begin
      enable <= 1'b0;
    end else begin
      enable <= stage[1];
    end
  end

endmodule
