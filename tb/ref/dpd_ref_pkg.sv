// ============================================================================
// dpd_ref_pkg.sv    Reference model for the lane and top benches
// ============================================================================

// ----------------------------------------------------------------------------
// Interface
// ----------------------------------------------------------------------------
//   ENTRIES  PHASES  LANES                 sizes
//   LANE_LATENCY                           in_data to out_data cycles
//   RESET_MIN_NS                           shortest reset pulse
//   REFRESH_COMMITS                        refresh length
//   current_bin  previous_bin              sample bins
//   table_index                            lane table index
//   saturate16  corrected_sample           lane correction
//   phase_sample                           64-bit lane word slice
//   channel_word                           512-bit top bus slice
//   aligned_sample                         gain alignment
//   sample_error  absolute_error           error against code
//   update_delta                           shifted error
//   saturate24  accumulate                 accumulator step
//   round_entry                            accumulator to entry
//   bank_of  word_of  half_of  half_lsb    accumulator placement
//   refresh_table  refresh_entry           refresh order
//   expected_sample_t                      one expected output
//   unknown_sample  exact_sample           expected output builders
//   sample_matches  sample_text            expected output checks
//   lane_model                             dpd_lane cycle model
//   accumulator_model                      accumulators of every table

package dpd_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int  ENTRIES         = 128;
  localparam int  PHASES          = 4;
  localparam int  LANES           = 8;
  localparam int  LANE_LATENCY    = 5;
  localparam real RESET_MIN_NS    = 8.0;
  localparam int  REFRESH_COMMITS = LANES * ENTRIES;

  // Index of the zero sample after a zero predecessor
  localparam logic [6:0] ZERO_INDEX = 7'd66;

  // --------------------------------------------------------------------------
  // Lane arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [4:0] current_bin(logic [15:0] sample);
    return {~sample[15], sample[14:11]};
  endfunction

  function automatic logic [1:0] previous_bin(logic [15:0] sample);
    return {~sample[15], sample[14]};
  endfunction

  function automatic logic [6:0] table_index(logic [15:0] sample, logic [15:0] previous);
    return {current_bin(sample), previous_bin(previous)};
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] corrected_sample(logic [15:0] sample, logic [9:0] entry);
    longint sum;
    sum = longint'($signed(sample)) + longint'($signed(entry));
    return saturate16(sum);
  endfunction

  function automatic logic [15:0] phase_sample(logic [63:0] word, int phase);
    return word[16 * phase +: 16];
  endfunction

  function automatic logic [63:0] channel_word(logic [511:0] bus, int channel);
    return bus[64 * channel +: 64];
  endfunction

  // --------------------------------------------------------------------------
  // Spine arithmetic
  // --------------------------------------------------------------------------
  function automatic logic [15:0] aligned_sample(logic [11:0] observed, logic [15:0] gain);
    longint observed_value;
    longint gain_value;
    longint product;
    observed_value = longint'($signed(observed));
    gain_value     = longint'({48'd0, gain});
    product        = (observed_value * gain_value) >>> 10;
    return saturate16(product);
  endfunction

  function automatic logic [16:0] sample_error(logic [15:0] code, logic [15:0] aligned);
    longint difference;
    difference = longint'($signed(code)) - longint'($signed(aligned));
    return difference[16:0];
  endfunction

  function automatic logic [31:0] absolute_error(logic [16:0] error);
    longint value;
    value = longint'($signed(error));
    if (value < 0)
      value = -value;
    return value[31:0];
  endfunction

  function automatic logic [23:0] update_delta(logic [16:0] error, int step);
    longint value;
    value = longint'($signed(error)) >>> step;
    return value[23:0];
  endfunction

  function automatic logic [23:0] saturate24(longint value);
    if (value > 64'sd8388607)
      return 24'h7fffff;
    if (value < -64'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  function automatic logic [23:0] accumulate(logic [23:0] accumulator, logic [23:0] delta);
    return saturate24(longint'($signed(accumulator)) + longint'($signed(delta)));
  endfunction

  function automatic logic [9:0] round_entry(logic [23:0] accumulator);
    longint value;
    value = (longint'($signed(accumulator)) + 8192) >>> 14;
    if (value > 511)
      return 10'h1ff;
    if (value < -512)
      return 10'h200;
    return value[9:0];
  endfunction

  // --------------------------------------------------------------------------
  // Accumulator placement and refresh order
  // --------------------------------------------------------------------------
  function automatic logic [1:0] bank_of(logic [6:0] entry);
    return entry[1:0];
  endfunction

  function automatic logic [6:0] word_of(logic [2:0] table_number, logic [6:0] entry);
    return {table_number[2:1], entry[6:2]};
  endfunction

  function automatic logic half_of(logic [2:0] table_number);
    return table_number[0];
  endfunction

  function automatic int half_lsb(logic [2:0] table_number);
    return table_number[0] ? 32 : 0;
  endfunction

  function automatic logic [2:0] refresh_table(int commit);
    return 3'(commit / ENTRIES);
  endfunction

  function automatic logic [6:0] refresh_entry(int commit);
    return 7'(commit % ENTRIES);
  endfunction

  // --------------------------------------------------------------------------
  // Expected output sample
  // --------------------------------------------------------------------------
  // A sample that entered the pipeline as the cleared input register after a
  // reset may come out as 0 or corrected by entry 0 or entry 66, because the
  // cleared register may hold the index either registered or recomputed.
  typedef struct {
    bit          known;
    bit          flush;
    logic [15:0] value;
    logic [15:0] first_choice;
    logic [15:0] second_choice;
  } expected_sample_t;

  function automatic expected_sample_t unknown_sample();
    expected_sample_t result;
    result.known         = 1'b0;
    result.flush         = 1'b0;
    result.value         = '0;
    result.first_choice  = '0;
    result.second_choice = '0;
    return result;
  endfunction

  function automatic expected_sample_t exact_sample(logic [15:0] value);
    expected_sample_t result;
    result       = unknown_sample();
    result.known = 1'b1;
    result.value = value;
    return result;
  endfunction

  function automatic bit sample_matches(expected_sample_t expected, logic [15:0] got);
    if (!expected.known)
      return 1'b1;
    if (got == expected.value)
      return 1'b1;
    return expected.flush && (got == expected.first_choice || got == expected.second_choice);
  endfunction

  function automatic string sample_text(expected_sample_t expected);
    if (!expected.known)
      return "----";
    if (expected.flush)
      return $sformatf("%04h|%04h|%04h", expected.value, expected.first_choice, expected.second_choice);
    return $sformatf("%04h", expected.value);
  endfunction

  // --------------------------------------------------------------------------
  // Lane cycle model
  // --------------------------------------------------------------------------
  // clock() is called once for every rising edge that the lane's root gate
  // passes, with the inputs as sampled on that edge.
  class lane_model;

    // table mirror
    logic [9:0]       entry_value [ENTRIES];
    bit               entry_known [ENTRIES];

    // write register
    bit               write_known;
    bit               write_valid;
    logic [6:0]       write_address;
    logic [9:0]       write_data;

    // input register
    bit               input_known;
    bit               input_cleared;
    logic [15:0]      input_sample      [PHASES];
    logic [6:0]       input_index       [PHASES];
    bit               input_index_known [PHASES];
    int               input_edge;

    // partial select, final select, add, output
    expected_sample_t stage [4][PHASES];

    // observed phases
    expected_sample_t observed_code  [2];
    expected_sample_t observed_index [2];

    // last table lookup
    int               edges;
    bit               lookup_valid;
    int               lookup_edge;
    logic [63:0]      lookup_value;

    function new();
      forget();
    endfunction

    function void forget();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_value[entry] = '0;
        entry_known[entry] = 1'b0;
      end
      write_known   = 1'b0;
      write_valid   = 1'b0;
      write_address = '0;
      write_data    = '0;
      input_known   = 1'b0;
      input_cleared = 1'b0;
      input_edge    = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        input_sample[phase]      = '0;
        input_index[phase]       = '0;
        input_index_known[phase] = 1'b0;
        for (int level = 0; level < 4; level++)
          stage[level][phase] = unknown_sample();
      end
      for (int half = 0; half < 2; half++) begin
        observed_code[half]  = unknown_sample();
        observed_index[half] = unknown_sample();
      end
      edges        = 0;
      lookup_valid = 1'b0;
      lookup_edge  = 0;
      lookup_value = '0;
    endfunction

    function expected_sample_t flush_sample();
      expected_sample_t result;
      result               = exact_sample(16'h0000);
      result.known         = entry_known[0] && entry_known[ZERO_INDEX];
      result.flush         = 1'b1;
      result.first_choice  = corrected_sample(16'h0000, entry_value[0]);
      result.second_choice = corrected_sample(16'h0000, entry_value[ZERO_INDEX]);
      return result;
    endfunction

    function expected_sample_t lookup(int phase);
      logic [6:0] index;
      if (!input_known)
        return unknown_sample();
      if (input_cleared)
        return flush_sample();
      index = input_index[phase];
      if (!input_index_known[phase] || !entry_known[index])
        return unknown_sample();
      return exact_sample(corrected_sample(input_sample[phase], entry_value[index]));
    endfunction

    function void clock(bit reset_n, logic [63:0] in_data, bit wr_en, logic [6:0] wr_addr, logic [9:0] wr_data);
      logic [15:0] previous;
      bit          previous_known;
      edges++;

      // pipeline after the input register
      if (!reset_n) begin
        for (int level = 0; level < 4; level++)
          for (int phase = 0; phase < PHASES; phase++)
            stage[level][phase] = exact_sample(16'h0000);
        lookup_valid = 1'b0;
      end
      else begin
        for (int level = 3; level > 0; level--)
          stage[level] = stage[level - 1];
        lookup_valid = input_known && !input_cleared;
        lookup_edge  = input_edge;
        for (int phase = 0; phase < PHASES; phase++) begin
          stage[0][phase] = lookup(phase);
          lookup_valid    = lookup_valid && stage[0][phase].known;
          lookup_value[16 * phase +: 16] = stage[0][phase].value;
        end
      end

      // observed phases
      for (int half = 0; half < 2; half++) begin
        if (!reset_n) begin
          observed_code[half]  = exact_sample(16'h0000);
          observed_index[half] = exact_sample(16'h0000);
        end
        else if (!input_known) begin
          observed_code[half]  = unknown_sample();
          observed_index[half] = unknown_sample();
        end
        else if (input_cleared) begin
          observed_code[half]               = exact_sample(16'h0000);
          observed_index[half]              = exact_sample(16'h0000);
          observed_index[half].flush        = 1'b1;
          observed_index[half].first_choice = {9'd0, ZERO_INDEX};
          observed_index[half].second_choice = {9'd0, ZERO_INDEX};
        end
        else begin
          observed_code[half]        = exact_sample(input_sample[2 * half]);
          observed_index[half]       = exact_sample({9'd0, input_index[2 * half]});
          observed_index[half].known = input_index_known[2 * half];
        end
      end

      // table copies, written from the write register
      if (!write_known) begin
        for (int entry = 0; entry < ENTRIES; entry++)
          entry_known[entry] = 1'b0;
      end
      else if (write_valid) begin
        entry_value[write_address] = write_data;
        entry_known[write_address] = 1'b1;
      end

      // write register
      write_known   = 1'b1;
      write_valid   = reset_n && wr_en;
      write_address = wr_addr;
      write_data    = wr_data;

      // input register
      previous       = input_cleared ? 16'h0000 : input_sample[PHASES - 1];
      previous_known = input_known;
      if (!reset_n) begin
        input_known   = 1'b1;
        input_cleared = 1'b1;
        for (int phase = 0; phase < PHASES; phase++) begin
          input_sample[phase]      = '0;
          input_index[phase]       = ZERO_INDEX;
          input_index_known[phase] = 1'b1;
        end
      end
      else begin
        input_known   = 1'b1;
        input_cleared = 1'b0;
        input_edge    = edges;
        for (int phase = 0; phase < PHASES; phase++) begin
          input_sample[phase]      = in_data[16 * phase +: 16];
          input_index[phase]       = table_index(input_sample[phase], previous);
          input_index_known[phase] = previous_known;
          previous                 = input_sample[phase];
          previous_known           = 1'b1;
        end
      end
    endfunction

    function bit out_matches(logic [63:0] got);
      for (int phase = 0; phase < PHASES; phase++)
        if (!sample_matches(stage[3][phase], got[16 * phase +: 16]))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit out_known();
      for (int phase = 0; phase < PHASES; phase++)
        if (!stage[3][phase].known)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit out_exact();
      for (int phase = 0; phase < PHASES; phase++)
        if (!stage[3][phase].known || stage[3][phase].flush)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit observed_matches(logic [31:0] code, logic [13:0] index);
      return sample_matches(observed_code[0], code[15:0])
          && sample_matches(observed_code[1], code[31:16])
          && sample_matches(observed_index[0], {9'd0, index[6:0]})
          && sample_matches(observed_index[1], {9'd0, index[13:7]});
    endfunction

    function string out_text();
      string text;
      text = "";
      for (int phase = PHASES - 1; phase >= 0; phase--)
        text = {text, " ", sample_text(stage[3][phase])};
      return text;
    endfunction

    function string observed_text();
      return $sformatf("code %s %s index %s %s", sample_text(observed_code[1]), sample_text(observed_code[0]),
                       sample_text(observed_index[1]), sample_text(observed_index[0]));
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Accumulators of every table
  // --------------------------------------------------------------------------
  class accumulator_model;

    logic [23:0] value [LANES][ENTRIES];
    bit          known [LANES][ENTRIES];

    function new();
      for (int table_number = 0; table_number < LANES; table_number++)
        for (int entry = 0; entry < ENTRIES; entry++) begin
          value[table_number][entry] = '0;
          known[table_number][entry] = 1'b0;
        end
    endfunction

    function void update(int table_number, int entry, logic [23:0] delta);
      value[table_number][entry] = accumulate(value[table_number][entry], delta);
    endfunction

    function void write(int table_number, int entry, logic [23:0] data);
      value[table_number][entry] = data;
      known[table_number][entry] = 1'b1;
    endfunction

    function void clear(int table_number);
      for (int entry = 0; entry < ENTRIES; entry++)
        write(table_number, entry, 24'd0);
    endfunction

    function logic [9:0] rounded(int table_number, int entry);
      return round_entry(value[table_number][entry]);
    endfunction

  endclass

endpackage
