// ----------------------------------------------------------------------------
// fulmar_dpd.sv    Block top: clocks, spine, commit groups, eight lanes
// ----------------------------------------------------------------------------

module fulmar_dpd (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         scan_clk,
  input  logic         obs_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         obs_rst_n,
  input  logic         rate_sel,
  input  logic [511:0] up_data,
  output logic [511:0] dac_data,
  input  logic [47:0]  obs_data,
  input  logic         obs_valid,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         ctl_clk_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk;
  logic ctl_clk;
  logic obs_clk_int;
  logic rate_b;
  logic core_rst_n_sync;
  logic ctl_rst_n_sync;
  logic obs_side_rst_n;
  logic fifo_core_rst_n;

  clock_generator u_clock (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .scan_clk        (scan_clk),
    .obs_clk         (obs_clk),
    .rate_sel        (rate_sel),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .obs_rst_n       (obs_rst_n),
    .core_clk        (core_clk),
    .ctl_clk         (ctl_clk),
    .obs_clk_int     (obs_clk_int),
    .rate_b          (rate_b),
    .core_rst_n_sync (core_rst_n_sync),
    .ctl_rst_n_sync  (ctl_rst_n_sync),
    .obs_side_rst_n  (obs_side_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n)
  );

  assign ctl_clk_out = ctl_clk;

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------

  logic [255:0] lane_obs_code;
  logic [111:0] lane_obs_index;
  logic         commit_valid;
  logic [2:0]   commit_lane;
  logic [6:0]   commit_addr;
  logic [9:0]   commit_data;
  logic [7:0]   lane_enable;

  dpd_spine u_spine (
    .core_clk        (core_clk),
    .ctl_clk         (ctl_clk),
    .obs_clk         (obs_clk_int),
    .core_rst_n      (core_rst_n_sync),
    .ctl_rst_n       (ctl_rst_n_sync),
    .obs_rst_n       (obs_side_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n),
    .rate_b          (rate_b),
    .lane_obs_code   (lane_obs_code),
    .lane_obs_index  (lane_obs_index),
    .obs_data        (obs_data),
    .obs_valid       (obs_valid),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .commit_valid    (commit_valid),
    .commit_lane     (commit_lane),
    .commit_addr     (commit_addr),
    .commit_data     (commit_data),
    .lane_enable     (lane_enable)
  );

  // ---------------------------------------------------------------------------
  // Commit groups
  // ---------------------------------------------------------------------------

  logic [7:0] lane_clk_en;
  logic [1:0] lane_rst_n;
  logic [7:0] tbl_wr_en;
  logic [6:0] tbl_wr_addr [2];
  logic [9:0] tbl_wr_data [2];

  commit_group #(.GROUP(1'b0)) u_commit_group_0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .commit_valid (commit_valid),
    .commit_lane  (commit_lane),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .lane_enable  (lane_enable[3:0]),
    .lane_clk_en  (lane_clk_en[3:0]),
    .lane_rst_n   (lane_rst_n[0]),
    .tbl_wr_en    (tbl_wr_en[3:0]),
    .tbl_wr_addr  (tbl_wr_addr[0]),
    .tbl_wr_data  (tbl_wr_data[0])
  );

  commit_group #(.GROUP(1'b1)) u_commit_group_1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .commit_valid (commit_valid),
    .commit_lane  (commit_lane),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .lane_enable  (lane_enable[7:4]),
    .lane_clk_en  (lane_clk_en[7:4]),
    .lane_rst_n   (lane_rst_n[1]),
    .tbl_wr_en    (tbl_wr_en[7:4]),
    .tbl_wr_addr  (tbl_wr_addr[1]),
    .tbl_wr_data  (tbl_wr_data[1])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  dpd_lane u_lane_0 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[0]),
    .rst_n       (lane_rst_n[0]),
    .in_data     (up_data[63:0]),
    .out_data    (dac_data[63:0]),
    .tbl_wr_en   (tbl_wr_en[0]),
    .tbl_wr_addr (tbl_wr_addr[0]),
    .tbl_wr_data (tbl_wr_data[0]),
    .obs_code    (lane_obs_code[31:0]),
    .obs_index   (lane_obs_index[13:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  dpd_lane u_lane_1 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[1]),
    .rst_n       (lane_rst_n[0]),
    .in_data     (up_data[127:64]),
    .out_data    (dac_data[127:64]),
    .tbl_wr_en   (tbl_wr_en[1]),
    .tbl_wr_addr (tbl_wr_addr[0]),
    .tbl_wr_data (tbl_wr_data[0]),
    .obs_code    (lane_obs_code[63:32]),
    .obs_index   (lane_obs_index[27:14]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  dpd_lane u_lane_2 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[2]),
    .rst_n       (lane_rst_n[0]),
    .in_data     (up_data[191:128]),
    .out_data    (dac_data[191:128]),
    .tbl_wr_en   (tbl_wr_en[2]),
    .tbl_wr_addr (tbl_wr_addr[0]),
    .tbl_wr_data (tbl_wr_data[0]),
    .obs_code    (lane_obs_code[95:64]),
    .obs_index   (lane_obs_index[41:28]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  dpd_lane u_lane_3 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[3]),
    .rst_n       (lane_rst_n[0]),
    .in_data     (up_data[255:192]),
    .out_data    (dac_data[255:192]),
    .tbl_wr_en   (tbl_wr_en[3]),
    .tbl_wr_addr (tbl_wr_addr[0]),
    .tbl_wr_data (tbl_wr_data[0]),
    .obs_code    (lane_obs_code[127:96]),
    .obs_index   (lane_obs_index[55:42]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  dpd_lane u_lane_4 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[4]),
    .rst_n       (lane_rst_n[1]),
    .in_data     (up_data[319:256]),
    .out_data    (dac_data[319:256]),
    .tbl_wr_en   (tbl_wr_en[4]),
    .tbl_wr_addr (tbl_wr_addr[1]),
    .tbl_wr_data (tbl_wr_data[1]),
    .obs_code    (lane_obs_code[159:128]),
    .obs_index   (lane_obs_index[69:56]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  dpd_lane u_lane_5 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[5]),
    .rst_n       (lane_rst_n[1]),
    .in_data     (up_data[383:320]),
    .out_data    (dac_data[383:320]),
    .tbl_wr_en   (tbl_wr_en[5]),
    .tbl_wr_addr (tbl_wr_addr[1]),
    .tbl_wr_data (tbl_wr_data[1]),
    .obs_code    (lane_obs_code[191:160]),
    .obs_index   (lane_obs_index[83:70]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  dpd_lane u_lane_6 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[6]),
    .rst_n       (lane_rst_n[1]),
    .in_data     (up_data[447:384]),
    .out_data    (dac_data[447:384]),
    .tbl_wr_en   (tbl_wr_en[6]),
    .tbl_wr_addr (tbl_wr_addr[1]),
    .tbl_wr_data (tbl_wr_data[1]),
    .obs_code    (lane_obs_code[223:192]),
    .obs_index   (lane_obs_index[97:84]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  dpd_lane u_lane_7 (
    .clk         (core_clk),
    .clk_en      (lane_clk_en[7]),
    .rst_n       (lane_rst_n[1]),
    .in_data     (up_data[511:448]),
    .out_data    (dac_data[511:448]),
    .tbl_wr_en   (tbl_wr_en[7]),
    .tbl_wr_addr (tbl_wr_addr[1]),
    .tbl_wr_data (tbl_wr_data[1]),
    .obs_code    (lane_obs_code[255:224]),
    .obs_index   (lane_obs_index[111:98]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // Spine chains are stitched by the scan insertion step.
  assign scan_out[35:32] = '0;

endmodule
