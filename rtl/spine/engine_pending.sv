// ----------------------------------------------------------------------------
// engine_pending.sv    Pending table and commit bus output
// ----------------------------------------------------------------------------

module engine_pending #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  channel,

  // Rounded results of the selected table, one port per bank
  input  logic [3:0]  write_valid,
  input  logic [27:0] write_entry,
  input  logic [39:0] write_data,

  // Direct commit, ahead of the picker
  input  logic        direct_valid,
  input  logic [2:0]  direct_lane,
  input  logic [6:0]  direct_entry,
  input  logic [9:0]  direct_data,

  output logic        commit_valid,
  output logic [2:0]  commit_lane,
  output logic [6:0]  commit_addr,
  output logic [9:0]  commit_data,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Flags and rounded values
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] flag;
  logic [9:0]         value [ENTRIES];
  logic [ENTRIES-1:0] set;
  logic [ENTRIES-1:0] clear;
  logic               pick_valid;
  logic [6:0]         pick_entry;
  logic               send;

  // Entry e is written only by bank e[1:0]
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      set[entry] = write_valid[entry % 4] && write_entry[7*(entry % 4) +: 7] == 7'(entry);
      clear[entry] = send && pick_entry == 7'(entry);
    end
  end

  // A flag set in the cycle its entry is sent stays set, so the newer value
  // follows on a later cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= '0;
    end else begin
      flag <= set | (flag & ~clear);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (set[entry]) begin
        value[entry] <= write_data[10*(entry % 4) +: 10];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Picker
  // --------------------------------------------------------------------------

  assign send = pick_valid && !direct_valid;

  engine_picker #(
    .ENTRIES (ENTRIES)
  ) u_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (flag),
    .advance    (send || !pick_valid),
    .pick_valid (pick_valid),
    .pick_entry (pick_entry)
  );

  // --------------------------------------------------------------------------
  // Commit bus register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_lane <= '0;
      commit_addr <= '0;
      commit_data <= '0;
    end else if (direct_valid) begin
      commit_valid <= 1'b1;
      commit_lane <= direct_lane;
      commit_addr <= direct_entry;
      commit_data <= direct_data;
    end else begin
      commit_valid <= pick_valid;
      commit_lane <= channel;
      commit_addr <= pick_entry;
      commit_data <= value[pick_entry[$clog2(ENTRIES)-1:0]];
    end
  end

  assign busy = |flag || pick_valid;

endmodule
