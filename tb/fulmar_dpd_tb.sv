// ----------------------------------------------------------------------------
// fulmar_dpd_tb.sv    Self-checking testbench of the fulmar_dpd top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fulmar_dpd_tb;

  import dpd_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID          = 16'h000;
  localparam logic [15:0] ADDR_CTRL        = 16'h004;
  localparam logic [15:0] ADDR_LANE_EN     = 16'h008;
  localparam logic [15:0] ADDR_GAIN        = 16'h00c;
  localparam logic [15:0] ADDR_DELAY_A     = 16'h010;
  localparam logic [15:0] ADDR_DELAY_B     = 16'h014;
  localparam logic [15:0] ADDR_STATUS      = 16'h018;
  localparam logic [15:0] ADDR_ACC_CMD     = 16'h020;
  localparam logic [15:0] ADDR_ACC_WDATA   = 16'h024;
  localparam logic [15:0] ADDR_ACC_RDATA   = 16'h028;
  localparam logic [15:0] ADDR_CNT_RETIRE  = 16'h030;
  localparam logic [15:0] ADDR_CNT_DROP    = 16'h034;
  localparam logic [15:0] ADDR_CNT_DISCARD = 16'h038;
  localparam logic [15:0] ADDR_CNT_FLUSH   = 16'h03c;
  localparam logic [15:0] ADDR_ERR_SUM     = 16'h040;
  localparam logic [15:0] ADDR_PAIR_COUNT  = 16'h044;
  localparam logic [15:0] ADDR_FIFO_LEVEL  = 16'h048;

  localparam logic [31:0] ID_VALUE         = 32'h4650_0100;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // STATUS fields
  localparam int STATUS_RATE     = 4;
  localparam int STATUS_DRAIN    = 5;
  localparam int STATUS_REFRESH  = 6;
  localparam int STATUS_BUSY     = 7;
  localparam int STATUS_REALIGN  = 8;
  localparam int STATUS_RUNNING  = 9;
  localparam int STATUS_IN_RESET = 10;

  // ACC_CMD operations
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_CLEAR = 3;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  // The counter run sends about 280,000 observed samples.
  localparam int  HISTORY         = 1 << 19;
  localparam real RESET_LENGTH_NS = 8.0;
  localparam real DRIVE_SKEW_NS   = 0.1;
  localparam real SAMPLE_SKEW_NS  = 0.05;

  // A flagged entry waits at most 128 cycles for the picker, and its commit
  // reaches the DAC output within about 10 more.
  localparam int  COMMIT_LATENCY  = 160;
  localparam int  COMMIT_SLACK    = 16;

  // ACC_CMD writes against a rate change, then against a channel change
  localparam int  RACE_READ_STEPS    = 48;
  localparam int  RACE_WRITE_STEPS   = 16;
  localparam int  RACE_CHANNEL_STEPS = 16;

  // Mean |err| of a pair below this marks the loop delay. With GAIN within
  // 12.5% of 1.0 an aligned pair stays under about 5,000, and a misaligned
  // pair of random codes averages about 21,800.
  localparam int  SWEEP_THRESHOLD = 10000;

  // CNT_RETIRE and PAIR_COUNT first carry into the upper half of their high
  // part at 2^18 counts. The counter run adapts at two updates a cycle for
  // half that many cycles and a margin of 512.
  localparam int  COUNTER_CARRY   = 1 << 18;
  localparam int  CARRY_CYCLES    = COUNTER_CARRY / 2 + 512;

  // Accumulators read per table after power-up, and the loop delay in
  // samples of the channel change with adaptation
  localparam int  SAMPLED_ENTRIES = 8;
  localparam int  LONG_DELAY      = 400;

  // Lane stimulus modes
  localparam int MODE_RANDOM    = 0;
  localparam int MODE_CONSTANT  = 1;
  localparam int MODE_ALTERNATE = 2;
  localparam int MODE_BANK      = 3;
  localparam int MODE_FOCUS     = 4;
  localparam int MODE_WRAP      = 5;
  localparam int MODE_RETURN    = 6;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk_a        = 1'b0;
  logic         clk_b        = 1'b0;
  logic         scan_clk     = 1'b0;
  logic         obs_clk      = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         ctl_rst_n    = 1'b0;
  logic         obs_rst_n    = 1'b0;
  logic         rate_sel     = 1'b0;
  logic [511:0] up_data      = '0;
  logic [511:0] dac_data;
  logic [47:0]  obs_data     = '0;
  logic         obs_valid    = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata  = '0;
  logic [3:0]   s_axi_wstrb  = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         ctl_clk_out;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [35:0]  scan_in      = '0;
  logic [35:0]  scan_out;

  // Inputs are written only by module processes, because Verilator does not
  // re-evaluate logic after a class method writes a module variable. The
  // procedures set these levels and signal drive_change.
  logic         core_reset_drive = 1'b0;
  logic         ctl_reset_drive  = 1'b0;
  logic         obs_reset_drive  = 1'b0;
  logic         rate_drive       = 1'b0;
  logic [47:0]  receiver_word    = '0;
  logic         receiver_valid   = 1'b0;

  event         drive_change;

  always @(drive_change) begin
    core_rst_n = core_reset_drive;
    ctl_rst_n  = ctl_reset_drive;
    obs_rst_n  = obs_reset_drive;
    rate_sel   = rate_drive;
  end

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
  // Run settings
  // --------------------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         period_a       = 0.8889;
  real         period_b       = 1.3333;
  real         watchdog_ns    = 200000.0;
  bit          clocks_started = 1'b0;
  bit          dut_started    = 1'b0;
  bit          released_once  = 1'b0;
  logic        reference_a    = 1'b0;
  bit          clock_a_hold   = 1'b0;
  bit          failed         = 1'b0;
  int unsigned random_state   = 1;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  // core edges
  event        core_tick;
  event        ctl_tick;
  longint      edge_count         = 0;
  longint      ctl_edge_count     = 0;
  realtime     last_ctl_toggle    = 0.0;
  realtime     shortest_ctl_phase = 1.0e9;

  // upconverter stimulus
  int          lane_mode     [8];
  logic [15:0] lane_constant [8];
  logic [4:0]  focus_bins    [4];
  int          focus_count   = 1;
  logic [1:0]  bank_choice   = '0;
  logic [63:0] input_history [8][16];
  logic [63:0] output_last   [8];

  // Each lane entry holds its expected value. While a change is on its way an
  // entry also accepts its older values, and an entry of unknown value, or one
  // of the lane being adapted, is checked only for a possible correction.
  logic [9:0]  table_value       [8][128];
  bit          table_known       [8][128];
  logic [9:0]  table_old         [8][128][4];
  int          table_old_count   [8][128];
  longint      table_settle      [8][128];
  longint      table_any_until   [8][128];
  bit          lane_checked      [8];
  bit          lane_free         [8];
  bit          lane_enable_model [8];
  longint      lane_hold_until   [8];
  longint      samples_checked   [8];
  bit          reset_window       = 1'b0;
  longint      reset_window_until = 0;
  bit          refresh_expected   = 1'b0;
  longint      core_release_edge  = 0;
  longint      check_window_edges = 0;
  bit          check_window_on    = 1'b0;

  // The receiver sees the DAC output of one channel, phases 0 and 2, through a
  // per-bin nonlinearity, and sends four 12-bit samples per obs_clk edge after
  // a loop delay counted in samples. Each sample keeps the code and table
  // index that produced it, so every update of the engine can be recomputed.
  typedef struct packed {
    logic        is_real;
    logic [2:0]  channel;
    logic [6:0]  index;
    logic [15:0] code;
    logic [11:0] observed;
  } observation_t;

  observation_t receiver_queue [$];
  int           receiver_channel     = 0;
  int           receiver_delay       = 4;
  bit           receiver_on          = 1'b0;
  bit           receiver_send_enable = 1'b1;
  bit           receiver_filler      = 1'b0;
  bit           observe_rate_b       = 1'b0;
  bit           observe_fast         = 1'b0;
  real          observe_phase        = 0.5;
  int           sent_count           = 0;
  int           nonlinearity     [32];
  bit           history_real     [HISTORY];
  logic [2:0]   history_channel  [HISTORY];
  logic [6:0]   history_index    [HISTORY];
  logic [15:0]  history_code     [HISTORY];
  logic [11:0]  history_observed [HISTORY];
  longint       history_edge     [HISTORY];

  // lane values seen while a table adapts
  localparam int SEEN = 65536;
  int           seen_lane  = -1;
  int           seen_count = 0;
  longint       seen_edge  [SEEN];
  logic [6:0]   seen_entry [SEEN];
  logic [9:0]   seen_value [SEEN];

  // register interface
  bit           axi_backpressure  = 1'b0;
  bit           write_locked      = 1'b0;
  bit           write_pending     = 1'b0;
  bit           read_locked       = 1'b0;
  bit           read_pending      = 1'b0;
  longint       write_accept_edge = 0;
  int           ctl_reset_edges   = 0;
  event         write_accepted;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic [1:0]   write_response;
  logic [15:0]  read_address;
  logic [31:0]  read_result;
  logic [1:0]   read_response;

  // register model
  logic [31:0]  model_ctrl;
  logic [31:0]  model_lane_en;
  logic [31:0]  model_gain;
  logic [31:0]  model_delay_a;
  logic [31:0]  model_delay_b;
  logic [31:0]  model_acc_cmd;
  logic [31:0]  model_acc_wdata;
  bit           rate_model      = 1'b0;
  bit           adapt_model     = 1'b0;
  int           step_model      = 0;
  int           core_channel    = 0;
  int           epoch_advances  = 0;

  // accumulators
  logic [23:0]  acc_model [8][128];
  bit           acc_known [8][128];

  // The bench knows the code, index and observed value of every sample it
  // sent, so the updates of an adaptation window are known up to where the
  // window starts and ends. A window is accepted when some start and length
  // give exactly the accumulators read back. With drops the queues are
  // replayed, taking slot pairs as consecutive observed samples.
  logic [23:0]  readback_value      [128];
  bit           readback_valid      [128];
  bit           readback_excluded   [128];
  logic [23:0]  acc_before          [128];
  logic [23:0]  predicted           [128];
  bit           predicted_ambiguous [128];
  int           window_matches      = 0;
  int           window_first;
  int           window_length;
  logic [15:0]  search_gain;
  int           search_step;
  int           search_table;
  bit           search_drops;
  int           host_bank        = -1;
  int           host_offset      = 0;
  int           search_arguments    [4];

  // loop delay and windows
  int           delay_offset = 48;
  int           delay_found  = 0;
  int           last_retired;
  int           last_dropped;
  int           last_discarded;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_a follows the DAC reference except while clock_a_hold is set. The
  // hold takes effect after a full high phase and ends before a full one, and
  // obs_clk stays on the reference.
  initial begin : clock_a_source
    wait (clocks_started);
    forever begin
      #(period_a / 2.0);
      reference_a = ~reference_a;
      if (!clock_a_hold)
        clk_a = reference_a;
      else if (!reference_a)
        clk_a = 1'b0;
    end
  end

  initial begin : clock_b_source
    wait (clocks_started);
    forever #(period_b / 2.0) clk_b = ~clk_b;
  end

  // The receiver is clocked from the DAC reference, so obs_clk toggles once per
  // DAC clock period with a fixed offset and runs at half the core rate.
  initial begin : observation_clock
    wait (clocks_started);
    forever begin
      if (observe_rate_b) begin
        if (observe_fast)
          @(clk_b);
        else
          @(posedge clk_b);
      end
      else begin
        if (observe_fast)
          @(reference_a);
        else
          @(posedge reference_a);
      end
      #((observe_rate_b ? period_b : period_a) * observe_phase * (observe_fast ? 0.5 : 1.0));
      obs_clk = ~obs_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Core cycles
  // --------------------------------------------------------------------------
  // ctl_clk_out toggles on every rising edge of core_clk, so each of its edges
  // marks one core cycle. A core_clk pulse under 440 ps would show as a
  // ctl_clk_out phase under 880 ps.
  // From a random start both clock select enables can be set until core
  // reset has cleared one, so the phase check starts at the first release
  // of the resets.
  always @(ctl_clk_out) begin
    if (clocks_started && released_once && last_ctl_toggle > 0.0) begin
      if ($realtime - last_ctl_toggle < shortest_ctl_phase)
        shortest_ctl_phase = $realtime - last_ctl_toggle;
      if ($realtime - last_ctl_toggle < 0.87)
        bench.fail($sformatf("ctl_clk_out phase of %0.3f ns, a core_clk pulse under 440 ps",
                             $realtime - last_ctl_toggle));
    end
    last_ctl_toggle = $realtime;
    #(SAMPLE_SKEW_NS);
    bench.core_edge();
    for (int lane = 0; lane < 8; lane++)
      up_data[64 * lane +: 64] = input_history[lane][edge_count & 15];
  end

  always @(posedge ctl_clk_out) begin
    ctl_edge_count++;
    -> ctl_tick;
  end

  always @(posedge obs_clk) begin
    #(SAMPLE_SKEW_NS);
    bench.receiver_send();
    obs_data  = receiver_word;
    obs_valid = receiver_valid;
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master on ctl_clk_out
  // --------------------------------------------------------------------------
  // One process for each direction drives the AXI ports, for the reason given
  // at the reset inputs. Outputs change 100 ps after an edge and the slave's outputs are
  // read just after that, so a ready seen then is taken at the next edge.
  // A transaction that ctl reset cuts off is given up with response 2'b11,
  // because the slave loses it. One begun inside ctl reset is held until the
  // slave takes it.
  localparam logic [1:0] RESP_LOST = 2'b11;

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // B or R channel, sometimes after a wait
  task automatic response_cycles(input bit read, input logic [15:0] address, inout int waited,
                                 inout logic [31:0] data, inout logic [1:0] response);
    int hold;
    bit valid;
    hold = axi_backpressure ? bench.random_range(0, 2) : 0;
    forever begin
      #0.02;
      if (!ctl_rst_n) begin
        axi_drop();
        return;
      end
      valid = read ? s_axi_rvalid : s_axi_bvalid;
      if (valid && hold > 0)
        hold--;
      if (read)
        s_axi_rready = hold == 0;
      else
        s_axi_bready = hold == 0;
      if (valid && hold == 0) begin
        if (read)
          data = s_axi_rdata;
        response = read ? s_axi_rresp : s_axi_bresp;
        @(posedge ctl_clk_out);
        #(DRIVE_SKEW_NS);
        if (read)
          s_axi_rready = 1'b0;
        else
          s_axi_bready = 1'b0;
        return;
      end
      @(posedge ctl_clk_out);
      #(DRIVE_SKEW_NS);
      waited++;
      if (waited > 400)
        bench.fail($sformatf("AXI response for %03h never came", address));
    end
  endtask

  task automatic write_cycles(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    bit          address_taken;
    bit          data_taken;
    bit          address_next;
    bit          data_next;
    bit          held;
    int          waited;
    logic [31:0] unused_data;
    @(posedge ctl_clk_out);
    #(DRIVE_SKEW_NS);
    held          = !ctl_rst_n;
    waited        = 0;
    response      = RESP_LOST;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = 1'b1;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    while (!(address_taken && data_taken)) begin
      #0.02;
      address_next = s_axi_awvalid && s_axi_awready;
      data_next    = s_axi_wvalid && s_axi_wready;
      @(posedge ctl_clk_out);
      if (address_next || data_next) begin
        write_accept_edge = edge_count;
        -> write_accepted;
      end
      #(DRIVE_SKEW_NS);
      if (!held)
        waited++;
      if (waited > 400)
        bench.fail($sformatf("AXI write to %03h never accepted", address));
      if (!held && !ctl_rst_n) begin
        axi_drop();
        return;
      end
      if (ctl_rst_n)
        held = 1'b0;
      if (address_next) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_next) begin
        data_taken   = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end

    response_cycles(1'b0, address, waited, unused_data, response);
  endtask

  task automatic read_cycles(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    bit held;
    int waited;
    @(posedge ctl_clk_out);
    #(DRIVE_SKEW_NS);
    held          = !ctl_rst_n;
    waited        = 0;
    response      = RESP_LOST;
    data          = '0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      #0.02;
      taken = s_axi_arready;
      @(posedge ctl_clk_out);
      #(DRIVE_SKEW_NS);
      if (!held)
        waited++;
      if (waited > 400)
        bench.fail($sformatf("AXI read of %03h never accepted", address));
      if (!held && !ctl_rst_n) begin
        axi_drop();
        return;
      end
      if (ctl_rst_n)
        held = 1'b0;
      if (taken) begin
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    response_cycles(1'b1, address, waited, data, response);
  endtask

  initial begin : axi_write_master
    forever begin
      wait (write_pending);
      write_cycles(write_address, write_data, write_strobe, write_response);
      write_pending = 1'b0;
    end
  end

  initial begin : axi_read_master
    forever begin
      wait (read_pending);
      read_cycles(read_address, read_result, read_response);
      read_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // ctl_clk_out in scan mode
  // --------------------------------------------------------------------------
  // Run before the functional clocks start, with every reset asserted. In
  // scan mode core_clk carries scan_clk and the divide is bypassed.
  localparam real SCAN_PERIOD_NS = 10.0;

  task automatic scan_clock_check();
    scan_mode = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    for (int half = 0; half < 16; half++) begin
      scan_clk = ~scan_clk;
      #0.5;
      if (ctl_clk_out !== scan_clk)
        bench.fail($sformatf("ctl_clk_out %b with scan_clk %b in scan mode", ctl_clk_out, scan_clk));
      #(SCAN_PERIOD_NS / 2.0 - 0.5);
    end
    scan_mode = 1'b0;
  endtask

  // no ready or response in ctl reset, after its synchronizer
  always @(posedge ctl_clk_out) begin
    if (!ctl_rst_n)
      ctl_reset_edges++;
    else
      ctl_reset_edges = 0;
    if (ctl_reset_edges > 3 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      bench.fail("AXI ready or valid while ctl reset is active");
  end

  // --------------------------------------------------------------------------
  // Procedures
  // --------------------------------------------------------------------------
  // The procedures are methods of one object, so that each is compiled once
  // and not copied into every place it is called from.
  class procedures;

    // --------------------------------------------------------------------------
    // Reset and rate inputs
    // --------------------------------------------------------------------------
    function automatic void drive_core_rst_n(logic level);
      core_reset_drive = level;
      -> drive_change;
    endfunction

    function automatic void drive_ctl_rst_n(logic level);
      ctl_reset_drive = level;
      -> drive_change;
    endfunction

    function automatic void drive_obs_rst_n(logic level);
      obs_reset_drive = level;
      -> drive_change;
    endfunction

    function automatic void drive_rate_sel(logic level);
      rate_drive = level;
      -> drive_change;
    endfunction

    // --------------------------------------------------------------------------
    // Random numbers and messages
    // --------------------------------------------------------------------------
    function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(random32() % span);
    endfunction

    function automatic void fail(string message);
      if (!failed)
        $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
      failed = 1'b1;
      $finish;
    endfunction

    function automatic void note(string message);
      $display("%0.3f ns %s", $realtime, message);
    endfunction

    // --------------------------------------------------------------------------
    // Waiting
    // --------------------------------------------------------------------------
    task automatic wait_core(input int cycles);
      repeat (cycles) @(core_tick);
    endtask

    task automatic wait_ctl(input int cycles);
      repeat (cycles) @(ctl_tick);
    endtask

    // --------------------------------------------------------------------------
    // Upconverter stimulus
    // --------------------------------------------------------------------------
    function automatic logic [15:0] sample_of_bin(logic [4:0] bin);
      logic [10:0] low;
      low = 11'(random32());
      return {~bin[4], bin[3:0], low};
    endfunction

    function automatic logic [15:0] sample_of_previous(logic [1:0] previous);
      logic [13:0] low;
      low = 14'(random32());
      return {~previous[1], previous[0], low};
    endfunction

    // Phases 1 and 3 set the banks of the observed phases 2 and 0. Keeping them
    // in opposite bank halves puts the two updates of every cycle in different
    // banks, whichever pair of observed samples shares a cycle.
    function automatic logic [63:0] lane_word(int lane);
      logic [63:0] word;
      logic [1:0]  low_bank;
      logic [1:0]  high_bank;
      word = {random32(), random32()};
      case (lane_mode[lane])
        MODE_CONSTANT: word = {4{lane_constant[lane]}};
        MODE_ALTERNATE: begin
          low_bank  = {1'b0, 1'(random32())};
          high_bank = {1'b1, 1'(random32())};
          word[31:16] = sample_of_previous(low_bank);
          word[63:48] = sample_of_previous(high_bank);
        end
        MODE_BANK: begin
          word[31:16] = sample_of_previous(bank_choice);
          word[63:48] = sample_of_previous(bank_choice);
        end
        MODE_FOCUS: begin
          low_bank  = {1'b0, 1'(random32())};
          high_bank = {1'b1, 1'(random32())};
          word[15:0]  = sample_of_bin(focus_bins[random_range(0, focus_count - 1)]);
          word[47:32] = sample_of_bin(focus_bins[random_range(0, focus_count - 1)]);
          word[31:16] = sample_of_previous(low_bank);
          word[63:48] = sample_of_previous(high_bank);
        end
        MODE_WRAP: begin
          word[15:0]  = sample_of_bin({4'b1111, 1'(random32())});
          word[31:16] = sample_of_previous(2'b01);
          word[47:32] = sample_of_bin(random_range(0, 7) == 0 ? 5'd1 : 5'd30);
          word[63:48] = sample_of_previous({1'b1, 1'(random32())});
        end
        MODE_RETURN: begin
          word[15:0]  = sample_of_bin(random_range(0, 7) == 0 ? 5'd1 : {4'b1111, 1'(random32())});
          word[31:16] = sample_of_previous(2'b01);
          word[47:32] = sample_of_bin(5'd30);
          word[63:48] = sample_of_previous({1'b1, 1'(random32())});
        end
        default: ;
      endcase
      return word;
    endfunction

    // --------------------------------------------------------------------------
    // Lane table model
    // --------------------------------------------------------------------------
    function automatic void table_expect(int lane, int entry, logic [9:0] value, int settle);
      longint deadline;
      deadline = edge_count + settle;
      if (table_known[lane][entry] && table_value[lane][entry] == value && edge_count >= table_settle[lane][entry]
          && edge_count >= table_any_until[lane][entry])
        return;
      if (!table_known[lane][entry]) begin
        table_known[lane][entry]     = 1'b1;
        table_old_count[lane][entry] = 0;
        if (table_any_until[lane][entry] < deadline)
          table_any_until[lane][entry] = deadline;
      end
      else if (table_value[lane][entry] != value || edge_count < table_settle[lane][entry]) begin
        if (edge_count >= table_settle[lane][entry])
          table_old_count[lane][entry] = 0;
        if (table_old_count[lane][entry] < 4) begin
          table_old[lane][entry][table_old_count[lane][entry]] = table_value[lane][entry];
          table_old_count[lane][entry]++;
        end
        else if (table_any_until[lane][entry] < deadline)
          table_any_until[lane][entry] = deadline;
      end
      table_value[lane][entry] = value;
      if (table_settle[lane][entry] < deadline)
        table_settle[lane][entry] = deadline;
    endfunction

    function automatic void table_forget(int lane, int entry);
      table_known[lane][entry] = 1'b0;
    endfunction

    function automatic bit entry_accepts(int lane, logic [6:0] entry, logic [15:0] sample, logic [15:0] got);
      if (!table_known[lane][entry] || edge_count < table_any_until[lane][entry])
        return correction_possible(sample, got);
      if (got == corrected_sample(sample, table_value[lane][entry]))
        return 1'b1;
      if (edge_count < table_settle[lane][entry])
        for (int index = 0; index < table_old_count[lane][entry]; index++)
          if (got == corrected_sample(sample, table_old[lane][entry][index]))
            return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit correction_possible(logic [15:0] sample, logic [15:0] got);
      int difference;
      if (got == 16'h7fff)
        return int'($signed(sample)) >= 32767 - 511;
      if (got == 16'h8000)
        return int'($signed(sample)) <= -32768 + 512;
      difference = int'($signed(got)) - int'($signed(sample));
      return difference >= -512 && difference <= 511;
    endfunction

    function automatic bit sample_accepts(int lane, logic [6:0] entry, logic [15:0] sample, logic [15:0] got);
      if (lane_free[lane])
        return correction_possible(sample, got);
      return entry_accepts(lane, entry, sample, got);
    endfunction

    function automatic string entry_text(int lane, logic [6:0] entry);
      string text;
      if (!table_known[lane][entry])
        return "unknown";
      text = $sformatf("%0d", $signed(table_value[lane][entry]));
      if (edge_count < table_settle[lane][entry])
        for (int index = 0; index < table_old_count[lane][entry]; index++)
          text = {text, $sformatf(" or %0d", $signed(table_old[lane][entry][index]))};
      return text;
    endfunction

    // --------------------------------------------------------------------------
    // DAC output check
    // --------------------------------------------------------------------------
    function automatic void check_lanes(logic [511:0] dac);
      logic [63:0] now_in;
      logic [63:0] before_in;
      logic [63:0] got_word;
      logic [15:0] sample;
      logic [15:0] previous;
      logic [15:0] got;
      logic [6:0]  entry;
      logic [6:0]  phase_entry [4];
      int          phase_difference [4];
      bit          phase_clean [4];
      bit          ok;
      bit          holding;
      for (int lane = 0; lane < 8; lane++) begin
        got_word = dac[64 * lane +: 64];
        if (!lane_checked[lane]) begin
          output_last[lane] = got_word;
          continue;
        end
        now_in    = input_history[lane][(edge_count - 5) & 15];
        before_in = input_history[lane][(edge_count - 6) & 15];
        holding   = !lane_enable_model[lane] || edge_count < lane_hold_until[lane];
        for (int phase = 0; phase < 4; phase++) begin
          sample   = now_in[16 * phase +: 16];
          previous = (phase == 0) ? before_in[63:48] : now_in[16 * phase - 16 +: 16];
          entry    = table_index(sample, previous);
          got      = got_word[16 * phase +: 16];
          ok       = sample_accepts(lane, entry, sample, got);

          // the lane leaves reset with a cleared input register
          if (!ok && reset_window) begin
            ok = got == 16'h0000
              || sample_accepts(lane, ZERO_INDEX, 16'h0000, got)
              || (phase == 0 && sample_accepts(lane, table_index(sample, 16'h0000), sample, got));
          end

          // a stopped lane holds its outputs
          if (!ok && holding)
            ok = got_word == output_last[lane];

          if (!ok)
            fail($sformatf("dac_data lane %0d phase %0d: sample %04h index %0d got %04h, entry %s, previous %04h",
                           lane, phase, sample, entry, got, entry_text(lane, entry), previous));
          phase_entry[phase]      = entry;
          phase_difference[phase] = int'($signed(got)) - int'($signed(sample));
          phase_clean[phase]      = got != 16'h7fff && got != 16'h8000;
          if (lane == seen_lane && lane_free[lane] && !reset_window && !holding && phase_clean[phase]
              && seen_count < SEEN) begin
            seen_edge[seen_count]  = edge_count;
            seen_entry[seen_count] = entry;
            seen_value[seen_count] = 10'(phase_difference[phase]);
            seen_count++;
          end
        end

        // four table copies agree
        if (!reset_window && !holding)
          for (int first = 0; first < 4; first++)
            for (int second = first + 1; second < 4; second++)
              if (phase_entry[first] == phase_entry[second] && phase_clean[first] && phase_clean[second]
                  && phase_difference[first] != phase_difference[second])
                fail($sformatf("lane %0d phases %0d and %0d differ on entry %0d", lane, first, second,
                               phase_entry[first]));
        if (check_window_on && !reset_window && !holding)
          samples_checked[lane] += 4;
        output_last[lane] = got_word;
      end
      if (check_window_on)
        check_window_edges++;
    endfunction

    // --------------------------------------------------------------------------
    // Observation receiver
    // --------------------------------------------------------------------------
    function automatic logic [11:0] observe(logic [15:0] dac_sample);
      int analog;
      int scaled;
      analog = int'($signed(dac_sample)) + nonlinearity[{~dac_sample[15], dac_sample[14:11]}];
      scaled = analog >>> 4;
      if (scaled > 2047)
        scaled = 2047;
      if (scaled < -2048)
        scaled = -2048;
      return scaled[11:0];
    endfunction

    function automatic void receiver_capture(logic [511:0] dac);
      observation_t item;
      logic [63:0]  now_in;
      logic [63:0]  before_in;
      logic [15:0]  previous;
      int           lane;
      if (!receiver_on)
        return;
      lane      = receiver_channel;
      now_in    = input_history[lane][(edge_count - 5) & 15];
      before_in = input_history[lane][(edge_count - 6) & 15];
      for (int phase = 0; phase < 4; phase += 2) begin
        previous         = (phase == 0) ? before_in[63:48] : now_in[16 * phase - 16 +: 16];
        item.is_real     = lane_checked[lane] && lane_enable_model[lane] && edge_count >= lane_hold_until[lane]
                           && !reset_window;
        item.channel     = 3'(lane);
        item.code        = now_in[16 * phase +: 16];
        item.index       = table_index(item.code, previous);
        item.observed    = observe(dac[64 * lane + 16 * phase +: 16]);
        receiver_queue.push_back(item);
      end
    endfunction

    // While core_clk is held no samples are captured, and with
    // receiver_filler set the gap is sent as words that carry no reference.
    function automatic void receiver_send();
      observation_t item;
      logic [47:0]  word;
      int           slot;
      bit           short;
      short = receiver_queue.size() < receiver_delay + 4;
      if (!receiver_send_enable || (short && !receiver_filler)) begin
        receiver_valid = 1'b0;
        return;
      end
      for (int position = 0; position < 4; position++) begin
        item = short ? receiver_filler_sample() : receiver_queue.pop_front();
        slot = sent_count % HISTORY;
        history_real[slot]     = item.is_real;
        history_channel[slot]  = item.channel;
        history_index[slot]    = item.index;
        history_code[slot]     = item.code;
        history_observed[slot] = item.observed;
        history_edge[slot]     = edge_count;
        sent_count++;
        word[12 * position +: 12] = item.observed;
      end
      receiver_word  = word;
      receiver_valid = 1'b1;
    endfunction

    // Filler samples carry no reference, so they must not be adapted on.
    function automatic observation_t receiver_filler_sample();
      observation_t item;
      item          = '0;
      item.observed = 12'(random32());
      return item;
    endfunction

    function automatic void receiver_lengthen(int samples);
      for (int index = 0; index < samples; index++)
        receiver_queue.push_front(receiver_filler_sample());
      receiver_delay += samples;
    endfunction

    // --------------------------------------------------------------------------
    // Per core cycle
    // --------------------------------------------------------------------------
    function automatic void core_edge();
      logic [511:0] dac;
      logic [63:0]  word;
      edge_count++;
      dac = dac_data;
      if (reset_window && core_rst_n && edge_count > reset_window_until)
        reset_window = 1'b0;
      check_lanes(dac);
      receiver_capture(dac);
      for (int lane = 0; lane < 8; lane++) begin
        word = lane_word(lane);
        input_history[lane][edge_count & 15] = word;
      end
      -> core_tick;
    endfunction

    // --------------------------------------------------------------------------
    // Register access
    // --------------------------------------------------------------------------
    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
      while (write_locked)
        @(ctl_tick);
      write_locked  = 1'b1;
      write_address = address;
      write_data    = data;
      write_strobe  = strobe;
      write_pending = 1'b1;
      wait (!write_pending);
      response      = write_response;
      write_locked  = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      while (read_locked)
        @(ctl_tick);
      read_locked  = 1'b1;
      read_address = address;
      read_pending = 1'b1;
      wait (!read_pending);
      data         = read_result;
      response     = read_response;
      read_locked  = 1'b0;
    endtask

    function automatic void registers_reset();
      model_ctrl      = 32'h0000_0000;
      model_lane_en   = 32'h0000_00ff;
      model_gain      = 32'h0000_4000;
      model_delay_a   = 32'h0000_0000;
      model_delay_b   = 32'h0000_0000;
      model_acc_cmd   = 32'h0000_0000;
      model_acc_wdata = 32'h0000_0000;
    endfunction

    function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
                                                 logic [31:0] mask);
      logic [31:0] byte_mask;
      for (int index = 0; index < 4; index++)
        byte_mask[8 * index +: 8] = {8{strobe[index]}};
      return ((old_value & ~byte_mask) | (data & byte_mask)) & mask;
    endfunction

    function automatic void model_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      case (address)
        ADDR_CTRL:      model_ctrl      = strobe_merge(model_ctrl, data, strobe, 32'h0000_0f71);
        ADDR_LANE_EN:   model_lane_en   = strobe_merge(model_lane_en, data, strobe, 32'h0000_00ff);
        ADDR_GAIN:      model_gain      = strobe_merge(model_gain, data, strobe, 32'h0000_ffff);
        ADDR_DELAY_A:   model_delay_a   = strobe_merge(model_delay_a, data, strobe, 32'h0000_03ff);
        ADDR_DELAY_B:   model_delay_b   = strobe_merge(model_delay_b, data, strobe, 32'h0000_03ff);
        ADDR_ACC_CMD:   model_acc_cmd   = strobe_merge(model_acc_cmd, data, strobe, 32'h0000_7f73);
        ADDR_ACC_WDATA: model_acc_wdata = strobe_merge(model_acc_wdata, data, strobe, 32'h00ff_ffff);
        default: ;
      endcase
    endfunction

    function automatic bit model_readable(logic [15:0] address, output logic [31:0] value);
      case (address)
        ADDR_ID:        value = ID_VALUE;
        ADDR_CTRL:      value = model_ctrl;
        ADDR_LANE_EN:   value = model_lane_en;
        ADDR_GAIN:      value = model_gain;
        ADDR_DELAY_A:   value = model_delay_a;
        ADDR_DELAY_B:   value = model_delay_b;
        ADDR_ACC_CMD:   value = model_acc_cmd;
        ADDR_ACC_WDATA: value = model_acc_wdata;
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    task automatic reg_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (response != RESP_OKAY)
        fail($sformatf("write of %04h to %03h answered %0b", data, address, response));
      model_write(address, data, strobe);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      reg_write_strobe(address, data, 4'hf);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("read of %03h answered %0b", address, response));
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data);
      if (data != expected)
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    endtask

    task automatic registers_compare();
      logic [31:0] expected;
      logic [15:0] address;
      for (int index = 0; index <= 10; index++) begin
        address = 16'(4 * index);
        if (address == ADDR_STATUS || address == 16'h01c)
          continue;
        if (model_readable(address, expected))
          reg_expect(address, expected);
      end
    endtask

    task automatic read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    // Poll STATUS until (status & mask) == value
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
      logic [31:0] status;
      for (int attempt = 0; attempt < limit; attempt++) begin
        read_status(status);
        if ((status & mask) == value)
          return;
        wait_core(8);
      end
      fail($sformatf("STATUS %08h never reached %08h under mask %08h (%s)", status, value, mask, what));
    endtask

    task automatic wait_engine_ready();
      wait_status(32'h0000_0460, 32'h0, 400, "refresh and core reset end");
    endtask

    // After a restart the FIFO runs near 8 words and updates wait for DELAY.
    task automatic check_restart(input string cause);
      logic [31:0] status;
      logic [31:0] level;
      wait_fifo_running();
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail($sformatf("STATUS.realign not set after %s", cause));
      reg_read(ADDR_FIFO_LEVEL, level);
      if (level[6:0] < 4 || level[6:0] > 12)
        fail($sformatf("FIFO level %0d after the restart", level[6:0]));
    endtask

    task automatic wait_fifo_running();
      logic [31:0] level;
      reg_read(ADDR_FIFO_LEVEL, level);
      note($sformatf("FIFO level %0d, %0d samples sent, %0d queued", level, sent_count, receiver_queue.size()));
      wait_status(32'h0000_0200, 32'h0000_0200, 200, "FIFO running");
    endtask

    // --------------------------------------------------------------------------
    // Control
    // --------------------------------------------------------------------------
    task automatic set_control(input bit adapt, input int channel, input int step);
      bit changes;
      bit field_changes;
      changes       = channel != core_channel;
      field_changes = 3'(channel) != model_ctrl[6:4];
      if (changes)
        receiver_channel = channel;
      if (adapt)
        lane_free[channel] = 1'b1;
      reg_write(ADDR_CTRL, {20'd0, 4'(step), 1'b0, 3'(channel), 3'd0, adapt});
      adapt_model = adapt;
      step_model  = step;
      if (changes || field_changes)
        wait_status(32'h0000_0027, {26'd0, 1'b0, 2'b0, 3'(channel)}, 200, "channel change");
      if (changes) begin
        core_channel = channel;
        epoch_advances++;
      end

      // references of the new channel fill the delay line first
      if (changes && !adapt)
        wait_core(delay_found / 2 + 40);
    endtask

    task automatic set_gain(input logic [15:0] gain);
      reg_write(ADDR_GAIN, {16'd0, gain});
    endtask

    task automatic write_delay(input int delay);
      reg_write(rate_model ? ADDR_DELAY_B : ADDR_DELAY_A, delay);
      epoch_advances++;
    endtask

    task automatic clear_counters();
      reg_write(ADDR_CNT_RETIRE, 0);
      reg_write(ADDR_CNT_DROP, 0);
      reg_write(ADDR_CNT_DISCARD, 0);
    endtask

    // Lanes that stop or start hold a constant input around the change, so that
    // their outputs do not depend on the cycle the root gate follows LANE_EN.
    task automatic set_lane_enable(input logic [7:0] enable);
      for (int lane = 0; lane < 8; lane++)
        if (!enable[lane] && lane_enable_model[lane]) begin
          lane_mode[lane]     = MODE_CONSTANT;
          lane_constant[lane] = 16'(random32());
        end
      wait_core(12);
      for (int lane = 0; lane < 8; lane++)
        if (enable[lane] != lane_enable_model[lane]) begin
          lane_hold_until[lane]   = edge_count + 1000000;
          lane_enable_model[lane] = 1'b0;
        end
      reg_write(ADDR_LANE_EN, {24'd0, enable});
      for (int lane = 0; lane < 8; lane++)
        if (enable[lane] && lane_hold_until[lane] > edge_count + 100000) begin
          lane_enable_model[lane] = 1'b1;
          lane_hold_until[lane]   = edge_count + 24;
        end
      wait_core(30);
      for (int lane = 0; lane < 8; lane++)
        if (enable[lane] && lane_mode[lane] == MODE_CONSTANT)
          lane_mode[lane] = MODE_RANDOM;
    endtask

    // --------------------------------------------------------------------------
    // Accumulator access
    // --------------------------------------------------------------------------
    task automatic acc_wait_idle();
      wait_status(32'h0000_0080, 32'h0, 400, "acc_busy");
    endtask

    task automatic acc_command(input int op, input int table_number, input int entry, output logic [1:0] response);
      logic [31:0] command;
      command = {17'd0, 7'(entry), 1'b0, 3'(table_number), 2'd0, 2'(op)};
      axi_write(ADDR_ACC_CMD, command, 4'hf, response);
      if (response == RESP_OKAY)
        model_write(ADDR_ACC_CMD, command, 4'hf);
    endtask

    task automatic acc_read(input int table_number, input int entry, output logic [23:0] value);
      logic [1:0]  response;
      logic [31:0] data;
      acc_command(OP_READ, table_number, entry, response);
      if (response != RESP_OKAY)
        fail($sformatf("ACC_CMD read of table %0d entry %0d answered %0b", table_number, entry, response));
      acc_wait_idle();
      reg_read(ADDR_ACC_RDATA, data);
      if (data[31:24] != {8{data[23]}})
        fail($sformatf("ACC_RDATA %08h is not sign-extended", data));
      value = data[23:0];
    endtask

    task automatic acc_check(input int table_number, input int entry);
      logic [23:0] value;
      acc_read(table_number, entry, value);
      if (acc_known[table_number][entry] && value != acc_model[table_number][entry])
        fail($sformatf("acc table %0d entry %0d reads %0d, expected %0d", table_number, entry, $signed(value),
                       $signed(acc_model[table_number][entry])));
      acc_model[table_number][entry] = value;
      acc_known[table_number][entry] = 1'b1;
    endtask

    task automatic acc_write(input int table_number, input int entry, input logic [23:0] value);
      logic [1:0] response;
      table_expect(table_number, entry, round_entry(value), 600);
      reg_write(ADDR_ACC_WDATA, {8'd0, value});
      acc_command(OP_WRITE, table_number, entry, response);
      if (response != RESP_OKAY)
        fail($sformatf("ACC_CMD write of table %0d entry %0d answered %0b", table_number, entry, response));
      acc_model[table_number][entry] = value;
      acc_known[table_number][entry] = 1'b1;
      acc_wait_idle();
    endtask

    task automatic acc_clear(input int table_number);
      logic [1:0] response;
      for (int entry = 0; entry < 128; entry++)
        table_expect(table_number, entry, 10'd0, 900);
      acc_command(OP_CLEAR, table_number, 0, response);
      if (response != RESP_OKAY)
        fail($sformatf("ACC_CMD clear of table %0d answered %0b", table_number, response));
      for (int entry = 0; entry < 128; entry++) begin
        acc_model[table_number][entry] = '0;
        acc_known[table_number][entry] = 1'b1;
      end
      acc_wait_idle();
    endtask

    // After a reset or refresh every lane must end at round(acc)
    function automatic void tables_from_accumulators(int settle);
      for (int lane = 0; lane < 8; lane++)
        for (int entry = 0; entry < 128; entry++)
          if (acc_known[lane][entry])
            table_expect(lane, entry, round_entry(acc_model[lane][entry]), settle);
          else
            table_forget(lane, entry);
    endfunction

    // --------------------------------------------------------------------------
    // Update search
    // --------------------------------------------------------------------------
    function automatic int sample_delta(int k);
      int slot;
      logic [15:0] aligned;
      logic [16:0] error;
      logic [23:0] delta;
      slot    = k % HISTORY;
      aligned = aligned_sample(history_observed[slot], search_gain);
      error   = sample_error(history_code[slot], aligned);
      delta   = update_delta(error, search_step);
      return int'($signed(delta));
    endfunction

    function automatic bit sample_usable(int k);
      int slot;
      slot = k % HISTORY;
      return k >= 0 && k < sent_count && sent_count - k < HISTORY - 8 && history_real[slot]
          && int'(history_channel[slot]) == search_table;
    endfunction

    function automatic void record_match(int first, int length, int sums [128]);
      for (int entry = 0; entry < 128; entry++) begin
        logic [23:0] value;
        value = 24'(int'($signed(acc_before[entry])) + sums[entry]);
        if (window_matches == 0) begin
          predicted[entry]           = value;
          predicted_ambiguous[entry] = 1'b0;
        end
        else if (predicted[entry] != value)
          predicted_ambiguous[entry] = 1'b1;
      end
      if (window_matches == 0) begin
        window_first  = first;
        window_length = length;
      end
      window_matches++;
    endfunction

    function automatic bit entry_matches(int entry, int sums [128]);
      return !readback_valid[entry] || readback_excluded[entry]
          || int'($signed(acc_before[entry])) + sums[entry] == int'($signed(readback_value[entry]));
    endfunction

    // Every offered update retired
    function automatic void search_without_drops(int first_low, int first_high, int length_low, int length_high);
      int sums [128];
      int mismatches;
      int unusable;
      int entry;
      int k;
      bit was_matching;
      window_matches = 0;
      if (length_low < 0)
        length_low = 0;
      for (int first = first_low; first <= first_high; first++) begin
        for (int index = 0; index < 128; index++)
          sums[index] = 0;
        unusable = 0;
        for (k = first; k < first + length_low; k++) begin
          if (!sample_usable(k))
            unusable++;
          else begin
            entry = int'(history_index[k % HISTORY]);
            sums[entry] += sample_delta(k);
          end
        end
        if (unusable > 0)
          continue;
        mismatches = 0;
        for (int index = 0; index < 128; index++)
          if (!entry_matches(index, sums))
            mismatches++;
        for (int length = length_low; length <= length_high; length++) begin
          if (length > length_low) begin
            k = first + length - 1;
            if (!sample_usable(k))
              break;
            entry  = int'(history_index[k % HISTORY]);
            was_matching = entry_matches(entry, sums);
            sums[entry] += sample_delta(k);
            if (was_matching && !entry_matches(entry, sums))
              mismatches++;
            if (!was_matching && entry_matches(entry, sums))
              mismatches--;
          end
          if (mismatches == 0)
            record_match(first, length, sums);
        end
      end
    endfunction

    // Queues replayed for each start and slot phase. A host access, when there
    // is one, takes its bank in a cycle found from the edges between its
    // ACC_CMD write and the CTRL write that started the window, within eight
    // cycles either way for the two crossings.
    function automatic void search_with_drops(int first_low, int first_high, int offered, int drops_seen);
      int sums [128];
      int queue_entry [4][4];
      int queue_delta [4][4];
      int queue_length [4];
      int drops;
      int retired;
      int arrival_entry [2];
      int arrival_delta [2];
      bit arrival_valid [2];
      int k;
      int bank;
      bit taken;
      bit usable;
      bit all_match;
      window_matches = 0;
      for (int first = first_low; first <= first_high; first++) begin
        usable = 1'b1;
        for (k = first; k < first + offered; k++)
          if (!sample_usable(k)) begin
            usable = 1'b0;
            break;
          end
        if (!usable)
          continue;
        for (int trial = 0; trial < 2 * (host_bank >= 0 ? 17 : 1); trial++) begin
          int phase;
          int cycle;
          int host_cycle;
          phase      = trial % 2;
          host_cycle = (host_bank >= 0) ? host_offset + trial / 2 - 8 : -1;
          cycle      = 0;
          for (int index = 0; index < 128; index++)
            sums[index] = 0;
          for (int index = 0; index < 4; index++)
            queue_length[index] = 0;
          drops   = 0;
          retired = 0;
          k = first - (((first - phase) % 2 + 2) % 2);
          while (k < first + offered || queue_length[0] + queue_length[1] + queue_length[2] + queue_length[3] > 0) begin
            for (int slot = 0; slot < 2; slot++) begin
              arrival_valid[slot] = k + slot >= first && k + slot < first + offered;
              if (arrival_valid[slot]) begin
                arrival_entry[slot] = int'(history_index[(k + slot) % HISTORY]);
                arrival_delta[slot] = sample_delta(k + slot);
              end
            end
            for (bank = 0; bank < 4; bank++) begin
              taken = cycle == host_cycle && bank == host_bank;
              if (queue_length[bank] > 0 && !taken) begin
                sums[queue_entry[bank][0]] += queue_delta[bank][0];
                retired++;
                for (int index = 0; index < 3; index++) begin
                  queue_entry[bank][index] = queue_entry[bank][index + 1];
                  queue_delta[bank][index] = queue_delta[bank][index + 1];
                end
                queue_length[bank]--;
                taken = 1'b1;
              end
              for (int slot = 0; slot < 2; slot++) begin
                if (!arrival_valid[slot] || arrival_entry[slot] % 4 != bank)
                  continue;
                if (!taken) begin
                  sums[arrival_entry[slot]] += arrival_delta[slot];
                  retired++;
                  taken = 1'b1;
                end
                else if (queue_length[bank] < 4) begin
                  queue_entry[bank][queue_length[bank]] = arrival_entry[slot];
                  queue_delta[bank][queue_length[bank]] = arrival_delta[slot];
                  queue_length[bank]++;
                end
                else
                  drops++;
              end
            end
            k += 2;
            cycle++;
          end
          if (drops != drops_seen)
            continue;
          all_match = 1'b1;
          for (int index = 0; index < 128; index++)
            if (!entry_matches(index, sums)) begin
              all_match = 1'b0;
              break;
            end
          if (all_match)
            record_match(first, offered, sums);
        end
      end
    endfunction

    // Folds the updates of one entry in the matched run, saturating after
    // each, and compares with a value read. A read during the run may hold
    // any prefix of them.
    function automatic bit run_reaches(int entry, logic [23:0] start_value, logic [23:0] value, bit any_prefix);
      logic [23:0] running;
      running = start_value;
      if (any_prefix && running == value)
        return 1'b1;
      for (int k = window_first; k < window_first + window_length; k++)
        if (int'(history_index[k % HISTORY]) == entry) begin
          running = accumulate(running, 24'(sample_delta(k)));
          if (any_prefix && running == value)
            return 1'b1;
        end
      return running == value;
    endfunction

    // Runs that match the entries read can still differ on entries not read.
    // Those entries are read as well and the search repeated.

    task automatic run_search(input bit drops, input int first, input int second, input int third, input int fourth);
      search_drops        = drops;
      search_arguments[0] = first;
      search_arguments[1] = second;
      search_arguments[2] = third;
      search_arguments[3] = fourth;
      if (drops)
        search_with_drops(first, second, third, fourth);
      else
        search_without_drops(first, second, third, fourth);
    endtask

    task automatic resolve_search(input int table_number);
      logic [23:0] value;
      int          added;
      for (int round = 0; round < 3 && window_matches > 1; round++) begin
        added = 0;
        for (int entry = 0; entry < 128; entry++)
          if (predicted_ambiguous[entry] && !readback_valid[entry] && !readback_excluded[entry]) begin
            acc_read(table_number, entry, value);
            readback_value[entry] = value;
            readback_valid[entry] = 1'b1;
            added++;
          end
        if (added == 0)
          break;
        run_search(search_drops, search_arguments[0], search_arguments[1], search_arguments[2], search_arguments[3]);
        if (window_matches == 0)
          fail($sformatf("table %0d: no run of updates matches the entries read back", table_number));
      end
    endtask

    // Read back a table, or part of it, for a search
    task automatic readback_table(input int table_number, input int count);
      logic [23:0] value;
      int          entry;
      for (int index = 0; index < 128; index++) begin
        readback_valid[index]    = 1'b0;
        readback_excluded[index] = 1'b0;
      end
      for (int index = 0; index < count; index++) begin
        entry = (count >= 128) ? index : random_range(0, 127);
        if (readback_valid[entry])
          continue;
        acc_read(table_number, entry, value);
        readback_value[entry] = value;
        readback_valid[entry] = 1'b1;
      end
    endtask

    // Adopt a search result as the accumulator and lane model
    task automatic adopt_prediction(input int table_number, input int settle);
      resolve_search(table_number);
      for (int entry = 0; entry < 128; entry++) begin
        if (readback_valid[entry]) begin
          acc_model[table_number][entry] = readback_value[entry];
          acc_known[table_number][entry] = 1'b1;
        end
        else if (window_matches > 0 && !predicted_ambiguous[entry]) begin
          acc_model[table_number][entry] = predicted[entry];
          acc_known[table_number][entry] = 1'b1;
        end
        else
          acc_known[table_number][entry] = 1'b0;
      end
      lane_free[table_number] = 1'b0;
      for (int entry = 0; entry < 128; entry++)
        if (acc_known[table_number][entry])
          table_expect(table_number, entry, round_entry(acc_model[table_number][entry]), settle);
        else
          table_forget(table_number, entry);
    endtask

    function automatic void prepare_search(int table_number);
      search_table = table_number;
      search_gain  = model_gain[15:0];
      search_step  = step_model;
      for (int entry = 0; entry < 128; entry++) begin
        if (!acc_known[table_number][entry])
          fail($sformatf("search on table %0d with entry %0d unknown", table_number, entry));
        acc_before[entry] = acc_model[table_number][entry];
      end
    endfunction

    // --------------------------------------------------------------------------
    // Long runs
    // --------------------------------------------------------------------------
    // A run too long to search start by start is slid one sample at a time,
    // keeping its sums and the count of its unusable samples.
    function automatic longint sample_magnitude(int k);
      int slot;
      slot = k % HISTORY;
      return longint'(absolute_error(sample_error(history_code[slot],
                                                  aligned_sample(history_observed[slot], search_gain))));
    endfunction

    function automatic bit error_sum_run(int first_low, int first_high, int length, longint sum);
      longint running;
      int     unusable;
      running  = 0;
      unusable = 0;
      for (int k = first_low; k < first_low + length; k++)
        if (!sample_usable(k))
          unusable++;
        else
          running += sample_magnitude(k);
      for (int first = first_low; first <= first_high; first++) begin
        if (first > first_low) begin
          if (!sample_usable(first - 1))
            unusable--;
          else
            running -= sample_magnitude(first - 1);
          if (!sample_usable(first + length - 1))
            unusable++;
          else
            running += sample_magnitude(first + length - 1);
        end
        if (unusable == 0 && running == sum)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic void slide_entry(int k, int sign, ref int sums [128], ref int mismatches);
      int entry;
      bit was_matching;
      entry        = int'(history_index[k % HISTORY]);
      was_matching = entry_matches(entry, sums);
      sums[entry] += sign * sample_delta(k);
      if (was_matching && !entry_matches(entry, sums))
        mismatches++;
      if (!was_matching && entry_matches(entry, sums))
        mismatches--;
    endfunction

    function automatic void search_long_run(int first_low, int first_high, int length);
      int sums [128];
      int mismatches;
      int unusable;
      window_matches = 0;
      for (int entry = 0; entry < 128; entry++)
        sums[entry] = 0;
      unusable = 0;
      for (int k = first_low; k < first_low + length; k++)
        if (!sample_usable(k))
          unusable++;
        else
          sums[int'(history_index[k % HISTORY])] += sample_delta(k);
      mismatches = 0;
      for (int entry = 0; entry < 128; entry++)
        if (!entry_matches(entry, sums))
          mismatches++;
      for (int first = first_low; first <= first_high; first++) begin
        if (first > first_low) begin
          if (!sample_usable(first - 1))
            unusable--;
          else
            slide_entry(first - 1, -1, sums, mismatches);
          if (!sample_usable(first + length - 1))
            unusable++;
          else
            slide_entry(first + length - 1, 1, sums, mismatches);
        end
        if (unusable == 0 && mismatches == 0)
          record_match(first, length, sums);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Delay measurement
    // --------------------------------------------------------------------------
    // Pairs counted after a DELAY write form one run of observed samples, so
    // ERR_SUM must equal the |err| sum of some run of PAIR_COUNT samples.
    function automatic bit error_sum_matches(int first_low, int first_high, int pairs_low, int pairs_high,
                                             longint sum);
      longint running;
      int     k;
      int     slot;
      bit     usable;
      for (int first = first_low; first <= first_high; first++) begin
        running = 0;
        usable  = 1'b1;
        for (int length = 1; length <= pairs_high; length++) begin
          k = first + length - 1;
          if (!sample_usable(k)) begin
            usable = 1'b0;
            break;
          end
          slot = k % HISTORY;
          running += longint'(absolute_error(sample_error(history_code[slot],
                                                          aligned_sample(history_observed[slot], search_gain))));
          if (length >= pairs_low && running == sum)
            return 1'b1;
        end
        if (!usable)
          continue;
      end
      return 1'b0;
    endfunction

    // PAIR_COUNT read on both sides of ERR_SUM, which brackets the pairs in the sum
    task automatic read_error_sum(output logic [31:0] pairs, output logic [31:0] sum, output logic [31:0] pairs_after);
      reg_read(ADDR_PAIR_COUNT, pairs);
      reg_read(ADDR_ERR_SUM, sum);
      reg_read(ADDR_PAIR_COUNT, pairs_after);
    endtask

    task automatic find_delay();
      logic [31:0] pairs;
      logic [31:0] pairs_after;
      logic [31:0] sum;
      int          guess;
      int          candidate;
      int          written_at;
      int          attempts;
      if (adapt_model)
        fail("delay sweep with adaptation on");
      wait_fifo_running();
      guess       = receiver_delay + delay_offset;
      delay_found = -1;
      attempts    = 0;
      for (int attempt = 0; attempt < 200 && delay_found < 0; attempt++) begin
        candidate = (attempt % 2 == 1) ? guess + (attempt + 1) / 2 : guess - attempt / 2;
        if (candidate < 0 || candidate > 1023)
          continue;
        attempts++;
        write_delay(candidate);
        wait_core(candidate / 2 + 40);
        reg_read(ADDR_PAIR_COUNT, pairs);
        reg_read(ADDR_ERR_SUM, sum);
        if (pairs >= 16 && sum / pairs < SWEEP_THRESHOLD)
          delay_found = candidate;
      end
      if (delay_found < 0)
        fail($sformatf("no delay gives aligned pairs around %0d", guess));
      delay_offset = delay_found - receiver_delay;
      note($sformatf("loop delay %0d samples after %0d tries (receiver %0d)", delay_found, attempts,
                     receiver_delay));

      // exact sum over one run of pairs
      written_at = sent_count;
      write_delay(delay_found);
      wait_core(delay_found / 2 + 64);
      read_error_sum(pairs, sum, pairs_after);
      search_table = receiver_channel;
      search_gain  = model_gain[15:0];
      if (pairs == 0)
        fail("no valid pairs after the delay was set");
      if (!error_sum_matches(written_at - delay_found - 160, sent_count, int'(pairs), int'(pairs_after), longint'(sum)))
        fail($sformatf("ERR_SUM %0d over %0d to %0d pairs matches no run of observed samples", sum, pairs,
                       pairs_after));
    endtask

    // --------------------------------------------------------------------------
    // Adaptation window
    // --------------------------------------------------------------------------
    // Adaptation on for some cycles and off for the settle time, with the
    // counters of the window. Every pair is aligned, so none may be discarded.
    task automatic adapt_counted(input int table_number, input int cycles, input int settle_cycles,
                                 input bit record_seen, output int start_mark, output longint adapt_edge,
                                 output logic [31:0] retired, output logic [31:0] dropped,
                                 output logic [31:0] discarded);
      prepare_search(table_number);
      clear_counters();
      start_mark = sent_count;
      if (record_seen) begin
        seen_lane  = table_number;
        seen_count = 0;
      end
      set_control(1'b1, table_number, step_model);
      adapt_edge = write_accept_edge;
      wait_core(cycles);
      set_control(1'b0, table_number, step_model);
      wait_core(settle_cycles);
      reg_read(ADDR_CNT_RETIRE, retired);
      reg_read(ADDR_CNT_DROP, dropped);
      reg_read(ADDR_CNT_DISCARD, discarded);
      if (discarded != 0)
        fail($sformatf("%0d pairs discarded in a window with aligned references", discarded));
    endtask

    task automatic adapt_window(input int cycles, input int readback_count, input int settle_cycles);
      longint      adapt_edge;
      logic [31:0] retired;
      logic [31:0] dropped;
      logic [31:0] discarded;
      int          table_number;
      int          start_mark;
      table_number = core_channel;
      adapt_counted(table_number, cycles, settle_cycles, 1'b1, start_mark, adapt_edge, retired, dropped,
                    discarded);
      last_retired   = int'(retired);
      last_dropped   = int'(dropped);
      last_discarded = int'(discarded);
      if (retired == 0)
        fail("no update retired in an adaptation window");
      readback_table(table_number, readback_count);
      if (dropped == 0)
        run_search(1'b0, start_mark - 192, start_mark + 64, int'(retired), int'(retired));
      else
        run_search(1'b1, start_mark - 192, start_mark + 64, int'(retired + dropped), int'(dropped));
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of %0d updates (%0d dropped) gives the accumulators read back",
                       table_number, retired + dropped, dropped));
      adopt_prediction(table_number, 64);
      if (dropped == 0)
        check_commit_latency(adapt_edge);
      seen_lane = -1;
      note($sformatf("table %0d adapted: %0d retired, %0d dropped, start %0d", table_number, retired, dropped,
                     window_first - start_mark));
    endtask

    // Every value that the adapted lane showed must be the rounded accumulator
    // of some moment in the COMMIT_LATENCY cycles before it, which bounds the
    // wait of a flagged entry behind the round-robin picker. An update is
    // timed by the edge at which its sample was sent, plus the delay that puts
    // the first update at the CTRL write, give or take COMMIT_SLACK cycles.
    function automatic void check_commit_latency(longint adapt_edge);
      longint      update_time  [128][$];
      logic [23:0] update_value [128][$];
      logic [23:0] running      [128];
      longint      offset;
      longint      low;
      longint      high;
      logic [23:0] value;
      int          entry;
      bit          ok;
      offset = adapt_edge - history_edge[window_first % HISTORY];
      for (int index = 0; index < 128; index++)
        running[index] = acc_before[index];
      for (int k = window_first; k < window_first + window_length; k++) begin
        entry          = int'(history_index[k % HISTORY]);
        running[entry] = accumulate(running[entry], 24'(sample_delta(k)));
        update_time[entry].push_back(history_edge[k % HISTORY] + offset);
        update_value[entry].push_back(running[entry]);
      end
      for (int record = 0; record < seen_count; record++) begin
        entry = int'(seen_entry[record]);
        low   = seen_edge[record] - COMMIT_LATENCY - COMMIT_SLACK;
        high  = seen_edge[record] + COMMIT_SLACK;
        value = acc_before[entry];
        ok    = 1'b0;
        for (int index = 0; index < update_time[entry].size() && update_time[entry][index] <= high; index++) begin
          if (update_time[entry][index] <= low)
            value = update_value[entry][index];
          else if (round_entry(update_value[entry][index]) == seen_value[record])
            ok = 1'b1;
        end
        if (round_entry(value) == seen_value[record])
          ok = 1'b1;
        if (!ok)
          fail($sformatf("lane %0d entry %0d showed %0d at edge %0d, no recent rounded accumulator", seen_lane, entry,
                         $signed(seen_value[record]), seen_edge[record]));
      end
    endfunction

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------
    task automatic core_reset_pulse(input real length);
      epoch_advances = 0;
      tables_from_accumulators(100000);
      reset_window       = 1'b1;
      reset_window_until = 1 << 62;
      drive_core_rst_n(1'b0);
      #(length);
      drive_core_rst_n(1'b1);
      core_released();
      reset_window_until = edge_count + 16;
    endtask

    function automatic void core_released();
      refresh_expected  = 1'b1;
      core_release_edge = edge_count;
    endfunction

    // Called once the refresh has been seen to end
    function automatic void refresh_done();
      // one direct commit per cycle for each of the 1,024 entries
      if (refresh_expected && edge_count - core_release_edge < 1024)
        fail($sformatf("refresh ended %0d core cycles after core reset, under one per entry",
                       edge_count - core_release_edge));
      refresh_expected = 1'b0;
      for (int lane = 0; lane < 8; lane++)
        for (int entry = 0; entry < 128; entry++)
          if (table_settle[lane][entry] > edge_count + 64)
            table_settle[lane][entry] = edge_count + 64;
      for (int lane = 0; lane < 8; lane++)
        for (int entry = 0; entry < 128; entry++)
          if (table_any_until[lane][entry] > edge_count + 64)
            table_any_until[lane][entry] = edge_count + 64;
    endfunction

    // --------------------------------------------------------------------------
    // Start of every run
    // --------------------------------------------------------------------------
    function automatic void bench_reset(bit rate);
      drive_rate_sel(rate);
      rate_model     = rate;
      observe_rate_b = rate;
      registers_reset();
      core_channel     = 0;
      receiver_channel = 0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_mode[lane]         = MODE_RANDOM;
        lane_enable_model[lane] = 1'b1;
        lane_checked[lane]      = 1'b0;
        lane_free[lane]         = 1'b0;
        lane_hold_until[lane]   = 0;
        samples_checked[lane]   = 0;
        for (int entry = 0; entry < 128; entry++) begin
          table_known[lane][entry] = 1'b0;
          acc_known[lane][entry]   = 1'b0;
        end
      end
    endfunction

    // After the power-on test the DUT is already running with known tables.
    task automatic start_dut(input bit rate);
      if (dut_started) begin
        if (rate != rate_model)
          switch_rate(rate);
        return;
      end
      bench_reset(rate);
      receiver_on = 1'b1;
      dut_started = 1'b1;

      // ctl_clk_out held high under both resets
      #10.0;
      repeat (40) begin
        if (ctl_clk_out !== 1'b1)
          fail("ctl_clk_out not held high while core and ctl resets are asserted");
        #0.25;
      end

      released_once = 1'b1;
      drive_ctl_rst_n(1'b1);
      #(random_range(0, 40) * 0.1);
      drive_obs_rst_n(1'b1);
      #(random_range(0, 40) * 0.1);
      drive_core_rst_n(1'b1);
      core_released();
      wait_core(4);
      reg_expect(ADDR_ID, ID_VALUE);
      wait_engine_ready();
      refresh_done();
      known_tables();
    endtask

    task automatic known_tables();
      for (int table_number = 0; table_number < 8; table_number++)
        acc_clear(table_number);
      wait_core(300);
      for (int lane = 0; lane < 8; lane++) begin
        for (int entry = 0; entry < 128; entry++) begin
          table_known[lane][entry]     = 1'b1;
          table_value[lane][entry]     = '0;
          table_old_count[lane][entry] = 0;
          table_settle[lane][entry]    = 0;
          table_any_until[lane][entry] = 0;
        end
        lane_checked[lane] = 1'b1;
      end
    endtask

    // Random values in some entries of every table
    task automatic scatter_tables(input int per_table, input int magnitude);
      logic [23:0] value;
      for (int table_number = 0; table_number < 8; table_number++)
        for (int index = 0; index < per_table; index++) begin
          value = 24'(random_range(-magnitude, magnitude) * 16384 + random_range(-8192, 8191));
          acc_write(table_number, random_range(0, 127), value);
        end
    endtask

    function automatic void choose_nonlinearity(int magnitude);
      for (int bin = 0; bin < 32; bin++)
        nonlinearity[bin] = random_range(-magnitude, magnitude);
    endfunction

    // --------------------------------------------------------------------------
    // Figures
    // --------------------------------------------------------------------------
    // The latency is found by matching the output of every lane to its input
    // delayed by 1 to 10 cycles, over 32 cycles of known tables.
    task automatic measure_latency();
      int          mismatches [11];
      int          found;
      logic [63:0] now_in;
      logic [63:0] before_in;
      logic [63:0] got_word;
      logic [15:0] sample;
      logic [15:0] previous;
      for (int latency = 1; latency <= 10; latency++)
        mismatches[latency] = 0;
      for (int cycle = 0; cycle < 32; cycle++) begin
        @(core_tick);
        for (int lane = 0; lane < 8; lane++) begin
          got_word = dac_data[64 * lane +: 64];
          for (int latency = 1; latency <= 10; latency++) begin
            now_in    = input_history[lane][(edge_count - latency) & 15];
            before_in = input_history[lane][(edge_count - 1 - latency) & 15];
            for (int phase = 0; phase < 4; phase++) begin
              sample   = now_in[16 * phase +: 16];
              previous = (phase == 0) ? before_in[63:48] : now_in[16 * phase - 16 +: 16];
              if (got_word[16 * phase +: 16]
                  != corrected_sample(sample, table_value[lane][table_index(sample, previous)]))
                mismatches[latency]++;
            end
          end
        end
      end
      found = 0;
      for (int latency = 1; latency <= 10; latency++)
        if (mismatches[latency] == 0)
          found = latency;
      if (found == 0)
        fail("dac_data matches up_data at no latency from 1 to 10 cycles");
      $display("FIGURE latency_cycles %0d", found);
      if (found != LANE_LATENCY)
        fail($sformatf("latency %0d cycles, expected %0d", found, LANE_LATENCY));
    endtask

    task automatic start_sample_count();
      for (int lane = 0; lane < 8; lane++)
        samples_checked[lane] = 0;
      check_window_edges = 0;
      check_window_on    = 1'b1;
    endtask

    task automatic report_sample_count();
      real fewest;
      check_window_on = 1'b0;
      fewest = 1.0e9;
      for (int lane = 0; lane < 8; lane++)
        if (real'(samples_checked[lane]) / real'(check_window_edges) < fewest)
          fewest = real'(samples_checked[lane]) / real'(check_window_edges);
      $display("FIGURE samples_per_cycle %0.3f", fewest);
      if (fewest < 4.0)
        fail($sformatf("a lane passed %0.3f checked samples per cycle", fewest));
    endtask

    // --------------------------------------------------------------------------
    // Sustained workload on random codes
    // --------------------------------------------------------------------------
    task automatic test_workload(input bit rate, input int window);
      real         updates;
      int          channel;
      logic [31:0] first_level;
      logic [31:0] level;
      start_dut(rate);
      choose_nonlinearity(200);
      scatter_tables(6, 200);
      channel = random_range(1, 7);
      set_control(1'b0, channel, rate ? random_range(1, 3) : 0);
      set_gain(16'(random_range(16'h3a00, 16'h4600)));
      find_delay();
      measure_latency();

      // The FIFO is written once per obs_clk cycle and read once every second
      // core cycle, so the level seen at ctl_clk edges holds while it runs.
      reg_read(ADDR_FIFO_LEVEL, first_level);
      if (first_level < 6 || first_level > 12)
        fail($sformatf("FIFO level %0d while running", first_level));
      for (int index = 0; index < 32; index++) begin
        reg_read(ADDR_FIFO_LEVEL, level);
        if (level != first_level)
          fail($sformatf("FIFO level moved from %0d to %0d while running", first_level, level));
      end

      start_sample_count();
      adapt_window(window, 48, 360);
      updates = 2.0 * real'(last_retired) / real'(last_retired + last_dropped);
      $display("FIGURE updates_per_cycle %0.3f", updates);
      if (updates < 1.8)
        fail($sformatf("%0.3f updates retired per cycle", updates));
      wait_core(200);
      report_sample_count();
    endtask

    // --------------------------------------------------------------------------
    // A to B to A under traffic
    // --------------------------------------------------------------------------
    task automatic switch_rate(input bit rate);
      logic [31:0] status;
      drive_rate_sel(rate);
      observe_rate_b = rate;
      rate_model     = rate;
      wait_status(32'h0000_0030, {27'd0, rate, 4'd0}, 400, "rate change");
      epoch_advances += 2;
    endtask

    task automatic test_switch();
      logic [31:0] first_retired;
      logic [31:0] second_retired;
      logic [31:0] discarded;
      logic [31:0] dropped;
      logic [31:0] status;
      logic [1:0]  response;
      logic [31:0] new_value;
      int          channel;
      int          start_mark;
      start_dut(1'b0);
      choose_nonlinearity(150);
      scatter_tables(4, 200);
      channel = random_range(0, 7);
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, channel, 0);
      find_delay();
      adapt_window(600, 32, 360);

      // A to B with adaptation on and a write in flight
      prepare_search(channel);
      clear_counters();
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      wait_core(300);
      new_value = random32() & 32'h00ff_ffff;
      fork
        begin
          axi_write(ADDR_ACC_WDATA, new_value, 4'hf, response);
          if (response != RESP_OKAY)
            fail("ACC_WDATA write during the rate change not answered OKAY");
          model_write(ADDR_ACC_WDATA, new_value, 4'hf);
        end
        begin
          @(write_accepted);
          #(random_range(0, 20) * 0.1);
          switch_rate(1'b1);
        end
      join
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail("STATUS.realign not set after a rate change");
      reg_read(ADDR_CNT_RETIRE, first_retired);
      wait_core(200);
      reg_read(ADDR_CNT_RETIRE, second_retired);
      reg_read(ADDR_CNT_DISCARD, discarded);
      if (first_retired != second_retired)
        fail($sformatf("updates retired while realign blocks them (%0d then %0d)", first_retired, second_retired));
      if (discarded == 0)
        fail("blocked pairs not counted in CNT_DISCARD");
      set_control(1'b0, channel, 0);
      wait_core(300);

      // the window up to the rate change
      reg_read(ADDR_CNT_DROP, dropped);
      if (dropped != 0)
        fail($sformatf("%0d drops with updates in different banks", dropped));
      readback_table(channel, 128);
      run_search(1'b0, start_mark - 192, start_mark + 64, int'(second_retired), int'(second_retired));
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of %0d updates before the rate change gives the accumulators", channel,
                       second_retired));
      adopt_prediction(channel, 64);
      registers_compare();

      // rate B
      find_delay();
      read_status(status);
      if (status[STATUS_REALIGN])
        fail("STATUS.realign still set after the DELAY write");
      adapt_window(400, 32, 360);
      registers_compare();

      // back to A with adaptation off
      switch_rate(1'b0);
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail("STATUS.realign not set after the change back to rate A");
      registers_compare();
      find_delay();
      adapt_window(400, 32, 360);
      note($sformatf("shortest ctl_clk_out phase %0.3f ns", shortest_ctl_phase));
    endtask

    // --------------------------------------------------------------------------
    // Core reset alone
    // --------------------------------------------------------------------------
    task automatic test_core_reset();
      logic [31:0] status;
      logic [31:0] pairs;
      logic [31:0] retired;
      logic [1:0]  response;
      int          channel;
      int          start_mark;
      int          end_mark;
      int          big;
      start_dut(1'b0);
      choose_nonlinearity(150);
      scatter_tables(4, 200);
      channel = random_range(0, 7);
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, channel, 0);
      find_delay();

      // adaptation cut by core reset
      prepare_search(channel);
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      wait_core(random_range(300, 500));
      #(random_range(0, 9) * 0.1);
      end_mark = sent_count;
      fork
        core_reset_pulse(120.0 + random_range(0, 120) * 0.1);
        begin
          wait_ctl(2);
          read_status(status);
          if (!status[STATUS_IN_RESET])
            fail($sformatf("STATUS %08h during core reset", status));
          for (logic [15:0] address = ADDR_CNT_RETIRE; address <= ADDR_FIFO_LEVEL; address += 4)
            reg_expect(address, 32'd0);
          acc_command(OP_WRITE, (channel + 1) % 8, 5, response);
          if (response != RESP_SLVERR)
            fail("ACC_CMD write during core reset not refused");

          // Core reset takes CTRL as it stands, so adapt_en cleared here must
          // hold once DELAY is written again. No CTRL write follows the reset.
          set_control(1'b0, channel, 0);
          if (core_rst_n)
            fail("CTRL write did not complete inside core reset");
        end
      join
      acc_command(OP_READ, channel, 0, response);
      if (response != RESP_SLVERR)
        fail("ACC_CMD write in the first cycle after core reset not refused");
      reg_expect(ADDR_ID, ID_VALUE);
      wait_engine_ready();
      refresh_done();
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail("STATUS.realign not set after core reset");
      reg_read(ADDR_CNT_RETIRE, retired);
      if (retired != 0)
        fail($sformatf("CNT_RETIRE %0d after core reset with updates blocked", retired));
      readback_table(channel, 128);
      run_search(1'b0, start_mark - 192, start_mark + 64, end_mark - start_mark - 320, end_mark - start_mark + 64);
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of updates before core reset gives the accumulators", channel));
      adopt_prediction(channel, 64);
      wait_core(100);
      find_delay();

      // pairs flow again with adapt_en 0 from the write inside core reset
      read_status(status);
      if (status[STATUS_REALIGN])
        fail("STATUS.realign still set after DELAY was written");
      reg_read(ADDR_CNT_RETIRE, retired);
      if (retired != 0)
        fail($sformatf("CNT_RETIRE %0d with adapt_en cleared during core reset", retired));
      adapt_window(300, 32, 360);

      // long loop delay, core reset with adaptation on
      big = 880 + random_range(0, 40);
      receiver_lengthen(big);
      write_delay(delay_found + big);
      delay_found += big;
      wait_core(delay_found / 2 + 64);
      reg_read(ADDR_PAIR_COUNT, pairs);
      reg_read(ADDR_ERR_SUM, status);
      if (pairs < 16 || status / pairs >= SWEEP_THRESHOLD)
        fail($sformatf("long delay %0d not aligned (%0d pairs, sum %0d)", delay_found, pairs, status));

      // The epoch is brought round to its value after core reset, so that only
      // the fill counter keeps the old words out of the pairs.
      while (epoch_advances % 16 != 0)
        write_delay(delay_found);
      wait_core(delay_found / 2 + 40);
      prepare_search(channel);
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      wait_core(600);
      end_mark = sent_count;
      core_reset_pulse(RESET_LENGTH_NS);
      for (int poll = 0; poll < 4; poll++) begin
        reg_read(ADDR_PAIR_COUNT, pairs);
        if (pairs != 0)
          fail($sformatf("%0d pairs counted before the delay line refilled after core reset", pairs));
      end
      wait_engine_ready();
      refresh_done();
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail("STATUS.realign not set after core reset");
      wait_core(delay_found / 2 + 40);
      reg_read(ADDR_CNT_RETIRE, retired);
      if (retired != 0)
        fail($sformatf("%0d updates retired after core reset before DELAY was written", retired));
      set_control(1'b0, channel, 0);
      readback_table(channel, 128);
      run_search(1'b0, start_mark - 192, start_mark + 64, end_mark - start_mark - 320, end_mark - start_mark + 64);
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of updates before core reset gives the accumulators", channel));
      adopt_prediction(channel, 64);
      find_delay();
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // ctl reset alone
    // --------------------------------------------------------------------------
    task automatic test_ctl_reset();
      logic [31:0] status;
      logic [31:0] retired;
      logic [31:0] dropped;
      logic [31:0] data;
      logic [1:0]  response;
      int          channel;
      int          start_mark;
      start_dut(1'b0);
      choose_nonlinearity(150);
      scatter_tables(4, 200);
      channel = random_range(1, 7);
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, channel, 0);
      set_gain(16'h4400);
      find_delay();

      prepare_search(channel);
      clear_counters();
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      wait_core(random_range(300, 500));
      #(random_range(0, 9) * 0.1);

      // a read held from inside the reset to the first cycle after it
      fork
        begin
          drive_ctl_rst_n(1'b0);
          #(RESET_LENGTH_NS + random_range(0, 80) * 0.1);
          drive_ctl_rst_n(1'b1);
        end
        begin
          #1.0;
          axi_read(ADDR_ID, data, response);
          if (response != RESP_OKAY || data != ID_VALUE)
            fail($sformatf("read across ctl reset gave %08h, %0b", data, response));
        end
      join
      registers_reset();
      adapt_model = 1'b0;
      registers_compare();
      read_status(status);
      if (status[2:0] != 3'(channel) || status[STATUS_DRAIN])
        fail($sformatf("ctl reset changed the engine's channel (STATUS %08h)", status));

      // a write in the first ctl_clk cycle after the release
      drive_ctl_rst_n(1'b0);
      #(RESET_LENGTH_NS);
      drive_ctl_rst_n(1'b1);
      registers_reset();
      reg_write(ADDR_LANE_EN, 32'h0000_00ff);
      reg_write(ADDR_ACC_WDATA, 32'h0012_3456);
      registers_compare();
      wait_core(360);
      reg_read(ADDR_CNT_RETIRE, retired);
      reg_read(ADDR_CNT_DROP, dropped);
      if (retired == 0)
        fail("counters cleared by ctl reset");
      readback_table(channel, 64);
      run_search(1'b0, start_mark - 192, start_mark + 64, int'(retired), int'(retired));
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of %0d updates before ctl reset gives the accumulators", channel, retired));
      adopt_prediction(channel, 64);

      // the engine keeps its channel
      set_gain(16'h4400);
      set_control(1'b0, channel, 0);
      write_delay(delay_found);
      wait_core(delay_found / 2 + 40);
      adapt_window(300, 32, 360);
      set_control(1'b0, 0, 0);
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // Observation reset alone
    // --------------------------------------------------------------------------
    task automatic test_obs_reset();
      logic [31:0] retired;
      logic [31:0] later;
      logic [31:0] flushes;
      int          channel;
      int          start_mark;
      int          previous_delay;
      axi_backpressure = 1'b1;
      start_dut(1'b0);
      choose_nonlinearity(150);
      channel = random_range(0, 7);
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, channel, 0);
      find_delay();
      reg_write(ADDR_CNT_FLUSH, 0);

      for (int round = 0; round < 2; round++) begin
        prepare_search(channel);
        clear_counters();
        start_mark = sent_count;
        set_control(1'b1, channel, 0);
        wait_core(random_range(200, 400));
        #(random_range(0, 9) * 0.1);
        drive_obs_rst_n(1'b0);
        #(round == 0 ? RESET_LENGTH_NS : RESET_LENGTH_NS + random_range(0, 60) * 0.1);
        drive_obs_rst_n(1'b1);

        // a second reset while the read side refills
        if (round == 1) begin
          wait_core(random_range(4, 14));
          drive_obs_rst_n(1'b0);
          #(RESET_LENGTH_NS);
          drive_obs_rst_n(1'b1);
        end
        check_restart("observation reset");
        reg_read(ADDR_CNT_RETIRE, retired);
        wait_core(100);
        reg_read(ADDR_CNT_RETIRE, later);
        if (retired != later)
          fail("updates retired after observation reset before DELAY was written");
        set_control(1'b0, channel, 0);
        wait_core(300);
        reg_read(ADDR_CNT_RETIRE, retired);
        reg_read(ADDR_CNT_DROP, later);
        if (later != 0)
          fail($sformatf("%0d drops with updates in different banks", later));
        readback_table(channel, 64);
        run_search(1'b0, start_mark - 192, start_mark + 64, int'(retired), int'(retired));
        if (window_matches == 0)
          fail($sformatf("table %0d: no run of %0d updates before observation reset", channel, retired));
        adopt_prediction(channel, 64);
        previous_delay = delay_found;
        find_delay();
        if (delay_found < previous_delay - 8 || delay_found > previous_delay + 8)
          fail($sformatf("loop delay moved from %0d to %0d over an observation reset", previous_delay, delay_found));
        adapt_window(300, 32, 360);
      end
      reg_read(ADDR_CNT_FLUSH, flushes);
      if (flushes != 0)
        fail($sformatf("observation reset counted as %0d flushes", flushes));
    endtask

    // --------------------------------------------------------------------------
    // Resets at their minimum length
    // --------------------------------------------------------------------------
    // Each reset, and all three together, is held for exactly 8.0 ns, starting
    // at a different point of a register command crossing to core_clk or of an
    // observation word crossing to core_clk.
    task automatic test_reset_minimum();
      logic [31:0] status;
      logic [23:0] value;
      logic [23:0] written;
      logic [1:0]  response;
      int          channel;
      int          kind;
      int          target_table;
      int          target_entry;
      real         offset;
      logic [23:0] old_value;
      start_dut(1'b0);
      choose_nonlinearity(150);
      scatter_tables(2, 200);
      channel = random_range(0, 7);
      set_control(1'b0, channel, random_range(0, 2));
      set_gain(16'(random_range(16'h3c00, 16'h4400)));
      find_delay();
      set_control(1'b1, channel, step_model);

      for (int position = 0; position < 8; position++) begin
        kind = position % 4;
        offset = position * period_a / 2.0;
        target_table = (channel + 1 + position % 7) % 8;
        target_entry = random_range(0, 127);
        old_value    = acc_model[target_table][target_entry];
        written      = 24'(random_range(-300, 300) * 16384);
        note($sformatf("reset kind %0d at %0.3f ns after a command", kind, offset));

        // command crossing, reset at this offset from its acceptance
        table_forget(target_table, target_entry);
        reg_write(ADDR_ACC_WDATA, {8'd0, written});
        fork
          begin
            acc_command(OP_WRITE, target_table, target_entry, response);
          end
          begin
            @(write_accepted);
            #(offset);
            if (kind == 0 || kind == 3) begin
              tables_from_accumulators(100000);
              table_forget(target_table, target_entry);
              reset_window       = 1'b1;
              reset_window_until = 1 << 62;
            end
            if (kind == 0 || kind == 3)
              drive_core_rst_n(1'b0);
            if (kind == 1 || kind == 3)
              drive_ctl_rst_n(1'b0);
            if (kind == 2 || kind == 3)
              drive_obs_rst_n(1'b0);
            #(RESET_LENGTH_NS);
            drive_core_rst_n(1'b1);
            drive_ctl_rst_n(1'b1);
            drive_obs_rst_n(1'b1);
            if (kind == 0 || kind == 3) begin
              reset_window_until = edge_count + 16;
              core_released();
            end
          end
        join

        if (kind == 1 || kind == 3) begin
          registers_reset();
          adapt_model = 1'b0;
          step_model  = 0;
        end
        wait_engine_ready();
        refresh_done();
        wait_core(300);

        // the command took effect or was abandoned
        acc_read(target_table, target_entry, value);
        if (value != written && value != old_value)
          fail($sformatf("acc %0d/%0d reads %0d after a reset, neither %0d nor %0d", target_table, target_entry,
                         $signed(value), $signed(written), $signed(old_value)));
        acc_model[target_table][target_entry] = value;
        acc_known[target_table][target_entry] = 1'b1;
        table_expect(target_table, target_entry, round_entry(value), 64);
        for (int entry = 0; entry < 128; entry++)
          if (table_settle[target_table][entry] > edge_count + 64)
            table_settle[target_table][entry] = edge_count + 64;

        // the adapted table is learnt again after the change
        set_control(1'b0, channel, step_model);
        wait_core(300);
        readback_table(channel, 128);
        window_matches = 0;
        adopt_prediction(channel, 64);
        registers_compare();
        read_status(status);
        if (status[2:0] != 3'(channel))
          fail($sformatf("engine channel %0d, expected %0d", status[2:0], channel));
        if (kind != 1) begin
          find_delay();
        end
        else begin
          write_delay(delay_found);
          wait_core(delay_found / 2 + 40);
        end
        set_control(1'b1, channel, step_model);
        wait_core(random_range(50, 150));
      end
      set_control(1'b0, channel, step_model);
      wait_core(300);
      readback_table(channel, 128);
      window_matches = 0;
      adopt_prediction(channel, 64);

      // observation word crossing
      for (int position = 0; position < 4; position++) begin
        @(posedge obs_clk);
        #(position * period_a / 2.0 + 0.05);
        drive_obs_rst_n(1'b0);
        #(RESET_LENGTH_NS);
        drive_obs_rst_n(1'b1);
        find_delay();
      end
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // Engine: conflicts, host access, forwarding, clear with pending entries
    // --------------------------------------------------------------------------
    task automatic test_engine();
      logic [31:0] dropped;
      logic [1:0]  response;
      longint      adapt_edge;
      logic [31:0] status;
      logic [23:0] value;
      logic [23:0] host_value [16];
      int          host_entry [16];
      int          neighbour;
      int          start_mark;
      int          channel;
      axi_backpressure = 1'b1;
      start_dut(1'b0);
      choose_nonlinearity(150);
      channel = 2;
      neighbour = 3;
      set_control(1'b0, channel, 0);
      find_delay();

      // every update in one bank, so queues fill and drop
      bank_choice = 2'(random_range(0, 3));
      lane_mode[channel] = MODE_BANK;
      wait_core(20);
      adapt_window(1200, 48, 360);
      if (last_dropped == 0)
        fail("no drop with every update in one bank");
      note($sformatf("one bank: %0.3f retired per cycle",
                     2.0 * real'(last_retired) / real'(last_retired + last_dropped)));

      // a host read that takes each bank while its queue is full
      for (int bank = 0; bank < 4; bank++) begin
        bank_choice = 2'(bank);
        wait_core(20);
        prepare_search(channel);
        clear_counters();
        start_mark = sent_count;
        set_control(1'b1, channel, 0);
        adapt_edge = write_accept_edge;
        wait_core(random_range(60, 90));
        acc_command(OP_READ, neighbour, {5'(random_range(0, 31)), bank_choice}, response);
        if (response != RESP_OKAY)
          fail("ACC_CMD read during adaptation refused");
        host_offset = int'(write_accept_edge - adapt_edge);
        acc_wait_idle();
        wait_core(60);
        set_control(1'b0, channel, 0);
        wait_core(360);
        reg_read(ADDR_CNT_RETIRE, status);
        reg_read(ADDR_CNT_DROP, dropped);
        readback_table(channel, 48);
        host_bank = bank;
        run_search(1'b1, start_mark - 96, start_mark + 16, int'(status + dropped), int'(dropped));
        if (window_matches == 0)
          fail($sformatf("%0d updates and %0d drops around a host read of bank %0d do not replay", status, dropped,
                         bank));
        adopt_prediction(channel, 64);
        host_bank = -1;
      end

      // host writes of the other half of the words being updated
      focus_count = 2;
      focus_bins[0] = 5'(random_range(0, 31));
      focus_bins[1] = 5'(random_range(0, 31));
      lane_mode[channel] = MODE_FOCUS;
      wait_core(20);
      prepare_search(channel);
      clear_counters();
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      for (int index = 0; index < 16; index++) begin
        host_entry[index] = {focus_bins[index % 2], 2'(random_range(0, 3))};
        host_value[index] = 24'(random_range(-400, 400) * 16384 + random_range(-8192, 8191));
        acc_write(neighbour, host_entry[index], host_value[index]);
        wait_core(random_range(0, 6));
      end
      set_control(1'b0, channel, 0);
      wait_core(360);
      reg_read(ADDR_CNT_DROP, dropped);
      reg_read(ADDR_CNT_RETIRE, status);
      if (dropped != 0)
        fail($sformatf("%0d drops with two focused bins", dropped));
      readback_table(channel, 128);
      run_search(1'b0, start_mark - 192, start_mark + 64, int'(status), int'(status));
      if (window_matches == 0)
        fail("updates next to host writes of the other half do not add up");
      adopt_prediction(channel, 64);
      for (int index = 0; index < 16; index++)
        acc_check(neighbour, host_entry[index]);

      // Host write and reads of the table being adapted. With GAIN at 0.75 the
      // error of a large code keeps its sign, so entries set near the limits
      // of the top and bottom bins saturate.
      lane_mode[channel] = MODE_ALTERNATE;
      set_gain(16'h3000);
      for (int index = 0; index < 8; index++) begin
        host_entry[8 + index] = (index < 4) ? random_range(108, 127) : random_range(0, 19);
        acc_write(channel, host_entry[8 + index], (index < 4) ? 24'h7ffff0 : 24'h800010);
      end
      wait_core(20);
      prepare_search(channel);
      clear_counters();
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      wait_core(100);
      for (int index = 0; index < 4; index++) begin
        host_entry[4 + index] = random_range(0, 127);
        acc_read(channel, host_entry[4 + index], host_value[4 + index]);
      end
      host_entry[0] = random_range(0, 127);
      host_value[0] = 24'(random_range(-100, 100) * 16384);
      reg_write(ADDR_ACC_WDATA, {8'd0, host_value[0]});
      acc_command(OP_WRITE, channel, host_entry[0], dropped[1:0]);
      if (dropped[1:0] != RESP_OKAY)
        fail("ACC_CMD write during adaptation refused");
      acc_wait_idle();
      wait_core(200);
      set_control(1'b0, channel, 0);
      wait_core(360);
      reg_read(ADDR_CNT_RETIRE, status);
      readback_table(channel, 128);
      readback_excluded[host_entry[0]] = 1'b1;
      for (int index = 8; index < 16; index++)
        readback_excluded[host_entry[index]] = 1'b1;
      run_search(1'b0, start_mark - 192, start_mark + 64, int'(status), int'(status));
      if (window_matches == 0)
        fail("updates around host accesses of the adapted table do not add up");
      for (int index = 8; index < 16; index++)
        if (host_entry[index] != host_entry[0]
            && !run_reaches(host_entry[index], acc_before[host_entry[index]], readback_value[host_entry[index]], 1'b0))
          fail($sformatf("entry %0d reads %0d, not its saturated sum", host_entry[index],
                         $signed(readback_value[host_entry[index]])));
      for (int index = 4; index < 8; index++)
        if (host_entry[index] != host_entry[0] && !readback_excluded[host_entry[index]]
            && !run_reaches(host_entry[index], acc_before[host_entry[index]], host_value[index], 1'b1))
          fail($sformatf("host read of entry %0d gave %0d, a value the entry never held", host_entry[index],
                         $signed(host_value[index])));
      begin
        longint suffix;
        bit     found;
        value  = readback_value[host_entry[0]];
        suffix = 0;
        found  = value == host_value[0];
        for (int k = window_first + window_length - 1; k >= window_first && !found; k--)
          if (int'(history_index[k % HISTORY]) == host_entry[0]) begin
            suffix += sample_delta(k);
            found = longint'($signed(value)) == longint'($signed(host_value[0])) + suffix;
          end
        if (!found)
          fail($sformatf("entry %0d reads %0d, not the host value %0d plus later updates", host_entry[0],
                         $signed(value), $signed(host_value[0])));
      end
      adopt_prediction(channel, 64);

      // Round-robin fairness. With GAIN = 0 every update moves its entry and
      // sets its flag faster than the picker clears them, first on random
      // codes. Then entry 121 is updated in seven cycles of eight and entries
      // 122, 123, 126 and 127 in every cycle, so entry 5 is reached only when
      // the search wraps past entry 127. Entries left at the limits are
      // brought back first, because the search does not model saturation.
      for (int index = 8; index < 16; index++)
        acc_write(channel, host_entry[index], 24'(random_range(-100, 100) * 16384));
      set_gain(16'h0000);
      adapt_window(1200, 128, 360);
      lane_mode[channel] = MODE_WRAP;
      step_model = 3;
      wait_core(20);
      adapt_window(1600, 128, 360);

      // Entry 121 is updated in every cycle, and entries 122, 123, 126 and
      // 127 in seven cycles of eight, faster than the picker clears them.
      // Entries 6 and 7 take the eighth cycle and are reached only when the
      // search wraps, so a search that comes back to 121 starves them.
      acc_write(channel, 121, 24'(-200 * 16384));
      for (int entry = 122; entry < 128; entry++)
        acc_write(channel, entry, 24'(-100 * 16384));
      acc_write(channel, 6, 24'(100 * 16384));
      acc_write(channel, 7, 24'(100 * 16384));
      lane_mode[channel] = MODE_RETURN;
      wait_core(20);
      adapt_window(1200, 128, 360);
      step_model = 0;
      lane_mode[channel] = MODE_ALTERNATE;

      // Clear of the selected table while entry 37 and most others are
      // pending. GAIN = 0 makes every delta the code itself, so each update
      // moves an entry and the picker stays far behind.
      lane_mode[channel] = MODE_RANDOM;
      set_gain(16'h0000);
      lane_free[channel] = 1'b1;
      set_control(1'b1, channel, 0);
      wait_core(300);
      for (int entry = 0; entry < 128; entry++) begin
        acc_known[channel][entry] = 1'b0;
        table_forget(channel, entry);
      end
      set_control(1'b0, channel, 0);
      lane_free[channel] = 1'b0;
      acc_clear(channel);
      wait_core(400);
      acc_check(channel, 37);
      for (int entry = 0; entry < 128; entry += 9)
        acc_check(channel, entry);
      set_gain(16'h4000);
      find_delay();
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // Registers, other tables and an idle lane
    // --------------------------------------------------------------------------
    task automatic test_tables();
      logic [31:0] data;
      logic [1:0]  response;
      logic [23:0] value;
      int          channel;
      int          other;
      int          cleared;
      int          idle;
      int          entry;
      int          start_mark;
      logic [31:0] retired;
      logic [31:0] dropped;
      start_dut(1'b0);
      choose_nonlinearity(150);

      // reset values, strobes, read-only and unmapped addresses
      registers_compare();
      reg_write_strobe(ADDR_GAIN, 32'h1234_5678, 4'b0010);
      reg_write_strobe(ADDR_CTRL, 32'hffff_ffff, 4'b0100);
      reg_write_strobe(ADDR_ACC_WDATA, 32'hffff_ffff, 4'b1011);
      reg_write_strobe(ADDR_DELAY_B, 32'h0000_0fff, 4'b0001);
      registers_compare();
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hffff_ffff);
      reg_write(ADDR_ACC_RDATA, 32'h1);
      reg_write(ADDR_FIFO_LEVEL, 32'h7f);
      reg_expect(ADDR_ID, ID_VALUE);
      for (int address = 16'h01c; address <= 16'h060; address += 4) begin
        if (address == 16'h01c || address == 16'h02c || address > 16'h048) begin
          axi_read(16'(address), data, response);
          if (response != RESP_SLVERR || data != 0)
            fail($sformatf("unmapped read of %03h gave %08h, %0b", address, data, response));
          axi_write(16'(address), 32'hffff_ffff, 4'hf, response);
          if (response != RESP_SLVERR)
            fail($sformatf("unmapped write of %03h answered %0b", address, response));
        end
      end
      axi_read(16'h2000, data, response);
      if (response != RESP_SLVERR)
        fail("read of 0x2000 not refused");
      reg_write(ADDR_GAIN, 32'h4000);
      reg_write(ADDR_ACC_WDATA, 0);
      reg_write(ADDR_DELAY_B, 0);
      reg_write(ADDR_CTRL, 0);
      registers_compare();

      // a read and a write of one register at once, with slow responses
      axi_backpressure = 1'b1;
      for (int index = 0; index < 4; index++) begin
        logic [31:0] old_gain;
        logic [31:0] new_gain;
        logic [31:0] seen;
        logic [1:0]  write_answer;
        logic [1:0]  read_answer;
        old_gain = model_gain;
        new_gain = 32'(random_range(16'h3800, 16'h4800));
        fork
          axi_write(ADDR_GAIN, new_gain, 4'hf, write_answer);
          axi_read(ADDR_GAIN, seen, read_answer);
        join
        if (write_answer != RESP_OKAY || read_answer != RESP_OKAY)
          fail("a read and a write at once not both answered OKAY");
        if (seen != old_gain && seen != new_gain)
          fail($sformatf("GAIN read %08h during a write of %08h over %08h", seen, new_gain, old_gain));
        model_write(ADDR_GAIN, new_gain, 4'hf);
      end
      reg_expect(ADDR_GAIN, model_gain);
      reg_write(ADDR_GAIN, 32'h4000);
      axi_backpressure = 1'b0;

      // clear busy refuses the next command
      acc_command(OP_CLEAR, 6, 0, response);
      if (response != RESP_OKAY)
        fail("clear of table 6 refused");
      acc_command(OP_READ, 6, 1, response);
      if (response != RESP_SLVERR)
        fail("ACC_CMD accepted while a clear runs");
      acc_wait_idle();
      scatter_tables(6, 300);

      // host traffic on other tables while one adapts
      channel = 2;
      other   = 5;
      cleared = 6;
      idle    = 7;
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, channel, 0);
      find_delay();
      prepare_search(channel);
      clear_counters();
      start_mark = sent_count;
      set_control(1'b1, channel, 0);
      for (int index = 0; index < 12; index++)
        acc_write(other, random_range(0, 127), 24'(random_range(-500, 500) * 16384));
      acc_clear(cleared);
      for (int index = 0; index < 4; index++)
        acc_write(cleared, random_range(0, 127), 24'(random_range(-500, 500) * 16384));
      set_control(1'b0, channel, 0);
      wait_core(360);
      reg_read(ADDR_CNT_RETIRE, retired);
      reg_read(ADDR_CNT_DROP, dropped);
      readback_table(channel, 128);
      if (dropped == 0)
        run_search(1'b0, start_mark - 192, start_mark + 64, int'(retired), int'(retired));
      else
        fail($sformatf("%0d drops with updates in different banks", dropped));
      if (window_matches == 0)
        fail("adapted table disturbed by host commands to other tables");
      adopt_prediction(channel, 64);
      for (int index = 0; index < 8; index++)
        acc_check(other, random_range(0, 127));

      // a lane with its root gate off still takes writes
      set_lane_enable(8'hff & ~(8'd1 << idle));
      entry = table_index(lane_constant[idle], lane_constant[idle]);
      acc_write(idle, entry, 24'(random_range(100, 400) * 16384));
      for (int index = 0; index < 10; index++)
        acc_write(idle, random_range(0, 127), 24'(random_range(-500, 500) * 16384));
      acc_clear(other);
      wait_core(200);
      set_lane_enable(8'hff);
      wait_core(600);
      for (int index = 0; index < 6; index++)
        acc_check(idle, random_range(0, 127));
      acc_check(idle, entry);
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // FIFO level watch, channel change and odd delays
    // --------------------------------------------------------------------------
    task automatic test_fifo();
      logic [31:0] status;
      logic [31:0] flushes;
      logic [31:0] retired;
      logic [31:0] dropped;
      logic [31:0] discarded;
      int          first;
      int          second;
      int          start_mark;
      int          change_mark;
      int          first_length_low;
      axi_backpressure = 1'b1;
      start_dut(1'b0);
      choose_nonlinearity(150);
      scatter_tables(3, 200);
      first  = random_range(0, 7);
      second = (first + random_range(1, 7)) % 8;
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, first, 0);
      find_delay();
      reg_write(ADDR_CNT_FLUSH, 0);

      // underflow: the receiver stops for 24 words
      receiver_send_enable = 1'b0;
      repeat (24) @(posedge obs_clk);
      receiver_send_enable = 1'b1;
      wait_fifo_running();
      reg_read(ADDR_CNT_FLUSH, flushes);
      if (flushes != 1)
        fail($sformatf("%0d flushes after the receiver stopped, expected 1", flushes));
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail("STATUS.realign not set after a flush");
      epoch_advances++;
      find_delay();

      // level over 14: obs_clk at the core rate for 18 words
      observe_fast = 1'b1;
      repeat (18) @(posedge obs_clk);
      observe_fast = 1'b0;
      wait_core(40);
      wait_fifo_running();
      reg_read(ADDR_CNT_FLUSH, flushes);
      if (flushes < 2)
        fail($sformatf("FIFO level over its margin not flushed (%0d flushes)", flushes));
      read_status(status);
      if (!status[STATUS_REALIGN])
        fail("STATUS.realign not set after an overflow flush");
      find_delay();
      adapt_window(300, 32, 360);

      // the other parity of loop delay
      receiver_lengthen(1);
      find_delay();
      adapt_window(400, 32, 360);

      // channel change with adaptation on
      prepare_search(first);
      clear_counters();
      start_mark = sent_count;
      set_control(1'b1, first, 0);
      wait_core(300);
      change_mark = sent_count;
      set_control(1'b1, second, 0);
      wait_core(300 + delay_found / 2);
      set_control(1'b0, second, 0);
      wait_core(360);
      reg_read(ADDR_CNT_RETIRE, retired);
      reg_read(ADDR_CNT_DROP, dropped);
      reg_read(ADDR_CNT_DISCARD, discarded);
      if (dropped != 0)
        fail($sformatf("%0d drops with updates in different banks", dropped));
      if (int'(discarded) < delay_found)
        fail($sformatf("%0d discards over a channel change with a delay of %0d", discarded, delay_found));
      readback_table(first, 128);
      run_search(1'b0, start_mark - 192, start_mark + 64, change_mark - start_mark - 256,
                           change_mark - start_mark + 256);
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of updates before the channel change", first));
      first_length_low = window_length;
      adopt_prediction(first, 64);
      prepare_search(second);
      readback_table(second, 128);
      run_search(1'b0, change_mark - 64, change_mark + delay_found + 512, int'(retired) - first_length_low - 64,
                 int'(retired) - first_length_low + 64);
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of updates after the channel change", second));
      if (window_length + first_length_low != int'(retired))
        fail($sformatf("runs of %0d and %0d updates around the channel change, %0d retired", first_length_low,
                       window_length, retired));
      adopt_prediction(second, 64);
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // Writes into a full observation FIFO
    // --------------------------------------------------------------------------
    // clk_a, the running clock, is held low while obs_clk goes on writing,
    // until the FIFO has been offered the given number of words counted from
    // empty. Each total is 8 words over a multiple of 64, so a level that
    // wrapped instead of stopping at full would return at the restart level.
    task automatic overflow_hold(input int total);
      logic [31:0] level;
      logic [31:0] status;
      int          offered;
      read_status(status);
      if (status[STATUS_REALIGN] || !status[STATUS_RUNNING])
        fail($sformatf("STATUS %08h before the clock hold, FIFO not running or realign set", status));
      reg_read(ADDR_FIFO_LEVEL, level);
      offered         = total - int'(level[6:0]);
      receiver_filler = 1'b1;
      clock_a_hold    = 1'b1;
      wait (clk_a == 1'b0);
      repeat (offered) @(posedge obs_clk);
      clock_a_hold = 1'b0;
      note($sformatf("clk_a held for %0d words from a FIFO level of %0d", offered, level[6:0]));
    endtask

    // The first read after the hold must see a full FIFO or a flush under way.
    task automatic overflow_restart(input int flushes_expected);
      logic [31:0] level;
      logic [31:0] flushes;
      reg_read(ADDR_FIFO_LEVEL, level);
      if (level[6:0] > 64)
        fail($sformatf("FIFO level %0d after the clock hold, words past full were kept", level[6:0]));
      if (level[6:0] <= 14)
        fail($sformatf("FIFO level %0d after the clock hold, back inside the window", level[6:0]));
      check_restart("the flush of a full FIFO");
      receiver_filler = 1'b0;
      epoch_advances++;
      reg_read(ADDR_CNT_FLUSH, flushes);
      if (flushes != flushes_expected)
        fail($sformatf("CNT_FLUSH %0d after a write into a full FIFO, expected %0d", flushes, flushes_expected));
    endtask

    // After the fifo test this continues on its running DUT.
    task automatic test_fifo_full();
      logic [31:0] dropped;
      if (!dut_started) begin
        axi_backpressure = 1'b1;
        start_dut(1'b0);
        choose_nonlinearity(150);
        for (int lane = 0; lane < 8; lane++)
          lane_mode[lane] = MODE_ALTERNATE;
        set_control(1'b0, random_range(0, 7), 0);
        find_delay();
      end
      write_delay(delay_found);
      clear_counters();
      reg_write(ADDR_CNT_FLUSH, 0);

      overflow_hold(2 * 64 + 8);
      overflow_restart(1);
      write_delay(delay_found);
      overflow_hold(64 + 8);
      overflow_restart(2);

      // lost words are not update drops
      reg_read(ADDR_CNT_DROP, dropped);
      if (dropped != 0)
        fail($sformatf("CNT_DROP %0d with adaptation off", dropped));
      find_delay();
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // Host commands next to a rate change or a channel change
    // --------------------------------------------------------------------------
    // A rate_sel toggle is swept over an ACC_CMD read or write in steps of a
    // quarter core cycle, and CTRL writes that change the channel are placed
    // just after or just before it. A command that is taken must run once,
    // after the drain if it meets one, and acc_busy must stay high until it
    // has finished.
    task automatic test_race();
      int          channel;
      int          kind;
      int          gap;
      int          step;
      int          adapted;
      int          op;
      int          target_table;
      int          target_entry;
      int          taken;
      int          refused;
      int          overlapped;
      real         offset;
      bit          next_rate;
      bit          answered;
      bit          drain_seen;
      logic [1:0]  response;
      logic [1:0]  ctrl_response;
      logic [23:0] written;
      logic [23:0] expected;
      logic [31:0] command;
      logic [31:0] ctrl_word;
      logic [31:0] result;
      logic [31:0] previous_result;
      logic [31:0] status;
      start_dut(1'b0);
      choose_nonlinearity(150);
      scatter_tables(2, 200);
      channel = random_range(0, 7);
      set_control(1'b0, channel, 0);
      reg_read(ADDR_ACC_RDATA, previous_result);
      taken      = 0;
      refused    = 0;
      overlapped = 0;

      // The rate changes come with adaptation on, so that each drain has a
      // different number of flagged entries to send and a waiting command
      // starts in either phase of ctl_clk. Commands go to the other tables.
      adapted = channel;
      for (int entry = 0; entry < 128; entry++)
        acc_known[adapted][entry] = 1'b0;
      set_control(1'b1, adapted, 0);

      for (int attempt = 0; attempt < RACE_READ_STEPS + RACE_WRITE_STEPS + RACE_CHANNEL_STEPS; attempt++) begin
        if (attempt < RACE_READ_STEPS) begin
          kind = 0;
          op   = OP_READ;
          step = attempt / 2;
        end
        else if (attempt < RACE_READ_STEPS + RACE_WRITE_STEPS) begin
          kind = 0;
          op   = OP_WRITE;
          step = 3 * ((attempt - RACE_READ_STEPS) / 2);
        end
        else begin
          step = attempt - RACE_READ_STEPS - RACE_WRITE_STEPS;
          kind = 1 + step % 2;
          op   = (step / 2) % 2 == 0 ? OP_WRITE : OP_READ;
          gap  = (step / 4) % 4;
        end
        target_table = (adapted + random_range(1, 7)) % 8;
        target_entry = random_range(0, 127);
        written      = 24'(random_range(-400, 400) * 16384 + random_range(-8192, 8191));

        // updates flowing again after the last change
        if (kind == 0) begin
          wait_status(32'h0000_0200, 32'h0000_0200, 200, "FIFO running");
          write_delay(4);
          wait_core(random_range(10, 100));
        end

        // a read must find a value other than the last result
        if (op == OP_READ) begin
          if (written == previous_result[23:0])
            written = ~written;
          acc_write(target_table, target_entry, written);
        end
        else begin
          reg_write(ADDR_ACC_WDATA, {8'd0, written});
          table_expect(target_table, target_entry, round_entry(written), 600);
        end
        command   = {17'd0, 7'(target_entry), 1'b0, 3'(target_table), 2'd0, 2'(op)};
        expected  = acc_model[target_table][target_entry];
        channel   = (core_channel + random_range(1, 7)) % 8;
        ctrl_word = {25'd0, 3'(channel), 4'd0};
        next_rate = !rate_model;
        offset    = real'(step) * (rate_model ? period_b : period_a) / 4.0;
        answered  = 1'b0;

        fork
          begin
            if (kind == 2) begin
              axi_write(ADDR_CTRL, ctrl_word, 4'hf, ctrl_response);
              wait_ctl(gap);
            end
            axi_write(ADDR_ACC_CMD, command, 4'hf, response);
            answered = 1'b1;
            if (kind == 1)
              axi_write(ADDR_CTRL, ctrl_word, 4'hf, ctrl_response);
            if (kind != 0 && ctrl_response != RESP_OKAY)
              fail($sformatf("CTRL write next to ACC_CMD answered %0b", ctrl_response));
          end
          begin
            if (kind == 0) begin
              @(posedge ctl_clk_out);
              #(offset);
              drive_rate_sel(next_rate);
            end
          end

          // acc_busy from the response until the command has finished
          begin
            wait (answered);
            drain_seen = 1'b0;
            if (response == RESP_OKAY)
              for (int poll = 0; poll < 200; poll++) begin
                read_status(status);
                if (status[STATUS_DRAIN])
                  drain_seen = 1'b1;
                if (!status[STATUS_BUSY])
                  break;
              end
            reg_read(ADDR_ACC_RDATA, result);
          end
        join

        // bookkeeping of the change
        if (kind == 0) begin
          observe_rate_b = next_rate;
          rate_model     = next_rate;
          epoch_advances += 2;
          wait_status(32'h0000_00b0, {24'd0, 1'b0, 2'b0, next_rate, 4'd0}, 400, "rate change after ACC_CMD");
        end
        else begin
          model_write(ADDR_CTRL, ctrl_word, 4'hf);
          adapt_model      = 1'b0;
          core_channel     = channel;
          receiver_channel = channel;
          epoch_advances++;
          wait_status(32'h0000_00a7, {24'd0, 1'b0, 2'b0, 2'b0, 3'(channel)}, 400, "channel change after ACC_CMD");
        end

        // outcome
        if (response == RESP_OKAY) begin
          taken++;
          if (drain_seen)
            overlapped++;
          model_write(ADDR_ACC_CMD, command, 4'hf);
          if (status[STATUS_BUSY])
            fail($sformatf("acc_busy still high after an ACC_CMD next to kind %0d change", kind));
          if (op == OP_WRITE) begin
            acc_model[target_table][target_entry] = written;
          end
          else if (result != {{8{expected[23]}}, expected}) begin
            fail($sformatf("ACC_RDATA %08h once acc_busy fell, acc %0d/%0d holds %0d (kind %0d, offset %0.3f ns)",
                           result, target_table, target_entry, $signed(expected), kind, offset));
          end
          previous_result = result;
        end
        else if (response == RESP_SLVERR) begin
          refused++;
          if (op == OP_WRITE)
            table_expect(target_table, target_entry, round_entry(expected), 600);
          if (result != previous_result)
            fail($sformatf("ACC_RDATA changed from %08h to %08h by a refused ACC_CMD", previous_result, result));
        end
        else begin
          fail($sformatf("ACC_CMD next to kind %0d change answered %0b", kind, response));
        end
        reg_expect(ADDR_ACC_CMD, model_acc_cmd);

        // a write taken lands, a write refused changes nothing
        if (op == OP_WRITE) begin
          acc_read(target_table, target_entry, result[23:0]);
          if (response == RESP_OKAY && result[23:0] != written)
            fail($sformatf("ACC_CMD write of %0d to %0d/%0d taken but acc holds %0d (kind %0d, offset %0.3f ns)",
                           $signed(written), target_table, target_entry, $signed(result[23:0]), kind, offset));
          if (response != RESP_OKAY && result[23:0] != expected)
            fail($sformatf("refused ACC_CMD write changed acc %0d/%0d to %0d", target_table, target_entry,
                           $signed(result[23:0])));
          previous_result = {{8{result[23]}}, result[23:0]};
        end
      end
      note($sformatf("%0d commands taken, %0d refused, %0d seen waiting on a drain", taken, refused, overlapped));

      // the adapted table read back once the engine is idle
      wait_core(300);
      readback_table(adapted, 128);
      window_matches = 0;
      adopt_prediction(adapted, 64);

      // every entry written still holds its value
      for (int table_number = 0; table_number < 8; table_number++)
        for (int index = 0; index < 4; index++)
          acc_check(table_number, random_range(0, 127));
      find_delay();
      adapt_window(300, 32, 360);
    endtask

    // --------------------------------------------------------------------------
    // Counters past their first upper carry
    // --------------------------------------------------------------------------
    // One channel adapts without a break until CNT_RETIRE and PAIR_COUNT pass
    // 2^18. The other lanes are stopped to shorten the run.
    task automatic test_counters();
      logic [31:0] retired;
      logic [31:0] dropped;
      logic [31:0] discarded;
      logic [31:0] pairs;
      logic [31:0] pairs_after;
      logic [31:0] sum;
      longint      adapt_edge;
      int          channel;
      int          delay_mark;
      int          start_mark;
      start_dut(1'b0);
      choose_nonlinearity(200);
      channel = random_range(0, 7);
      set_lane_enable(8'(1 << channel));
      lane_mode[channel] = MODE_ALTERNATE;
      set_control(1'b0, channel, 0);
      set_gain(16'(random_range(16'h3f00, 16'h4100)));
      find_delay();

      // ERR_SUM and PAIR_COUNT restart together
      delay_mark = sent_count;
      write_delay(delay_found);
      wait_core(delay_found / 2 + 64);

      // long adaptation window
      adapt_counted(channel, CARRY_CYCLES, 360, 1'b0, start_mark, adapt_edge, retired, dropped, discarded);

      // CNT_RETIRE against the accumulators
      if (dropped != 0)
        fail($sformatf("%0d drops with updates in different banks", dropped));
      if (retired < COUNTER_CARRY || retired > 2 * CARRY_CYCLES + 64) begin
        fail($sformatf("CNT_RETIRE %0d after %0d cycles at two updates a cycle", retired, CARRY_CYCLES));
        return;
      end
      readback_table(channel, 128);
      search_long_run(start_mark - 192, start_mark + 64, int'(retired));
      if (window_matches == 0)
        fail($sformatf("table %0d: no run of %0d updates gives the accumulators read back", channel, retired));
      adopt_prediction(channel, 64);

      // PAIR_COUNT and ERR_SUM held by stopping the receiver
      receiver_send_enable = 1'b0;
      wait_core(200);
      read_error_sum(pairs, sum, pairs_after);
      if (pairs != pairs_after)
        fail($sformatf("PAIR_COUNT moved from %0d to %0d with the receiver stopped", pairs, pairs_after));
      else if (pairs < retired || longint'(pairs) > longint'(sent_count - delay_mark + delay_found + 160))
        fail($sformatf("PAIR_COUNT %0d with %0d updates retired and %0d samples sent since the DELAY write", pairs,
                       retired, sent_count - delay_mark));
      else if (!error_sum_run(delay_mark - delay_found - 160, delay_mark + delay_found + 160, int'(pairs),
                              longint'(sum)))
        fail($sformatf("ERR_SUM %0d matches no run of %0d observed samples", sum, pairs));
      note($sformatf("table %0d: %0d updates retired, %0d pairs, ERR_SUM %0d", channel, retired, pairs, sum));
    endtask

    // --------------------------------------------------------------------------
    // Power-on with the resets asserted before the clocks start
    // --------------------------------------------------------------------------
    // Only the first test of a run can hold the clocks. From a start of zeros
    // the core side sees reset ctl registers in any case, so this test finds
    // a fault mainly from the random starts of the netlist runs.
    task automatic test_power_on();
      logic [31:0] status;
      logic [23:0] value;
      bit          table_zero [8];
      bit          any_nonzero;
      int          entry;
      if (clocks_started)
        fail("power_on must be the first test of its run");
      bench_reset(1'b0);
      #(random_range(10, 30) * 0.1);
      clocks_started = 1'b1;
      #(RESET_LENGTH_NS);
      released_once = 1'b1;
      drive_core_rst_n(1'b1);
      drive_ctl_rst_n(1'b1);
      drive_obs_rst_n(1'b1);
      core_released();
      dut_started = 1'b1;

      // no register written yet
      wait_core(20);
      read_status(status);
      if (status[2:0] != 3'd0 || !status[STATUS_REALIGN] || status[STATUS_DRAIN] || status[STATUS_IN_RESET])
        fail($sformatf("STATUS %08h after power-up, expected channel 0, realign 1, no drain", status));
      registers_compare();
      for (int attempt = 0; attempt < 400; attempt++) begin
        read_status(status);
        if (!status[STATUS_REFRESH])
          break;
        wait_core(8);
      end
      if (status[STATUS_REFRESH])
        fail("refresh after power-up never ended");
      if (status[STATUS_BUSY])
        fail($sformatf("STATUS %08h as the refresh ends after power-up, acc_busy without an ACC_CMD write", status));
      refresh_done();

      // A clear takes 128 cycles, so a command started by the power-on
      // state would still show here.
      wait_core(300);
      reg_expect(ADDR_STATUS, 32'h0000_0100);
      for (logic [15:0] address = ADDR_CNT_RETIRE; address <= ADDR_FIFO_LEVEL; address += 4)
        reg_expect(address, 32'd0);
      reg_expect(ADDR_ACC_RDATA, 32'd0);

      // From a random start no table reads zero at every sampled entry unless
      // it was cleared. A start of zeros leaves nothing to compare.
      any_nonzero = 1'b0;
      for (int table_number = 0; table_number < 8; table_number++) begin
        table_zero[table_number] = 1'b1;
        for (int index = 0; index < SAMPLED_ENTRIES; index++) begin
          entry = index < SAMPLED_ENTRIES / 2 ? index : 128 - SAMPLED_ENTRIES + index;
          acc_read(table_number, entry, value);
          if (value != 24'd0) begin
            table_zero[table_number] = 1'b0;
            any_nonzero              = 1'b1;
          end
        end
      end
      if (any_nonzero)
        for (int table_number = 0; table_number < 8; table_number++)
          if (table_zero[table_number])
            fail($sformatf("table %0d reads zero after power-up with no ACC_CMD write", table_number));

      receiver_on = 1'b1;
      known_tables();
    endtask

    // --------------------------------------------------------------------------
    // Drains after a ctl reset alone
    // --------------------------------------------------------------------------
    task automatic ctl_reset_pulse();
      drive_ctl_rst_n(1'b0);
      #(RESET_LENGTH_NS);
      drive_ctl_rst_n(1'b1);
      registers_reset();
      adapt_model = 1'b0;
      step_model  = 0;
    endtask

    task automatic drain_end(input string cause);
      logic [31:0] status;
      wait_status(32'h0000_00a0, 32'h0, 400, cause);
      read_status(status);
      if (status[2:0] != 3'd0)
        fail($sformatf("drain of %s ended on channel %0d with CTRL.channel 0", cause, status[2:0]));
      if (core_channel != 0)
        epoch_advances++;
      core_channel     = 0;
      receiver_channel = 0;
    endtask

    // A test chained after another continues on its DUT.
    task automatic continue_dut();
      if (dut_started)
        return;
      start_dut(1'b0);
      choose_nonlinearity(150);
      for (int lane = 0; lane < 8; lane++)
        lane_mode[lane] = MODE_ALTERNATE;
      set_control(1'b0, random_range(0, 7), 0);
      find_delay();
    endtask

    // ctl reset alone, then a rate change in each direction
    task automatic test_drain_after_ctl_reset();
      logic [31:0] status;
      longint      release_edge;
      int          channel;
      continue_dut();
      for (int round = 0; round < 2; round++) begin
        channel = random_range(1, 7);
        set_control(1'b0, channel, 0);
        ctl_reset_pulse();
        release_edge = edge_count;
        registers_compare();
        while (edge_count < release_edge + 100) begin
          read_status(status);
          if (status[2:0] != 3'(channel) || status[STATUS_DRAIN])
            fail($sformatf("STATUS %08h after ctl reset alone, expected channel %0d and no drain", status,
                           channel));
        end
        switch_rate(!rate_model);
        wait_core(16);
        drain_end(rate_model ? "a change to rate B" : "a change to rate A");
        find_delay();
      end
    endtask

    // ctl reset alone inside a drain that waits for a clear of a third table
    task automatic test_drain_across_ctl_reset();
      logic [31:0] status;
      logic [1:0]  response;
      int          first;
      int          second;
      int          cleared;
      continue_dut();
      second = random_range(1, 7);
      first  = (second + random_range(1, 7)) % 8;
      do
        cleared = random_range(0, 7);
      while (cleared == first || cleared == second);
      set_control(1'b0, first, 0);
      for (int entry = 0; entry < 128; entry++)
        table_expect(cleared, entry, 10'd0, 900);
      acc_command(OP_CLEAR, cleared, 0, response);
      if (response != RESP_OKAY)
        fail($sformatf("ACC_CMD clear of table %0d answered %0b", cleared, response));
      for (int entry = 0; entry < 128; entry++) begin
        acc_model[cleared][entry] = '0;
        acc_known[cleared][entry] = 1'b1;
      end
      reg_write(ADDR_CTRL, {20'd0, 4'd0, 1'b0, 3'(second), 3'd0, 1'b0});
      receiver_channel = second;
      ctl_reset_pulse();
      read_status(status);
      if (!status[STATUS_DRAIN])
        fail($sformatf("STATUS %08h, the drain to channel %0d ended before ctl reset was released", status, second));
      drain_end("a channel change cut by ctl reset");
      registers_compare();
      for (int entry = 0; entry < 128; entry++)
        acc_check(cleared, entry);
      wait_core(delay_found / 2 + 40);
    endtask

    // --------------------------------------------------------------------------
    // One CTRL write that sets adapt_en and changes the channel
    // --------------------------------------------------------------------------
    // The second write follows 20 core cycles after the first. A loop delay
    // of LONG_DELAY keeps every pair of the new channel out of that window,
    // so no update at all may retire.
    task automatic test_adapt_channel();
      logic [31:0] status;
      logic [31:0] pairs;
      logic [31:0] sum;
      logic [31:0] retired;
      logic [31:0] dropped;
      logic [23:0] old_value [128];
      logic [23:0] value;
      int          old_channel;
      int          new_channel;
      int          changed;
      string       first_change = "";
      continue_dut();
      old_channel = random_range(0, 7);
      new_channel = (old_channel + random_range(1, 7)) % 8;
      set_control(1'b0, old_channel, 0);
      if (delay_found < LONG_DELAY) begin
        receiver_lengthen(LONG_DELAY - delay_found);
        delay_found = LONG_DELAY;
      end
      write_delay(delay_found);
      wait_core(delay_found / 2 + 120);
      reg_read(ADDR_PAIR_COUNT, pairs);
      reg_read(ADDR_ERR_SUM, sum);
      if (pairs <= 100 || sum / pairs >= SWEEP_THRESHOLD)
        fail($sformatf("channel %0d not aligned at a delay of %0d (%0d pairs, sum %0d)", old_channel, delay_found,
                       pairs, sum));
      read_status(status);
      if (status[2:0] != 3'(old_channel) || status[STATUS_REALIGN] || status[STATUS_BUSY])
        fail($sformatf("STATUS %08h before the write, expected channel %0d idle without realign", status,
                       old_channel));
      for (int entry = 0; entry < 128; entry++)
        acc_read(old_channel, entry, old_value[entry]);
      clear_counters();

      // old lane checked loosely until it is read back
      lane_free[old_channel] = 1'b1;
      receiver_channel       = new_channel;
      reg_write(ADDR_CTRL, {20'd0, 4'd0, 1'b0, 3'(new_channel), 3'd0, 1'b1});
      wait_core(20);
      reg_write(ADDR_CTRL, {20'd0, 4'd0, 1'b0, 3'(new_channel), 3'd0, 1'b0});
      wait_status(32'h0000_00a7, {29'd0, 3'(new_channel)}, 400, "channel change with adapt_en");
      core_channel = new_channel;
      epoch_advances++;

      reg_read(ADDR_CNT_RETIRE, retired);
      reg_read(ADDR_CNT_DROP, dropped);
      changed = 0;
      for (int entry = 0; entry < 128; entry++) begin
        acc_read(old_channel, entry, value);
        if (value != old_value[entry] && changed == 0)
          first_change = $sformatf("entry %0d from %0d to %0d", entry, $signed(old_value[entry]), $signed(value));
        if (value != old_value[entry])
          changed++;
        acc_model[old_channel][entry] = value;
        acc_known[old_channel][entry] = 1'b1;
        table_expect(old_channel, entry, round_entry(old_value[entry]), 0);
      end
      if (changed != 0)
        first_change = {", first ", first_change};
      if (retired != 0 || dropped != 0 || changed != 0)
        fail({$sformatf("one CTRL write of adapt_en 1 and channel %0d to %0d gave CNT_RETIRE %0d, CNT_DROP %0d",
                        old_channel, new_channel, retired, dropped),
              $sformatf(" and %0d changed accumulators in table %0d%s", changed, old_channel, first_change)});
      lane_free[old_channel] = 1'b0;
    endtask

    // --------------------------------------------------------------------------
    // Rounding at the top limit in every bank
    // --------------------------------------------------------------------------
    // Each bank rounds its own results, and the four entries of one bin lie
    // in the four banks. Every bank commits 0x7fffff and 0x7fe000, the lowest
    // accumulator that saturates, once as a direct commit to another table and
    // once through the pending table, and again in the refresh.
    task automatic test_table_limits();
      logic [23:0] limits [2];
      logic [4:0]  limit_bins [2];
      int          selected;
      int          other;
      start_dut(1'b0);
      selected = core_channel;
      other    = (selected + 3) % 8;
      limits[0] = 24'h7fffff;
      limits[1] = 24'h7fe000;

      // bin 31 is left out, where sample plus 511 saturates the output
      limit_bins[0] = 5'(random_range(0, 30));
      limit_bins[1] = 5'(random_range(0, 29));
      if (limit_bins[1] >= limit_bins[0])
        limit_bins[1]++;
      for (int bank = 0; bank < 4; bank++) begin
        acc_write(other, {limit_bins[0], 2'(bank)}, limits[bank % 2]);
        acc_write(selected, {limit_bins[1], 2'(bank)}, limits[1 - bank % 2]);
      end

      focus_bins[0] = limit_bins[0];
      focus_bins[1] = limit_bins[1];
      focus_count   = 2;
      lane_mode[other]    = MODE_FOCUS;
      lane_mode[selected] = MODE_FOCUS;
      wait_core(700);

      core_reset_pulse(RESET_LENGTH_NS);
      wait_engine_ready();
      refresh_done();
      wait_core(300);
      lane_mode[other]    = MODE_ALTERNATE;
      lane_mode[selected] = MODE_ALTERNATE;
    endtask

  endclass

  procedures bench = new;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_ns);
    bench.fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  task automatic run_test();
    case (test_name)
      "workload":               bench.test_workload(1'b0, 6000);
      "rate_b": begin
        receiver_delay++;
        bench.test_workload(1'b1, 3000);
      end
      "switch":                 bench.test_switch();
      "core_reset":             bench.test_core_reset();
      "ctl_reset":              bench.test_ctl_reset();
      "obs_reset":              bench.test_obs_reset();
      "reset_min":              bench.test_reset_minimum();
      "engine":                 bench.test_engine();
      "tables":                 bench.test_tables();
      "fifo":                   bench.test_fifo();
      "fifo_full":              bench.test_fifo_full();
      "race":                   bench.test_race();
      "counters":               bench.test_counters();
      "power_on":               bench.test_power_on();
      "drain_after_ctl_reset":  bench.test_drain_after_ctl_reset();
      "drain_across_ctl_reset": bench.test_drain_across_ctl_reset();
      "adapt_channel":          bench.test_adapt_channel();
      "table_limits":           bench.test_table_limits();
      default:                  bench.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // +test=fifo+fifo_full runs the tests one after the other on one DUT.
  string test_list [$];
  string test_names;

  initial begin : run
    int start;
    if (!$value$plusargs("test=%s", test_names))
      test_names = "workload";
    start = 0;
    for (int index = 0; index <= test_names.len(); index++)
      if (index == test_names.len() || test_names[index] == "+") begin
        test_list.push_back(test_names.substr(start, index - 1));
        start = index + 1;
      end
    test_name = test_list[0];
    // each run has its own obs_clk phase and loop delay unless a seed is given
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[index])
        seed = seed * 31 + test_name[index];
    end
    if ($value$plusargs("period_ns=%f", period_a) == 0)
      period_a = 0.8889;
    random_state  = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    void'(bench.random32());
    observe_phase = 0.1 + 0.8 * real'(bench.random_range(0, 1000)) / 1000.0;
    obs_clk       = 1'(bench.random32());
    receiver_delay = 4 + 2 * bench.random_range(0, 3);

    // The reset pins fall once before any clock runs, because a simulated
    // asynchronous clear that is low from time zero never acts.
    #0.1;
    bench.drive_core_rst_n(1'b1);
    bench.drive_ctl_rst_n(1'b1);
    bench.drive_obs_rst_n(1'b1);
    #0.1;
    bench.drive_core_rst_n(1'b0);
    bench.drive_ctl_rst_n(1'b0);
    bench.drive_obs_rst_n(1'b0);

    if (test_name == "race")
      scan_clock_check();
    if (test_name == "counters")
      watchdog_ns = 400000.0;
    if (test_name != "power_on")
      clocks_started = 1'b1;
    bench.note($sformatf("test %s seed %0d obs phase %0.3f", test_names, seed, observe_phase));

    foreach (test_list[number]) begin
      test_name = test_list[number];
      run_test();
    end

    bench.wait_core(100);
    if (!failed) begin
      bench.note($sformatf("%0d core cycles", edge_count));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
