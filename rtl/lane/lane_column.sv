// ----------------------------------------------------------------------------
// lane_column.sv    One sample phase of the lane with its table copy
// ----------------------------------------------------------------------------

module lane_column #(
  parameter int ENTRIES  = 128,
  parameter bit OBSERVED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_in,
  input  logic [1:0]  previous_top,
  output logic [1:0]  sample_top,
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [9:0]  write_data,
  output logic [15:0] observed_code,
  output logic [6:0]  observed_index,
  output logic [15:0] corrected
);

  localparam int INDEX_BITS = (ENTRIES > 64) ? 7 : 6;
  localparam int PREV_BITS  = INDEX_BITS - 5;
  localparam int GROUPS     = 8;
  localparam int GROUP_BITS = INDEX_BITS - 3;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;

  // ---------------------------------------------------------------------------
  // Table copy
  // ---------------------------------------------------------------------------

  logic [9:0] table_entry [ENTRIES];

  // Entries carry no reset because they must survive every reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid && write_addr[INDEX_BITS-1:0] == INDEX_BITS'(e)) begin
        table_entry[e] <= write_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register and index
  // ---------------------------------------------------------------------------

  logic [15:0]           sample_0;
  logic [INDEX_BITS-1:0] index_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_0 <= '0;
    end else begin
      sample_0 <= sample_in;
    end
  end

  assign sample_top = sample_0[15:14];

  // Offset binary bins of this sample and of its predecessor
  assign index_0[INDEX_BITS-1]           = ~sample_0[15];
  assign index_0[INDEX_BITS-2:PREV_BITS] = sample_0[14:11];
  assign index_0[PREV_BITS-1]            = ~previous_top[1];
  if (PREV_BITS > 1) begin : g_second_prev_bit
    assign index_0[0] = previous_top[0];
  end

  // ---------------------------------------------------------------------------
  // Partial select, eight groups
  // ---------------------------------------------------------------------------

  logic [9:0]  partial_1 [GROUPS];
  logic [2:0]  group_1;
  logic [15:0] sample_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_1[g] <= '0;
      end
      group_1  <= '0;
      sample_1 <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_1[g] <= table_entry[g * GROUP_SIZE + int'(index_0[GROUP_BITS-1:0])];
      end
      group_1  <= index_0[INDEX_BITS-1:GROUP_BITS];
      sample_1 <= sample_0;
    end
  end

  assign observed_code = sample_1;

  // Only phases 0 and 2 send their index to the spine.
  if (OBSERVED) begin : g_observed
    logic [GROUP_BITS-1:0] index_low_1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_low_1 <= '0;
      end else begin
        index_low_1 <= index_0[GROUP_BITS-1:0];
      end
    end

    assign observed_index = 7'({group_1, index_low_1});
  end else begin : g_unobserved
    assign observed_index = '0;
  end

  // ---------------------------------------------------------------------------
  // Final select
  // ---------------------------------------------------------------------------

  logic [9:0]  correction_2;
  logic [15:0] sample_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_2 <= '0;
      sample_2     <= '0;
    end else begin
      correction_2 <= partial_1[group_1];
      sample_2     <= sample_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Add and saturate
  // ---------------------------------------------------------------------------

  logic [16:0] sum_wide;
  logic        overflow;
  logic [15:0] limit;
  logic [15:0] sum_saturated;
  logic [15:0] sum_3;

  assign sum_wide      = {sample_2[15], sample_2} + {{7{correction_2[9]}}, correction_2};
  assign overflow      = sum_wide[16] ^ sum_wide[15];
  assign limit         = sum_wide[16] ? 16'h8000 : 16'h7fff;
  assign sum_saturated = overflow ? limit : sum_wide[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_3 <= '0;
    end else begin
      sum_3 <= sum_saturated;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= '0;
    end else begin
      corrected <= sum_3;
    end
  end

endmodule
