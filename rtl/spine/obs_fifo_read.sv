// ----------------------------------------------------------------------------
// obs_fifo_read.sv    Observation FIFO read side and level watch
// ----------------------------------------------------------------------------

module obs_fifo_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_side_rst_n,
  input  logic        rate_change,

  // Pointers
  input  logic [6:0]  write_pointer_gray,
  output logic [6:0]  read_pointer_gray,

  // FIFO memory read port
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [47:0] read_data,

  // Observed samples, two per cycle
  output logic        sample_valid,
  output logic [23:0] sample,

  // Status
  output logic        running,
  output logic [6:0]  level,
  output logic        flush,
  output logic        flush_counted
);

  localparam logic [6:0] RESTART_LEVEL = 7'd8;
  localparam logic [6:0] LOW_LEVEL     = 7'd2;
  localparam logic [6:0] HIGH_LEVEL    = 7'd14;

  typedef enum logic [1:0] {
    STATE_WAIT,
    STATE_RUN,
    STATE_FLUSH
  } state_t;

  state_t      state;
  logic        write_side_ready;
  logic [6:0]  write_pointer_sync;
  logic [6:0]  write_pointer_decoded;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic        read_turn;
  logic        level_bad;
  logic        advance;
  logic        word_loaded;
  logic        second_half;
  logic [23:0] upper_half;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write pointer and write-side reset synchronizers
  // --------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (write_pointer_gray[bit_index]),
      .sync_out (write_pointer_sync[bit_index])
    );
  end

  // Reads stay blocked while the write side is in reset, even after the read
  // side has left its own reset.
  sync_bit u_write_side_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_side_rst_n),
    .sync_out (write_side_ready)
  );

  assign write_pointer_decoded = gray_to_binary(write_pointer_sync);

  // --------------------------------------------------------------------------
  // Level
  // --------------------------------------------------------------------------

  // Reads are two cycles apart, so the registered level is never older than
  // the read pointer that it is compared with at a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      level         <= 7'd0;
    end else begin
      write_pointer <= write_pointer_decoded;
      level         <= write_pointer - read_pointer;
    end
  end

  assign level_bad = level < LOW_LEVEL || level > HIGH_LEVEL;

  // --------------------------------------------------------------------------
  // Restart, paced reads and flush
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !write_side_ready) begin
      state     <= STATE_WAIT;
      read_turn <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (rate_change) begin
            state <= STATE_FLUSH;
          end else if (level >= RESTART_LEVEL) begin
            state     <= STATE_RUN;
            read_turn <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (rate_change || level_bad) begin
            state <= STATE_FLUSH;
          end
          read_turn <= !read_turn;
        end
        default: begin
          if (read_pointer == write_pointer) begin
            state <= STATE_WAIT;
          end
        end
      endcase
    end
  end

  assign running       = state == STATE_RUN;
  assign flush         = write_side_ready && ((state != STATE_FLUSH && rate_change) || (running && level_bad));
  assign flush_counted = write_side_ready && running && level_bad && !rate_change;

  // A flush walks the read pointer up one word a cycle, so that the Gray code
  // seen by the write side never changes by more than one bit.
  assign read_enable  = write_side_ready && running && read_turn && !rate_change && !level_bad;
  assign advance      = read_enable || (state == STATE_FLUSH && read_pointer != write_pointer);
  assign read_address = read_pointer[5:0];

  assign read_pointer_next = read_pointer + 7'd1;

  // While the write side is in reset its pointer and its copy of this one are
  // zero, so the read pointer is cleared as well.
  always_ff @(posedge clk) begin
    if (!rst_n || !write_side_ready) begin
      read_pointer      <= 7'd0;
      read_pointer_gray <= 7'd0;
    end else if (advance) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Sample output
  // --------------------------------------------------------------------------

  // A word holds four samples and leaves over two cycles. Words still in
  // flight when the FIFO stops running are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_loaded <= 1'b0;
      second_half <= 1'b0;
      upper_half  <= 24'd0;
    end else begin
      word_loaded <= read_enable;
      second_half <= word_loaded && running;
      if (word_loaded) begin
        upper_half <= read_data[47:24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample       <= 24'd0;
    end else begin
      sample_valid <= (word_loaded || second_half) && running;
      sample       <= word_loaded ? read_data[23:0] : upper_half;
    end
  end

endmodule
