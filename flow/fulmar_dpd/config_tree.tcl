# ----------------------------------------------------------------------------
# config_tree.tcl    fulmar_dpd settings from clock tree to routing
# ----------------------------------------------------------------------------

# Kept apart from config.tcl, whose hash the floorplan and placement stamps
# carry, so that a change here reruns only the later stages.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer     BUFx16f_ASAP7_75t_SL
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_layers        M4-M7

# Clock generation pins and the cells of the divider's output stage
set select_output_pin   u_clock.u_select.u_nand_out/Y
# Duty-cycle distortion limit of the stage (specification, Clock select
# stage), and the part of it that the routed check keeps in hand for the
# switch simulation's SDF delays, which read a fraction of a ps apart from
# the traced ones
set select_limit        3.0
set select_guard        0.5
set select_first_nand   u_clock.u_select.u_nand_a
set divider_register    u_clock.u_divider.divided*
set divider_output_pin  u_clock.u_divider.u_scan_mux.merge/Y
set divider_first_nand  u_clock.u_divider.u_scan_mux.pass0
set divider_inverter    INVx2_ASAP7_75t_SL
set divider_master      SDFHx4_ASAP7_75t_SL
set divider_bypass_pin  u_clock.u_divider.u_scan_mux.pass1/A

# Clock loads this far (um) from their root get a relay buffer
set relay_distance      100

# Branches are padded one buffer at a time until their mean arrivals at SS
# agree within the tolerance (ps).
set pad_buffer          BUFx4_ASAP7_75t_L
set pad_tolerance       13
set max_pad_buffers     24

# Earlier branches get a chain of pad buffers each, of about this delay at
# SS (ps), in this many rounds. The figure is on the long side, so that a
# branch is rather left short than padded past the others.
set branch_pad_delay    28
set branch_rounds       3

# Hand-placed lane tree, with taps this far above the clk pins and the
# upper levels at this height in the strip
set lane_tree_buffer    BUFx16f_ASAP7_75t_SL
set lane_tap_rise       3.0
set lane_branch_y       158.0

# Clock pins of the SRAMs, moved onto the register tree after the build
set sram_clock_pins     {clk rclk wclk}

# Tie cells, and the buffer of the test ports that are constant in the
# rate modes
set tie_high_pin        TIEHIx1_ASAP7_75t_L/H
set tie_low_pin         TIELOx1_ASAP7_75t_L/L
set port_buffer         BUFx4_ASAP7_75t_L

# Pin buffers of clk_a and clk_b, the buffers ahead of their select NANDs,
# and the delay cell of the ctl_clk_out port branch (LVT or SLVT, as on
# every clock path)
set clock_pin_buffer    BUFx16f_ASAP7_75t_SL
set select_input_buffer BUFx6f_ASAP7_75t_L
set select_input_nands  {clk_a u_clock.u_select.u_nand_a clk_b u_clock.u_select.u_nand_b}
set forward_delay_cell  HB4xp67_ASAP7_75t_L

# Hold is repaired 10 ps past zero, because flat timing across the lanes
# reads 4 to 6 ps worse than the lane models. The SRAM inputs need a few
# buffers each for their 50 ps hold at every corner.
set setup_margin        10
set hold_margin         10
set slew_margin         20
set cap_margin          20

# After global routing, hold is repaired again at FF in both modes, timed on
# the global route's wires, and rate A setup and slew once more at SS.
# Routing moved FF hold against the tree sessions' figures on run
# top_route_2: rate A from +9.6 ps to -1.8 ps in sign-off (11.4 ps lost),
# shift from +6.2 ps to -21.4 ps (27.6 ps lost, on the observation FIFO
# pointers, whose obs_clk and core_clk branches both carry scan_clk in
# shift), after the SS repairs of global routing had sped up paths that no
# FF session saw again. Larger margins in the tree sessions instead were
# tried: 18 ps in rate A at FF put 3,956 endpoints under the margin and
# stopped at 5,756 buffers (RSZ-0060). The margin after global routing
# keeps 4 ps over hold_margin for the wires that detailed routing still
# changes.
set grt_hold_margin     14

# The last session after global routing repairs slew again after the hold
# buffers, with a wider margin: on run top_route_2 seven pins repaired at
# global route with 20% came out of detailed routing up to 16% over the
# limit (372 ps of 320).
set grt_slew_margin     30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment    0.25
