// ----------------------------------------------------------------------------
// reg_file.sv    Control and status registers on ctl_clk
// ----------------------------------------------------------------------------

module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the AXI slave
  input  logic        write_strobe,
  input  logic [13:0] write_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        write_error,
  input  logic [13:0] read_word,
  output logic [31:0] read_data,
  output logic        read_error,

  // Control registers
  output logic        adapt_enable,
  output logic [2:0]  channel,
  output logic [3:0]  step,
  output logic [7:0]  lane_enable,
  output logic [15:0] gain,
  output logic [9:0]  delay_a,
  output logic [9:0]  delay_b,
  output logic [1:0]  command_op,
  output logic [2:0]  command_table,
  output logic [6:0]  command_entry,
  output logic [23:0] command_data,

  // Write events, high for one ctl_clk cycle
  output logic        ctrl_written,
  output logic        delay_a_written,
  output logic        delay_b_written,
  output logic        command_start,
  output logic        clear_retire,
  output logic        clear_drop,
  output logic        clear_discard,
  output logic        clear_flush,
  output logic        clear_error_sum,
  output logic        clear_pair_count,

  // Status from the core domain
  input  logic [2:0]  active_channel,
  input  logic        rate_b,
  input  logic        drain,
  input  logic        refresh,
  input  logic        realign,
  input  logic        fifo_running,
  input  logic        core_in_reset,
  input  logic        command_busy,
  input  logic        command_blocked,
  input  logic [23:0] command_result,
  input  logic [6:0]  fifo_level,
  input  logic [31:0] count_retire,
  input  logic [31:0] count_drop,
  input  logic [31:0] count_discard,
  input  logic [31:0] count_flush,
  input  logic [31:0] error_sum,
  input  logic [31:0] pair_count
);

  // --------------------------------------------------------------------------
  // Address map (word address = byte address / 4)
  // --------------------------------------------------------------------------

  localparam logic [13:0] WORD_ID          = 14'd0;
  localparam logic [13:0] WORD_CTRL        = 14'd1;
  localparam logic [13:0] WORD_LANE_EN     = 14'd2;
  localparam logic [13:0] WORD_GAIN        = 14'd3;
  localparam logic [13:0] WORD_DELAY_A     = 14'd4;
  localparam logic [13:0] WORD_DELAY_B     = 14'd5;
  localparam logic [13:0] WORD_STATUS      = 14'd6;
  localparam logic [13:0] WORD_ACC_CMD     = 14'd8;
  localparam logic [13:0] WORD_ACC_WDATA   = 14'd9;
  localparam logic [13:0] WORD_ACC_RDATA   = 14'd10;
  localparam logic [13:0] WORD_CNT_RETIRE  = 14'd12;
  localparam logic [13:0] WORD_CNT_DROP    = 14'd13;
  localparam logic [13:0] WORD_CNT_DISCARD = 14'd14;
  localparam logic [13:0] WORD_CNT_FLUSH   = 14'd15;
  localparam logic [13:0] WORD_ERR_SUM     = 14'd16;
  localparam logic [13:0] WORD_PAIR_COUNT  = 14'd17;
  localparam logic [13:0] WORD_FIFO_LEVEL  = 14'd18;

  localparam logic [31:0] ID_VALUE         = 32'h4650_0100;
  localparam logic [1:0]  OP_READ          = 2'd1;

  function automatic logic mapped(input logic [13:0] word);
    return (word <= WORD_STATUS) ||
           (word >= WORD_ACC_CMD && word <= WORD_ACC_RDATA) ||
           (word >= WORD_CNT_RETIRE && word <= WORD_FIFO_LEVEL);
  endfunction

  logic [31:0] ctrl_value;
  logic [31:0] lane_enable_value;
  logic [31:0] gain_value;
  logic [31:0] delay_a_value;
  logic [31:0] delay_b_value;
  logic [31:0] command_value;
  logic [31:0] command_data_value;
  logic [31:0] status_value;
  logic [23:0] byte_mask;
  logic        adapt_enable_next;
  logic [2:0]  channel_next;
  logic [3:0]  step_next;
  logic [7:0]  lane_enable_next;
  logic [15:0] gain_next;
  logic [9:0]  delay_a_next;
  logic [9:0]  delay_b_next;
  logic [1:0]  command_op_next;
  logic [2:0]  command_table_next;
  logic [6:0]  command_entry_next;
  logic [23:0] command_data_next;
  logic [23:0] command_result_value;
  logic        command_read_pending;
  logic        command_requested;
  logic        command_refused;
  logic        accumulator_busy;

  // --------------------------------------------------------------------------
  // Register images and byte merge
  // --------------------------------------------------------------------------

  assign ctrl_value         = {20'd0, step, 1'b0, channel, 3'd0, adapt_enable};
  assign lane_enable_value  = {24'd0, lane_enable};
  assign gain_value         = {16'd0, gain};
  assign delay_a_value      = {22'd0, delay_a};
  assign delay_b_value      = {22'd0, delay_b};
  assign command_value      = {17'd0, command_entry, 1'b0, command_table, 2'd0, command_op};
  assign command_data_value = {8'd0, command_data};

  assign byte_mask = {{8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  assign adapt_enable_next  = byte_mask[0] ? write_data[0] : adapt_enable;
  assign channel_next       = byte_mask[4] ? write_data[6:4] : channel;
  assign step_next          = byte_mask[8] ? write_data[11:8] : step;
  assign lane_enable_next   = byte_mask[0] ? write_data[7:0] : lane_enable;
  assign gain_next          = (gain & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
  assign delay_a_next       = (delay_a & ~byte_mask[9:0]) | (write_data[9:0] & byte_mask[9:0]);
  assign delay_b_next       = (delay_b & ~byte_mask[9:0]) | (write_data[9:0] & byte_mask[9:0]);
  assign command_op_next    = byte_mask[0] ? write_data[1:0] : command_op;
  assign command_table_next = byte_mask[4] ? write_data[6:4] : command_table;
  assign command_entry_next = byte_mask[8] ? write_data[14:8] : command_entry;
  assign command_data_next  = (command_data & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  // The core-side busy flag is one ctl cycle late after a start, so the start
  // event itself also counts as busy.
  assign accumulator_busy  = command_start || command_busy;
  assign command_requested = command_op_next != 2'd0;
  assign command_refused   = command_requested && (accumulator_busy || command_blocked);

  assign write_error = !mapped(write_word) || (write_word == WORD_ACC_CMD && command_refused);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= 1'b0;
      channel      <= 3'd0;
      step         <= 4'd0;
    end else if (write_strobe && write_word == WORD_CTRL) begin
      adapt_enable <= adapt_enable_next;
      channel      <= channel_next;
      step         <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'hFF;
    end else if (write_strobe && write_word == WORD_LANE_EN) begin
      lane_enable <= lane_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= 16'h4000;
    end else if (write_strobe && write_word == WORD_GAIN) begin
      gain <= gain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_a <= 10'd0;
    end else if (write_strobe && write_word == WORD_DELAY_A) begin
      delay_a <= delay_a_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_b <= 10'd0;
    end else if (write_strobe && write_word == WORD_DELAY_B) begin
      delay_b <= delay_b_next;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator command
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_op    <= 2'd0;
      command_table <= 3'd0;
      command_entry <= 7'd0;
    end else if (write_strobe && write_word == WORD_ACC_CMD && !command_refused) begin
      command_op    <= command_op_next;
      command_table <= command_table_next;
      command_entry <= command_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_data <= 24'd0;
    end else if (write_strobe && write_word == WORD_ACC_WDATA) begin
      command_data <= command_data_next;
    end
  end

  // ACC_RDATA is loaded once the core side reports the read finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read_pending <= 1'b0;
      command_result_value <= 24'd0;
    end else if (command_start) begin
      command_read_pending <= command_op == OP_READ;
    end else if (command_read_pending && !command_busy) begin
      command_read_pending <= 1'b0;
      command_result_value <= command_result;
    end
  end

  // --------------------------------------------------------------------------
  // Write events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_written     <= 1'b0;
      delay_a_written  <= 1'b0;
      delay_b_written  <= 1'b0;
      command_start    <= 1'b0;
      clear_retire     <= 1'b0;
      clear_drop       <= 1'b0;
      clear_discard    <= 1'b0;
      clear_flush      <= 1'b0;
      clear_error_sum  <= 1'b0;
      clear_pair_count <= 1'b0;
    end else begin
      ctrl_written     <= write_strobe && write_word == WORD_CTRL;
      delay_a_written  <= write_strobe && write_word == WORD_DELAY_A;
      delay_b_written  <= write_strobe && write_word == WORD_DELAY_B;
      command_start    <= write_strobe && write_word == WORD_ACC_CMD && command_requested && !command_refused;
      clear_retire     <= write_strobe && write_word == WORD_CNT_RETIRE;
      clear_drop       <= write_strobe && write_word == WORD_CNT_DROP;
      clear_discard    <= write_strobe && write_word == WORD_CNT_DISCARD;
      clear_flush      <= write_strobe && write_word == WORD_CNT_FLUSH;
      clear_error_sum  <= write_strobe && write_word == WORD_ERR_SUM;
      clear_pair_count <= write_strobe && write_word == WORD_PAIR_COUNT;
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  assign status_value = {21'd0, core_in_reset, fifo_running, realign, accumulator_busy,
                         refresh, drain, rate_b, 1'b0, active_channel};

  always_comb begin
    case (read_word)
      WORD_ID:          read_data = ID_VALUE;
      WORD_CTRL:        read_data = ctrl_value;
      WORD_LANE_EN:     read_data = lane_enable_value;
      WORD_GAIN:        read_data = gain_value;
      WORD_DELAY_A:     read_data = delay_a_value;
      WORD_DELAY_B:     read_data = delay_b_value;
      WORD_STATUS:      read_data = status_value;
      WORD_ACC_CMD:     read_data = command_value;
      WORD_ACC_WDATA:   read_data = command_data_value;
      WORD_ACC_RDATA:   read_data = {{8{command_result_value[23]}}, command_result_value};
      WORD_CNT_RETIRE:  read_data = count_retire;
      WORD_CNT_DROP:    read_data = count_drop;
      WORD_CNT_DISCARD: read_data = count_discard;
      WORD_CNT_FLUSH:   read_data = count_flush;
      WORD_ERR_SUM:     read_data = error_sum;
      WORD_PAIR_COUNT:  read_data = pair_count;
      WORD_FIFO_LEVEL:  read_data = {25'd0, fifo_level};
      default:          read_data = 32'd0;
    endcase
  end

  assign read_error = !mapped(read_word);

endmodule
