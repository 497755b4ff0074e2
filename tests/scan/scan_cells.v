// ----------------------------------------------------------------------------
// scan_cells.v    ASAP7 clock gate and physical cell models
// ----------------------------------------------------------------------------

// The clock gates have no function in Liberty, so read_liberty leaves them
// out.
`define SCAN_CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    logic enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`define SCAN_EMPTY_CELL(name) \
  module name; \
  endmodule

// ----------------------------------------------------------------------------
// RVT
// ----------------------------------------------------------------------------

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`SCAN_EMPTY_CELL(TAPCELL_ASAP7_75t_R)
`SCAN_EMPTY_CELL(FILLER_ASAP7_75t_R)
`SCAN_EMPTY_CELL(FILLERxp5_ASAP7_75t_R)
`SCAN_EMPTY_CELL(DECAPx1_ASAP7_75t_R)
`SCAN_EMPTY_CELL(DECAPx2_ASAP7_75t_R)
`SCAN_EMPTY_CELL(DECAPx4_ASAP7_75t_R)
`SCAN_EMPTY_CELL(DECAPx6_ASAP7_75t_R)
`SCAN_EMPTY_CELL(DECAPx10_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// LVT
// ----------------------------------------------------------------------------

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`SCAN_EMPTY_CELL(TAPCELL_ASAP7_75t_L)
`SCAN_EMPTY_CELL(FILLER_ASAP7_75t_L)
`SCAN_EMPTY_CELL(FILLERxp5_ASAP7_75t_L)
`SCAN_EMPTY_CELL(DECAPx1_ASAP7_75t_L)
`SCAN_EMPTY_CELL(DECAPx2_ASAP7_75t_L)
`SCAN_EMPTY_CELL(DECAPx4_ASAP7_75t_L)
`SCAN_EMPTY_CELL(DECAPx6_ASAP7_75t_L)
`SCAN_EMPTY_CELL(DECAPx10_ASAP7_75t_L)

// ----------------------------------------------------------------------------
// SLVT
// ----------------------------------------------------------------------------

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`SCAN_EMPTY_CELL(TAPCELL_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(FILLER_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(FILLERxp5_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(DECAPx1_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(DECAPx2_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(DECAPx4_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(DECAPx6_ASAP7_75t_SL)
`SCAN_EMPTY_CELL(DECAPx10_ASAP7_75t_SL)
