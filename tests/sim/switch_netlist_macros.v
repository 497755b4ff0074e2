// ----------------------------------------------------------------------------
// switch_netlist_macros.v    SRAM models with their clock-to-output delay
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

// The SRAM models in rtl/macros change their outputs on the clock edge. In a
// netlist with a real clock tree a register clocked a few ps after the SRAM
// would capture the new word, so each model is wrapped here and its outputs
// are delayed by the Liberty view's clock-to-output time (0.218 ns at every
// load). The make rules rename each model to NAME_array.
`define SRAM_CLOCK_TO_OUTPUT 0.218

// Every word starts at zero, as in the two-state RTL run. Unwritten words
// would otherwise send X through the refresh into the engine's control
// logic, where gates cannot mask it the way RTL conditions do.

// ----------------------------------------------------------------------------
// fakeregfile_128x64
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  wire [63:0] array_rdata;

  fakeregfile_128x64_array u_array (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (array_rdata),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  assign #(`SRAM_CLOCK_TO_OUTPUT) rdata_out = array_rdata;

  initial begin
    for (int word = 0; word < 128; word++) begin
      u_array.memory[word] = 64'd0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// fakeregfile_64x64
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  wire [63:0] array_rdata;

  fakeregfile_64x64_array u_array (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (array_rdata),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  assign #(`SRAM_CLOCK_TO_OUTPUT) rdata_out = array_rdata;

  initial begin
    for (int word = 0; word < 64; word++) begin
      u_array.memory[word] = 64'd0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// fakeram_256x128
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  wire [127:0] array_rd;

  fakeram_256x128_array u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (array_rd)
  );

  assign #(`SRAM_CLOCK_TO_OUTPUT) rd_out = array_rd;

  initial begin
    for (int word = 0; word < 256; word++) begin
      u_array.memory[word] = 128'd0;
    end
  end

endmodule
