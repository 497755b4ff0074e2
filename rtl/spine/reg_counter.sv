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

  localparam int LOW_WIDTH   = WIDTH + 1;
  localparam int HIGH_WIDTH  = 32 - LOW_WIDTH;
  localparam int LOWER_WIDTH = (HIGH_WIDTH + 1) / 2;
  localparam int UPPER_WIDTH = HIGH_WIDTH - LOWER_WIDTH;

  logic [LOW_WIDTH-1:0]   low;
  logic [LOW_WIDTH:0]     low_sum;
  logic                   carry;
  logic                   overflow;
  logic [HIGH_WIDTH-1:0]  high;
  logic [HIGH_WIDTH-1:0]  high_plus_one;
  logic [LOWER_WIDTH-1:0] lower_plus_one;
  logic                   lower_full;
  logic [UPPER_WIDTH-1:0] upper_plus_one;
  logic                   upper_full;

  // --------------------------------------------------------------------------
  // Split count
  // --------------------------------------------------------------------------

  // The carry out of the low part reaches the high part one cycle later, and
  // the high increment is computed one cycle ahead. An increment below half
  // the low range never carries in two consecutive cycles, so both are always
  // current when used.
  assign low_sum  = {1'b0, low} + {1'b0, increment};
  assign overflow = carry && lower_full && upper_full;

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

  // --------------------------------------------------------------------------
  // High increment
  // --------------------------------------------------------------------------

  // The high increment is split into halves of at most 15 bits. The full
  // flag of the lower half selects the upper half's increment where it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_plus_one <= '0;
      lower_full     <= 1'b0;
      upper_plus_one <= '0;
      upper_full     <= 1'b0;
    end else begin
      lower_plus_one <= high[LOWER_WIDTH-1:0] + 1'b1;
      lower_full     <= &high[LOWER_WIDTH-1:0];
      upper_plus_one <= high[HIGH_WIDTH-1:LOWER_WIDTH] + 1'b1;
      upper_full     <= &high[HIGH_WIDTH-1:LOWER_WIDTH];
    end
  end

  assign high_plus_one = {lower_full ? upper_plus_one : high[HIGH_WIDTH-1:LOWER_WIDTH], lower_plus_one};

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
