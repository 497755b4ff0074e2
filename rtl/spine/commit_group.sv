// ----------------------------------------------------------------------------
// commit_group.sv    Commit bus register and clock enables, four lanes
// ----------------------------------------------------------------------------

module commit_group #(
  parameter logic GROUP = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       commit_valid,
  input  logic [2:0] commit_lane,
  input  logic [6:0] commit_addr,
  input  logic [9:0] commit_data,
  input  logic [3:0] lane_enable,
  output logic [3:0] lane_clk_en,
  output logic       lane_rst_n,
  output logic [3:0] tbl_wr_en,
  output logic [6:0] tbl_wr_addr,
  output logic [9:0] tbl_wr_data
);

  // ---------------------------------------------------------------------------
  // Lane decode
  // ---------------------------------------------------------------------------

  logic [3:0] commit_hit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      commit_hit[i] = commit_valid && commit_lane == {GROUP, 2'(i)};
    end
  end

  // ---------------------------------------------------------------------------
  // Group register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wr_en <= '0;
    end else begin
      tbl_wr_en <= commit_hit;
    end
  end

  always_ff @(posedge clk) begin
    tbl_wr_addr <= commit_addr;
    tbl_wr_data <= commit_data;
  end

  // ---------------------------------------------------------------------------
  // Lane reset and root gate enables
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // A lane clock runs while the lane is enabled, while core reset is asserted,
  // and for the two edges that take a commit into the lane and its table.
  always_ff @(posedge clk) begin
    lane_clk_en <= lane_enable | {4{~rst_n}} | commit_hit | tbl_wr_en;
  end

endmodule
