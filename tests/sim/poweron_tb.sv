// ----------------------------------------------------------------------------
// poweron_tb.sv    Power-on of fulmar_dpd from a random state
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module poweron_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real RESET_FALL_NS    = 0.01;
  localparam real START_MIN_NS     = 1.0;
  localparam real START_SPAN_NS    = 2.0;
  localparam real RESET_LENGTH_NS  = 8.0;
  localparam real RESET_LONGEST_NS = 38.0;
  localparam real EARLY_RELEASE_NS = 0.5;
  localparam real TIME_LIMIT_NS    = 20000.0;
  localparam int  STATUS_EDGES     = 20;
  localparam int  POLL_LIMIT       = 2000;
  localparam int  REPORTED_ERRORS  = 8;

  localparam logic [15:0] ADDR_ID         = 16'h000;
  localparam logic [15:0] ADDR_CTRL       = 16'h004;
  localparam logic [15:0] ADDR_LANE_EN    = 16'h008;
  localparam logic [15:0] ADDR_GAIN       = 16'h00C;
  localparam logic [15:0] ADDR_DELAY_A    = 16'h010;
  localparam logic [15:0] ADDR_DELAY_B    = 16'h014;
  localparam logic [15:0] ADDR_STATUS     = 16'h018;
  localparam logic [15:0] ADDR_ACC_CMD    = 16'h020;
  localparam logic [15:0] ADDR_ACC_WDATA  = 16'h024;
  localparam logic [15:0] ADDR_ACC_RDATA  = 16'h028;
  localparam logic [15:0] ADDR_CNT_RETIRE = 16'h030;

  localparam int STATUS_RATE     = 4;
  localparam int STATUS_DRAIN    = 5;
  localparam int STATUS_REFRESH  = 6;
  localparam int STATUS_BUSY     = 7;
  localparam int STATUS_REALIGN  = 8;
  localparam int STATUS_IN_RESET = 10;

  localparam int LANES   = 8;
  localparam int COLUMNS = 4;
  localparam int ENTRIES = 128;
  localparam int BANKS   = 4;
  localparam int WORDS   = 128;

  // Registers set by ctl reset, with their reset values
  localparam int REGISTERS = 9;

  logic [15:0] register_address [REGISTERS];
  logic [31:0] register_reset   [REGISTERS];
  string       register_name    [REGISTERS];

  initial begin
    register_address[0] = ADDR_ID;        register_reset[0] = 32'h4650_0100; register_name[0] = "ID";
    register_address[1] = ADDR_CTRL;      register_reset[1] = 32'h0000_0000; register_name[1] = "CTRL";
    register_address[2] = ADDR_LANE_EN;   register_reset[2] = 32'h0000_00FF; register_name[2] = "LANE_EN";
    register_address[3] = ADDR_GAIN;      register_reset[3] = 32'h0000_4000; register_name[3] = "GAIN";
    register_address[4] = ADDR_DELAY_A;   register_reset[4] = 32'h0000_0000; register_name[4] = "DELAY_A";
    register_address[5] = ADDR_DELAY_B;   register_reset[5] = 32'h0000_0000; register_name[5] = "DELAY_B";
    register_address[6] = ADDR_ACC_CMD;   register_reset[6] = 32'h0000_0000; register_name[6] = "ACC_CMD";
    register_address[7] = ADDR_ACC_WDATA; register_reset[7] = 32'h0000_0000; register_name[7] = "ACC_WDATA";
    register_address[8] = ADDR_ACC_RDATA; register_reset[8] = 32'h0000_0000; register_name[8] = "ACC_RDATA";
  end

  // CNT_RETIRE, CNT_DROP, CNT_DISCARD, CNT_FLUSH, ERR_SUM and PAIR_COUNT
  localparam int COUNTERS = 6;

  string counter_name [COUNTERS];

  initial begin
    counter_name[0] = "CNT_RETIRE";
    counter_name[1] = "CNT_DROP";
    counter_name[2] = "CNT_DISCARD";
    counter_name[3] = "CNT_FLUSH";
    counter_name[4] = "ERR_SUM";
    counter_name[5] = "PAIR_COUNT";
  end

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
  logic [511:0] up_data = '0;
  wire  [511:0] dac_data;
  logic [47:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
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

  `define SIM_BENCH_OWN_CLOCKS
  `include "sim_bench.svh"

  wire core_clk = dut.u_clock.u_select.core_clk;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic real random_ns(input real span_ns);
    return (next_random() % 1000000) * span_ns / 1000000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  task automatic run_clock_a(input real start_ns);
    #(start_ns);
    forever begin
      clk_a = 1'b1;
      #(CLK_A_HIGH_NS);
      clk_a = 1'b0;
      #(CLK_A_LOW_NS);
    end
  endtask

  task automatic run_clock_b(input real start_ns);
    #(start_ns);
    forever begin
      clk_b = 1'b1;
      #(CLK_B_HIGH_NS);
      clk_b = 1'b0;
      #(CLK_B_LOW_NS);
    end
  endtask

  task automatic run_obs_clock(input real start_ns);
    #(start_ns);
    forever begin
      obs_clk = ~obs_clk;
      #(OBS_HALF_A_NS);
    end
  endtask

  int core_edges_seen = 0;

  always @(posedge core_clk) core_edges_seen <= core_edges_seen + 1;

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int    seed = 1;
  int    errors = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors == 1) first_error = message;
    if (errors <= REPORTED_ERRORS) $display("%t seed %0d: %s", $realtime, seed, message);
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) begin
      report_error($sformatf("read of %h returned response %b", address, response));
    end
  endtask

  // --------------------------------------------------------------------------
  // Accumulators and lane tables
  // --------------------------------------------------------------------------

  // Table t entry e is held in bank e[1:0], word {t[2:1], e[6:2]}, in bits
  // [23:0] for an even t and [55:32] for an odd one.
  localparam int AT_RELEASE = 0;
  localparam int AT_END     = 1;

  logic [63:0] bank_copy  [2][BANKS][WORDS];
  logic [9:0]  lane_table [LANES][COLUMNS][ENTRIES];

  task automatic copy_banks(input int copy);
    for (int word = 0; word < WORDS; word++) begin
      bank_copy[copy][0][word] = dut.u_spine.u_engine.g_bank[0].u_bank.u_bank.u_macro.memory[word];
      bank_copy[copy][1][word] = dut.u_spine.u_engine.g_bank[1].u_bank.u_bank.u_macro.memory[word];
      bank_copy[copy][2][word] = dut.u_spine.u_engine.g_bank[2].u_bank.u_bank.u_macro.memory[word];
      bank_copy[copy][3][word] = dut.u_spine.u_engine.g_bank[3].u_bank.u_bank.u_macro.memory[word];
    end
  endtask

  `define COPY_LANE(n) \
    lane_table[n][0][entry] = dut.u_lane_``n``.u_column_0.table_entry[entry]; \
    lane_table[n][1][entry] = dut.u_lane_``n``.u_column_1.table_entry[entry]; \
    lane_table[n][2][entry] = dut.u_lane_``n``.u_column_2.table_entry[entry]; \
    lane_table[n][3][entry] = dut.u_lane_``n``.u_column_3.table_entry[entry];

  task automatic copy_lanes();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      `COPY_LANE(0)
      `COPY_LANE(1)
      `COPY_LANE(2)
      `COPY_LANE(3)
      `COPY_LANE(4)
      `COPY_LANE(5)
      `COPY_LANE(6)
      `COPY_LANE(7)
    end
  endtask

  function automatic logic [23:0] accumulator(input int copy, input int table_number, input int entry);
    logic [63:0] word;
    word = bank_copy[copy][entry % BANKS][(table_number / 2) * 32 + entry / BANKS];
    return table_number % 2 ? word[55:32] : word[23:0];
  endfunction

  function automatic logic [9:0] round_accumulator(input logic [23:0] value);
    logic signed [25:0] sum;
    sum = $signed({{2{value[23]}}, value}) + 26'sd8192;
    sum = sum >>> 14;
    if (sum > 26'sd511) return 10'h1FF;
    if (sum < -26'sd512) return 10'h200;
    return sum[9:0];
  endfunction

  // No command runs without an ACC_CMD write, so every accumulator keeps the
  // value it had when the resets were released, and the refresh has copied
  // it into each lane.
  task automatic check_tables();
    int          changed [LANES];
    int          lane_errors;
    logic [23:0] start_value;
    logic [23:0] end_value;
    logic [9:0]  expected;

    copy_banks(AT_END);
    copy_lanes();
    lane_errors = 0;
    for (int table_number = 0; table_number < LANES; table_number++) begin
      changed[table_number] = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        start_value = accumulator(AT_RELEASE, table_number, entry);
        end_value = accumulator(AT_END, table_number, entry);
        if (end_value !== start_value) changed[table_number] = changed[table_number] + 1;
        expected = round_accumulator(end_value);
        for (int column = 0; column < COLUMNS; column++) begin
          if (lane_table[table_number][column][entry] !== expected) lane_errors = lane_errors + 1;
        end
      end
      if (changed[table_number] != 0) begin
        report_error($sformatf("%0d accumulators of table %0d changed with no ACC_CMD write",
                               changed[table_number], table_number));
      end
    end
    if (lane_errors != 0) begin
      report_error($sformatf("%0d lane table entries differ from their rounded accumulators", lane_errors));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register checks
  // --------------------------------------------------------------------------

  task automatic check_status(input string label, input logic [31:0] status, input bit refresh_done);
    if (status[2:0] !== 3'd0) report_error($sformatf("%s: STATUS %h, channel %0d", label, status, status[2:0]));
    if (status[STATUS_REALIGN] !== 1'b1) report_error($sformatf("%s: STATUS %h, realign 0", label, status));
    if (status[STATUS_RATE] !== 1'b0) report_error($sformatf("%s: STATUS %h, rate B", label, status));
    if (status[STATUS_IN_RESET] !== 1'b0) report_error($sformatf("%s: STATUS %h, core in reset", label, status));
    if (refresh_done && (status[STATUS_BUSY] || status[STATUS_DRAIN])) begin
      report_error($sformatf("%s: STATUS %h, acc_busy or drain", label, status));
    end
  endtask

  task automatic check_registers();
    logic [31:0] value;
    for (int number = 0; number < REGISTERS; number++) begin
      read_register(register_address[number], value);
      if (value !== register_reset[number]) begin
        report_error($sformatf("%s reads %h, reset value %h", register_name[number], value,
                               register_reset[number]));
      end
    end
    for (int number = 0; number < COUNTERS; number++) begin
      read_register(ADDR_CNT_RETIRE + 16'(4 * number), value);
      if (value !== 32'd0) report_error($sformatf("%s reads %h", counter_name[number], value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int  early_release = 0;
  int  run_clk_b = 0;
  real clk_a_start = 0.0;
  real obs_clk_start = 0.0;
  real clocks_running = 0.0;
  real reset_length = 0.0;
  real release_time = 0.0;

  initial begin
    logic [31:0] status;
    logic [31:0] status_early;
    int          polls;

    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ seed;
    // +early_release=1 releases the resets before any clock runs, and
    // +clk_b=1 starts clk_b as well.
    void'($value$plusargs("early_release=%d", early_release));
    void'($value$plusargs("clk_b=%d", run_clk_b));
    // Neighbouring seeds give close first draws, so a few are discarded.
    repeat (4) void'(next_random());

    // Clock starts and reset length
    clk_a_start = START_MIN_NS + random_ns(START_SPAN_NS);
    obs_clk_start = START_MIN_NS + random_ns(START_SPAN_NS);
    clocks_running = clk_a_start > obs_clk_start ? clk_a_start : obs_clk_start;
    reset_length = RESET_LENGTH_NS;
    if (next_random() % 4 == 0) reset_length = RESET_LENGTH_NS + random_ns(RESET_LONGEST_NS - RESET_LENGTH_NS);
    release_time = early_release != 0 ? EARLY_RELEASE_NS : clocks_running + reset_length;

    fork
      run_clock_a(clk_a_start);
      run_obs_clock(obs_clk_start);
    join_none
    if (run_clk_b != 0) begin
      fork
        run_clock_b(START_MIN_NS + random_ns(START_SPAN_NS));
      join_none
    end

    // Resets
    // The resets fall just after time 0, so that the synchronizers with an
    // asynchronous reset take it as they would from its level in silicon.
    #(RESET_FALL_NS);
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    obs_rst_n  = 1'b0;
    #(release_time - RESET_FALL_NS);

    // Core reset stops every bank write after the first core edge, so the
    // accumulators are taken after that edge as the state that no command
    // may change. With only the named clock running, core_clk can start
    // after the release, and the reset synchronizers then hold the core in
    // reset for its first two edges.
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    obs_rst_n  = 1'b1;
    if (core_edges_seen == 0) @(posedge core_clk);
    #(0.01);
    copy_banks(AT_RELEASE);

    // STATUS after the release and after the refresh
    wait_core_edges(STATUS_EDGES);
    read_register(ADDR_STATUS, status_early);
    check_status("after the release", status_early, 1'b0);

    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end while (status[STATUS_REFRESH] !== 1'b0 && polls < POLL_LIMIT);
    if (status[STATUS_REFRESH] !== 1'b0) report_error($sformatf("refresh still running: STATUS %h", status));
    read_register(ADDR_STATUS, status);
    check_status("after the refresh", status, 1'b1);

    // Registers, counters and tables
    check_registers();
    polls = 0;
    while (status[STATUS_BUSY] !== 1'b0 && polls < POLL_LIMIT) begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end
    check_tables();

    finish_run(status_early, status);
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic finish_run(input logic [31:0] status_early, input logic [31:0] status);
    string summary;
    errors = errors + axi_timeouts;
    summary = $sformatf("seed %0d, clk_a from %.3f ns, obs_clk from %.3f ns, released at %.3f ns", seed,
                        clk_a_start, obs_clk_start, release_time);
    if (errors != 0) begin
      $display("POWERON FAIL: %s, %0d errors, first: %s", summary, errors, first_error);
      $fatal(1, "POWERON FAIL");
    end else begin
      $display("POWERON PASS: %s, STATUS %h then %h", summary, status_early, status);
      $finish;
    end
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    report_error("time-out, core_clk or ctl_clk_out did not run");
    finish_run(32'hFFFF_FFFF, 32'hFFFF_FFFF);
  end

endmodule
