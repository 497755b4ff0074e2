// ----------------------------------------------------------------------------
// reg_counter.sv    Saturating 32-bit event counter
// ----------------------------------------------------------------------------

module reg_counter #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] increment,
  output logic [31:0]      count
);

  localparam int LOW_WIDTH  = WIDTH + 1;
  localparam int HIGH_WIDTH = 32 - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low;
  logic [LOW_WIDTH:0]    low_sum;
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_plus_one;
  logic                  high_full;
  logic                  carry;
  logic                  overflow;

  // --------------------------------------------------------------------------
  // Split count
  // --------------------------------------------------------------------------

  // The carry out of the lower part reaches the upper part one cycle later,
  // and the upper increment is computed one cycle ahead. An increment below
  // half the lower range never carries in two consecutive cycles, so both are
  // always current when used.
  assign low_sum  = {1'b0, low} + {1'b0, increment};
  assign overflow = carry && high_full;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low   <= '0;
      carry <= 1'b0;
    end else if (overflow) begin
      low   <= '1;
      carry <= 1'b0;
    end else begin
      low   <= low_sum[LOW_WIDTH-1:0];
      carry <= low_sum[LOW_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      high <= '0;
    end else if (overflow) begin
      high <= '1;
    end else if (carry) begin
      high <= high_plus_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_plus_one <= '0;
      high_full     <= 1'b0;
    end else begin
      high_plus_one <= high + 1'b1;
      high_full     <= &high;
    end
  end

  // --------------------------------------------------------------------------
  // Register view
  // --------------------------------------------------------------------------

  // The view is the count of the previous cycle with its carry applied.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 32'd0;
    end else if (overflow) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= {carry ? high_plus_one : high, low};
    end
  end

endmodule
