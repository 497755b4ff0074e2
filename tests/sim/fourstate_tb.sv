// ----------------------------------------------------------------------------
// fourstate_tb.sv    Four-state reset run of fulmar_dpd
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real RESET_LENGTH_NS = 8.0;

  localparam logic [15:0] ADDR_ID     = 16'h000;
  localparam logic [15:0] ADDR_CTRL   = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h018;
  localparam logic [31:0] ID_VALUE    = 32'h4650_0100;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic         scan_clk = 1'b0;
  logic         obs_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
  logic         obs_rst_n = 1'b1;
  logic         rate_sel = 1'b0;
  logic [511:0] up_data;
  wire  [511:0] dac_data;
  logic [47:0]  obs_data;
  logic         obs_valid = 1'b0;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  wire          ctl_clk_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  `include "sim_bench.svh"

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // s_axi_rdata and dac_data carry data. dac_data is checked only at the end
  // of core reset, where it must be 0.
  wire [47:0] control_outputs = {
    ctl_clk_out,
    s_axi_awready,
    s_axi_wready,
    s_axi_bresp,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rresp,
    s_axi_rvalid,
    scan_out
  };

  int  unknown_errors = 0;
  int  reset_errors = 0;
  int  access_errors = 0;
  int  unknown_reports = 0;
  bit  monitor_on = 1'b0;

  // Both edges of clk_a are sampled, which catches every change of ctl_clk_out.
  always @(clk_a) begin
    if (monitor_on && $isunknown(control_outputs)) begin
      unknown_errors = unknown_errors + 1;
      if (unknown_reports < 10) begin
        unknown_reports = unknown_reports + 1;
        $display("%t unknown control output: ctl_clk_out %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b scan_out %h",
                 $realtime, ctl_clk_out, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                 s_axi_arready, s_axi_rresp, s_axi_rvalid, scan_out);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data inputs
  // --------------------------------------------------------------------------

  // Data inputs stay unknown until the resets are asserted, as from an
  // upstream block that is itself still in reset.
  bit data_driven = 1'b0;

  always @(posedge clk_a) begin
    if (data_driven) begin
      for (int word = 0; word < 16; word++) begin
        up_data[32*word +: 32] <= #(DRIVE_DELAY_NS) $urandom;
      end
    end
  end

  always @(posedge obs_clk) begin
    if (data_driven) begin
      obs_data <= #(DRIVE_DELAY_NS) {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [1:0]  response;
  real         reset_length_ns = RESET_LENGTH_NS;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("reset_ns=%f", reset_length_ns));
    $display("fourstate: all state unknown, clocks running, resets high");
    #20.0;

    // Minimum-length reset of all three domains
    // A length of 0 leaves the resets high, which must fail.
    data_driven = 1'b1;
    obs_valid   = 1'b1;
    if (reset_length_ns > 0.0) begin
      core_rst_n = 1'b0;
      ctl_rst_n  = 1'b0;
      obs_rst_n  = 1'b0;
      #(reset_length_ns - 0.001);
    end

    // Outputs held by the resets
    if (dac_data !== '0) begin
      reset_errors = reset_errors + 1;
      $display("%t dac_data is not 0 at the end of core reset: %0d unknown bits",
               $realtime, count_unknown(dac_data));
    end
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
      reset_errors = reset_errors + 1;
      $display("%t AXI ready given at the end of ctl reset: awready %b wready %b arready %b",
               $realtime, s_axi_awready, s_axi_wready, s_axi_arready);
    end
    #0.001;
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    obs_rst_n  = 1'b1;
    $display("%t resets released after %.1f ns", $realtime, reset_length_ns);

    // The ctl reset synchronizer releases on the second or third ctl_clk edge.
    repeat (3) @(posedge ctl_clk_out);
    $display("%t control outputs checked from the third ctl_clk_out edge after release", $realtime);
    monitor_on = 1'b1;

    // Register access after reset
    axi_read(ADDR_ID, read_value, response);
    if (response !== 2'b00 || read_value !== ID_VALUE) begin
      access_errors = access_errors + 1;
      $display("%t ID read returned %h with response %b", $realtime, read_value, response);
    end

    axi_write(ADDR_CTRL, 32'h0000_0340, response);
    if (response !== 2'b00) begin
      access_errors = access_errors + 1;
      $display("%t CTRL write returned response %b", $realtime, response);
    end

    axi_read(ADDR_CTRL, read_value, response);
    if (response !== 2'b00 || read_value !== 32'h0000_0340) begin
      access_errors = access_errors + 1;
      $display("%t CTRL read returned %h with response %b", $realtime, read_value, response);
    end

    axi_read(ADDR_STATUS, read_value, response);
    if (response !== 2'b00) begin
      access_errors = access_errors + 1;
      $display("%t STATUS read returned response %b", $realtime, response);
    end
    $display("%t STATUS %h (%0d unknown bits)", $realtime, read_value, count_unknown({480'b0, read_value}));

    #1500.0;

    finish_run();
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic finish_run();
    monitor_on = 1'b0;
    if (unknown_errors + reset_errors + access_errors == 0) begin
      $display("FOURSTATE PASS: no unknown control output after a %.1f ns reset, checked to %t",
               reset_length_ns, $realtime);
      $finish;
    end else begin
      $fatal(1, "FOURSTATE FAIL: %0d unknown control outputs after reset, %0d outputs wrong at the end of reset, %0d access errors",
             unknown_errors, reset_errors, access_errors);
    end
  endtask

  function automatic int count_unknown(input logic [511:0] value);
    int total = 0;
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(value[i])) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  initial begin
    #5000.0;
    $display("%t time-out", $realtime);
    access_errors = access_errors + 1;
    finish_run();
  end

endmodule
