// ----------------------------------------------------------------------------
// obs_fifo.sv    Two-clock observation FIFO on the 64x64 register file
// ----------------------------------------------------------------------------

module obs_fifo (
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rate_change,

  // Observation port (obs_clk)
  input  logic [47:0] obs_data,
  input  logic        obs_valid,

  // Observed samples (core_clk)
  output logic        sample_valid,
  output logic [23:0] sample,

  // Status (core_clk)
  output logic        running,
  output logic [6:0]  level,
  output logic        flush,
  output logic        flush_counted
);

  logic [6:0]  write_pointer_gray;
  logic [6:0]  read_pointer_gray;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [5:0]  read_address;
  // Bits 63:48 of a FIFO word are not used.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  obs_capture u_capture (
    .clk                (obs_clk),
    .rst_n              (obs_rst_n),
    .obs_data           (obs_data),
    .obs_valid          (obs_valid),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  sram_rf64x64 u_memory (
    .write_clk  (obs_clk),
    .write_en   (write_enable),
    .write_addr (write_address),
    .write_data (write_data),
    .read_clk   (core_clk),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_data)
  );

  obs_fifo_read u_read (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .write_side_rst_n   (obs_rst_n),
    .rate_change        (rate_change),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data[47:0]),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .running            (running),
    .level              (level),
    .flush              (flush),
    .flush_counted      (flush_counted)
  );

endmodule
