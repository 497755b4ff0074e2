// ----------------------------------------------------------------------------
// dpd_lane.sv    Lane partition, four phase columns and root gate
// ----------------------------------------------------------------------------

module dpd_lane #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  output logic [63:0] out_data,
  input  logic        tbl_wr_en,
  input  logic [6:0]  tbl_wr_addr,
  input  logic [9:0]  tbl_wr_data,
  output logic [31:0] obs_code,
  output logic [13:0] obs_index,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Root gate
  // ---------------------------------------------------------------------------

  logic lane_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  logic       write_valid;
  logic [6:0] write_addr;
  logic [9:0] write_data;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      write_valid <= tbl_wr_en;
      write_addr  <= tbl_wr_addr;
      write_data  <= tbl_wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase columns
  // ---------------------------------------------------------------------------

  logic [1:0]  top_0;
  logic [1:0]  top_1;
  logic [1:0]  top_2;
  logic [1:0]  top_3;
  logic [1:0]  previous_top;
  logic [15:0] observed_code_0;
  logic [15:0] observed_code_2;
  logic [6:0]  observed_index_0;
  logic [6:0]  observed_index_2;

  // Phase 0 takes phase 3 of the previous cycle as its predecessor.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      previous_top <= '0;
    end else begin
      previous_top <= top_3;
    end
  end

  lane_column #(.ENTRIES(ENTRIES)) u_column_0 (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .sample_in      (in_data[15:0]),
    .previous_top   (previous_top),
    .sample_top     (top_0),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .observed_code  (observed_code_0),
    .observed_index (observed_index_0),
    .corrected      (out_data[15:0])
  );

  lane_column #(.ENTRIES(ENTRIES), .OBSERVED(1'b0)) u_column_1 (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .sample_in      (in_data[31:16]),
    .previous_top   (top_0),
    .sample_top     (top_1),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .observed_code  (),
    .observed_index (),
    .corrected      (out_data[31:16])
  );

  lane_column #(.ENTRIES(ENTRIES)) u_column_2 (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .sample_in      (in_data[47:32]),
    .previous_top   (top_1),
    .sample_top     (top_2),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .observed_code  (observed_code_2),
    .observed_index (observed_index_2),
    .corrected      (out_data[47:32])
  );

  lane_column #(.ENTRIES(ENTRIES), .OBSERVED(1'b0)) u_column_3 (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .sample_in      (in_data[63:48]),
    .previous_top   (top_2),
    .sample_top     (top_3),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .observed_code  (),
    .observed_index (),
    .corrected      (out_data[63:48])
  );

  // ---------------------------------------------------------------------------
  // Observed phases and scan
  // ---------------------------------------------------------------------------

  assign obs_code  = {observed_code_2, observed_code_0};
  assign obs_index = {observed_index_2, observed_index_0};

  // Chains are stitched by the scan insertion step.
  assign scan_out = '0;

endmodule
