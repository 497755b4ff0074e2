// ----------------------------------------------------------------------------
// engine_picker.sv    Round-robin picker over the pending flags
// ----------------------------------------------------------------------------

module engine_picker #(
  parameter int ENTRIES = 128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENTRIES-1:0] request,
  input  logic               advance,
  output logic               pick_valid,
  output logic [6:0]         pick_entry
);

  localparam int GROUP  = 16;
  localparam int GROUPS = ENTRIES / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // --------------------------------------------------------------------------
  // Search mask
  // --------------------------------------------------------------------------

  logic [6:0]         last_entry;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] after_last;
  logic [ENTRIES-1:0] upper;

  // The entry waiting in the output register still has its flag set, so it
  // is left out of the search to avoid sending it twice.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      open[entry] = request[entry] && !(pick_valid && pick_entry == 7'(entry));
      after_last[entry] = 7'(entry) > last_entry;
    end
    upper = open & after_last;
  end

  // --------------------------------------------------------------------------
  // Two-level search, groups of sixteen
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] upper_any;
  logic [GROUPS-1:0] open_any;
  logic [3:0]        upper_first [GROUPS];
  logic [3:0]        open_first [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      upper_any[group] = |upper[GROUP*group +: GROUP];
      open_any[group] = |open[GROUP*group +: GROUP];
      upper_first[group] = '0;
      open_first[group] = '0;
      for (int bit_index = GROUP - 1; bit_index >= 0; bit_index--) begin
        if (upper[GROUP*group + bit_index]) begin
          upper_first[group] = 4'(bit_index);
        end
        if (open[GROUP*group + bit_index]) begin
          open_first[group] = 4'(bit_index);
        end
      end
    end
  end

  logic [GROUP_BITS-1:0] upper_group;
  logic [GROUP_BITS-1:0] open_group;

  always_comb begin
    upper_group = '0;
    open_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (upper_any[group]) begin
        upper_group = GROUP_BITS'(group);
      end
      if (open_any[group]) begin
        open_group = GROUP_BITS'(group);
      end
    end
  end

  logic       found;
  logic [6:0] chosen;

  always_comb begin
    found = |open_any;
    if (|upper_any) begin
      chosen = 7'({upper_group, upper_first[upper_group]});
    end else begin
      chosen = 7'({open_group, open_first[open_group]});
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
      last_entry <= 7'(ENTRIES - 1);
    end else if (advance) begin
      pick_valid <= found;
      if (found) begin
        pick_entry <= chosen;
        last_entry <= chosen;
      end
    end
  end

endmodule
