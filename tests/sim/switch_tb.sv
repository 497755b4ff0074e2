// ----------------------------------------------------------------------------
// switch_tb.sv    Rate switch A to B to A under traffic
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

// Output of the clock select stage, the source of core_clk. Synthesis keeps
// the wrapper instance name of its output NAND, and the netlist runs read it
// with underscores for dots.
`ifndef SELECT_OUT
`ifdef NETLIST
`define SELECT_OUT dut.u_clock_u_select_u_nand_out.Y
`else
`define SELECT_OUT dut.u_clock.u_select.core_clk
`endif
`endif

module switch_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real RESET_LENGTH_NS = 20.0;
  localparam real INPUT_DELAY_A   = 0.44;
  localparam real INPUT_DELAY_B   = 0.66;
  localparam real PULSE_LIMIT_NS  = 0.440;

  localparam logic [15:0] ADDR_CTRL      = 16'h004;
  localparam logic [15:0] ADDR_LANE_EN   = 16'h008;
  localparam logic [15:0] ADDR_GAIN      = 16'h00C;
  localparam logic [15:0] ADDR_DELAY_A   = 16'h010;
  localparam logic [15:0] ADDR_DELAY_B   = 16'h014;
  localparam logic [15:0] ADDR_STATUS    = 16'h018;
  localparam logic [15:0] ADDR_ACC_CMD   = 16'h020;
  localparam logic [15:0] ADDR_ACC_WDATA = 16'h024;
  localparam logic [15:0] ADDR_ACC_RDATA = 16'h028;

  localparam int STATUS_RATE    = 4;
  localparam int STATUS_DRAIN   = 5;
  localparam int STATUS_REFRESH = 6;
  localparam int STATUS_BUSY    = 7;

  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_CLEAR = 3;

  localparam int LANES       = 8;
  localparam int ENTRIES     = 128;
  localparam int TABLE_SIZE  = LANES * ENTRIES;
  localparam int HISTORY     = 16;
  localparam int LATENCY_MIN = 3;
  localparam int LATENCY_MAX = 9;
  localparam int CALIBRATION = 64;

  // RW registers and the bits that read back
  localparam int REGISTERS = 7;

  logic [15:0] register_address [REGISTERS];
  logic [31:0] register_mask    [REGISTERS];
  string       register_name    [REGISTERS];

  initial begin
    register_address[0] = ADDR_CTRL;      register_mask[0] = 32'h0000_0F71; register_name[0] = "CTRL";
    register_address[1] = ADDR_LANE_EN;   register_mask[1] = 32'h0000_00FF; register_name[1] = "LANE_EN";
    register_address[2] = ADDR_GAIN;      register_mask[2] = 32'h0000_FFFF; register_name[2] = "GAIN";
    register_address[3] = ADDR_DELAY_A;   register_mask[3] = 32'h0000_03FF; register_name[3] = "DELAY_A";
    register_address[4] = ADDR_DELAY_B;   register_mask[4] = 32'h0000_03FF; register_name[4] = "DELAY_B";
    register_address[5] = ADDR_ACC_CMD;   register_mask[5] = 32'h0000_7F73; register_name[5] = "ACC_CMD";
    register_address[6] = ADDR_ACC_WDATA; register_mask[6] = 32'h00FF_FFFF; register_name[6] = "ACC_WDATA";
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

  `include "sim_bench.svh"

