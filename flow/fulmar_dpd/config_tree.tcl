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

# How far (ps at SS) each SRAM is clocked ahead of the leaf that it joins,
# from the hold that its inputs lacked at FF and the setup that they had at
# SS on run repeat_run_1 (specification, SRAM clocks)
set sram_clock_advance  {u_spine.u_align_delay.u_memory.u_macro 90 default 50}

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

# Hold is repaired after the tree and again after global routing, each time
# to the routed margin (eco_hold_margin) plus the 99th percentile of what
# that stage's hold slack lost by detailed routing at FF on run
# repeat_run_1, 6.6 ps after the tree and 4.6 ps after global routing,
# rounded up to the next half picosecond (specification, Hold margins). The
# sessions after global routing repair FF hold again, because the SS repairs
# of global routing speed up paths that the tree's FF sessions saw before.
set setup_margin        10
set hold_margin         9.5
set slew_margin         20
set cap_margin          20
set grt_hold_margin     7.5

# The last session after global routing repairs slew again after the hold
# buffers, with a wider margin: on run top_route_2 seven pins repaired at
# global route with 20% came out of detailed routing up to 16% over the
# limit (372 ps of 320).
set grt_slew_margin     30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment    0.25
