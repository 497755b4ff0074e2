// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Scan chain shift and scan enable timing test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Width = 36;
`else
  localparam int Width = 4;
`endif

  localparam real    Period        = 10.0;
  localparam int     Margin        = 64;
  localparam int     ReportLimit   = 5;
  localparam int     CaptureRounds = 4;
  localparam int     LoadCycles    = 16;

  // Scan enable window and tester timing (ns)
  localparam real    CorePeriod    = 0.8889;
  localparam real    InputDelay    = 0.450;
  localparam real    EnableSetup   = 7 * CorePeriod - InputDelay;
  localparam real    EnableHold    = 0.600;
  localparam real    EnableDelay   = 4.0;

  logic             scan_clk  = 1'b0;
  logic             scan_en   = 1'b1;
  logic             scan_mode = 1'b1;
  logic [Width-1:0] scan_in   = '0;
  wire  [Width-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Functional clocks stay low and every reset is inactive, so only
  // scan_mode can open the clock paths. The lane's root gate enable is held
  // high, so that capture edges reach the lane as well as shift edges.
`ifdef SCAN_TOP
  fulmar_dpd dut (
    .clk_a         (1'b0),
    .clk_b         (1'b0),
    .scan_clk      (scan_clk),
    .obs_clk       (1'b0),
    .core_rst_n    (1'b1),
    .ctl_rst_n     (1'b1),
    .obs_rst_n     (1'b1),
    .rate_sel      (1'b0),
    .up_data       ('0),
    .dac_data      (),
    .obs_data      ('0),
    .obs_valid     (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .ctl_clk_out   (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  dpd_lane dut (
    .clk         (scan_clk),
    .clk_en      (1'b1),
    .rst_n       (1'b1),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .tbl_wr_en   (1'b0),
    .in_data     ('0),
    .obs_code    (),
    .obs_index   (),
    .out_data    (),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tbl_wr_addr ('0),
    .tbl_wr_data ('0)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain list
  // --------------------------------------------------------------------------

  int chain_count = 0;
  int flop_count  = 0;
  int length  [Width];
  bit present [Width];

  task automatic read_chains(input string path);
    int    handle;
    int    line_number;
    string line;
    int    index;
    int    chain_length;
    int    bit_in;
    int    bit_out;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: FAIL, cannot open chain file %s", path);
      $fatal(1);
    end

    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] != "c") begin
        continue;
      end
      if ($sscanf(line, "chain %d length %d input scan_in[%d] output scan_out[%d]",
                  index, chain_length, bit_in, bit_out) != 4
          || bit_in != bit_out || bit_in < 0 || bit_in >= Width || chain_length < 1
          || present[bit_in]) begin
        $display("scan: FAIL, %s line %0d not understood: %s", path, line_number, line);
        $fatal(1);
      end
      present[bit_in] = 1'b1;
      length[bit_in]  = chain_length;
      chain_count++;
      flop_count += chain_length;
    end
    $fclose(handle);

    for (int b = 0; b < Width; b++) begin
      if (!present[b]) begin
        $display("scan: FAIL, %s has no chain on scan_in[%0d]", path, b);
        $fatal(1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tester timing
  // --------------------------------------------------------------------------

  // scan_en takes enable_next at enable_delay after each rising edge. The
  // tester moves it 4 ns after the edge, the latest that the shift
  // constraints allow. The value is read on the edge, so the main sequence
  // may set the next one at any time within the period.
  bit  enable_next  = 1'b1;
  real enable_delay = EnableDelay;

  task automatic read_tester(input string path);
    int    handle;
    int    line_number;
    string line;
    real   value;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: FAIL, cannot open tester timing file %s", path);
      $fatal(1);
    end

    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "enable_delay_ns %f", value) != 1 || value <= 0.0 || value >= Period) begin
        $display("scan: FAIL, %s line %0d not understood: %s", path, line_number, line);
        $fatal(1);
      end
      enable_delay = value;
    end
    $fclose(handle);
  endtask

  always @(posedge scan_clk) begin : drive_enable
    bit value;

    value = enable_next;
    #(enable_delay);
    scan_en = value;
  end

  task automatic clock_cycle();
    #(Period / 2) scan_clk = 1'b1;
    #(Period / 2) scan_clk = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Scan enable timing
  // --------------------------------------------------------------------------

  // The lane's repair constraints time scan_en on core_clk, with an input
  // delay of 0 to 450 ps after the mean clock arrival at the registers and
  // multicycles of 7 for setup and 6 for hold. The setup check is at the
  // seventh core edge after launch, which leaves 7 x 888.9 - 450 = 5,772 ps
  // for the buffer tree. The hold multicycle moves the hold check back from
  // edge 6 to edge 0, the launch edge itself, so a change is safe once that
  // edge has reached the registers.
  //
  // In shift both hold when every scan_en change at the ports comes at least
  // 5,772 ps before the next rising scan_clk edge and at least 600 ps after
  // the previous one. The registers see each edge later than the ports by
  // the insertion delay, which makes the setup bound conservative, and the
  // 600 ps insertion limit covers the hold side. scan_en must also stay
  // still outside shift, where the rate modes hold it low by case analysis.
  realtime last_rise        = 0.0;
  realtime last_change      = 0.0;
  bit      rise_seen        = 1'b0;
  bit      change_pending   = 1'b0;
  int      enable_changes   = 0;
  int      setup_violations = 0;
  int      hold_violations  = 0;
  int      mode_violations  = 0;
  int      checks_run       = 0;
  int      checks_passed    = 0;

  always @(posedge scan_clk) begin
    if (change_pending) begin
      checks_run++;
      assert ($realtime - last_change >= EnableSetup) checks_passed++;
      else begin
        setup_violations++;
        if (setup_violations <= ReportLimit) begin
          $display("scan: scan_en setup violation, changed %.3f ns before the edge at %.3f ns (at least %.3f ns)",
                   $realtime - last_change, $realtime, EnableSetup);
        end
      end
    end
    change_pending = 1'b0;
    last_rise      = $realtime;
    rise_seen      = 1'b1;
  end

  // Changes before the first edge only set up the test
  always @(scan_en) begin
    if (rise_seen) begin
      enable_changes++;
      checks_run += 2;

      assert (scan_mode) checks_passed++;
      else begin
        mode_violations++;
        if (mode_violations <= ReportLimit) begin
          $display("scan: scan_en changed at %.3f ns with scan_mode low", $realtime);
        end
      end

      assert ($realtime - last_rise >= EnableHold) checks_passed++;
      else begin
        hold_violations++;
        if (hold_violations <= ReportLimit) begin
          $display("scan: scan_en hold violation, changed %.3f ns after the edge at %.3f ns (at least %.3f ns)",
                   $realtime - last_rise, last_rise, EnableHold);
        end
      end

      last_change    = $realtime;
      change_pending = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets a walking one, an alternating run and a pseudo-random
  // run, each of chain length plus margin. A stage that is missing or added
  // moves the walking one by a cycle, so the length is checked exactly. The
  // walking one and the random run differ between chains, so that two
  // crossed chains of equal length are told apart.
  function automatic bit pattern_bit(int chain_bit, int position, int run);
    int          phase;
    int          offset;
    logic [31:0] state;

    phase  = position / run;
    offset = position % run;
    case (phase)
      0:       return offset == 1 + chain_bit;
      1:       return offset[0];
      default: begin
        state = 32'h1234_5678 ^ (chain_bit << 16) ^ offset;
        state = state * 32'h9E37_79B1;
        return state[27] ^ state[13];
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int run       [Width];
  int mismatches[Width];
  int total_mismatches = 0;

  initial begin
    string path;
    int    netlist_flops;
    int    cycle;
    int    longest;
    bit    expected;
    int    position;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    read_chains(path);

    if ($value$plusargs("tester=%s", path)) begin
      read_tester(path);
    end
    $display("scan: scan_en moves %.3f ns after each rising scan_clk edge", enable_delay);

    // Flop count against the netlist
    if (!$value$plusargs("flops=%d", netlist_flops)) begin
      $display("scan: FAIL, no +flops=COUNT given");
      $fatal(1);
    end
    if (netlist_flops != flop_count) begin
      $display("scan: FAIL, the netlist has %0d scan flip-flops and the chains %0d", netlist_flops, flop_count);
      $fatal(1);
    end

    longest = 0;
    for (int b = 0; b < Width; b++) begin
      run[b] = length[b] + Margin;
      if (longest < 3 * run[b] + length[b]) begin
        longest = 3 * run[b] + length[b];
      end
    end

    // Load and capture
    for (int round = 0; round < CaptureRounds; round++) begin
      for (int load = 0; load < LoadCycles; load++) begin
        scan_in     = Width'({$urandom, $urandom});
        enable_next = load < LoadCycles - 1;
        clock_cycle();
      end
      enable_next = 1'b1;
      clock_cycle();
    end

    // scan_in changes at the falling edge, and scan_out is sampled just
    // before the next rising edge. Every SDFH stage inverts, so a chain of
    // odd length delivers the complement of what entered.
    for (cycle = 0; cycle < longest; cycle++) begin
      for (int b = 0; b < Width; b++) begin
        scan_in[b] = cycle < 3 * run[b] ? pattern_bit(b, cycle, run[b]) : 1'b0;
      end
      #(Period / 2) scan_clk = 1'b1;
      #(Period / 2 - 0.1);

      for (int b = 0; b < Width; b++) begin
        position = cycle - length[b] + 1;
        if (position < 0 || position >= 3 * run[b]) begin
          continue;
        end
        expected = pattern_bit(b, position, run[b]) ^ length[b][0];
        if (scan_out[b] !== expected) begin
          mismatches[b]++;
          if (mismatches[b] <= ReportLimit) begin
            $display("scan: scan_out[%0d] cycle %0d bit %0d reads %b, expected %b",
                     b, cycle, position, scan_out[b], expected);
          end
        end
      end
      #0.1 scan_clk = 1'b0;
    end

    // Result
    for (int b = 0; b < Width; b++) begin
      $display("scan: scan_in[%0d]  length %5d  mismatches %0d", b, length[b], mismatches[b]);
      total_mismatches += mismatches[b];
    end
    $display("scan: %0d chains, %0d flops, %0d mismatches", chain_count, flop_count, total_mismatches);
    $display("scan: scan_en  changes %0d  setup violations %0d  hold violations %0d  mode violations %0d",
             enable_changes, setup_violations, hold_violations, mode_violations);

    // A build without assertions runs no checks, which must not pass
    if (checks_passed + setup_violations + hold_violations + mode_violations != checks_run) begin
      $display("scan: FAIL, %0d of %0d scan enable checks ran", checks_passed + setup_violations
               + hold_violations + mode_violations, checks_run);
      $fatal(1);
    end
    if (enable_changes != 2 * CaptureRounds) begin
      $display("scan: FAIL, scan_en changed %0d times, expected %0d", enable_changes, 2 * CaptureRounds);
      $fatal(1);
    end
    if (total_mismatches != 0 || setup_violations != 0 || hold_violations != 0 || mode_violations != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