`ifdef NETLIST
  // The top and each lane have their own SDF file, annotated in their own
  // scope, because Icarus searches a scope linearly for every instance.
  string sdf_prefix;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_prefix)) begin
      $fatal(1, "SWITCH FAIL: a netlist run needs +sdf=PREFIX");
    end
    $sdf_annotate({sdf_prefix, ".top.sdf"}, dut);
    $sdf_annotate({sdf_prefix, ".lane_0.sdf"}, dut.u_lane_0);
    $sdf_annotate({sdf_prefix, ".lane_1.sdf"}, dut.u_lane_1);
    $sdf_annotate({sdf_prefix, ".lane_2.sdf"}, dut.u_lane_2);
    $sdf_annotate({sdf_prefix, ".lane_3.sdf"}, dut.u_lane_3);
    $sdf_annotate({sdf_prefix, ".lane_4.sdf"}, dut.u_lane_4);
    $sdf_annotate({sdf_prefix, ".lane_5.sdf"}, dut.u_lane_5);
    $sdf_annotate({sdf_prefix, ".lane_6.sdf"}, dut.u_lane_6);
    $sdf_annotate({sdf_prefix, ".lane_7.sdf"}, dut.u_lane_7);
    $display("%t SDF annotated from %s.*.sdf", $realtime, sdf_prefix);
  end

  // Progress, once a simulated microsecond
  initial begin
    forever begin
      #1000.0;
      $display("%t simulated", $realtime);
    end
  end
`endif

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

  // --------------------------------------------------------------------------
  // Error counts
  // --------------------------------------------------------------------------

  int pulse_errors = 0;
  int table_errors = 0;
  int accumulator_errors = 0;
  int register_errors = 0;
  int other_errors = 0;
  int reports = 0;

  function automatic bit report_allowed();
    reports = reports + 1;
    return reports <= 20;
  endfunction

  // --------------------------------------------------------------------------
  // Pulse widths
  // --------------------------------------------------------------------------

  wire       select_clk = `SELECT_OUT;
  wire [7:0] lane_clk = {
    dut.u_lane_7.clk,
    dut.u_lane_6.clk,
    dut.u_lane_5.clk,
    dut.u_lane_4.clk,
    dut.u_lane_3.clk,
    dut.u_lane_2.clk,
    dut.u_lane_1.clk,
    dut.u_lane_0.clk
  };

  // +pulse_stop=N ends the run at the Nth narrow pulse.
  int  pulse_stop = 0;
  bit  pulse_monitor_on = 1'b0;
  real select_last_edge = 0.0;
  bit  select_edge_seen = 1'b0;
  real select_min_high = 1.0e9;
  real select_min_low = 1.0e9;
  real select_max_low = 0.0;
  real select_max_low_end = 0.0;
  real select_narrowest = 1.0e9;
  real case_narrowest = 1.0e9;

  always @(select_clk) begin
    real width;
    if (pulse_monitor_on) begin
      if (select_clk !== 1'b0 && select_clk !== 1'b1) begin
        pulse_errors = pulse_errors + 1;
        if (report_allowed()) begin
          $display("%t unknown value at the clock select output", $realtime);
        end
      end else begin
        if (select_edge_seen) begin
          width = $realtime - select_last_edge;
          if (width < case_narrowest) case_narrowest = width;
          if (select_clk == 1'b0) begin
            if (width < select_min_high) select_min_high = width;
          end else begin
            if (width < select_min_low) select_min_low = width;
            if (width > select_max_low) begin
              select_max_low = width;
              select_max_low_end = $realtime;
            end
          end
          if (width < PULSE_LIMIT_NS) begin
            pulse_errors = pulse_errors + 1;
            if (width < select_narrowest) select_narrowest = width;
            if (pulse_errors <= 10) begin
              $display("%t core_clk %s pulse of %.1f ps at the clock select output", $realtime,
                       select_clk ? "low" : "high", width * 1000.0);
            end
            if (pulse_stop > 0 && pulse_errors >= pulse_stop) finish_run();
          end
        end
        select_last_edge = $realtime;
        select_edge_seen = 1'b1;
      end
    end
  end

  real lane_last_edge [LANES];
  bit  lane_edge_seen [LANES];
  real lane_min_high  [LANES];
  real lane_min_low   [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_edge_seen[lane] = 1'b0;
      lane_min_high[lane]  = 1.0e9;
      lane_min_low[lane]   = 1.0e9;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_pulse
    always @(lane_clk[lane]) begin
      real width;
      if (pulse_monitor_on && (lane_clk[lane] === 1'b0 || lane_clk[lane] === 1'b1)) begin
        if (lane_edge_seen[lane]) begin
          width = $realtime - lane_last_edge[lane];
          if (lane_clk[lane] == 1'b0) begin
            if (width < lane_min_high[lane]) lane_min_high[lane] = width;
          end else begin
            if (width < lane_min_low[lane]) lane_min_low[lane] = width;
          end
        end
        lane_last_edge[lane] = $realtime;
        lane_edge_seen[lane] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table model
  // --------------------------------------------------------------------------

  logic [23:0] accumulator [TABLE_SIZE];
  logic [9:0]  table_model [TABLE_SIZE];

  function automatic logic [9:0] round_accumulator(input logic [23:0] value);
    logic signed [25:0] sum;
    sum = $signed({{2{value[23]}}, value}) + 26'sd8192;
    sum = sum >>> 14;
    if (sum > 26'sd511) return 10'h1FF;
    if (sum < -26'sd512) return 10'h200;
    return sum[9:0];
  endfunction

  function automatic logic [6:0] table_index(input logic [15:0] sample, input logic [15:0] previous);
    return {~sample[15], sample[14:11], ~previous[15], previous[14]};
  endfunction

  function automatic logic [15:0] corrected(input logic [15:0] sample, input logic [9:0] entry);
    logic signed [16:0] sum;
    sum = $signed({sample[15], sample}) + $signed({{7{entry[9]}}, entry});
    if (sum > 17'sd32767) return 16'h7FFF;
    if (sum < -17'sd32768) return 16'h8000;
    return sum[15:0];
  endfunction

  // Codes stay 512 away from full scale, so no output saturates and every
  // correction can be read back from dac_data.
  function automatic logic [15:0] random_code();
    logic signed [15:0] code;
    code = next_random() >> 16;
    if (code > 16'sd32255) code = 16'sd32255;
    if (code < -16'sd32256) code = -16'sd32256;
    return code;
  endfunction

  // --------------------------------------------------------------------------
  // Traffic and output check
  // --------------------------------------------------------------------------

  bit          traffic_on = 1'b0;

  // While quiet, up_data and obs_data hold their values. Netlist runs keep
  // the reset, refresh and table load quiet, because random data on all 512
  // inputs sets the pace of a gate-level run.
  bit          traffic_quiet = 1'b0;
  bit          check_on = 1'b0;
  int          window = 0;
  int unsigned edge_count = 0;
  int unsigned checked_edges = 0;
  logic [511:0] sent [HISTORY];

  int          lane_latency [LANES];
  int          calibration_misses [LANES][LATENCY_MAX + 1];

  bit          seen [3][TABLE_SIZE];
  logic [9:0]  seen_value [3][TABLE_SIZE];
  int          coverage [3];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_latency[lane] = 0;
      for (int latency = 0; latency <= LATENCY_MAX; latency++) begin
        calibration_misses[lane][latency] = 0;
      end
    end
    for (int slot = 0; slot < 3; slot++) begin
      coverage[slot] = 0;
      for (int entry = 0; entry < TABLE_SIZE; entry++) begin
        seen[slot][entry] = 1'b0;
      end
    end
  end

  function automatic logic [15:0] phase_of(input logic [511:0] data, input int lane, input int phase);
    return data[64 * lane + 16 * phase +: 16];
  endfunction

  task automatic check_outputs(input logic [511:0] sample);
    logic [15:0] code;
    logic [15:0] previous;
    logic [15:0] output_code;
    logic [6:0]  index;
    logic [9:0]  inferred;
    logic [16:0] difference;
    int          slot;
    int          position;
    int          latency;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int phase = 0; phase < 4; phase++) begin
        output_code = phase_of(sample, lane, phase);

        // Latency calibration
        if (checked_edges <= CALIBRATION) begin
          for (latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
            code = phase_of(sent[(edge_count - latency) % HISTORY], lane, phase);
            if (phase == 0) previous = phase_of(sent[(edge_count - latency - 1) % HISTORY], lane, 3);
            else previous = phase_of(sent[(edge_count - latency) % HISTORY], lane, phase - 1);
            index = table_index(code, previous);
            if (output_code !== corrected(code, table_model[lane * ENTRIES + index])) begin
              calibration_misses[lane][latency] = calibration_misses[lane][latency] + 1;
            end
          end

        // Table check
        end else begin
          latency = lane_latency[lane];
          code = phase_of(sent[(edge_count - latency) % HISTORY], lane, phase);
          if (phase == 0) previous = phase_of(sent[(edge_count - latency - 1) % HISTORY], lane, 3);
          else previous = phase_of(sent[(edge_count - latency) % HISTORY], lane, phase - 1);
          index = table_index(code, previous);
          position = lane * ENTRIES + index;
          difference = $signed({output_code[15], output_code}) - $signed({code[15], code});
          inferred = difference[9:0];
          if (difference !== {{7{inferred[9]}}, inferred} || inferred !== table_model[position]) begin
            table_errors = table_errors + 1;
            if (report_allowed()) begin
              $display("%t lane %0d phase %0d entry %0d: dac_data %h for code %h gives %0d, table holds %0d",
                       $realtime, lane, phase, index, output_code, code, $signed(difference),
                       $signed(table_model[position]));
            end
          end
          slot = window;
          if (!seen[slot][position]) begin
            seen[slot][position] = 1'b1;
            seen_value[slot][position] = inferred;
            coverage[slot] = coverage[slot] + 1;
          end else if (seen_value[slot][position] !== inferred) begin
            table_errors = table_errors + 1;
            if (report_allowed()) begin
              $display("%t lane %0d entry %0d changed from %0d to %0d", $realtime, lane, index,
                       $signed(seen_value[slot][position]), $signed(inferred));
            end
          end
        end
      end
    end

    // Latency choice
    if (checked_edges == CALIBRATION) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (latency = LATENCY_MAX; latency >= LATENCY_MIN; latency--) begin
          if (calibration_misses[lane][latency] == 0) lane_latency[lane] = latency;
        end
        if (lane_latency[lane] == 0) begin
          table_errors = table_errors + 1;
          $display("%t lane %0d: no latency from %0d to %0d cycles matches the loaded table", $realtime,
                   lane, LATENCY_MIN, LATENCY_MAX);
          lane_latency[lane] = 5;
        end
      end
      $display("%t latency from up_data to dac_data: %0d %0d %0d %0d %0d %0d %0d %0d cycles", $realtime,
               lane_latency[0], lane_latency[1], lane_latency[2], lane_latency[3],
               lane_latency[4], lane_latency[5], lane_latency[6], lane_latency[7]);
    end
  endtask

  // The set on up_data at an edge is the one captured there. dac_data is
  // read before the edge updates it.
  always @(posedge select_clk) begin
    logic [511:0] next_set;
    logic [511:0] sample;
    if (traffic_on) begin
      sample = dac_data;
      edge_count = edge_count + 1;
      sent[edge_count % HISTORY] = up_data;
      if (check_on && edge_count > HISTORY) begin
        checked_edges = checked_edges + 1;
        check_outputs(sample);
      end
      if (!traffic_quiet) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int phase = 0; phase < 4; phase++) begin
            next_set[64 * lane + 16 * phase +: 16] = random_code();
          end
        end
        up_data <= #(rate_sel ? INPUT_DELAY_B : INPUT_DELAY_A) next_set;
      end
    end
  end

  always @(posedge obs_clk) begin
    if (traffic_on && !traffic_quiet) begin
      obs_data <= #(DRIVE_DELAY_NS) {next_random(), next_random()};
    end
  end

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge select_clk);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) begin
      other_errors = other_errors + 1;
      $display("%t write of %h to %h returned response %b", $realtime, data, address, response);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) begin
      other_errors = other_errors + 1;
      $display("%t read of %h returned response %b", $realtime, address, response);
    end
  endtask

  // Idle engine wait
  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end while ((status[STATUS_DRAIN] || status[STATUS_REFRESH] || status[STATUS_BUSY]) && polls < limit);
    if (polls >= limit) begin
      other_errors = other_errors + 1;
      $display("%t engine still busy after %0d STATUS reads: %h", $realtime, polls, status);
    end
  endtask

  // An ACC_CMD write is refused while a command runs, so it is repeated.
  task automatic start_command(input logic [31:0] command);
    logic [1:0] response;
    int tries;
    tries = 0;
    axi_write(ADDR_ACC_CMD, command, response);
    while (response == 2'b10 && tries < 1000) begin
      tries = tries + 1;
      axi_write(ADDR_ACC_CMD, command, response);
    end
    if (response !== 2'b00) begin
      other_errors = other_errors + 1;
      $display("%t ACC_CMD %h refused after %0d tries, response %b", $realtime, command, tries, response);
    end
  endtask

  function automatic logic [31:0] command_word(input int op, input int table_number, input int entry);
    return (entry << 8) | (table_number << 4) | op;
  endfunction

  task automatic read_accumulators(input string label);
    logic [31:0] value;
    logic [31:0] status;
    int          table_number;
    int          entry;
    for (int position = 0; position < TABLE_SIZE; position++) begin
      table_number = position / ENTRIES;
      entry = position % ENTRIES;
      start_command(command_word(OP_READ, table_number, entry));
      do read_register(ADDR_STATUS, status); while (status[STATUS_BUSY]);
      read_register(ADDR_ACC_RDATA, value);
      if (value !== {{8{accumulator[position][23]}}, accumulator[position]}) begin
        accumulator_errors = accumulator_errors + 1;
        if (report_allowed()) begin
          $display("%t %s switch: accumulator table %0d entry %0d reads %h, %h was written", $realtime,
                   label, table_number, entry, value, accumulator[position]);
        end
      end
    end
    $display("%t %s switch: %0d accumulators read", $realtime, label, TABLE_SIZE);
  endtask

  task automatic load_accumulator(input int position);
    accumulator[position] = next_random() >> 8;
    table_model[position] = round_accumulator(accumulator[position]);
    write_register(ADDR_ACC_WDATA, {8'd0, accumulator[position]});
    start_command(command_word(OP_WRITE, position / ENTRIES, position % ENTRIES));
  endtask

  logic [31:0] register_before [REGISTERS];
  logic [31:0] register_expected [REGISTERS];

  task automatic compare_registers();
    logic [31:0] value;
    for (int number = 0; number < REGISTERS; number++) begin
      read_register(register_address[number], value);
      if (value !== register_expected[number]) begin
        register_errors = register_errors + 1;
        $display("%t %s reads %h after the switch, expected %h", $realtime, register_name[number], value,
                 register_expected[number]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Rate switch
  // --------------------------------------------------------------------------

  real switch_times [2];
  int  switch_count = 0;

  // rate_sel changes within a clk_a period of a GAIN write and a STATUS read
  // being presented, so both are in flight while core_clk stops.
  task automatic switch_rate(input logic new_rate, input logic [15:0] gain);
    logic [1:0]  response;
    logic [31:0] status;
    int          polls;
    real         stop_start;
    real         stop_end;

    select_max_low = 0.0;
    fork
      begin
        axi_write(ADDR_GAIN, {16'd0, gain}, response);
        if (response !== 2'b00) begin
          other_errors = other_errors + 1;
          $display("%t GAIN write across the switch returned response %b", $realtime, response);
        end
      end
      begin
        axi_read(ADDR_STATUS, status, response);
      end
      begin
        @(posedge s_axi_awvalid);
        #((next_random() % 889) * 0.001);
        rate_sel = new_rate;
        obs_half_ns = new_rate ? OBS_HALF_B_NS : OBS_HALF_A_NS;
        switch_times[switch_count] = $realtime;
        $display("%t rate_sel set to %0d", $realtime, new_rate);
      end
    join
    register_expected[2] = {16'd0, gain};

    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end while (status[STATUS_RATE] !== new_rate && polls < 200);
    if (status[STATUS_RATE] !== new_rate) begin
      other_errors = other_errors + 1;
      $display("%t STATUS.rate did not reach %0d: %h", $realtime, new_rate, status);
    end
    wait_idle(200);
    wait_core_edges(64);

    // In-flight check
    stop_end = select_max_low_end;
    stop_start = select_max_low_end - select_max_low;
    $display("%t core_clk stopped for %.1f ns from %t; GAIN write presented at %t, answered at %t",
             $realtime, select_max_low, stop_start, write_valid_time, write_response_time);
    if (!(write_valid_time < stop_start && write_response_time > stop_end)) begin
      other_errors = other_errors + 1;
      $display("%t the GAIN write was not in flight while core_clk stopped", $realtime);
    end
    switch_count = switch_count + 1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int   seed = 1;
  int   check_accumulators = 1;
  int   load_entries = ENTRIES;
  int   quiet_load = 0;
  int   dwell_edges = 500;
  int   reset_step_ps = 20;
  logic [31:0] value;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ seed;
    void'($value$plusargs("acc_check=%d", check_accumulators));
    void'($value$plusargs("load=%d", load_entries));
    void'($value$plusargs("pulse_stop=%d", pulse_stop));
    void'($value$plusargs("quiet=%d", quiet_load));
    void'($value$plusargs("dwell=%d", dwell_edges));
    void'($value$plusargs("reset_step_ps=%d", reset_step_ps));
    traffic_quiet = quiet_load != 0;

    // Reset and refresh
    // The resets fall after time 0, so that the synchronizers see an edge.
    #1.0;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    obs_rst_n  = 1'b0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    obs_rst_n  = 1'b1;
    obs_valid  = 1'b1;
    traffic_on = 1'b1;
    wait_core_edges(8);
    pulse_monitor_on = 1'b1;
    wait_idle(2000);
    $display("%t reset released and refresh done", $realtime);

    // Registers and tables at rate A
    write_register(ADDR_CTRL, 32'h0000_0350);
    write_register(ADDR_LANE_EN, 32'h0000_00FF);
    write_register(ADDR_GAIN, {16'd0, next_random() >> 16});
    write_register(ADDR_DELAY_A, next_random() & 32'h3FF);
    write_register(ADDR_DELAY_B, next_random() & 32'h3FF);
    wait_idle(200);

    // A shorter load, for netlist runs, clears every table and then writes
    // the given number of random entries in each.
    if (load_entries < ENTRIES) begin
      for (int table_number = 0; table_number < LANES; table_number++) begin
        start_command(command_word(OP_CLEAR, table_number, 0));
      end
      for (int position = 0; position < TABLE_SIZE; position++) begin
        accumulator[position] = 24'd0;
        table_model[position] = 10'd0;
      end
      for (int count = 0; count < LANES * load_entries; count++) begin
        load_accumulator((count / load_entries) * ENTRIES + next_random() % ENTRIES);
      end
    end else begin
      for (int position = 0; position < TABLE_SIZE; position++) begin
        load_accumulator(position);
      end
    end
    wait_idle(200);
    wait_core_edges(64);
    $display("%t %0d accumulators written", $realtime, LANES * load_entries);

    // Tables before the switch
    traffic_quiet = 1'b0;
    window = 0;
    check_on = 1'b1;
    wait_core_edges(CALIBRATION + HISTORY + 1);
    while (coverage[0] < TABLE_SIZE && checked_edges < 20000) wait_core_edges(16);
    if (check_accumulators != 0) read_accumulators("before");

    write_register(ADDR_ACC_WDATA, next_random() >> 8);
    write_register(ADDR_ACC_CMD, command_word(0, 3, 74));
    for (int number = 0; number < REGISTERS; number++) begin
      read_register(register_address[number], register_before[number]);
      register_expected[number] = register_before[number];
    end
    $display("%t before switch: %0d table entries seen, CTRL %h GAIN %h DELAY_A %h DELAY_B %h", $realtime,
             coverage[0], register_before[0], register_before[2], register_before[3], register_before[4]);

    // Core reset across A to B and B to A
    window = 2;
    if (reset_step_ps > 0) reset_cases();

    // A to B to A
    switch_rate(1'b1, next_random() >> 16);
    wait_core_edges(dwell_edges);
    switch_rate(1'b0, next_random() >> 16);

    // Tables and registers after the switch
    window = 1;
    wait_core_edges(HISTORY);
    while (coverage[1] < TABLE_SIZE && checked_edges < 60000) wait_core_edges(16);
    compare_registers();
    if (check_accumulators != 0) read_accumulators("after");
    for (int position = 0; position < TABLE_SIZE; position++) begin
      if (seen[0][position] && seen[1][position] && seen_value[0][position] !== seen_value[1][position]) begin
        table_errors = table_errors + 1;
        if (report_allowed()) begin
          $display("lane %0d entry %0d: %0d before the switch, %0d after", position / ENTRIES,
                   position % ENTRIES, $signed(seen_value[0][position]), $signed(seen_value[1][position]));
        end
      end
    end
    if (coverage[0] < TABLE_SIZE || coverage[1] < TABLE_SIZE) begin
      table_errors = table_errors + 1;
      $display("table entries seen: %0d before and %0d after the switch, of %0d", coverage[0], coverage[1],
               TABLE_SIZE);
    end
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Core reset across a rate change
  // --------------------------------------------------------------------------

  localparam real RESET_SPAN_NS   = 6.0;
  localparam real SWITCH_PHASE_NS = 0.1;
  localparam int  REPORTED_CASES  = 4;

  int  reset_points = 0;
  int  reset_failures [2];
  real reset_narrowest [2];

  // rate_sel changes a fixed time after a rising edge of the running clock,
  // so that the offsets sweep core_rst_n across each phase of the old and
  // the new clock. The 20 ns reset leaves at least 8.0 ns of it after
  // core_clk restarts.
  task automatic reset_across_switch(input logic new_rate, input int offset_ps);
    int direction;
    direction = new_rate ? 0 : 1;
    if (new_rate) @(posedge clk_a);
    else @(posedge clk_b);
    #(SWITCH_PHASE_NS);
    case_narrowest = 1.0e9;
    rate_sel = new_rate;
    obs_half_ns = new_rate ? OBS_HALF_B_NS : OBS_HALF_A_NS;
    // A zero delay is skipped, because after #0 the Verilator build can apply
    // an asynchronous clear only at the next clock edge, which would hide a
    // cut pulse.
    if (offset_ps > 0) #(offset_ps * 0.001);
    core_rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    core_rst_n = 1'b1;
    wait_core_edges(8);

    if (case_narrowest < reset_narrowest[direction]) reset_narrowest[direction] = case_narrowest;
    if (case_narrowest < PULSE_LIMIT_NS) begin
      reset_failures[direction] = reset_failures[direction] + 1;
      if (reset_failures[direction] <= REPORTED_CASES) begin
        $display("%t %s, core_rst_n low %0d ps after rate_sel: core_clk phase of %.1f ps", $realtime,
                 new_rate ? "A to B" : "B to A", offset_ps, case_narrowest * 1000.0);
      end
    end
  endtask

  // Each point is run A to B and then B to A, so every case starts on its
  // old clock with the engine in refresh from the case before.
  task automatic reset_cases();
    int offset_ps;
    reset_points = int'(RESET_SPAN_NS * 1000.0) / reset_step_ps + 1;
    for (int direction = 0; direction < 2; direction++) begin
      reset_failures[direction] = 0;
      reset_narrowest[direction] = 1.0e9;
    end
    check_on = 1'b0;
    traffic_quiet = quiet_load != 0;

    for (int point = 0; point < reset_points; point++) begin
      offset_ps = point * reset_step_ps;
      reset_across_switch(1'b1, offset_ps);
      reset_across_switch(1'b0, offset_ps);
    end

    for (int direction = 0; direction < 2; direction++) begin
      $display("%t core reset %s: %0d offsets from 0 to %0d ps in %0d ps steps, %0d with a phase under %.0f ps, %s",
               $realtime, direction == 0 ? "A to B" : "B to A", reset_points, (reset_points - 1) * reset_step_ps,
               reset_step_ps, reset_failures[direction], PULSE_LIMIT_NS * 1000.0,
               $sformatf("narrowest %.1f ps", reset_narrowest[direction] * 1000.0));
    end

    // The last reset starts a refresh, which rewrites every lane table.
    wait_idle(2000);
    traffic_quiet = 1'b0;
    wait_core_edges(HISTORY);
    check_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic finish_run();
    int total;
    pulse_monitor_on = 1'b0;
    other_errors = other_errors + axi_timeouts;
    $display("clock select output: narrowest high %.1f ps, narrowest low %.1f ps", select_min_high * 1000.0,
             select_min_low * 1000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("u_lane_%0d.clk: narrowest high %.1f ps, narrowest low %.1f ps", lane,
               lane_min_high[lane] * 1000.0, lane_min_low[lane] * 1000.0);
    end
    $display("table entries compared: %0d before, %0d after; output sets checked: %0d", coverage[0],
             coverage[1], checked_edges);
    $display("errors: pulse %0d, table %0d, accumulator %0d, register %0d, other %0d", pulse_errors,
             table_errors, accumulator_errors, register_errors, other_errors);
    total = pulse_errors + table_errors + accumulator_errors + register_errors + other_errors;
    if (pulse_errors != 0) begin
      $fatal(1, "SWITCH FAIL: core_clk pulse of %.1f ps under %.0f ps at the clock select output",
             select_narrowest * 1000.0, PULSE_LIMIT_NS * 1000.0);
    end else if (total != 0) begin
      $fatal(1, "SWITCH FAIL: %0d errors", total);
    end else begin
      $display("SWITCH PASS: narrowest core_clk pulse %.1f ps, tables and registers unchanged",
               (select_min_high < select_min_low ? select_min_high : select_min_low) * 1000.0);
      $finish;
    end
  endtask

  initial begin
    #400000.0;
    other_errors = other_errors + 1;
    $display("%t time-out", $realtime);
    finish_run();
  end

endmodule
