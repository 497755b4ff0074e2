// ----------------------------------------------------------------------------
// sync_bit.sv    Multi-flop synchronizer for one level signal
// ----------------------------------------------------------------------------

module sync_bit #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage[0] <= async_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign sync_out = stage[STAGES-1];

endmodule
