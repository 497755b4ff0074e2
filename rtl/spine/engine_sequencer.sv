// ----------------------------------------------------------------------------
// engine_sequencer.sv    Host commands and post-reset table refresh
// ----------------------------------------------------------------------------

module engine_sequencer #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  channel,
  input  logic        drain_busy,

  // Host command
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [2:0]  cmd_table,
  input  logic [6:0]  cmd_entry,
  input  logic [23:0] cmd_wdata,
  output logic        cmd_busy,
  output logic        cmd_taken,
  output logic [23:0] cmd_rdata,
  output logic        refresh_busy,
  output logic        active,

  // Bank access, one a cycle
  output logic        access_valid,
  output logic        access_write,
  output logic        access_pending,
  output logic        access_direct,
  output logic [2:0]  access_table,
  output logic [6:0]  access_entry,
  output logic [23:0] access_data,

  // Host read result
  input  logic        read_valid,
  input  logic [23:0] read_value
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;
  localparam logic [6:0] LAST_ENTRY = 7'(ENTRIES - 1);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_SINGLE,
    MODE_CLEAR,
    MODE_REFRESH
  } mode_t;

  mode_t      mode;
  logic [1:0] in_flight;
  logic       start;

  assign cmd_busy = mode != MODE_IDLE || in_flight != 2'b00 || drain_busy || refresh_busy;
  assign active = mode != MODE_IDLE || in_flight != 2'b00;
  assign start = cmd_valid && !cmd_busy && cmd_op != 2'b00;
  assign cmd_taken = start;

  // --------------------------------------------------------------------------
  // Mode and position
  // --------------------------------------------------------------------------

  // Core reset leaves the sequencer in refresh mode at table 0, entry 0, so
  // the refresh starts on the first edge after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_REFRESH;
      access_table <= '0;
      access_entry <= '0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (start && cmd_op == OP_CLEAR) begin
            mode <= MODE_CLEAR;
            access_table <= cmd_table;
            access_entry <= '0;
          end else if (start) begin
            mode <= MODE_SINGLE;
            access_table <= cmd_table;
            access_entry <= cmd_entry;
          end
        end
        MODE_SINGLE: begin
          mode <= MODE_IDLE;
        end
        MODE_CLEAR: begin
          if (access_entry == LAST_ENTRY) begin
            mode <= MODE_IDLE;
          end
          access_entry <= access_entry + 7'd1;
        end
        MODE_REFRESH: begin
          if (access_entry == LAST_ENTRY) begin
            if (access_table == 3'd7) begin
              mode <= MODE_IDLE;
            end
            access_table <= access_table + 3'd1;
            access_entry <= '0;
          end else begin
            access_entry <= access_entry + 7'd1;
          end
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access kind, fixed for the whole command
  // --------------------------------------------------------------------------

  // A write to the selected table goes through the pending table, so it
  // replaces any older pending value of its entry. Writes to other tables
  // are committed directly with their own lane. The channel cannot change
  // while a command runs, because a drain waits for the sequencer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_pending <= 1'b0;
      access_direct <= 1'b1;
      access_data <= '0;
    end else if (start) begin
      access_write <= cmd_op != OP_READ;
      access_pending <= cmd_op != OP_READ && cmd_table == channel;
      access_direct <= cmd_op != OP_READ && cmd_table != channel;
      access_data <= cmd_op == OP_WRITE ? cmd_wdata : 24'd0;
    end
  end

  assign access_valid = mode != MODE_IDLE;

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // An access is in the bank stage for one cycle and in its result register
  // for the next. The command ends when its last result has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[0], access_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_busy <= 1'b1;
    end else if (mode == MODE_IDLE && in_flight == 2'b00) begin
      refresh_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rdata <= '0;
    end else if (read_valid) begin
      cmd_rdata <= read_value;
    end
  end

endmodule
