// ----------------------------------------------------------------------------
// error_multiply.sv    Two-stage 12 x 16 gain multiply with saturation
// ----------------------------------------------------------------------------

module error_multiply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] sample,
  input  logic [15:0] gain,
  output logic [15:0] aligned
);

  logic signed [16:0] product [4];
  logic signed [28:0] sum;
  logic signed [18:0] scaled;

  // --------------------------------------------------------------------------
  // Stage 1, one partial product per gain nibble
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        product[nibble] <= 17'sd0;
      end
    end else begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        product[nibble] <= $signed(sample) * $signed({1'b0, gain[4 * nibble +: 4]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, sum, scale by 2^-10 and saturate
  // --------------------------------------------------------------------------

  assign sum    = (29'(product[3]) <<< 12) + (29'(product[2]) <<< 8) +
                  (29'(product[1]) <<< 4) + 29'(product[0]);
  assign scaled = 19'(sum >>> 10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 16'd0;
    end else if (scaled > 19'sd32767) begin
      aligned <= 16'h7FFF;
    end else if (scaled < -19'sd32768) begin
      aligned <= 16'h8000;
    end else begin
      aligned <= scaled[15:0];
    end
  end

endmodule
