// ----------------------------------------------------------------------------
// sim_bench.svh    Design instance, clocks and AXI tasks of sim benches
// ----------------------------------------------------------------------------

// The including module declares every port of fulmar_dpd as a variable or
// wire of the same name before this file.

// --------------------------------------------------------------------------
// Design
// --------------------------------------------------------------------------

fulmar_dpd dut (
  .clk_a         (clk_a),
  .clk_b         (clk_b),
  .scan_clk      (scan_clk),
  .obs_clk       (obs_clk),
  .core_rst_n    (core_rst_n),
  .ctl_rst_n     (ctl_rst_n),
  .obs_rst_n     (obs_rst_n),
  .rate_sel      (rate_sel),
  .up_data       (up_data),
  .dac_data      (dac_data),
  .obs_data      (obs_data),
  .obs_valid     (obs_valid),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .ctl_clk_out   (ctl_clk_out),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// --------------------------------------------------------------------------
// Clocks
// --------------------------------------------------------------------------

localparam real CLK_A_HIGH_NS  = 0.4444;
localparam real CLK_A_LOW_NS   = 0.4445;
localparam real CLK_B_HIGH_NS  = 0.6666;
localparam real CLK_B_LOW_NS   = 0.6667;
localparam real OBS_HALF_A_NS  = 0.8889;
localparam real OBS_HALF_B_NS  = 1.33335;
localparam real SCAN_HALF_NS   = 5.0;
localparam real DRIVE_DELAY_NS = 0.2;

// A bench that starts its clocks itself defines SIM_BENCH_OWN_CLOCKS.
`ifndef SIM_BENCH_OWN_CLOCKS

always begin
  #(CLK_A_LOW_NS) clk_a = 1'b1;
  #(CLK_A_HIGH_NS) clk_a = 1'b0;
end

// clk_b starts at an offset because it is asynchronous to clk_a.
initial begin
  #0.2371;
  forever begin
    #(CLK_B_LOW_NS) clk_b = 1'b1;
    #(CLK_B_HIGH_NS) clk_b = 1'b0;
  end
end

// The observation receiver follows the band plan, so a bench that changes
// rate_sel sets obs_half_ns with it.
real obs_half_ns = OBS_HALF_A_NS;

initial begin
  #0.5123;
  forever #(obs_half_ns) obs_clk = ~obs_clk;
end

always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

`endif

// --------------------------------------------------------------------------
// Register access
// --------------------------------------------------------------------------

// A transfer without an answer in 64 ctl_clk_out cycles returns response
// 2'b11 and is counted in axi_timeouts. 2'b11 is used rather than an unknown,
// because Verilator would read an unknown as OKAY.
localparam int AXI_CYCLE_LIMIT = 64;

int  axi_timeouts = 0;
real write_valid_time = 0.0;
real write_response_time = 0.0;

task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
  int cycles;
  @(posedge ctl_clk_out);
  #(DRIVE_DELAY_NS);
  s_axi_awaddr  = address;
  s_axi_wdata   = data;
  s_axi_wstrb   = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid  = 1'b1;
  write_valid_time = $realtime;
  cycles = 0;
  do begin
    @(posedge ctl_clk_out);
    cycles = cycles + 1;
  end while (s_axi_awready !== 1'b1 && cycles < AXI_CYCLE_LIMIT);
  #(DRIVE_DELAY_NS);
  s_axi_awvalid = 1'b0;
  s_axi_wvalid  = 1'b0;
  do begin
    @(posedge ctl_clk_out);
    cycles = cycles + 1;
  end while (s_axi_bvalid !== 1'b1 && cycles < AXI_CYCLE_LIMIT);
  write_response_time = $realtime;
  response = s_axi_bresp;
  if (cycles >= AXI_CYCLE_LIMIT) begin
    axi_timeouts = axi_timeouts + 1;
    response = 2'b11;
    $display("%t write to %h got no response", $realtime, address);
  end
endtask

task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
  int cycles;
  @(posedge ctl_clk_out);
  #(DRIVE_DELAY_NS);
  s_axi_araddr  = address;
  s_axi_arvalid = 1'b1;
  cycles = 0;
  do begin
    @(posedge ctl_clk_out);
    cycles = cycles + 1;
  end while (s_axi_arready !== 1'b1 && cycles < AXI_CYCLE_LIMIT);
  #(DRIVE_DELAY_NS);
  s_axi_arvalid = 1'b0;
  do begin
    @(posedge ctl_clk_out);
    cycles = cycles + 1;
  end while (s_axi_rvalid !== 1'b1 && cycles < AXI_CYCLE_LIMIT);
  data     = s_axi_rdata;
  response = s_axi_rresp;
  if (cycles >= AXI_CYCLE_LIMIT) begin
    axi_timeouts = axi_timeouts + 1;
    response = 2'b11;
    $display("%t read of %h got no response", $realtime, address);
  end
endtask
