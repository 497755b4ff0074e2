// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // The pin drives the reset directly in scan so that ATPG controls it.
  assign sync_rst_n = test_mode ? async_rst_n : stage[STAGES-1];

endmodule
