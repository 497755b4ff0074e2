// ----------------------------------------------------------------------------
// obs_capture.sv    Observation capture and FIFO write side
// ----------------------------------------------------------------------------

module obs_capture (
  input  logic        clk,
  input  logic        rst_n,

  // Observation port
  input  logic [47:0] obs_data,
  input  logic        obs_valid,

  // Pointers
  output logic [6:0]  write_pointer_gray,
  input  logic [6:0]  read_pointer_gray,

  // FIFO memory write port
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data
);

  logic [47:0] capture_data;
  logic        capture_valid;
  logic [6:0]  read_pointer_sync;
  logic [6:0]  read_pointer;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic        full;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_data  <= 48'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_data  <= obs_data;
      capture_valid <= obs_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer synchronizer
  // --------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (read_pointer_gray[bit_index]),
      .sync_out (read_pointer_sync[bit_index])
    );
  end

  assign read_pointer = gray_to_binary(read_pointer_sync);

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  // A word that arrives while the FIFO is full is lost, and the read side
  // then flushes on its level.
  assign full               = write_pointer == {~read_pointer[6], read_pointer[5:0]};
  assign write_enable       = capture_valid && !full;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer      <= 7'd0;
      write_pointer_gray <= 7'd0;
    end else if (write_enable) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign write_address = write_pointer[5:0];
  assign write_data    = {16'd0, capture_data};

endmodule
