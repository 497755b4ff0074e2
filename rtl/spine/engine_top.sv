// ----------------------------------------------------------------------------
// engine_top.sv    Update engine: banks, pending table, commands
// ----------------------------------------------------------------------------

module engine_top #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  // Updates
  input  logic [1:0]  upd_valid,
  input  logic [13:0] upd_index,
  input  logic [47:0] upd_delta,

  // Channel and drain
  input  logic [2:0]  channel_req,
  input  logic        rate_change,
  output logic [2:0]  channel,
  output logic        channel_changed,
  output logic        drain_busy,
  output logic        refresh_busy,

  // Host command
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [2:0]  cmd_table,
  input  logic [6:0]  cmd_entry,
  input  logic [23:0] cmd_wdata,
  output logic        cmd_busy,
  output logic        cmd_taken,
  output logic [23:0] cmd_rdata,

  // Commit bus
  output logic        commit_valid,
  output logic [2:0]  commit_lane,
  output logic [6:0]  commit_addr,
  output logic [9:0]  commit_data,

  // Counter increments
  output logic [2:0]  retire_count,
  output logic [1:0]  drop_count,
  output logic [1:0]  discard_count
);

  localparam int BANKS = 4;
  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Arrival register
  // --------------------------------------------------------------------------

  logic        accept;
  logic [1:0]  arrival_valid;
  logic [13:0] arrival_entry;
  logic [47:0] arrival_delta;

  assign accept = !drain_busy && !refresh_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      discard_count <= '0;
    end else begin
      arrival_valid <= upd_valid & {2{accept}};
      discard_count <= accept ? 2'd0 : 2'(upd_valid[0]) + 2'(upd_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    arrival_entry <= upd_index;
    arrival_delta <= upd_delta;
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        sequencer_active;
  logic        access_valid;
  logic        access_write;
  logic        access_pending;
  logic        access_direct;
  logic [2:0]  access_table;
  logic [6:0]  access_entry;
  logic [23:0] access_data;
  logic        read_valid;
  logic [23:0] read_value;

  engine_sequencer #(
    .ENTRIES (ENTRIES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .channel        (channel),
    .drain_busy     (drain_busy),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_table      (cmd_table),
    .cmd_entry      (cmd_entry),
    .cmd_wdata      (cmd_wdata),
    .cmd_busy       (cmd_busy),
    .cmd_taken      (cmd_taken),
    .cmd_rdata      (cmd_rdata),
    .refresh_busy   (refresh_busy),
    .active         (sequencer_active),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_pending (access_pending),
    .access_direct  (access_direct),
    .access_table   (access_table),
    .access_entry   (access_entry),
    .access_data    (access_data),
    .read_valid     (read_valid),
    .read_value     (read_value)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0] result_retire;
  logic [BANKS-1:0] result_pending;
  logic [BANKS-1:0] result_direct;
  logic [BANKS-1:0] result_host;
  logic [2:0]       result_table [BANKS];
  logic [6:0]       result_entry [BANKS];
  logic [23:0]      result_value [BANKS];
  logic [1:0]       bank_drop [BANKS];
  logic [BANKS-1:0] bank_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    engine_bank #(
      .BANK  (bank),
      .DEPTH (DEPTH)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .channel        (channel),
      .access_valid   (access_valid && access_entry[1:0] == 2'(bank)),
      .access_write   (access_write),
      .access_pending (access_pending),
      .access_direct  (access_direct),
      .access_table   (access_table),
      .access_word    (access_entry[6:2]),
      .access_data    (access_data),
      .arrival_valid  (arrival_valid),
      .arrival_entry  (arrival_entry),
      .arrival_delta  (arrival_delta),
      .result_valid   (result_valid[bank]),
      .result_retire  (result_retire[bank]),
      .result_pending (result_pending[bank]),
      .result_direct  (result_direct[bank]),
      .result_host    (result_host[bank]),
      .result_table   (result_table[bank]),
      .result_entry   (result_entry[bank]),
      .result_value   (result_value[bank]),
      .drop           (bank_drop[bank]),
      .busy           (bank_busy[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Results: rounding, pending writes, direct commits, host reads
  // --------------------------------------------------------------------------

  logic [9:0]  rounded [BANKS];
  logic [3:0]  pending_valid;
  logic [27:0] pending_entry;
  logic [39:0] pending_data;
  logic        direct_valid;
  logic [2:0]  direct_lane;
  logic [6:0]  direct_entry;
  logic [9:0]  direct_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_round
    engine_round u_round (
      .value   (result_value[bank]),
      .rounded (rounded[bank])
    );
  end

  // At most one bank holds a sequencer result in a cycle, so the direct
  // commit and the host read are simple OR selects.
  always_comb begin
    direct_valid = 1'b0;
    direct_lane = '0;
    direct_entry = '0;
    direct_data = '0;
    read_valid = 1'b0;
    read_value = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pending_valid[bank] = result_valid[bank] && result_pending[bank];
      pending_entry[7*bank +: 7] = result_entry[bank];
      pending_data[10*bank +: 10] = rounded[bank];
      if (result_valid[bank] && result_direct[bank]) begin
        direct_valid = 1'b1;
        direct_lane = direct_lane | result_table[bank];
        direct_entry = direct_entry | result_entry[bank];
        direct_data = direct_data | rounded[bank];
      end
      if (result_valid[bank] && result_host[bank]) begin
        read_valid = 1'b1;
        read_value = read_value | result_value[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending table and commit bus
  // --------------------------------------------------------------------------

  logic pending_busy;

  engine_pending #(
    .ENTRIES (ENTRIES)
  ) u_pending (
    .clk          (clk),
    .rst_n        (rst_n),
    .channel      (channel),
    .write_valid  (pending_valid),
    .write_entry  (pending_entry),
    .write_data   (pending_data),
    .direct_valid (direct_valid),
    .direct_lane  (direct_lane),
    .direct_entry (direct_entry),
    .direct_data  (direct_data),
    .commit_valid (commit_valid),
    .commit_lane  (commit_lane),
    .commit_addr  (commit_addr),
    .commit_data  (commit_data),
    .busy         (pending_busy)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  engine_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .channel_req     (channel_req),
    .rate_change     (rate_change),
    .pipeline_busy   (|arrival_valid || |bank_busy),
    .sequencer_busy  (sequencer_active),
    .pending_busy    (pending_busy),
    .channel         (channel),
    .channel_changed (channel_changed),
    .drain_busy      (drain_busy)
  );

  // --------------------------------------------------------------------------
  // Counter increments
  // --------------------------------------------------------------------------

  logic [2:0] retired;
  logic [2:0] dropped;

  always_comb begin
    retired = '0;
    dropped = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      retired = retired + 3'(result_valid[bank] && result_retire[bank]);
      dropped = dropped + 3'(bank_drop[bank]);
    end
  end

  assign retire_count = retired;
  assign drop_count = dropped[1:0];

endmodule
