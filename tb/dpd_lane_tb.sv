// ============================================================================
// dpd_lane_tb.sv    Self-checking testbench of dpd_lane
// ============================================================================

module dpd_lane_tb;

  import dpd_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk;
  logic        clk_en;
  logic        rst_n;
  logic [63:0] in_data;
  logic [63:0] out_data;
  logic        tbl_wr_en;
  logic [6:0]  tbl_wr_addr;
  logic [9:0]  tbl_wr_data;
  logic [31:0] obs_code;
  logic [13:0] obs_index;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  dpd_lane dut (
    .clk         (clk),
    .clk_en      (clk_en),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .out_data    (out_data),
    .tbl_wr_en   (tbl_wr_en),
    .tbl_wr_addr (tbl_wr_addr),
    .tbl_wr_data (tbl_wr_data),
    .obs_code    (obs_code),
    .obs_index   (obs_index),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  localparam real WATCHDOG_NS   = 40000.0;
  localparam int  REPORT_LIMIT  = 12;
  localparam int  LATENCY_LIMIT = 16;

  lane_model       model;
  string           test_name;
  real             period_ns;
  real             half_period_ns;
  int unsigned     seed;
  longint unsigned random_state;

  int              errors;
  int              edge_count;
  bit              checking;
  bit              last_edge_in_reset;
  real             release_time_ns;
  string           failure_reasons;

  // directed stimulus
  logic [4:0]      last_bin3;
  int              target_hits;
  int              target_misses;
  logic [6:0]      reset_writes [$];

  // throughput and latency measurement
  bit              measuring;
  int              measured_cycles;
  int              matched_cycles;
  int              latency_max;
  int              latency_found;
  int              latency_lost;
  int              pending_edge  [$];
  logic [63:0]     pending_value [$];

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [15:0] sample_in_bin(logic [4:0] bin);
    logic [31:0] noise;
    noise = random32();
    return {~bin[4], bin[3:0], noise[10:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s edge %0d: %s", test_name, edge_count, text);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) begin
      errors++;
      failure_reasons = {failure_reasons, " ", text};
      $display("ERROR %s: %s", test_name, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock cycle and checks
  // --------------------------------------------------------------------------
  function automatic void check_outputs();
    if (!checking)
      return;
    if (!model.out_matches(out_data))
      fail($sformatf("out_data expected%s got %04h %04h %04h %04h", model.out_text(),
                     out_data[63:48], out_data[47:32], out_data[31:16], out_data[15:0]));
    if (!model.observed_matches(obs_code, obs_index))
      fail($sformatf("obs expected %s got code %04h %04h index %02h %02h", model.observed_text(),
                     obs_code[31:16], obs_code[15:0], obs_index[13:7], obs_index[6:0]));
  endfunction

  // Latency is found by searching out_data for the corrected value of each
  // captured sample set, so it does not rest on the model's pipeline depth.
  function automatic void measure_outputs();
    int found;
    if (model.lookup_valid) begin
      pending_edge.push_back(model.lookup_edge);
      pending_value.push_back(model.lookup_value);
    end
    found = -1;
    for (int slot = 0; slot < pending_edge.size(); slot++)
      if (found < 0 && pending_value[slot] == out_data)
        found = slot;
    if (found >= 0) begin
      if (model.edges - pending_edge[found] + 1 > latency_max)
        latency_max = model.edges - pending_edge[found] + 1;
      latency_found++;
      latency_lost += found;
      for (int slot = 0; slot <= found; slot++) begin
        void'(pending_edge.pop_front());
        void'(pending_value.pop_front());
      end
    end
    while (pending_edge.size() > 0 && model.edges - pending_edge[0] > LATENCY_LIMIT) begin
      void'(pending_edge.pop_front());
      void'(pending_value.pop_front());
      latency_lost++;
    end
    measured_cycles++;
    if (model.out_exact() && model.out_matches(out_data))
      matched_cycles++;
  endfunction

  task automatic cycle();
    @(posedge clk);
    edge_count++;
    if (clk_en) begin
      model.clock(rst_n, in_data, tbl_wr_en, tbl_wr_addr, tbl_wr_data);
      last_edge_in_reset = !rst_n;
      if (!rst_n)
        checking = 1'b1;
      last_bin3 = rst_n ? current_bin(in_data[63:48]) : current_bin(16'h0000);
    end
    @(negedge clk);
    check_outputs();
    if (measuring && checking)
      measure_outputs();
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic drive(logic [63:0] data, bit write, logic [6:0] address, logic [9:0] value);
    in_data     = data;
    tbl_wr_en   = write;
    tbl_wr_addr = address;
    tbl_wr_data = value;
  endtask

  task automatic random_traffic(int cycles, int write_percent);
    for (int count = 0; count < cycles; count++) begin
      drive(random64(), random_below(100) < write_percent, 7'(random32()), 10'(random32()));
      cycle();
    end
  endtask

  // Bins that put index at every phase of the mask. Phase 0 takes its
  // predecessor from phase 3 of the cycle before, so the caller picks an
  // index whose low bits match last_bin3 when the mask holds phase 0.
  function automatic logic [63:0] word_with_targets(logic [3:0] mask, logic [6:0] index);
    logic [4:0]  chosen_bins [PHASES];
    logic [63:0] word;
    for (int phase = 0; phase < PHASES; phase++)
      chosen_bins[phase] = 5'(random32());
    for (int phase = 0; phase < PHASES; phase++)
      if (mask[phase]) begin
        chosen_bins[phase] = index[6:2];
        if (phase > 0)
          chosen_bins[phase - 1][4:3] = index[1:0];
      end
    if (mask[0] && !mask[3])
      chosen_bins[3][4:3] = index[1:0];
    for (int phase = 0; phase < PHASES; phase++)
      word[16 * phase +: 16] = sample_in_bin(chosen_bins[phase]);
    return word;
  endfunction

  function automatic logic [63:0] word_ahead_of(logic [6:0] index);
    logic [63:0] word;
    word        = random64();
    word[63:48] = sample_in_bin({index[1:0], 3'(random32())});
    return word;
  endfunction

  function automatic logic [3:0] random_target_mask();
    logic [3:0] mask;
    int         phase;
    phase = random_below(PHASES);
    mask  = 4'b0001 << phase;
    if (random_below(2) == 1)
      mask = mask | (4'b0001 << ((phase + 2) % PHASES));
    return mask;
  endfunction

  function automatic logic [6:0] index_for_mask(logic [3:0] mask);
    logic [6:0] index;
    index = 7'(random32());
    if (mask[0])
      index[1:0] = last_bin3[4:3];
    return index;
  endfunction

  function automatic void count_targets(logic [3:0] mask, logic [6:0] index);
    for (int phase = 0; phase < PHASES; phase++)
      if (mask[phase]) begin
        if (model.input_index_known[phase] && model.input_index[phase] == index)
          target_hits++;
        else
          target_misses++;
      end
  endfunction

  function automatic logic [9:0] value_other_than(logic [9:0] first, logic [9:0] second);
    logic [9:0] value;
    value = 10'(random32());
    while (value == first || value == second)
      value = value + 10'd37;
    return value;
  endfunction

  task automatic fill_table();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drive(random64(), 1'b1, 7'(entry), 10'(random32()));
      cycle();
    end
    drive(random64(), 1'b0, '0, '0);
    cycle();
  endtask

  // rst_n is released exactly RESET_MIN_NS after it is asserted on a falling
  // edge, so the number of rising edges it covers follows the clock period.
  task automatic reset_pulse(int write_percent);
    logic [6:0] index;
    bit         write;
    release_time_ns = $realtime + RESET_MIN_NS;
    rst_n           = 1'b0;
    fork
      begin
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
    join_none
    reset_writes.delete();
    while (!(last_edge_in_reset && (rst_n || release_time_ns < $realtime + half_period_ns))) begin
      index = 7'(random32());
      write = random_below(100) < write_percent;
      if (write)
        reset_writes.push_back(index);
      drive(random64(), write, index, value_other_than(model.entry_value[index], model.entry_value[index]));
      cycle();
    end
  endtask

  task automatic start_lane();
    reset_pulse(50);
    fill_table();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_workload(int cycles);
    start_lane();
    random_traffic(LATENCY_LIMIT, 100);
    measuring = 1'b1;
    random_traffic(cycles, 100);
    measuring = 1'b0;
    require(measured_cycles == cycles, "measurement window incomplete");
    require(latency_lost == 0, $sformatf("%0d sample sets never reached out_data", latency_lost));
    require(latency_found > cycles - LATENCY_LIMIT, $sformatf("only %0d of %0d sample sets found on out_data",
                                                             latency_found, cycles));
    $display("FIGURE samples_per_cycle %0.3f", 4.0 * real'(matched_cycles) / real'(measured_cycles));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_write_timing(int rounds);
    logic [3:0] mask;
    logic [6:0] index;
    logic [6:0] other;
    logic [9:0] old_value;
    logic [9:0] first_value;
    logic [9:0] second_value;
    int         phase_rounds [PHASES];
    for (int phase = 0; phase < PHASES; phase++)
      phase_rounds[phase] = 0;
    start_lane();
    for (int round = 0; round < rounds; round++) begin
      random_traffic(random_below(4), 100);
      mask         = random_target_mask();
      index        = index_for_mask(mask);
      other        = index ^ 7'(1 + random_below(127));
      old_value    = model.entry_value[index];
      first_value  = value_other_than(old_value, old_value);
      second_value = value_other_than(old_value, first_value);
      for (int phase = 0; phase < PHASES; phase++)
        if (mask[phase])
          phase_rounds[phase]++;

      // write and sample in one cycle, then in the next
      drive(word_with_targets(mask, index), 1'b1, index, first_value);
      cycle();
      count_targets(mask, index);
      drive(word_with_targets(mask, index), 1'b1, index, second_value);
      cycle();
      count_targets(mask, index);
      drive(word_with_targets(mask, index), 1'b1, other, 10'(random32()));
      cycle();
      count_targets(mask, index);

      // sample only after the write
      drive(word_ahead_of(index), 1'b1, index, old_value);
      cycle();
      drive(word_with_targets(mask, index), random_below(2) == 1, other, 10'(random32()));
      cycle();
      count_targets(mask, index);
    end
    require(target_misses == 0, $sformatf("%0d directed samples missed their entry", target_misses));
    for (int phase = 0; phase < PHASES; phase++)
      require(phase_rounds[phase] > rounds / 8, $sformatf("phase %0d targeted only %0d times", phase, phase_rounds[phase]));
  endtask

  task automatic run_reset(int resets);
    logic [3:0] mask;
    logic [6:0] index;
    logic [9:0] old_value;
    logic [9:0] new_value;

    // traffic from the power-up state, unchecked until the first reset
    rst_n = 1'b1;
    random_traffic(24, 100);
    require(!checking, "checking started before reset");
    reset_pulse(100);
    fill_table();

    for (int count = 0; count < resets; count++) begin
      random_traffic(20 + random_below(100), 100);

      reset_pulse(100);

      // first cycle after reset: write and sample one entry
      mask      = random_target_mask();
      index     = index_for_mask(mask);
      old_value = model.entry_value[index];
      new_value = value_other_than(old_value, old_value);
      drive(word_with_targets(mask, index), 1'b1, index, new_value);
      cycle();
      count_targets(mask, index);
      drive(word_with_targets(mask, index), 1'b0, '0, '0);
      cycle();
      count_targets(mask, index);

      // entries offered during reset keep their values
      while (reset_writes.size() > 0) begin
        mask = random_target_mask();
        if (mask[0])
          mask = 4'b0100 | (mask & 4'b1010);
        index = reset_writes.pop_front();
        drive(word_with_targets(mask, index), 1'b0, '0, '0);
        cycle();
        count_targets(mask, index);
      end
      random_traffic(6, 0);
    end
    require(target_misses == 0, $sformatf("%0d directed samples missed their entry", target_misses));
  endtask

  task automatic run_clock_enable(int cycles);
    int         burst;
    bit         enabled;
    logic [3:0] mask;
    logic [6:0] index;
    int         low_cycles;
    int         held_cycles;
    low_cycles  = 0;
    held_cycles = 0;
    start_lane();
    enabled = 1'b1;
    burst   = 0;
    for (int count = 0; count < cycles; count++) begin
      if (burst == 0) begin
        enabled = !enabled;
        burst   = enabled ? 1 + random_below(8) : 1 + random_below(6);
      end
      burst--;
      clk_en = enabled;
      if (!enabled)
        low_cycles++;
      drive(random64(), random_below(100) < 80, 7'(random32()), 10'(random32()));
      cycle();

      // a write taken just before the gate closes, and one offered while closed
      if (count % 64 == 0) begin
        clk_en = 1'b1;
        mask   = random_target_mask();
        if (mask[0])
          mask = 4'b0100 | (mask & 4'b1010);
        index = 7'(random32());
        drive(random64(), 1'b1, index, value_other_than(model.entry_value[index], model.entry_value[index]));
        cycle();
        clk_en = 1'b0;
        for (int hold = 0; hold < 3; hold++) begin
          drive(word_with_targets(mask, index), 1'b1, index, 10'(random32()));
          cycle();
          held_cycles++;
        end
        clk_en = 1'b1;
        drive(word_with_targets(mask, index), 1'b0, '0, '0);
        cycle();
        count_targets(mask, index);
        drive(word_with_targets(mask, index), 1'b0, '0, '0);
        cycle();
        count_targets(mask, index);
      end
    end
    clk_en = 1'b1;
    random_traffic(8, 0);
    require(low_cycles > cycles / 4, "clk_en was seldom low");
    require(held_cycles > 0, "no write was offered with clk_en low");
    require(target_misses == 0, $sformatf("%0d directed samples missed their entry", target_misses));
  endtask

  task automatic run_saturation(int cycles);
    logic [15:0] corner_codes [8];
    logic [9:0]  extremes [6];
    logic [63:0] word;
    logic [6:0]  index;
    int          high_count;
    int          low_count;
    corner_codes    = '{16'h7fff, 16'h8000, 16'h7ffe, 16'h8001, 16'h7e00, 16'h8200, 16'h7f01, 16'h80ff};
    extremes = '{10'h1ff, 10'h200, 10'h001, 10'h3ff, 10'h000, 10'h100};
    high_count = 0;
    low_count  = 0;
    start_lane();
    for (int count = 0; count < cycles; count++) begin
      for (int phase = 0; phase < PHASES; phase++)
        if (random_below(4) == 0)
          word[16 * phase +: 16] = random32();
        else if (random_below(2) == 0)
          word[16 * phase +: 16] = corner_codes[random_below(8)];
        else
          word[16 * phase +: 16] = corner_codes[random_below(8)] ^ 16'(random_below(256));
      index = {random_below(2) == 0 ? 5'b11111 : 5'b00000, 2'(random32())};
      drive(word, 1'b1, index, random_below(4) == 0 ? 10'(random32()) : extremes[random_below(6)]);
      cycle();
      for (int phase = 0; phase < PHASES; phase++)
        if (model.stage[3][phase].known && !model.stage[3][phase].flush) begin
          if (model.stage[3][phase].value == 16'h7fff)
            high_count++;
          if (model.stage[3][phase].value == 16'h8000)
            low_count++;
        end
    end
    require(high_count > cycles / 8, $sformatf("only %0d outputs at +32767", high_count));
    require(low_count > cycles / 8, $sformatf("only %0d outputs at -32768", low_count));
  endtask

  task automatic run_indices(int cycle_limit);
    bit          covered [PHASES][ENTRIES];
    int          remaining;
    logic [4:0]  chosen_bins [PHASES];
    logic [4:0]  previous;
    logic [6:0]  index;
    logic [9:0]  values [1024];
    logic [9:0]  swap;
    logic [63:0] word;
    int          pick;
    int          count;

    // distinct entries, so a wrong index always shows
    for (int value = 0; value < 1024; value++)
      values[value] = 10'(value);
    for (int value = 1023; value > 0; value--) begin
      pick         = random_below(value + 1);
      swap         = values[value];
      values[value] = values[pick];
      values[pick]  = swap;
    end
    reset_pulse(50);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drive(random64(), 1'b1, 7'(entry), values[entry]);
      cycle();
    end
    for (int phase = 0; phase < PHASES; phase++)
      for (int entry = 0; entry < ENTRIES; entry++)
        covered[phase][entry] = 1'b0;
    remaining = PHASES * ENTRIES;

    // each bin picked to reach an index not yet seen at its phase
    count = 0;
    while (remaining > 0 && count < cycle_limit) begin
      previous = last_bin3;
      for (int phase = 0; phase < PHASES; phase++) begin
        chosen_bins[phase] = 5'(random32());
        for (int step = 0; step < 32; step++)
          if (covered[phase][{chosen_bins[phase], previous[4:3]}])
            chosen_bins[phase] = chosen_bins[phase] + 5'd1;
        index = {chosen_bins[phase], previous[4:3]};
        if (!covered[phase][index]) begin
          covered[phase][index] = 1'b1;
          remaining--;
        end
        previous = chosen_bins[phase];
        word[16 * phase +: 16] = sample_in_bin(chosen_bins[phase]);
      end
      drive(word, 1'b0, '0, '0);
      cycle();
      count++;
    end
    random_traffic(8, 0);
    require(remaining == 0, $sformatf("%0d phase and index pairs not reached", remaining));
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired at %0t", $time);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    model              = new();
    errors             = 0;
    edge_count         = 0;
    checking           = 1'b0;
    last_edge_in_reset = 1'b0;
    release_time_ns    = 0.0;
    failure_reasons    = "";
    measuring          = 1'b0;
    measured_cycles    = 0;
    matched_cycles     = 0;
    latency_max        = 0;
    latency_found      = 0;
    latency_lost       = 0;
    last_bin3          = '0;
    target_hits        = 0;
    target_misses      = 0;
    reset_writes.delete();
    pending_edge.delete();
    pending_value.delete();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state   = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
    half_period_ns = period_ns / 2.0;

    clk         = 1'b0;
    clk_en      = 1'b1;
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    drive('0, 1'b0, '0, '0);
    $display("dpd_lane_tb %s period %0.4f ns seed %0d", test_name, period_ns, seed);

    fork
      forever #(half_period_ns) clk = ~clk;
    join_none

    case (test_name)
      "workload":     run_workload(3000);
      "rate_b":       run_workload(1500);
      "write_timing": run_write_timing(300);
      "reset":        run_reset(10);
      "clock_enable": run_clock_enable(2000);
      "saturation":   run_saturation(1500);
      "indices":      run_indices(1500);
      default:        require(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    require(checking, "the lane was never reset");
    if (errors == 0) begin
      $display("dpd_lane_tb %s passed after %0d edges, %0d directed samples", test_name, edge_count, target_hits);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s: %0d errors%s", test_name, errors, failure_reasons);
    $finish;
  end

endmodule
